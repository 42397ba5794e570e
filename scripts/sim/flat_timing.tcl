fconfigure stdout -buffering line

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# one corner a session, so that no clock latency mixes corners
source scripts/sim/cell_libs.tcl
read_cell_libs $corner

# the register files have a typical view only, which the SDC derates
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_32x46.lib

# both levels as netlists, so that the slices' own paths are timed with the top's
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fts_top

set slices [get_cells -filter "ref_name == fts_slice" *]
if {[llength $slices] != 8} {
  error "the top holds [llength $slices] slices, not 8"
}

# Each slice copy's nets join the top's network of the net they meet at the slice pin, so
# the top's SPEF is read first. sta::with_output_to_variable would drop an error here, since
# it runs its body outside this scope, so the reader's messages are taken by redirection.
sta::redirect_string_begin
set failed [catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
} message]
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages
if {$failed} {
  error "reading SPEF: $message"
}

# parasitics on every driver and load
# A name that matches nothing, a slice read under the wrong path or a net missing from
# either SPEF shows as a reader warning, a driver without parasitics or a load that its
# driver's network does not reach. A driver with no load has no wire to extract, so an
# input port or a cell output that drives nothing is accepted, and the cell outputs are
# listed in the log.
set problems {}
set warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
if {[llength $warnings] > 0} {
  lappend problems "[llength $warnings] warnings reading SPEF, first: [lindex $warnings 0]"
}

sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
puts -nonewline $report
set section ""
set unannotated {}
set partial {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend $section $name
  } elseif {![regexp {^(  \S+)?$} $line] || $section eq ""} {
    error "unexpected line in report_parasitic_annotation: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  error "cannot read report_parasitic_annotation:\n$report"
}

set unconnected 0
set unloaded {}
set unexplained {}
foreach name $unannotated {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    incr unconnected
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0} {
    lappend unloaded $name
  } else {
    lappend unexplained $name
  }
}
if {[llength $unexplained] > 0} {
  lappend problems "[llength $unexplained] drivers without parasitics: [lrange $unexplained 0 4]"
}
if {[llength $partial] > 0} {
  lappend problems "[llength $partial] drivers whose parasitics miss loads: [lrange $partial 0 4]"
}
if {[llength $problems] > 0} {
  error "parasitics incomplete, [join $problems {; }]"
}
puts "$unconnected input ports that drive nothing, and [llength $unloaded] cell outputs with no load, have no parasitics"
foreach name $unloaded {
  puts "  no load: $name"
}

# Port paths are left to each level's sign-off. The SDC is read before the clocks are
# propagated, so that its port budgets skip the search for the registers' mean arrival,
# which takes minutes at this size, and the port paths are then cut.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts [format "RESULT %s %s setup %.1f hold %.1f unannotated %d" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $unconnected]
