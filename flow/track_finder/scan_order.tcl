# Scan chains ordered by clock arrival, once the tree is built.
#
# The chains are stitched after global placement by location alone, so a
# chain steps between registers of different gated branches at random. A
# shift path from a register whose clock arrives early to one whose clock
# arrives late needs delay cells for hold: in the first top run 7,670 of the
# 8,513 hold cells sat in front of a scan input. Here each chain keeps its
# registers, its first net and its last register, and visits the registers in
# between by leaf clock net, latest leaf first, nearest neighbour within a
# leaf. A step then goes from a later or equal clock to an earlier one, which
# the clock-to-output delay covers. The shift clock has a period of 10 ns, so
# setup on these steps is no concern.
#
# Needs the built tree with propagated clocks and parasitics estimated.

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the scan input pins reached from a net through buffers alone, and whether a
# scan_out port is reached
proc scan_order_next {net} {
  set inputs {}
  set port ""
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[scan_order_is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return [list $inputs $port]
}

# one chain from its scan_in port: the net on the first register's SI pin, and
# the registers in order
proc scan_order_trace {number} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$number\]"]
  lassign [scan_order_next [$bterm getNet]] inputs port
  if {[llength $inputs] != 1} {
    error "scan order: scan_in\[$number\] reaches [llength $inputs] scan inputs"
  }
  set head [[lindex $inputs 0] getNet]
  set chain {}
  set iterm [lindex $inputs 0]
  while {1} {
    set inst [$iterm getInst]
    lappend chain $inst
    if {[llength $chain] > 1000} {
      error "scan order: chain $number does not end"
    }
    lassign [scan_order_next [[$inst findITerm QN] getNet]] inputs port
    if {$port ne ""} {
      if {$port ne "scan_out\[$number\]" || [llength $inputs] != 0} {
        error "scan order: chain $number ends on $port with [llength $inputs] more scan inputs"
      }
      break
    }
    if {[llength $inputs] != 1} {
      error "scan order: [$inst getName] in chain $number reaches [llength $inputs] scan inputs"
    }
    set iterm [lindex $inputs 0]
  }
  return [list $head $chain]
}

# latest rising arrival of the clock at a register's clock pin, over the corners
proc scan_order_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "scan order: no clock arrival at [$inst getName]/CLK"
  }
  return [$path arrival]
}

# a buffer left with no load after the chains moved, and any behind it; the
# number of buffers removed
proc scan_order_remove_dead {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_order_is_buffer [$driver getInst]]} {
      return $removed
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

proc scan_order_chain {number head chain arrivals} {
  set last [lindex $chain end]
  set body [lrange $chain 0 end-1]

  # registers by leaf net, each leaf with its mean arrival
  set leaves {}
  foreach inst $body {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrivals $inst]}]
    }
    lappend keyed [list [expr {$sum / [llength $insts]}] $leaf]
  }

  # latest leaf first; within a leaf, nearest neighbour from where the chain is
  set order {}
  lassign [scan_order_centre [lindex $chain 0]] x y
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    set left [dict get $leaves [lindex $item 1]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach inst $left {
        lassign [scan_order_centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [scan_order_centre $inst] x y
    }
  }
  lappend order $last

  # steps whose capturing clock arrives over 5 ps after the launching one
  set before 0
  set after 0
  foreach list [list $chain $order] name {before after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set from [dict get $arrivals [lindex $list [expr {$i - 1}]]]
      set to [dict get $arrivals [lindex $list $i]]
      if {$to - $from > 5e-12} {
        incr $name
      }
    }
  }

  # reconnect every scan input; the last register keeps its path to scan_out
  set old_nets {}
  set net $head
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      lappend old_nets [$old getName]
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set old [[ord::get_db_block] findNet $name]
    if {$old ne "NULL"} {
      incr removed [scan_order_remove_dead $old]
    }
  }

  # the result must trace back to the same registers
  lassign [scan_order_trace $number] check_head check_chain
  if {[lsort $check_chain] ne [lsort $chain] || $check_head ne $head} {
    error "scan order: chain $number lost registers"
  }
  return [list [llength $order] [dict size $leaves] $removed $before $after]
}

# every clk chain of the top: from TOP_SCAN_FIRST up to, not including, the
# ring clock's chain, which is the last
proc scan_order_top {} {
  set ring_chain -1
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      set ring_chain [expr {max($ring_chain, $chain)}]
    }
  }
  # every chain traced and every arrival read before the first change; the
  # report brings the arrivals up to date
  report_worst_slack -max
  set traced {}
  set arrivals {}
  for {set chain $::env(TOP_SCAN_FIRST)} {$chain < $ring_chain} {incr chain} {
    dict set traced $chain [scan_order_trace $chain]
    foreach inst [lindex [dict get $traced $chain] 1] {
      dict set arrivals $inst [scan_order_arrival $inst]
    }
  }
  set total 0
  set total_before 0
  set total_after 0
  dict for {chain trace} $traced {
    lassign $trace head registers
    lassign [scan_order_chain $chain $head $registers $arrivals] length leaves removed before after
    puts "scan order: chain $chain, $length registers on $leaves leaf nets, $removed dead buffers removed,\
      late steps $before before and $after after"
    incr total $length
    incr total_before $before
    incr total_after $after
  }
  puts "scan order: [expr {$ring_chain - $::env(TOP_SCAN_FIRST)}] clk chains, $total registers ordered by clock\
    arrival; steps to a clock over 5 ps later: $total_before before, $total_after after"
}
