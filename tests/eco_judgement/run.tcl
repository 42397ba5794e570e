# Test of the ECO stage's judgement of router violations (release 1.2, eco/link_mask_eco.tcl)
#
# The stage fails when a violation that the detailed router leaves is its own: one of its
# shapes belongs to a net that the stage routed, to a new cell, or to a source that is no net
# or cell, or its box meets a new cell's window. Any other violation is listed as standing. The
# stage needs release 1.1's routed top, so this test cuts the judgement and the procedures that
# it calls out of the script, as they stand there, and runs them in tclsh on made-up violation
# reports, with stand-ins for the database objects. Each report must give the outcome written
# beside it. The test fails when a piece is not found in the script, or when any report gives
# another outcome.
#
# Usage: tclsh tests/eco_judgement/run.tcl [SCRIPT]  (default eco/link_mask_eco.tcl)

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set script [expr {$argc > 0 ? [lindex $argv 0] : "$root/eco/link_mask_eco.tcl"}]
set handle [open $script]
set text [read $handle]
close $handle
set lines [split $text \n]

# A procedure from 'proc NAME {' to the first line that is a lone '}'.
proc cut_proc {name} {
  set start [lsearch -regexp $::lines "^proc $name \{"]
  if {$start < 0} {
    error "procedure $name not found in $::script"
  }
  set end [lsearch -start $start -exact $::lines "\}"]
  if {$end < 0} {
    error "end of procedure $name not found in $::script"
  }
  return [join [lrange $::lines $start $end] \n]
}
# The judgement: from its comment to the line ahead of the routed database's write.
proc cut_block {first last} {
  set start [lsearch -exact $::lines $first]
  set end [lsearch -start [expr {$start + 1}] -exact $::lines $last]
  if {$start < 0 || $end < 0} {
    error "judgement between '$first' and '$last' not found in $::script"
  }
  return [join [lrange $::lines $start [expr {$end - 1}]] \n]
}
set judgement [cut_block \
  "# Each violation that the router leaves is the ECO's when one of its shapes belongs to a net" \
  "# The routed database is written ahead of extraction, which drops the router's patches. The"]
foreach name {plain window_bins add_box meets_box in_window} {
  eval [cut_proc $name]
}

# Stand-ins. Database units as in the top's database (4,000 a micron); one new cell, whose box
# with the script's window margins (0.3 um across, 0.15 um up and down) is the only window.
set dbu 4000
set window_x [expr {int(0.3 * $dbu)}]
set window_y [expr {int(0.15 * $dbu)}]
set window_bin [expr {5 * $dbu}]
set windows [dict create]
add_box windows [list [expr {100 * $dbu - $window_x}] [expr {50 * $dbu - $window_y}] \
  [expr {101 * $dbu + $window_x}] [expr {51 * $dbu + $window_y}]]
proc object {name} {
  proc $name {method} "if {\$method ne {getName}} {error {stand-in asked for another method}}
    return [list $name]"
  return $name
}
set keep [dict create [object routed_a] 1 [object {routed\[3\]}] 1]
set new_cells [list [object eco2_mask_reg_0]]
proc say {text} {
  lappend ::said $text
}
proc write_db {path} {
  lappend ::written [file tail $path]
}

set out [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] eco_judgement.[pid]]
file mkdir $out

# One violation in the form of this OpenROAD's detailed router, as in sign-off's routing reports:
# type, then tab-indented sources (one space between, none after) and box in microns with layer.
proc violation {kind sources x0 y0 x1 y1 layer} {
  return [format "violation type: %s\n\tsrcs: %s\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s\n" \
    $kind $sources $x0 $y0 $x1 $y1 $layer]
}
set far_a [violation Short "net:clk_trunk_3 net:VSS" 10.0 10.0 10.1 10.1 M2]
set far_b [violation "Metal Spacing" "net:other_4 inst:u_slice_3" 20.0 30.0 20.2 30.1 M3]
# name: expected outcome, the router's count, the report
set cases [list \
  standing      pass                                 2 "$far_a$far_b" \
  empty         pass                                 0 "" \
  routed_net    "detailed route ends with 1 violations of the ECO" 2 "$far_a[violation Short {net:routed_a net:VSS} 10.0 12.0 10.1 12.1 M2]" \
  escaped_name  "detailed route ends with 1 violations of the ECO" 1 [violation Short "net:routed\\\[3\\\] net:other_5" 10.0 12.0 10.1 12.1 M1] \
  new_cell      "detailed route ends with 1 violations of the ECO" 2 "$far_b[violation {Cut Spacing} {inst:eco2_mask_reg_0 net:other_6} 40.0 40.0 40.1 40.1 V1]" \
  in_window     "detailed route ends with 1 violations of the ECO" 1 [violation Short "net:other_7 net:VDD" 101.2 51.1 101.25 51.2 M1] \
  window_edge   pass                                 1 [violation Short "net:other_7 net:VDD" 101.35 51.1 101.4 51.2 M1] \
  other_source  "detailed route ends with 1 violations of the ECO" 1 [violation Short "obs:blockage net:other_8" 70.0 70.0 70.1 70.1 M2] \
  two_own       "detailed route ends with 2 violations of the ECO" 3 "[violation Short {net:routed_a} 1.0 1.0 1.1 1.1 M2]$far_a[violation Short {inst:eco2_mask_reg_0} 2.0 2.0 2.1 2.1 M1]" \
  unread_line   "line of the violation report not read: \tcongestion: 3" 1 "$far_a\tcongestion: 3\n" \
  count_differs "the violation report lists 2 violations, the router counted 3" 3 "$far_a$far_b" \
]

set missed 0
foreach {case expected count report} $cases {
  set handle [open $out/eco2_route_drc.rpt w]
  puts -nonewline $handle $report
  close $handle
  set violations $count
  set said {}
  set written {}
  if {[catch $judgement message]} {
    set outcome $message
  } else {
    set outcome pass
  }
  set standing_lines 0
  if {[file exists $out/eco2_route_standing.txt]} {
    set h [open $out/eco2_route_standing.txt]
    set standing_lines [llength [lsearch -all -not -exact [split [read $h] \n] ""]]
    close $h
    file delete $out/eco2_route_standing.txt
  }
  set ok [expr {$outcome eq $expected}]
  if {$ok && [string match "detailed route ends with*" $expected] && $written ne "9_eco2_route_failed.odb"} {
    set ok 0
    set outcome "$outcome, but the failed database was not written"
  }
  if {$ok && $expected eq "pass" && ($written ne "" || $standing_lines != $count)} {
    set ok 0
    set outcome "pass with $standing_lines standing lines for $count violations, written: $written"
  }
  puts [format "%-5s %-14s expected: %s; gave: %s" [expr {$ok ? "PASS" : "FAIL"}] $case $expected $outcome]
  if {!$ok} {
    incr missed
  }
}
file delete -force $out
if {$missed > 0} {
  puts "FAIL: $missed of [expr {[llength $cases] / 4}] reports gave another outcome than expected ($script)"
  exit 1
}
puts "PASS: all [expr {[llength $cases] / 4}] reports gave the expected outcome ($script)"
