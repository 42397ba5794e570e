create_clock -name fabric_clk -period 1111 [get_ports fabric_clk]
create_clock -name tck -period 20000 [get_ports tck]

# the views carry the top's clock trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# no driving cell, since the timing model would count the clock port's cell into every arc
set_load 5 [all_outputs]
