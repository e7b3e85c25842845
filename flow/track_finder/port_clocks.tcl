# Procedures of the top's fix stage (fix.tcl) for the clocks of port
# registers, also read by the clock-tap probe (clock_probe.tcl): which
# registers are port registers, their clock arrival about their mean, and the
# net of the clock tree that each one out of bound is clocked from.

# the changed nets are estimated from their placement and the rest keep their
# extracted parasitics; the ECO stage's database holds no global routes to
# estimate from (EST-0005)
proc fix_estimate {spef} {
  estimate_parasitics -placement
  eco_read_spef $spef
}

# the worst slew at one pin in ps
proc fix_pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

# --- port registers near their mean clock arrival ---
#
# The sign-off clock check holds the clock arrival of every register on a port
# path within 5% of the period of those registers' mean, for each clock. The
# tree balances the registers' leaves, not the port registers among
# themselves, and a synchronizer stage that gates output ports sat on a late
# leaf, 49.8 ps after the mean (top-signoff-5). Here the port registers are the
# startpoints of timed paths to the output ports and the endpoints of timed
# paths from the input ports, the scan ports aside, since the functional mode
# cuts them; their arrival is read at the latest corner.

# {clock {clock pin ...}}
proc fix_port_registers {} {
  set found {}
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    # an input without a clock (the resets, bounded by a maximum delay) has
    # no port budget
    if {[get_property $path startpoint_clock] in {"" NULL}} {
      continue
    }
    set clock_pin [get_property $path endpoint_clock_pin]
    set clock [get_property $path endpoint_clock]
    if {$clock_pin ni {"" NULL} && $clock ni {"" NULL} && [dict exists $clock_pins [get_full_name $clock_pin]] &&
        [fix_is_register $clock_pin]} {
      dict set found [get_full_name $clock] [get_full_name $clock_pin] 1
    }
  }
  # an output's registers from its fan-in, each kept where a path from its
  # clock pin to the port is timed (the worst path to a port that a register
  # with a clear feeds can start at the clear)
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} {
      continue
    }
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell] {
        if {![dict exists $clock_pins [get_full_name $clock_pin]] || ![fix_is_register $clock_pin]} {
          continue
        }
        foreach path [find_timing_paths -from $clock_pin -to $port -path_delay max -group_path_count 1] {
          set clock [get_property $path startpoint_clock]
          if {$clock ni {"" NULL}} {
            dict set found [get_full_name $clock] [get_full_name $clock_pin] 1
          }
        }
      }
    }
  }
  set result {}
  dict for {clock pins} $found {
    dict set result $clock [lsort [dict keys $pins]]
  }
  return $result
}

# 1 for the clock pin of a standard-cell register, 0 for a macro's
proc fix_is_register {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  return [expr {$iterm ne "NULL" && $iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]}]
}

proc fix_clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc fix_mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {fix_clock_arrival $pin}]] / [llength $pins]}]
}

# the nets up the clock tree from net, through buffers only (a clock gate or
# an inverter changes the clock), at most levels above it: {net parent ...}
proc fix_clock_taps {net levels} {
  set taps [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend taps $net
  }
  return $taps
}

# Removes a buffer that the stage or the ECO stage put in front of clock pins,
# once it drives nothing, with its output net.
proc fix_remove_buffer {inst} {
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
    error "fix: [$inst getName] still drives [expr {[llength [$out getITerms]] - 1}] pins"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
}

