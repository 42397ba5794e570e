#!/bin/bash
# make scan-sim: shift through every top chain of the final netlists and time its arrival
set -uo pipefail
check=scan-sim
source scripts/sim/common.sh
work=$checks/scan
mkdir -p $work

# netlists and chain reports
top=${CHECK_TOP_NETLIST:-$(final_netlist fts_top)} || fail "no final netlist of fts_top"
slice=${CHECK_SLICE_NETLIST:-$(final_netlist fts_slice)} || fail "no final netlist of fts_slice"
top_chains=${CHECK_TOP_CHAINS:-$(level_dir fts_top)/scan_chains.txt}
slice_chains=${CHECK_SLICE_CHAINS:-build/fts_slice/scan_chains.txt}
for file in $top $slice $top_chains $slice_chains; do
  [ -f $file ] || fail "$file is missing"
done
echo "top netlist: $top"
echo "slice netlist: $slice"

top_lengths=($(chain_lengths $top_chains)) || fail "$top_chains does not give 8 chains as 'chain K length N'"
slice_lengths=($(chain_lengths $slice_chains)) || fail "$slice_chains does not give 8 chains as 'chain K length N'"
slices=$(grep -cE "^ *fts_slice +[^ ]+ *\(" $top)
[ "$slices" -eq 8 ] || fail "the top netlist holds $slices slices, not 8"

# top chain k passes the top's segment k and then chain k of every slice, and the top's
# report lists the whole chain, the slices' flops under their instance names
own_lengths=($(awk '/^chain /{chain = $2; own[chain] = 0; next} $1 !~ /^u_slice[0-9]+\//{own[chain]++} END{for (k = 0; k < 8; k++) print own[k] + 0}' $top_chains))
plusargs=""
for chain in 0 1 2 3 4 5 6 7; do
  length=${top_lengths[chain]}
  [ $length -eq $((own_lengths[chain] + slices * slice_lengths[chain])) ] \
    || fail "chain $chain lists $length flops, not the top's ${own_lengths[chain]} and $slices x ${slice_lengths[chain]} of the slices"
  echo "chain $chain: top ${own_lengths[chain]} + $slices x slice ${slice_lengths[chain]} = $length flops"
  plusargs="$plusargs +length$chain=$length"
done

verilator_build $top $slice || fail "the testbench could not be built, see $checks/verilator/build.log"

limited ${SCAN_SECONDS:-300} $checks/verilator/obj/sim +test=scan $plusargs > $work/sim.log 2>&1
status=$?
grep -E "^(ERROR|chain|RESULT)" $work/sim.log | head -n 40
[ $status -eq 124 ] || [ $status -eq 152 ] && fail "simulation $(limit_note $status ${SCAN_SECONDS:-300})"
grep -q "^RESULT PASS" $work/sim.log && pass
grep -q "^RESULT FAIL" $work/sim.log || fail "simulation ended without a result (exit $status), see $work/sim.log"
fail "$(grep -c '^ERROR' $work/sim.log) of 8 chains wrong, see $work/sim.log"
