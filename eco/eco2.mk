# Release 1.2: links taken out of service (LINK_MASK, LINK_DRAINED), a functional ECO of release
# 1.1's routed top. The RTL and bench changes are patches that make applies to a copy of the
# sources in ECO2_SRC, and the patched RTL is synthesized by the project's own synthesis.
ECO2_BUILD := build/fts_top_eco2
ECO2_SRC := build/eco2_src
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/cells/*.sv model/*.sv))

.PHONY: eco2-sources eco2-synth eco2-lint
.PRECIOUS: $(ECO2_SRC)/sources.hash $(ECO2_BUILD)/1_synth.hash

eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/sources.hash: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	$(call stamp,)

# a patch that does not apply cleanly stops the build
$(ECO2_SRC)/applied: $(ECO2_SRC)/sources.hash
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $@
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_SRC) --forward --batch --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@echo "$(ECO2_SRC): $(ECO2_PATCHES) applied"
	@touch $@

eco2-lint: $(ECO2_SRC)/applied
	bash scripts/lint.sh designs/fts_top_eco2.json

# synthesis of the patched RTL, as the top's own
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(filter-out rtl/fts_slice.sv,$(RTL_FILES))) build/fts_top/fts_slice_blackbox.v

eco2-synth: $(ECO2_BUILD)/synth.v

$(ECO2_BUILD)/1_synth.hash: $(ECO2_SRC)/applied $(ECO2_SRC)/sources.hash flow/fts_top/config.mk $(SDC_fts_top) $(SLICE_VIEWS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/1_synth.hash build/fts_top/fts_slice_blackbox.v
	@echo "fts_top_eco2: synthesis of the patched RTL"
	@rm -rf $(ECO2_BUILD)/orfs
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fts_top/config.mk \
	  WORK_HOME=$(ECO2_BUILD)/orfs RTL_FILES='$(ECO2_RTL)' FLOW_SDC=$(SDC_fts_top) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' synth > $(ECO2_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 30 $(ECO2_BUILD)/1_synth.log; exit 1; }
	@cp $(ECO2_BUILD)/orfs/reports/asap7/fts_top/base/synth_stat.txt $(ECO2_BUILD)/synth_stat.txt
	@cp $(ECO2_BUILD)/orfs/results/asap7/fts_top/base/1_2_yosys.v $@
	@grep -E "^ +[0-9]+ .* cells$$" $(ECO2_BUILD)/synth_stat.txt | tail -n 1

# the ECO stage on release 1.1's routed top (eco/link_mask_eco.tcl), then the flow's finish stage
# Goals of the stage, ps: setup at SS and hold at FF that the incremental global route must keep.
ECO2_SETUP := 20
ECO2_HOLD := 5
ECO2_START := build/fts_top_eco1

.PHONY: fts_top-eco2 eco2-release eco2-gate-check
.PRECIOUS: $(ECO2_BUILD)/9_eco2.hash $(ECO2_BUILD)/9_eco2.odb $(ECO2_BUILD)/9_eco2_fix.hash $(ECO2_BUILD)/9_eco2_fix.odb \
  $(ECO2_BUILD)/final.hash
fts_top-eco2: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/scan_chains.txt

eco2_stage = mkdir -p $(1) && QT_QPA_PLATFORM=offscreen DESIGN=fts_top BUILD=$(1) FLOW_DIR=flow \
  PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(ECO2_START)/final.odb FLOW_SDC=$(SDC_fts_top) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' CORNERS='SS FF' SLICE_DIR=build/fts_slice ECO_SPEF=$(ECO2_START)/final.spef \
  ECO_CHAINS_IN=$(ECO2_START)/scan_chains.txt ECO_OUT=$(1) ECO_SETUP=$(ECO2_SETUP) ECO_HOLD=$(ECO2_HOLD) \
  ECO_FAULT=$(2) NUM_CORES=$(BACKEND_CORES) openroad -no_init -threads $(BACKEND_CORES) -exit eco/link_mask_eco.tcl \
  > $(1)/9_eco2.log 2>&1

$(ECO2_BUILD)/9_eco2.hash: $(ECO2_START)/final.odb $(ECO2_START)/final.spef $(ECO2_START)/scan_chains.txt \
    build/fts_slice/fts_slice_SS.lib build/fts_slice/fts_slice_FF.lib eco/link_mask_eco.tcl eco/spef_without.py flow/load.tcl \
    flow/fts_top/settings.tcl flow/fts_top/settings_backend.tcl $(SDC_fts_top) FORCE
	$(call stamp,$(ECO2_SETUP) $(ECO2_HOLD))

$(ECO2_BUILD)/9_eco2.odb: $(ECO2_BUILD)/9_eco2.hash
	@echo "fts_top: link_mask_eco.tcl"
	@$(call eco2_stage,$(ECO2_BUILD),) || { tail -n 30 $(ECO2_BUILD)/9_eco2.log; exit 1; }

$(ECO2_BUILD)/scan_chains.txt $(ECO2_BUILD)/eco2_report.txt $(ECO2_BUILD)/9_eco2.spef $(ECO2_BUILD)/9_eco2_swaps.txt $(ECO2_BUILD)/eco2_routed_nets.txt: \
  $(ECO2_BUILD)/9_eco2.odb ;

# the fix stage on the routed ECO: new loads off small existing drivers, routed incrementally
$(ECO2_BUILD)/9_eco2_fix.hash: $(ECO2_BUILD)/9_eco2.odb $(ECO2_BUILD)/9_eco2.spef $(ECO2_BUILD)/9_eco2_swaps.txt $(ECO2_BUILD)/eco2_routed_nets.txt \
    eco/link_mask_fix.tcl flow/load.tcl \
    flow/fts_top/settings.tcl flow/fts_top/settings_backend.tcl $(SDC_fts_top) FORCE
	$(call stamp,$(ECO2_SETUP) $(ECO2_HOLD))

# eco2_fix_stage OUT_FOLDER FAULT
eco2_fix_stage = mkdir -p $(1) && QT_QPA_PLATFORM=offscreen DESIGN=fts_top BUILD=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  INPUT_DB=$(ECO2_BUILD)/9_eco2.odb FLOW_SDC=$(SDC_fts_top) DONT_USE_CELLS='$(DONT_USE_CELLS)' CORNERS='SS FF' \
  SLICE_DIR=build/fts_slice ECO_SPEF=$(ECO2_BUILD)/9_eco2.spef ECO_SWAPS=$(ECO2_BUILD)/9_eco2_swaps.txt \
  ECO_ROUTED=$(ECO2_BUILD)/eco2_routed_nets.txt ECO_OUT=$(1) ECO_SETUP=$(ECO2_SETUP) ECO_HOLD=$(ECO2_HOLD) ECO_FAULT=$(2) \
  NUM_CORES=$(BACKEND_CORES) openroad -no_init -threads $(BACKEND_CORES) -exit eco/link_mask_fix.tcl > $(1)/9_eco2_fix.log 2>&1

$(ECO2_BUILD)/9_eco2_fix.odb: $(ECO2_BUILD)/9_eco2_fix.hash
	@echo "fts_top: link_mask_fix.tcl"
	@$(call eco2_fix_stage,$(ECO2_BUILD),) || { tail -n 30 $(ECO2_BUILD)/9_eco2_fix.log; exit 1; }

# the fix stage's slew check, seen to fail: with the driver's swap left out, the stage must stop
# at the check
.PHONY: eco2-slew-check
eco2-slew-check: $(ECO2_BUILD)/9_eco2.odb
	@rm -rf build/fts_top_eco2_slew
	@if $(call eco2_fix_stage,build/fts_top_eco2_slew,no_slew_swap); then \
	  echo "the fix stage passed with the slew swap left out"; exit 1; fi
	@grep -m 1 "slew over the limit" build/fts_top_eco2_slew/9_eco2_fix.log || { echo "the fix stage failed, but not at the slew check"; \
	  tail -n 20 build/fts_top_eco2_slew/9_eco2_fix.log; exit 1; }

$(ECO2_BUILD)/final.hash: $(ECO2_BUILD)/9_eco2_fix.odb $(VIEWS_fts_top) flow/finish.tcl $(SDC_fts_top) $(MACRO_GDS_fts_top) FORCE
	$(call stamp,)

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/final.hash
	@echo "fts_top: finish.tcl on the ECO"
	@QT_QPA_PLATFORM=offscreen DESIGN=fts_top BUILD=$(ECO2_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(ECO2_BUILD)/9_eco2_fix.odb FLOW_SDC=$(SDC_fts_top) DONT_USE_CELLS='$(DONT_USE_CELLS)' CORNERS='SS FF' \
	  SLICE_DIR=build/fts_slice MACRO_GDS='$(MACRO_GDS_fts_top)' \
	  openroad -no_init -threads $(BACKEND_CORES) -exit flow/finish.tcl > $(ECO2_BUILD)/final.log 2>&1 \
	  || { tail -n 30 $(ECO2_BUILD)/final.log; exit 1; }

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final.spef: $(ECO2_BUILD)/final.odb ;

# both levels of the release side by side, as the hand-off views take them, with the netlist
# of the patched RTL that equivalence takes
ECO2_RELEASE := build/release_eco2
eco2-release: fts_top-eco2 eco2-synth
	@mkdir -p $(ECO2_RELEASE)
	@ln -sfn ../fts_slice $(ECO2_RELEASE)/fts_slice
	@ln -sfn ../$(notdir $(ECO2_BUILD)) $(ECO2_RELEASE)/fts_top

# the clock-gate check of the stage, seen to fail: a clock gate put ahead of the chosen leaf
# in a scratch run must stop the stage with its message
eco2-gate-check: $(ECO2_START)/final.odb
	@rm -rf build/fts_top_eco2_gated
	@if $(call eco2_stage,build/fts_top_eco2_gated,gated_leaf); then \
	  echo "the stage passed with a gated leaf"; exit 1; fi
	@grep -m 1 "gated:" build/fts_top_eco2_gated/9_eco2.log || { echo "the stage failed, but not at the gate check"; \
	  tail -n 20 build/fts_top_eco2_gated/9_eco2.log; exit 1; }
