# Clock ECO of the routed top: threshold-voltage swaps of clock buffers
# Each swap keeps the buffer's size, footprint and pins, so placement and wiring stay as
# routed and the routed top's extracted parasitics stay valid while the swaps are chosen.
# The buffers are found by query: those that feed only the slices' clock pins, and those
# above the port registers that stand furthest from the port registers' mean arrival.
# Every choice is made at SS, the corner of the targets, in func mode; eco/diagnose.tcl
# judges the result at SS and FF. Run by eco/eco.mk.
fconfigure stdout -buffering line

set out $::env(ECO_OUT)
set target $::env(ECO_SLICE_ARRIVAL)
set spread_goal $::env(ECO_SLICE_SPREAD)
set mean_goal $::env(ECO_SLICE_MEAN)
set skew_goal $::env(ECO_PORT_SKEW)

source scripts/sim/cell_libs.tcl
read_cell_libs SS
read_liberty $::env(SLICE_DIR)/fts_slice_SS.lib
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
# with the tree built, the SDC's port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/fts_top/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set report [open $out/eco_report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "clock ECO of $::env(ECO_INPUT) with $::env(ECO_SPEF), func mode at SS"

# buffers and their flavours
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master all stem flavour]} {
    return [list $stem $flavour]
  }
  error "$master has no threshold-voltage flavour"
}

proc swap {name flavour} {
  set inst [get_cells $name]
  lassign [flavour_of [get_property $inst ref_name]] stem
  replace_cell $inst [lindex [get_lib_cells */$stem$flavour] 0]
}

proc flavour {name} {
  return [lindex [flavour_of [get_property [get_cells $name] ref_name]] 1]
}

# the buffer that drives a pin's net, or "" at a port
proc driver {pin} {
  set net [get_nets -of_objects $pin]
  set found [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $found] == 0} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $found]]
}

# the buffers from a clock pin up to the port, nearest first
proc clock_path {pin} {
  set path {}
  set name [driver $pin]
  while {$name ne ""} {
    set inst [get_cells $name]
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      error "$name on the clock path of [get_full_name $pin] is no buffer"
    }
    lappend path $name
    set name [driver [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
  }
  return $path
}

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

# every clock pin under a buffer's output
proc sinks_below {name} {
  set found {}
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {[llength $cell] == 1 && [get_property $cell is_buffer]} {
      lappend found {*}[sinks_below [get_full_name $inst]]
    } else {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# A swap may not cost the worst setup or hold slack at SS more than 0.5 ps, a step that the
# setup swaps after it can give back; a root buffer's swap moves them by hundredths of a ps.
proc worst {side} {
  return [sta::worst_slack_cmd $side]
}
set setup_floor [worst max]
set hold_floor [worst min]
proc keeps_slack {} {
  return [expr {[worst max] >= $::setup_floor - 0.5e-12 && [worst min] >= $::hold_floor - 0.5e-12}]
}
say [format "worst slack at SS before the ECO: setup %.2f ps, hold %.2f ps" [expr {$setup_floor * 1e12}] [expr {$hold_floor * 1e12}]]

# best_swap OPTIONS MEASURE STEP: of the swaps in OPTIONS (each a buffer and the flavours it may
# take), the one that lowers MEASURE most, by at least STEP, and keeps the worst slacks; it
# returns the swap as {buffer from to} and the measure after it, or {} and the measure now
proc best_swap {options measure step} {
  set best {}
  set best_value [$measure]
  foreach option $options {
    lassign $option name flavours
    set was [flavour $name]
    foreach other $flavours {
      if {$other eq $was} {
        continue
      }
      swap $name $other
      set value [$measure]
      if {$value < $best_value - $step} {
        if {[keeps_slack]} {
          set best [list $name $was $other]
          set best_value $value
        } else {
          say [format "  %s %s to %s would cost slack: setup %.2f ps, hold %.2f ps at SS" $name $was $other \
            [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]
        }
      }
      swap $name $was
    }
  }
  return [list $best $best_value]
}

# 1. the slices' clock pins
set slice_pins [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [get_pins [$inst getName]/fabric_clk] : [continue]} }]
if {[llength $slice_pins] != 8} {
  error "the top holds [llength $slice_pins] slice clock pins, not 8"
}
set slice_names [lmap pin $slice_pins { get_full_name $pin }]

# The chosen arrival, when ECO_SLICE_ARRIVAL is "layout": the top registers' median clock arrival
# less the delay from the slice's clock pin to its own registers (ECO_SLICE_INSIDE), so that the
# slices' registers are clocked with the top's. It is written out for the targets script.
if {$target eq "layout"} {
  set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock_pins -rise_clock fabric_clk] {
    expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? [continue] : [late $pin]}
  }]]
  if {[llength $arrivals] < 1000} {
    error "only [llength $arrivals] top registers on fabric_clk"
  }
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set target [expr {round($median - $::env(ECO_SLICE_INSIDE))}]
  say [format "chosen arrival: %d ps, the median of %d top registers at %.1f ps less %s ps inside the slice" \
    $target [llength $arrivals] $median $::env(ECO_SLICE_INSIDE)]
}
set handle [open $out/slice_arrival.txt w]
puts $handle $target
close $handle

# buffers on the slices' clock paths that feed nothing but slice clock pins
set candidates {}
foreach pin $slice_pins {
  foreach name [clock_path $pin] {
    if {$name in $candidates} {
      continue
    }
    set only_slices 1
    foreach sink [sinks_below $name] {
      if {$sink ni $slice_names} {
        set only_slices 0
        break
      }
    }
    if {!$only_slices} {
      break
    }
    lappend candidates $name
  }
}
say "slice clock buffers: [llength $candidates]: [join $candidates {, }]"

