# the top level, in the same stage style as the tile's rules in flow/Makefile

TOP_DIR = $(FLOW_DIR)/track_finder
TOP_WORK = $(FLOW_BUILD)/track_finder
TOP_RESULTS = $(TOP_WORK)/results/asap7/track_finder/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/track_finder/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/track_finder/base
TOP_STAMPS = $(TOP_WORK)/stamps

# the tile's abstract and timing views: from its final layout, or, where CI
# has placed the tile only, from its placed database (estimated parasitics)
TILE_VIEWS ?= $(TILE_VIEW_DIR)
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) TILE_VIEWS=$(TILE_VIEWS)

TOP_RTL_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_SYNTH_INPUTS = $(TOP_SYNTH_RTL) $(TOP_DIR)/config.mk $(PROJECT_ROOT)/constraints/track_finder.func.sdc \
  $(TILE_VIEWS)/classifier_tile.lef $(TILE_VIEWS)/classifier_tile_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_DIR)/config.mk \
  $(addprefix $(TOP_DIR)/,floorplan.tcl scan.tcl find_path_nets.tcl macros.tcl io.tcl pdn.tcl) $(FLOW_DIR)/lib/scan.tcl
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_DIR)/config.mk $(TOP_DIR)/place.tcl \
  $(addprefix $(FLOW_DIR)/lib/,scan.tcl checks.tcl check_mode.tcl parasitics.tcl supplies.tcl) \
  $(PROJECT_ROOT)/constraints/track_finder.func.sdc $(PROJECT_ROOT)/constraints/track_finder.shift.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-fix top-final top-views top-handoff \
  top-picture top-clock-probe top-timing top-find-path top-find-path-bad top-drc-window top-correlate top-rtl-probe top-size-check tile-views-placed \
  size-rtl

# views of the placed tile, one corner a session
tile-views-placed: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_early_views.tcl RUN_LOG_NAME_STEM=views_placed_lef \
	  VIEW_KIND=lef VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_DIR=$(TILE_WORK)/views_placed
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_early_views.tcl RUN_LOG_NAME_STEM=views_placed_slow \
	  VIEW_KIND=slow VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_DIR=$(TILE_WORK)/views_placed \
	  VIEW_SDC_FILE=$(PROJECT_ROOT)/constraints/classifier_tile.func.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_early_views.tcl RUN_LOG_NAME_STEM=views_placed_fast \
	  VIEW_KIND=fast VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_DIR=$(TILE_WORK)/views_placed \
	  VIEW_SDC_FILE=$(PROJECT_ROOT)/constraints/classifier_tile.func.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_early_views.tcl RUN_LOG_NAME_STEM=views_placed_typical \
	  VIEW_KIND=typical VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_DIR=$(TILE_WORK)/views_placed \
	  VIEW_SDC_FILE=$(PROJECT_ROOT)/constraints/classifier_tile.func.sdc 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)'

# TOP_SYNTH_KEEP_STATE = 1 (the default) synthesizes with synth_keep.tcl: no
# FSM recoding and no register merged into a memory read port, so that the
# sign-off command's RTL check can pair every register (rtl-probe-1). The top of
# top-route-4 to top-eco-4 was synthesized with 0, the platform's script.
TOP_SYNTH_KEEP_STATE ?= 1
TOP_SYNTH_KEEP = $(if $(filter 1,$(TOP_SYNTH_KEEP_STATE)),SYNTH_SCRIPT=$(TOP_DIR)/synth_keep.tcl)

# TOP_SYNTH_FLAT = 1 synthesizes the size variant's RTL (below) flat with
# synth_flat.tcl, within the size limit (top-size-6): the options of
# synth_keep.tcl, clock gates inferred for shared enables, every unit's own
# reset register kept, and the kit's weak complex gates allowed in synthesis
# only, but for the HB, INVxp, NAND2xp and NOR2xp families. The database gets
# the netlist's hierarchy dividers back (synth_names.tcl), the inferred gates'
# test enables join scan_en in the floorplan (scan_flat.tcl), the placement's
# target density is 0.52, which spreads the smaller cell area as 0.65 spreads
# the per-module netlist (top-size-5), and the clock gates are sized up for the
# tree. At 0, the default, every stage and stamp is that of the per-module
# synthesis of rtl/.
TOP_SYNTH_FLAT ?= 0
TOP_FLAT = $(filter 1,$(TOP_SYNTH_FLAT))

