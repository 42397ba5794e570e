# picture of the cells that release 1.2 adds and their nets, on the ECO's final database
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the new cells: the ECO's own gates and the registers it adds
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match eco2_* $name] || [string match u_ahb.link_mask* $name]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no cell of the ECO in $::env(INPUT_DB)"
}

set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] < 40} {
      gui::highlight_net [$net getName] 1
    }
  }
}
set margin [expr {10 * $dbu}]
save_image -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(PICTURE)
puts "picture of [llength $cells] cells in [format {%.1f x %.1f um} [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]"
