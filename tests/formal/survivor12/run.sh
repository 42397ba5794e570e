#!/bin/bash
# survivor 12 of the top's mutants: the proof that the mutant never changes what slice 1 takes
# from its credit port, with its own checks (two faults that must fail, two covers that must be
# reached); run from the project's root
set -u
here=tests/formal/survivor12
out=${SURVIVOR12_OUT:-build/formal/survivor12}
mkdir -p $out
status=0

# job expected-status
for job in "prove PASS" "fail_open FAIL" "fail_entry0 FAIL" "cover PASS" "cover_head PASS"; do
  set -- $job
  rm -rf $out/$1
  sby -f -d $out/$1 $here/$1.sby > $out/$1.log 2>&1
  result=$(grep -o "DONE (\(PASS\|FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)" $out/$1.log | tail -n 1 | cut -d'(' -f2)
  if [ "$result" = "$2" ]; then
    echo "survivor12: $1 $result, as it must be"
  else
    echo "survivor12: $1 ${result:-no result}, expected $2 ($out/$1.log)"
    status=1
  fi
done
exit $status