# the flat synthesis reads the size variant's RTL, a copy of rtl/ in the build
# folder with eco/size_rtl.patch applied; rtl/ itself is not patched
SIZE_RTL_DIR = $(PROJECT_ROOT)/build/eco/size_rtl
SIZE_RTL_PATCH = $(PROJECT_ROOT)/eco/size_rtl.patch
SIZE_TOP_RTL = $(addprefix $(SIZE_RTL_DIR)/rtl/,track_finder_pkg.sv clock_gate.sv) \
  $(patsubst $(PROJECT_ROOT)/%,$(SIZE_RTL_DIR)/%,$(filter-out $(TILE_RTL),$(TOP_RTL_FILES)))

# no fuzz, so that a change to rtl/ that the patch does not expect stops here
$(SIZE_RTL_DIR)/applied: $(TOP_RTL_FILES) $(SIZE_RTL_PATCH)
	rm -rf $(SIZE_RTL_DIR)
	mkdir -p $(SIZE_RTL_DIR)
	cp -r $(PROJECT_ROOT)/rtl $(SIZE_RTL_DIR)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(SIZE_RTL_DIR) < $(SIZE_RTL_PATCH)
	touch $@

size-rtl: $(SIZE_RTL_DIR)/applied

TOP_SYNTH_RTL = $(if $(TOP_FLAT),$(SIZE_TOP_RTL),$(TOP_RTL_FILES))
TOP_SYNTH_DONT_USE = $(if $(TOP_FLAT),$(filter-out *xp*_ASAP7*,$(DONT_USE_SYNTH)) \
  HB*_ASAP7* INVxp*_ASAP7* NAND2xp*_ASAP7* NOR2xp*_ASAP7*,$(DONT_USE_SYNTH))
TOP_SYNTH_SETTINGS = $(if $(TOP_FLAT),SYNTH_SCRIPT=$(TOP_DIR)/synth_flat.tcl SYNTH_HIERARCHICAL=0 \
  SYNTH_HIER_SEPARATOR=/ POST_SYNTH_TCL=$(TOP_DIR)/synth_names.tcl TOP_RTL="$(strip $(SIZE_TOP_RTL))",$(TOP_SYNTH_KEEP))
TOP_SYNTH_SCRIPTS = $(if $(TOP_FLAT),$(addprefix $(TOP_DIR)/,synth_flat.tcl synth_names.tcl),$(if $(TOP_SYNTH_KEEP),$(TOP_DIR)/synth_keep.tcl))
TOP_FLOORPLAN_FLAT = $(if $(TOP_FLAT),POST_FLOORPLAN_TCL=$(TOP_DIR)/scan_flat.tcl)
TOP_PLACE_FLAT = $(if $(TOP_FLAT),PLACE_DENSITY=0.52)

$(TOP_STAMPS)/synth: $(TILE_VIEWS)/classifier_tile.lef $(TILE_VIEWS)/classifier_tile_slow.lib \
  $(if $(TOP_FLAT),$(SIZE_RTL_DIR)/applied) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS) $(TOP_SYNTH_SCRIPTS),$(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_SETTINGS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" $(TOP_SYNTH_SETTINGS) do-yosys-canonicalize do-yosys do-1_synth
	$(call read_logs,$(TOP_LOGS)/1_*.log,top synthesis)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RESULTS)/1_synth.odb

