# SPARE CELL GROUPS
# Each group is a tie cell and the cells that a logic fix of this design takes, in the base flavour. Every input
# hangs on the group's tie net, outputs stay open, and the cells are FIRM so that no later stage moves them.
# The flops are left without dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370).
set ::spare_mix {
  INVx2 inv 3
  BUFx2 buf 2
  NAND2x1 nand 2
  NOR2x1 nor 2
  XOR2x1 xor 1
  AO22x1 mux 1
  AOI22x1 aoi 1
  OAI22x1 oai 1
  DFFHQNx1 flop 3
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Free stretches of a row between the cells already placed in it, the macros and the placement blockages.
proc row_obstacles {} {
  set block [ord::get_db_block]
  set obstacles [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set taken {}
    foreach box $boxes {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
          && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    dict set obstacles $row $taken
  }
  return $obstacles
}

# The site-aligned x nearest to target at which width fits in a free stretch of the row, or an empty list.
proc free_slot {row taken target width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set merged {}
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set edges [list [$box xMin]]
  foreach span $merged {
    lappend edges {*}$span
  }
  lappend edges [$box xMax]
  set best {}
  foreach {low high} $edges {
    set low [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
    set high [expr {[$box xMin] + (($high - [$box xMin]) / $site) * $site - $width}]
    if {$high < $low} continue
    set start [expr {[$box xMin] + (($target - $width / 2 - [$box xMin]) / $site) * $site}]
    set start [expr {min(max($start, $low), $high)}]
    set distance [expr {abs($start + $width / 2 - $target)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $start $distance]
    }
  }
  return $best
}

# Cells are packed side by side in the free stretch nearest the point, half the group in each of two rows.
proc place_spare_group {index x y obstacles_name} {
  upvar $obstacles_name obstacles
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format spare_%02d $index]

  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {cell kind count} $::spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_$kind$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set halves {{} {}}
  set widths {0 0}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set half [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $inst]]
    lset widths $half [expr {[lindex $widths $half] + [[$inst getMaster] getWidth]}]
  }

  foreach half {0 1} {
    set width [lindex $widths $half]
    set best {}
    dict for {row taken} $obstacles {
      set box [$row getBBox]
      set slot [free_slot $row $taken $x $width]
      if {![llength $slot]} continue
      set cost [expr {[lindex $slot 1] + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row [lindex $slot 0]]
      }
    }
    if {![llength $best]} {
      error "no room for spare group $index"
    }
    lassign $best cost row start
    set cursor $start
    foreach inst [lindex $halves $half] {
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    dict lappend obstacles $row [list $start $cursor]
  }
  return [llength $cells]
}

# One group at each point, given in database units.
proc place_spare_groups {points} {
  set obstacles [row_obstacles]
  set cells 0
  set index 0
  foreach point $points {
    incr cells [place_spare_group $index {*}$point obstacles]
    incr index
  }

  # global_connect leaves dont_touch cells alone, so the supplies are connected first.
  connect_supplies
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spare cells: $index groups, $cells cells with their tie cells"
}
