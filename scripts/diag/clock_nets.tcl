# the top's clock trunk segments: slews at the buffers and report_net of each segment's net
# run as scripts/diag/clock_paths.tcl, with this script
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -global_routing
report_worst_slack -max
foreach b {clkbuf_1_0_0_fabric_clk clkbuf_1_1_0_fabric_clk clkbuf_1_0_1_fabric_clk clkbuf_1_1_1_fabric_clk clkbuf_0_fabric_clk} {
  set out [get_pins -of_objects [get_cells $b] -filter "direction==output"]
  set in [get_pins -of_objects [get_cells $b] -filter "direction==input"]
  set net [get_nets -of_objects $out]
  puts "== $b out net [get_full_name $net]"
  puts [format "in slew %.1f out slew %.1f" [get_property $in slew_max_rise] [get_property $out slew_max_rise]]
  report_net -digits 2 [get_full_name $net]
  catch {grt::report_wire_length -net [get_full_name $net] -global_route -detailed_route} e
}
