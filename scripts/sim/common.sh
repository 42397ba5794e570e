# sourced by the check scripts, from the repository's root

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
checks=${CHECKS_DIR:-build/checks}
mkdir -p $checks

# the check's last line
pass() {
  echo "$check: PASS"
  exit 0
}

fail() {
  echo "$check: FAIL ($*)"
  exit 1
}

# Time limits
# Each tool that a check starts runs under a limit of processor time for each of its
# processes (a soft ulimit -t), which a busy machine uses up no sooner than an idle one, and
# under a wall-time limit of three times as many seconds, for a process that waits without
# computing. Each limit is in processor seconds and has a variable that raises it. A tool that
# either limit stops fails its check, and limit_note names the limit from the exit status.
limited() {
  local seconds=$1
  shift
  ( ulimit -S -t $seconds && exec timeout $((3 * seconds)) "$@" )
}
export -f limited

limit_note() {
  local status=$1
  local seconds=$2
  case $status in
    124) echo "stopped by its wall-time limit of $((3 * seconds)) s" ;;
    152) echo "stopped by its limit of $seconds s of processor time" ;;
    *) echo "exit $status" ;;
  esac
}

# A level's build folder: the top's is TOP_DIR, build/fts_top unless named (a clock ECO
# writes its own, such as build/fts_top_eco1).
level_dir() {
  if [ $1 = fts_top ]; then
    echo ${TOP_DIR:-build/fts_top}
  else
    echo build/$1
  fi
}

# A level's final netlist is the flow's final.v, else one written here from final.odb.
final_netlist() {
  local level=$1
  local dir=$(level_dir $level)
  local odb=$dir/final.odb
  local out=$checks/netlists/${level}_final.v
  if [ -f $dir/final.v ]; then
    echo $dir/final.v
  elif [ -f $odb ]; then
    if [ ! -f $out ] || [ $odb -nt $out ]; then
      mkdir -p $checks/netlists
      NETLIST_DB=$odb NETLIST_OUT=$out openroad -no_init -exit scripts/sim/write_netlist.tcl > $checks/netlists/$level.log 2>&1 \
        || { tail -n 5 $checks/netlists/$level.log >&2; return 1; }
    fi
    echo $out
  else
    return 1
  fi
}

synth_netlist() {
  local level=$1
  local file
  for file in build/$level/1_synth.v build/$level/synth.v; do
    if [ -f $file ]; then
      echo $file
      return 0
    fi
  done
  return 1
}

# the chain report: one line 'chain K length N' for each chain
chain_lengths() {
  local report=$1
  [ -f $report ] || return 1
  awk '
    /^chain / {
      if ((NF != 4 && !(NF == 6 && $5 == "parity")) || $3 != "length" || $2 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/) { bad = 1; exit }
      if ($2 in length_of) { bad = 1; exit }
      length_of[$2] = $4
      count++
    }
    END {
      if (bad || count != 8) exit 1
      for (chain = 0; chain < 8; chain++) {
        if (!(chain in length_of)) exit 1
        printf "%d ", length_of[chain]
      }
    }
  ' $report
}

# digest of the files and settings that a build depends on
digest() {
  { md5sum "$@"; echo "$FLOW_HOME"; } | md5sum | cut -d' ' -f1
}

# Verilator build of the gate-level testbench on both netlists, used by the MBIST and scan checks
# and rebuilt only when an input changes
verilator_build() {
  local top=$1
  local slice=$2
  local dir=$checks/verilator
  local sources="model/fakeregfile_fault_pkg.sv model/fakeregfile_128x64.sv model/fakeregfile_32x46.sv rtl/fts_pkg.sv"
  local key
  mkdir -p $dir
  exec 9> $dir.lock
  flock 9
  key=$(digest $top $slice $sources tests/fts_gate_tb.sv scripts/sim/cells.sh scripts/sim/common.sh)
  if [ -x $dir/obj/sim ] && [ "$(cat $dir/key 2>/dev/null)" = "$key" ]; then
    echo "verilator build of $top and $slice is up to date"
    return 0
  fi
  rm -rf $dir/obj $dir/key
  scripts/sim/cells.sh verilator $dir/cells.v || return 1

  # The C++ is compiled without optimization, because at this size the compiler takes
  # longer than the runs gain.
  echo "verilator build of $top and $slice"
  limited ${VERILATOR_SECONDS:-600} verilator --binary --timing -j 4 -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
    --top-module fts_gate_tb --Mdir $dir/obj -o sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $dir/cells.v $sources $slice $top tests/fts_gate_tb.sv > $dir/build.log 2>&1
  local status=$?
  grep -E "^%Error" $dir/build.log | head -n 10
  [ $status -eq 124 ] || [ $status -eq 152 ] \
    && { echo "verilator build $(limit_note $status ${VERILATOR_SECONDS:-600})"; return 1; }
  grep -m 1 -i "time limit exceeded" $dir/build.log \
    && { echo "verilator build: a compiler process was stopped by its limit of ${VERILATOR_SECONDS:-600} s of processor time"; return 1; }
  [ $status -eq 0 ] && [ -x $dir/obj/sim ] || { tail -n 5 $dir/build.log; return 1; }
  echo $key > $dir/key
}
