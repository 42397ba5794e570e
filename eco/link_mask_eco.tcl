# Functional ECO of release 1.2 on release 1.1's routed top: LINK_MASK and LINK_DRAINED
# The logic is the patched RTL's, built here in cells: the mask register and its read flop in
# the AHB-Lite slave, the mask applied to each link's free signal in the allocator, and the
# drained bits into read lane 0. Every object that changes is found by register name or by the
# function of its net, never by the name of a synthesized gate. Existing cells stay where they
# are, new cells take sites that only fill covers, and the changed nets are routed
# incrementally. Run by eco/eco2.mk.
fconfigure stdout -buffering line
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/settings_backend.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set links 8
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set report [open $out/eco2_report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}
say "link mask ECO on $::env(INPUT_DB) with $::env(ECO_SPEF), corners $corners"

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
proc worst {side} {
  return [sta::worst_slack_cmd $side]
}
say "start: worst setup [ps [worst max]] ps, worst hold [ps [worst min]] ps (SPEF, both corners)"

# netlist queries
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

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[plain [$inst getName]] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
}

# registers by their RTL name, as synthesis writes it ahead of the cell type (name$_SDFF_PN0_)
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [plain [$inst getName]] $inst
  }
}
proc register {rtl} {
  set found {}
  dict for {name inst} $::registers {
    if {$name eq $rtl || [string first "$rtl\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $rtl: [llength $found] matches"
  }
  return [lindex $found 0]
}
proc has_register {rtl} {
  dict for {name inst} $::registers {
    if {$name eq $rtl || [string first "$rtl\$" $name] == 0} {
      return 1
    }
  }
  return 0
}

# cell functions from Liberty, as Tcl expressions over v(PIN)
set functions [dict create]
proc output_function {master pin} {
  set key $master/$pin
  if {[dict exists $::functions $key]} {
    return [dict get $::functions $key]
  }
  set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$port eq ""} {
    error "no Liberty pin $master/$pin"
  }
  set text [$port function]
  if {$text eq "" || ![regexp {^[A-Za-z0-9_ ()!*+^]+$} $text]} {
    error "function of $master/$pin not read: '$text'"
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)}]
  set expression [string map {* " && " + " || "} $expression]
  dict set ::functions $key $expression
  return $expression
}

# value of a net for the values given to a cut of nets; fails outside the cut's cone
proc net_value {net depth} {
  if {[dict exists $::cut_values $net]} {
    return [dict get $::cut_values $net]
  }
  if {[dict exists $::memo $net]} {
    return [dict get $::memo $net]
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 40} {
    return -code error outside
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $master] || [[$inst getMaster] isBlock]} {
    return -code error outside
  }
  set expression [output_function $master [[$driver getMTerm] getName]]
  array set v {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      if {$input eq "NULL"} {
        return -code error outside
      }
      set v([[$iterm getMTerm] getName]) [net_value $input [expr {$depth + 1}]]
    }
  }
  set value [expr $expression]
  dict set ::memo $net $value
  return $value
}

proc truth_table {net cut} {
  set bits ""
  for {set row 0} {$row < (1 << [llength $cut])} {incr row} {
    set ::cut_values [dict create]
    set bit 0
    foreach input $cut {
      dict set ::cut_values $input [expr {($row >> $bit) & 1}]
      incr bit
    }
    set ::memo [dict create]
    append bits [net_value $net 0]
  }
  return $bits
}

# table of a function of the cut, given as an expression over c(0), c(1), ...
proc wanted_table {count expression} {
  set bits ""
  for {set row 0} {$row < (1 << $count)} {incr row} {
    array set c {}
    for {set bit 0} {$bit < $count} {incr bit} {
      set c($bit) [expr {($row >> $bit) & 1}]
    }
    append bits [expr $expression]
  }
  return $bits
}

proc invert_table {bits} {
  return [string map {0 1 1 0} $bits]
}

# nets driven by combinational cells within a few levels below the given nets
proc forward_nets {starts levels} {
  set seen [dict create]
  set found {}
  set frontier $starts
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
            dict set seen [$output getNet] 1
            lappend next [$output getNet]
            lappend found [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# nets below the given one through buffers and inverters, each with its polarity
proc copies_of {net polarity} {
  set found [list [list $net $polarity]]
  set frontier $found
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [is_register $master]} {
          continue
        }
        set inputs 0
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal]} {
            set output $pin
          }
        }
        if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} {
          continue
        }
        set function [output_function $master [[$output getMTerm] getName]]
        set pin [[$iterm getMTerm] getName]
        if {$function eq "\$v($pin)"} {
          set copy [list [$output getNet] $polarity]
        } elseif {$function eq "!\$v($pin)" || $function eq "(!\$v($pin))"} {
          set copy [list [$output getNet] [expr {!$polarity}]]
        } else {
          continue
        }
        lappend found $copy
        lappend next $copy
      }
    }
    set frontier $next
  }
  return $found
}

