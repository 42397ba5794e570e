source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/fts_top/settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 pitch and offset from the slices' centre lines
# Sign-off's static drop analysis draws each slice's current from its M5 pins along the
# slice's centre line, while the slice's own analysis holds those pins at the supply. A pair of
# M8 straps therefore lies on each row's centre line, with its via stacks on the pins there, and
# the pitch is the one nearest the target that fits a whole number of pitches between the two
# rows' lines, so that the pins are fed along their length as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fts_slice"} {
    set box [$inst getBBox]
    lappend centre_lines [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set centre_lines [lsort -real -unique $centre_lines]
if {[llength $centre_lines] != 2} {
  error "expected the slices in two rows, found centre lines at $centre_lines"
}
set span [expr {[lindex $centre_lines 1] - [lindex $centre_lines 0]}]
set mesh8_pitch [expr {$span / round($span / $mesh8_target_pitch)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pair_half [expr {($mesh8_width + $mesh8_spacing) / 2.0}]
set mesh8_offset [expr {fmod([lindex $centre_lines 0] - $core_y0 - $pair_half, $mesh8_pitch)}]
puts [format "M8 pairs every %.3f um, centred on %s" $mesh8_pitch $centre_lines]

# rails, straps and mesh
# the top's rows are fed like the slice's, over M5 straps, and the M8 and M9 mesh above
# reaches them and the slices' M5 pins with via stacks
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh8_width -spacing $mesh8_spacing \
  -pitch $mesh8_pitch -offset $mesh8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh9_width -spacing $mesh9_spacing \
  -pitch $mesh9_pitch -offset [expr {$mesh9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the default via arrays put V6 cuts 34 nm apart and V8 cuts 57 nm apart, closer than
# the deck allows (45 nm on V6), so the stacks and the mesh vias get wider cut pitches
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# slices
define_pdn_grid -name slices -macro -cells fts_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# each centre line has a strap of each rail within a strap width and spacing
foreach line $centre_lines {
  foreach net {VDD VSS} {
    set nearest 1e9
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
          continue
        }
        set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2.0 / $dbu - $line)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest > $pair_half + 1e-3} {
      error [format "the nearest %s strap on M8 lies %.3f um from the centre line at %.3f" $net $nearest $line]
    }
  }
}

write_db $build/3_pdn.odb
