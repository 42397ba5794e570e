# Timing fix of release 1.2's routed ECO (9_eco2.odb): new loads taken off small existing drivers
# A new cell that reads an existing net far from its driver adds a long branch to that net. Where
# the driver is a flop or a cell of x1 drive, the new loads move to a buffer of their own beside
# the driver, so that the driver sees one more pin and its old paths keep their time. The
# changed nets are routed incrementally, and the stage fails if setup or hold stays below the
# ECO's goals. Run by eco/eco2.mk after eco/link_mask_eco.tcl.
fconfigure stdout -buffering line
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set report [open $out/eco2_fix_report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set setup_goal [expr {$::env(ECO_SETUP) * 1e-12}]
set hold_goal [expr {$::env(ECO_HOLD) * 1e-12}]
say "link mask ECO fix on $::env(INPUT_DB) with $::env(ECO_SPEF)"
set hold_start [sta::worst_slack_cmd min]
say "start: worst setup [ps [sta::worst_slack_cmd max]] ps, worst hold [ps $hold_start] ps"
tee -quiet -file $out/eco2_fix_paths_before.txt {report_checks -path_delay max -group_path_count 12 -format end}

# the first stage's swaps, made after its database was written
set swaps 0
set swap_file [open $::env(ECO_SWAPS)]
while {[gets $swap_file line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
    error "swap line not read: $line"
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  incr swaps
}
close $swap_file
say "first stage's swaps applied: $swaps; worst setup [ps [sta::worst_slack_cmd max]] ps, worst hold [ps [sta::worst_slack_cmd min]] ps"

proc plain {name} {
  return [string map {\\ ""} $name]
}
proc point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the ECO's own cells: the gates named eco2_ and the mask register's flops
proc is_new {inst} {
  set name [plain [$inst getName]]
  return [expr {[string match eco2_* $name] || [string match u_ahb.link_mask* $name]}]
}

# drive from the cell name: a flop or a cell of x1 or fractional drive counts as small
proc small_driver {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return 1
  }
  if {![regexp {^[A-Z]+[0-9]*x(\d+)} $master -> strength]} {
    return 1
  }
  return [expr {$strength < 2}]
}

# existing nets with a small driver and new loads more than 15 um from it
set reach 15.0
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_new [$driver getInst]]} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[[[$driver getInst] getMaster] isBlock] || ![small_driver $master]} {
    continue
  }
  set here [point [$driver getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    # delay buffers for hold stay where they are, since a stronger driver would undo them
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [is_new $load] && ![string match eco2_hold_* [plain [$load getName]]]
        && [distance $here [point $load]] > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend branches [list $net $driver $far]
  }
}
say "new loads far from a small driver: [llength $branches] nets"

