# clock tree
# The slices' clock pins are sinks with the insertion delay of their timing views, and the
# top has no register files of its own to hang on the tree.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The top's registers lie in three long bands, and clusters of up to 30 sinks across 80 um
# gave a latest register arrival of 467 ps at SS against 504 ps with the slice's 20 and 40.
set clock_cluster_size 30
set clock_cluster_diameter 80
set hung_macros {}
set hung_macro_clocks {}
set macro_clock_buffer {}

# timing repair
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 25
# Extracted slews and loads at the top ran up to 1.48 times the global route's estimate on long
# wires (run b8, slews over 280 ps; run r1, slice outputs over 20 fF, where 20% of margin left
# u_slice1/sw_rdata[6] at 29.54 fF against 28.8), so repair aims 35% below both limits.
set slew_margin 35
set cap_margin 35

# routing
set routing_adjustments {M2-M7 0.25}
set route_iterations 64

# finish
# Each gap takes fill of its neighbours' threshold voltage, so every flavour is listed.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# The kit's register files inside the slices have no layout, so their cells stay empty in the GDS.
set gds_allow_empty {fakeregfile_.*}
