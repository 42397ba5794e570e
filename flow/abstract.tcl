set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Slew limit on the block's data inputs in its timing views, in ps
# The block's own sign-off times its inputs behind a BUFx2 (constraints/fts_slice/common.sdc),
# and its timing model gives each input a setup and hold constraint that does not depend on the
# input's slew. The limit makes the top's repair buffer any net that would reach an input with
# a slower edge than the block was timed for, and makes the top's sign-off judge it.
set input_max_transition 100

# Adds max_transition to every data input pin of a Liberty file that write_timing_model wrote:
# pins of direction input that are neither a clock nor a supply. Fails if it finds none.
proc limit_input_slew {file limit} {
  set in [open $file r]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set group ""
  set added 0
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    lappend out $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> kind name]} {
      set group [list $kind $name]
      continue
    }
    if {![regexp {^(\s*)direction : input;} $line -> indent]} {
      continue
    }
    lassign $group kind name
    if {$kind ne "pin" || $name in {VDD VSS}} {
      continue
    }
    if {[regexp {clock : true;} [lindex $lines [expr {$i + 1}]]]} {
      continue
    }
    lappend out "${indent}max_transition : $limit;"
    incr added
  }
  if {$added == 0} {
    error "$file: no data input pin found for the slew limit"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "$file: max_transition $limit on $added input pins"
}

# Load limit on the block's outputs in its timing views, in fF
# Every output leaves the block through an output buffer of x2 or x3 drive, and write_timing_model
# gives the pin no limit, so the top saw none: a 160 um wire from slice 7's scan_out[0] reached
# 362 ps of slew at the far end at SS (run s11). At 28.8 fF the weakest of these buffers has a
# 100 ps edge at SS, the edge the block's inputs are held to, so the limit makes the top's repair
# buffer long wires beside the pin.
set output_max_capacitance 28.8

# Adds max_capacitance to every output pin of such a Liberty file. Fails if it finds none.
proc limit_output_load {file limit} {
  set in [open $file r]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set group ""
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> kind name]} {
      set group [list $kind $name]
      continue
    }
    if {![regexp {^(\s*)direction : output;} $line -> indent]} {
      continue
    }
    lassign $group kind name
    if {$kind ne "pin"} {
      continue
    }
    lappend out "${indent}max_capacitance : $limit;"
    incr added
  }
  if {$added == 0} {
    error "$file: no output pin found for the load limit"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "$file: max_capacitance $limit on $added output pins"
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  set spef $build/final.spef
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
  }
  read_spef -corner $corners $spef
  write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
  limit_input_slew $build/${design}_$corners.lib $input_max_transition
  limit_output_load $build/${design}_$corners.lib $output_max_capacitance
  report_clock_latency
}
