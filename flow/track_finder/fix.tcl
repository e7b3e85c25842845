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
# slew limit first gets a buffer halfway along its wire; a pin that the flat
# timing of the whole core reads with less hold slack than here is repaired
# by that gap more (below); a clock pin over the clock-slew bound gets a clock
# buffer beside it; and a port register whose clock arrives far from its
# clock's port-register mean, or whose clock pin is over the clock-slew bound,
# is clocked from the net of the tree, with or without a buffer of its own,
# that meets both bounds with the widest margin (below, and FIX_PORT_CLOCKS).
# Everything else keeps its place and its wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_fixes.tcl
source [file dirname [info script]]/port_clocks.tcl
set fix_script [file normalize [info script]]

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the stage did not touch. The ECO stage then removes that net's wires and
# routes again in the same session (eco_route.tcl); in this stage that left
# the router reporting shorts that the written database did not hold (the
# router's own check of that database in a fresh session found none of them,
# top-route-10), so the stage could not pass. Here the attempt instead writes
# the nets to FIX_RETRY_FILE and ends, and make runs the stage again from its
# start, with the wires of the nets named in FIX_UNROUTE_NETS removed before the
# route, at most FIX_ATTEMPTS times in all. The earlier attempt's process has
# ended by then: three nested processes, each holding the top, ran out of the
# machine's 47 GB (top-route-11).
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
  if {$nets eq {} || $attempt >= $::env(FIX_ATTEMPTS)} {
    error "fix: detailed route failed in attempt $attempt: $message"
  }
  set retry [lsort -unique [concat $known $nets]]
  set channel [open $::env(FIX_RETRY_FILE) w]
  puts $channel $retry
  close $channel
  puts "fix: attempt $attempt stopped on DRT-1231; the next attempt removes the wires of $retry before the route"
  flush stdout
  exit 0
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

# endpoints that miss hold in any scene, worst first
proc fix_hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# --- hold as the flat timing reads it ---
#
# Here each tile is its Liberty view, and the port delays count from the mean
# clock arrival at the top's registers. The flat timing of the whole core
# (make flat-timing) reads the clock at each register inside the tiles, and its
# mean arrival counts the tiles' registers too, so a path from an input port or
# into or out of a tile can read less hold slack there than here: own-checks-7
# read -4.1 ps at FF in the shift mode from scan_in[57] into tile 7, where the
# stage's estimate had no miss. The stage therefore times such pins in the flat
# timing itself, one OpenSTA session a mode and corner (flat_hold.tcl) on the
# database as it starts, and each pin's gap, its slack here less its worst slack
# there, is added to what this stage's hold repair asks of it.

# the pins to read in the flat timing: every input of a tile but its clock, and
# every register pin that a path from an input port or out of a tile reaches,
# whose slack here is under window (ps)
proc fix_flat_candidates {window} {
  set tiles [get_cells -hierarchical -filter "ref_name == classifier_tile"]
  set pins {}
  foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
    if {[get_property $pin name] ne "clk" && [eco_pin_hold [get_full_name $pin]] < $window} {
      dict set pins [get_full_name $pin] 1
    }
  }
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en rst_n ring_rst_n}} {
      lappend data_inputs $port
    }
  }
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  foreach endpoint [concat [eco_hold_endpoints $window -from $data_inputs] \
                      [eco_hold_endpoints $window -through $tile_outputs]] {
    dict set pins [lindex $endpoint 0] 1
  }
  return [dict keys $pins]
}

# Writes the netlist and the pins, and starts one flat session a mode and
# corner in the background; returns the folder. The parasitics are copied,
# since the stage extracts to the same file again later.
proc fix_flat_start {pins spef} {
  set dir $::env(OBJECTS_DIR)/flat_hold
  # a later attempt of the stage (DRT-1231 above) starts from the same
  # database, and reads the sessions of the first where they ran to the end
  # on the same pins
  if {[info exists ::env(FIX_ATTEMPT)] && $::env(FIX_ATTEMPT) > 1 && [file exists $dir/pins.txt]} {
    set channel [open $dir/pins.txt]
    set earlier [string trim [read $channel]]
    close $channel
    set complete [expr {$earlier eq [string trim [join $pins "\n"]]}]
    foreach session {func_slow func_fast shift_slow shift_fast} {
      if {![file exists $dir/$session.status]} {
        set complete 0
        continue
      }
      set channel [open $dir/$session.status]
      if {[string trim [read $channel]] ne "0"} {
        set complete 0
      }
      close $channel
    }
    if {$complete} {
      puts "fix: flat hold sessions of the first attempt read again from $dir"
      return $dir
    }
  }
  file delete -force $dir
  file mkdir $dir
  set channel [open $dir/pins.txt w]
  puts $channel [join $pins "\n"]
  close $channel
  write_verilog -remove_cells [find_physical_only_masters] $dir/track_finder.v
  file copy $spef $dir/track_finder.spef
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set session ${mode}_$corner
      set channel [open $dir/$session.settings.tcl w]
      puts $channel [list set libs $::env(FIX_FLAT_LIBS_[string toupper $corner])]
      puts $channel [list set tile_netlist $::env(FIX_FLAT_TILE_NETLIST)]
      puts $channel [list set tile_spef $::env(FIX_FLAT_TILE_SPEF)]
      puts $channel [list set copies $::env(FIX_FLAT_TILE_COPIES)]
      puts $channel [list set top_netlist $dir/track_finder.v]
      puts $channel [list set top_spef $dir/track_finder.spef]
      puts $channel [list set sdc $::env(FIX_FLAT_SDC_DIR)/track_finder.$mode.sdc]
      puts $channel [list set pins_file $dir/pins.txt]
      puts $channel [list set out_file $dir/$session.slacks]
      close $channel
      set command [format {FLAT_HOLD_SETTINGS=%s timeout %d sta -no_init -no_splash -threads %d -exit %s > %s 2>&1; echo $? > %s} \
        $dir/$session.settings.tcl $::env(FIX_FLAT_TIMEOUT) $::env(FIX_FLAT_THREADS) \
        [file dirname $::fix_script]/flat_hold.tcl $dir/$session.log $dir/$session.status]
      exec bash -c $command &
    }
  }
  puts "fix: flat hold sessions started for [llength $pins] pins in $dir"
  return $dir
}

