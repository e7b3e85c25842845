# Clock-tap probe: the fix stage's choice of clock for each port register out
# of the skew or clock-slew bound (port_clocks.tcl), on the extraction of a
# routed database, with every candidate and the choice printed; nothing is
# written back. make top-clock-probe runs it on the ECO stage's database,
# where the fix stage starts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file dirname [info script]]/eco_fixes.tcl
source [file dirname [info script]]/port_clocks.tcl

set spef $::env(OBJECTS_DIR)/clock_probe.spef
eco_extract $spef
set registers [fix_port_registers]
puts "probe: on the extraction"
fix_port_skew_report
puts "probe: [llength [fix_port_misses $registers $::env(FIX_PORT_SKEW)]] port registers out of the skew or clock-slew bound"
fix_port_clocks $registers $::env(FIX_PORT_SKEW) $::env(FIX_SETUP_FLOOR) $spef
puts "probe: after the choice, on the estimate of the changed nets"
fix_port_skew_report
puts "probe: [llength [fix_port_misses $registers $::env(FIX_PORT_SKEW)]] port registers out of the skew or clock-slew bound"
