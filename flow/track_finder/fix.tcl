# Fix stage: the violations that the ECO stage leaves, repaired where they are
# on its routed database, and only those nets routed again.
#
# The ECO stage repairs hold to a margin on global-route estimates; the routed
# wires of the nets that it changes read longer, and the routed top kept a few
# hold misses and pins over the slew limit on exactly those nets (top-eco-4).
# A wider margin in that stage puts thousands of endpoints under repair
# (top-eco-5). Here each endpoint that misses hold on the extracted database
# gets delay cells in front of it until its estimate reads FIX_HOLD_TARGET
# (ps), while its setup slack stays above FIX_SETUP_FLOOR; each pin over the
# slew limit first gets a buffer halfway along its wire; and a register at a
# functional port that is clocked early gets a buffer in front of its clock pin
# (FIX_PORT_CLOCKS).
# Everything else keeps its place and its wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_fixes.tcl
set fix_script [file normalize [info script]]

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the stage did not touch. The ECO stage then removes that net's wires and
# routes again in the same session (eco_route.tcl); in this stage that left
# the router reporting shorts that the written database did not hold (the
# router's own check of that database in a fresh session found none of them,
# top-route-10), so the stage could not pass. Here the stage instead runs
# again from its start in a new process, with the wires of the nets named in
# FIX_UNROUTE_NETS removed before each route, at most three times in all.
proc eco_detailed_route_attempts {block} {
  set route_log $::env(LOG_DIR)/$::env(ECO_ROUTE_STEM)_route.log
  set failed [catch {tee -quiet -file $route_log eco_detailed_route_once} message]
  set channel [open $route_log]
  set output [read $channel]
  close $channel
  if {$failed} {
    regsub -all -line {^\[ERROR (DRT-1231)\]} $output {fix: handled router error \1:} output
  }
  puts -nonewline $output
  if {!$failed} {
    return
  }
  set nets {}
  foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL" && [$inst findITerm [string range $pin [expr {$slash + 1}] end]] ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  set known [expr {[info exists ::env(FIX_UNROUTE_NETS)] ? $::env(FIX_UNROUTE_NETS) : {}}]
  set attempt [expr {[info exists ::env(FIX_ATTEMPT)] ? $::env(FIX_ATTEMPT) : 1}]
  if {$nets eq {} || $attempt >= 3} {
    error "fix: detailed route failed in attempt $attempt: $message"
  }
  set ::env(FIX_UNROUTE_NETS) [lsort -unique [concat $known $nets]]
  set ::env(FIX_ATTEMPT) [expr {$attempt + 1}]
  puts "fix: attempt $attempt stopped on DRT-1231; attempt $::env(FIX_ATTEMPT) in a new process, with the wires of $::env(FIX_UNROUTE_NETS) removed before the route"
  flush stdout
  if {![info exists ::env(NUM_CORES)]} {
    error "fix: NUM_CORES is not set, so the next attempt cannot keep the thread count"
  }
  set status [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::fix_script >@ stdout 2>@ stderr} result]
  exit $status
}

set spef $::env(OBJECTS_DIR)/5_5_fix.spef

proc fix_report {label} {
  set setup [eco_slack slow max]
  set hold [expr {min([eco_slack fast min], [eco_slack slow min])}]
  puts [format "fix: %s, setup wns %.1f ps at slow, hold wns %.1f ps, %d slew and %d load violations" \
    $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the pins over the Liberty's slew limit, from the checks' report (as in the
# ECO stage, whose script holds the same procedure)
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

# A pin over the slew limit on the extracted database: one buffer of cell that
# drives it alone, halfway between the pin and its net's driver. A driver pin
# over the limit gets the buffer next to it, driving all of its net's loads.
proc fix_buffer_slew_pin {pin cell} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  lassign [eco_pin_location $pin] x y
  if {[$iterm isOutputSignal]} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name fix_slew -net_name fix_slew_net]
    puts [format "fix: buffer %s at (%.1f, %.1f) for the loads of %s" [get_full_name $buffer] $x $y $pin]
    return
  }
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [$other getAvgXY] ok dx dy
      if {!$ok} {
        lassign [[$other getInst] getLocation] dx dy
      }
      set driver [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] ok dx dy
      set driver [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
    }
  }
  if {$driver eq {}} {
    error "fix: no driver found for $pin on [$net getName]"
  }
  set location [list [expr {($x + [lindex $driver 0]) / 2.0}] [expr {($y + [lindex $driver 1]) / 2.0}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
    -buffer_name fix_slew -net_name fix_slew_net]
  puts [format "fix: buffer %s at (%.1f, %.1f) for %s, its driver at (%.1f, %.1f)" \
    [get_full_name $buffer] {*}$location $pin {*}$driver]
}

# the worst slew at one pin in ps
proc fix_pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

# endpoints that miss hold in any scene, worst first
proc fix_hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# the changed nets are estimated from their placement and the rest keep their
# extracted parasitics; the ECO stage's database holds no global routes to
# estimate from (EST-0005)
proc fix_estimate {spef} {
  estimate_parasitics -placement
  eco_read_spef $spef
}

