# scan shift simulation of every chain at both levels, the structure of the
# scan ports, and the four-state simulation of the whole core from an all-X start

SCAN_SIM_DIR = $(PROJECT_ROOT)/build/scan_sim
SCAN_SIM_SCRIPTS = $(PROJECT_ROOT)/scripts/scan_sim
FOUR_STATE_SCRIPTS = $(PROJECT_ROOT)/scripts/four_state

SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SIM_TIMEOUT ?= 900
SCAN_SIM_THREADS ?= 3

SCAN_SRAM_MODELS = $(addprefix $(PROJECT_ROOT)/models/,fakeram7_256x32.sv fakeram_256x64.sv fakeram7_128x64.sv)
SCAN_CHAIN_TOOL = python3 $(SCAN_SIM_SCRIPTS)/chains.py

# cell models from the kit's Liberty functions; every flavour, since timing
# repair mixes them
SCAN_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT SLVT RVT,$(wildcard $(SCAN_LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
SCAN_CELLS = $(SCAN_SIM_DIR)/cells/liberty_cells.v

$(SCAN_CELLS): $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBERTY)" || { echo "scan-sim: no Liberty found in $(SCAN_LIBERTY_DIR)"; exit 1; }
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# one level: trace the chains in the netlist, build the shift bench, shift a
# pattern through every chain and compare what returns with the trace
# $(1) level, $(2) netlists, $(3) top module, $(4) bench, $(5) chains passed through
define scan_level
$(SCAN_SIM_DIR)/$(1)/chains.json: $(2) $(SCAN_CELLS) $(SCAN_SIM_SCRIPTS)/chains.py $(SCAN_SIM_SCRIPTS)/netlist.py
	@mkdir -p $$(@D)
	$(SCAN_CHAIN_TOOL) trace --netlist $(2) --cells $(SCAN_CELLS) $(SCAN_SIM_SCRIPTS)/cells.v --top $(3) \
	  $(if $(5),--partition $(5)) --out $$@

$(SCAN_SIM_DIR)/$(1)/stimulus.hex: $(SCAN_SIM_DIR)/$(1)/chains.json
	$(SCAN_CHAIN_TOOL) stimulus --chains $$< --out $$@

# the top's model is about 200 MB of C++, which builds faster unoptimized and
# still shifts 400 times in seconds
$(SCAN_SIM_DIR)/$(1)/obj/shift_sim: $(2) $(SCAN_CELLS) $(SCAN_SIM_SCRIPTS)/cells.v $(SCAN_SRAM_MODELS) \
  $(SCAN_SIM_SCRIPTS)/scan_shifter.sv $(SCAN_SIM_SCRIPTS)/$(4).sv
	@mkdir -p $$(@D)
	/usr/bin/time -o $(SCAN_SIM_DIR)/$(1)/build_time.txt -f "scan-sim $(1): verilator build %e s, %M kB" \
	verilator --binary --timing -j $(SCAN_SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module $(4) -Mdir $$(@D) -o shift_sim \
	  $(PROJECT_ROOT)/rtl/track_finder_pkg.sv $(SCAN_CELLS) $(SCAN_SIM_SCRIPTS)/cells.v $(SCAN_SRAM_MODELS) $(2) \
	  $(SCAN_SIM_SCRIPTS)/scan_shifter.sv $(SCAN_SIM_SCRIPTS)/$(4).sv > $(SCAN_SIM_DIR)/$(1)/verilator.log 2>&1 || \
	  { tail -n 20 $(SCAN_SIM_DIR)/$(1)/verilator.log; exit 1; }
	@cat $(SCAN_SIM_DIR)/$(1)/build_time.txt

.PHONY: scan-sim-$(1)
scan-sim-$(1): $(SCAN_SIM_DIR)/$(1)/obj/shift_sim $(SCAN_SIM_DIR)/$(1)/stimulus.hex
	rm -f $(SCAN_SIM_DIR)/$(1)/response.hex $(SCAN_SIM_DIR)/$(1)/report.txt
	cd $(SCAN_SIM_DIR)/$(1) && timeout $(SCAN_SIM_TIMEOUT) ./obj/shift_sim +verilator+rand+reset+2 +verilator+seed+1 \
	  +stimulus=stimulus.hex +response=response.hex +shifts=$$$$(cat stimulus.hex.cycles) > shift.log 2>&1 || \
	  { tail -n 20 shift.log; echo "scan-sim $(1): FAIL, the shift simulation did not finish"; exit 1; }
	$(SCAN_CHAIN_TOOL) check --name "scan-sim $(1)" --chains $(SCAN_SIM_DIR)/$(1)/chains.json \
	  --stimulus $(SCAN_SIM_DIR)/$(1)/stimulus.hex --response $(SCAN_SIM_DIR)/$(1)/response.hex \
	  --report $(SCAN_SIM_DIR)/$(1)/report.txt
endef

$(eval $(call scan_level,tile,$(SCAN_TILE_NETLIST),classifier_tile,tile_shift_tb,))
$(eval $(call scan_level,top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),track_finder,top_shift_tb,u_tile_:8:8))
$(eval $(call scan_level,tile_bad,$(SCAN_SIM_DIR)/bad/classifier_tile.v,classifier_tile,tile_shift_tb,))
$(eval $(call scan_level,top_bad,$(SCAN_SIM_DIR)/bad/track_finder.v $(SCAN_TILE_NETLIST),track_finder,top_shift_tb,u_tile_:8:8))

.PHONY: scan-sim scan-sim-bad
scan-sim:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-tile || status=1; \
	$(MAKE) --no-print-directory scan-sim-top || status=1; \
	figures=$$(for level in tile top; do \
	  sed -n "s/^scan-sim $$level: [A-Z]*, \([0-9]* chains of [0-9]* to [0-9]* flops\).*/$$level \1/p" \
	    $(SCAN_SIM_DIR)/$$level/report.txt 2>/dev/null; done | paste -s -d ',' - | sed 's/,/, /g'); \
	if [ $$status -eq 0 ]; then echo "scan-sim: PASS, $$figures"; else echo "scan-sim: FAIL, $$figures"; fi; \
	test $$status -eq 0

# bad copies: in each level, one flop's SI moved to the middle of another
# chain and one flop's SE tied low, and exactly those two chains must fail.
# A copy is replaced only when it changes, because the top's simulator takes
# minutes to build.
SCAN_BAD_TILE_CHAINS = --rewire 3 --rewire-from 5 --stuck 6
SCAN_BAD_TOP_CHAINS = --rewire 70 --rewire-from 100 --stuck 111

$(SCAN_SIM_DIR)/bad/classifier_tile.v: $(SCAN_SIM_DIR)/tile/chains.json $(SCAN_TILE_NETLIST)
	@mkdir -p $(@D)
	$(SCAN_CHAIN_TOOL) break --chains $< --netlist $(SCAN_TILE_NETLIST) $(SCAN_BAD_TILE_CHAINS) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SCAN_SIM_DIR)/bad/track_finder.v: $(SCAN_SIM_DIR)/top/chains.json $(SCAN_TOP_NETLIST)
	@mkdir -p $(@D)
	$(SCAN_CHAIN_TOOL) break --chains $< --netlist $(SCAN_TOP_NETLIST) $(SCAN_BAD_TOP_CHAINS) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

