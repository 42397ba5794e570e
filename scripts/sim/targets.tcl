set level $::env(TARGETS_LEVEL)
set final $::env(TARGETS_FINAL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc row {target figure limit verdict} {
  puts "ROW $target|$figure|$limit|$verdict"
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

# cells
# Fill and decaps come after placement and count in no figure. Taps count in the
# utilization, as they take row space, but not among the cells that choose a threshold.
set logic 0
set slvt 0
set unplaced 0
set area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set area [expr {$area + $size}]
    lappend blocks $inst
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + $size}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# threshold voltage
if {$logic == 0} {
  row "SLVT share" "no cells" "at most 32 %" FAIL
} else {
  set share [expr {100.0 * $slvt / $logic}]
  row "SLVT share" [format "%.1f %% of %d cells" $share $logic] "at most 32 %" [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set figure [format "%.1f %% of %.0f um2 (cells, taps and macros)" $utilization $core_area]
if {$level ne "fts_slice"} {
  row "utilization" $figure "" INFO
} elseif {$unplaced > 0} {
  row "utilization" "$unplaced cells not placed" "50 to 56 %" FAIL
} else {
  row "utilization" $figure "50 to 56 %" [expr {$utilization >= 50.0 && $utilization <= 56.0 ? "PASS" : "FAIL"}]
}

# slice rows and channels
if {$level eq "fts_top"} {
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  row "aspect ratio" [format "%.2f (%.1f x %.1f um)" $ratio [microns [$die dx]] [microns [$die dy]]] "1.8 to 2.2" \
    [expr {$ratio >= 1.8 && $ratio <= 2.2 ? "PASS" : "FAIL"}]

  set slices [lmap inst $blocks { expr {[[$inst getMaster] getName] eq "fts_slice" ? $inst : [continue]} }]
  if {[llength $slices] != 8} {
    row "channels" "[llength $slices] slices placed" "8 slices, at most 12 um" FAIL
  } else {
    # two rows, split at the widest gap between the slices' centres
    set centres [lsort -real -index 1 [lmap inst $slices {
      set box [$inst getBBox]
      list $inst [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }]]
    set split 0
    set widest -1
    for {set index 1} {$index < 8} {incr index} {
      set gap [expr {[lindex $centres $index 1] - [lindex $centres [expr {$index - 1}] 1]}]
      if {$gap > $widest} {
        set widest $gap
        set split $index
      }
    }
    set rows [list [lmap entry [lrange $centres 0 [expr {$split - 1}]] { lindex $entry 0 }] \
                   [lmap entry [lrange $centres $split end] { lindex $entry 0 }]]
    set widths {}
    foreach slice_row $rows {
      set ordered [lsort -integer -index 1 [lmap inst $slice_row { list $inst [[$inst getBBox] xMin] }]]
      for {set index 1} {$index < [llength $ordered]} {incr index} {
        set left [[lindex $ordered [expr {$index - 1}] 0] getBBox]
        set right [[lindex $ordered $index 0] getBBox]
        lappend widths [microns [expr {[$right xMin] - [$left xMax]}]]
      }
    }
    set south [lindex $rows 0]
    set north [lindex $rows 1]
    set spine [microns [expr {[tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]] - \
                              [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]}]]
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    set ok [expr {[llength $south] == 4 && $widest <= 12.0 && $narrowest >= 0.0}]
    row "channels" [format "%d and %d slices a row, %.2f to %.2f um" [llength $south] [llength $north] $narrowest $widest] \
      "4 a row, 0 to 12 um" [expr {$ok ? "PASS" : "FAIL"}]
    row "spine" [format "%.2f um between the rows" $spine] "" INFO
  }
}

# clock tree
# Before the tree the clock port drives every register itself.
set clock_net [[$block findBTerm fabric_clk] getNet]
set sinks [llength [$clock_net getITerms]]
if {$sinks > 64} {
  set text "not available (no clock tree, the port drives $sinks pins)"
  row "clock skew" $text "" [expr {$final ? "FAIL" : "N/A"}]
  row "clock insertion delay" $text "" [expr {$final ? "FAIL" : "N/A"}]
} else {
  source scripts/sim/cell_libs.tcl
  read_cell_libs SS
  foreach lib $::env(TARGETS_MACRO_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(TARGETS_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
    read_spef $::env(TARGETS_SPEF)
    set source "SS, $::env(TARGETS_SPEF)"
  } else {
    estimate_parasitics -placement
    set source "SS, placement estimate"
  }

  # report_clock_skew takes no -clocks here (an OpenROAD fault), so the fabric clock's part is cut out
  sta::with_output_to_variable skew { report_clock_skew -setup -digits 1 }
  sta::with_output_to_variable latency { report_clock_latency -clocks fabric_clk -digits 1 }
  puts $skew
  puts $latency
  if {[regexp {Clock fabric_clk\n(?:[^\n]+\n)*?\s*(-?[0-9.]+) clock uncertainty\n(?:[^\n]+\n)*?\s*(-?[0-9.]+) setup skew} $skew -> uncertainty value]} {
    row "clock skew" [format "%.1f ps setup skew less %.1f ps uncertainty (%s)" [expr {$value - $uncertainty}] $uncertainty $source] "" INFO
  } else {
    row "clock skew" "not read from report_clock_skew" "" FAIL
  }
  if {[regexp {(?n)^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $latency -> earliest latest]} {
    row "clock insertion delay" "$earliest to $latest ps ($source)" "" INFO
  } else {
    row "clock insertion delay" "not read from report_clock_latency" "" FAIL
  }

  # clock pins of the hardened blocks against the registers' median
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm fabric_clk] ne "NULL"} {
      set pin [get_pins [$inst getName]/fabric_clk]
      lappend pins [list [$inst getName] [get_property $pin arrival_max_rise]]
    }
  }
  if {[llength $pins] > 0} {
    foreach item [lsort -index 0 $pins] {
      puts [format "clock pin %s/fabric_clk %.1f ps" {*}$item]
    }
    set arrivals [lmap item $pins {lindex $item 1}]
    set registers {}
    set blocks [lmap item $pins {lindex $item 0}]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set arrival [get_property $pin arrival_max_rise]
      if {[get_full_name [get_cells -of_objects $pin]] ni $blocks && $arrival ne ""} {
        lappend registers $arrival
      }
    }
    set registers [lsort -real $registers]
    row "block clock pins" [format "%.1f to %.1f ps at %d blocks, registers' median %.1f ps (%s)" \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] \
      [lindex $registers [expr {[llength $registers] / 2}]] $source] "" INFO
  }

  # A clock ECO sets the arrival that the slices' clock pins are held to (TARGETS_SLICE_ARRIVAL,
  # ps at SS): they spread at most 10 ps, and their mean lies within 15 ps of it.
  if {$level eq "fts_top" && [info exists ::env(TARGETS_SLICE_ARRIVAL)] && $::env(TARGETS_SLICE_ARRIVAL) ne ""} {
    set goal $::env(TARGETS_SLICE_ARRIVAL)
    if {$::env(TARGETS_SPEF) eq ""} {
      row "slice clock spread" "no extracted parasitics named (TARGETS_TOP_SPEF)" "at most 10 ps" FAIL
      row "slice clock mean" "no extracted parasitics named (TARGETS_TOP_SPEF)" "within 15 ps of $goal ps" FAIL
    } elseif {[llength $pins] != 8} {
      row "slice clock spread" "[llength $pins] slice clock pins" "8 pins within 10 ps" FAIL
      row "slice clock mean" "[llength $pins] slice clock pins" "within 15 ps of $goal ps" FAIL
    } else {
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}]
      row "slice clock spread" [format "%.1f ps (%s)" $spread $source] "at most 10 ps" \
        [expr {$spread <= 10.0 ? "PASS" : "FAIL"}]
      row "slice clock mean" [format "%.1f ps, %.1f ps from %s ps (%s)" $mean [expr {$mean - $goal}] $goal $source] \
        "within 15 ps of $goal ps" [expr {abs($mean - $goal) <= 15.0 ? "PASS" : "FAIL"}]
    }
  }
}
