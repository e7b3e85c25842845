# Routed timing of the label find step of each sector engine (architecture,
# design-review finding DR-11): the single-cycle path from a label SRAM's read
# data (rd_out) through the engine's find logic to the same SRAM's address
# (addr_in), at the slow corner for setup and at the fast corner for hold, on
# the final database with its extracted parasitics. It fails when the logic
# and wire of an engine's worst setup path exceed FIND_PATH_LIMIT (ps), the
# finding's bound; the sign-off command's slack check judges the slacks.
#
# For each engine it prints one line: the setup slack and the logic-and-wire
# delay from the rd_out pin to the addr_in pin on the worst setup path (the
# part that the finding bounds at 480 ps), and the worst hold slack at addr_in
# from any start point.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(FIND_PATH_REPORT)
set channel [open $report w]
puts $channel "label find path, 6_final.odb with 6_final.spef, functional SDC; times in ps"
set limit $::env(FIND_PATH_LIMIT)
set over {}
set macros [get_cells -hierarchical *u_labels/u_macro]
if {[llength $macros] == 0} {
  error "find path: no label SRAM (*u_labels/u_macro) in the design"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set rd_out [get_pins $name/rd_out*]
  set addr_in [get_pins $name/addr_in*]
  set setup_paths [find_timing_paths -path_delay max -scenes slow -through $rd_out -to $addr_in \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $setup_paths] == 0} {
    error "find path: no timed path from rd_out to addr_in of $name"
  }
  set path [lindex $setup_paths 0]
  set start_arrival ""
  set end_arrival ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    # a prefix test, since the instance names hold brackets that a glob reads
    if {$start_arrival eq "" && [string first "$name/rd_out" $pin_name] == 0} {
      set start_arrival [get_property $point arrival]
    }
    set end_arrival [get_property $point arrival]
  }
  if {$start_arrival eq ""} {
    error "find path: the worst setup path of $name does not leave rd_out"
  }
  set setup_slack [get_property $path slack]
  set setup_end [get_full_name [get_property $path endpoint]]
  # a later search frees the paths of the one before, so the setup figures
  # are read out first
  set hold_paths [find_timing_paths -path_delay min -scenes fast -to $addr_in \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $hold_paths] == 0} {
    error "find path: no timed hold path to addr_in of $name"
  }
  set hold_path [lindex $hold_paths 0]
  # get_property gives times in the Liberty's unit, ps for this kit
  puts $channel [format "%s: setup %.1f at SS (rd_out to %s, %.1f of logic and wire), hold %.1f at FF (%s)" \
    $name $setup_slack $setup_end \
    [expr {$end_arrival - $start_arrival}] \
    [get_property $hold_path slack] [get_full_name [get_property $hold_path endpoint]]]
  if {$end_arrival - $start_arrival > $limit} {
    lappend over [format "%s %.1f ps" $name [expr {$end_arrival - $start_arrival}]]
  }
}
if {[llength $over]} {
  puts $channel "FAIL: over the bound of $limit ps: [join $over {, }]"
} else {
  puts $channel "PASS: every engine within the bound of $limit ps"
}
close $channel

# the worst setup and hold path of the first engine, in full
set name [get_full_name [lindex $macros 0]]
report_checks -path_delay max -scenes slow -through [get_pins $name/rd_out*] -to [get_pins $name/addr_in*] \
  -fields {capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -to [get_pins $name/addr_in*] -digits 1 >> $report
puts "find path: [llength $macros] label SRAMs reported in $report"
if {[llength $over]} {
  puts "find path: FAIL, logic and wire over $limit ps: [join $over {, }]"
  exit 1
}
puts "find path: PASS, logic and wire within $limit ps in every engine"
