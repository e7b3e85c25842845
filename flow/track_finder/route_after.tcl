# Setup repair on the global routes, hold left to the ECO stage.
#
# On global routes the top reads up to about 110 ps worse than on the
# placement estimate after the tree: the long nets of the spine go on the
# resistive lower metals. Repairing that after detailed routing would cost a
# detailed route a round, so setup is repaired here, on the global-route
# parasitics, and the changed nets are routed again incrementally. The stock
# repair of this stage also repairs hold, without the delay cells, and in the
# first top run it went on for over 30 minutes without converging; hold is
# repaired after the tree (clock_after.tcl) and again in the ECO stage on
# extracted parasitics.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
