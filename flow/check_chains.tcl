# check stitched scan chains against the netlist and scan_chains.txt
# env: CHECK_DB (database), CHAIN_REPORT (its scan_chains.txt), SLICE_REPORT (top only)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# back through buffers and inverters: {kind, port name or driving iterm, inversions}
proc source_of {net} {
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list none "an unconnected pin" $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [list port [[lindex $ports 0] getName] $inversions]
      }
      return [list none "net [plain [$net getName]]" $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [input_net [$driver getInst]]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [input_net [$driver getInst]]
    } else {
      return [list pin $driver $inversions]
    }
  }
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
puts "scan flops: [dict size $scan_flops]"

# chains, traced back from scan_out
set traced [dict create]
set slices [dict create]
set own_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set own {}
  set blocks {}
  set latch_seen 0
  set inversions 0
  set wire 0.0
  set longest 0.0
  set long_hops 0
  set previous ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    lassign [source_of $net] kind driver count
    incr inversions $count
    if {$kind eq "port" && $driver eq "scan_in\[$chain\]"} {
      break
    }
    if {$kind eq "none"} {
      fail "chain $chain: $driver without a driver feeds [expr {$previous eq "" ? "scan_out" : [plain [$previous getName]]}]"
      break
    }
    if {$kind eq "port"} {
      fail "chain $chain: reaches port $driver"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      if {$pin ne "scan_out\[$chain\]" || [llength $own] > 0 || $latch_seen} {
        fail "chain $chain: block pin [$inst getName]/$pin out of place"
        break
      }
      set blocks [linsert $blocks 0 [$inst getName]]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } elseif {[string match DLL* [$master getName]]} {
      if {[plain [$inst getName]] ne "g_scan\[$chain\].u_lockup.u_latch" || $latch_seen || [llength $own] > 0} {
        fail "chain $chain: latch [plain [$inst getName]] out of place"
        break
      }
      set latch_seen 1
      set previous $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[string match SDF* [$master getName]] && $pin eq "QN"} {
      set name [$inst getName]
      if {[dict get $scan_flops $name] != 0} {
        fail "chain $chain: [plain $name] visited twice"
        break
      }
      if {!$latch_seen} {
        fail "chain $chain: [plain $name] ahead of the lockup latch"
      }
      if {[llength $own] == 0} {
        puts "chain $chain ends on [plain $name] ([$master getName]) into [plain [$previous getName]]"
      }
      set hop [expr {abs([lindex [location $inst] 0] - [lindex [location $previous] 0]) + abs([lindex [location $inst] 1] - [lindex [location $previous] 1])}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
      if {$hop > 50} {
        incr long_hops
      }
      set previous $inst
      incr inversions
      dict set scan_flops $name [expr {$chain + 1}]
      set own [linsert $own 0 [plain $name]]
      set net [[$inst findITerm SI] getNet]
    } else {
      fail "chain $chain: [plain [$inst getName]]/$pin ([$master getName]) drives the chain"
      break
    }
  }
  if {!$latch_seen} {
    fail "chain $chain: no lockup latch"
  }
  set expected {}
  foreach name [lsort -dictionary $blocks] {
    lappend expected $name
  }
  if {$blocks ne $expected} {
    fail "chain $chain: slices in order $blocks"
  }
  dict set traced $chain [list $own $blocks [expr {$inversions % 2}]]
  lappend own_lengths [llength $own]
  puts [format "chain %d: %d own flops, %d slices, parity %d, scan wire %.0f um, longest hop %.1f um, %d hops over 50 um" \
    $chain [llength $own] [llength $blocks] [expr {$inversions % 2}] $wire $longest $long_hops]
}

