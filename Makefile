SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := fts_slice fts_top

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include flow/views.mk
include model/model.mk
include scripts/checks.mk
include scripts/doc/figures.mk

.PHONY: help lint bench check signoff chain-files

help:
	@echo "make lint | bench | check | model | signoff | chain-files, and the flow targets of flow/flow.mk"

# elaboration at every sizing
lint:
	bash scripts/lint.sh

# the benches on RTL, judged by the sign-off command
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

# the checks of every landing
check:
	bash scripts/check.sh

# every level rebuilt to GDS, then sign-off and the project's checks
signoff:
	bash scripts/signoff.sh

# chain files of both levels from their final netlists
CHAIN_SOURCE ?= build
CHAIN_TOP ?= $(CHAIN_SOURCE)/fts_top
CHAIN_DIR ?= build/chains
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

chain-files:
	python3 scripts/chain_file.py fts_slice --netlist $(CHAIN_SOURCE)/fts_slice/final.v \
	  --report $(CHAIN_SOURCE)/fts_slice/scan_chains.txt --lef $(CELL_LEFS) --out $(CHAIN_DIR)/fts_slice
	python3 scripts/chain_file.py fts_top --netlist $(CHAIN_TOP)/final.v \
	  --report $(CHAIN_TOP)/scan_chains.txt --slice-netlist $(CHAIN_SOURCE)/fts_slice/final.v \
	  --slice-report $(CHAIN_SOURCE)/fts_slice/scan_chains.txt --lef $(CELL_LEFS) --out $(CHAIN_DIR)/fts_top
