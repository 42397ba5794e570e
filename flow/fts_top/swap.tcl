set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# parasitics of the routed top
# They are extracted in a session of their own, because extraction drops the router's
# patches from the database that this stage writes.
foreach corner $corners {
  read_spef -corner $corner $build/9_swap_input.spef
}

# Threshold-voltage swaps keep each cell's footprint and pins, so the routing stays as it
# is. The last setup misses go to faster flavours and the last hold misses to slower ones,
# and a swap that costs the other check its margin is taken back.
set setup_target 12

# the release holds +5 ps of hold at FF, and sign-off's extraction has read up to a ps either way
set hold_target 6
set flavours {SL L R}

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master all stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

proc swappable {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  return [expr {[llength [flavour_of [$master getName]]] == 2}]
}

proc swap_to {inst flavour} {
  lassign [flavour_of [[[sta::sta_to_db_inst $inst] getMaster] getName]] stem
  replace_cell $inst [lindex [get_lib_cells */$stem$flavour] 0]
}

proc worst_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The paths that the search returns are gone once a cell changes, so each round first
# takes the names of the cells that can be swapped on every path it found.
proc data_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[sta::pin_direction $pin] eq "output" && [swappable $inst] && $name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc failing_paths {side target} {
  set paths {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {
    lappend paths [data_cells $end]
  }
  return $paths
}

# setup, towards SLVT
set to_fast 0
set kept_back 0
set tried {}
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach cells [failing_paths max $setup_target] {
    foreach name $cells {
      set inst [get_cells $name]
      lassign [flavour_of [get_property $inst ref_name]] stem flavour
      if {$flavour eq "SL" || [dict exists $tried $name] || [worst_slack $inst max] >= $setup_target} {
        continue
      }
      dict set tried $name 1
      swap_to $inst SL
      if {[worst_slack $inst min] < $hold_target} {
        swap_to $inst $flavour
        incr kept_back
        continue
      }
      incr to_fast
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "setup: $to_fast cells swapped to SLVT, $kept_back left for their hold margin"

# hold, towards RVT
set to_slow 0
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach cells [failing_paths min $hold_target] {
    foreach name $cells {
      set inst [get_cells $name]
      lassign [flavour_of [get_property $inst ref_name]] stem flavour
      set slower [lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
      if {$slower eq ""} {
        continue
      }
      swap_to $inst $slower
      if {[worst_slack $inst max] < $setup_target} {
        swap_to $inst $flavour
        continue
      }
      incr to_slow
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "hold: $to_slow swaps to a slower flavour"

set setup_left [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set hold_left [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
puts "endpoints still missing: $setup_left setup, $hold_left hold"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew cap} -digits 1

write_db $build/9_swap.odb
stage_report 9_swap [list [list swaps "$to_fast to SLVT, $to_slow slower"] \
  [list missing "$setup_left setup, $hold_left hold"]]
