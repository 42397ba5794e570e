# fabric_clk paths from each slice's clock pin back to the port, with each buffer's place and output arrival
# run from the project's root: DESIGN=fts_top BUILD=/tmp FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7
#   INPUT_DB=build/fts_top/8_grt.odb CORNERS=SS SLICE_DIR=build/fts_slice FLOW_SDC=constraints/fts_top/func.sdc
#   DONT_USE_CELLS= openroad -no_init -threads 1 -exit scripts/diag/clock_paths.tcl
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -global_routing
report_worst_slack -max
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach s {0 1 2 3 4 5 6 7} {
  puts "=== u_slice$s"
  set path [get_pins u_slice$s/fabric_clk]
  # walk back through the buffers
  set pin $path
  set chain {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -of_objects $net -filter "direction==output" -quiet]
    if {[llength $drv] == 0} { lappend chain "port"; break }
    set inst [get_cells -of_objects $drv]
    set dbinst [[ord::get_db_block] findInst [get_full_name $inst]]
    lassign [$dbinst getLocation] x y
    set arr [get_property [get_pins $drv] arrival_max_rise ]
    set fan [llength [get_pins -of_objects $net -filter "direction==input"]]
    lappend chain [format "%s %s (%.1f,%.1f) arr %.1f fanout %d" [get_full_name $inst] [get_property $inst ref_name] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [expr {$arr}] $fan]
    set ins [get_pins -of_objects $inst -filter "direction==input"]
    set pin [lindex $ins 0]
  }
  puts [join $chain "\n"]
  puts [format "pin arrival %.1f" [get_property $path arrival_max_rise]]
}
