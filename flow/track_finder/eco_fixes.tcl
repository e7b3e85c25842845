# Procedures of the top's ECO stage beyond the shared ones in flow/lib/eco.tcl:
# clock pins over the sign-off clock slew, and ports without a buffer.

# register, SRAM and clock-gate clock pins whose slew, at the worst loaded
# corner, is over limit_ps
proc eco_clock_slew_pins {limit_ps} {
  set pins {}
  foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      lappend pins $pin
    }
  }
  return $pins
}

# A leaf clock net whose wire is long has a slow edge at its far sinks, however
# strong its driver: on the top's lower metals a 100 um leaf gave 190 ps. The
# slow sinks of each net are grouped by place, and each group gets a buffer of
# its own at its centre, so that the long wire drives one buffer input and the
# sinks see the buffer's edge. Returns the number of buffers.
proc eco_buffer_slow_clock_sinks {pins cell radius_um} {
  set radius [ord::microns_to_dbu $radius_um]
  set by_net {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend by_net [$net getName] [list [get_full_name $pin] $x $y]
  }
  set inserted 0
  dict for {net_name sinks} $by_net {
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] -> x0 y0
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink name x y
        if {abs($x - $x0) + abs($y - $y0) <= $radius} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sx 0
      set sy 0
      set loads {}
      foreach sink $group {
        lassign $sink name x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend loads [get_pins $name]
      }
      set x [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
      # insert_buffer takes the net from a single load, and warns if given it
      set net_arg [expr {[llength $loads] > 1 ? [list -net [get_nets $net_name]] : {}}]
      set buffer [insert_buffer -buffer_cell $cell {*}$net_arg -load_pins $loads \
        -location [list $x $y] -buffer_name clock_slew_buffer -net_name clock_slew_net]
      puts [format "eco: clock buffer %s at (%.1f, %.1f) for %d sinks of %s" \
        [get_full_name $buffer] $x $y [llength $loads] $net_name]
      incr inserted
    }
  }
  return $inserted
}

# ports that switch and meet logic with no buffer between: an input whose
# loads are not all buffers, or an output whose driver is not one; a port on
# a tie cell's net is constant, and one with no cell has nothing to buffer
proc eco_unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
      continue
    }
    set tied 0
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [string match TIE* $master]} {
        set tied 1
      }
      set is_buffer [regexp {^(BUF|HB)} $master]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$is_buffer} {
        set logic 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$is_buffer} {
        set logic 1
      }
    }
    if {$logic && !$tied} {
      lappend ports $bterm
    }
  }
  return $ports
}

# a buffer between each such port and its logic, at the port's pin. The
# buffer of an output port drives the port alone: a scan-out port whose flop
# also feeds logic had that logic hung on the port's buffer at the die's edge,
# and the wire back to it read 428 ps of slew at SS after the route.
proc eco_buffer_ports {bterms cell} {
  foreach bterm $bterms {
    set net [get_nets [[$bterm getNet] getName]]
    lassign [$bterm getFirstPinLocation] ok x y
    set buffer [insert_buffer -buffer_cell $cell -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer -net_name port_net]
    set moved 0
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      set input_net [[$inst findITerm A] getNet]
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
          incr moved
        }
      }
    }
    puts "eco: buffer [get_full_name $buffer] at port [$bterm getName], $moved logic pins left on its input"
  }
  return [llength $bterms]
}

# Slew and load repair with a margin for the difference between a changed
# net's global route and its routed wire, and without the delay cells: as
# repeaters they drove long wires at up to 381 ps (top-route-6).
proc eco_repair_design {} {
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}

