# Clock and setup swaps of the routed top (eco/clock_eco.tcl, eco/setup_eco.tcl, then the flow's
# finish stage)
# It starts from build/fts_top/final.odb and its extraction, and writes its own database,
# DEF, netlist, GDS and parasitics in ECO_BUILD; the top's own stages are left as they are.
ECO_BUILD := build/fts_top_eco1

# goals of the swaps, at SS in func mode (ps); the reasoning is in runs/fts_top_eco1_diagnosis.rst
# The slices' clock pins go to the top registers' median arrival on the routed layout less the
# slice's own insertion delay, about 157 ps, and the goals keep margins under the targets (spread
# 10 ps, mean within 15 ps, port skew 40 ps).
ECO_SLICE_ARRIVAL := layout
ECO_SLICE_INSIDE := 157
ECO_SLICE_SPREAD := 7
ECO_SLICE_MEAN := 8
ECO_PORT_SKEW := 33
ECO_SETTINGS := $(ECO_SLICE_ARRIVAL) $(ECO_SLICE_INSIDE) $(ECO_SLICE_SPREAD) $(ECO_SLICE_MEAN) $(ECO_PORT_SKEW)

# goal of the setup step, worst setup slack at SS (ps), and the hold slack that a swapped cell
# keeps at every corner, under the release's goal of +20 ps
ECO_SETUP := 20
ECO_HOLD_MARGIN := 10

.PHONY: fts_top-eco1
.PRECIOUS: $(ECO_BUILD)/9_eco.hash $(ECO_BUILD)/9_eco.odb $(ECO_BUILD)/9_eco_setup.hash $(ECO_BUILD)/9_eco_setup.odb \
  $(ECO_BUILD)/final.hash
fts_top-eco1: $(ECO_BUILD)/final.odb $(ECO_BUILD)/scan_chains.txt

$(ECO_BUILD)/9_eco.hash: build/fts_top/final.odb build/fts_top/final.spef build/fts_slice/fts_slice_SS.lib \
    eco/clock_eco.tcl $(wildcard constraints/fts_top/*.sdc) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/9_eco.hash
	@echo "fts_top: clock_eco.tcl"
	@ECO_OUT=$(ECO_BUILD) ECO_INPUT=build/fts_top/final.odb ECO_SPEF=build/fts_top/final.spef \
	  ECO_SLICE_ARRIVAL=$(ECO_SLICE_ARRIVAL) ECO_SLICE_INSIDE=$(ECO_SLICE_INSIDE) ECO_SLICE_SPREAD=$(ECO_SLICE_SPREAD) ECO_SLICE_MEAN=$(ECO_SLICE_MEAN) \
	  ECO_PORT_SKEW=$(ECO_PORT_SKEW) FLOW_HOME=$(FLOW_HOME) SLICE_DIR=build/fts_slice \
	  openroad -no_init -threads 4 -exit eco/clock_eco.tcl > $(ECO_BUILD)/9_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/9_eco.log; exit 1; }

# setup step: swaps of data cells on the worst setup paths, with both corners loaded
$(ECO_BUILD)/9_eco_setup.hash: $(ECO_BUILD)/9_eco.odb eco/setup_eco.tcl flow/load.tcl $(VIEWS_fts_top) $(SDC_fts_top) FORCE
	$(call stamp,$(ECO_SETUP) $(ECO_HOLD_MARGIN))

$(ECO_BUILD)/9_eco_setup.odb: $(ECO_BUILD)/9_eco_setup.hash
	@echo "fts_top: setup_eco.tcl"
	@QT_QPA_PLATFORM=offscreen DESIGN=fts_top BUILD=$(ECO_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(ECO_BUILD)/9_eco.odb FLOW_SDC=$(SDC_fts_top) DONT_USE_CELLS='$(DONT_USE_CELLS)' CORNERS='SS FF' \
	  SLICE_DIR=build/fts_slice ECO_SPEF=build/fts_top/final.spef ECO_OUT=$(ECO_BUILD) \
	  ECO_SETUP=$(ECO_SETUP) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  openroad -no_init -threads 4 -exit eco/setup_eco.tcl > $(ECO_BUILD)/9_eco_setup.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/9_eco_setup.log; exit 1; }

# fill, netlist, DEF, GDS and parasitics by the flow's own finish stage
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/9_eco_setup.odb $(VIEWS_fts_top) $(subst %,fts_top,$(BACKEND_SCRIPTS)) flow/finish.tcl \
    $(SDC_fts_top) $(MACRO_GDS_fts_top) FORCE
	$(call stamp,)

$(ECO_BUILD)/final.odb: private NUM_CORES := $(BACKEND_CORES)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	@echo "fts_top: finish.tcl on the ECO"
	@QT_QPA_PLATFORM=offscreen DESIGN=fts_top BUILD=$(ECO_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(ECO_BUILD)/9_eco_setup.odb FLOW_SDC=$(SDC_fts_top) DONT_USE_CELLS='$(DONT_USE_CELLS)' CORNERS='SS FF' \
	  SLICE_DIR=build/fts_slice MACRO_GDS='$(MACRO_GDS_fts_top)' \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/finish.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/final.log; exit 1; }

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb ;

# the swaps change no scan cell or connection, so the chains are the top's
$(ECO_BUILD)/scan_chains.txt: build/fts_top/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# both levels of the release side by side, as the hand-off views take them (VIEWS_FROM)
ECO_RELEASE := build/release_eco1
.PHONY: eco1-release
eco1-release: fts_top-eco1
	@mkdir -p $(ECO_RELEASE)
	@ln -sfn ../fts_slice $(ECO_RELEASE)/fts_slice
	@ln -sfn ../$(notdir $(ECO_BUILD)) $(ECO_RELEASE)/fts_top
