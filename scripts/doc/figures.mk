# figures of the test and integration documents, from the final views of one build folder
DOC_FIGURES_FROM ?= build
DOC_FIGURES_DIR ?= build/doc_figures

.PHONY: doc-figures
doc-figures:
	@DOC_FIGURES_FROM=$(DOC_FIGURES_FROM) DOC_FIGURES_DIR=$(DOC_FIGURES_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_HOME=$(FLOW_HOME) bash scripts/doc/figures.sh
