# sourced by check.sh and signoff.sh: each step runs even when an earlier one failed
passed=0
failed=0
failures=""

# a step passes or fails on its exit status; its output goes to its log
result() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    tail -n 3 "$logs/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 20 "$logs/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  "$@" > "$logs/$name.log" 2>&1
  result "$name" $?
}

# steps side by side: spawn starts one in the background, collect waits for the named ones
spawn() {
  local name=$1
  shift
  echo "== $name (started $(date +%H:%M))"
  rm -f "$logs/$name.status"
  { "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status"; } &
}

# steps one after another in the background, given as name and command line pairs;
# the pair "after NAME" waits for the step NAME of another lane to end
lane() {
  (
    while [ $# -ge 2 ]; do
      local name=$1 command=$2
      shift 2
      if [ "$name" = after ]; then
        while [ ! -f "$logs/$command.status" ]; do
          sleep 5
        done
        continue
      fi
      echo "== $name (started $(date +%H:%M:%S))"
      rm -f "$logs/$name.status"
      bash -c "$command" > "$logs/$name.log" 2>&1
      echo $? > "$logs/$name.status"
    done
  ) &
}

collect() {
  wait
  local name
  for name in "$@"; do
    echo "== $name (ended)"
    if [ -f "$logs/$name.status" ]; then
      result "$name" "$(cat "$logs/$name.status")"
    else
      echo "$name: no exit status" >> "$logs/$name.log"
      result "$name" 1
    fi
  done
}

summary() {
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] || { echo "failed steps:$failures"; exit 1; }
}