scan-sim-bad:
	@for level in tile_bad:"3, 6" top_bad:"70, 111"; do \
	  name=$${level%%:*}; chains=$${level#*:}; \
	  if $(MAKE) --no-print-directory scan-sim-$$name; then \
	    echo "scan-sim-bad: the check passed the broken $$name netlist"; exit 1; fi; \
	  grep -q "^scan-sim $$name: FAIL, .* fail (chains $$chains)$$" $(SCAN_SIM_DIR)/$$name/report.txt || \
	    { echo "scan-sim-bad: $$name failed, but not on exactly chains $$chains"; exit 1; }; \
	  echo "scan-sim-bad: $$name failed on chains $$chains, as it must"; \
	done

# scan ports of the final netlists, for the functional mode's false paths on
# them: every load of a scan input is an SI pin (or a tile's scan_in) whose
# enable comes from scan_en and is low while scan_en is, every scan output
# comes from a scan flop (or a tile's scan_out), and the Liberty's next state
# of each scan flop ignores SI while SE is low
SCAN_PORTS_DIR ?= $(SCAN_SIM_DIR)/ports
SCAN_PORTS_TOOL = python3 $(SCAN_SIM_SCRIPTS)/ports.py
SCAN_PORTS_SCRIPTS = $(SCAN_SIM_SCRIPTS)/ports.py $(SCAN_SIM_SCRIPTS)/netlist.py

# $(1) level, $(2) netlist, $(3) top module, $(4) netlists of the partitions in it
define scan_ports_level
.PHONY: scan-ports-$(1)
scan-ports-$(1): $(2) $(4) $(SCAN_PORTS_SCRIPTS)
	@test -n "$(SCAN_LIBERTY)" || { echo "scan-ports: no Liberty found in $(SCAN_LIBERTY_DIR)"; exit 1; }
	@mkdir -p $(SCAN_PORTS_DIR)
	$(SCAN_PORTS_TOOL) check --name "scan-ports $(1)" --netlist $(2) --top $(3) $(if $(4),--blocks $(4)) \
	  --liberty $(SCAN_LIBERTY) --report $(SCAN_PORTS_DIR)/$(1).txt
endef

$(eval $(call scan_ports_level,tile,$(SCAN_TILE_NETLIST),classifier_tile,))
$(eval $(call scan_ports_level,top,$(SCAN_TOP_NETLIST),track_finder,$(SCAN_TILE_NETLIST)))
$(eval $(call scan_ports_level,tile_bad,$(SCAN_PORTS_DIR)/bad/classifier_tile.v,classifier_tile,))
$(eval $(call scan_ports_level,top_bad,$(SCAN_PORTS_DIR)/bad/track_finder.v,track_finder,$(SCAN_TILE_NETLIST)))

.PHONY: scan-ports scan-ports-bad scan-ports-bad-tile scan-ports-bad-top scan-ports-ci
scan-ports:
	@status=0; \
	$(MAKE) --no-print-directory scan-ports-tile || status=1; \
	$(MAKE) --no-print-directory scan-ports-top || status=1; \
	if [ $$status -eq 0 ]; then echo "scan-ports: PASS, tile and top"; else echo "scan-ports: FAIL"; fi; \
	test $$status -eq 0

# bad copies: one chain's first scan input moved from SI to D, the enable of
# another chain's first scan input behind an added inverter, and a third
# chain's scan output driven by a logic gate. At the top the inverter is on
# u_tile_1's scan_en, which all eight of its chains see. Exactly these ports
# and scan_en must fail.
SCAN_PORTS_BAD_TILE = --data 3 --inverted-enable 5 --logic-output 6
SCAN_PORTS_BAD_TILE_FAILS = 4 failures (scan_in[5], scan_in[3], scan_out[6], scan_en)
SCAN_PORTS_BAD_TOP = --data 70 --inverted-enable 12 --logic-output 100
SCAN_PORTS_BAD_TOP_FAILS = 11 failures (scan_in[70], scan_in[15], scan_in[14], scan_in[13], scan_in[12], \
  scan_in[11], scan_in[10], scan_in[9], scan_in[8], scan_out[100], scan_en)

$(SCAN_PORTS_DIR)/bad/classifier_tile.v: $(SCAN_TILE_NETLIST) $(SCAN_PORTS_SCRIPTS)
	@mkdir -p $(@D)
	$(SCAN_PORTS_TOOL) break --netlist $(SCAN_TILE_NETLIST) --top classifier_tile --liberty $(SCAN_LIBERTY) \
	  $(SCAN_PORTS_BAD_TILE) --out $@

$(SCAN_PORTS_DIR)/bad/track_finder.v: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_PORTS_SCRIPTS)
	@mkdir -p $(@D)
	$(SCAN_PORTS_TOOL) break --netlist $(SCAN_TOP_NETLIST) --blocks $(SCAN_TILE_NETLIST) --top track_finder \
	  --liberty $(SCAN_LIBERTY) $(SCAN_PORTS_BAD_TOP) --out $@

