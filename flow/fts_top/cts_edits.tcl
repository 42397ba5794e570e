# Slice clock pins balanced
# The tree builder drives the eight slices from two buffers, each a quarter of the way along the
# row of clock pins, and buffers the long side once more, so the slices' clock pins arrived
# between 201 and 299 ps at SS (run b8), a spread that the slices' early outputs met as hold.
# Each column's two slices get a buffer of their own midway between their pins, and the buffer
# that feeds a half's two columns moves midway between them, so every slice sees the same path.
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the buffers from a slice clock pin up to the port, nearest first
proc clock_path {iterm} {
  set path {}
  set inst [driver_of [$iterm getNet]]
  while {$inst ne "NULL"} {
    lappend path $inst
    set net [input_net $inst]
    if {$net eq "NULL"} {
      break
    }
    set inst [driver_of $net]
  }
  return $path
}

proc first_common {paths} {
  foreach inst [lindex $paths 0] {
    set shared 1
    foreach path [lrange $paths 1 end] {
      if {$inst ni $path} {
        set shared 0
      }
    }
    if {$shared} {
      return $inst
    }
  }
  error "slice clock paths share no buffer"
}

# columns of slices by clock pin
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm fabric_clk]
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
}
if {[dict size $columns] != 4} {
  error "slice clock pins stand in [dict size $columns] columns, expected 4"
}
set xs [lsort -integer [dict keys $columns]]
set halves [list [lrange $xs 0 1] [lrange $xs 2 3]]

set feeds {}
set column_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set index 0
foreach half $halves {
  set paths {}
  foreach x $half {
    foreach pin [dict get $columns $x] {
      lappend paths [clock_path $pin]
    }
  }
  set feed [first_common $paths]
  if {$feed in $feeds} {
    error "both halves of the slices hang on [$feed getName]"
  }
  lappend feeds $feed
  set feed_net {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_net [$iterm getNet]
    }
  }

  # a buffer midway between each column's two pins
  set placed {}
  foreach x $half {
    set pins [dict get $columns $x]
    if {[llength $pins] != 2} {
      error "column at [expr {$x / double($dbu)}] um has [llength $pins] slice clock pins, expected 2"
    }
    set ys {}
    foreach pin $pins {
      lappend ys [lindex [$pin getAvgXY] 2]
    }
    set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
    set buffer [odb::dbInst_create $block $column_master clkbuf_slice_column_$index]
    set net [odb::dbNet_create $block clknet_slice_column_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend placed [list $x $y]
    incr index
  }

  # the feeding buffer midway between its columns
  lassign [lindex $placed 0] x0 y0
  lassign [lindex $placed 1] x1 y1
  $feed setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  puts [format "%s feeds the columns at %.1f and %.1f um from %.1f um" [$feed getName] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {($x0 + $x1) / 2 / double($dbu)}]]
}

# buffers left without a load on the old slice branches go, up to the feeding buffers
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      puts "[$inst getName]: drives nothing after the slice edit, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set removed 1
    }
  }
}

# slice trunk on the root's rule
# On run r10's global routes the east trunk segment ran 42 um on M2 and 29 um on M3 round the
# crossbar's wiring, and the east slices' clock pins arrived 48 ps after the west ones. With the
# rule that the tree builder gives the root's net (double spacing), both halves ran on M4 and M5
# and the pins spread 10 ps on the same global routes. The nets from each slice clock pin up to
# the first net that has a rule take that net's rule.
set trunk_nets {}
set trunk_rule NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm fabric_clk] getNet]
  while {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    if {$net ni $trunk_nets} {
      lappend trunk_nets $net
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "[$net getName] reaches no net with a rule"
    }
    set net [input_net $driver]
  }
  if {$net eq "NULL"} {
    error "no net with a rule above [$inst getName]'s clock pin"
  }
  set trunk_rule [$net getNonDefaultRule]
}
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
puts "[llength $trunk_nets] slice trunk nets on rule [$trunk_rule getName]"
