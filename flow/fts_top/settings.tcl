# floorplan
set die_margin 0.54
set side_margin 2.16
set channel 10.8
set south_band 8.64
set spine 54.0
set north_band 10.8
set slice_halo_x 5.4
set slice_halo_y 0.54
# The address pins stand next to the middle, where placement puts the AHB-Lite registers: with
# them at the west end, the read path into u_ahb.read_lane crossed 240 um of the north band.
set north_order {
  hwdata* hprot* hburst* hsize* hwrite htrans* haddr* hsel hready hreadyout hrdata* hresp
  tck tms tdi tdo trst_n scan_in* scan_out* scan_en test_mode
}
set reset_port fabric_rst_n
set clock_port fabric_clk
set pin_layer M5
set pin_size {0.024 0.384}
set pin_corner_keepout 2.0
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# power grid
# M5 straps over the top's rows; M8 straps in VSS and VDD pairs, one pair centred on each slice
# row's centre line and the rest at the pitch nearest the target that keeps both rows' pairs on
# it; M9 straps in pairs over the whole die. Spacing on M8 and M9 is the deck's 1.0 um for wide
# wires, and 2.0 um is their widest. The via stacks from M5 to M8 take at most six rows of
# cuts, so that their M6 pads stay within the 0.64 um that M6 allows.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set mesh8_width 2.0
set mesh8_spacing 1.0
set mesh8_target_pitch 6.1
set mesh9_width 2.0
set mesh9_spacing 1.0
set mesh9_pitch 6.0
set stack_rows 6

# placement
set place_density 0.45
