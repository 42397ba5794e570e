# project checks beside sign-off; inputs can be named on the command line (see scripts/sim/*.sh)
.PHONY: xcheck mbist-sim scan-sim flat-timing targets check-top-chains

# the top's build folder and sign-off folder, which a clock ECO replaces with its own
TOP_DIR ?= build/fts_top
TOP_SIGNOFF ?= build/signoff/fts_top
export TOP_DIR TOP_SIGNOFF

# The targets script takes the slices' clock arrival that the clock swaps aim at, and the floors
# of flat timing, on its command line, never from the environment, since an outer make (make
# signoff) exports its own values to every make below it.
top_is = $(filter $(abspath $(1)),$(abspath $(TOP_DIR)))
targets_slice_arrival = $(if $(call top_is,$(ECO_BUILD)),$(shell cat $(ECO_BUILD)/slice_arrival.txt 2>/dev/null || echo missing))

# flat setup at SS, and flat hold at FF inside a block and across a slice's boundary (ps), as
# the goals of the top's sign-off
targets_setup_floor = 20
targets_hold_floor = 5
targets_boundary_hold_floor = 5

xcheck:
	@bash scripts/sim/xcheck.sh

mbist-sim:
	@bash scripts/sim/mbist.sh

scan-sim:
	@bash scripts/sim/scan.sh

flat-timing:
	@bash scripts/sim/flat_timing.sh

targets:
	@TARGETS_SLICE_ARRIVAL='$(targets_slice_arrival)' TARGETS_SETUP_FLOOR='$(targets_setup_floor)' \
	  TARGETS_HOLD_FLOOR='$(targets_hold_floor)' TARGETS_BOUNDARY_HOLD_FLOOR='$(targets_boundary_hold_floor)' \
	  bash scripts/sim/targets.sh

# The top's chains traced on its final database in TOP_DIR, against the chain report there.
# check-chains takes the stitched database of build/fts_top, which an ECO of the routed top
# does not change, so it cannot see chains that the ECO broke.
TOP_CHAINS_LOG = $(or $(CHECKS_DIR),build/checks)/chains_$(notdir $(TOP_DIR)).log

check-top-chains:
	@mkdir -p $(dir $(TOP_CHAINS_LOG))
	@CHECK_DB=$(TOP_DIR)/final.odb CHAIN_REPORT=$(TOP_DIR)/scan_chains.txt SLICE_REPORT=build/fts_slice/scan_chains.txt \
	  openroad -no_init -exit flow/check_chains.tcl > $(TOP_CHAINS_LOG) 2>&1; \
	  status=$$?; tail -n 3 $(TOP_CHAINS_LOG); exit $$status
