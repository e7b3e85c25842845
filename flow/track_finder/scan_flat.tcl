source $::env(TOP_FLOW_DIR)/scan.tcl

# Synthesis ties the test enable of every clock gate that it inferred low
# (synth_flat.tcl). It joins scan_en here, with the scan flops, so that the
# flops behind those gates shift. The floorplan gave each such pin a tie cell
# of its own, which goes with it.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }

  $pin disconnect
  $pin connect $scan_enable
  incr joined

  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

puts "scan: $joined inferred clock gates' test enables joined to scan_en"
