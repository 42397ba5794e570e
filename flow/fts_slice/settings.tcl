# floorplan
set utilization 0.53
set cell_growth 1.10
set die_margin 0.54
set port_band 4.32
set aspect_ratio 1.2
set south_band 16.2
set port_order {
  fabric_clk rst_n slice_id* clear_done enq_* crd_* sw_* dsc0_* dsc1_* acc_* cfg_* bist_*
  scan_in* scan_out* scan_en test_mode
}
set pin_layer M5
set pin_size {0.024 0.384}
set pin_corner_keepout 2.0
set macro_pin_halo 3.0
set macro_row_halo 0.2
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set macro_strap_pitch 0.54

# placement
set place_density 0.62