# the load pin of net nearest to pin, other than pin itself, or {}
proc fix_nearest_sink {net pin} {
  lassign [eco_pin_location $pin] x y
  set own [sta::sta_to_db_pin [get_pins $pin]]
  set best {}
  set best_distance {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $own || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[get_pins -quiet $name] eq ""} {
      continue
    }
    lassign [eco_pin_location $name] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# A port register whose clock arrives more than limit (ps) from its clock's
# port-register mean, or whose clock pin's slew is over FIX_CLOCK_SLEW, is
# clocked from the net that meets both bounds with the widest margin: its own
# net or one up to FIX_PORT_TAP_LEVELS levels higher in the tree, directly or
# through one buffer of FIX_PORT_TAP_CELLS beside the register. One that
# leaves the setup of the register's launched or captured paths under
# setup_floor (ps) is passed over. A moved pin's own buffer (this stage's, or
# the ECO stage's clock buffer) that then drives nothing is removed. Returns
# 1 if the register's clock changed.
#
# Each candidate is timed on the placement estimate of every net: the
# extraction has no node for a clock pin connected to an extracted net, and
# read a moved pin as if it sat at the net's driver (top-route-11: under 55 ps
# on that reading, 63.9 ps at TT after the route). The estimate of a clock net
# differs from its extraction (by 17.5 ps of arrival at a leaf of the tile in
# clock-probe-1), so each candidate's arrival, and a direct tap's slew, is
# corrected by the difference between the two at the tap net's load nearest
# to the register, read before any change; the mean counts the other
# registers' extracted arrivals. Reading the extraction again for each
# candidate would take twice a minute at the top.
proc fix_choose_clock {pin pins limit setup_floor spef} {
  set register [get_full_name [get_cells -of_objects [get_pins $pin]]]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set home [$iterm getNet]
  set taps [fix_clock_taps $home $::env(FIX_PORT_TAP_LEVELS)]
  set others 0.0
  foreach other $pins {
    if {$other ne $pin} {
      set others [expr {$others + [fix_clock_arrival $other]}]
    }
  }
  set count [llength $pins]
  set references {}
  foreach tap $taps {
    set sink [fix_nearest_sink $tap $pin]
    if {$sink eq {}} {
      error "fix: no load on [$tap getName] beside $pin to read its extraction at"
    }
    dict set references [$tap getName] [list $sink [fix_clock_arrival $sink] [fix_pin_slew $sink]]
  }
  estimate_parasitics -placement
  set biases {}
  dict for {name reference} $references {
    lassign $reference sink arrival slew
    dict set biases $name [list [expr {$arrival - [fix_clock_arrival $sink]}] [expr {$slew - [fix_pin_slew $sink]}]]
    puts [format "fix: %s read at %s: arrival %+.1f ps, slew %+.1f ps from the estimate to the extraction" \
      $name $sink {*}[dict get $biases $name]]
  }
  set d_pin [fix_d_pin $register]
  set best {}
  foreach tap $taps {
    lassign [dict get $biases [$tap getName]] arrival_bias slew_bias
    foreach cell [concat {{}} $::env(FIX_PORT_TAP_CELLS)] {
      $iterm disconnect
      $iterm connect $tap
      # an odb change ahead of a buffer needs an estimate first (EST-0104)
      estimate_parasitics -placement
      set buffer {}
      if {$cell ne ""} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [eco_pin_location $pin] \
          -buffer_name fix_clock_tap -net_name fix_clock_tap_net]
        estimate_parasitics -placement
      }
      set arrival [expr {[fix_clock_arrival $pin] + $arrival_bias}]
      set off [expr {$arrival - ($others + $arrival) / $count}]
      set slew [expr {[fix_pin_slew $pin] + ($cell eq "" ? $slew_bias : 0.0)}]
      set setup [eco_pin_setup $pin]
      if {$d_pin ne {}} {
        set setup [expr {min($setup, [eco_pin_setup $d_pin])}]
      }
      set margin [expr {min($::env(FIX_CLOCK_SLEW) - $slew, $limit - abs($off))}]
      set name [expr {$cell eq "" ? [$tap getName] : "$cell on [$tap getName]"}]
      set usable [expr {$setup >= $setup_floor || ($tap eq $home && $cell eq "")}]
      puts [format "fix: %s clocked from %s: %+.1f ps from the mean, slew %.1f ps, setup %.1f ps, margin %.1f ps%s" \
        $register $name $off $slew $setup $margin [expr {$usable ? "" : " (setup under the floor)"}]]
      if {$usable && ($best eq {} || $margin > [lindex $best 2])} {
        set best [list $tap $cell $margin $name $off $slew]
      }
      $iterm disconnect
      if {$buffer ne {}} {
        fix_remove_buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
      }
      $iterm connect $home
    }
  }
  fix_estimate $spef
  lassign $best tap cell margin name off slew
  if {$tap eq $home && $cell eq ""} {
    puts [format "fix: %s left on %s, margin %.1f ps" $register $name $margin]
    return 0
  }
  $iterm disconnect
  $iterm connect $tap
  # the register's earlier own buffer, now driving nothing
  foreach other [$home getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[llength [$home getITerms]] == 1 && [regexp {(^|/)(fix_clock_tap|clock_slew_buffer|port_clock_buffer)\d*$} [$inst getName]]} {
        puts "fix: [$inst getName] drives nothing now and is removed"
        fix_remove_buffer $inst
      }
    }
  }
  fix_estimate $spef
  if {$cell ne ""} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [eco_pin_location $pin] \
      -buffer_name fix_clock_tap -net_name fix_clock_tap_net
    fix_estimate $spef
  }
  puts [format "fix: %s clocked from %s instead of %s: %+.1f ps from the mean, slew %.1f ps (corrected estimate), margin %.1f ps" \
    $register $name [$home getName] $off $slew $margin]
  return 1
}