proc slice_figures {} {
  set values [lmap pin $::slice_pins { late $pin }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set worst [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $::target)} }]]
  return [list $spread $mean $worst $values]
}

proc show_slices {label} {
  lassign [slice_figures] spread mean worst values
  say [format "%s: slices' clock pins %s ps; spread %.1f ps, mean %.1f ps, furthest %.1f ps from %.1f" \
    $label [join [lmap value $values { format %.1f $value }] " "] $spread $mean $worst $::target]
}

# how far the pins stand from their goals: 1 or less meets both
proc slice_cost {} {
  lassign [slice_figures] spread mean
  return [expr {max($spread / $::spread_goal, abs($mean - $::target) / $::mean_goal)}]
}

# Greedy: each round takes the one swap that lowers that measure most, until it is met
# or no swap lowers it.
show_slices "before the swaps"
set swaps {}
while {[set now [slice_cost]] > 1.0} {
  lassign [best_swap [lmap name $candidates { list $name {R L SL} }] slice_cost 0.01] best best_cost
  if {$best ne ""} {
    lassign $best name was other
    swap $name $other
    lappend swaps [list $name $was $other slices]
    show_slices [format "%-32s %s to %s" $name $was $other]
    continue
  }

  # A pair of swaps can move one branch past another where neither swap alone helps: each
  # first swap is tried with the best second swap after it.
  set pair {}
  set pair_cost $now
  foreach first $candidates {
    set was [flavour $first]
    foreach other {R L SL} {
      if {$other eq $was} {
        continue
      }
      swap $first $other
      lassign [best_swap [lmap name $candidates { expr {$name eq $first ? [continue] : [list $name {R L SL}]} }] \
        slice_cost 0.01] second second_cost
      if {$second ne "" && $second_cost < $pair_cost - 0.01} {
        set pair [list [list $first $was $other] $second]
        set pair_cost $second_cost
      }
      swap $first $was
    }
  }
  if {$pair eq ""} {
    say "no swap or pair of swaps brings the slices' clock pins nearer their goals"
    break
  }
  foreach step $pair {
    lassign $step name was other
    swap $name $other
    lappend swaps [list $name $was $other slices]
    show_slices [format "%-32s %s to %s" $name $was $other]
  }
}

# 2. the registers on port paths
# Those whose data comes from an input port, or that feed an output port. fabric_rst_n
# reaches the top's registers only through u_reset's synchronizer, which the SDC times apart.
set port_pins {}
set seen {}
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "fabric_rst_n" ? [continue] : $port} }]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[dict exists $seen $name] || [get_property $inst ref_name] eq "fts_slice"} {
    continue
  }
  dict set seen $name 1
  set clock [get_pins -quiet -of_objects $inst -filter "is_clock"]
  if {[llength $clock] != 1 || "fabric_clk" ni [get_full_name [get_property $clock clocks]]} {
    continue
  }
  lappend port_pins $clock
}
say "port registers of fabric_clk: [llength $port_pins]"

proc port_figures {} {
  set values [lmap pin $::port_pins { late $pin }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_pin ""
  set worst 0
  foreach pin $::port_pins value $values {
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_pin $pin
    }
  }
  return [list $worst $mean $worst_pin]
}

proc port_skew {} {
  return [lindex [port_figures] 0]
}

proc show_ports {label} {
  lassign [port_figures] worst mean pin
  say [format "%s: port registers' mean %.1f ps, furthest %s at %.1f ps, %.1f ps off" \
    $label $mean [get_full_name $pin] [late $pin] $worst]
}

# Greedy: the register furthest from the mean takes a faster (late) or slower (early)
# flavour on its leaf buffer or one of the two above it, whichever leaves the smallest skew.
show_ports "before the swaps"
while 1 {
  lassign [port_figures] now mean pin
  if {$now <= $skew_goal} {
    break
  }
  set faster [expr {[late $pin] > $mean}]
  set options {}
  foreach name [lrange [clock_path $pin] 0 2] {
    set other [dict get [expr {$faster ? {R L L SL SL {}} : {SL L L R R {}}}] [flavour $name]]
    if {$name ni $candidates && $other ne ""} {
      lappend options [list $name $other]
    }
  }
  lassign [best_swap $options port_skew 0.2] best
  if {$best eq ""} {
    say "no swap above [get_full_name $pin] brings the port registers nearer their mean"
    break
  }
  lassign $best name was other
  swap $name $other
  lappend swaps [list $name $was $other ports]
  show_ports [format "%-32s %s to %s" $name $was $other]
}

# 3. result
show_slices "after the ECO"
show_ports "after the ECO"
say "swaps: [llength $swaps]"
foreach swap $swaps {
  lassign $swap name was other reason
  say [format "  %-36s %-22s %s to %s (%s)" $name [get_property [get_cells $name] ref_name] $was $other $reason]
}
set setup [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
say [format "worst setup at SS: %.1f ps, %s" [get_property $setup slack] [get_full_name [get_property $setup endpoint]]]
set hold [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
say [format "worst hold at SS: %.1f ps, %s" [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]

# The database is written either way, so that sign-off can judge the rest; the targets script
# (make targets) holds the pins to their targets on the final extraction.
if {[slice_cost] > 1.0} {
  say "MISS: the slices' clock pins miss the goals of the swaps (spread $spread_goal ps, mean within $mean_goal ps of $target ps)"
}
close $report
write_db $out/9_eco.odb
