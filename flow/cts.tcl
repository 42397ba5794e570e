source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire is 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# register files off the tree
# The tree builder would give the register files a tree of their own, clocked well ahead of
# the flops, so their clock pins are taken off here and hung on the register tree below.
set hung_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hung_macros} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $hung_macro_clocks} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  dict set hung_pins $inst $pins
}

# clock trees
# Dummy loads are left out, because the tree builder finds no master for its dummy cell
# when several corners are loaded (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets

# the level's own edits on the built tree
set edits $::env(FLOW_DIR)/$design/cts_edits.tcl
if {[file exists $edits]} {
  source $edits
}

# register files on the register tree
# Each register file gets a buffer of its own at its clock pins, driven from the input net of
# the nearest leaf buffer, so it is clocked at the level of the flops around it.
set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$iterm getInst] 1
    }
  }
}
set index 0
dict for {inst pins} $hung_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf [dict keys $leaves] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock from %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tee -quiet -file $build/7_cts_clock.txt {report_clock_skew -setup}
tee -quiet -append -file $build/7_cts_clock.txt {report_clock_skew -hold}
tee -quiet -append -file $build/7_cts_clock.txt {report_clock_latency}
set clock_lines {}
foreach corner $corners {
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    lappend clock_lines [list "latency $corner" [format "%s %.1f ps (mean at the registers)" $name \
      [mean_clock_arrival $name $corner]]]
  }
}
stage_report 7_cts_tree $clock_lines

# timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $build/7_cts.odb
tee -quiet -file $build/7_cts_paths.txt {report_checks -path_delay max -scenes SS -group_path_count 5 -format end}
tee -quiet -append -file $build/7_cts_paths.txt {report_checks -path_delay min -scenes FF -group_path_count 5 -format end}
tee -quiet -append -file $build/7_cts_paths.txt {report_checks -path_delay max -scenes SS -fields {fanout capacitance slew}}
stage_report 7_cts $clock_lines