# $(1) level, $(2) the summary's list of failures
define scan_ports_bad
scan-ports-bad-$(1):
	@if $$(MAKE) --no-print-directory scan-ports-$(1)_bad; then \
	  echo "scan-ports-bad: the check passed the broken $(1) netlist"; exit 1; fi
	@grep -qxF "scan-ports $(1)_bad: FAIL, $(strip $(2))" $(SCAN_PORTS_DIR)/$(1)_bad.txt || \
	  { echo "scan-ports-bad: $(1) failed, but not on exactly $(strip $(2))"; exit 1; }
	@echo "scan-ports-bad: $(1) failed on $(strip $(2)), as it must"
endef

$(eval $(call scan_ports_bad,tile,$(SCAN_PORTS_BAD_TILE_FAILS)))
$(eval $(call scan_ports_bad,top,$(SCAN_PORTS_BAD_TOP_FAILS)))

scan-ports-bad:
	@status=0; \
	$(MAKE) --no-print-directory scan-ports-bad-tile || status=1; \
	$(MAKE) --no-print-directory scan-ports-bad-top || status=1; \
	test $$status -eq 0

# CI places the tile only, and its chains are stitched by then: the check and
# its bad copy on the placed tile's netlist, in a folder of their own
SCAN_PORTS_PLACED_DIR = $(SCAN_SIM_DIR)/ports_placed

