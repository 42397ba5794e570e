#!/bin/bash
# full rebuild to GDS, the swaps of the routed top, and every check; each step runs even when an
# earlier one failed
# A stopped run resumes: make redoes only the stages whose inputs changed, and a sign-off run
# that passed is not repeated while its level's final files, the database its ECO starts from
# and the sources are unchanged.
cd "$(dirname "$0")/.."
logs=build/signoff/steps
mkdir -p $logs
source scripts/steps.sh

# threads: back-end stages take the 12 of flow/backend.mk, and the slice's sign-off 3 beside them
SLICE_SIGNOFF_CORES=3
TOP_SIGNOFF_CORES=12

# The top is released after the clock and setup swaps of eco/eco.mk on its routed database.
# Sign-off, the project's checks and the hand-off views take their build folder and
# signoff/fts_top_eco1.toml.
TOP=build/fts_top_eco1
TOP_CONFIG=fts_top_eco1
RELEASE=build/release_eco1

# digest of what a configuration's sign-off judges: its level's final files, the database an ECO
# starts from, and every tracked source but the records
inputs() {
  local start
  start=$(python3 -c "import sys, tomllib; print(tomllib.load(open(sys.argv[1], 'rb')).get('frozen', {}).get('start', ''))" \
    signoff/$1.toml)
  { md5sum $2/final.odb $2/final.gds $2/final.v $2/final.spef build/fts_slice/final.odb $start
    git ls-files -z -- . ':!doc' ':!runs' ':!README.md' | xargs -0 md5sum; } 2>&1 | md5sum | cut -d' ' -f1
}

# signoff_level CONFIG BUILD_FOLDER CORES
signoff_level() {
  local config=$1 folder=$2 cores=$3 digest
  digest=$(inputs $config $folder)
  if [ "$(cat $logs/$config.passed 2>/dev/null)" = "$digest" ]; then
    echo "$config: inputs unchanged since its sign-off run passed; not repeated"
    python3 -c "import json; print('verdict', json.load(open('build/signoff/$config/report.json'))['verdict'])"
    return 0
  fi
  rm -f $logs/$config.passed
  signoff run signoff/$config.toml --out build/signoff/$config -j $cores --record || return 1
  echo "$digest" > $logs/$config.passed
}

# slice layout and its views
step slice_layout make -j 1 fts_slice-final

# the top's layout and its swaps beside the slice's sign-off
spawn top_layout bash -c "make -j 1 fts_top-final && make -j 1 eco1-release"
spawn slice_signoff signoff_level fts_slice build/fts_slice $SLICE_SIGNOFF_CORES
collect top_layout slice_signoff

# the top's sign-off beside the project's simulations and checks
spawn top_signoff signoff_level $TOP_CONFIG $TOP $TOP_SIGNOFF_CORES
spawn project_checks bash -c "
  status=0
  for check in xcheck mbist-sim scan-sim; do
    echo \"== \$check\"; make -j 1 \$check TOP_DIR=$TOP || status=1
  done
  echo '== chains'
  make -j 1 check-chains CHAIN_LEVEL=fts_slice || status=1
  make -j 1 check-top-chains TOP_DIR=$TOP || status=1
  echo '== floorplan'
  make -j 1 check-floorplan || status=1
  echo '== hand-off views, pin order and chain files'
  make -j 1 views VIEWS_FROM=$RELEASE || status=1
  make -j 1 pin-order PIN_ORDER_FROM=$RELEASE || status=1
  make -j 1 chain-files CHAIN_SOURCE=$RELEASE || status=1
  exit \$status"
collect top_signoff project_checks

# flat timing takes the netlists and parasitics that the sign-off runs export, and the targets
# script then reads its table
step flat_timing make -j 1 flat-timing TOP_DIR=$TOP TOP_SIGNOFF=build/signoff/$TOP_CONFIG
step targets make -j 1 targets TOP_DIR=$TOP TARGETS_FLAT=build/checks \
  TARGETS_TOP_SPEF=$TOP/final.spef TARGETS_SLICE_SPEF=build/fts_slice/final.spef

summary signoff
