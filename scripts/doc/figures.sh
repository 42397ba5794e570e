#!/bin/bash
# make doc-figures: the figures of the test and integration documents, from the final views of one build folder
set -uo pipefail
check=doc-figures
from=${DOC_FIGURES_FROM:-build}
out=${DOC_FIGURES_DIR:-build/doc_figures}
CHECKS_DIR=$out
source scripts/sim/common.sh
logs=$out/logs
rm -rf $logs $out/*.txt
mkdir -p $logs
started=$SECONDS

# tools and inputs
for tool in openroad verilator yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${DONT_USE_CELLS:-}" ] || fail "DONT_USE_CELLS is not set, run through make doc-figures"
slice=$from/fts_slice
top=$from/fts_top
for file in $slice/final.v $slice/final.def $slice/final.odb $slice/final.spef $slice/fts_slice_SS.lib \
            $slice/fts_slice_FF.lib $top/final.v $top/final.def $top/final.odb $top/final.spef; do
  [ -f $file ] || fail "$file is missing"
done
echo "source: $from"

# gate-level bench of the TAP and of an MBIST run, rebuilt only when an input changes
simulate() {
  local dir=$out/verilator
  local sources="model/fakeregfile_fault_pkg.sv model/fakeregfile_128x64.sv model/fakeregfile_32x46.sv rtl/fts_pkg.sv"
  local key
  local status
  mkdir -p $dir
  key=$(digest $top/final.v $slice/final.v $sources scripts/doc/tap_mbist_tb.sv scripts/sim/cells.sh)
  if [ -x $dir/obj/sim ] && [ "$(cat $dir/key 2>/dev/null)" = "$key" ]; then
    echo "verilator build is up to date"
  else
    rm -rf $dir/obj $dir/key
    scripts/sim/cells.sh verilator $dir/cells.v || { echo "cell models could not be written"; return 1; }
    echo "verilator build of $top/final.v and $slice/final.v"
    limited ${DOC_FIGURES_BUILD_SECONDS:-1800} verilator --binary --timing -j 1 -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
      --top-module tap_mbist_tb --Mdir $dir/obj -o sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      $dir/cells.v $sources $slice/final.v $top/final.v scripts/doc/tap_mbist_tb.sv > $logs/verilator.log 2>&1
    status=$?
    grep -E "^%Error" $logs/verilator.log | head -n 10
    [ $status -eq 124 ] || [ $status -eq 152 ] \
      && { echo "verilator build $(limit_note $status ${DOC_FIGURES_BUILD_SECONDS:-1800})"; return 1; }
    [ $status -eq 0 ] && [ -x $dir/obj/sim ] || { echo "verilator build failed (exit $status)"; return 1; }
    echo $key > $dir/key
  fi
  limited ${DOC_FIGURES_SIM_SECONDS:-600} $dir/obj/sim > $logs/tap_mbist.log 2>&1
  status=$?
  [ $status -eq 124 ] || [ $status -eq 152 ] && { echo "simulation $(limit_note $status ${DOC_FIGURES_SIM_SECONDS:-600})"; return 1; }
  grep -q "^RESULT PASS" $logs/tap_mbist.log || { grep -m 5 "^ERROR" $logs/tap_mbist.log; echo "simulation failed (exit $status)"; return 1; }
}

# The bench runs beside the timing sessions, each on one thread, so that the run takes two.
# The bench is started in a process group of its own, to be ended with the script.
set -m
simulate > $logs/simulation.log 2>&1 &
bench=$!
set +m
trap 'kill -- -$bench 2>/dev/null' EXIT

# openroad on a final database, one session at a time
misses=""
session() {
  local name=$1
  local level=$2
  local script=$3
  shift 3
  echo "timing session $name"
  # limited is a shell function, which env cannot start, so the settings are exported in a subshell
  ( export QT_QPA_PLATFORM=offscreen DESIGN=$level BUILD=$logs FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      INPUT_DB=$from/$level/final.odb SPEF=$from/$level/final.spef SLICE_DIR=$slice FLOW_SDC=/dev/null \
      DONT_USE_CELLS="$DONT_USE_CELLS" "$@"
    limited ${DOC_FIGURES_SECONDS:-900} openroad -no_init -threads 1 -exit $script ) > $logs/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    misses="$misses, $name ended with $(limit_note $status ${DOC_FIGURES_SECONDS:-900}) ($(grep -m 1 -E '^(\[ERROR|Error)' $logs/$name.log | cut -c1-200))"
  fi
}

session func_SS fts_top scripts/doc/top_timing.tcl CORNERS=SS MODE=func
session func_FF fts_top scripts/doc/top_timing.tcl CORNERS=FF MODE=func
session shift_SS fts_top scripts/doc/top_timing.tcl CORNERS=SS MODE=shift
for level in fts_slice fts_top; do
  macro_libs="$slice/fts_slice_SS.lib"
  [ $level = fts_slice ] && macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
  session targets_$level $level scripts/sim/targets.tcl TARGETS_LEVEL=$level TARGETS_DB=$from/$level/final.odb \
    TARGETS_FINAL=1 TARGETS_SDC=constraints/$level/func.sdc TARGETS_MACRO_LIBS="$macro_libs" TARGETS_SPEF=$from/$level/final.spef
done

# die, pins and placement
python3 scripts/doc/pins.py $top/final.def --slice-def $slice/final.def > $out/pins_fts_top.txt 2> $logs/pins.log \
  || misses="$misses, $(cat $logs/pins.log)"
python3 scripts/doc/pins.py $slice/final.def > $out/pins_fts_slice.txt 2>> $logs/pins.log \
  || misses="$misses, $(tail -n 1 $logs/pins.log)"

echo "waiting for the bench"
wait $bench
bench_status=$?
cat $logs/simulation.log
[ $bench_status -eq 0 ] || misses="$misses, the TAP and MBIST bench failed, see $logs/simulation.log"

# worst port slack by group, one table a session
groups="enq_in enq_out crd_in crd_out cmd_in cmd_out ahb_in ahb_out scan_in scan_out jtag_in jtag_out fabric_rst_n trst_n"
for name in func_SS func_FF shift_SS; do
  awk -v groups="$groups" -v title="fts_top ports, ${name%_*} mode, ${name#*_}, from $from" '
    $1 == "PORT" { line[$2] = $0; seen[$2]++ }
    END {
      split(groups, names, " ")
      print title
      printf "%-13s %5s %12s  %-60s %12s  %s\n", "group", "ports", "setup (ps)", "worst setup endpoint", "hold (ps)", "worst hold endpoint"
      for (position = 1; position in names; position++) {
        group = names[position]
        if (seen[group] != 1) { missing = missing " " group; continue }
        split(line[group], field, " ")
        printf "%-13s %5d %12s  %-60s %12s  %s\n", group, field[3], field[4], field[5], field[6], field[7]
      }
      if (missing != "") { print "no single PORT line for" missing > "/dev/stderr"; exit 1 }
    }
  ' $logs/$name.log > $out/ports_$name.txt 2>> $logs/tables.log || misses="$misses, ports_$name: $(tail -n 1 $logs/tables.log)"
done

# clock arrival at the slices' pins
awk -v source=$from '
  $1 == "SLICE" { rows[++count] = sprintf("%-10s %10.1f %10.1f", $2, $3, $4); late[count] = $4 }
  END {
    if (count != 8) { print "found " count " SLICE lines, not 8" > "/dev/stderr"; exit 1 }
    print "fabric_clk arrival at the slices'"'"' pins, func mode, SS, from " source
    printf "%-10s %10s %10s\n", "instance", "early (ps)", "late (ps)"
    low = late[1]; high = late[1]
    for (row = 1; row <= count; row++) {
      print rows[row]
      low = late[row] < low ? late[row] : low
      high = late[row] > high ? late[row] : high
    }
    printf "late arrivals spread over %.1f ps\n", high - low
  }
' $logs/func_SS.log > $out/slice_clock.txt 2>> $logs/tables.log || misses="$misses, slice_clock: $(tail -n 1 $logs/tables.log)"

# targets, with the rows that a report could not give counted as misses
{
  echo "make targets rows on the final databases and parasitics of $from"
  for level in fts_slice fts_top; do
    grep "^ROW " $logs/targets_$level.log | sed "s/^ROW /$level|/"
    grep "^clock pin " $logs/targets_$level.log | sed "s/^/$level|/"
  done | awk -F'|' 'NF == 5 { printf "%-10s %-22s %-80s %-22s %s\n", $1, $2, $3, $4, $5; next } { printf "%-10s %s\n", $1, $2 }'
} > $out/targets.txt
for level in fts_slice fts_top; do
  grep -q "^ROW " $logs/targets_$level.log || misses="$misses, no targets rows for $level"
done
grep -q "not read from" $out/targets.txt && misses="$misses, $(grep -m 1 'not read from' $out/targets.txt | tr -s ' ')"

# TAP registers and MBIST run time
if [ $bench_status -eq 0 ]; then
  awk -v source=$from '
    $1 == "register" { rows[++count] = sprintf("%-13s %-6s %6d  %s", $2, $3, $5, $7) }
    END {
      if (count != 9) { print "found " count " register lines, not 9" > "/dev/stderr"; exit 1 }
      print "TAP registers, gate-level bench on the final netlists of " source
      printf "%-13s %-6s %6s  %s\n", "register", "code", "length", "capture"
      for (row = 1; row <= count; row++) print rows[row]
    }
  ' $logs/tap_mbist.log > $out/tap_registers.txt 2>> $logs/tables.log || misses="$misses, tap_registers: $(tail -n 1 $logs/tables.log)"
  awk -v source=$from '
    $1 == "event" { rows[++count] = sprintf("%-16s %18s %11s", $2, $4, $6) }
    /^operations at slice 0:/ || /^BUSY first read 0/ || /^status:/ { notes[++note_count] = $0 }
    END {
      if (count != 5) { print "found " count " event lines, not 5" > "/dev/stderr"; exit 1 }
      print "MBIST run time from the tck edge that sets START, gate-level bench on the final netlists of " source
      printf "%-16s %18s %11s\n", "event", "fabric_clk cycles", "tck cycles"
      for (row = 1; row <= count; row++) print rows[row]
      for (row = 1; row <= note_count; row++) print notes[row]
    }
  ' $logs/tap_mbist.log > $out/mbist_run_time.txt 2>> $logs/tables.log || misses="$misses, mbist_run_time: $(tail -n 1 $logs/tables.log)"
fi

for table in $out/*.txt; do
  echo
  cat $table
done
echo
echo "tables in $out, logs in $logs, $((SECONDS - started)) s"
[ -z "$misses" ] && pass
fail "${misses#, }"