# slack of one pin in ps, a pin with no path reading as far off
proc eco_pin_hold {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

proc eco_pin_setup {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

proc eco_pin_location {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The register behind each output port of ports that is clocked early: one
# buffer of cell in front of its clock pin, where its hold at D and the setup
# of what it launches keep hold_floor and setup_floor (ps) after a shift of
# shift (ps), the buffer's delay; estimate is the command that annotates the
# changed nets. The sign-off clock check holds port registers within 5% of
# the period of their mean arrival; the hit_tready register is clocked early
# by its place in the tree, and the shift appears only after the tree
# (top-signoff-2: 46.6 ps before the mean). Returns the registers' D pins.
proc eco_buffer_port_clocks {ports cell shift hold_floor setup_floor estimate} {
  set d_pins {}
  foreach port $ports {
    foreach start [get_fanin -to [get_ports $port] -startpoints_only -flat] {
      # only the port's own register moves: an input port, and a stage of the
      # synchronized reset that gates the port, keep their clocks
      if {[catch {get_full_name [get_cells -of_objects $start]} register] || $register eq ""} {
        continue
      }
      if {[regexp {(^|/)u_\w+_sync/} $register]} {
        puts "eco: $register is a synchronizer stage ahead of $port, left as it is"
        continue
      }
      set clock_pin [get_pins $register/CLK]
      set hold [eco_pin_hold $register/D]
      set launched [get_property $clock_pin slack_max]
      if {$hold - $shift < $hold_floor || $launched - $shift < $setup_floor} {
        puts [format "eco: %s left as it is: hold at D %.1f ps, setup of its paths %.1f ps" $register $hold $launched]
        continue
      }
      set before_clock [get_property $clock_pin arrival_max_rise]
      insert_buffer -buffer_cell $cell -load_pins $clock_pin \
        -location [eco_pin_location $register/CLK] -buffer_name port_clock_buffer -net_name port_clock_net
      {*}$estimate
      puts [format "eco: %s clocked %.1f ps later; hold at D %.1f -> %.1f ps, setup of its paths %.1f -> %.1f ps" \
        $register [expr {[get_property $clock_pin arrival_max_rise] - $before_clock}] $hold \
        [eco_pin_hold $register/D] $launched [get_property $clock_pin slack_max]]
      lappend d_pins $register/D
    }
  }
  return $d_pins
}

# 1 if a pin's net is kept from repair (find_path_nets.tcl)
proc eco_pin_on_kept_net {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

# endpoints whose hold slack in any scene is under slack_max (ps), each as
# {endpoint clock_pin clock}; an endpoint without a clock pin is left out, and
# args go to find_timing_paths
proc eco_hold_endpoints {slack_max args} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $slack_max -sort_by_slack {*}$args] {
    set clock_pin [get_property $path endpoint_clock_pin]
    set clock [get_property $path endpoint_clock]
    if {$clock_pin eq "" || $clock eq ""} {
      continue
    }
    dict set endpoints [get_full_name [get_property $path endpoint]] \
      [list [get_full_name $clock_pin] [get_full_name $clock]]
  }
  set result {}
  dict for {endpoint clock} $endpoints {
    lappend result [list $endpoint {*}$clock]
  }
  return $result
}

# each clock's setup and hold uncertainty (ps), from the SDC that the stage
# loaded; a clock with no such line stops the stage
proc eco_clock_uncertainties {sdc clocks} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  foreach line $lines {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value target]} {
      dict set found $target $side $value
    }
  }
  set values {}
  foreach clock [lsort -unique $clocks] {
    foreach side {setup hold} {
      if {![dict exists $found $clock $side]} {
        error "eco: no $side uncertainty for clock $clock in $sdc"
      }
      dict set values $clock $side [dict get $found $clock $side]
    }
  }
  return $values
}

# A hold margin of extra (ps) more on the given endpoints' clock pins, as a
# clock uncertainty on those pins. OpenSTA takes a pin's uncertainty in place
# of its clock's, so the pin gets the clock's setup uncertainty and its hold
# uncertainty plus extra; the first endpoint's hold slack must then read extra
# less, or the stage stops. Returns the clock pins, for eco_restore_margins.
proc eco_widen_hold_margins {endpoints extra sdc} {
  if {[llength $endpoints] == 0} {
    return {}
  }
  set uncertainties [eco_clock_uncertainties $sdc [lmap endpoint $endpoints {lindex $endpoint 2}]]
  lassign [lindex $endpoints 0] probe
  set probe_before [eco_pin_hold $probe]
  set pins {}
  foreach endpoint $endpoints {
    lassign $endpoint -> clock_pin clock
    dict set pins $clock_pin $clock
  }
  dict for {clock_pin clock} $pins {
    set_clock_uncertainty -setup [dict get $uncertainties $clock setup] [get_pins $clock_pin]
    set_clock_uncertainty -hold [expr {[dict get $uncertainties $clock hold] + $extra}] [get_pins $clock_pin]
  }
  set probe_after [eco_pin_hold $probe]
  if {abs($probe_before - $probe_after - $extra) > 0.05} {
    error [format "eco: a pin's hold uncertainty moved the slack of %s by %.2f ps, not %.2f" \
      $probe [expr {$probe_before - $probe_after}] $extra]
  }
  puts [format "eco: hold margin %.1f ps wider at %d clock pins of %d endpoints" $extra [dict size $pins] [llength $endpoints]]
  return [dict keys $pins]
}

proc eco_restore_margins {clock_pins} {
  if {[llength $clock_pins] > 0} {
    unset_clock_uncertainty -setup -hold [get_pins $clock_pins]
  }
}
