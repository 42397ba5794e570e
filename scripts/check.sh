#!/bin/bash
# the checks that run on every landing; each step runs even when an earlier one failed
# Three lanes run side by side within 15 cores: the top's bench with mutants at 6 threads,
# the slice's layout through placement and the top's synthesis at 6, and at 3 the released
# top's configuration, lint, the slice's bench, then the checks on the slice's placement.
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p $logs
rm -f $logs/*.status
source scripts/steps.sh

started=$(date +%s)
lane top_function "signoff run signoff/fts_top.toml --only lock,design,bench,mutants,coverage --out build/ci/fts_top -j 6"
lane slice_place "make fts_slice-place SLICE_VIEWS_FROM=place" \
  top_synth "make fts_top-synth SLICE_VIEWS_FROM=place" \
  top_early "signoff run signoff/fts_top.toml --early build/fts_top/synth.v --out build/ci/fts_top.early -j 4"
lane eco_config "signoff validate signoff/fts_top_eco1.toml" \
  lint "bash scripts/lint.sh" \
  slice_function "signoff run signoff/fts_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/fts_slice -j 3" \
  after slice_place \
  floorplan "make check-floorplan NUM_CORES=3" \
  slice_early "signoff run signoff/fts_slice.toml --early build/fts_slice/5_place.odb --out build/ci/fts_slice.early -j 3" \
  slice_modes "make fts_slice-modes NUM_CORES=3"
collect top_function slice_place top_synth top_early eco_config lint slice_function floorplan slice_early slice_modes
echo "check took $(( $(date +%s) - started )) s"

summary check
