# deliberate test bug: state macro 0 of the placed slice in build/fts_slice/5_place.odb is
# mirrored where it stands, so that its pins face the core edge instead of the centre
read_db build/fts_slice/5_place.odb
set inst [[ord::get_db_block] findInst {g_state\[0\].u_ram.u_macro}]
if {$inst eq "NULL" || [$inst getOrient] ne "MY"} {
  puts "fault not planted: no state macro 0 in orientation MY"
  exit 1
}
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $left $bottom
$inst setPlacementStatus $status
write_db build/fts_slice/5_place.odb
