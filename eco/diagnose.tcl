# Clock diagnosis of the top: register clock arrivals by region, the slices' clock pins, the
# registers on port paths, and the worst paths across the slice boundary and at the ports,
# each with its launch and capture clock arrivals. One corner a session, so that no latency
# mixes corners. Run from the project's root (eco/diagnose.sh sets the environment).
fconfigure stdout -buffering line

set corner $::env(DIAG_CORNER)
set mode $::env(DIAG_MODE)
source scripts/sim/cell_libs.tcl
read_cell_libs $corner
read_liberty $::env(DIAG_SLICE_DIR)/fts_slice_$corner.lib
read_db $::env(DIAG_DB)
read_spef $::env(DIAG_SPEF)
# with the tree built, the SDC's port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/fts_top/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "DIAG database $::env(DIAG_DB), parasitics $::env(DIAG_SPEF), mode $mode, corner $corner"

proc ps {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return $value
  }
  return [format %.1f $value]
}

# regions from the slices' outlines: north band, spine, south band, and the channels beside slices
set slices [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
if {[llength $slices] != 8} {
  error "the top holds [llength $slices] slices, not 8"
}
set boxes {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ys [lsort -integer -unique [lmap box $boxes { lindex $box 2 }]]
if {[llength $ys] != 2} {
  error "the slices stand in [llength $ys] rows, not 2"
}
set south_low [lindex $ys 0]
set north_low [lindex $ys 1]
set south_high [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 2] == $south_low ? [lindex $box 4] : [continue]} }]]
set north_high [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 2] == $north_low ? [lindex $box 4] : [continue]} }]]
set xmid [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
puts [format "DIAG rows: south %.1f-%.1f um, north %.1f-%.1f um, die centre x %.1f um" \
  [expr {double($south_low) / $dbu}] [expr {double($south_high) / $dbu}] \
  [expr {double($north_low) / $dbu}] [expr {double($north_high) / $dbu}] [expr {double($xmid) / $dbu}]]

proc region {inst} {
  lassign [[sta::sta_to_db_inst [get_cells $inst]] getLocation] x y
  set half [expr {$x < $::xmid ? "west" : "east"}]
  if {$y >= $::north_high} { return "north band $half" }
  if {$y < $::south_low} { return "south band $half" }
  if {$y >= $::south_high && $y < $::north_low} { return "spine $half" }
  return "beside slices $half"
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set median [lindex $sorted [expr {$count / 2}]]
  return [format "%5d pins  min %6.1f  median %6.1f  mean %6.1f  max %6.1f" $count [lindex $sorted 0] $median $mean [lindex $sorted end]]
}

# the clock net's driver and its place, for the leaf of a register
proc leaf_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    return "port"
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  return [format "%s (%.1f,%.1f)" $inst [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# 1. register clock arrivals of fabric_clk by region, late (max) rising
set by_region [dict create]
set arrival [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks fabric_clk]] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[lsearch -exact $::slices $name] >= 0} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} {
    continue
  }
  dict set arrival $name $late
  dict lappend by_region [region $name] $late
}
set all_top {}
foreach key [lsort [dict keys $by_region]] {
  puts "DIAG region [format %-20s $key] [stats [dict get $by_region $key]]"
  lappend all_top {*}[dict get $by_region $key]
}
puts "DIAG region [format %-20s {all top registers}] [stats $all_top]"
set all_mean [expr {[tcl::mathop::+ {*}$all_top] / [llength $all_top]}]

