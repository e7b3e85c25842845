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

# a buffer between each such port and its logic, at the port's pin; the
# buffer of an output port drives the port and any logic that the net also
# feeds
proc eco_buffer_ports {bterms cell} {
  foreach bterm $bterms {
    set net [get_nets [[$bterm getNet] getName]]
    lassign [$bterm getFirstPinLocation] ok x y
    set buffer [insert_buffer -buffer_cell $cell -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer -net_name port_net]
    puts "eco: buffer [get_full_name $buffer] at port [$bterm getName]"
  }
  return [llength $bterms]
}
