# project checks beside sign-off; inputs can be named on the command line (see scripts/sim/*.sh)
.PHONY: xcheck mbist-sim scan-sim flat-timing targets

# the top's build folder and sign-off folder, which a clock ECO replaces with its own
TOP_DIR ?= build/fts_top
TOP_SIGNOFF ?= build/signoff/fts_top
export TOP_DIR TOP_SIGNOFF

# on the clock ECO's top, the targets script holds the slices' clock pins to the ECO's arrival;
# it is given on the script's command line and never taken from the environment, since an outer
# make (make signoff) exports its own value, empty for release 1.0's top, to every make below it
targets_slice_arrival = $(if $(filter $(ECO_BUILD),$(TOP_DIR)),$(ECO_SLICE_ARRIVAL))

xcheck:
	@bash scripts/sim/xcheck.sh

mbist-sim:
	@bash scripts/sim/mbist.sh

scan-sim:
	@bash scripts/sim/scan.sh

flat-timing:
	@bash scripts/sim/flat_timing.sh

targets:
	@TARGETS_SLICE_ARRIVAL='$(targets_slice_arrival)' bash scripts/sim/targets.sh
