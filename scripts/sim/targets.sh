#!/bin/bash
# make targets: the targets that sign-off does not measure, read from each level's latest database
set -uo pipefail
check=targets
source scripts/sim/common.sh
work=$checks/targets
rm -rf $work
mkdir -p $work

# the highest stage present, unless named
latest_db() {
  local dir=$(level_dir $1)
  [ -f $dir/final.odb ] && { echo $dir/final.odb; return; }
  ls $dir/[0-9]*_*.odb 2>/dev/null | sort -V | tail -n 1
}

# the rows that the level's database gives, or the reason it gives none
database_rows() {
  if [ -z "$db" ]; then
    echo "$level|database|none under $(level_dir $level)|a placed database|FAIL" >> $rows
    return
  elif [ ! -f "$db" ]; then
    echo "$level|database|$db is missing|a placed database|FAIL" >> $rows
    return
  fi

  # A named SPEF is read only once the clock tree is in, so its absence is caught here.
  if [ -n "$spef" ] && [ ! -f "$spef" ]; then
    echo "$level|parasitics|$spef is missing|the named SPEF|FAIL" >> $rows
    return
  fi

  # a final database must show its clock tree
  local final=${TARGETS_FINAL:-0}
  [[ $db == *final* ]] && final=1
  echo "$level|database|$db||INFO" >> $rows

  TARGETS_LEVEL=$level TARGETS_DB=$db TARGETS_FINAL=$final TARGETS_SDC=constraints/$level/func.sdc \
    TARGETS_MACRO_LIBS="$macro_libs" TARGETS_SPEF="$spef" \
    limited ${TARGETS_SECONDS:-400} openroad -no_init -threads 2 -exit scripts/sim/targets.tcl > $work/$level.log 2>&1
  local status=$?
  grep "^ROW " $work/$level.log | sed "s/^ROW /$level|/" >> $rows
  if [ $status -ne 0 ]; then
    echo "$level|database read|openroad $(limit_note $status ${TARGETS_SECONDS:-400}), see $work/$level.log||FAIL" >> $rows
  fi
}

