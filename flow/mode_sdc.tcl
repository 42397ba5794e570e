set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set mode $::env(MODE)

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

read_sdc constraints/$design/$mode.sdc
write_sdc -no_timestamp $build/${design}_$mode.sdc
