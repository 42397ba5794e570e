#!/bin/bash
# lint and elaborate both levels at every accepted slice size
set -euo pipefail
cd "$(dirname "$0")/.."

# a design file may name another copy of the sources, such as an ECO's patched RTL
design=${1:-design.json}
out=build/lint/$(basename "$design" .json)
mkdir -p "$out"
package=$(python3 -c 'import json, sys; print([f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/fts_pkg.sv")][0])' "$design")
rtl=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("/fts_pkg.sv")))' "$design")
root=$(dirname "$(dirname "$package")")
models="$root/model/fakeregfile_fault_pkg.sv $root/model/fakeregfile_128x64.sv $root/model/fakeregfile_32x46.sv $root/tb/cells/DLLx1_ASAP7_75t_R.sv"

for voqs in 768 1024 1280; do
  sed "s/parameter int SLICE_VOQS = [0-9]*;/parameter int SLICE_VOQS = $voqs;/" "$package" > "$out/fts_pkg_$voqs.sv"
  grep -q "SLICE_VOQS = $voqs;" "$out/fts_pkg_$voqs.sv"
  for top in fts_slice fts_top; do
    echo "lint $top at $voqs VOQs per slice"
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module "$top" scripts/lint.vlt \
      "$out/fts_pkg_$voqs.sv" $models $rtl
  done
done
echo "lint of $design passed at 768, 1024 and 1280 VOQs per slice"