# 2. the slices' clock pins, early and late
set pins {}
foreach name $slices {
  set pin [get_pins $name/fabric_clk]
  set late [get_property $pin arrival_max_rise]
  lappend pins $late
  puts [format "DIAG slice %-9s %-18s early %6.1f late %6.1f  leaf %s" $name [region $name] \
    [get_property $pin arrival_min_rise] $late [leaf_of $pin]]
}
puts [format "DIAG slice pins spread %.1f ps, mean %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] [expr {[tcl::mathop::+ {*}$pins] / 8.0}]]

# 3. registers on port paths: data reached from an input port, or feeding an output port;
# fabric_rst_n reaches the top's registers only through u_reset's synchronizer, which the SDC
# times apart
set port_regs [dict create]
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "fabric_rst_n" ? [continue] : $port} }]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $arrival $inst]} { dict set port_regs $inst in }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} { continue }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $arrival $inst]} { dict set port_regs $inst [expr {[dict exists $port_regs $inst] ? "both" : "out"}] }
}
set values [lmap inst [dict keys $port_regs] { dict get $arrival $inst }]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts "DIAG port registers [stats $values]"
set order [lsort -real -stride 2 -index 1 [concat {*}[lmap inst [dict keys $port_regs] { list $inst [dict get $arrival $inst] }]]]
set spread {}
foreach {inst late} $order {
  lappend spread [expr {$late - $mean}]
}
puts [format "DIAG port registers latest %.1f, earliest %.1f: from their own mean %.1f at most %.1f ps, from the top registers' mean %.1f at most %.1f ps" \
  [lindex $order end] [lindex $order 1] $mean [tcl::mathfunc::max [expr {[lindex $order end] - $mean}] [expr {$mean - [lindex $order 1]}]] \
  $all_mean [tcl::mathfunc::max [expr {[lindex $order end] - $all_mean}] [expr {$all_mean - [lindex $order 1]}]]]
set leaves [dict create]
foreach {inst late} $order {
  set leaf [lindex [leaf_of [get_pins -of_objects [get_cells $inst] -filter "is_clock"]] 0]
  dict lappend leaves $leaf $late
}
foreach {inst late} [lrange $order end-29 end] {
  set pin [get_pins -of_objects [get_cells $inst] -filter "is_clock"]
  puts [format "DIAG late port register %6.1f (%+5.1f) %-4s %-48s %-20s leaf %s" $late [expr {$late - $mean}] \
    [dict get $port_regs $inst] $inst [region $inst] [leaf_of $pin]]
}
foreach {inst late} [lrange $order 0 19] {
  set pin [get_pins -of_objects [get_cells $inst] -filter "is_clock"]
  puts [format "DIAG early port register %6.1f (%+5.1f) %-4s %-48s %-20s leaf %s" $late [expr {$late - $mean}] \
    [dict get $port_regs $inst] $inst [region $inst] [leaf_of $pin]]
}
# leaves whose port registers stand furthest from the mean
set rows {}
dict for {leaf values} $leaves {
  lappend rows [list $leaf [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 14] {
  lassign $row leaf count low high
  puts [format "DIAG late leaf %-44s %3d port registers %6.1f-%6.1f" $leaf $count $low $high]
}
foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
  lassign $row leaf count low high
  puts [format "DIAG early leaf %-44s %3d port registers %6.1f-%6.1f" $leaf $count $low $high]
}

# clock paths of one slice of each column and of the latest port register: each buffer's
# cell, place, output arrival and slew, from the pin up to the port
proc walk {label pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set inst [get_cells -of_objects $driver]
    lappend ::walked [list $label [get_full_name $inst] [get_full_name $net]]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    puts [format "DIAG path %-40s %-36s %-22s (%5.1f,%5.1f) out %6.1f slew %5.1f fanout %d" $label [get_full_name $inst] \
      [get_property $inst ref_name] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
      [get_property $driver arrival_max_rise] [get_property $driver slew_max_rise] \
      [llength [get_pins -of_objects $net -filter "direction == input"]]]
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}
set walked {}
set columns [dict create]
foreach name $slices {
  dict set columns [lindex [leaf_of [get_pins $name/fabric_clk]] 0] $name
}
dict for {leaf name} $columns {
  walk $name [get_pins $name/fabric_clk]
}
set latest [lindex $order end-1]
walk $latest [get_pins -of_objects [get_cells $latest] -filter "is_clock"]

# 4. worst paths, with the clock arrivals at launch and capture
proc clock_pin_arrival {pin side} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set clock [get_pins -quiet -of_objects $inst -filter "is_clock"]
  if {[llength $clock] == 0} {
    return -
  }
  return [ps [get_property [lindex $clock 0] arrival_${side}_rise]]
}