# location of a net's driver (or port), in microns
proc net_point {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set box [[lindex $bterms 0] getBBox]
  } else {
    set box [[[driver_of $net] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# signals that the new logic reads
# Each is a list of {net polarity} copies; a new input takes the nearest copy of the
# polarity it needs, and an inverter of its own where only the other polarity stands near.
set signals [dict create]
proc signal_from_port {name} {
  dict set ::signals $name [copies_of [port_net $name] 1]
}
foreach port {hsel hready hwrite {htrans[1]} {hsize[0]} {hsize[1]} {hsize[2]}} {
  signal_from_port $port
}
for {set bit 2} {$bit < 8} {incr bit} {
  signal_from_port "haddr\[$bit\]"
}
for {set bit 0} {$bit < $links} {incr bit} {
  signal_from_port "hwdata\[$bit\]"
}

# the top's reset, the last stage of the reset pipeline, and the AHB-Lite slave's registers
set top_reset [register {u_reset_pipe.stage[2]}]
dict set signals top_rst_n [copies_of [pin_net $top_reset QN] 0]
set write_phase [register u_ahb.write_phase]
set response_ready [register u_ahb.response_ready]
set response_error [register u_ahb.response_error]
foreach bit {1 2 3 4 5} {
  set write_index($bit) [register "u_ahb.write_index\[$bit\]"]
}
# write_index[0] and read_word[0] both hold haddr[2], so synthesis keeps one of them
if {[has_register {u_ahb.write_index[0]}]} {
  set write_index(0) [register {u_ahb.write_index[0]}]
} else {
  set write_index(0) [register {u_ahb.read_word[0]}]
  say "write_index\[0\] is merged into [plain [$write_index(0) getName]]"
}

# pin reset: top_rst_n and, out of test mode, the synchronizer's second stage
set second [register u_reset.second]
set cut [list [pin_net $top_reset QN] [pin_net $second QN] [port_net test_mode] [port_net fabric_rst_n]]
set wanted [wanted_table 4 {!$c(0) && ($c(2) ? $c(3) : !$c(1))}]
set pin_reset {}
foreach net [forward_nets [list [pin_net $second QN]] 8] {
  if {![catch {truth_table $net $cut} table]} {
    if {$table eq $wanted} {
      lappend pin_reset [list $net 1]
    } elseif {$table eq [invert_table $wanted]} {
      lappend pin_reset [list $net 0]
    }
  }
}
if {[llength $pin_reset] == 0} {
  error "no net carries the pin reset"
}
dict set signals pin_rst_n $pin_reset
say "pin reset: [llength $pin_reset] nets"

# free signal of each link in the allocator: room count not zero or a credit coming back
# The roots are the nets that compute it (or its inverse) from the room and credit flops; the
# buffers and inverters below them follow the patch.
for {set link 0} {$link < $links} {incr link} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set room($link,$bit) [register "u_xbar.u_alloc.room\[[expr {3 * $link + $bit}]\]"]
  }
  set lane($link) [register "g_link\[$link\].u_buffer.lane_valid"]
  set cut [list [pin_net $room($link,0) QN] [pin_net $room($link,1) QN] [pin_net $room($link,2) QN] [pin_net $lane($link) QN]]
  set wanted [wanted_table 4 {!$c(0) || !$c(1) || !$c(2) || !$c(3)}]
  set matches [dict create]
  foreach net [forward_nets [lrange $cut 0 0] 6] {
    if {![catch {truth_table $net $cut} table]} {
      if {$table eq $wanted} {
        dict set matches $net 1
      } elseif {$table eq [invert_table $wanted]} {
        dict set matches $net 0
      }
    }
  }
  set roots {}
  dict for {net polarity} $matches {
    set inst [[driver_of $net] getInst]
    set derived 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [dict exists $matches [$iterm getNet]]} {
        set derived 1
      }
    }
    if {!$derived} {
      lappend roots [list $net $polarity]
    }
  }
  if {[llength $roots] == 0} {
    error "link $link: no net computes its free signal"
  }
  set free_roots($link) $roots

  # The room flops feed only the free signal and their own count, so below the roots no path
  # from them may reach any register but a room flop: otherwise the mask would miss a use. The
  # count itself is patched below.
  set stops [dict create]
  foreach root $roots {
    dict set stops [lindex $root 0] 1
  }
  set frontier [lrange $cut 0 2]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]] > 0} {
        error "link $link: the room count reaches a port outside the free signal"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master] && [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        if {[[$inst getMaster] isBlock] || ([is_register $master] && ![string match u_xbar.u_alloc.room* [plain [$inst getName]]])} {
          error "link $link: the room count reaches [plain [$inst getName]] outside the free signal"
        }
        if {[is_register $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          set below [$output getNet]
          if {[$output isOutputSignal] && $below ne "NULL" && ![dict exists $stops $below] && ![dict exists $seen $below]} {
            dict set seen $below 1
            lappend next $below
          }
        }
      }
    }
    set frontier $next
  }
  say "link $link: free signal at [llength $roots] root nets, [dict size $matches] nets in all"
}

