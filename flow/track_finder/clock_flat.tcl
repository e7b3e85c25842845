# Every clock gate of the flat netlist is an ICGx3 for the tree. As an ICGx1,
# the hit ingest's core gate took 104.5 ps to reach its subtree's root buffer,
# against 39.4 ps as an ICGx3 (top-size-2), and the gate's enable misses setup
# by that much more. The detailed placement after the tree legalizes the wider
# cells.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set sized 0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr sized
  }
}

puts "clock: $sized clock gates sized to ICGx3"

# Long wires get repeaters every FLAT_WIRE_LENGTH um ahead of the tree. The
# merge unit's paths cross the spine several times, and its horizontal nets
# are routed on M2 and around congestion there: an 84 um net that the placement
# estimate put at 23.5 ps of wire read 102.3 ps on the global routes
# (top-size-8). The resizer's own wire model puts the best repeater spacing at
# 151 um, so neither its design repair nor its timing repair buffers such nets.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(FLAT_WIRE_LENGTH)

source $::env(TOP_FLOW_DIR)/clock.tcl
