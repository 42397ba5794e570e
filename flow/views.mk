# hand-off views of both levels from their final databases
# The databases are taken as they stand in VIEWS_FROM. They are named by absolute path, so that
# no rule of backend.mk matches them and remakes a layout on the way.
VIEWS_FROM ?= build
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture mbist

VIEW_SOURCE = $(abspath $(VIEWS_FROM))
VIEW_SDC_fts_slice := $(VIEW_SDC)
VIEW_SDC_fts_top := constraints/fts_top/abstract.sdc

# the top is modelled with the slice's views of the same folder
VIEW_MACROS_fts_top = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fts_slice_$(corner).lib)

# level and corner or mode of a name such as fts_top_SS
view_level = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
view_kind = $(lastword $(subst _, ,$(1)))

VIEW_GDS := $(LEVELS:%=$(VIEWS_DIR)/%.gds)
VIEW_LEFS := $(LEVELS:%=$(VIEWS_DIR)/%.lef)
VIEW_NETLISTS := $(LEVELS:%=$(VIEWS_DIR)/%.v)
VIEW_LIBS := $(foreach level,$(LEVELS),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(level)_%.lib))
VIEW_SPEFS := $(foreach level,$(LEVELS),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(level)_%.spef))
VIEW_MODE_SDCS := $(foreach level,$(LEVELS),$(VIEW_MODES:%=$(VIEWS_DIR)/$(level)_%.sdc))
VIEW_FILES := $(VIEW_GDS) $(VIEW_LEFS) $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_MODE_SDCS)

# openroad on a final database: $(call view_session,level,script,log,more variables)
define view_session
	@echo "$(1): $(3)"
	@mkdir -p $(VIEWS_DIR)/logs
	@QT_QPA_PLATFORM=offscreen DESIGN=$(1) BUILD=$(VIEWS_DIR) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(VIEW_SOURCE)/$(1)/final.odb SPEF=$(VIEW_SOURCE)/$(1)/final.spef SLICE_DIR=$(VIEWS_DIR) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(4) \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit $(2) > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS_DIR)/logs/$(3).log; exit 1; }
endef

.PHONY: views views-check

views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

# layout, netlist and parasitics as built
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
$(VIEW_GDS): $(VIEWS_DIR)/%.gds: $(VIEW_SOURCE)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NETLISTS): $(VIEWS_DIR)/%.v: $(VIEW_SOURCE)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SPEFS): $(VIEWS_DIR)/%.spef: $$(VIEW_SOURCE)/$$(call view_level,$$*)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# abstracts and timing models, by the script that makes the slice's views for the top
$(VIEW_LEFS): $(VIEWS_DIR)/%.lef: $(VIEW_SOURCE)/%/final.odb flow/load.tcl flow/abstract.tcl $$(VIEW_SDC_$$*) \
    $$(VIEW_MACROS_$$*)
	$(call view_session,$*,flow/abstract.tcl,$*_lef,VIEW=lef CORNERS=SS FLOW_SDC=$(VIEW_SDC_$*))

$(VIEW_LIBS): $(VIEWS_DIR)/%.lib: $$(VIEW_SOURCE)/$$(call view_level,$$*)/final.odb \
    $$(VIEW_SOURCE)/$$(call view_level,$$*)/final.spef flow/load.tcl flow/abstract.tcl \
    $$(VIEW_SDC_$$(call view_level,$$*)) $$(VIEW_MACROS_$$(call view_level,$$*))
	$(call view_session,$(call view_level,$*),flow/abstract.tcl,$*,VIEW=timing CORNERS=$(call view_kind,$*) \
	  FLOW_SDC=$(VIEW_SDC_$(call view_level,$*)))

# Each mode's SDC is written as the timer read it on the routed database, with the port budgets
# tied to the register that stood nearest the mean clock arrival at every corner. The session
# starts with no SDC, since the mode's own is read only after the parasitics.
$(VIEW_MODE_SDCS): $(VIEWS_DIR)/%.sdc: $$(VIEW_SOURCE)/$$(call view_level,$$*)/final.odb \
    $$(VIEW_SOURCE)/$$(call view_level,$$*)/final.spef flow/load.tcl flow/mode_sdc.tcl \
    $$(wildcard constraints/$$(call view_level,$$*)/*.sdc) $$(VIEW_MACROS_$$(call view_level,$$*))
	$(call view_session,$(call view_level,$*),flow/mode_sdc.tcl,$*,MODE=$(call view_kind,$*) \
	  CORNERS='$(VIEW_CORNERS)' FLOW_SDC=/dev/null)

# every view read back, level by level
views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; for level in $(LEVELS); do \
	  QT_QPA_PLATFORM=offscreen DESIGN=$$level VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	    CORNERS='$(VIEW_CORNERS)' MODES='$(VIEW_MODES)' \
	    openroad -no_init -threads $(VIEWS_THREADS) -exit flow/check_views.tcl > $(VIEWS_DIR)/logs/check_$$level.log 2>&1; \
	  grep -E "^(pass|MISS|view check|\[ERROR)" $(VIEWS_DIR)/logs/check_$$level.log; \
	  grep -q "^view check of $$level: all passed" $(VIEWS_DIR)/logs/check_$$level.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: failed, logs in $(VIEWS_DIR)/logs"; fi; \
	exit $$status

# pin order of both levels as built, with the top's south edge held to its groups
PIN_ORDER_FROM ?= $(VIEWS_FROM)
PIN_ORDER_TOP ?= $(PIN_ORDER_FROM)/fts_top
PIN_ORDER_DIR ?= build/pin_order

.PHONY: pin-order
pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	python3 scripts/pin_order.py $(PIN_ORDER_FROM)/fts_slice/final.def $(PIN_ORDER_DIR)/fts_slice_pins.csv
	python3 scripts/pin_order.py $(PIN_ORDER_TOP)/final.def $(PIN_ORDER_DIR)/fts_top_pins.csv \
	  --slice-def $(PIN_ORDER_FROM)/fts_slice/final.def