# incremental global route from here: the router notes every net that the edits below change
# The timing before the change is the start's, on its extraction.
set setup_before [worst max]
set hold_before [worst min]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new cells and nets
# Logic is built at RVT and x1 or x2 drive. The gates on the allocator's paths, at the free
# signals and the room counts, are SLVT, since those paths set the top's setup slack. The flops
# are the top's scan flops.
set flop_master [[$write_phase getMaster] getName]
set added [dict create]
set new_cells {}
set new_nets {}
set changed_nets [dict create]
set taps {}
proc new_net {name} {
  set net [odb::dbNet_create $::block eco2_$name]
  if {$net eq "NULL"} {
    error "net eco2_$name exists"
  }
  lappend ::new_nets $net
  return $net
}
proc touch {net} {
  dict set ::changed_nets $net 1
}

# gate MASTER NAME {PIN SOURCE ...}: the output pin is Y (QN for a flop) on a new net of the
# gate's name; a source is a net, or a signal name of the table above, tapped after placement,
# with a ! for its inverse
proc gate {master name inputs} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell eco2_$name]
  if {$inst eq "NULL"} {
    error "cell eco2_$name exists"
  }
  lappend ::new_cells $inst
  dict incr ::added $master
  foreach {pin source} $inputs {
    if {[string match {[a-z!]*} $source] && ![string match _* $source]} {
      lappend ::taps [list $inst $pin [string trimleft $source !] [expr {![string match !* $source]}]]
    } else {
      [$inst findITerm $pin] connect $source
      touch $source
    }
  }
  set output [expr {[regexp {^(SDF|DFF)} $master] ? "QN" : "Y"}]
  set net [new_net ${name}_y]
  [$inst findITerm $output] connect $net
  return $net
}

