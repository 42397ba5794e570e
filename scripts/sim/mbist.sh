#!/bin/bash
# make mbist-sim: MBIST of all 48 macros on the final netlists, driven and read through the TAP
set -uo pipefail
check=mbist-sim
source scripts/sim/common.sh
work=$checks/mbist
mkdir -p $work

# netlists
top=${CHECK_TOP_NETLIST:-$(final_netlist fts_top)} || fail "no final netlist of fts_top"
slice=${CHECK_SLICE_NETLIST:-$(final_netlist fts_slice)} || fail "no final netlist of fts_slice"
for file in $top $slice; do
  [ -f $file ] || fail "$file is missing"
done
echo "top netlist: $top"
echo "slice netlist: $slice"

verilator_build $top $slice || fail "the testbench could not be built, see $checks/verilator/build.log"

# a clean run, and one with a stuck bit planted in one macro
fault=${MBIST_FAULT:-17}
timeout ${MBIST_SECONDS:-300} $checks/verilator/obj/sim +test=mbist ${MBIST_PLUSARGS:-} > $work/clean.log 2>&1 &
clean=$!
timeout ${MBIST_SECONDS:-300} $checks/verilator/obj/sim +test=mbist +mbist_fault=$fault +expect_failures=1 > $work/fault.log 2>&1 &
faulty=$!
wait $clean
clean_status=$?
wait $faulty
fault_status=$?

verdicts=""
for run in clean fault; do
  echo "$run run:"
  grep -E "^(ERROR|status|FAIL bit|[0-9]+ FAIL bits|fault planted|RESULT)" $work/$run.log | sed 's/^/  /'
  if ! grep -q "^RESULT PASS" $work/$run.log; then
    if grep -q "^RESULT FAIL" $work/$run.log; then
      verdicts="$verdicts, $run run: $(grep -m1 '^ERROR' $work/$run.log | sed 's/^ERROR at *[0-9.]* ns: //')"
    else
      verdicts="$verdicts, $run run ended without a result"
    fi
  fi
done
[ $clean_status -eq 124 ] && fail "the clean run timed out"
[ $fault_status -eq 124 ] && fail "the run with +mbist_fault=$fault timed out"
[ -z "$verdicts" ] && pass
fail "${verdicts#, }"
