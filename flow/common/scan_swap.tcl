# Plain flop to its scan twin: DFFHQNx1 to SDFHx1 and so on, DFFLQN likewise to SDFL.
# Both have QN = !D, so D, CLK and QN keep their nets. In shift, QN = !SI, so a chain inverts at every stage.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return ""
  }
  return "SDF${edge}x${drive}_$suffix"
}

# Replaces every plain flop but the spares by its twin in place, under the same name. SE joins enable_net.
# SI is tied to the flop's own QN until the chains are stitched, so that no input floats.
proc swap_scan_flops {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set untouched {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set master_name [$master getName]
    if {[string match SDF* $master_name] || [string match ICG* $master_name]} continue
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      lappend untouched "[$inst getName] ($master_name)"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan twin $twin_name of [$inst getName] is not in the libraries"
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$scan findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
  }

  puts "scan swap: $swapped flops replaced, [llength $untouched] without a scan twin"
  foreach entry $untouched {
    puts "  no scan twin: $entry"
  }
  return $swapped
}

# CHAIN STITCHING

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# The clock port of a flop, found through clock gates, buffers and inverters.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[$inst findITerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "[$inst getName] on the clock of [$flop getName] is not a buffer, an inverter or a clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Vertical stripes, sized so that the wire along them about equals the wire across them, are walked in turn from
# the far side of the flops toward the port, in alternating directions, so that the last stripe ends beside it.
# flops holds {x y instance} entries.
proc serpentine_order {flops port_x port_y} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, $x_max - $x_min)}]
  set height [expr {max(1.0, $y_max - $y_min)}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set stripes [expr {max(1, int(round($width / $pitch)))}]
  set far_west [expr {abs($port_x - $x_min) > abs($port_x - $x_max)}]
  set port_south [expr {$port_y < ($y_min + $y_max) / 2.0}]

  set members [dict create]
  foreach flop $flops {
    set stripe [expr {min($stripes - 1, int(($stripes * ([lindex $flop 0] - $x_min)) / $width))}]
    if {!$far_west} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    dict lappend members $stripe $flop
  }

  set used [lsort -integer [dict keys $members]]
  set order {}
  foreach stripe $used {
    set toward_port [expr {([llength $used] - 1 - [lsearch $used $stripe]) % 2 == 0}]
    set southward [expr {$toward_port == $port_south}]
    set direction [expr {$southward ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $members $stripe]]
  }
  return $order
}

# The scan outputs leave synthesis tied low through a buffer. That buffer's input moves to the last QN of the chain,
# and the tie cell is removed once nothing else uses it.
proc drive_scan_out {bterm net} {
  set driver [net_driver [$bterm getNet]]
  set buffer_input ""
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set buffer_input [lindex [signal_inputs [$driver getInst]] 0]
    set driver [net_driver [$buffer_input getNet]]
  }
  if {$buffer_input eq "" || $driver eq ""
      || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
    error "[$bterm getName] is not a tied output behind a buffer"
  }
  $buffer_input disconnect
  $buffer_input connect $net
  set tie_net [$driver getNet]
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
}

# chains holds one {clock scan_in scan_out} entry per chain. The chains of one clock share its scan flops in equal
# parts, split from west to east and given to their ports in the order of the scan_out pins. A flop whose name
# matches first_stage (the first stage of a synchronizer) is never last, because the scan output would then be a
# second load on it. Writes one line per flop: chain, position, x, y, inversion, instance.
proc stitch_scan_chains {chains first_stage file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Scan flops by clock
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
    dict lappend by_clock [clock_root $inst] $entry
  }
  set clocks [lsort -unique [lmap chain $chains {lindex $chain 0}]]
  foreach clock [dict keys $by_clock] {
    if {$clock ni $clocks} {
      error "[llength [dict get $by_clock $clock]] scan flops on $clock belong to no chain"
    }
  }

  # Flops to chains
  set plan {}
  foreach clock $clocks {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on $clock"
    }
    set ports {}
    foreach chain $chains {
      lassign $chain chain_clock scan_in scan_out
      if {$chain_clock ne $clock} continue
      set out_bterm [$block findBTerm $scan_out]
      set in_bterm [$block findBTerm $scan_in]
      if {$out_bterm eq "NULL" || $in_bterm eq "NULL"} {
        error "no port $scan_in or $scan_out"
      }
      lappend ports [list {*}[pin_centre $out_bterm] $in_bterm $out_bterm]
    }
    set ports [lsort -real -index 0 $ports]
    set flops [lsort -real -index 0 [dict get $by_clock $clock]]
    set parts [llength $ports]
    set count [llength $flops]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {($part * $count) / $parts}]
      set last [expr {(($part + 1) * $count) / $parts - 1}]
      lappend plan [list {*}[lindex $ports $part] [lrange $flops $first $last]]
    }
  }

  # ASAP7's SDFH has only QN, and each link runs from QN to the next SI, so every link inverts. With positions
  # counted from 0 at scan_in, a bit enters position 0 as itself and is held inverted at every odd position. scan_out
  # shows the last flop's QN, so a bit leaves a chain of N flops after N shifts, inverted when N is odd.
  set out [open $file w]
  foreach entry $plan {
    lassign $entry port_x port_y in_bterm out_bterm flops
    set order [serpentine_order $flops $port_x $port_y]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $first_stage [[lindex $order $last 2] getName]]} break
    }
    if {$last < 0} {
      error "every flop of the chain to [$out_bterm getName] is a synchronizer first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [$in_bterm getNet]
    set position 0
    foreach flop $order {
      lassign $flop x y inst
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "[$inst getName] has no net on QN"
      }
      puts $out [format "%s %5d %8.3f %8.3f %d %s" [$out_bterm getName] $position [expr {$x / $micron}] \
        [expr {$y / $micron}] [expr {$position % 2}] [$inst getName]]
      incr position
    }
    drive_scan_out $out_bterm $previous
    puts [format "scan chain %s to %s: %d flops, %s" [$in_bterm getName] [$out_bterm getName] $position \
      [expr {$position % 2 ? "inverting" : "not inverting"}]]
  }
  close $out
}
