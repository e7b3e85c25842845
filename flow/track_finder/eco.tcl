source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file dirname [info script]]/eco_fixes.tcl
source [file dirname [info script]]/eco_route.tcl

set spef $::env(OBJECTS_DIR)/5_4_eco.spef

# the changed nets estimated from their global routes, the rest extracted
proc eco_estimate {spef} {
  estimate_parasitics -global_routing
  eco_read_spef $spef
}

# The pins over the Liberty's slew limit, from the checks' report; the top's
# global-route stage skips the stock repair, and left some 60 of them, among
# them the outputs of the sector SRAMs' clock gates.
proc eco_slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A clock gate whose output is too slow gets the next larger gate of the same
# kind; the data nets are left to repair_design, which leaves clock nets alone.
proc eco_upsize_clock_gates {pins} {
  set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set resized 0
  foreach pin $pins {
    if {![regexp {^(.*)/GCLK$} $pin -> name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^(ICGx[0-9]+)_(.*)$} [[$inst getMaster] getName] -> size suffix]} {
      continue
    }
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set larger [lindex $sizes [expr {$index + 1}]]_$suffix
    replace_cell [get_cells $name] [lindex [get_lib_cells $larger] 0]
    puts "eco: clock gate $name from $size to $larger"
    incr resized
  }
  return $resized
}

