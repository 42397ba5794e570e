set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners $::env(CORNERS)
set modes $::env(MODES)
set misses 0

proc verdict {condition text} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }])"
}

# A view that does not read is a miss, and the check goes on with the next one.
proc attempt {text script} {
  global misses
  if {[catch {uplevel 1 $script} message]} {
    puts "MISS  $text does not read: [lindex [split $message "\n"] 0]"
    incr misses
    return 0
  }
  return 1
}

proc finish {} {
  global misses design
  if {$misses > 0} {
    puts "view check of $design: $misses misses"
    exit 1
  }
  puts "view check of $design: all passed"
  exit 0
}

# every view present
set expected [list $design.gds $design.lef $design.v]
foreach corner $corners {
  lappend expected ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend expected ${design}_$mode.sdc
}
set missing {}
foreach name $expected {
  if {![file isfile $views/$name] || [file size $views/$name] == 0} {
    lappend missing $name
  }
}
verdict {[llength $missing] == 0} "[llength $expected] views of $design in $views, [llength $missing] missing or empty[examples $missing]"
if {[llength $missing] > 0} {
  finish
}

# technology, cells and macros
# The top's slices are read from the views themselves, so the check covers the pair as handed off.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "fts_slice"} {
  set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_32x46.lef]
} else {
  set macro_lefs [list $views/fts_slice.lef]
}
foreach lef $macro_lefs {
  attempt [file tail $lef] {read_lef $lef}
}

define_corners {*}$corners
foreach vt {LVT RVT SLVT} {
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
foreach corner $corners {
  if {$design eq "fts_slice"} {
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
  } else {
    attempt fts_slice_$corner.lib {read_liberty -corner $corner $views/fts_slice_$corner.lib}
  }
}

# netlist
if {![attempt $design.v {read_verilog $views/$design.v; link_design $design}]} {
  finish
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr blocks [[$inst getMaster] getName]
  }
}
verdict {[llength [$block getInsts]] > 0 && [llength $ports] > 0} \
  "$design.v links with [llength [$block getInsts]] instances, [llength $ports] ports and macros $blocks"

# parasitics
# Drivers that reach nothing (the slice's test_mode, the top's undecoded haddr bits) have no net in
# the SPEF and are let pass.
foreach corner $corners {
  set spef ${design}_$corner.spef
  if {![attempt $spef {read_spef -name $corner -corner $corner $views/$spef}]} {
    continue
  }
  tee -quiet -variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  set lines [split $annotation "\n"]
  set partial 0
  set loaded {}
  set unloaded 0
  set section ""
  foreach line $lines {
    if {[regexp {Found ([0-9]+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
    } elseif {[regexp {Found ([0-9]+) unannotated drivers} $line]} {
      set section none
    } elseif {$section eq "none" && [string trim $line] ne ""} {
      set driver [string trim $line]
      set net [get_nets -quiet $driver]
      if {$net eq ""} {
        set pin [get_pins -quiet $driver]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter direction==input]] == 0
          && [llength [get_ports -quiet -of_objects $net -filter direction==output]] == 0} {
        incr unloaded
      } else {
        lappend loaded $driver
      }
    }
  }
  if {![regexp {Found [0-9]+ unannotated drivers} $annotation] || ![regexp {partially unannotated} $annotation]} {
    verdict 0 "$spef annotation report unreadable: [string range $annotation 0 200]"
    continue
  }
  verdict {[llength $loaded] == 0 && $partial == 0} \
    "$spef annotates every loaded net at $corner, [llength $loaded] unannotated[examples $loaded], $partial partly, $unloaded without loads"
}

# constraints of each mode
# The modes are read one after another into the same session, so each is judged by the clocks
# it creates, its port delays and a read without warnings (a name that matches nothing warns).
foreach mode $modes {
  set sdc ${design}_$mode.sdc
  set handle [open $views/$sdc]
  set text [read $handle]
  close $handle
  set clocks [regexp -all -inline -line {^create_clock -name (\S+)} $text]
  set clocks [lmap {line name} $clocks {set name}]
  set delays [regexp -all -line {^set_(input|output)_delay } $text]
  if {![attempt $sdc {tee -quiet -variable output [list read_sdc $views/$sdc]}]} {
    continue
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $output]
  set found {}
  foreach name $clocks {
    if {[get_clocks -quiet $name] ne ""} {
      lappend found $name
    }
  }
  verdict {[llength $warnings] == 0 && [llength $clocks] > 0 && [llength $found] == [llength $clocks] && $delays > 0} \
    "$sdc reads with clocks [join $found {, }] and $delays port delays, [llength $warnings] warnings[examples $warnings]"
}

# abstract
if {[attempt $design.lef {read_lef $views/$design.lef}]} {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    verdict 0 "$design.lef holds a macro $design"
  } else {
    set pins {}
    set bare {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [$mterm getName]
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {$shapes == 0} {
        lappend bare [$mterm getName]
      }
    }
    set pins [lsort $pins]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lef_width [expr {[$master getWidth] / double($dbu)}]
    set lef_height [expr {[$master getHeight] / double($dbu)}]
    verdict {$pins eq $ports && [llength $bare] == 0 && $lef_width > 0 && $lef_height > 0} \
      "$design.lef is $lef_width x $lef_height um with [llength $pins] signal pins for the netlist's [llength $ports] ports, [llength $bare] without shapes[examples $bare]"
  }
}

