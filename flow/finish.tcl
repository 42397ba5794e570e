set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# database, DEF and netlist
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# GDS
# The technology file lists every LEF by its full path, because KLayout reads relative
# paths from the DEF's folder and would otherwise drop the vias with only a warning.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach lib [$db getLibs] {
  foreach folder [list $platform/lef $::env(SLICE_DIR)] {
    if {[file exists $folder/[$lib getName].lef]} {
      lappend lefs [file normalize $folder/[$lib getName].lef]
      break
    }
  }
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_elements ""
foreach lef $lefs {
  append lef_elements "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_elements technology
# Split into two-point paths, a wire whose first or last segment is shorter than half its
# width lost that segment in the GDS (seven M2 stubs of the top's ECO routes), so wires are
# read as joined paths.
regsub {<lefdef>} $technology "<lefdef><joined-paths>true</joined-paths>" technology
set lyt [open $build/final.lyt w]
puts -nonewline $lyt $technology
close $lyt

set gds_files [lsort [glob $platform/gds/asap7sc7p5t_28_*.gds]]
foreach gds $::env(MACRO_GDS) {
  lappend gds_files [file normalize $gds]
}
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build/final.def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=[file normalize $build/final.gds] \
  -rd tech_file=[file normalize $build/final.lyt] -rd layer_map= \
  -r [file dirname [file dirname $platform]]/util/def2stream.py >@ stdout 2>@ stderr

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

tee -quiet -file $build/final_paths.txt {report_checks -path_delay max -scenes SS -group_path_count 10 -format end}
tee -quiet -append -file $build/final_paths.txt {report_checks -path_delay min -scenes FF -group_path_count 10 -format end}
tee -quiet -append -file $build/final_paths.txt {report_checks -path_delay min -scenes SS -group_path_count 10 -format end}
tee -quiet -append -file $build/final_paths.txt {report_checks -path_delay max -scenes SS -fields {fanout capacitance slew}}
tee -quiet -file $build/final_clock.txt {report_clock_skew -setup}
tee -quiet -append -file $build/final_clock.txt {report_clock_skew -hold}
tee -quiet -append -file $build/final_clock.txt {report_clock_latency}
tee -quiet -file $build/final_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
stage_report final