# rounds of repair on extracted parasitics, each routed again where it changed
# the netlist or moved a cell, until both corners meet setup and hold and no
# pin is over its slew or load limit, or ECO_ROUNDS rounds have run
for {set round 0} {1} {incr round} {
  eco_extract $spef
  set setup [eco_slack slow max]
  set hold [expr {min([eco_slack fast min], [eco_slack slow min])}]
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set clock_pins [eco_clock_slew_pins $::env(ECO_CLOCK_SLEW)]
  set ports [eco_unbuffered_ports]
  puts [format "eco: round %d, setup wns %.1f ps at slow, hold wns %.1f ps, %d slew and %d load violations" \
    $round $setup $hold $slew $load]
  puts [format "eco: round %d, %d clock pins over %s ps at slow, %d ports without a buffer" \
    $round [llength $clock_pins] $::env(ECO_CLOCK_SLEW) [llength $ports]]
  if {$setup >= 0 && $hold >= 0 && $slew == 0 && $load == 0 && [llength $clock_pins] == 0 && [llength $ports] == 0} {
    break
  }
  # the stage writes its best database even where timing is still missed, so
  # that the final database, its views and the sign-off run show every miss;
  # the sign-off command's timing checks, not this stage, decide the verdict
  if {$round == $::env(ECO_ROUNDS)} {
    puts "eco: timing still missed after $round rounds"
    break
  }

  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental

  # slow clock gates first, read on the round's extracted parasitics; a cell
  # swapped after an estimate leaves the estimator's state inconsistent, and
  # the next repair or insert_buffer then stops (EST-0104)
  eco_upsize_clock_gates [eco_slew_violations]

  # the legalizer's grid is built once, every cell locked, since
  # insert_buffer places its buffer through it and stops (SIGFPE in
  # Opendp::pointOffMacro) while it is empty
  set statuses [eco_lock $before]
  detailed_placement
  eco_unlock $statuses

  # the nets that the buffers below and repair change are estimated from
  # their global routes, and the rest keep their extracted parasitics; left
  # unestimated, a changed net has no wire delay, and repair takes that for a
  # gain
  eco_estimate $spef

  # the sign-off limit on clock-pin slew is 60 ps at the typical corner; the
  # slow pins here are wire-bound, and read about 5% slower at the slow corner
  # than at typical (top-signoff-0), so ECO_CLOCK_SLEW at slow leaves a margin
  eco_buffer_slow_clock_sinks $clock_pins $::env(ECO_CLOCK_BUFFER) $::env(ECO_CLOCK_RADIUS)

  # scan stitching after the floorplan's port buffering left some scan ports
  # wired straight to a flop; sign-off wants a buffer at each switching port
  eco_buffer_ports $ports $::env(ECO_PORT_BUFFER)

  # the register at each port of ECO_PORT_CLOCKS gets a buffer ahead of its
  # clock pin, where its own timing allows the shift
  eco_buffer_port_clocks [split $::env(ECO_PORT_CLOCKS)] $::env(ECO_PORT_CLOCK_CELL) $::env(ECO_PORT_CLOCK_SHIFT) \
    [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_EXTRA)}] $::env(ECO_SETUP_MARGIN) [list eco_estimate $spef]

  # slew and load first, since they change the delays that timing repair reads
  eco_repair_design

  # setup is repaired by buffering and splitting loads alone: a resize or a
  # pin swap on a long net puts that net back on its global-route estimate,
  # which can read 40 ps fast, so such a move only seems to gain
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) \
    -repair_tns 100 -verbose

  # Hold. The endpoints under the margin now are the ones that this round
  # repairs, and their new wires are estimated; in top-eco-4 three of them
  # read up to 8.7 ps less after the route than the 5 ps margin, and a 20 ps
  # margin everywhere put 10,984 endpoints under repair (top-eco-5). Paths
  # out of the tiles read at least 6 ps less in flat timing than on the
  # tiles' views (own-checks-4: -1.1 ps at FF). These endpoints alone get
  # ECO_HOLD_EXTRA (ps) more, as an uncertainty on their clock pins that is
  # taken off again before the constraints are written.
  # Paths into the tiles (their scan inputs) read 6 ps less in flat timing
  # than at the tiles' pins (top-eco-7), and get the same extra.
  # Paths from the input ports count from the mean clock arrival at the
  # registers, which the flat timing of the shift mode, with every register
  # of the tiles in it, read 6.1 ps earlier than this stage (411.2 against
  # 417.3 ps): a scan input at 4.1 ps here missed hold by 2.0 ps there
  # (own-checks-6). They get the same extra.
  set tiles [get_cells -hierarchical -filter "ref_name == classifier_tile"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  set widest_margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_EXTRA)}]
  set repaired [eco_hold_endpoints $::env(ECO_HOLD_MARGIN)]
  set from_tiles [eco_hold_endpoints $widest_margin -through $tile_outputs]
  set into_tiles [eco_hold_endpoints $widest_margin -to $tile_inputs]
  # scan_en is held in both modes and the resets have no hold check, so
  # their paths are left out
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en rst_n ring_rst_n}} {
      lappend data_inputs $port
    }
  }
  set from_ports [eco_hold_endpoints $widest_margin -from $data_inputs]
  puts "eco: [llength $repaired] endpoints under the hold margin, [llength $from_tiles] paths out of the tiles, [llength $into_tiles] into them and [llength $from_ports] from the input ports under it and the extra"
  set widened [eco_widen_hold_margins [concat $repaired $from_tiles $into_tiles $from_ports] $::env(ECO_HOLD_EXTRA) \
    $::env(RESULTS_DIR)/5_1_grt.sdc]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  # the hold cells' own wires against the slew limit (two of the eight pins
  # over it after top-eco-4 were such wires), and hold again where that
  # repair made a path faster
  eco_repair_design
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_restore_margins $widened
  set widest 1e9
  foreach endpoint [concat $repaired $from_tiles $into_tiles $from_ports] {
    set widest [expr {min($widest, [eco_pin_hold [lindex $endpoint 0]])}]
  }
  puts [format "eco: round %d estimate after repair: setup wns %.1f ps at slow, hold wns %.1f ps, %.1f ps at the widened endpoints, %d slew violations" \
    $round [eco_slack slow max] [expr {min([eco_slack fast min], [eco_slack slow min])}] $widest \
    [sta::max_slew_violation_count]]

  # only new and resized cells move
  set statuses [eco_lock $before]
  detailed_placement
  eco_unlock $statuses
  check_placement -verbose

  # a trial (ECO_TRIAL=1, not a setting of the stage) ends here, unrouted,
  # and writes nothing
  if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
    puts "eco: trial ends before the route, [llength [eco_touched_nets $before [eco_snapshot]]] nets changed"
    exit
  }

  set nets [eco_touched_nets $before [eco_snapshot]]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets routed again"
  # the changed nets' global routes may overflow where the detailed routes
  # already fill the spine; the detailed route below resolves or reports it,
  # and the stage's violation check fails on what it leaves
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  eco_detailed_route

  source $::env(FLOW_LIB_DIR)/fill.tcl
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
