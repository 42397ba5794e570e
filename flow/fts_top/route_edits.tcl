# The top's own edits on the global routes, sourced by flow/route.tcl ahead of its repair, so
# that detailed routing takes them in its single run: the lockup latches and tie cells beside
# the slices, clock leaves split by their slew on the global routes, and the repair of test_mode.
set dbu [$block getDbUnitsPerMicron]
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

# a spot 2 um from a slice pin, in the spine that the pin faces
proc beside_pin {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found pin_x pin_y
  set slice_box [[$iterm getInst] getBBox]
  set step [expr {round(2.0 * $dbu)}]
  if {$pin_y < ([$slice_box yMin] + [$slice_box yMax]) / 2} {
    return [list $pin_x [expr {$pin_y - $step}]]
  }
  return [list $pin_x [expr {$pin_y + $step}]]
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

  # beside the slice's scan input, inside the spine
  lassign [beside_pin $load] pin_x y
  $inst setLocation $pin_x $y
  $inst setPlacementStatus PLACED
  lappend moved $inst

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
      $iterm disconnect
      $iterm connect [$nearest getNet]
    }
  }
  puts [format "%s: %d buffers removed, moved to %.1f %.1f, clock from %s" [plain [$inst getName]] \
    [llength $removed] [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}] [[$nearest getInst] getName]]
}
if {[llength $moved] != 8} {
  error "moved [llength $moved] lockup latches, expected 8"
}

# tie cells beside the slices
# Each slice's slice_id pins have a tie cell of their own, which placement left in the top row,
# up to 150 um from the pin, with edges of up to 190 ps at the pin on the global routes, where
# the slice's views allow 100 ps. Each such tie cell moves beside its pin.
set ties 0
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        lappend drivers [$other getInst]
      }
    }
    if {[llength $drivers] == 0} {
      continue
    }
    if {[llength [$net getITerms]] != 2} {
      puts "[$net getName]: its tie cell drives other pins too, and stays"
      continue
    }
    set tie [lindex $drivers 0]
    lassign [beside_pin $iterm] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend moved $tie
    incr ties
  }
}
puts "$ties tie cells moved beside the slices"

# a clock buffer whose last sink was a moved latch drives nothing now, and goes
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
    puts "[$inst getName]: drives nothing, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# legalize the moved cells alone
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
    } elseif {[$iterm isOutputSignal]} {
      [$twin findITerm [$mterm getName]] connect $twin_net
    }
  }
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
# Only slew and capacitance are repaired here; the stage's own repair follows.
# The flow SDC holds test_mode constant, which keeps repair off its net, so the hold is
# lifted here and the net gets the buffers its length needs (its slew was 2.4 ns at SS).
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
global_connect

global_route -end_incremental -congestion_report_file $build/8_edits_congestion.rpt

estimate_parasitics -global_routing

proc clock_driver {pin} {
  set found [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $found] == 0} {
    return ""
  }
  return [get_cells -of_objects $found]
}

# slew and load repair ahead of the leaf edit below, as the stage's own repair does it
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# leaves of the worst setup paths clocked later
# On run r10 the AHB-Lite read path into u_ahb.read_lane ended at +16.7 ps with every cell on it
# at SLVT, while the registers of its leaf launch nothing with less than 90 ps to spare. A leaf
# whose registers capture a path that fails here, ahead of timing repair, and launch none under
# the floor, gets a buffer ahead of its leaf buffer, if they are clocked ahead of the registers'
# mean, which the port budgets count from. The stage's hold repair then takes the hold it costs.
set skew_buffer BUFx4_ASAP7_75t_R
set skew_launch_floor 60
set skew_leaves_max 8
set dbu [$block getDbUnitsPerMicron]
set late_arrivals {}
foreach pin [all_registers -clock fabric_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend late_arrivals $arrival
  }
}
set skew_mean [expr {[tcl::mathop::+ {*}$late_arrivals] / double([llength $late_arrivals])}]
set leaves {}
set judged {}
# a path end is gone after the next timing query, so the endpoints are taken first
set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack] {get_property $path_end endpoint}]
foreach endpoint $endpoints {
  if {[get_property $endpoint is_port]} {
    continue
  }
  set clock_pin {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set leaf [clock_driver $clock_pin]
  if {$leaf eq "" || ![string match clkbuf_leaf_* [get_full_name $leaf]] || [get_full_name $leaf] in $judged} {
    continue
  }
  lappend judged [get_full_name $leaf]
  set launch 1e9
  foreach sink [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
    foreach output [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $launch} {
        set launch $slack
      }
    }
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival > $skew_mean} {
    puts [format "%s: its registers are clocked at %.1f ps, after the mean, so it stays" [get_full_name $leaf] $arrival]
    continue
  }
  if {$launch < $skew_launch_floor} {
    puts [format "%s: its registers launch paths at %.1f ps, under the floor, so it stays" [get_full_name $leaf] $launch]
    continue
  }
  lappend leaves [get_full_name $leaf]
  if {[llength $leaves] >= $skew_leaves_max} {
    break
  }
}
global_route -start_incremental
set index 0
foreach name $leaves {
  set before [get_property [get_pins $name/A] arrival_max_rise]
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $name/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_skew_${index}_ -net_name clknet_skew_${index}_
  puts [format "%s: clocked later by %s, its input at %.1f ps" $name $skew_buffer $before]
  incr index
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach name $leaves {
  puts [format "%s: input at %.1f ps on the global routes" $name [get_property [get_pins $name/A] arrival_max_rise]]
}

# hold of the data inputs with more margin
# On run r10's global routes the wire from enq2_voq[2]'s input buffer to its register read
# 26.6 ps at FF and 11.4 ps once extracted, so that hold path went from +17.8 ps to -4.9 ps.
# The stage's hold repair takes the fabric's data inputs 25 ps earlier than their budget, and
# so do its own hold figures; later stages read the SDC again.
set input_hold_margin 25
set data_inputs [get_ports {enq?_valid enq?_voq* enq?_bytes* crd?_valid crd?_voq* crd?_cells* cmd?_ready
  hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in*}]
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_input_delay -min -$input_hold_margin {*}[at_mean_arrival fabric_clk] $data_inputs
