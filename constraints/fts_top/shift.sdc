create_clock -name scan_clk -period 10000 [get_ports fabric_clk]
set here [file dirname [info script]]
source $here/common.sdc

# shift mode moves the chains through the scan inputs of the flops, with test_mode bypassing the reset synchronizer
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its tree to every scan enable is timed against its 40% budget below;
# the functional paths that this times as well at 10 ns are the func mode's at 1.111 ns

# the tester holds the fabric reset released while the chains shift, so its gates on the outputs pass the flops
set_case_analysis 1 [get_ports fabric_rst_n]

set shift [at_mean_arrival scan_clk]

# every fabric port takes 40% of the shift period
set_input_delay -max 4000 {*}$shift $fabric_inputs
set_input_delay -min 0 {*}$shift $fabric_inputs
set_output_delay -max 4000 {*}$shift $fabric_outputs
set_output_delay -min 0 {*}$shift $fabric_outputs

# every chain ends in a slice's lockup latch, which opens on the falling edge, so scan_out counts from that edge
set_output_delay -max 4000 {*}$shift -clock_fall $scan_outputs
set_output_delay -min 0 {*}$shift -clock_fall $scan_outputs

source $here/jtag.sdc

set fabric_clock scan_clk
source $here/crossings.sdc
