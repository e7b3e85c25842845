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

# Clock nets that the router's congestion rounds sent the long way. In
# top-route-8 the root net of the register tree, whose loads lie in a box of
# 74 um, took 413 um of global route and 268 ps at SS, and the repair left
# -330.7 ps of setup behind that skew. Each clock net whose guides run over
# twice its box plus 40 um is routed again alone on the settled congestion
# map: the net is replaced by a new one with the same pins, which the
# incremental router routes from scratch (grt-probe-1: 413 to 99 um).
proc route_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set total [expr {$total + max([$box dx], [$box dy])}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set block [ord::get_db_block]
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set length [route_length $net]
  set box [pin_box $net]
  if {$length > 2.0 * $box + 40} {
    lappend detoured [list [$net getName] $length $box]
  }
}
if {[llength $detoured]} {
  global_route -start_incremental
  foreach entry $detoured {
    lassign $entry name length box
    set net [$block findNet $name]
    set again [odb::dbNet_create $block ${name}_again]
    $again setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $again
    }
    odb::dbNet_destroy $net
  }
  global_route -end_incremental
  foreach entry $detoured {
    lassign $entry name length box
    puts [format "route after: clock net %s routed again, %.1f um to %.1f um (pins in %.1f um)" \
      $name $length [route_length [$block findNet ${name}_again]] $box]
  }
}
puts "route after: [llength $detoured] clock nets routed again"

# The replaced nets leave the estimator's list of changed nets non-empty, and
# the timing repair below then stops (EST-0104, top-route-9); an estimate from
# the placement before the one from the global routes empties it (grt-probe-2).
if {[llength $detoured]} {
  estimate_parasitics -placement
}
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
