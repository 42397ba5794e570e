source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/fts_slice/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the M5 straps are the slice's supply pins, which the top reaches with via stacks from M8
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]

# east row ends
# the rows end a halo short of the east state macros, where the regular VDD strap falls in
# the halo and leaves the last cells on 5 um of rail, so one more pair of straps stands a
# quarter pitch inside the row ends
set core [$block getCoreArea]
set east_macro [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "R0"} {
    set east_macro [expr {min($east_macro, [[$inst getBBox] xMin])}]
  }
}
set east_offset [expr {($east_macro - [$core xMin]) / double($dbu) - $macro_pin_halo - $strap_pitch / 4}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $east_offset -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# register files
# their supply pins are M4 bars across the whole macro, so the core straps that pass
# over them only need the M4 to M5 vias
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

# straps over the register files
# a file draws about 6 mW through its M4 bars, more than the vias under one core strap of
# each rail can carry within the drop limit, so straps of both rails cross every file at a
# finer pitch on the core straps' pattern, with a V4 via on every bar, and join the supply
# pins. A pdngen macro grid with its own M5 straps is not used, because it removes the core
# straps over the file and leaves the file and its straps apart from the rest of the grid.
set layer [$tech findLayer $strap_layer]
set width [expr {round($strap_width * $dbu)}]
set step [expr {round($macro_strap_pitch * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [lindex [[$block findBTerm $net_name] getBPins] 0]
  set existing {}
  foreach box [$pin getBoxes] {
    lappend existing [$box xMin]
  }
  set first_strap [tcl::mathfunc::min {*}$existing]

  set via {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
        set via [$box getBlockVia]
        break
      }
    }
    if {$via ne ""} {
      break
    }
  }
  if {$via eq ""} {
    error "no M4 to M5 via on $net_name"
  }

  set straps 0
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    set bars {}
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      lassign $geometry bar_layer rect
      if {[$bar_layer getName] eq "M4"} {
        lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set left [lindex [lsort -integer -index 0 $bars] 0 0]
    set right [lindex [lsort -integer -index 2 $bars] end 2]
    set outline [$inst getBBox]

    set index [expr {int(ceil(($left - $first_strap) / double($step)))}]
    for {set x [expr {$first_strap + $index * $step}]} {$x + $width <= $right} {incr x $step} {
      if {$x in $existing} {
        continue
      }
      odb::dbSBox_create $wire $layer $x [$outline yMin] [expr {$x + $width}] [$outline yMax] STRIPE
      odb::dbBox_create $pin $layer $x [$outline yMin] [expr {$x + $width}] [$outline yMax]
      foreach bar $bars {
        odb::dbSBox_create $wire $via [expr {$x + $width / 2}] \
          [expr {([lindex $bar 1] + [lindex $bar 3]) / 2}] STRIPE
      }
      incr straps
    }
  }
  puts "$net_name: $straps straps over the register files"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