# Every port register whose clock arrival is more than share (percent of its
# clock's period) from its clock's port-register mean, or whose clock slew is
# over FIX_CLOCK_SLEW, gets its clock chosen by fix_choose_clock. Returns the
# D pins of the registers whose clock changed.
proc fix_port_clocks {registers share setup_floor spef} {
  set d_pins {}
  dict for {clock pins} $registers {
    set limit [expr {$share / 100.0 * [get_property [get_clocks $clock] period]}]
    set mean [fix_mean_arrival $pins]
    puts [format "fix: port registers of %s: %d, mean arrival %.1f ps at the latest corner (bound %.1f ps)" \
      $clock [llength $pins] $mean $limit]
    foreach pin $pins {
      set off [expr {[fix_clock_arrival $pin] - $mean}]
      set slew [fix_pin_slew $pin]
      if {abs($off) <= $limit && $slew <= $::env(FIX_CLOCK_SLEW)} {
        continue
      }
      set register [get_full_name [get_cells -of_objects [get_pins $pin]]]
      puts [format "fix: %s %+.1f ps from the mean, clock slew %.1f ps" $register $off $slew]
      if {[fix_choose_clock $pin $pins $limit $setup_floor $spef]} {
        lappend d_pins {*}[fix_d_pin $register]
      }
      set mean [fix_mean_arrival $pins]
    }
  }
  return $d_pins
}

# the port registers out of either bound
proc fix_port_misses {registers share} {
  set misses {}
  dict for {clock pins} $registers {
    set limit [expr {$share / 100.0 * [get_property [get_clocks $clock] period]}]
    set mean [fix_mean_arrival $pins]
    foreach pin $pins {
      if {abs([fix_clock_arrival $pin] - $mean) > $limit || [fix_pin_slew $pin] > $::env(FIX_CLOCK_SLEW)} {
        lappend misses $pin
      }
    }
  }
  return $misses
}

proc fix_d_pin {register} {
  set pin [get_pins -quiet $register/D]
  return [expr {$pin eq "" ? {} : [list [get_full_name $pin]]}]
}

# the port registers' spread as the stage leaves it
proc fix_port_skew_report {} {
  dict for {clock pins} [fix_port_registers] {
    set arrivals [lmap pin $pins {fix_clock_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    foreach arrival $arrivals {
      set worst [expr {abs($arrival - $mean) > abs($worst) ? $arrival - $mean : $worst}]
    }
    puts [format "fix: port registers of %s: %d, farthest %+.1f ps from their mean at the latest corner (bound %.1f ps)" \
      $clock [llength $pins] $worst [expr {$::env(FIX_PORT_SKEW) / 100.0 * [get_property [get_clocks $clock] period]}]]
  }
}
