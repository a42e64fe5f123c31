# OpenSTA only warns when a name in an SDC matches nothing. Count those warnings while the file is read.
proc read_constraints {file} {
  set ::unmatched_names {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched_names $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading $file: $result"
  }
  if {[llength $::unmatched_names]} {
    error "[llength $::unmatched_names] names in $file match nothing"
  }
}

# Inputs that assert asynchronously carry a set_max_delay instead of an input delay. They are named in
# asynchronous_inputs, left out of the input delay check, and must each start a timed path.
proc check_constraints {{asynchronous_inputs {}}} {
  # check_setup returns 1 when it finds nothing.
  set clean [check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks]

  # Spare flops have their clock tied low, so they alone may stand unclocked.
  set unclocked {}
  foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    foreach pin [lrange $error 1 end] {
      if {![string match spare_* $pin]} {
        lappend unclocked $pin
      }
    }
  }
  if {[llength $unclocked]} {
    puts "unclocked register pins: [join [lrange $unclocked 0 9] {, }]"
    set clean 0
  }

  # The arguments of check_timing_cmd are the flags of check_setup in its own order, here -no_input_delay alone.
  set undelayed {}
  foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port [lrange $error 1 end] {
      if {$port ni $asynchronous_inputs} {
        lappend undelayed $port
      }
    }
  }
  if {[llength $undelayed]} {
    puts "inputs without an input delay: [join $undelayed {, }]"
    set clean 0
  }
  foreach port $asynchronous_inputs {
    if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
      puts "asynchronous input $port starts no timed path"
      set clean 0
    }
  }

  if {!$clean} {
    error "check_setup found unclocked registers, unconstrained endpoints or ports, or loops"
  }
  puts "check_setup: clean"
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "supply pins: all connected"
}

proc check_legal_placement {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced instances are not placed"
  }
  # check_placement stops the script with DPL-0033 on any violation.
  check_placement -verbose
  puts "placement: legal"
}

# Before placement, check_placement also judges the unplaced cells. Only the cells placed so far
# (taps and end caps) are checked here: each must start on a site of a row and end inside it.
proc check_fixed_cells {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
  }
  set misplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set ok [dict exists $rows [$box yMin]]
    if {$ok} {
      lassign [dict get $rows [$box yMin]] x0 x1 step
      set ok [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $step == 0}]
    }
    if {!$ok} {
      puts "off the rows: [$inst getName]"
      incr misplaced
    }
  }
  if {$misplaced} {
    error "$misplaced placed cells are off the rows"
  }
  puts "placed cells: on the rows"
}