$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS) $(if $(TOP_FLAT),$(TOP_DIR)/scan_flat.tcl),$(DONT_USE) $(TOP_FLOORPLAN_FLAT))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_FLOORPLAN_FLAT) do-floorplan
	$(call read_logs,$(TOP_LOGS)/2_*.log,top floorplan)

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),$(DONT_USE) $(TOP_PLACE_FLAT))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_PLACE_FLAT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call read_logs,$(TOP_LOGS)/3_*.log,top placement)

TOP_ROUTE_SETTINGS = $(TOP_DIR)/config.mk $(TOP_DIR)/clock.mk $(TOP_DIR)/route.mk
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/config.mk $(TOP_DIR)/clock.mk \
  $(TOP_DIR)/clock.tcl $(TOP_DIR)/clock_after.tcl $(TOP_DIR)/scan_order.tcl $(PROJECT_ROOT)/constraints/track_finder.func.sdc
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/route.tcl $(TOP_DIR)/route_after.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_SETTINGS) $(FLOW_DIR)/lib/fill.tcl
TOP_ECO_INPUTS = $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_SETTINGS) \
  $(addprefix $(TOP_DIR)/,eco.tcl eco_fixes.tcl eco_route.tcl) $(addprefix $(FLOW_DIR)/lib/,eco.tcl extract.tcl fill.tcl)
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ROUTE_SETTINGS) \
  $(TOP_DIR)/final.tcl $(TILE_RESULTS)/6_final.gds
TOP_VIEWS_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_ROUTE_SETTINGS) \
  $(FLOW_DIR)/lib/write_views.tcl $(PROJECT_ROOT)/constraints/track_finder.func.sdc
TOP_HANDOFF_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v \
  $(TOP_ROUTE_SETTINGS) $(FLOW_DIR)/lib/write_mode_sdc.tcl $(FLOW_DIR)/lib/write_pin_order.tcl $(TOP_MODE_SDC)
TOP_MODE_SDC = $(foreach mode,$(TILE_MODES),$(PROJECT_ROOT)/constraints/track_finder.$(mode).sdc)
TOP_VIEWS = $(TOP_WORK)/views
TOP_HANDOFF = $(TOP_WORK)/handoff

# the flat netlist's clock gates are sized up and its long wires get
# repeaters ahead of the tree (clock_flat.tcl, top-size-8)
TOP_CTS_FLAT = $(if $(TOP_FLAT),PRE_CTS_TCL=$(TOP_DIR)/clock_flat.tcl FLAT_WIRE_LENGTH=60)

$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TOP_CTS_INPUTS) $(if $(TOP_FLAT),$(TOP_DIR)/clock_flat.tcl),$(DONT_USE) $(TOP_CTS_FLAT))

# trunk, taps and the builder's trees (clock.tcl), then the SRAM clock pins on
# the register tree and timing repaired on the built tree (clock_after.tcl)
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_CTS_FLAT) do-cts
	$(call read_logs,$(TOP_LOGS)/4_*.log,top clock tree)
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_4_cts \
	  TIMING_DB=4_cts.odb TIMING_REPORT=$(TOP_REPORTS)/4_cts_timing.rpt

# TOP_GRT_HOLD_REPAIR = 1 repairs setup and hold on the global routes in rounds
# (route_repair.tcl, grt-repair-1), so that the ECO stage starts near its
# margins. At 0 the stage is that of the layouts up to top-route-5.
TOP_GRT_HOLD_REPAIR ?= 1
TOP_GRT_REPAIR = $(if $(filter 1,$(TOP_GRT_HOLD_REPAIR)),POST_GLOBAL_ROUTE_TCL=$(TOP_DIR)/route_repair.tcl \
  GRT_REPAIR_ROUNDS=2 GRT_SETUP_MARGIN=45 GRT_HOLD_MARGIN=10)

