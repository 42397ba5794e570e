#!/bin/bash
# The judgement test of tests/eco_judgement/run.tcl on four altered copies of the ECO stage's
# script: each must make the test fail. A copy that the alteration leaves equal to the script,
# or that the test passes, fails this check.
set -uo pipefail
cd "$(dirname "$0")/../.."
script=eco/link_mask_eco.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
declare -A edits=(
  [no_window]='s/if {\[in_window \[expr {int(\$bx0 \* \$dbu)}\]/if {0 \&\& [in_window [expr {int($bx0 * $dbu)}]/'
  [no_routed]='s/\[dict exists \$routed_set \$name\]} {/[dict exists $routed_set $name] \&\& 0} {/'
  [one_allowed]='s/if {\$own > 0} {/if {$own > 1} {/'
  [no_marker]='s/^# Each violation that the router leaves/# Every violation that the router leaves/'
)
missed=0
for name in no_window no_routed one_allowed no_marker; do
  sed "${edits[$name]}" "$script" > "$work/$name.tcl"
  if cmp -s "$script" "$work/$name.tcl"; then
    echo "FAIL  $name: the alteration did not change $script"
    missed=$((missed + 1))
  elif tclsh tests/eco_judgement/run.tcl "$work/$name.tcl" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the judgement test passed on the altered script"
    missed=$((missed + 1))
  else
    echo "PASS  $name: the judgement test failed ($(tail -n 1 "$work/$name.log" | sed "s|$work/||"))"
  fi
done
if [ "$missed" -gt 0 ]; then
  echo "FAIL: $missed of 4 altered scripts not caught"
  exit 1
fi
echo "PASS: the judgement test failed on all 4 altered scripts"