# the registers' own cells take the synthesized names of the patched RTL's registers, so that
# equivalence pairs them with the resynthesized netlist
set new_flops {}
# names are stored with their brackets escaped where the database escapes the others
set escaped [string match {*\\\[*} [$write_index(1) getName]]
proc flop {name} {
  set cell [$::db findMaster $::flop_master]
  if {$::escaped} {
    set name [string map {\[ \\\[ \] \\\]} $name]
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "cell $name exists"
  }
  lappend ::new_cells $inst
  lappend ::new_flops $inst
  dict incr ::added $::flop_master
  set net [new_net "[regsub -all {[^A-Za-z0-9]+} [lindex [split $name \$] 0] _]_qn"]
  [$inst findITerm QN] connect $net
  return $inst
}

# an existing pin moved onto a new net that a new gate drives from the pin's old net
# A gate spliced ahead of a pin stands next to that pin's cell.
set patched_flops {}
set anchors [dict create]
proc splice {iterm master name inputs} {
  if {[is_register [[[$iterm getInst] getMaster] getName]]} {
    lappend ::patched_flops [$iterm getInst]
  }
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [gate $master $name [string map [list OLD $old] $inputs]]
  $iterm connect $net
  dict set ::anchors [lindex $::new_cells end] [inst_point [$iterm getInst]]
  return $net
}

# address phase decode
set start_ok [gate AND2x2_ASAP7_75t_R start_ok [list \
  A [gate AND4x1_ASAP7_75t_R start_a {A hsel B htrans[1] C hready D hsize[1]}] \
  B [gate NOR2x1_ASAP7_75t_R start_b {A hsize[2] B hsize[0]}]]]
set address_2x [gate AND2x2_ASAP7_75t_R address_2x [list A [gate NOR2x1_ASAP7_75t_R address_0x {A haddr[7] B haddr[6]}] B haddr\[5\]]]
set address_2c [gate AND4x1_ASAP7_75t_R address_2c [list A $address_2x B !haddr\[4\] C haddr\[3\] D haddr\[2\]]]
set address_30 [gate AND4x1_ASAP7_75t_R address_30 [list A $address_2x B haddr\[4\] C !haddr\[3\] D !haddr\[2\]]]
set read_ok [gate AND3x1_ASAP7_75t_R read_ok [list A $start_ok B !hwrite C top_rst_n]]
set read_3x [gate AND3x1_ASAP7_75t_R read_3x [list A $read_ok B $address_2x C haddr\[4\]]]

# LINK_MASK write: write_phase and write_index 0x0B in the data phase
set write_hit [gate AND4x1_ASAP7_75t_R write_hit_a [list \
  A [gate NOR3x1_ASAP7_75t_R write_hit_b [list A [pin_net $write_phase QN] B [pin_net $write_index(1) QN] C [pin_net $write_index(0) QN]]] \
  B [pin_net $write_index(2) QN] C [pin_net $write_index(4) QN] D [pin_net $write_index(5) QN]]]
set write_mask [gate AND2x2_ASAP7_75t_R write_mask [list A $write_hit B [gate INVx1_ASAP7_75t_R write_index_3 [list A [pin_net $write_index(3) QN]]]]]
set hold_mask [gate INVx1_ASAP7_75t_R hold_mask [list A $write_mask]]

# mask register, its true outputs and the drained bits
for {set link 0} {$link < $links} {incr link} {
  set mask_flop($link) [flop "u_ahb.link_mask\[$link\]\$_SDFFE_PN0P_"]
  set mask_qn($link) [pin_net $mask_flop($link) QN]
  set mask($link) [gate INVx2_ASAP7_75t_R mask_$link [list A $mask_qn($link)]]
  set next [gate AO22x1_ASAP7_75t_R mask_next_$link [list A1 $write_mask A2 hwdata\[$link\] B1 $hold_mask B2 $mask($link)]]
  [$mask_flop($link) findITerm D] connect [gate AND2x2_ASAP7_75t_R mask_d_$link [list A $next B top_rst_n]]
  set drained($link) [gate AND3x1_ASAP7_75t_R drained_$link [list \
    A [gate NOR2x1_ASAP7_75t_R drained_top_$link [list A $mask_qn($link) B [pin_net $room($link,2) QN]]] \
    B [pin_net $room($link,1) QN] C [pin_net $room($link,0) QN]]]
}

# LINK_MASK read flop: a read of 0x2C puts the register itself on hrdata in the data phase
set mask_read_flop [flop "u_ahb.link_mask_read\$_SDFF_PN0_"]
[$mask_read_flop findITerm D] connect [gate AND2x2_ASAP7_75t_R mask_read_d [list A $read_ok B $address_2c]]
set mask_read [gate INVx2_ASAP7_75t_R mask_read [list A [pin_net $mask_read_flop QN]]]

# 0x2C and 0x30 are now mapped: a write to 0x2C opens a write phase, and neither offset gets
# ERROR for a word access, save a write to LINK_DRAINED
splice [$write_phase findITerm D] OR2x2_ASAP7_75t_R write_phase_d [list A OLD \
  B [gate AND4x1_ASAP7_75t_R write_ok [list A $start_ok B hwrite C top_rst_n D $address_2c]]]
set mapped_ok [gate AND2x2_ASAP7_75t_R mapped_ok [list A $start_ok \
  B [gate AO21x1_ASAP7_75t_R mapped_hit [list A1 $address_30 A2 !hwrite B $address_2c]]]]
set error_held [gate INVx1_ASAP7_75t_R error_held [list A [pin_net $response_error QN]]]
set response_ok [gate AND3x1_ASAP7_75t_R response_ok [list A pin_rst_n \
  B [gate NAND2x1_ASAP7_75t_R response_free [list A [pin_net $response_ready QN] B $error_held]] C $mapped_ok]]
splice [$response_ready findITerm D] OR2x2_ASAP7_75t_R response_ready_d [list A OLD B $response_ok]
splice [$response_error findITerm D] AND2x2_ASAP7_75t_R response_error_d [list A OLD \
  B [gate INVx1_ASAP7_75t_R response_not_ok [list A $response_ok]]]

# LINK_DRAINED in read lane 0, offset 0x30
for {set link 0} {$link < $links} {incr link} {
  set lane_flop [register "u_ahb.read_lane\[$link\]"]
  splice [$lane_flop findITerm D] AO21x1_ASAP7_75t_R read_lane_d_$link [list A1 $read_3x A2 $drained($link) B OLD]
}

# the mask at each free signal's roots
for {set link 0} {$link < $links} {incr link} {
  set count 0
  foreach root $free_roots($link) {
    lassign $root net polarity
    touch $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "link $link: free signal at a port"
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    if {$polarity} {
      set masked [gate AND2x2_ASAP7_75t_SL free_${link}_$count [list A $net B $mask_qn($link)]]
    } else {
      set masked [gate OR2x2_ASAP7_75t_SL free_${link}_$count [list A $net B $mask($link)]]
    }
    dict set anchors [lindex $new_cells end] [inst_point [[driver_of $net] getInst]]
    foreach iterm $loads {
      $iterm connect $masked
    }
    incr count
  }
}

# room count of a masked link
# Synthesis forms each count's next value from the request at the link's rank, with the free
# signal folded in, so the mask at the roots does not reach it. A masked link is granted
# nothing, so its count takes its credit alone: count + credit, in place of the old next value.
for {set link 0} {$link < $links} {incr link} {
  set r0 [pin_net $room($link,0) QN]
  set r1 [pin_net $room($link,1) QN]
  set r2 [pin_net $room($link,2) QN]
  set credit [pin_net $lane($link) QN]
  set held [gate AND2x2_ASAP7_75t_R room_held_$link [list A $mask($link) B top_rst_n]]
  set counted [gate NAND2x1_ASAP7_75t_R room_counted_$link [list A $mask($link) B top_rst_n]]
  set carry [gate NOR2x1_ASAP7_75t_R room_carry_$link [list A $r0 B $credit]]
  set carry_n [gate OR2x2_ASAP7_75t_R room_carry_n_$link [list A $r0 B $credit]]
  set sum(0) [gate XOR2x1_ASAP7_75t_R room_sum0_$link [list A $r0 B $credit]]
  set sum(1) [gate XNOR2x1_ASAP7_75t_R room_sum1_$link [list A $r1 B $carry]]
  set sum(2) [gate XNOR2x1_ASAP7_75t_R room_sum2_$link [list A $r2 \
    B [gate NOR2x1_ASAP7_75t_R room_carry1_$link [list A $r1 B $carry_n]]]]
  for {set bit 0} {$bit < 3} {incr bit} {
    splice [$room($link,$bit) findITerm D] AO22x1_ASAP7_75t_SL room_d_${link}_$bit \
      [list A1 $held A2 $sum($bit) B1 $counted B2 OLD]
  }
}

# hrdata[7:0]: the mask ORed in ahead of each port's output buffer, or at the port itself
for {set bit 0} {$bit < $links} {incr bit} {
  set net [port_net "hrdata\[$bit\]"]
  set driver [driver_of $net]
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set function [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {[llength $inputs] == 1 && $function eq "\$v([[[lindex $inputs 0] getMTerm] getName])"} {
    splice [lindex $inputs 0] AO21x1_ASAP7_75t_R read_data_$bit [list A1 $mask_read A2 $mask($bit) B OLD]
  } else {
    touch $net
    $driver disconnect
    set inner [new_net read_data_inner_$bit]
    $driver connect $inner
    set cell [gate AO21x2_ASAP7_75t_R read_data_$bit [list A1 $mask_read A2 $mask($bit) B $inner]]
    # the port keeps its net: the gate's own output net is dropped for it
    set inst [$block findInst eco2_read_data_$bit]
    [$inst findITerm Y] disconnect
    odb::dbNet_destroy $cell
    set new_nets [lrange $new_nets 0 end-1]
    [$inst findITerm Y] connect $net
  }
}
say "logic: [llength $new_cells] cells, [llength $new_flops] flops, [llength $taps] inputs to tap"

# free sites
# A site is free where fill alone covers it. Each row keeps its runs of such sites, and a
# new cell takes the run position nearest its target; the fill under it is removed.
proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set row_height [expr {[lindex [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] 4] - [lindex [dict keys $rows] 0]}]
set fill_at [dict create]
foreach inst [$block getInsts] {
  if {[is_fill [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
# runs of abutting fill: {x0 x1 {fill cells}}
set runs [dict create]
dict for {y cells} $fill_at {
  set list {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {[llength $list] > 0 && [lindex $list end 1] == $x0} {
      lset list end 1 $x1
      lset list end 2 [concat [lindex $list end 2] [list $inst]]
    } else {
      lappend list [list $x0 $x1 [list $inst]]
    }
  }
  dict set runs $y $list
}
unset fill_at
say "free sites: [dict size $runs] rows with fill"

set removed_fill 0
proc place_at {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 1e18
  foreach y [lsort -integer -command [list apply {{ty a b} {
      expr {abs($a - $ty) < abs($b - $ty) ? -1 : (abs($a - $ty) > abs($b - $ty) ? 1 : 0)}}} $ty] [dict keys $::runs]] {
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$dy > $best_cost} {
      break
    }
    set row [lindex [dict get $::rows $y] 0]
    set site [lindex $row 2]
    set origin [lindex $row 0]
    set index 0
    foreach run [dict get $::runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $x0} {
          incr x $site
        }
        if {$x + $width <= $x1} {
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $y $index $x [lindex $row 3]]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best y index x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # fill under the cell goes, and the run splits around it
  set run [lindex [dict get $::runs $y] $index]
  lassign $run x0 x1 fills
  set keep {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $fill
      incr ::removed_fill
    } else {
      lappend keep $fill
    }
  }
  set left {}
  set right {}
  foreach fill $keep {
    if {[[$fill getBBox] xMax] <= $x} {
      lappend left $fill
    } else {
      lappend right $fill
    }
  }
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $left]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1 $right]
  }
  dict set ::runs $y [lreplace [dict get $::runs $y] $index $index {*}$pieces]
}

# points of a net's placed pins other than the given cell's
proc net_points {net self} {
  set points {}
  foreach bterm [$net getBTerms] {
    lappend points [net_point $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $self && [$inst getPlacementStatus] ne "NONE" && [$inst isPlaced]} {
      lappend points [inst_point $inst]
    }
  }
  return $points
}

# Gates on the allocator's and the registers' own paths go first, beside the cell that they
# follow or feed. The others go in turn, the one with the most placed neighbours first, each at
# the mean of its nets' centres.
dict for {inst point} $anchors {
  lassign $point x y
  place_at $inst [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
}
set unplaced {}
foreach inst $new_cells {
  if {![dict exists $anchors $inst]} {
    lappend unplaced $inst
  }
}
while {[llength $unplaced] > 0} {
  set best ""
  set best_count -1
  foreach inst $unplaced {
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set points [net_points $net $inst]
      if {[llength $points] > 0 && [llength $points] <= 64} {
        set x 0.0
        set y 0.0
        foreach point $points {
          set x [expr {$x + [lindex $point 0] / [llength $points]}]
          set y [expr {$y + [lindex $point 1] / [llength $points]}]
        }
        lappend centres [list $x $y]
      }
    }
    if {[llength $centres] > $best_count} {
      set best $inst
      set best_count [llength $centres]
      set best_centres $centres
    }
  }
  if {$best_count == 0} {
    error "[$best getName] has no placed neighbour"
  }
  set x 0.0
  set y 0.0
  foreach point $best_centres {
    set x [expr {$x + [lindex $point 0] / $best_count}]
    set y [expr {$y + [lindex $point 1] / $best_count}]
  }
  place_at $best [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  set unplaced [lsearch -all -inline -not -exact $unplaced $best]
}
say "placement: [llength $new_cells] cells placed, $removed_fill fill cells removed under them"

# taps: each input takes the nearest copy of its signal in the polarity it needs
set tap_inverters [dict create]
foreach tap $taps {
  lassign $tap inst pin signal polarity
  if {![dict exists $signals $signal]} {
    error "no signal $signal"
  }
  set here [inst_point $inst]
  set best ""
  set best_distance 1e18
  foreach copy [dict get $signals $signal] {
    lassign $copy net copy_polarity
    set distance [distance $here [net_point $net]]
    if {$copy_polarity == $polarity && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # only the inverse stands: one inverter of its own for each signal and polarity
    set key $signal/$polarity
    if {![dict exists $tap_inverters $key]} {
      set source ""
      set source_distance 1e18
      foreach copy [dict get $signals $signal] {
        lassign $copy net copy_polarity
        set distance [distance $here [net_point $net]]
        if {$distance < $source_distance} {
          set source $net
          set source_distance $distance
        }
      }
      set name tap_[regsub -all {[^A-Za-z0-9]+} $signal _]_$polarity
      set net [gate INVx2_ASAP7_75t_R $name [list A $source]]
      set cell [lindex $new_cells end]
      lassign $here x y
      place_at $cell [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      dict set tap_inverters $key $net
    }
    set best [dict get $tap_inverters $key]
  }
  [$inst findITerm $pin] connect $best
  touch $best
}
say "taps: [llength $taps] inputs connected, [dict size $tap_inverters] inverters added"

# clock paths
# A clock pin's path runs up through buffers and inverters to the fabric_clk port; any other
# cell on it, a clock gate above all, is an error.
proc clock_path {net} {
  set path {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -code error "clock net [plain [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master] || [llength $inputs] != 1} {
      return -code error "gated: [plain [$inst getName]] ($master) above clock net [plain [$net getName]]"
    }
    set pin [[[lindex $inputs 0] getMTerm] getName]
    set function [output_function $master [[$driver getMTerm] getName]]
    if {$function ni [list "\$v($pin)" "!\$v($pin)" "(!\$v($pin))"]} {
      return -code error "gated: [plain [$inst getName]] ($master) above clock net [plain [$net getName]]"
    }
    lappend path [plain [$inst getName]]
    set net [[lindex $inputs 0] getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$port ne "fabric_clk"} {
    return -code error "clock net reaches port $port, not fabric_clk"
  }
  return $path
}

proc on_fabric_clock {inst} {
  return [expr {![catch {clock_path [pin_net $inst CLK]}]}]
}

# scan: each new flop between the two neighbouring flops of a top segment that it lengthens least
# The top's segments come first in each chain, ahead of the lockup latch and the slices, so a
# place between two top flops never bypasses a latch.
set chains [dict create]
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) parity (\d+)$} $line -> chain length parity]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  } else {
    error "chain file line not read: $line"
  }
}
close $chain_file
if {[dict size $chains] != 8} {
  error "chain file gives [dict size $chains] chains"
}
set lengths_before {}
dict for {chain names} $chains {
  lappend lengths_before [llength $names]
}