$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TOP_GRT_INPUTS) $(if $(TOP_GRT_REPAIR),$(TOP_DIR)/route_repair.tcl),$(DONT_USE) $(TOP_GRT_REPAIR))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_GRT_REPAIR) do-5_1_grt
	$(call read_logs,$(TOP_LOGS)/5_1_*.log,top global route)
	@grep -H -E '^Total +[0-9]+ +[0-9]+ ' $(TOP_LOGS)/5_1_grt.log | tail -n 1
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_1_grt \
	  TIMING_DB=5_1_grt.odb TIMING_PARASITICS=global_routing TIMING_REPORT=$(TOP_REPORTS)/5_1_grt_timing.rpt
	$(call read_logs,$(TOP_LOGS)/timing_5_1_grt.log,top global route timing)

$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS),$(DONT_USE))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell
	$(call read_logs,$(TOP_LOGS)/5_[23]_*.log,top detailed route)
	$(call router_violations,$(TOP_LOGS)/5_2_route.log,top detailed route)
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_3_fillcell \
	  TIMING_DB=5_3_fillcell.odb TIMING_SDC=5_1_grt.sdc TIMING_PARASITICS=extracted \
	  TIMING_REPORT=$(TOP_REPORTS)/5_3_fillcell_timing.rpt
	$(call read_logs,$(TOP_LOGS)/timing_5_3_fillcell.log,top routed timing)

# One round: its detailed route passes every worker of the top even for a few
# hundred changed nets (in top-eco-0, pin access took 8.5 min and the first
# pass had reached half the die after 30 min), so that a round costs well over
# an hour. The hold margin covers the difference between a changed net's
# global-route estimate and its routed wire, which the round cannot read
# again; the endpoints that the round repairs get ECO_HOLD_EXTRA more, since
# their wires are the estimated ones. The registers at ECO_PORT_CLOCKS get a
# buffer ahead of their clock pin (the port skew of top-signoff-2).
# ECO_ROUTE_PASSES bounds the route's passes after its first.
TOP_ECO_SETTINGS = ECO_ROUNDS=1 ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=5 ECO_HOLD_EXTRA=10 \
  ECO_SETUP_SEQUENCE=buffer,split,clone ECO_ROUTE_PASSES=28 \
  ECO_CLOCK_SLEW=55 ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L ECO_CLOCK_RADIUS=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L \
  ECO_PORT_CLOCKS=hit_tready ECO_PORT_CLOCK_CELL=BUFx4_ASAP7_75t_L ECO_PORT_CLOCK_SHIFT=15 \
  ECO_ROUTE_STEM=5_4_eco ECO_ROUTE_CLEAR_NDR=1 ECO_SLEW_MARGIN=10

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$(TOP_ECO_INPUTS),$(DONT_USE) $(TOP_ECO_SETTINGS))

# The ECO stage's script writes 5_route.odb, which is renamed here for the fix
# stage that follows it.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  $(TOP_ECO_SETTINGS)
	$(call read_logs,$(TOP_LOGS)/5_4_eco.log,top eco)
	@grep -H '^eco:' $(TOP_LOGS)/5_4_eco.log
	$(call router_violations,$(TOP_LOGS)/5_4_eco.log,top eco,optional)
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb
	mv $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_eco.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_4_eco \
	  TIMING_DB=5_4_eco.odb TIMING_PARASITICS=extracted TIMING_REPORT=$(TOP_REPORTS)/5_4_eco_timing.rpt
	$(call read_logs,$(TOP_LOGS)/timing_5_4_eco.log,top eco timing)

$(TOP_RESULTS)/5_4_eco.sdc: $(TOP_RESULTS)/5_4_eco.odb