# timing models
foreach corner $corners {
  set lib ${design}_$corner.lib
  if {![attempt $lib {read_liberty -corner $corner $views/$lib}]} {
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    verdict 0 "$lib holds a cell $design in a library ${design}_$corner"
    continue
  }
  set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
  set absent {}
  foreach port $ports {
    if {$port ni $names} {
      lappend absent $port
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  verdict {[llength $absent] == 0 && $arcs > 0} \
    "$lib has every port as a pin, [llength $absent] absent[examples $absent], and $arcs timing arc sets"
}

# layout
# GDS is read by KLayout, which lists the top cells and the macros that the netlist places.
if {![info exists lef_width]} {
  verdict 0 "$design.gds not compared, since the LEF gave no size"
  finish
}
if {[catch {exec klayout -b -rd gds=$views/$design.gds -rd cells=[join [dict keys $blocks] ,] \
    -r $::env(FLOW_DIR)/gds_summary.py 2>@1} summary]} {
  set reason [lsearch -inline -regexp [split $summary "\n"] {ERROR|rror}]
  verdict 0 "$design.gds does not read: [expr {$reason ne "" ? $reason : [lindex [split $summary "\n"] end]}]"
  finish
}
set tops {}
set cells {}
foreach line [split $summary "\n"] {
  if {[regexp {^top (\S+) (\S+) (\S+)$} $line -> name width height]} {
    lappend tops [list $name $width $height]
  } elseif {[regexp {^cell (\S+) (\S+) (\S+) (\S+)$} $line -> name count width height]} {
    dict set cells $name [list $count $width $height]
  }
}
verdict {[llength $tops] == 1 && [lindex $tops 0 0] eq $design
         && abs([lindex $tops 0 1] - $lef_width) < 0.001 && abs([lindex $tops 0 2] - $lef_height) < 0.001} \
  "$design.gds has [llength $tops] top cell, [join $tops {, }] um, at the LEF's size"
dict for {name count} $blocks {
  set gds_count [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : 0}]
  verdict {$gds_count == $count} "$design.gds places $gds_count $name, the netlist $count"
}
if {$design eq "fts_top"} {
  set slice_master [[ord::get_db] findMaster fts_slice]
  set slice_size [list [expr {[$slice_master getWidth] / double($dbu)}] [expr {[$slice_master getHeight] / double($dbu)}]]
  set drawn [expr {[dict exists $cells fts_slice] ? [lrange [dict get $cells fts_slice] 1 2] : {0 0}}]
  verdict {abs([lindex $drawn 0] - [lindex $slice_size 0]) < 0.001 && abs([lindex $drawn 1] - [lindex $slice_size 1]) < 0.001} \
    "fts_slice in $design.gds is drawn at [join $drawn { x }] um, the slice LEF's size"
}

finish