eco_extract $spef
fix_report "before"

# A round's placement estimate of the nets that it changes can be optimistic
# (a slew buffer's new wire read 25 ps more hold after the route in top-eco-8),
# so each round is judged on its extracted route, and a round that leaves a
# hold or slew miss is followed by another, up to FIX_ROUNDS.
for {set round 0} {$round < $::env(FIX_ROUNDS)} {incr round} {
  set slew_pins [eco_slew_violations]
  if {$round > 0 && [llength $slew_pins] == 0 && [llength [fix_hold_endpoints]] == 0} {
    break
  }

  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental

  # slew first, since its buffers change the delays that hold reads; the hold
  # misses are found after it. repair_design is not used here: with its
  # margin and on its own estimates of every net it buffered 12 nets where the
  # extraction had one pin 1.0 ps over the limit, and the route of its buffers'
  # long nets stopped at 146 violations (top-route-10). Each pin over the limit
  # gets one buffer instead, halfway along the wire from its driver, driving
  # that pin alone (fix_buffer_slew_pin above).
  foreach pin $slew_pins {
    fix_buffer_slew_pin $pin $::env(FIX_SLEW_CELL)
    fix_estimate $spef
    puts [format "fix: %s slew %.1f ps, setup %.1f ps (estimate)" $pin [fix_pin_slew $pin] [eco_pin_setup $pin]]
  }
  set hold_pins [fix_hold_endpoints]
  puts "fix: round $round, [llength $hold_pins] endpoints miss hold, [llength $slew_pins] pins were over the slew limit"

  # hold: one delay cell at a time in front of the endpoint
  set cells [split $::env(FIX_HOLD_CELLS)]
  foreach pin $hold_pins {
    # a net kept from repair (the label SRAMs' addresses, find_path_nets.tcl)
    # takes no delay cell; the miss stays and is reported
    if {[eco_pin_on_kept_net $pin]} {
      puts [format "fix: %s hold %.1f ps is on a net kept from repair, no delay cell" $pin [eco_pin_hold $pin]]
      continue
    }
    set start [eco_pin_hold $pin]
    set added 0
    while {[eco_pin_hold $pin] < $::env(FIX_HOLD_TARGET) && $added < $::env(FIX_HOLD_MAX_CELLS)} {
      set cell [lindex $cells [expr {min($added, [llength $cells] - 1)}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [eco_pin_location $pin] \
        -buffer_name fix_hold -net_name fix_hold_net
      fix_estimate $spef
      incr added
      if {[eco_pin_setup $pin] < $::env(FIX_SETUP_FLOOR)} {
        puts [format "fix: %s setup down to %.1f ps, no further cell" $pin [eco_pin_setup $pin]]
        break
      }
    }
    puts [format "fix: %s hold %.1f -> %.1f ps (estimate) with %d delay cells, setup %.1f ps" \
      $pin $start [eco_pin_hold $pin] $added [eco_pin_setup $pin]]
  }

  # the register behind each port of FIX_PORT_CLOCKS: a buffer in front of its
  # clock pin (eco_fixes.tcl), where its own timing allows the shift
  if {$round == 0} {
    lappend hold_pins {*}[eco_buffer_port_clocks [split $::env(FIX_PORT_CLOCKS)] $::env(FIX_PORT_CLOCK_CELL) \
      $::env(FIX_PORT_CLOCK_SHIFT) $::env(FIX_HOLD_TARGET) $::env(FIX_SETUP_FLOOR) [list fix_estimate $spef]]
  }

  # only new and resized cells move
  set statuses [eco_lock $before]
  detailed_placement
  eco_unlock $statuses
  check_placement -verbose
  fix_estimate $spef
  fix_report "round $round after repair, changed nets estimated"

  set nets [eco_touched_nets $before [eco_snapshot]]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # nets on which an earlier attempt's route stopped (DRT-1231, above)
  if {[info exists ::env(FIX_UNROUTE_NETS)]} {
    foreach name $::env(FIX_UNROUTE_NETS) {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && $net ni $nets} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend nets $net
      }
    }
  }
  puts "fix: round $round, [llength $nets] nets routed again"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_5_fix_congestion.rpt
  # the route visits the whole die even for a few nets (top-fix-1), so with no
  # changed net it is not run
  if {[llength $nets] > 0} {
    eco_detailed_route
  }
  source $::env(FLOW_LIB_DIR)/fill.tcl

  eco_extract $spef
  fix_report "round $round routed"
  foreach pin $hold_pins {
    puts [format "fix: %s hold %.1f ps, setup %.1f ps (extracted)" $pin [eco_pin_hold $pin] [eco_pin_setup $pin]]
  }
  if {[llength $nets] == 0} {
    break
  }
}
puts "fix: [llength [fix_hold_endpoints]] endpoints miss hold and [llength [eco_slew_violations]] pins are over the slew limit after [expr {min($round + 1, $::env(FIX_ROUNDS))}] rounds"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
