#!/bin/bash
# eco/diagnose.sh DB SPEF OUT: the clock diagnosis of eco/diagnose.tcl at SS and FF in func mode,
# one corner a session, side by side; each log is OUT.CORNER.log
set -uo pipefail
cd "$(dirname "$0")/.."
db=$1 spef=$2 out=$3
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0
for corner in SS FF; do
  DIAG_DB=$db DIAG_SPEF=$spef DIAG_CORNER=$corner DIAG_MODE=func DIAG_SLICE_DIR=${SLICE_DIR:-build/fts_slice} \
    openroad -no_init -threads 2 -exit eco/diagnose.tcl > $out.$corner.log 2>&1 &
done
for job in $(jobs -p); do wait $job || status=1; done
for corner in SS FF; do
  grep -q "^DIAG done" $out.$corner.log || { echo "diagnosis at $corner did not finish, see $out.$corner.log"; status=1; }
done
exit $status