# Waits for the sessions; returns each pin's worst slack over them (ps). A
# session that fails or leaves no complete result stops the stage.
proc fix_flat_collect {dir} {
  set sessions {func_slow func_fast shift_slow shift_fast}
  while {1} {
    set done 0
    foreach session $sessions {
      if {[file exists $dir/$session.status] && [file size $dir/$session.status] > 0} {
        incr done
      }
    }
    if {$done == [llength $sessions]} {
      break
    }
    after 10000
  }
  set slacks {}
  foreach session $sessions {
    set channel [open $dir/$session.status]
    set status [string trim [read $channel]]
    close $channel
    set channel [open $dir/$session.log]
    set log [read $channel]
    close $channel
    foreach line [split $log "\n"] {
      if {[string match "flat hold:*" $line]} {
        puts "fix: $session: [string range $line 11 end]"
      }
    }
    if {$status ne "0"} {
      error "fix: flat hold session $session ended with status $status, see $dir/$session.log"
    }
    set channel [open $dir/$session.slacks]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
      error "fix: flat hold session $session left an incomplete result"
    }
    foreach line [lrange $lines 0 end-1] {
      if {![regexp {^(\S+) (none|-?[0-9.]+)$} $line -> pin slack]} {
        error "fix: flat hold session $session: unread line '$line'"
      }
      if {$slack ne "none" && (![dict exists $slacks $pin] || $slack < [dict get $slacks $pin])} {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
}

# each pin's gap: its slack here at the start less its worst flat slack, where
# the flat timing reads less (ps)
proc fix_flat_gaps {start_slacks flat_slacks} {
  set gaps {}
  set worst ""
  dict for {pin flat} $flat_slacks {
    set gap [expr {[dict get $start_slacks $pin] - $flat}]
    if {$gap > 0} {
      dict set gaps $pin $gap
    }
    if {$worst eq "" || $flat < [lindex $worst 1]} {
      set worst [list $pin $flat [dict get $start_slacks $pin]]
    }
  }
  set largest 0
  dict for {pin gap} $gaps {
    set largest [expr {max($largest, $gap)}]
  }
  if {$worst ne ""} {
    puts [format "fix: flat hold: %d pins timed, %d read less there, by up to %.1f ps; worst %s %.1f ps there, %.1f ps here" \
      [dict size $flat_slacks] [dict size $gaps] $largest {*}$worst]
  }
  return $gaps
}

# the pins whose estimate here, less their gap, is under floor (ps)
proc fix_flat_misses {gaps floor} {
  set pins {}
  dict for {pin gap} $gaps {
    if {[eco_pin_hold $pin] - $gap < $floor} {
      lappend pins $pin
    }
  }
  return $pins
}

eco_extract $spef
fix_report "before"

# the flat timing of the pins that it may read differently from here, started
# now on the database as it stands and read before the hold repair
set flat_gaps {}
set flat_pins [fix_flat_candidates $::env(FIX_FLAT_WINDOW)]
set flat_start_slacks {}
foreach pin $flat_pins {
  dict set flat_start_slacks $pin [eco_pin_hold $pin]
}
set flat_dir [fix_flat_start $flat_pins $spef]

# A round's placement estimate of the nets that it changes can be optimistic
# (a slew buffer's new wire read 25 ps more hold after the route in top-eco-8),
# so each round is judged on its extracted route, and a round that leaves a
# hold or slew miss is followed by another, up to FIX_ROUNDS.
for {set round 0} {$round < $::env(FIX_ROUNDS)} {incr round} {
  set slew_pins [eco_slew_violations]
  # a port register's clock pin is left to fix_port_clocks below, which
  # weighs its arrival as well as its slew
  set port_registers [fix_port_registers]
  set port_pins [concat {*}[dict values $port_registers]]
  set port_misses [fix_port_misses $port_registers $::env(FIX_PORT_SKEW)]
  set clock_pins {}
  foreach pin [eco_clock_slew_pins $::env(FIX_CLOCK_SLEW)] {
    if {[get_full_name $pin] ni $port_pins} {
      lappend clock_pins $pin
    }
  }
  if {$round > 0 && [llength $slew_pins] == 0 && [llength $clock_pins] == 0 && [llength $port_misses] == 0 &&
      [llength [fix_hold_endpoints]] == 0 && [llength [fix_flat_misses $flat_gaps $::env(FIX_FLAT_FLOOR)]] == 0} {
    break
  }

  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental
  # the last round's route, fill and wire removals left nets marked changed
  # in the estimator, which the extraction read after them does not clear, and
  # the first repair of the next round stopped on it (EST-0104, top-route-11);
  # a placement estimate clears them, and the extraction is read over it
  if {$round > 0} {
    fix_estimate $spef
  }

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
  # clock pins over FIX_CLOCK_SLEW at the worst corner, a bound under the
  # sign-off 60 ps at TT: a clock buffer beside each group, as in the ECO stage
  if {[llength $clock_pins] > 0} {
    puts "fix: round $round, [llength $clock_pins] clock pins over $::env(FIX_CLOCK_SLEW) ps"
    eco_buffer_slow_clock_sinks $clock_pins $::env(FIX_CLOCK_BUFFER) $::env(FIX_CLOCK_RADIUS)
    fix_estimate $spef
  }
  if {$round == 0} {
    set flat_gaps [fix_flat_gaps $flat_start_slacks [fix_flat_collect $flat_dir]]
  }

  # the endpoints that miss hold here, and the pins whose estimate less their
  # flat gap is under FIX_FLAT_FLOOR; a pin's target is FIX_HOLD_TARGET plus
  # its gap
  set model_misses [fix_hold_endpoints]
  set flat_misses [fix_flat_misses $flat_gaps $::env(FIX_FLAT_FLOOR)]
  set hold_pins [lsort -unique [concat $model_misses $flat_misses]]
  puts "fix: round $round, [llength $model_misses] endpoints miss hold, [llength $flat_misses] pins miss it in the flat timing less $::env(FIX_FLAT_FLOOR) ps, [llength $slew_pins] pins were over the slew limit"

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
    set target [expr {$::env(FIX_HOLD_TARGET) + ([dict exists $flat_gaps $pin] ? [dict get $flat_gaps $pin] : 0)}]
    set added 0
    while {[eco_pin_hold $pin] < $target && $added < $::env(FIX_HOLD_MAX_CELLS)} {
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
    puts [format "fix: %s hold %.1f -> %.1f ps (estimate, target %.1f) with %d delay cells, setup %.1f ps" \
      $pin $start [eco_pin_hold $pin] $target $added [eco_pin_setup $pin]]
  }

  # the register behind each port of FIX_PORT_CLOCKS: a buffer in front of its
  # clock pin (eco_fixes.tcl), where its own timing allows the shift
  if {$round == 0} {
    lappend hold_pins {*}[eco_buffer_port_clocks [split $::env(FIX_PORT_CLOCKS)] $::env(FIX_PORT_CLOCK_CELL) \
      $::env(FIX_PORT_CLOCK_SHIFT) $::env(FIX_HOLD_TARGET) $::env(FIX_SETUP_FLOOR) [list fix_estimate $spef]]
  }

  # port registers far from their clock's mean arrival or over the clock-slew
  # bound, after the hold repair and in every round, since a route can move
  # either: a changed clock pin changes a whole net of the tree, so the hold
  # that it changes is read on the routed round and repaired in the next
  lappend hold_pins {*}[fix_port_clocks $port_registers $::env(FIX_PORT_SKEW) $::env(FIX_SETUP_FLOOR) $spef]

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
    set gap [expr {[dict exists $flat_gaps $pin] ? [dict get $flat_gaps $pin] : 0}]
    puts [format "fix: %s hold %.1f ps, %.1f ps less its flat gap, setup %.1f ps (extracted)" \
      $pin [eco_pin_hold $pin] [expr {[eco_pin_hold $pin] - $gap}] [eco_pin_setup $pin]]
  }
  if {[llength $nets] == 0} {
    break
  }
}
puts "fix: [llength [fix_hold_endpoints]] endpoints miss hold, [llength [fix_flat_misses $flat_gaps 0]] pins miss it less their flat gap, [llength [eco_slew_violations]] pins are over the slew limit and [llength [eco_clock_slew_pins $::env(FIX_CLOCK_SLEW)]] clock pins over $::env(FIX_CLOCK_SLEW) ps, after [expr {min($round + 1, $::env(FIX_ROUNDS))}] rounds"
fix_port_skew_report
puts "fix: [llength [fix_port_misses [fix_port_registers] $::env(FIX_PORT_SKEW)]] port registers out of the skew or clock-slew bound"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