proc show {label paths side} {
  set launch_side [expr {$side eq "max" ? "max" : "min"}]
  set capture_side [expr {$side eq "max" ? "min" : "max"}]
  # a timing query can drop the path ends, so they are read before the arrivals
  set rows [lmap end $paths { list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint] }]
  foreach row $rows {
    lassign $row slack start stop
    puts [format "DIAG %-28s %7.1f  %-52s -> %-52s launch %6s capture %6s" $label $slack \
      [get_full_name $start] [get_full_name $stop] \
      [clock_pin_arrival $start $launch_side] [clock_pin_arrival $stop $capture_side]]
  }
}

set slice_cells [get_cells $slices]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  show "$check worst" [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] $side
  foreach name $slices {
    show "$check from $name" [find_timing_paths -from [get_cells $name] -path_delay $side -group_path_count 2 -endpoint_path_count 1 -sort_by_slack] $side
    show "$check to $name" [find_timing_paths -to [get_cells $name] -path_delay $side -group_path_count 2 -endpoint_path_count 1 -sort_by_slack] $side
  }
  show "$check from inputs" [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] $side
  show "$check to outputs" [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] $side
}
# picture of the clock paths just walked: their nets and buffers highlighted, each buffer
# labelled with its threshold-voltage flavour and each slice with its clock pin's late
# arrival; the drawing commands run in the layout viewer, without a window
if {[info exists ::env(DIAG_PICTURE)]} {
  # the viewer's select takes a glob pattern
  proc exact {name} {
    return [regsub -all {[][*?\\]} $name {\\&}]
  }
  proc at {x y} {
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  set draw {}
  foreach row $walked {
    lassign $row label inst net
    set group [expr {[lsearch -exact $slices $label] >= 0 ? 0 : 1}]
    lappend draw "incr ::selected \[[list select -type Net -name [exact $net] -highlight $group]\]"
    lappend draw "incr ::selected \[[list select -type Inst -name [exact $inst] -highlight $group]\]"
    set db_inst [$block findInst $inst]
    regexp {_([A-Z]+)$} [[$db_inst getMaster] getName] -> flavour
    set box [$db_inst getBBox]
    lappend draw [list add_label -position [at [$box xMax] [$box yMax]] -color white -size 11 -anchor "bottom left" $flavour]
  }
  foreach name $slices {
    set box [[$block findInst $name] getBBox]
    set late [get_property [get_pins $name/fabric_clk] arrival_max_rise]
    lappend draw [list add_label -position [at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2 - 12 * $dbu}]] \
      -color yellow -size 14 -anchor "top center" [format "%.1f ps" $late]]
  }
  set die [$block getDieArea]
  lappend draw [list add_label -position [at [$die xMin] [$die yMin]] -color white -size 14 -anchor "bottom left" \
    " $::env(DIAG_PICTURE_TITLE)"]
  lappend draw [list save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(DIAG_PICTURE)]
  lappend draw gui::hide
  set ::selected 0
  gui::show [join $draw "\n"] false
  if {$::selected != 2 * [llength $walked]} {
    error "the viewer found $::selected of the [expr {2 * [llength $walked]}] nets and buffers to highlight"
  }
  if {![file exists $::env(DIAG_PICTURE)]} {
    error "no picture was written to $::env(DIAG_PICTURE)"
  }
  puts "DIAG picture $::env(DIAG_PICTURE)"
}
puts "DIAG done"
