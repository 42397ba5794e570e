#!/bin/bash
# eco/diagnose.sh DB SPEF OUT [TITLE]: the clock diagnosis of eco/diagnose.tcl at SS and FF in
# func mode, one corner a session, side by side; each log is OUT.CORNER.log. With a TITLE, the SS
# session also draws the walked clock paths in OUT.png.
set -uo pipefail
cd "$(dirname "$0")/.."
db=$1 spef=$2 out=$3 title=${4:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0
for corner in SS FF; do
  picture=()
  if [ -n "$title" ] && [ $corner = SS ]; then
    picture=(QT_QPA_PLATFORM=offscreen DIAG_PICTURE=$out.png "DIAG_PICTURE_TITLE=$title")
  fi
  env "${picture[@]}" DIAG_DB=$db DIAG_SPEF=$spef DIAG_CORNER=$corner DIAG_MODE=func DIAG_SLICE_DIR=${SLICE_DIR:-build/fts_slice} \
    openroad -no_init -threads 2 -exit eco/diagnose.tcl > $out.$corner.log 2>&1 &
done
for job in $(jobs -p); do wait $job || status=1; done
for corner in SS FF; do
  grep -q "^DIAG done" $out.$corner.log || { echo "diagnosis at $corner did not finish, see $out.$corner.log"; status=1; }
done
exit $status
