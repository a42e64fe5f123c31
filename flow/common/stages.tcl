# ROUTER RESULT
# The router leaves its markers in its report. A routed database with markers or open nets is kept for inspection
# under another name, so that the next stage never starts from it.
proc check_routed {drc_report failed_odb} {
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $file
  }
  if {![design_is_routed]} {
    write_db $failed_odb
    error "nets are left unrouted"
  }
  if {$markers} {
    write_db $failed_odb
    error "$markers router violations, see $drc_report"
  }
  puts "router violations: 0"
}

# ECO LEGALIZATION AND REROUTE
# Cells that are new or have changed master since the snapshot in before ({name master} pairs) are legalized with
# every other cell held, and the nets on them lose their wires, so that the incremental global route and the
# next detailed route take only those nets.
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_legalize_and_unroute {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "cells added or resized: [llength $changed]"

  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_legal_placement

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again: [dict size $touched]"
}

# FILL
# Plain fillers only, in both flavours so that each gap takes its neighbours' implant. The decap cells have M1
# inside them and would break spacing to the routed wires. Every row must then hold a cell.
proc fill_rows {} {
  set fillers {}
  foreach flavour $::kit_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  connect_supplies
  check_supply_pins
  check_legal_placement

  # A row is covered when its cells and the macros over it span its width.
  set block [ord::get_db_block]
  set covered [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $box
      continue
    }
    dict incr covered [$box yMin] [$box getDX]
  }
  set open_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : 0}]
    foreach macro $macros {
      if {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
        incr width [expr {max(0, min([$macro xMax], [$box xMax]) - max([$macro xMin], [$box xMin]))}]
      }
    }
    if {$width < [$box dx]} {
      incr open_rows
    }
  }
  if {$open_rows} {
    error "$open_rows rows have gaps after fill"
  }
  puts "fill: every row covered"
}

# NET NAMES
# insert_buffer numbers its new cells and nets from one counter, so a net can take the name of another buffer
# (scan_input1161). Verilog keeps both in one namespace and the netlist would not read back, so such a net is
# renamed.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set clashes 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr clashes
  }
  puts "nets renamed for a name clash: $clashes"
}

# A session that reads parasitics from SPEF first checks that no net shares its name with an instance. The SPEF
# name map then holds that name twice, the reader takes the net's nodes for the instance's pins (STA-1652), and
# the net is timed with no wire at all.
proc check_unique_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "[llength $clashes] nets share a name with an instance, so their parasitics would not read back:\
      [lrange $clashes 0 4]"
  }
}

# FINAL VIEWS
# The database, DEF, netlist without physical cells, and the GDS. The stream takes the platform's layer map from a
# run-time copy of its KLayout technology, whose LEF paths count from the DEF's folder. The kit's cells and any
# macro GDS named in extra_gds are merged; macros with an abstract only stay empty cells.
proc write_final_views {design out extra_lefs extra_gds} {
  write_db $out/final.odb
  write_def $out/final.def

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/final.v

  set flow_home $::env(FLOW_HOME)
  set lefs [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  set gds_files {}
  foreach flavour $::kit_flavours {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend gds_files $::kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  }
  lappend lefs {*}$extra_lefs
  lappend gds_files {*}$extra_gds
  exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py --template $::kit_dir/KLayout/asap7.lyt \
    --output $out/klayout.lyt --reference-dir $out --lef-files {*}$lefs
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
}

# ROUTED TIMING
# Extraction drops the router's patches from the database in memory, so it comes after every view is written.
proc extract_and_report {spef reports} {
  set_kit_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {ss tt ff} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
