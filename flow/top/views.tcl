source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/stages.tcl

set_thread_count $::env(THREADS)

set ::ram_masters {fakeregfile_128x64 fakeram_256x64}

proc read_top_lefs {} {
  read_kit_lefs
  foreach ram $::ram_masters {
    read_lef $::kit_dir/lef/$ram.lef
  }
  read_lef $::env(TILE_LEF)
}

# The kit's cells at one corner, the RAMs' typical views and the tile's view of that corner.
# A standard cell library comes first, so that the SDC is read in ps and fF.
proc read_top_libs {corner} {
  read_kit_libs $corner
  foreach ram $::ram_masters {
    read_liberty $::kit_dir/lib/NLDM/$ram.lib
  }
  read_liberty $::env(TILE_LIB_$corner)
}

# The kit's cells, the RAMs' typical views and the tile's views at SS, TT and FF, one scene each.
proc read_top_scenes {} {
  set corners {SS TT FF}
  read_kit_libs {*}$corners
  foreach corner $corners {
    set scene [string tolower $corner]
    foreach ram $::ram_masters {
      read_liberty -corner $scene $::kit_dir/lib/NLDM/$ram.lib
    }
    read_liberty -corner $scene $::env(TILE_LIB_$corner)
  }
}

# A stage after the clock tree starts from its input database with propagated clocks and the kit's wire model.
proc open_top_stage {} {
  read_top_scenes
  read_db $::env(INPUT)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_kit_rc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# The clock latency of the tile's registers behind its clock pin at one corner (ss, tt or ff), in ps, as
# {lowest highest mean}, from the tile's timing view session.
proc tile_latency {corner} {
  set channel [open $::env(TILE_LATENCY_[string toupper $corner])]
  set values [string trim [read $channel]]
  close $channel
  if {[llength $values] != 3 || ![string is double -strict [lindex $values 2]]} {
    error "unreadable tile latency at $corner: $values"
  }
  return $values
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every macro is placed and fixed, lies inside the die on the manufacturing grid, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set problems {}
  set macros [block_instances]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach problem $problems {
    puts "illegal macro: $problem"
  }
  if {[llength $problems]} {
    error "[llength $problems] macro placement problems"
  }
  puts "macros: [llength $macros] placed legally"
}

# The reset pins assert asynchronously and are bounded by set_max_delay alone.
proc check_top_constraints {} {
  check_constraints {core_rst_n ring_rst_n}
}

# WIRE ACCOUNTING
# A net's wire as the sorted set of its segments and vias, so that two encodings of one geometry compare equal.
proc wire_signature {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend items [list $layer {*}[lsort [list $previous $point]]]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list via [[$decoder getTechVia] getName] $previous]
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via [[$decoder getVia] getName] $previous]
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items [list patch $layer $previous]
    }
    set op [$decoder next]
  }
  return [lsort -unique $items]
}

# Every signal and clock net's wire signature, or "none" for a net without a wire.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set signatures [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_signature $wire]}]
  }
  return $signatures
}

# After a route that kept the other wires: the nets it routed that had no wire, and the kept wires that it changed.
proc report_rerouted_nets {before} {
  set routed 0
  set changed {}
  set clock 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] eq "none"} {
      incr routed
      continue
    }
    set wire [$net getWire]
    set after [expr {$wire eq "NULL" ? "none" : [wire_signature $wire]}]
    if {$after ne [dict get $before $name]} {
      lappend changed $name
      if {[$net getSigType] eq "CLOCK"} {
        incr clock
      }
    }
  }
  puts "nets routed without a wire before: $routed"
  puts "kept wires changed by the router: [llength $changed] nets, $clock of them clock nets: [lrange $changed 0 9]"
}
