# With CORNER set, an openroad session measures the reference arrivals of one mode at that corner. Without it,
# a tclsh session writes the hand-off SDC of that mode from the committed SDC and the three measurements.

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)
set corners {SS TT FF}

# REFERENCE ARRIVALS AT ONE CORNER
# The committed SDC is read as sign-off reads it: one corner, after the parasitics, with the tree built. The
# top's tile and RAMs are macros here, as in its sign-off, so that the mean covers the top's own registers.
if {[info exists ::env(CORNER)]} {
  source flow/common/asap7.tcl
  source flow/common/checks.tcl
  set corner $::env(CORNER)

  # The kit's clock gates carry a conditional CLK to GCLK arc, and with scan_en held at 1 the timer disables
  # the unconditional one beside it, so no rising edge reaches the gated registers in shift. The SEQ
  # libraries come from ICG_VIEWS, copies without that condition.
  foreach file [kit_liberty_files $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $::env(ICG_VIEWS)/[file tail $file]
    }
    read_liberty $file
  }
  if {$level eq "bf_top"} {
    foreach ram {fakeregfile_128x64 fakeram_256x64} {
      read_liberty $::kit_dir/lib/NLDM/$ram.lib
    }
    read_liberty $::env(TILE_LIB_$corner)
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints $sdc

  # The timer takes a reference pin's late arrival for -max delays and its early one for -min delays. The SDC's
  # later commands leave the arrivals out of date, so both sides are timed again first.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set channel [open $::env(OUTPUT) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach side {min max} {
      set $side {}
      dict for {tag seconds} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $tag 0] eq $clock && [lindex $tag 2] eq "rise"} {
          set $side [format %.1f [sta::time_sta_ui $seconds]]
        }
      }
      if {[set $side] eq ""} {
        error "no $side rising arrival of $clock at $label"
      }
    }
    set mean [format %.1f [mean_clock_arrival $clock]]
    puts $channel [list $clock $label $min $max $mean]
    puts "$level $mode $corner: $clock counts from $label, early $min ps, late $max ps; mean of the registers $mean ps"
  }
  close $channel
  exit
}

# SDC TEXT
# Commands are taken whole, so that an if block counts as one.
set channel [open $sdc]
set text [read $channel]
close $channel

