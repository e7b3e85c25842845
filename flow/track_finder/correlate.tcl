# setup and hold slack of each near-critical endpoint of a routed database, on
# its global routes and on its extracted parasitics (CORRELATE_SPEF); figures only
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORRELATE_DB) $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing

proc endpoint_slacks {delay slack_max} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 \
                  -slack_max $slack_max -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

set setup [endpoint_slacks max 80]
set hold [endpoint_slacks min 20]
puts "correlate: global routes, setup wns [sta::worst_slack -max] ps, hold wns [sta::worst_slack -min] ps"

foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(CORRELATE_SPEF)
}
puts "correlate: extracted, setup wns [sta::worst_slack -max] ps, hold wns [sta::worst_slack -min] ps"

foreach {name slacks property} [list setup $setup slack_max hold $hold slack_min] {
  set out [open $::env(REPORTS_DIR)/correlate_$name.txt w]
  dict for {endpoint slack} $slacks {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
      set object [get_ports $endpoint]
    }
    puts $out "$endpoint $slack [get_property $object $property]"
  }
  close $out
}
