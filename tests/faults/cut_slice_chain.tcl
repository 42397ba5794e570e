# deliberate test bug: the scan input of flop 120 of the slice's chain 2 is disconnected in
# build/fts_slice/6_stitch.odb, which cuts the stitched chain in two
read_db build/fts_slice/6_stitch.odb
set block [ord::get_db_block]

set report [open build/fts_slice/scan_chains.txt]
set lines [split [read $report] \n]
close $report
set start [lsearch -regexp $lines {^chain 2 }]
set name [string trim [lindex $lines [expr {$start + 120}]]]

set found {}
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $name} {
    lappend found $inst
  }
}
if {[llength $found] != 1 || [string match "chain *" $name]} {
  puts "fault not planted: [llength $found] instances named $name"
  exit 1
}
[[lindex $found 0] findITerm SI] disconnect
write_db build/fts_slice/6_stitch.odb