# The fix stage (fix.tcl): the hold misses, slew misses and early port
# registers that the ECO stage leaves, repaired where they are and routed again
# alone. FIX_HOLD_TARGET is the estimated hold slack that a repaired endpoint
# gets, above the 8.7 to 14.9 ps that routed wires took back in top-eco-3 and
# top-eco-4; FIX_SETUP_FLOOR bounds what that may cost in setup. A round that
# leaves a miss on its extracted route is followed by another, up to FIX_ROUNDS.
# FIX_PORT_CLOCKS names ports whose register needs a later clock; it is empty
# since the ECO stage buffers the clock of the hit port's ready register
# (ECO_PORT_CLOCKS), after which every clock check passes (top-eco-6). With
# the port still named, top-fix-2 clocked that register another 25.2 ps later.
# FIX_SLEW_CELL is the buffer put halfway along the wire of a pin over the slew
# limit.
# FIX_PORT_SKEW (percent of the clock's period) bounds a port register's clock
# arrival about its clock's port-register mean, read late at the slow corner
# (5% over the nominal arrival): 4%, 35.6 ps for clk against the sign-off
# bound of 5% (44.4 ps), for what the route of a moved clock pin changes.
# FIX_CLOCK_SLEW (ps, at the worst corner) is the ECO stage's clock-slew bound,
# under the sign-off 60 ps at TT: a clock pin that a round's extraction reads
# over it gets a FIX_CLOCK_BUFFER beside it, one for the pins within
# FIX_CLOCK_RADIUS (um) of each other; FIX_ROUNDS leaves a round for the hold
# that such a buffer changes. A port register out of the skew or the slew
# bound is instead clocked from its own net or one of the FIX_PORT_TAP_LEVELS
# nets above it, directly or through one of FIX_PORT_TAP_CELLS beside it,
# whichever leaves the wider margin to both bounds on the estimate: a clock
# buffer beside the moved synchronizer stage of top-route-11 put it 40.0 ps
# after the mean (fix-probe-1).
# The FIX_FLAT_* settings time the pins that the flat timing can read
# differently (tile inputs, and register pins after input ports and tile
# outputs) with the tiles' netlists and parasitics, in one OpenSTA session a
# mode and corner of FIX_FLAT_THREADS threads: those whose slack here is under
# FIX_FLAT_WINDOW (ps) are read there, and those whose estimate less their gap
# is under FIX_FLAT_FLOOR (ps) are repaired to FIX_HOLD_TARGET plus their gap.
# The floor stands for the difference between this stage's extraction and the
# final one, which has not been measured.
TOP_FIX_SETTINGS = FIX_ROUNDS=4 FIX_HOLD_TARGET=20 FIX_SETUP_FLOOR=30 FIX_HOLD_MAX_CELLS=4 \
  FIX_HOLD_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L" \
  FIX_PORT_CLOCKS= FIX_PORT_CLOCK_CELL=BUFx4_ASAP7_75t_L FIX_PORT_CLOCK_SHIFT=15 FIX_SLEW_CELL=BUFx4_ASAP7_75t_L \
  FIX_PORT_SKEW=4 FIX_CLOCK_SLEW=55 FIX_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L FIX_CLOCK_RADIUS=20 \
  FIX_PORT_TAP_LEVELS=2 FIX_PORT_TAP_CELLS="BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  FIX_FLAT_WINDOW=40 FIX_FLAT_FLOOR=2 FIX_FLAT_THREADS=3 FIX_FLAT_TIMEOUT=2400 \
  FIX_FLAT_LIBS_SLOW="$(FLAT_LIBS_slow)" FIX_FLAT_LIBS_FAST="$(FLAT_LIBS_fast)" \
  FIX_FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FIX_FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  FIX_FLAT_TILE_COPIES="$(FLAT_TILE_COPIES)" FIX_FLAT_SDC_DIR=$(PROJECT_ROOT)/constraints \
  ECO_ROUTE_PASSES=28 ECO_ROUTE_STEM=5_5_fix ECO_ROUTE_CLEAR_NDR=1
TOP_FIX_INPUTS = $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc $(TOP_ROUTE_SETTINGS) \
  $(addprefix $(TOP_DIR)/,fix.tcl port_clocks.tcl flat_hold.tcl eco_route.tcl eco_fixes.tcl) \
  $(addprefix $(FLOW_DIR)/lib/,eco.tcl extract.tcl fill.tcl) \
  $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
  $(PROJECT_ROOT)/constraints/track_finder.func.sdc $(PROJECT_ROOT)/constraints/track_finder.shift.sdc

