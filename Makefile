.PHONY: all
all: tile-place

include flow/Makefile
include flow/track_finder/rules.mk
include $(sort $(wildcard scripts/*.mk))

SIGNOFF_JOBS ?= 4
CI_DIR = build/ci

# reference model and vectors
.PHONY: model-test cases-check
model-test:
	python3 -m unittest discover -s model

# the committed vectors must equal what the generator writes now
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# bench, design rules and mutants on the RTL, at both levels
.PHONY: bench bench-tile
bench:
	signoff run signoff/track_finder.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_top

bench-tile:
	signoff run signoff/classifier_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_tile

# constraints and taps before routing, at both levels
.PHONY: early-tile early-top
early-tile: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/classifier_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_tile

early-top: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/track_finder.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=$(patsubst $(PROJECT_ROOT)/%,%,$(TILE_VIEWS)) \
	  -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_top

# every landing: three chains run side by side, each step logs to its own file,
# and the summary line counts the steps
CI_CHAINS = "model-test cases-check bench bench-tile" "tile-ci scan-ports-ci early-tile tile-views-placed top-synth early-top"
CI_STEPS = model-test cases-check bench bench-tile tile-ci scan-ports-ci early-tile tile-views-placed top-synth early-top

# CI places the tile only, so the top reads the placed tile's views
ci: export TILE_VIEWS = $(TILE_WORK)/views_placed
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@for chain in $(CI_CHAINS); do \
	  ( for step in $$chain; do \
	      if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        echo pass > $(CI_DIR)/$$step.result; \
	      else \
	        echo fail > $(CI_DIR)/$$step.result; \
	      fi; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo fail); \
	  echo "=== $$step: $$result"; \
	  if [ "$$result" = pass ]; then \
	    passed=$$((passed + 1)); tail -n 4 $(CI_DIR)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0


# Sign-off of the whole core from a clean checkout, outside CI: both levels to
# GDS with their ECO stages and views, the sign-off command at each level (the
# tile first, since the top reads its verdict), then the project's own checks,
# each also run on a bad input of its own making, where it must fail. Every
# step runs, and the summary counts the misses.
OWN_CHECKS = tile-check top-check slvt-share scan-sim scan-ports four-state flat-timing top-find-path power-ratios ir-rails
SIGNOFF_STEPS = signoff-tile signoff-top $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: signoff signoff-tile signoff-top own-checks
signoff-tile: tile-final tile-views tile-handoff tile-picture
	signoff run signoff/classifier_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final top-views top-handoff top-picture
	signoff run signoff/track_finder.toml -j $(SIGNOFF_JOBS)

signoff:
	@mkdir -p build/signoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	    echo "=== $$step: pass"; tail -n 3 build/signoff/$$step.log; \
	  else \
	    echo "=== $$step: fail"; tail -n 20 build/signoff/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sign-off: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0
