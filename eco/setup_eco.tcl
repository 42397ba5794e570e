# Setup step of the clock ECO: threshold-voltage swaps of data cells on the worst setup paths
# The clock swaps of eco/clock_eco.tcl leave the top's worst setup path as routed, inside the
# credit steering, where no clock buffer of the ECO lies. Where that path stands below the
# goal (ECO_SETUP, ps at SS), this step swaps cells on it to SLVT, one at a time, taking each
# round the swap that lifts the path most. A swap keeps the cell's footprint and pins, so no
# cell moves and no wire changes. Both corners are loaded, as in the flow's own swap stage,
# so that hold is judged at FF: a swap is refused if it lowers the worst hold slack of the
# design, or leaves the cell's own hold slack under ECO_HOLD_MARGIN. Run by eco/eco.mk.
fconfigure stdout -buffering line
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set goal $::env(ECO_SETUP)
set margin $::env(ECO_HOLD_MARGIN)
set report [open $::env(ECO_OUT)/eco_setup_report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "setup step of the clock ECO on $::env(INPUT_DB) with $::env(ECO_SPEF), func mode, corners $corners"

# cells of the path's data part that can take another flavour: no register, latch, clock
# gate, slice or clock buffer (a path that a slice launches starts on the slice's clock)
proc data_cells {end} {
  set cells {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regexp {_ASAP7_75t_(L|R)$} $master]} {
      continue
    }
    lappend cells [get_full_name $inst]
  }
  return [lsort -unique $cells]
}

proc to_flavour {name flavour} {
  set inst [get_cells $name]
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $inst ref_name] all stem
  replace_cell $inst [lindex [get_lib_cells */$stem$flavour] 0]
}

proc own_hold {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_path {} {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

set start [worst_path]
set slack [get_property $start slack]
set endpoint [get_full_name [get_property $start endpoint]]
say [format "before: worst setup %.1f ps at %s; worst hold %.1f ps" $slack $endpoint [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Greedy: while the worst path stands below the goal, try each of its cells at SLVT and keep
# the one that lifts that path's endpoint most without costing hold.
set swaps {}
while 1 {
  set end [worst_path]
  set slack [get_property $end slack]
  if {$slack >= $goal} {
    break
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  set cells [data_cells $end]
  set hold_before [sta::worst_slack_cmd min]
  set best ""
  set best_slack $slack
  foreach name $cells {
    set was [regsub {.*_ASAP7_75t_} [get_property [get_cells $name] ref_name] {}]
    to_flavour $name SL
    set now [get_property [get_pins $endpoint] slack_max]
    if {$now > $best_slack + 0.1 && [sta::worst_slack_cmd min] >= $hold_before - 1e-16 && [own_hold $name] >= $margin} {
      set best [list $name $was]
      set best_slack $now
    }
    to_flavour $name $was
  }
  if {$best eq ""} {
    say [format "no swap on the path to %s (%.1f ps) lifts it without costing hold" $endpoint $slack]
    break
  }
  lassign $best name was
  to_flavour $name SL
  lappend swaps [list $name $was]
  say [format "%-36s %s to SL: path to %s %.1f -> %.1f ps" $name $was $endpoint $slack $best_slack]
}

# a timing query can drop a path end, so its figures are read first
set end [worst_path]
set slack [get_property $end slack]
set endpoint [get_full_name [get_property $end endpoint]]
say [format "after: worst setup %.1f ps at %s; worst hold %.1f ps; swaps: %d" $slack $endpoint \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $swaps]]
foreach swap $swaps {
  lassign $swap name was
  say [format "  %-36s %-22s %s to SL (setup)" $name [get_property [get_cells $name] ref_name] $was]
}
close $report

if {$slack < $goal} {
  error "the worst setup path stands below the goal of $goal ps after the setup step"
}
write_db $::env(ECO_OUT)/9_eco_setup.odb