$(TOP_STAMPS)/fix: $(TOP_RESULTS)/5_4_eco.odb FORCE
	$(call stamp,$(TOP_FIX_INPUTS),$(DONT_USE) $(TOP_FIX_SETTINGS) $(FIX_ATTEMPTS) $(FIX_UNROUTE_FIRST))

# The stage's route can stop on DRT-1231 (fix.tcl); the attempt then names the
# nets in FIX_RETRY_FILE and ends, and the stage runs again from the ECO
# stage's database with those nets' wires removed before the route. The first
# attempt starts with FIX_UNROUTE_FIRST, the two nets whose scan enable pins
# stopped the route in the first and second attempts of top-route-10 and
# top-route-11 (u_cc/outstanding[125] and pending_hit_b[2] of engine 5); a name
# that the database does not hold is passed over. Each attempt's log is kept.
FIX_ATTEMPTS = 4
FIX_UNROUTE_FIRST = net6605 net6732
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/track_finder/base
FIX_RETRY_FILE = $(TOP_OBJECTS)/5_5_fix.retry

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/fix
	@rm -f $(TOP_LOGS)/5_5_fix_attempt*.log
	@nets="$(FIX_UNROUTE_FIRST)"; attempt=1; \
	while :; do \
	  rm -f $(FIX_RETRY_FILE); \
	  echo "top fix: attempt $$attempt, the wires of $$nets removed before the route"; \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(TOP_DIR)/fix.tcl RUN_LOG_NAME_STEM=5_5_fix \
	    $(TOP_FIX_SETTINGS) FIX_ATTEMPT=$$attempt FIX_ATTEMPTS=$(FIX_ATTEMPTS) FIX_RETRY_FILE=$(FIX_RETRY_FILE) \
	    FIX_UNROUTE_NETS="$$nets" || exit 1; \
	  cp $(TOP_LOGS)/5_5_fix.log $(TOP_LOGS)/5_5_fix_attempt$$attempt.log; \
	  test -e $(FIX_RETRY_FILE) || break; \
	  nets="$$(cat $(FIX_RETRY_FILE))"; attempt=$$((attempt + 1)); \
	done
	$(call read_logs,$(TOP_LOGS)/5_5_fix.log,top fix)
	@grep -H '^fix:' $(TOP_LOGS)/5_5_fix_attempt*.log
	$(call router_violations,$(TOP_LOGS)/5_5_fix.log,top fix,optional)
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_route \
	  TIMING_DB=5_route.odb TIMING_PARASITICS=extracted TIMING_REPORT=$(TOP_REPORTS)/5_route_timing.rpt
	$(call read_logs,$(TOP_LOGS)/timing_5_route.log,top fix timing)

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp,$(TOP_FINAL_INPUTS),$(DONT_USE))

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call read_logs,$(TOP_LOGS)/6_*.log,top final)

$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb

$(TOP_STAMPS)/views: $(TOP_RESULTS)/6_final.odb FORCE
	$(call stamp,$(TOP_VIEWS_INPUTS),)

# the top's abstract and a timing view of each corner, each in a session of its own
TOP_VIEW_FILES = $(TOP_VIEWS)/track_finder.lef $(foreach corner,$(TILE_CORNERS),$(TOP_VIEWS)/track_finder_$(corner).lib)
$(TOP_VIEWS)/track_finder.lef: $(TOP_STAMPS)/views
	rm -f $(TOP_VIEW_FILES) $(TOP_LOGS)/view_*.log
	for view in lef $(TILE_CORNERS); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_views.tcl RUN_LOG_NAME_STEM=view_$$view \
	    VIEW_KIND=$$view VIEW_DIR=$(TOP_VIEWS); \
	done
	$(call read_logs,$(TOP_LOGS)/view_*.log,top views)
	@for file in $(TOP_VIEW_FILES); do test -s $$file || { echo "top views: $$file was not written"; exit 1; }; done

$(filter %.lib,$(TOP_VIEW_FILES)): $(TOP_VIEWS)/track_finder.lef