set budget_clocks {}
set carried {}
set kept {}
set comments {}
set command ""
foreach line [split [string trimright $text \n] \n] {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      lappend kept {*}$comments ""
      set comments {}
      continue
    }
    if {[string match "#*" $line]} {
      lappend comments $line
      continue
    }
  }
  append command $line \n
  if {![info complete $command]} continue
  set command [string trimright $command \n]

  # Comment lines about the Liberty views session go with it. Headings stay.
  if {[regexp {_views} [join $comments]]} {
    set comments [lsearch -all -inline -regexp $comments {^# [A-Z0-9 ,-]+$}]
  }

  # A comment on the budget form above the source gives way to the hand-off's own. Any other moves down to
  # the first budget.
  if {[regexp {^source /opt/signoff/sdc\.tcl$} $command]} {
    if {![regexp {mean clock arrival} [join $comments]]} {
      set carried $comments
    }
    lappend kept "@BUDGET@"
    set comments {}
    set command ""
    continue
  }
  if {[llength $carried] && ![regexp {^(set \w+ \[at_mean_arrival |if \{\[info exists ::\w+_views)} $command]} {
    set comments [concat $carried $comments]
    set carried {}
  }

  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> name clock]} {
    dict set budget_clocks $name $clock
    lappend kept {*}$comments
  } elseif {[regexp {^if \{\[info exists ::\w+_views\]\}} $command]} {
  } elseif {[regexp {^if \{!\[info exists ::\w+_views\]\} \{\n(.*)\n\}$} $command -> body]} {
    lappend kept {*}$comments
    foreach body_line [split $body \n] {
      lappend kept [regsub {^  } $body_line ""]
    }
  } elseif {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $command -> name direction \
      variable side value objects]} {
    if {![dict exists $budget_clocks $variable]} {
      error "$sdc: $variable is no port budget of at_mean_arrival in: $command"
    }
    set clock [dict get $budget_clocks $variable]
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set arrival [expr {$side eq "max" ? "late" : "early"}]
    lappend kept {*}$comments "$name -clock $clock -$side \[expr {$value $sign \$${clock}_$arrival}\] $objects"
  } else {
    lappend kept {*}$comments $command
  }
  set comments {}
  set command ""
}
if {$command ne ""} {
  error "$sdc ends inside a command"
}
lappend kept {*}$comments
if {![dict size $budget_clocks]} {
  error "$sdc has no port budget from at_mean_arrival"
}

# ARRIVALS OF ALL CORNERS
set early {}
set late {}
set pins {}
foreach corner $corners {
  set channel [open $::env(ARRIVAL_$corner)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock label min max mean
    dict lappend early $clock $corner $min
    dict lappend late $clock $corner $max
    dict lappend pins $clock "$corner $label"
  }
  close $channel
}
foreach clock [lsort -unique [dict values $budget_clocks]] {
  if {![dict exists $early $clock] || [llength [dict get $early $clock]] != 2 * [llength $corners]} {
    error "$clock has no reference arrival at every corner"
  }
}

# BUDGET BLOCK
set source_name $::env(ODB)
if {$::env(RUN) ne ""} {
  set source_name "run $::env(RUN) ($source_name)"
}
set block [list \
  "# The budgets count from the clock arrival at the register nearest the mean of all, as the specification" \
  "# derives them and sign-off times them: -max delays from its late arrival and -min delays from its early" \
  "# one. Those arrivals are written in below for each corner, in ps, as measured on the routed tree and" \
  "# extracted parasitics of $source_name, so that a timer needs this file alone." \
  "# The Liberty views measure every arc from the clock port and need none of it." \
  "# Set handoff_corner to SS, TT or FF before this file is read."]
dict for {clock corner_pins} $pins {
  lappend block "# $clock reference registers:"
  foreach corner_pin $corner_pins {
    lappend block "#   $corner_pin"
  }
}
lappend block \
  "if \{!\[info exists handoff_corner\] || \$handoff_corner ni \{SS TT FF\}\} \{" \
  "  error \"set handoff_corner to SS, TT or FF before reading this SDC\"" \
  "\}"
foreach clock [dict keys $early] {
  lappend block "set ${clock}_early \[dict get \{[dict get $early $clock]\} \$handoff_corner\]"
  lappend block "set ${clock}_late \[dict get \{[dict get $late $clock]\} \$handoff_corner\]"
}

set lines [list "# Written by scripts/handoff_sdc.tcl from $sdc and $source_name. Do not edit." ""]
foreach line $kept {
  if {$line eq "@BUDGET@"} {
    lappend lines {*}$block
  } elseif {$line ne "" || [lindex $lines end] ne ""} {
    lappend lines $line
  }
}
lappend lines "" "# ROUTED CLOCK TREE" \
  "# The hand-off netlist holds the built tree, so every clock is timed through it." \
  "set_propagated_clock \[all_clocks\]"

# Nothing of the sign-off session may be left in the hand-off.
set result [join $lines \n]
foreach word {source at_mean_arrival mean_clock_arrival _views /opt/signoff} {
  if {[string first $word [regsub -all -line {^#.*$} $result ""]] >= 0} {
    error "hand-off SDC of $level $mode still holds '$word'"
  }
}
foreach variable [dict keys $budget_clocks] {
  if {[string first "\$$variable" $result] >= 0} {
    error "hand-off SDC of $level $mode still uses \$$variable"
  }
}

set output $::env(OUTPUT)
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel $result
close $channel
puts "hand-off SDC: $output"