rows=$work/rows
: > $rows
for level in fts_slice fts_top; do
  case $level in
    fts_slice)
      db=${TARGETS_SLICE_DB:-$(latest_db fts_slice)}
      spef=${TARGETS_SLICE_SPEF:-}
      macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
      ;;
    fts_top)
      db=${TARGETS_TOP_DB:-$(latest_db fts_top)}
      spef=${TARGETS_TOP_SPEF:-}
      macro_libs="build/fts_slice/fts_slice_SS.lib"
      ;;
  esac
  database_rows

  # scan chains, from the flow's report, whether or not the database could be read
  report=$(level_dir $level)/scan_chains.txt
  [ $level = fts_slice ] && report=${CHECK_SLICE_CHAINS:-$report}
  [ $level = fts_top ] && report=${CHECK_TOP_CHAINS:-$report}
  if lengths=($(chain_lengths $report)); then
    spread=$(printf "%s\n" "${lengths[@]}" | awk 'NR == 1 { low = $1; high = $1 } { low = $1 < low ? $1 : low; high = $1 > high ? $1 : high }
      END { printf "%d %d %.2f", low, high, 100 * (high - low) / low }')
    read low high percent <<< "$spread"
    verdict=$(awk -v percent=$percent 'BEGIN { print (percent <= 3.0) ? "PASS" : "FAIL" }')
    echo "$level|scan chains|8 chains, $low to $high flops, spread $percent %|8 chains, within 3 %|$verdict" >> $rows
  else
    echo "$level|scan chains|$report missing or not 8 lines 'chain K length N'|8 chains, within 3 %|FAIL" >> $rows
  fi
done

# An arrival given for the slices' clock pins must come back as both of their rows, which the
# timing session leaves out when it finds no clock tree or stops early.
if [ -n "${TARGETS_SLICE_ARRIVAL:-}" ]; then
  for figure in "slice clock spread|at most 10 ps" "slice clock mean|within 15 ps of $TARGETS_SLICE_ARRIVAL ps"; do
    grep -q "^fts_top|${figure%%|*}|" $rows \
      || echo "fts_top|${figure%%|*}|no row, though an arrival of $TARGETS_SLICE_ARRIVAL ps is given|${figure#*|}|FAIL" >> $rows
  done
fi

# flat timing, from make flat-timing's table and logs in TARGETS_FLAT (a checks folder)
# Setup at SS and hold at FF are held to the floors that make targets gives for each top. Hold
# inside a block and across a slice's boundary have a floor each, and only the worst hold path
# is classed, by its start and end points, as the logs give one path a path group.
if [ -n "${TARGETS_FLAT:-}" ]; then
  table=$TARGETS_FLAT/flat_timing.txt
  setup_floor=${TARGETS_SETUP_FLOOR:-}
  hold_floor=${TARGETS_HOLD_FLOOR:-}
  boundary_floor=${TARGETS_BOUNDARY_HOLD_FLOOR:-}
  number='^[0-9]+(\.[0-9]+)?$'
  if ! [[ $setup_floor =~ $number && $hold_floor =~ $number && $boundary_floor =~ $number ]]; then
    echo "fts_top|flat floors|setup '$setup_floor', hold '$hold_floor', boundary hold '$boundary_floor' ps|three floors from make targets|FAIL" >> $rows
  elif ! lines=$(awk '$2 == "SS" || $2 == "FF"' $table 2>/dev/null) || [ $(echo "$lines" | grep -c .) -ne 8 ]; then
    echo "fts_top|flat timing|$table missing or without 8 rows of mode and corner|the table of make flat-timing|FAIL" >> $rows
  elif unread=$(echo "$lines" | awk '$3 !~ /^-?[0-9]+(\.[0-9]+)?$/ || $4 !~ /^-?[0-9]+(\.[0-9]+)?$/ { print $1, $2; exit }') && [ -n "$unread" ]; then
    echo "fts_top|flat timing|no setup and hold figures for $unread in $table|the table of make flat-timing|FAIL" >> $rows
  else
    setup=$(echo "$lines" | awk '$2 == "SS" { if (low == "" || $3 < low) low = $3 } END { print low }')
    hold=$(echo "$lines" | awk '$2 == "FF" { if (low == "" || $4 < low) low = $4 } END { print low }')
    verdict=$(awk -v value=$setup -v floor=$setup_floor 'BEGIN { print (value >= floor) ? "PASS" : "FAIL" }')
    echo "fts_top|flat setup|$setup ps at SS, worst mode|at least +$setup_floor ps|$verdict" >> $rows

    # the worst hold path at FF of the mode that has it, from its log
    mode=$(echo "$lines" | awk -v hold=$hold '$2 == "FF" && $4 == hold { print $1; exit }')
    log=$TARGETS_FLAT/flat/${mode}_FF.log
    path=$(awk '
      /^Startpoint:/ { start = $2 } /^Endpoint:/ { end = $2 } /^Path Type:/ { type = $3 }
      / slack \((MET|VIOLATED)\)$/ && type == "min" { if (best == "" || $1 + 0 < best + 0) { best = $1; found = start " " end } }
      END { if (found != "") print best, found }' $log 2>/dev/null)
    if [ -z "$path" ]; then
      echo "fts_top|flat hold|no hold path read from $log|at least +$hold_floor ps, +$boundary_floor ps across a slice boundary|FAIL" >> $rows
    else
      read slack start end <<< "$path"
      block() { case $1 in u_slice[0-9]/*) echo ${1%%/*} ;; *) echo top ;; esac; }
      if [ $(block $start) != $(block $end) ]; then
        where="across $(block $start) to $(block $end)"
        floor=$boundary_floor
      else
        where="inside $(block $start)"
        floor=$hold_floor
      fi
      verdict=$(awk -v value=$hold -v floor=$floor 'BEGIN { print (value >= floor) ? "PASS" : "FAIL" }')
      echo "fts_top|flat hold|$hold ps at FF ($mode), $where: $start to $end|at least +$floor ps|$verdict" >> $rows
    fi
  fi
fi

# table
awk -F'|' '{ printf "%-10s %-22s %-72s %-22s %s\n", $1, $2, $3, $4, $5 }' $rows
misses=$(awk -F'|' '$5 == "FAIL" { printf "%s%s %s", (count++ ? ", " : ""), $1, $2 }' $rows)
[ -z "$misses" ] && pass
fail "$misses"