# free sites: a buffer takes the place of the nearest fill cell that is wide enough
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set fills {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && [[$inst getMaster] getWidth] >= [$buffer_master getWidth]} {
    lappend fills $inst
  }
}
proc place_on_fill {inst target} {
  set best ""
  set best_distance 1e18
  foreach fill $::fills {
    set distance [distance $target [point $fill]]
    if {$distance < $best_distance} {
      set best $fill
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no fill cell wide enough for [plain [$inst getName]]"
  }
  set box [$best getBBox]
  $inst setOrient [$best getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set ::fills [lsearch -all -inline -not -exact $::fills $best]
  odb::dbInst_destroy $best
  return $best_distance
}

if {[llength $branches] > 0} {
  global_route -start_incremental
  set changed {}
  set count 0
  foreach branch $branches {
    lassign $branch net driver far
    set name eco2_fix_[incr count]
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    set moved [place_on_fill $inst [point [$driver getInst]]]
    lappend changed $net $output
    say [format "fix: %s beside %s (%s), %d new loads moved off %s, %.1f um from the driver" $name \
      [plain [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName] [llength $far] [plain [$net getName]] $moved]
  }
  global_connect
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  tee -file $out/eco2_fix_global_route.txt {global_route -end_incremental -verbose}

  # The database carries the route guides of every net, and the detailed router would rip up and
  # route again every net that has guides, so only the changed nets keep theirs.
  set kept [dict create]
  foreach net $changed {
    dict set kept $net 1
  }
  set cleared 0
  foreach net [$block getNets] {
    if {![dict exists $kept $net] && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  say "route guides cleared on $cleared nets, kept on [dict size $kept]"

  detailed_route -output_drc $out/eco2_fix_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [drt::detailed_route_num_drvs]
  say "detailed route: $violations violations"
  if {$violations > 0} {
    write_db $out/9_eco2_fix_route_failed.odb
    error "detailed route ends with $violations violations"
  }

  # the database is written ahead of extraction, which drops the router's patches, and takes
  # its final name only once timing has been judged
  write_db $out/9_eco2_fix_unjudged.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/9_eco2_fix.spef
  foreach corner $corners {
    read_spef -corner $corner $out/9_eco2_fix.spef
  }
} else {
  file copy -force $::env(ECO_SPEF) $out/9_eco2_fix.spef
  set count 0
}

# setup on the paths that the change touched: through a new cell or a net that the first stage
# routed, its nets beside the new cells among them. In run r9 the route of such a net, between
# two buffers on the scan path into g_scan[4]'s lockup latch, came out 7 fF heavier than release
# 1.1's and took that path from +31.5 ps to +13.7 ps. A path below the goal takes SLVT swaps of
# its cells, its launching register included, which keep every footprint and wire; a swap
# stands only where it lifts the path and hold keeps its goal.
set routed_nets [dict create]
set names [open $::env(ECO_ROUTED)]
while {[gets $names line] >= 0} {
  dict set routed_nets $line 1
}
close $names
if {[dict size $routed_nets] == 0} {
  error "no routed nets listed in $::env(ECO_ROUTED)"
}
proc touched {path} {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {[is_new [$iterm getInst]] || ($net ne "NULL" && [dict exists $::routed_nets [plain [$net getName]]])} {
      return 1
    }
  }
  return 0
}
proc flavour_swap {name flavour} {
  set inst [get_cells $name]
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $inst ref_name] all stem
  replace_cell $inst [lindex [get_lib_cells */$stem$flavour] 0]
}
set late_swaps {}
while {1} {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $candidate slack] * 1e-12 >= $setup_goal} {
      break
    }
    if {[touched $candidate]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    break
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set best ""
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    set name [get_full_name [$pin instance]]
    # cells of the clock tree stay, since a swap there moves every sink of the branch
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R)$} $master all was]} {
      continue
    }
    flavour_swap $name SL
    set now [get_property [get_pins $endpoint] slack_max]
    if {$now > $slack + 0.1 && [sta::worst_slack_cmd min] >= min($hold_goal, $hold_start)} {
      set best [list $name $was $now]
      set slack $now
    }
    flavour_swap $name $was
  }
  if {$best eq ""} {
    say [format "setup %.1f ps at %s, no swap on its path lifts it" $slack $endpoint]
    break
  }
  lassign $best name was now
  flavour_swap $name SL
  lappend late_swaps $name
  say [format "swap: %s %s to SL, path to %s %.1f ps, worst hold %s ps" $name $was $endpoint $now [ps [sta::worst_slack_cmd min]]]
}
# slew at the loads of the ECO's nets: Liberty's limits, at SS. In run r9 the INVx3 that drives
# hold_mask to the eight mask flops' gates (42 fF, most of it wire) gave the four farthest
# 338 ps against a limit of 320 ps, which sign-off's electrical check failed. A driver of such
# a net goes to SLVT, which keeps its footprint and wires; a limit still broken fails the stage.
proc slew_violators {} {
  set pins {}
  tee -quiet -file $::out/eco2_fix_slew.txt {report_check_types -max_slew -violators}
  set file [open $::out/eco2_fix_slew.txt]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "slew line not read: $line"
    }
    lappend pins $pin
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew: [llength $pins] pins read, [sta::max_slew_violation_count] counted"
  }
  return $pins
}
set slew_swaps 0
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set name [get_full_name $driver]
  set db_inst [sta::sta_to_db_inst $driver]
  if {![dict exists $routed_nets [get_full_name $net]] && ($db_inst eq "NULL" || ![is_new $db_inst])} {
    error "slew at $pin, on a net that the ECO did not route"
  }
  set master [get_property $driver ref_name]
  # make eco2-slew-check runs the stage with ECO_FAULT=no_slew_swap, which must fail it here
  if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "no_slew_swap"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R)$} $master all was]} {
    flavour_swap $name SL
    incr slew_swaps
    lappend late_swaps $name
    say [format "slew: %s %s to SL for %s, worst hold %s ps" $name $was $pin [ps [sta::worst_slack_cmd min]]]
  }
}
set slew_left [sta::max_slew_violation_count]
say "slew: $slew_swaps drivers to SL, $slew_left pins over their limit"
if {$slew_left > 0} {
  error "slew over the limit at $slew_left pins: [slew_violators]"
}

if {[llength $late_swaps] > 0 && $count > 0} {
  error "swaps after this stage's own detailed route would go unwritten, since its database was written ahead of extraction"
}
if {$count == 0} {
  write_db $out/9_eco2_fix_unjudged.odb
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
say "routed: worst setup [ps $setup] ps, worst hold [ps $hold] ps, $count buffers added"
tee -quiet -file $out/eco2_fix_paths.txt {report_checks -path_delay max -group_path_count 12 -format end}
tee -quiet -append -file $out/eco2_fix_paths.txt {report_checks -path_delay min -group_path_count 12 -format end}
tee -quiet -append -file $out/eco2_fix_paths.txt {report_checks -path_delay max -fields {slew capacitance fanout}}
# hold at least its goal, or no worse than at the start where a path that the ECO leaves alone
# already stood below it
if {$setup < $setup_goal || $hold < min($hold_goal, $hold_start)} {
  error "routed timing misses: setup [ps $setup] ps, hold [ps $hold] ps"
}
# the ECO's cells by type, as they stand after both stages' swaps
set types [dict create]
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    dict incr types [[$inst getMaster] getName]
  }
}
say "ECO cells by type:"
dict for {master number} [lsort -stride 2 $types] {
  say [format "  %-24s %d" $master $number]
}
say "ECO cells: [tcl::mathop::+ {*}[dict values $types]]"
file rename -force $out/9_eco2_fix_unjudged.odb $out/9_eco2_fix.odb
close $report
exit
