set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the routed design's global routes, so that only changed nets are routed again
global_route -start_incremental

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

# lockup latches beside the slices
# Placement put each latch near its scan_in pin on the north edge, so its output crossed
# two slices unbuffered to the first slice's scan input in the spine (-130 ps and a 1.1 ns
# slew at SS). Each latch moves to that input, the buffers on its output go, and its clock
# comes from the leaf net of the nearest register there, so the long wire is on the latch's
# input, a full-cycle path that runs along the spine where repair can buffer it.
set touched {}
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^g_scan\[\d+\]\.u_lockup\.u_latch$} [plain [$inst getName]]]} {
    continue
  }
  set net [output_net $inst]
  set removed {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[$inst getName]: [llength $loads] loads on [$net getName], expected one"
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      break
    }
    if {![string match BUF* [$master getName]]} {
      error "[$inst getName]: [[$load getInst] getName] ([$master getName]) on the way to the slice"
    }
    set buffer [$load getInst]
    set next [output_net $buffer]
    lappend removed $buffer
    $load disconnect
    foreach iterm [$next getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbNet_destroy $next
  }
  foreach buffer $removed {
    odb::dbInst_destroy $buffer
  }
  lappend touched $net

  # beside the slice's scan input, inside the spine
  lassign [$load getAvgXY] found pin_x pin_y
  set slice_box [[$load getInst] getBBox]
  set step [expr {round(2.0 * $dbu)}]
  if {$pin_y < ([$slice_box yMin] + [$slice_box yMax]) / 2} {
    set y [expr {$pin_y - $step}]
  } else {
    set y [expr {$pin_y + $step}]
  }
  $inst setLocation $pin_x $y
  $inst setPlacementStatus PLACED
  lappend moved $inst
  lappend touched [[input_iterm $inst] getNet]

  # the clock of the nearest register
  set nearest ""
  set best 1e12
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x0 y0
    set distance [expr {abs($x0 - $pin_x) + abs($y0 - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect [$nearest getNet]
      lappend touched [$nearest getNet]
    }
  }
  puts [format "%s: %d buffers removed, moved to %.1f %.1f, clock from %s" [plain [$inst getName]] \
    [llength $removed] [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}] [[$nearest getInst] getName]]
}
if {[llength $moved] != 8} {
  error "moved [llength $moved] lockup latches, expected 8"
}

# legalize the moved latches alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# split clock leaves
# A leaf of up to 30 registers spread over 80 um left clock slews of up to 69 ps at TT on
# seven leaves (run s5, 60 ps allowed). Each leaf whose worst sink slew, from the global
# routes, is over the threshold gets a twin of its buffer on the same parent net; the sinks
# on the far side of the median along the longer side of the leaf go to the twin. The
# global routes read about 40% above the extracted slews, so the threshold (ps) is low.
estimate_parasitics -global_routing
set leaf_split_slew 65
set split 0
foreach driver [get_cells -quiet clkbuf_leaf_*] {
  set out [get_pins -of_objects $driver -filter "direction==output"]
  set leaf [get_nets -of_objects $out]
  set sinks [get_pins -of_objects $leaf -filter "direction==input"]
  set worst 0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $leaf_split_slew} {
    continue
  }
  set items {}
  set xs {}
  set ys {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  set far [lrange $items $half end]
  set db_driver [sta::sta_to_db_inst $driver]
  set master [$db_driver getMaster]
  set name [$db_driver getName]_split
  set twin [odb::dbInst_create $block $master $name]
  set twin_net [odb::dbNet_create $block [[sta::sta_to_db_net $leaf] getName]_split]
  $twin_net setSigType CLOCK
  set cx 0
  set cy 0
  foreach item $far {
    lassign $item iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr cx $x
    incr cy $y
  }
  set cx [expr {$cx / [llength $far]}]
  set cy [expr {$cy / [llength $far]}]
  foreach iterm [$db_driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal]} {
      [$twin findITerm [$mterm getName]] connect [$iterm getNet]
      lappend touched [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$twin findITerm [$mterm getName]] connect $twin_net
      lappend touched [$iterm getNet]
    }
  }
  lappend touched $twin_net
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  lappend moved $twin
  incr split
  puts [format "%s: worst sink slew %.1f ps, %d of %d sinks to %s at %.1f %.1f" $name $worst \
    [llength $far] [llength $items] [$twin_net getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}
puts "$split clock leaves split"

# legalize the twins alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# repair of the latches' new input wires and of test_mode
# Only slew and capacitance are repaired, which buffers long nets and leaves the rest of the
# routed design as it is. Every net on a new or resized cell is routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The flow SDC holds test_mode constant, which keeps repair off its net, so the hold is
# lifted here and the net gets the buffers its length needs (its slew was 2.4 ns at SS).
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
detailed_placement
check_placement -verbose
global_connect

set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$destroyed nets routed again"
global_route -end_incremental -congestion_report_file $build/9_eco_congestion.rpt
detailed_route -output_drc $build/9_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]

global_connect
write_db $build/9_eco.odb
stage_report 9_eco [list [list violations "$violations (detailed route)"]]
