#!/bin/bash
# full rebuild to GDS and every check on it; each step runs even when an earlier one failed
cd "$(dirname "$0")/.."
logs=build/signoff/steps
mkdir -p $logs
source scripts/steps.sh

# layout
# make runs one stage at a time, so that each tool keeps to the threads the flow gives it.
step layout make -j 1 layout

# sign-off, ahead of flat-timing, which takes the netlists and parasitics it exports
step slice_signoff signoff run signoff/fts_slice.toml --out build/signoff/fts_slice -j 8
step top_signoff signoff run signoff/fts_top.toml --out build/signoff/fts_top -j 8

# project checks
for check in xcheck mbist-sim scan-sim flat-timing; do
  step $check make -j 1 $check
done
step targets env TARGETS_TOP_SPEF=build/fts_top/final.spef TARGETS_SLICE_SPEF=build/fts_slice/final.spef \
  make -j 1 targets
step slice_chains make -j 1 check-chains CHAIN_LEVEL=fts_slice
step top_chains make -j 1 check-chains CHAIN_LEVEL=fts_top
step floorplan make -j 1 check-floorplan

summary signoff
