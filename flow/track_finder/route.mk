# global route: the kit's LEF has no antenna rules, so there is nothing to repair.
# The stage's own repair is skipped: its hold repair may not use the delay
# cells, and in the first run it went on for over 30 minutes at -40 ps on a few
# scan paths without converging. Setup alone is repaired after the routes
# (route_after.tcl); hold is repaired after the clock tree and again in the ECO
# stage on extracted parasitics.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_after.tcl

# detailed route on filled rows, as in the tile
export PRE_DETAIL_ROUTE_TCL = $(FLOW_LIB_DIR)/fill.tcl

# views: Liberty files of each corner, one corner a session
export TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/classifier_tile_typical.lib
DRIVER_TYPICAL_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_TYPICAL_LIB) $(DRIVER_TYPICAL_LIB)
export VIEW_SDC_FILE = $(PROJECT_ROOT)/constraints/track_finder.func.sdc
export VIEW_SUPPLY_LAYER = M9

export ADDITIONAL_GDS = $(TILE_GDS)
