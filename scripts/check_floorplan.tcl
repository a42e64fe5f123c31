# Holds a placed level to the floorplan and scan targets of the Saury-BF specification.
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL (tile or top), ODB, and for the tile LEF and CONFIG.

set level $::env(LEVEL)
set failures 0
set checked 0

proc judge {ok what} {
  global failures checked
  incr checked
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# PLACEMENT AND SCAN
set unplaced 0
set plain_flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set type [$master getType]
  if {[string match "CORE*" $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {[regexp {^DFFH} [$master getName]] && ![string match spare_* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
judge [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"
judge [expr {[llength $plain_flops] == 0}] "every rising-edge flop without asynchronous reset but the spares is a scan flop ([llength $plain_flops] left: [lrange $plain_flops 0 4])"

# SPARE CELLS
# Groups are named spare_NN_*. Each cell is FIRM, its inputs are on its group's tie net and its outputs are open,
# but for the cells that a metal-only ECO has used, listed one to a line in the file named by SPARES_USED.
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set used_spares $name 1
  }
  close $channel
  judge [expr {[dict size $used_spares] > 0}] "spare cells used by the ECO: [dict size $used_spares]"
}
set groups [dict create]
set spare_area 0.0
set loose {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[dict exists $used_spares [$inst getName]]} {
    dict unset used_spares [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_tie_lo")} {
      lappend loose "[$iterm getName] untied"
    }
    if {[$iterm isOutputSignal] && ![string match *_tie [$inst getName]] && $net ne "NULL"} {
      lappend loose "[$iterm getName] connected"
    }
  }
}
set spare_cells [tcl::mathop::+ 0 {*}[lmap {group cells} $groups {llength $cells}]]
judge [expr {[dict size $groups] > 0}] "spare cells: [dict size $groups] groups, $spare_cells cells with their tie cells, [format %.1f $spare_area] um2"
judge [expr {[llength $loose] == 0}] "every spare is FIRM, tied and unloaded ([llength $loose] not: [lrange $loose 0 3])"
judge [expr {[dict size $used_spares] == 0}] "every spare that the ECO lists is a spare ([dict size $used_spares] not:\
  [lrange [dict keys $used_spares] 0 3])"

set centres {}
dict for {group cells} $groups {
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc nearest_spare {x y} {
  global centres
  if {![llength $centres]} {
    return inf
  }
  set best ""
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [microns $best]
}

# Every site of every row is sampled at 1 um, except where a macro or a placement blockage covers it.
set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covers [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend covers [$blockage getBBox]
}
set step [[ord::get_db] getDbuPerMicron]
set farthest 0.0
set farthest_at ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set covered 0
    foreach cover $covers {
      if {$x >= [$cover xMin] && $x <= [$cover xMax] && $y >= [$cover yMin] && $y <= [$cover yMax]} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set distance [nearest_spare $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_at [format "%.1f %.1f" [microns $x] [microns $y]]
    }
  }
}
set spare_reach [expr {$level eq "tile" ? 20.0 : 30.0}]
judge [expr {[llength $centres] && $farthest <= $spare_reach}] [format "every free row site within %.0f um of a spare group (farthest %.1f um, at %s)" $spare_reach $farthest $farthest_at]

if {$level eq "tile"} {

  # UTILIZATION
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$utilization >= 53.0 && $utilization <= 63.0}] [format "placed utilization %.1f%% within 58%% +- 5 (%.1f%% without the spares)" $utilization [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]

  # PINS ON THE SPINE EDGE
  set stray {}
  set clock_x ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M5" || [$box yMin] != [$die yMin]} {
          lappend stray "[$bterm getName] $layer"
        }
        if {[$bterm getName] eq "core_clk"} {
          set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
        }
      }
    }
  }
  judge [expr {[llength $stray] == 0}] "signal pins on M5 on the south edge only ([llength $stray] elsewhere: [lrange $stray 0 4])"
  judge [expr {$clock_x ne "" && abs($clock_x - $die_width / 2) <= 2.0}] "core_clk pin within 2 um of the edge centre (at $clock_x of $die_width)"

  # RESERVED M6 BAND
  set band_top [expr {[$die yMin] + [$die dy] / 3}]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= [$die yMin] && [$box yMax] >= $band_top
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set covered 1
    }
  }
  judge $covered "an M6 routing blockage covers the south third of the tile"

  # ABSTRACT LEAVES THE BAND FREE
  set lef [open $::env(LEF)]
  set text [read $lef]
  close $lef
  set band_top_um [expr {$die_height / 3}]
  set in_band 0
  set obstruction_layers 0
  if {[regexp {OBS(.*?)END\s*\n\s*END} $text -> obs_text]} {
    set layer ""
    foreach line [split $obs_text "\n"] {
      if {[regexp {LAYER\s+(\S+)} $line -> layer]} {
        incr obstruction_layers
        continue
      }
      if {$layer eq "M6" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        if {min($y1, $y2) < $band_top_um - 0.001} {
          incr in_band
        }
      }
    }
  }
  judge [expr {$obstruction_layers > 0}] "the tile LEF has obstructions ($obstruction_layers layer entries)"
  judge [expr {$in_band == 0}] "no M6 obstruction of the tile LEF lies in the south third ($in_band found)"

  # ROUTING LAYERS
  set config [open $::env(CONFIG)]
  set settings [read $config]
  close $config
  judge [regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*M6\s*$} $settings] "the tile routes on M1 to M6"
}

