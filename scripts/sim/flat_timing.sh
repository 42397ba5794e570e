#!/bin/bash
# make flat-timing: setup and hold across both levels in OpenSTA, every mode at SS and FF
set -uo pipefail
check=flat-timing
source scripts/sim/common.sh
work=$checks/flat
table=$checks/flat_timing.txt
sdc_dir=${CHECK_SDC_DIR:-constraints/fts_top}
modes=${FLAT_MODES:-func shift capture mbist}
corners="SS FF"
rm -rf $work $table
mkdir -p $work

# A level's netlist and parasitics come as a pair, from sign-off's export of the layout if it
# has one, else from the flow, so that the net names of the two agree. The top's sign-off
# folder is TOP_SIGNOFF, build/signoff/fts_top unless named.
signoff_dir() {
  if [ $1 = fts_top ]; then
    echo ${TOP_SIGNOFF:-build/signoff/fts_top}
  else
    echo build/signoff/$1
  fi
}

netlist_of() {
  local level=$1
  local exported=$(signoff_dir $level)
  if [ -f $exported/layout/final.v ]; then
    echo $exported/layout/final.v
  else
    final_netlist $level
  fi
}

spef_of() {
  local level=$1
  local corner=$2
  local found
  local exported=$(signoff_dir $level)
  if [ -f $exported/layout/final.v ]; then
    found=$(ls $exported/parasitics/$corner.spef 2>/dev/null)
  else
    # the flow's final extraction; ASAP7 has one set of extraction rules, so it serves both
    # corners. The top's build folder also holds the swap stage's input extraction, which a
    # pattern would find too.
    found=$(ls $(level_dir $level)/final.spef 2>/dev/null)
  fi
  [ $(echo "$found" | grep -c .) -eq 1 ] || return 1
  echo $found
}

top=${CHECK_TOP_NETLIST:-$(netlist_of fts_top)} || fail "no final netlist of fts_top"
slice=${CHECK_SLICE_NETLIST:-$(netlist_of fts_slice)} || fail "no final netlist of fts_slice"
for file in $top $slice; do
  [ -f $file ] || fail "$file is missing"
done
echo "top netlist: $top"
echo "slice netlist: $slice"

# one session for each mode and corner, four at a time
all=$work/sessions
jobs=$work/jobs
: > $all
: > $jobs
for corner in $corners; do
  top_spef=${CHECK_TOP_SPEF:-$(spef_of fts_top $corner)} || fail "no single SPEF of fts_top for $corner"
  slice_spef=${CHECK_SLICE_SPEF:-$(spef_of fts_slice $corner)} || fail "no single SPEF of fts_slice for $corner"
  top_spef=${top_spef//CORNER/$corner}
  slice_spef=${slice_spef//CORNER/$corner}
  for file in $top_spef $slice_spef; do
    [ -f $file ] || fail "$file is missing"
  done
  echo "$corner parasitics: $top_spef, $slice_spef for each slice"
  for mode in $modes; do
    [ -f $sdc_dir/$mode.sdc ] || fail "$sdc_dir/$mode.sdc is missing"
    echo "$mode $corner $top_spef $slice_spef" >> $all
  done
done

# A mode whose SDC differs from an earlier one's in comments alone is timed once.
declare -A timed_as
declare -A first_of
for mode in $modes; do
  constraints=$(grep -v -E '^\s*(#|$)' $sdc_dir/$mode.sdc | md5sum | cut -d' ' -f1)
  timed_as[$mode]=${first_of[$constraints]:-$mode}
  first_of[$constraints]=${timed_as[$mode]}
done
while read mode corner rest; do
  [ ${timed_as[$mode]} = $mode ] && echo "$mode $corner $rest" >> $jobs
done < $all

run_session() {
  local mode=$1
  local corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc_dir/$mode.sdc FLAT_TOP_NETLIST=$top FLAT_SLICE_NETLIST=$slice \
    FLAT_TOP_SPEF=$3 FLAT_SLICE_SPEF=$4 \
    limited ${FLAT_SECONDS:-540} sta -threads 1 -no_init -no_splash -exit scripts/sim/flat_timing.tcl > $work/${mode}_$corner.log 2>&1
  echo "$mode $corner exit $?" >> $work/status
}
export -f run_session
export sdc_dir top slice work
xargs -P ${FLAT_JOBS:-4} -L 1 bash -c 'run_session "$@"' _ < $jobs

# table
misses=""
{
  printf "%-8s %-6s %12s %12s %12s\n" mode corner "setup (ps)" "hold (ps)" unannotated
  while read mode corner rest; do
    timed=${timed_as[$mode]}
    log=$work/${timed}_$corner.log
    result=$(grep "^RESULT $timed $corner " $log 2>/dev/null)
    if [ -z "$result" ]; then
      printf "%-8s %-6s %12s %12s %12s\n" $mode $corner "no result" "" ""
      reason=$(grep -m1 -E '^Error' $log | cut -c1-240)
      status=$(awk -v m=$timed -v c=$corner '$1 == m && $2 == c { print $4 }' $work/status)
      [ "$status" = 124 ] || [ "$status" = 152 ] && reason=$(limit_note $status ${FLAT_SECONDS:-540})
      misses="$misses, $mode $corner did not finish (${reason:-no result line})"
      continue
    fi
    read -r _ _ _ _ setup _ hold _ unannotated <<< "$result"
    note=""
    [ $timed != $mode ] && note="  same constraints as $timed"
    printf "%-8s %-6s %12s %12s %12s%s\n" $mode $corner $setup $hold $unannotated "$note"
    awk -v slack=$setup 'BEGIN { exit !(slack < 0) }' && misses="$misses, setup $setup ps in $mode $corner"
    awk -v slack=$hold 'BEGIN { exit !(slack < 0) }' && misses="$misses, hold $hold ps in $mode $corner"
  done < $all
} > $table
echo "unannotated: input ports that drive nothing, listed in each log" >> $table
cat $table
echo "paths: $work/MODE_CORNER.log"

[ -z "$misses" ] && pass
fail "${misses#, }"
