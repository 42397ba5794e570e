create_clock -name scan_clk -period 10000 [get_ports fabric_clk]
set here [file dirname [info script]]
source $here/common.sdc

# shift mode moves the chains through the scan inputs of the flops
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its tree to every scan enable is timed against its 40% budget below;
# the functional paths that this times as well at 10 ns are the func mode's at 1.111 ns

set shift [at_mean_arrival scan_clk]

# every port takes 40% of the shift period
set_input_delay -max 4000 {*}$shift $spine_inputs
set_input_delay -min 0 {*}$shift $spine_inputs
set_output_delay -max 4000 {*}$shift $spine_outputs
set_output_delay -min 0 {*}$shift $spine_outputs

# scan_in is driven by the lockup latch that ends the previous segment, so its delay counts from the falling edge
set_input_delay -max 4000 {*}$shift -clock_fall [get_ports scan_in*]
set_input_delay -min 0 {*}$shift -clock_fall [get_ports scan_in*]
set_output_delay -max 4000 {*}$shift [get_ports scan_out*]
set_output_delay -min 0 {*}$shift [get_ports scan_out*]
