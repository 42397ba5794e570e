#!/bin/bash
# full rebuild to GDS and every check on it; each step runs even when an earlier one failed
# A stopped run resumes: make redoes only the stages whose inputs changed, and a sign-off run
# that passed is not repeated while its level's final files and the sources are unchanged.
cd "$(dirname "$0")/.."
logs=build/signoff/steps
mkdir -p $logs
source scripts/steps.sh

# threads: back-end stages take the 12 of flow/backend.mk, and the slice's sign-off 3 beside them
SLICE_SIGNOFF_CORES=3
TOP_SIGNOFF_CORES=12

# digest of what a level's sign-off judges: its final files and every tracked source but the records
inputs() {
  { md5sum build/$1/final.odb build/$1/final.gds build/$1/final.v build/$1/final.spef build/fts_slice/final.odb
    git ls-files -z -- . ':!doc' ':!runs' ':!README.md' | xargs -0 md5sum; } 2>&1 | md5sum | cut -d' ' -f1
}

signoff_level() {
  local level=$1 cores=$2 digest
  digest=$(inputs $level)
  if [ "$(cat $logs/$level.passed 2>/dev/null)" = "$digest" ]; then
    echo "$level: inputs unchanged since its sign-off run passed; not repeated"
    python3 -c "import json; print('verdict', json.load(open('build/signoff/$level/report.json'))['verdict'])"
    return 0
  fi
  rm -f $logs/$level.passed
  signoff run signoff/$level.toml --out build/signoff/$level -j $cores --record || return 1
  echo "$digest" > $logs/$level.passed
}

# slice layout and its views
step slice_layout make -j 1 fts_slice-final

# the top's layout beside the slice's sign-off
spawn top_layout make -j 1 fts_top-final
spawn slice_signoff signoff_level fts_slice $SLICE_SIGNOFF_CORES
collect top_layout slice_signoff

# the top's sign-off beside the project's simulations and checks
spawn top_signoff signoff_level fts_top $TOP_SIGNOFF_CORES
spawn project_checks bash -c '
  status=0
  for check in xcheck mbist-sim scan-sim; do
    echo "== $check"; make -j 1 $check || status=1
  done
  echo "== targets"
  TARGETS_TOP_SPEF=build/fts_top/final.spef TARGETS_SLICE_SPEF=build/fts_slice/final.spef make -j 1 targets || status=1
  echo "== chains"
  make -j 1 check-chains CHAIN_LEVEL=fts_slice || status=1
  make -j 1 check-chains CHAIN_LEVEL=fts_top || status=1
  echo "== floorplan"
  make -j 1 check-floorplan || status=1
  echo "== hand-off views, pin order and chain files"
  make -j 1 views || status=1
  make -j 1 pin-order || status=1
  make -j 1 chain-files || status=1
  exit $status'
collect top_signoff project_checks

# flat timing takes the netlists and parasitics that the sign-off runs export
step flat_timing make -j 1 flat-timing

summary signoff