proc own_flop {name} {
  if {[string first / $name] >= 0} {
    return ""
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "chain flop $name not in the database"
  }
  return $inst
}

set inserted [dict create]
set scan_next [dict create]
foreach flop $new_flops {
  set here [inst_point $flop]
  set best ""
  set best_cost 1e18
  dict for {chain names} $chains {
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
      set first [own_flop [lindex $names $index]]
      set after [own_flop [lindex $names [expr {$index + 1}]]]
      if {$first eq "" || $after eq ""} {
        break
      }
      if {![on_fabric_clock $first] || ![on_fabric_clock $after]} {
        continue
      }
      set a [inst_point $first]
      set b [inst_point $after]
      set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {$cost < $best_cost} {
        set best [list $chain $index $first $after]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no place in a top segment for [$flop getName]"
  }
  lassign $best chain index first after
  dict set scan_next $flop $after
  set scan_in [$after findITerm SI]
  set net [$scan_in getNet]
  touch $net
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  $scan_in connect [pin_net $flop QN]
  [$flop findITerm SE] connect [pin_net $after SE]
  touch [pin_net $after SE]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [plain [$flop getName]]]
  dict incr inserted $chain
  say [format "scan: %s in chain %d between %s and %s (%.1f um added)" [plain [$flop getName]] $chain \
    [plain [$first getName]] [plain [$after getName]] $best_cost]
}

