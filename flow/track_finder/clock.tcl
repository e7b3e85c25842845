global trunk_cell
set block [ord::get_db_block]

# The builder leaves alone a net that one of its own buffers drives, so the
# trunk uses a cell that is not in its list.
set trunk_cell BUFx16f_ASAP7_75t_L

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the net behind a port, or behind the port's input buffer
proc port_clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks [clock_sinks $net]
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The tree builder puts SRAM clock pins on its macro tree, which reaches them
# well before the registers around them. Where an SRAM shares its gated clock
# with registers, its pin is taken off the net here and put on the leaf net of
# the nearest of those registers once the tree is built. The gate that drives
# the net is kept, since the builder renames nets.
global sram_clock_nets
set sram_clock_nets {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {[llength [clock_sinks $net]] > 1} {
    dict set sram_clock_nets [$inst getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $pin disconnect
  } elseif {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend sram_gates [$driver getInst]
  }
}
puts "clock: [dict size $sram_clock_nets] SRAM clock pins wait for the register tree"

# Gates that clock an SRAM alone are ICGx5. Such a gate drives the SRAM's
# 25 fF clock pin with no tree between, and an ICGx1 put 150 to 175 ps on it at
# TT and 230 to 260 ps at SS, over the SRAM's own limit of 227 ps. An ICGx5
# gives 35 to 50 ps at TT, about what the tree gives a register.
foreach gate $sram_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
}
puts "clock: [llength $sram_gates] SRAM clock gates are ICGx5"

# The builder runs without its obstruction-aware legalizer, which keeps a
# buffer that falls on an SRAM at the tree's branch length from its parent and
# so put leaf buffers on the far side of the spine's SRAMs, up to 60 um from
# their registers. Detailed placement moves such a buffer to the nearest free
# site instead, at most 34 um away.
#
# The tree's nets keep the default spacing (-apply_ndr none). With the
# builder's double-spacing rule on its upper nets, the router's passes over the
# die found spacing markers at the clock buffers that its own session had not
# reported, and an ECO route of 33 nets ran 5.7 times faster with the rule
# taken off (drc-probe-2, top-fix-2).
set cts_args [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L]

# With TOP_CLOCK_TRUNK at 0 the builder grows the whole tree from the clk pin.
if {$::env(TOP_CLOCK_TRUNK)} {
  # spine centre and the column centres from the tiles
  set spine_bottom 0
  set spine_top 1e9
  foreach column {0 1 2 3} {
    set north [[$block findInst u_tile_$column] getBBox]
    set south [[$block findInst u_tile_[expr {$column + 4}]] getBBox]
    set tap_x($column) [microns [expr {([$north xMin] + [$north xMax]) / 2}]]
    set spine_top [expr {min($spine_top, [microns [$north yMin]])}]
    set spine_bottom [expr {max($spine_bottom, [microns [$south yMax]])}]
  }
  set spine_y [expr {($spine_bottom + $spine_top) / 2}]
  set centre_x [expr {($tap_x(1) + $tap_x(2)) / 2}]

  set root [port_clock_net clk]
  set sinks [clock_sinks $root]

  # sinks by column: each tile by its index, every other sink by the nearest tap
  foreach column {0 1 2 3} {
    set column_sinks($column) {}
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
      set column [expr {$index % 4}]
    } else {
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set column 0
      foreach candidate {1 2 3} {
        if {abs($x - $tap_x($candidate)) < abs($x - $tap_x($column))} {
          set column $candidate
        }
      }
    }
    lappend column_sinks($column) [pin_name $iterm]
  }

  # taps at the column centres, then one buffer halfway to each pair of taps,
  # then the spine buffer at the centre, where the trunk comes up the channel
  # insert_buffer appends a number to the names it is given, so each buffer is
  # known by the name that it returns
  proc trunk_buffer {net loads x y name} {
    global trunk_cell
    return [get_full_name [insert_buffer -buffer_cell $trunk_cell -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name $name]]
  }

  proc output_net {buffer} {
    return [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
  }

  set root_name [$root getName]
  set tap_nets {}
  foreach column {0 1 2 3} {
    set tap($column) [trunk_buffer $root_name $column_sinks($column) $tap_x($column) $spine_y clk_tap_$column]
    lappend tap_nets [[output_net $tap($column)] getName]
    puts "clock: tap $column at [format %.2f $tap_x($column)] um, [llength $column_sinks($column)] sinks"
  }
  set west [trunk_buffer $root_name [list $tap(0)/A $tap(1)/A] [expr {($tap_x(0) + $tap_x(1)) / 2}] $spine_y clk_trunk_west]
  set east [trunk_buffer $root_name [list $tap(2)/A $tap(3)/A] [expr {($tap_x(2) + $tap_x(3)) / 2}] $spine_y clk_trunk_east]
  set spine [trunk_buffer $root_name [list $west/A $east/A] $centre_x $spine_y clk_spine]

  # trunk buffers on legal sites, then held there
  detailed_placement
  foreach name [list $spine $west $east $tap(0) $tap(1) $tap(2) $tap(3)] {
    [$block findInst $name] setPlacementStatus FIRM
  }

  # The builder gets the tap nets and every gated clock behind them, and the
  # ring clock's own small tree. A net left out of the list gets no tree.
  set clock_nets $tap_nets
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend clock_nets [$gated getName]
      }
    }
  }
  lappend clock_nets [[port_clock_net ring_clk] getName]
  # The builder splits the net list at spaces, so it gets a plain string, in
  # which the names keep their escaped brackets.
  lappend cts_args -clk_nets [join $clock_nets " "]
  puts "clock: [llength $clock_nets] nets for the tree builder"
}
set ::env(CTS_ARGS) $cts_args