$(TOP_STAMPS)/handoff: $(TOP_RESULTS)/6_final.odb FORCE
	$(call stamp,$(TOP_HANDOFF_INPUTS),)

$(TOP_HANDOFF)/track_finder.v: $(TOP_STAMPS)/handoff $(TOP_VIEW_FILES) $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_HANDOFF) $(TOP_LOGS)/handoff_*.log
	mkdir -p $(TOP_HANDOFF)
	for corner in $(TILE_CORNERS); do \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/track_finder_$$corner.spef; \
	done
	for mode in $(TILE_MODES); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    MODE_SDC_FILE=$(PROJECT_ROOT)/constraints/track_finder.$$mode.sdc \
	    MODE_SDC_OUT=$(TOP_HANDOFF)/track_finder.$$mode.sdc; \
	done
	$(call read_logs,$(TOP_LOGS)/handoff_*.log,top hand-off)
	@for mode in $(TILE_MODES); do test -s $(TOP_HANDOFF)/track_finder.$$mode.sdc || \
	  { echo "top hand-off: no constraints for $$mode"; exit 1; }; done
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/write_pin_order.tcl RUN_LOG_NAME_STEM=handoff_pins \
	  PIN_ORDER_FILE=$(TOP_HANDOFF)/track_finder_pins.csv
	$(call read_logs,$(TOP_LOGS)/handoff_pins.log,top hand-off pin order)
	cp $(TOP_VIEW_FILES) $(TOP_HANDOFF)/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/track_finder.gds
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_WORK)/top_routed.png: $(TOP_RESULTS)/6_final.gds $(FLOW_DIR)/lib/layout_picture.py
	klayout -zz -r $(FLOW_DIR)/lib/layout_picture.py -rd gds=$< \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ -rd width=1600

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-fix: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-views: $(TOP_VIEW_FILES)
top-handoff: $(TOP_HANDOFF)/track_finder.v
top-picture: $(TOP_WORK)/top_routed.png

top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb TIMING_REPORT=$(TOP_REPORTS)/3_timing.rpt

# the sign-off command's RTL check on a synthesis of the top with
# TOP_SYNTH_KEEP_STATE = 1, in a build folder of its own and with the tile views
# of this build (rtl-probe-1)
RTL_PROBE_BUILD ?= $(FLOW_BUILD)/rtl_probe
RTL_PROBE_OUT ?= $(PROJECT_ROOT)/build/signoff/rtl_probe
top-rtl-probe:
	$(MAKE) --no-print-directory FLOW_BUILD=$(RTL_PROBE_BUILD) TILE_VIEWS=$(TILE_VIEWS) TOP_SYNTH_KEEP_STATE=1 \
	  NUM_CORES=$(NUM_CORES) $(RTL_PROBE_BUILD)/track_finder/results/asap7/track_finder/base/1_synth.odb
	cd $(PROJECT_ROOT) && signoff run signoff/track_finder_synth.toml -D top_build=$(RTL_PROBE_BUILD)/track_finder -D tile_views=$(TILE_VIEWS) \
	  -D top_odb=1_synth.odb --only rtl --out $(RTL_PROBE_OUT)

# the size variant's checks that a netlist can answer, size and the match to
# its RTL, on its flat synthesis in a build folder of its own (top-size-6)
SIZE_BUILD ?= $(FLOW_BUILD)/size
SIZE_CHECK_OUT ?= $(PROJECT_ROOT)/build/signoff/size_check
top-size-check:
	$(MAKE) --no-print-directory FLOW_BUILD=$(SIZE_BUILD) TILE_VIEWS=$(TILE_VIEWS) TOP_SYNTH_FLAT=1 \
	  NUM_CORES=$(NUM_CORES) $(SIZE_BUILD)/track_finder/results/asap7/track_finder/base/1_synth.odb
	cd $(PROJECT_ROOT) && signoff run signoff/track_finder_size.toml -D top_build=$(SIZE_BUILD)/track_finder \
	  -D tile_views=$(TILE_VIEWS) -D top_odb=1_synth.odb --only size,rtl --out $(SIZE_CHECK_OUT)

