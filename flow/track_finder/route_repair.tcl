# Setup and hold repaired on the global routes, in rounds, so that the detailed
# route starts from a netlist that meets both with margins (TOP_GRT_HOLD_REPAIR).
# Hold on global routes reads within a picosecond of the extracted routes at
# most endpoints (grt-repair-1), so the hold repair of the ECO stage can be
# left with little to do. Each round legalizes only the new and resized
# cells and routes their nets again.
source [file dirname [info script]]/route_after.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

for {set round 0} {$round < $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  set before [eco_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
  set statuses [eco_lock $before]
  detailed_placement
  eco_unlock $statuses
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts [format "grt repair: round %d, setup wns %.1f ps, hold wns %.1f ps" \
    $round [sta::worst_slack -max] [sta::worst_slack -min]]
}
