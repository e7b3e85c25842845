# the router's own check of a routed database in one window (DRC_WINDOW_BOX, um),
# before and after the fill is removed; figures only
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(DRC_WINDOW_DB)

lassign $::env(DRC_WINDOW_BOX) x1 y1 x2 y2
set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
set report $::env(REPORTS_DIR)/drc_window

drt::check_drc -output_file $report.rpt -box $box
remove_fillers
drt::check_drc -output_file ${report}_unfilled.rpt -box $box
