fconfigure stdout -buffering line

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# the mode's SDC after the parasitics, as for the hand-off views, since its port budgets
# count from the registers' mean clock arrival
read_spef $::env(SPEF)
read_sdc constraints/fts_top/$::env(MODE).sdc
set_propagated_clock [all_clocks]

proc worst {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none none"
  }
  set path [lindex $paths 0]
  return [format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# worst slack by interface
foreach {name direction pattern} {
  enq_in from {enq?_valid enq?_voq* enq?_bytes*}
  enq_out to {enq?_ready}
  crd_in from {crd?_valid crd?_voq* crd?_cells*}
  crd_out to {crd?_ready}
  cmd_in from {cmd?_ready}
  cmd_out to {cmd?_valid cmd?_data*}
  ahb_in from {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
  ahb_out to {hreadyout hrdata* hresp}
  scan_in from {scan_in* scan_en test_mode}
  scan_out to {scan_out*}
  jtag_in from {tms tdi}
  jtag_out to {tdo}
  fabric_rst_n from {fabric_rst_n}
  trst_n from {trst_n}
} {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "no port matches $pattern"
  }
  puts "PORT $name [llength $ports] [worst $direction $ports max] [worst $direction $ports min]"
}

# clock arrival at each slice's pin, early as at capture and late as at launch
set slices [get_cells -filter "ref_name == fts_slice" *]
if {[llength $slices] != 8} {
  error "the top holds [llength $slices] slices, not 8"
}
foreach slice $slices {
  set pin [get_pins [get_full_name $slice]/fabric_clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts [format "SLICE %s %.1f %.1f" [get_full_name $slice] $early $late]
}