set chain_file [open $out/scan_chains.txt w]
set lengths {}
dict for {chain names} $chains {
  puts $chain_file "chain $chain length [llength $names] parity [expr {[llength $names] % 2}]"
  foreach name $names {
    puts $chain_file "  $name"
  }
  lappend lengths [llength $names]
}
close $chain_file
set low [tcl::mathfunc::min {*}$lengths]
set high [tcl::mathfunc::max {*}$lengths]
say [format "scan chains: %s before, %s after, spread %.2f %%" $lengths_before $lengths [expr {100.0 * ($high - $low) / $low}]]
if {$high - $low > 0.03 * $low} {
  error "chains spread over 3 %"
}

# clock leaves
# Each new flop joins the nearest leaf of the top's own flops whose sinks' slew at SS stands
# under 45 ps, well below the clock slew goal, and that holds at most two sinks more than the
# tree's clusters. The leaf's path to fabric_clk is then checked for a clock gate.
set slew_room 45.0
proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# clock leaves of the top's own flops, with sinks and slew
set leaves [dict create]
dict for {name inst} $registers {
  if {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend leaves $net $inst
    }
  }
}
say "clock leaves of the top's scan flops: [dict size $leaves]"

set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
foreach flop $new_flops {
  set here [inst_point $flop]
  set best ""
  set best_distance 1e18

  # the leaf of the flop that follows in the chain, if it has room, keeps the shift path
  # between them on one leaf
  set next_leaf [pin_net [dict get $scan_next $flop] CLK]
  if {[leaf_sinks $next_leaf] < $clock_cluster_size + 2 && [leaf_slew $next_leaf] < $slew_room} {
    set best $next_leaf
    set best_distance [distance $here [inst_point [dict get $scan_next $flop]]]
  }
  dict for {net sinks} $leaves {
    if {$best eq $next_leaf} {
      break
    }
    set distance 1e18
    foreach sink $sinks {
      set distance [expr {min($distance, [distance $here [inst_point $sink]])}]
    }
    if {$distance < $best_distance && [leaf_sinks $net] < $clock_cluster_size + 2 && [leaf_slew $net] < $slew_room} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf with room for [plain [$flop getName]]"
  }

  # the check's own test: a clock gate put ahead of the chosen leaf must fail the stage
  if {$fault eq "gated_leaf"} {
    set driver [driver_of $best]
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set above [$input getNet]
    $input disconnect
    set gate_inst [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_R] fault_gate]
    [$gate_inst findITerm CLK] connect $above
    set gated [odb::dbNet_create $block fault_gated]
    [$gate_inst findITerm GCLK] connect $gated
    $input connect $gated
    say "fault: ICGx1 put ahead of clock net [plain [$best getName]]"
  }

  if {[catch {clock_path $best} path]} {
    error "clock leaf of [plain [$flop getName]]: $path"
  }
  set before [leaf_sinks $best]
  [$flop findITerm CLK] connect $best
  touch $best
  dict lappend leaves $best $flop
  say [format "clock: %s on %s (%d sinks before, %.1f ps slew at SS, %.1f um away, %d cells up to fabric_clk, none a gate)" \
    [plain [$flop getName]] [plain [$best getName]] $before [leaf_slew $best] $best_distance [llength $path]]
}

