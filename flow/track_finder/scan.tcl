source $::env(FLOW_LIB_DIR)/scan.tcl

# scan flops in place of the plain ones, after the floorplan's own timing
# repair; the synchronizers stay plain flops and out of the chains
scan_swap_flops scan_en {*_sync/*}

# the label SRAMs' address nets take no repair cell (find_path_nets.tcl)
source $::env(TOP_FLOW_DIR)/find_path_nets.tcl
