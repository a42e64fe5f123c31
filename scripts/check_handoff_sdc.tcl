source flow/common/asap7.tcl
source flow/common/checks.tcl

set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set report_dir $::env(REPORT)
set name "$level $mode $corner"
set failures 0

proc judge {ok what} {
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# HAND-OFF FILES ONLY
# The kit's cells and RAM views at the corner, and for the top the tile's hand-off Liberty view. The SEQ
# libraries come from ICG_VIEWS, the kit's own without the condition on the clock gates' CLK to GCLK arc,
# since with that condition and scan_en held at 1 no rising edge reaches a gated register.
set suffix [string tolower $corner]
set netlist $handoff/$level/$level.v
set spef $handoff/$level/${level}_$suffix.spef
set sdc $handoff/$level/$level.$mode.sdc
set report_file $report_dir/$level.$mode.$suffix.rpt
set slack_file $report_dir/$level.$mode.$suffix.slack
file delete $report_file $slack_file
if {[catch {
  if {$corner ni {SS TT FF}} {
    error "CORNER is $corner, not SS, TT or FF"
  }
  file mkdir $report_dir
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
    set tile_lib $handoff/bf_tile/bf_tile_$suffix.lib
    if {![file readable $tile_lib]} {
      error "$tile_lib is missing"
    }
    read_liberty $tile_lib
  }
  foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  read_verilog $netlist
  if {![link_design -no_black_boxes $level]} {
    error "$level does not link"
  }
} message]} {
  puts "FAIL  $name: hand-off design not read: $message"
  exit 1
}

# CONSTRAINTS
# An integrator has neither the sign-off scripts nor any other file beside the hand-off, so a source in the
# SDC fails here even where the file exists.
rename ::source ::source_blocked
proc ::source {args} {
  error "the SDC sources [lindex $args end], which is not part of the hand-off"
}
set ::handoff_corner $corner
set failed [catch {read_constraints $sdc} message]
rename ::source {}
rename ::source_blocked ::source
if {$failed} {
  puts "FAIL  $name: $sdc not read: [lindex [split $message \n] 0]"
  exit 1
}
puts "pass  $name: $sdc read, every name matched"

# PARASITICS
sta::redirect_string_begin
set failed [catch {read_spef $spef} read]
set log [sta::redirect_string_end]
set unmatched [regexp -all -line {^Warning.* (not found|not connected to net)} $log]
if {$failed || !$read || $unmatched} {
  judge 0 "$name: $spef not read cleanly ($unmatched names match nothing)"
} else {
  # The dummy loads of the clock tree drive no net and are not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      listed partial]} {
    judge 0 "$name: parasitic annotation not reported"
  } else {
    set unannotated 0
    foreach line [split $listed \n] {
      if {![regexp {^ (\S+)$} $line -> pin_name]} continue
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || [$pin net] ne "NULL"} {
        incr unannotated
      }
    }
    judge [expr {$unannotated == 0 && $partial == 0}] \
      "$name: parasitics, $unannotated drivers unannotated, $partial partially"
  }
}

# CLOCKED REGISTERS
# Every register of this design takes the rising edge of a clock, so a clock pin without a clock or without a rising
# arrival is a register left untimed. Both are asked, since a clock pin on an undriven net has no clock but an
# arrival of 0. The spare flops alone stand unclocked, since their clock pin is on their group's tie net
# (integration notes, section ECO capacity); a spare flop that an ECO has taken is clocked and counts as any other.
set registers [all_registers -clock_pins]
set unclocked {}
set spares_tied 0
foreach pin $registers {
  if {[llength [get_property $pin clocks]] && abs([get_property $pin arrival_max_rise]) <= 1e20} continue
  set pin_name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {[string match spare_* $pin_name] && [llength $net] && [regexp {^spare_[0-9]+_tie_lo$} [get_full_name $net]]} {
    incr spares_tied
  } else {
    lappend unclocked $pin_name
  }
}
judge [expr {[llength $registers] && ![llength $unclocked]}] \
  "$name: [llength $registers] register clock pins, $spares_tied of them spare flops on their tie net,\
  [llength $unclocked] others without a rising clock edge[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"

# SLACK
set figures {}
# The slack figures come first: asking for them again searches anew, and the path ends found before are freed.
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    judge 0 "$name: $check not reported, no timed path"
    continue
  }
  set worst [lindex $ends 0]
  judge [expr {$wns >= 0}] [format "%s: %s WNS %+.1f ps, TNS %.1f ps, %s to %s" $name $check $wns $tns \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  lappend figures $check [format "%.1f %.1f" $wns $tns]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    >> $report_file
}

# One line for the table: level, mode, corner, setup WNS and TNS, hold WNS and TNS, in ps.
if {[dict size $figures] == 2} {
  set channel [open $slack_file w]
  puts $channel "$level $mode $corner [dict get $figures setup] [dict get $figures hold]"
  close $channel
}

exit [expr {$failures > 0}]