$(SCAN_PORTS_PLACED_DIR)/classifier_tile.v: $(TILE_RESULTS)/3_place.odb $(SCAN_SIM_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -threads 1 -exit $(SCAN_SIM_SCRIPTS)/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -n 20 $(@D)/write_netlist.log; exit 1; }
	@test -s $@

scan-ports-ci: $(SCAN_PORTS_PLACED_DIR)/classifier_tile.v
	$(MAKE) --no-print-directory scan-ports-tile scan-ports-bad-tile \
	  SCAN_TILE_NETLIST=$(SCAN_PORTS_PLACED_DIR)/classifier_tile.v SCAN_PORTS_DIR=$(SCAN_PORTS_PLACED_DIR)

# four-state simulation: the top's own logic as a Yosys netlist of its RTL,
# where every if and case becomes a mux that passes X on instead of picking a
# branch, and the eight tiles as the tile's final gate netlist
FOUR_STATE_DIR = $(SCAN_SIM_DIR)/four_state
FOUR_STATE_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
FOUR_STATE_TILE_UNITS = $(filter-out %/track_finder_pkg.sv %/clock_gate.sv,$(TILE_RTL))
FOUR_STATE_RTL = $(PROJECT_ROOT)/rtl/track_finder_pkg.sv \
  $(filter-out %/track_finder_pkg.sv $(FOUR_STATE_TILE_UNITS),$(TOP_RTL_FILES))
FOUR_STATE_CYCLES ?= 600

