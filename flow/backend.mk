BACKEND_CORES := 12
BACKEND_SCRIPTS := flow/load.tcl flow/stage_report.tcl flow/%/settings.tcl flow/%/settings_backend.tcl

# clock tree input, the scan-stitched database
CTS_INPUT_fts_slice ?= build/fts_slice/6_stitch.odb
CTS_INPUT_fts_top ?= build/fts_top/6_stitch.odb

# the top's GDS takes in the slice's
MACRO_GDS_fts_top := build/fts_slice/final.gds

BACKEND_TARGETS := $(foreach level,fts_slice fts_top,$(foreach stage,cts route final,$(level)-$(stage)))
.PHONY: layout $(BACKEND_TARGETS)
.PRECIOUS: $(foreach stage,7_cts 8_route final,build/%/$(stage).hash) build/%/7_cts.odb build/%/8_route.odb

$(foreach level,fts_slice fts_top,$(eval $(level)-cts: build/$(level)/7_cts.odb))
$(foreach level,fts_slice fts_top,$(eval $(level)-route: build/$(level)/8_route.odb))
$(foreach level,fts_slice fts_top,$(eval $(level)-final: build/$(level)/final.odb))
fts_slice-final: $(SLICE_VIEWS) build/fts_slice/fts_slice_TT.lib

layout: fts_slice-final fts_top-final

# clock tree
build/%/7_cts.hash: $$(CTS_INPUT_$$*) $$(VIEWS_$$*) $(BACKEND_SCRIPTS) flow/cts.tcl $$(wildcard flow/$$*/cts_edits.tcl) \
    $$(SDC_$$*) FORCE
	$(call stamp,$(CTS_INPUT_$*))

build/%/7_cts.odb: private NUM_CORES := $(BACKEND_CORES)
build/%/7_cts.odb: build/%/7_cts.hash
	$(call openroad,$*,$(CTS_INPUT_$*),flow/cts.tcl,7_cts)

# global and detailed route
build/%/8_route.hash: build/%/7_cts.odb $$(VIEWS_$$*) $(BACKEND_SCRIPTS) flow/route.tcl $$(wildcard flow/$$*/route_edits.tcl) \
    $$(SDC_$$*) FORCE
	$(call stamp,)

build/%/8_route.odb: private NUM_CORES := $(BACKEND_CORES)
build/%/8_route.odb: build/%/8_route.hash
	$(call openroad,$*,build/$*/7_cts.odb,flow/route.tcl,8_route)

# scripted ECO on the routed top: threshold-voltage swaps, which leave the routing as it is
.PRECIOUS: build/fts_top/9_swap.hash build/fts_top/9_swap.odb
build/fts_top/9_swap.hash: build/fts_top/8_route.odb $(VIEWS_fts_top) $(subst %,fts_top,$(BACKEND_SCRIPTS)) \
    flow/extract.tcl flow/fts_top/swap.tcl $(SDC_fts_top) FORCE
	$(call stamp,)

build/fts_top/9_swap.odb: private NUM_CORES := $(BACKEND_CORES)
build/fts_top/9_swap.odb: build/fts_top/9_swap.hash
	$(call openroad,fts_top,build/fts_top/8_route.odb,flow/extract.tcl,9_swap_extract,SPEF_OUT=build/fts_top/9_swap_input.spef)
	$(call openroad,fts_top,build/fts_top/8_route.odb,flow/fts_top/swap.tcl,9_swap)

# fill, netlist, DEF, GDS and parasitics
FINAL_INPUT_fts_slice := build/fts_slice/8_route.odb
FINAL_INPUT_fts_top := build/fts_top/9_swap.odb

build/%/final.hash: $$(FINAL_INPUT_$$*) $$(VIEWS_$$*) $(BACKEND_SCRIPTS) flow/finish.tcl $$(SDC_$$*) $$(MACRO_GDS_$$*) FORCE
	$(call stamp,)

build/%/final.odb: private NUM_CORES := $(BACKEND_CORES)
build/%/final.odb: build/%/final.hash
	$(call openroad,$*,$(FINAL_INPUT_$*),flow/finish.tcl,final,MACRO_GDS='$(MACRO_GDS_$*)')

build/%/final.def build/%/final.gds build/%/final.v build/%/final.spef: build/%/final.odb ;

# slice views from the final database
# These replace the placement-time views of flow.mk, so the top is built against the routed
# slice. SLICE_VIEWS_FROM=place keeps the placement-time ones, for a quick run of the top.
ifeq ($(SLICE_VIEWS_FROM),final)
build/fts_slice/abstract.hash: build/fts_slice/final.odb build/fts_slice/final.spef flow/load.tcl flow/abstract.tcl $(VIEW_SDC) FORCE
	$(call stamp,)

build/fts_slice/fts_slice.lef: private NUM_CORES := $(BACKEND_CORES)
build/fts_slice/fts_slice.lef: build/fts_slice/abstract.hash
	$(call openroad,fts_slice,build/fts_slice/final.odb,flow/abstract.tcl,abstract_lef,VIEW=lef)

# Each timing view is written in a session with its corner alone, from an SDC without a
# driving cell, since the model would count the clock port's driver into every arc.
$(foreach corner,SS TT FF,build/fts_slice/fts_slice_$(corner).lib): private NUM_CORES := $(BACKEND_CORES)
$(foreach corner,SS TT FF,build/fts_slice/fts_slice_$(corner).lib): build/fts_slice/fts_slice_%.lib: build/fts_slice/abstract.hash
	$(call openroad,fts_slice,build/fts_slice/final.odb,flow/abstract.tcl,abstract_$*,VIEW=timing CORNERS=$* FLOW_SDC=$(VIEW_SDC))
endif

# layout pictures of the final databases, for runs/
.PHONY: pictures
pictures: $(foreach level,fts_slice fts_top,build/$(level)/final.png)

build/%/final.png: build/%/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen INPUT_DB=$< PICTURE=$@ openroad -no_init -threads 2 -exit flow/picture.tcl \
	  > build/$*/picture.log 2>&1 || { tail -n 20 build/$*/picture.log; exit 1; }