if {$level eq "top"} {

  # TILES IN TWO ROWS
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bf_tile"} {
      dict set tiles [$inst getName] $inst
    }
  }
  judge [expr {[dict size $tiles] == 8}] "eight bf_tile instances ([dict size $tiles] found)"
  set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
  for {set column 0} {$column < 4 && [dict size $tiles] == 8} {incr column} {
    set upper [dict get $tiles u_tile$column]
    set lower [dict get $tiles u_tile[expr {$column + 4}]]
    judge [expr {[$upper getOrient] eq "R0" && [[$upper getBBox] yMin] > $spine_y}] "u_tile$column is above the spine in R0"
    judge [expr {[$lower getOrient] eq "MX" && [[$lower getBBox] yMax] < $spine_y}] "u_tile[expr {$column + 4}] is below the spine in MX"
    judge [expr {[[$upper getBBox] xMin] == [[$lower getBBox] xMin]}] "column $column tiles share their x"
    if {$column > 0} {
      set west [dict get $tiles u_tile[expr {$column - 1}]]
      set channel [microns [expr {[[$upper getBBox] xMin] - [[$west getBBox] xMax]}]]
      judge [expr {$channel > 0 && $channel <= 10.0}] "channel west of column $column is $channel um (at most 10)"
    }
  }

  # PORTS ON THEIR EDGES
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      adc_* - core_* {set edge west}
      beam_* {set edge east}
      ring_* {set edge north}
      scan_* {set edge south}
      default {set edge none}
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
      if {$edge eq "none" || ![dict get $at $edge]} {
        lappend wrong $name
      }
    }
  }
  judge [expr {[llength $wrong] == 0}] "ports on their edges ([llength $wrong] elsewhere: [lrange $wrong 0 4])"

  # SPARES AT THE RING AND BEAM OUTPUT REGISTERS
  foreach {prefix what} {u_control.u_ring_regs. "ring registers" u_output. "beam output registers"} {
    set farthest 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} continue
      set box [$inst getBBox]
      set farthest [expr {max($farthest, [nearest_spare [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]])}]
      incr count
    }
    judge [expr {$count > 0 && $farthest <= 30.0}] [format "every one of the %d %s within 30 um of a spare group (farthest %.1f um)" $count $what $farthest]
  }
}

puts "$checked checked, $failures failed"
if {$failures > 0 || $checked == 0} {
  exit 1
}
