proc clock_gate_insts {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] eq "GCLK"} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

proc gated_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The furthest flop of each gate, in um.
proc report_clock_gates {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach gate [clock_gate_insts] {
    lassign [[$gate findITerm GCLK] getAvgXY] -> x0 y0
    set furthest 0
    set count 0
    foreach sink [gated_sinks $gate] {
      lassign [$sink getAvgXY] -> x y
      set furthest [expr {max($furthest, abs($x - $x0) + abs($y - $y0))}]
      incr count
    }
    lappend spans [expr {double($furthest) / $micron}]
    if {$count > 24} {
      puts "clock gate [$gate getName] drives $count flops"
    }
  }
  set spans [lsort -real $spans]
  puts [format "clock gates: %d, furthest flop %.1f um, median of the furthest %.1f um" [llength $spans] \
    [lindex $spans end] [lindex $spans [expr {[llength $spans] / 2}]]]
}

# GATE CLONES
# The median point of a group of sinks, each {x y iterm}, and the Manhattan distance from it to the furthest sink.
proc sink_centre {sinks} {
  return [list [median [lmap sink $sinks {lindex $sink 0}]] [median [lmap sink $sinks {lindex $sink 1}]]]
}

proc sink_span {sinks} {
  lassign [sink_centre $sinks] x0 y0
  set furthest 0
  foreach sink $sinks {
    lassign $sink x y
    set furthest [expr {max($furthest, abs($x - $x0) + abs($y - $y0))}]
  }
  return $furthest
}

# The length of a rectilinear spanning tree from the centre over the sinks. It read 0.93 to 1.21 times the
# placement estimate's wire on the top's and the tile's gates.
proc sink_wire {sinks} {
  lassign [sink_centre $sinks] x0 y0
  set points [lmap sink $sinks {lrange $sink 0 1}]
  set reach [lmap point $points {expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}}]
  set total 0
  while {[llength $points]} {
    set nearest 0
    for {set i 1} {$i < [llength $reach]} {incr i} {
      if {[lindex $reach $i] < [lindex $reach $nearest]} {
        set nearest $i
      }
    }
    incr total [lindex $reach $nearest]
    lassign [lindex $points $nearest] x y
    set points [lreplace $points $nearest $nearest]
    set reach [lreplace $reach $nearest $nearest]
    set i 0
    foreach point $points {
      lassign $point px py
      lset reach $i [expr {min([lindex $reach $i], abs($px - $x) + abs($py - $y))}]
      incr i
    }
  }
  return $total
}

# Sinks are cut in two across the longer side of their spread, where the two parts are tightest along it, until
# each part is within the bounds. A cut between equal spreads goes nearest the middle, so that a bank of flops
# splits evenly and a lone far flop splits off alone.
proc sink_clusters {sinks max_sinks max_span} {
  set open [list $sinks]
  set clusters {}
  while {[llength $open]} {
    set open [lassign $open cluster]
    set count [llength $cluster]
    if {$count < 2 || ($count <= $max_sinks && [sink_span $cluster] <= $max_span
        && [sink_wire $cluster] <= 2 * $max_span)} {
      lappend clusters $cluster
      continue
    }
    set xs [lmap sink $cluster {lindex $sink 0}]
    set ys [lmap sink $cluster {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $cluster]
    set values [lmap sink $ordered {expr {double([lindex $sink $axis])}}]

    # Tightest cut
    set sums {0.0}
    set squares {0.0}
    foreach value $values {
      lappend sums [expr {[lindex $sums end] + $value}]
      lappend squares [expr {[lindex $squares end] + $value * $value}]
    }
    set best ""
    for {set cut 1} {$cut < $count} {incr cut} {
      set left [expr {[lindex $squares $cut] - [lindex $sums $cut] ** 2 / $cut}]
      set right_sum [expr {[lindex $sums end] - [lindex $sums $cut]}]
      set right [expr {[lindex $squares end] - [lindex $squares $cut] - $right_sum ** 2 / ($count - $cut)}]
      set cost [list [expr {round($left + $right)}] [expr {abs(2 * $cut - $count)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $cut]
      }
    }
    set cut [lindex $best 2]
    lappend open [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]
  }
  return $clusters
}

proc place_on_sinks {inst sinks} {
  lassign [sink_centre $sinks] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

proc clone_name {name} {
  set block [ord::get_db_block]
  for {set k 1} {1} {incr k} {
    set candidate ${name}_clone$k
    if {[$block findInst $candidate] eq "NULL" && [$block findNet $candidate] eq "NULL"} {
      return $candidate
    }
  }
}

# Each clock gate's flops are clustered to at most max_sinks within max_span um of the cluster's median and on
# at most twice max_span of wire, the gate is placed at the median of its first cluster, and a clone on the gate's
# own CLK, ENA and SE nets drives each further cluster from its median on a new net. The defaults bound a gate's
# load to 14 fF, 16 flop clock pins of 0.49 fF and 36 um of M5 wire at 0.17 fF/um, which ICGx3 drives at 39 ps
# at TT and ICGx4 at 31 ps (Liberty, 40 ps at CLK), so ICGx5 is left to the tree stage's repair.
# Returns {gates clones worst_fanout worst_span_um}, the last two over the clusters.
proc clone_clock_gates {{max_sinks 16} {max_span 18.0}} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span * [$block getDbUnitsPerMicron])}]
  set gates [clock_gate_insts]
  set clones 0
  set worst_fanout 0
  set worst_span 0
  set worst_wire 0
  foreach gate $gates {
    set sinks {}
    foreach iterm [gated_sinks $gate] {
      lassign [$iterm getAvgXY] -> x y
      lappend sinks [list $x $y $iterm]
    }
    if {![llength $sinks]} continue
    set clusters [sink_clusters $sinks $max_sinks $limit]
    foreach cluster $clusters {
      set worst_fanout [expr {max($worst_fanout, [llength $cluster])}]
      set worst_span [expr {max($worst_span, [sink_span $cluster])}]
      set worst_wire [expr {max($worst_wire, [sink_wire $cluster])}]
    }
    place_on_sinks $gate [lindex $clusters 0]

    # Clones
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach cluster [lrange $clusters 1 end] {
      set name [clone_name [$gate getName]]
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      $clone setOrient [$gate getOrient]
      place_on_sinks $clone $cluster
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType [$gated_net getSigType]
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set worst_span [expr {double($worst_span) / $micron}]
  puts [format "clock gates: %d, %d clones added, at most %d flops within %.1f um of each gate's cluster centre\
    on %.1f um of wire" [llength $gates] $clones $worst_fanout $worst_span [expr {double($worst_wire) / $micron}]]
  return [list [llength $gates] $clones $worst_fanout $worst_span]
}
