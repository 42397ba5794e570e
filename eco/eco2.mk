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