set missing 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    if {$missing < 5} {
      fail "[plain $name] is in no chain"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing scan flops are in no chain"
}
# The top's own segments are stitched within one flop of each other. CHAIN_OWN_SPREAD_PCT allows a
# spread in percent instead, for an ECO that adds flops to the segments by placement.
set spread [expr {[tcl::mathfunc::max {*}$own_lengths] - [tcl::mathfunc::min {*}$own_lengths]}]
if {[info exists ::env(CHAIN_OWN_SPREAD_PCT)] && $::env(CHAIN_OWN_SPREAD_PCT) ne ""} {
  set allowed [expr {$::env(CHAIN_OWN_SPREAD_PCT) / 100.0 * [tcl::mathfunc::max {*}$own_lengths]}]
  puts [format "own chain lengths %s, spread %d flops (%.2f %%, at most %s %%)" $own_lengths $spread \
    [expr {100.0 * $spread / [tcl::mathfunc::max {*}$own_lengths]}] $::env(CHAIN_OWN_SPREAD_PCT)]
  if {$spread > $allowed} {
    fail "own chain lengths $own_lengths differ by $spread, over $::env(CHAIN_OWN_SPREAD_PCT) %"
  }
} elseif {$spread > 1} {
  fail "own chain lengths $own_lengths differ by $spread"
}

# scan enable and clock
set bad_enable 0
set bad_clock 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lassign [source_of [[$inst findITerm SE] getNet]] kind driver count
    if {$driver ne "scan_en" || $count % 2 != 0} {
      if {$bad_enable < 5} {
        fail "[plain [$inst getName]]/SE from '$driver' with $count inversions"
      }
      incr bad_enable
    }
  }
  if {[string match SDF* $master] || [string match DLL* $master]} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind driver count
    if {$driver ne "fabric_clk" || $count % 2 != 0} {
      if {$bad_clock < 5} {
        fail "[plain [$inst getName]]/CLK from '$driver' with $count inversions"
      }
      incr bad_clock
    }
  }
}
puts "scan enable: $bad_enable pins off scan_en; clock: $bad_clock scan cells off fabric_clk"

# report against the netlist
set listed [dict create]
set lengths [dict create]
set parities [dict create]
set report [open $::env(CHAIN_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) parity (\d)$} $line -> chain length parity]} {
    dict set listed $chain {}
    dict set lengths $chain $length
    dict set parities $chain $parity
  } elseif {[string trim $line] ne ""} {
    dict lappend listed $chain [string trim $line]
  }
}
close $report
set slice_chains [dict create]
if {[info exists ::env(SLICE_REPORT)]} {
  set report [open $::env(SLICE_REPORT)]
  while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set slice_chains $chain {}
    } elseif {[string trim $line] ne ""} {
      dict lappend slice_chains $chain [string trim $line]
    }
  }
  close $report
}
set full_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [dict get $traced $chain] own blocks parity
  set names $own
  set slice_flops 0
  foreach name $blocks {
    foreach flop [dict get $slice_chains $chain] {
      lappend names $name/$flop
    }
    incr slice_flops [llength [dict get $slice_chains $chain]]
  }
  set parity [expr {($parity + $slice_flops) % 2}]
  if {![dict exists $listed $chain]} {
    fail "chain $chain missing from the report"
    continue
  }
  if {[dict get $listed $chain] ne $names} {
    fail "chain $chain: report order differs from the netlist"
  }
  if {[dict get $lengths $chain] != [llength $names] || [dict get $parities $chain] != $parity} {
    fail "chain $chain: report says length [dict get $lengths $chain] parity [dict get $parities $chain], netlist [llength $names] parity $parity"
  }
  lappend full_lengths [llength $names]
}
set longest [tcl::mathfunc::max {*}$full_lengths]
set shortest [tcl::mathfunc::min {*}$full_lengths]
puts [format "full chain lengths %s, spread %.2f %%" $full_lengths [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.03 * $longest} {
  fail "full chains differ by more than 3 %"
}

if {[catch {check_placement} message]} {
  fail "placement: $message"
}

if {$failures > 0} {
  puts "scan check: $failures failures"
  exit 1
}
puts "scan check: pass"