# $(1) folder, $(2) RTL files
define four_state_build
$(1)/core.v: $(2) $(FOUR_STATE_TILE_NETLIST) $(SCAN_SIM_SCRIPTS)/cells.v $(SCAN_SRAM_MODELS)
	@mkdir -p $$(@D)
	yosys -q -l $(1)/yosys.log -p "read_verilog -lib $(SCAN_SIM_SCRIPTS)/cells.v $(FOUR_STATE_TILE_NETLIST); \
	  read_verilog -sv -lib $(SCAN_SRAM_MODELS); \
	  read_slang --top track_finder --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 $(2); \
	  hierarchy -top track_finder; proc; pmuxtree; opt_clean; write_verilog -noattr $$@"

$(1)/core_sim: $(1)/core.v $(FOUR_STATE_TILE_NETLIST) $(FOUR_STATE_SCRIPTS)/four_state_tb.sv $(SCAN_CELLS) \
  $(SCAN_SIM_SCRIPTS)/cells.v $(SCAN_SRAM_MODELS)
	iverilog -g2012 -s four_state_tb -o $$@ $(FOUR_STATE_SCRIPTS)/four_state_tb.sv $(1)/core.v \
	  $(FOUR_STATE_TILE_NETLIST) $(SCAN_CELLS) $(SCAN_SIM_SCRIPTS)/cells.v $(SCAN_SRAM_MODELS)
endef

$(eval $(call four_state_build,$(FOUR_STATE_DIR),$(FOUR_STATE_RTL)))
$(eval $(call four_state_build,$(FOUR_STATE_DIR)_bad,$(patsubst $(PROJECT_ROOT)/rtl/%,$(FOUR_STATE_DIR)_bad/rtl/%,$(FOUR_STATE_RTL))))

.PHONY: four-state four-state-bad
four-state: $(FOUR_STATE_DIR)/core_sim
	timeout $(SCAN_SIM_TIMEOUT) vvp -n $< +cycles=$(FOUR_STATE_CYCLES) > $(FOUR_STATE_DIR)/four_state.log 2>&1 || true
	@grep '^four-state: FAIL' $(FOUR_STATE_DIR)/four_state.log || true
	@grep '^four-state: .* known from' $(FOUR_STATE_DIR)/four_state.log || true
	@grep '^four-state: PASS' $(FOUR_STATE_DIR)/four_state.log || \
	  { tail -n 1 $(FOUR_STATE_DIR)/four_state.log; echo "four-state: FAIL, see $(FOUR_STATE_DIR)/four_state.log"; exit 1; }

# the bad copy gives the register behind track_tvalid an unknown value in its
# reset, so the port is unknown once port_clear_n no longer gates it
$(FOUR_STATE_DIR)_bad/rtl/%.sv: $(PROJECT_ROOT)/rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(FOUR_STATE_DIR)_bad/rtl/track_output.sv: $(PROJECT_ROOT)/rtl/track_output.sv
	@mkdir -p $(@D)
	sed "s/track_tvalid_q <= 1'b0;/track_tvalid_q <= 1'bx;/" $< > $@
	@test "$$(grep -c "track_tvalid_q <= 1'bx;" $@)" = 1 || \
	  { rm -f $@; echo "four-state-bad: the reset of track_tvalid was not found"; exit 1; }

four-state-bad: $(FOUR_STATE_DIR)_bad/core_sim
	timeout $(SCAN_SIM_TIMEOUT) vvp -n $< +cycles=$(FOUR_STATE_CYCLES) > $(FOUR_STATE_DIR)_bad/four_state.log 2>&1 || true
	@grep '^four-state: FAIL' $(FOUR_STATE_DIR)_bad/four_state.log || true
	@if grep -q '^four-state: PASS' $(FOUR_STATE_DIR)_bad/four_state.log; then \
	  echo "four-state-bad: the check passed an unknown reset of track_tvalid"; exit 1; fi
	@grep -q '^four-state: FAIL, .* unknown: track_tvalid,' $(FOUR_STATE_DIR)_bad/four_state.log || \
	  { echo "four-state-bad: the check did not fail on track_tvalid alone"; exit 1; }
	@echo "four-state-bad: the check failed on track_tvalid, as it must"