# routed timing of the label find step of each sector engine (design-review
# finding DR-11), on the final database with its parasitics; it fails where
# the logic and wire from rd_out to addr_in exceed the finding's bound
FIND_PATH_LIMIT = 480
top-find-path: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/find_path.tcl RUN_LOG_NAME_STEM=find_path \
	  FIND_PATH_REPORT=$(TOP_REPORTS)/find_path.rpt FIND_PATH_LIMIT=$(FIND_PATH_LIMIT) || \
	  { head -n 4 $(TOP_REPORTS)/find_path.rpt; exit 1; }
	$(call read_logs,$(TOP_LOGS)/find_path.log,top find path)
	@head -n 4 $(TOP_REPORTS)/find_path.rpt

# the same script on the same layout with a bound of 200 ps, under the find
# logic alone, must fail and name both engines
top-find-path-bad: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef
	@if $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/find_path.tcl RUN_LOG_NAME_STEM=find_path_bad \
	  FIND_PATH_REPORT=$(TOP_REPORTS)/find_path_bad.rpt FIND_PATH_LIMIT=200 > /dev/null 2>&1; then \
	  echo "top-find-path-bad: the check passed a bound of 200 ps"; exit 1; fi
	@grep -q '^FAIL: over the bound of 200 ps: .*engine\[0\].*engine\[1\]' $(TOP_REPORTS)/find_path_bad.rpt || \
	  { echo "top-find-path-bad: the check failed, but not on both engines"; exit 1; }
	@echo "top-find-path-bad: the check failed on both engines, as it must"

# the router's markers in one window of a routed database, as read back from it,
# and those that a check on a moved gcell grid repeats (drc-probe-1,
# drc-probe-2); figures only
DRC_WINDOW_DB ?= $(TOP_RESULTS)/5_3_fillcell.odb
DRC_WINDOW_BOX ?= 180 60 240 120
top-drc-window:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/drc_window.tcl RUN_LOG_NAME_STEM=drc_window \
	  DRC_WINDOW_DB=$(DRC_WINDOW_DB) 'DRC_WINDOW_BOX=$(DRC_WINDOW_BOX)'
	$(call read_logs,$(TOP_LOGS)/drc_window.log,top drc window)
	@grep '^drc window:' $(TOP_LOGS)/drc_window.log

# each near-critical endpoint's slack on the global routes of a routed database
# and on its extraction (grt-repair-1); figures only
CORRELATE_DB ?= 5_3_fillcell.odb
CORRELATE_SDC ?= 5_1_grt.sdc
CORRELATE_SPEF ?= $(TOP_WORK)/objects/asap7/track_finder/base/5_3_fillcell.spef
# the fix stage's choice of clock for the port registers out of bound, on the
# ECO stage's database (or PROBE_DB), printed and not written (clock-probe-1)
PROBE_DB ?= 5_4_eco.odb
PROBE_SDC ?= 5_4_eco.sdc
top-clock-probe:
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(TOP_DIR)/clock_probe.tcl RUN_LOG_NAME_STEM=clock_probe \
	  PROBE_DB=$(PROBE_DB) PROBE_SDC=$(PROBE_SDC) $(TOP_FIX_SETTINGS)
	$(call read_logs,$(TOP_LOGS)/clock_probe.log,top clock probe)
	@grep -E '^(fix|probe):' $(TOP_LOGS)/clock_probe.log

top-correlate:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/correlate.tcl RUN_LOG_NAME_STEM=correlate \
	  CORRELATE_DB=$(CORRELATE_DB) CORRELATE_SDC=$(CORRELATE_SDC) CORRELATE_SPEF=$(CORRELATE_SPEF)
	$(call read_logs,$(TOP_LOGS)/correlate.log,top correlate)
	@grep '^correlate:' $(TOP_LOGS)/correlate.log
