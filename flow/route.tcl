set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
pin_access
set status [catch {
  tee -file $build/8_global_route.txt [list global_route -congestion_iterations 50 \
    -congestion_report_file $build/8_congestion.rpt -verbose]
} message]
set overflow unknown
regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} [exec cat $build/8_global_route.txt] -> overflow
if {$status} {
  write_db $build/8_grt_failed.odb
  error "global route failed with an overflow of $overflow: $message"
}
estimate_parasitics -global_routing
stage_report 8_grt_initial [list [list overflow "$overflow (global route)"]]

# the level's own edits on the global routes, ahead of the repair
set edits $::env(FLOW_DIR)/$design/route_edits.tcl
if {[file exists $edits]} {
  source $edits
  estimate_parasitics -global_routing
}

# repair on global route parasitics
# Extracted wires load more than the global route's estimate, so slew and capacitance are
# repaired with a margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Slew repair does not hold through timing repair: on a trial of the top, a net with eight
# loads that stood at 118 ps in run b8 left the stage at 273 ps, over the 224 ps that slew
# repair aims for. Slew and load are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas
# The kit's technology LEF states no antenna rules, so this finds nothing on ASAP7.
if {[check_antennas -report_file $build/8_antennas.txt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas -report_file $build/8_antennas.txt
}

estimate_parasitics -global_routing
global_connect
write_db $build/8_grt.odb
tee -quiet -file $build/8_grt_paths.txt {report_checks -path_delay max -scenes SS -group_path_count 10 -format end}
tee -quiet -append -file $build/8_grt_paths.txt {report_checks -path_delay min -scenes FF -group_path_count 10 -format end}
tee -quiet -append -file $build/8_grt_paths.txt {report_checks -path_delay max -scenes SS -fields {fanout capacitance slew}}
stage_report 8_grt [list [list overflow "$overflow (global route)"]]

# no pin over its slew or load limit on the global routes
set slew_over [sta::max_slew_violation_count]
set load_over [sta::max_capacitance_violation_count]
if {$slew_over > 0 || $load_over > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "global route: $slew_over pins over their slew limit and $load_over over their load limit"
}
puts "global route: no pin over its slew or load limit"

# detailed route
detailed_route -output_drc $build/8_route_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]

write_db $build/8_route.odb
stage_report 8_route [list [list overflow "$overflow (global route)"] \
  [list violations "$violations (detailed route)"]]