# incremental route
# Every net whose pins changed loses its wires, so that the detailed router routes it whole.
global_connect
foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $new_nets {
  touch $net
}
say "nets changed: [dict size $changed_nets], their wires removed for the router"
# The router stops with GRT-0232 where the changed nets leave congestion, so a run that goes on
# has none; the total that it prints is recorded as well.
tee -file $out/eco2_global_route.txt {global_route -end_incremental -verbose}
set overflow "none reported"
regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} [exec cat $out/eco2_global_route.txt] -> overflow
if {[string is integer -strict $overflow] && $overflow > 0} {
  error "the incremental global route overflows ($overflow)"
}

# new nets take the global route's estimate, and the others their extraction from the start
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set setup_after [worst max]
set hold_after [worst min]
say "incremental global route: [dict size $changed_nets] nets changed ([llength $new_nets] new), overflow $overflow (no GRT-0232), worst setup [ps $setup_after] ps, worst hold [ps $hold_after] ps"

# timing of the new logic on global route parasitics, at its own endpoints
proc new_endpoint_slacks {} {
  set setup 1e6
  set hold 1e6
  foreach inst $::new_flops {
    set pin [get_pins "[plain [$inst getName]]/D"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  foreach inst $::patched_flops {
    set pin [get_pins "[plain [$inst getName]]/D"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}
# hold and setup on the paths through the change
# Hold misses are mended where a path enters the new logic: delay buffers go in at its first
# pin on a new net or cell, so that only the new branch slows down and setup elsewhere keeps.
# Setup misses on paths through new cells take SLVT swaps of those paths' cells, which keep
# every footprint and wire.
set setup_goal_ps $::env(ECO_SETUP)
set hold_goal_ps $::env(ECO_HOLD)
set setup_goal [expr {$setup_goal_ps * 1e-12}]
set hold_goal [expr {$hold_goal_ps * 1e-12}]
set new_net_set [dict create]
foreach net $new_nets {
  dict set new_net_set $net 1
}
proc is_new_inst {inst} {
  return [expr {[lsearch -exact $::new_cells $inst] >= 0}]
}
proc entry_pin {path} {
  set pins [[$path path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[is_new_inst [$iterm getInst]] || [dict exists $::new_net_set [$iterm getNet]]} {
      return $iterm
    }
  }
  return ""
}
proc through_change {path} {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && ([is_new_inst [$iterm getInst]] || [dict exists $::new_net_set [$iterm getNet]])} {
      return 1
    }
  }
  return 0
}
proc refresh_parasitics {} {
  estimate_parasitics -global_routing
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

set delay_cells 0
for {set round 0} {$round < 6} {incr round} {
  set entries [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
      -slack_max [expr {$hold_goal_ps + 3}]] {
    set entry [entry_pin $end]
    set slack [get_property $end slack]
    if {$entry eq ""} {
      continue
    }
    set need [expr {int(ceil(($hold_goal_ps + 3 - $slack) / 10.0))}]
    if {![dict exists $entries $entry] || [dict get $entries $entry] < $need} {
      dict set entries $entry [expr {min($need, 4)}]
    }
  }
  if {[dict size $entries] == 0} {
    break
  }
  global_route -start_incremental
  dict for {iterm count} $entries {
    set net [$iterm getNet]
    touch $net
    $iterm disconnect
    set here [inst_point [$iterm getInst]]
    for {set step 0} {$step < $count} {incr step} {
      set net [gate BUFx2_ASAP7_75t_R hold_[incr delay_cells] [list A $net]]
      dict set new_net_set $net 1
      lassign $here x y
      place_at [lindex $new_cells end] [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    }
    $iterm connect $net
  }
  foreach net [dict keys $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  refresh_parasitics
  say "hold round [expr {$round + 1}]: [dict size $entries] entries, $delay_cells delay buffers in all, worst hold [ps [worst min]] ps"
}

proc setup_swaps {label} {
  set swaps 0
  while {[worst max] < $::setup_goal} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![through_change $path]} {
      say [format "%s: setup %.1f ps at %s, on a path that the change does not touch" $label $slack $endpoint]
      break
    }
    set best ""
    foreach pin [lrange [[$path path] pins] 1 end] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      set master [get_property [$pin instance] ref_name]
      if {[is_register $master] || ![regexp {_ASAP7_75t_(L|R)$} $master all was]} {
        continue
      }
      set hold [worst min]
      flavour_swap $name SL
      set now [get_property [get_pins $endpoint] slack_max]
      if {$now > $slack + 0.1 && [worst min] >= min($hold, $::hold_goal)} {
        set best [list $name $was $now]
        set slack $now
      }
      flavour_swap $name $was
    }
    if {$best eq ""} {
      say [format "%s: setup %.1f ps at %s, no cell on the path lifts it" $label $slack $endpoint]
      break
    }
    lassign $best name was now
    flavour_swap $name SL
    incr swaps
    lappend ::swapped [list $name $was]
    say [format "%s: %s %s to SL, path to %s %.1f ps" $label $name $was $endpoint $now]
  }
  return $swaps
}
proc flavour_swap {name flavour} {
  set inst [get_cells $name]
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $inst ref_name] all stem
  replace_cell $inst [lindex [get_lib_cells */$stem$flavour] 0]
}
set swapped {}
setup_swaps "global route"

set setup_after [worst max]
set hold_after [worst min]
lassign [new_endpoint_slacks] setup_new hold_new
say [format "after the fixes: worst setup %.1f ps, worst hold %.1f ps; at the changed registers setup %.1f ps, hold %.1f ps" \
  [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] $setup_new $hold_new]
tee -quiet -file $out/eco2_global_route_paths.txt {report_checks -path_delay max -group_path_count 8 -format end}
tee -quiet -append -file $out/eco2_global_route_paths.txt {report_checks -path_delay min -group_path_count 8 -format end}
tee -quiet -append -file $out/eco2_global_route_paths.txt {report_checks -path_delay max -fields {slew capacitance}}
tee -quiet -append -file $out/eco2_global_route_paths.txt {report_checks -path_delay min -fields {slew capacitance}}

# the detailed route is started only on a global route that keeps timing
if {$setup_after < min($setup_goal, $setup_before) || $hold_after < min($hold_goal, $hold_before)} {
  write_db $out/9_eco2_grt_failed.odb
  error "timing on the incremental global route misses: setup [ps $setup_after] ps, hold [ps $hold_after] ps"
}
write_db $out/9_eco2_grt.odb

# detailed route
detailed_route -output_drc $out/eco2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
say "detailed route: $violations violations"
if {$violations > 0} {
  write_db $out/9_eco2_route_failed.odb
  error "detailed route ends with $violations violations"
}

# timing on the routed wires, and swaps to SLVT on the paths through the change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/9_eco2.spef
foreach corner $corners {
  read_spef -corner $corner $out/9_eco2.spef
}
say "routed: worst setup [ps [worst max]] ps, worst hold [ps [worst min]] ps"

set swaps [setup_swaps routed]
say "after $swaps swaps: worst setup [ps [worst max]] ps, worst hold [ps [worst min]] ps"

# cells added, by type
say "cells added by type:"
dict for {master count} [lsort -stride 2 $added] {
  say [format "  %-24s %d" $master $count]
}
say "cells added: [llength $new_cells], fill cells removed: $removed_fill, nets rerouted: [dict size $changed_nets]"
write_db $out/9_eco2.odb
close $report
