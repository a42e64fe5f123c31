source flow/top/views.tcl

read_top_lefs
read_top_libs SS
read_verilog $::env(NETLIST)
link_design bf_top
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]

# SIZES
set tile_master [$db findMaster bf_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel 8.0
set edge_margin [expr {$channel / 2}]
set spine_height 52.0

set die_width [expr {4 * $tile_width + 3 * $channel + 2 * $edge_margin}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $edge_margin}]
set spine_bottom [expr {$edge_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
puts [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]

# DIE, ROWS AND TRACKS
# The core is the whole die so that the supply mesh covers the tiles. Rows outside the spine are removed below.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site [core_site]
source $::kit_dir/openRoad/make_tracks.tcl

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top} {
    odb::dbRow_destroy $row
  }
}
puts "rows in the spine: [llength [$block getRows]]"

# Positions are snapped so that the tile's M5 pins and the RAMs' M4 pins sit on the top's tracks.
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

proc pin_centre {master pin_name axis} {
  set box [[lindex [[$master findMTerm $pin_name] getMPins] 0] getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snap_to_track {position pin_offset track} {
  lassign $track origin step
  set target [dbu $position]
  return [expr {round(double($target + $pin_offset - $origin) / $step) * $step + $origin - $pin_offset}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "placed %-30s %-3s at %9.3f %9.3f" [$inst getName] $orient [microns $x] [microns $y]]
}

proc instances_of {master_name pattern} {
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# TILES
# Column c holds u_tile<c> above the spine in R0 and u_tile<c+4> below it in MX, so that both pin edges face the spine.
set tiles [instances_of bf_tile {^u_tile([0-9]+)$}]
if {[dict size $tiles] != 8} {
  error "expected eight bf_tile instances, found [dict size $tiles]"
}
set m5_track [track_grid M5]
set tile_pin_x [pin_centre $tile_master core_clk x]
set column_pitch [expr {$tile_width + $channel}]

# The global router's gcells are 0.57 um square from the die origin. With the upper row's edge on the spine top, a
# gcell line ran 40 nm inside all of that row's pins, and the detailed router met pins without an access point
# (DRT-1231). The upper row is lifted so that its pins lie midway between two lines, which the route stage checks.
set gcell 0.57
set tile_pin_length [microns [[[lindex [[$tile_master findMTerm core_clk] getMPins] 0] getBBox] dy]]
set gcell_line [expr {ceil($spine_top / $gcell) * $gcell}]
set upper_y [dbu [expr {$gcell_line + ($gcell - $tile_pin_length) / 2}]]
set lower_y [dbu $edge_margin]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [snap_to_track [expr {$edge_margin + $column * $column_pitch}] $tile_pin_x $m5_track]
  lappend column_x $x
  place_fixed [dict get $tiles $column] $x $upper_y R0
  place_fixed [dict get $tiles [expr {$column + 4}]] $x $lower_y MX
}

# DELAY RAMS
# Under each column, the RAM of the upper tile's input goes west in MY and that of the lower tile's input east in R0.
# Their pin edges then face each other across the delay logic, which sits below the tile's sample pins.
set delay_rams [instances_of fakeregfile_128x64 {^u_delay([0-9]+)\.}]
if {[dict size $delay_rams] != 8} {
  error "expected eight delay RAMs, found [dict size $delay_rams]"
}
set m4_track [track_grid M4]
set delay_master [$db findMaster fakeregfile_128x64]
set delay_width [microns [$delay_master getWidth]]
set delay_height [microns [$delay_master getHeight]]
set delay_pin_y [pin_centre $delay_master {rdata_out[0]} y]
set delay_logic_width 20.0
set delay_y [snap_to_track [expr {$spine_centre - $delay_height / 2}] $delay_pin_y $m4_track]
for {set column 0} {$column < 4} {incr column} {
  set centre [expr {[microns [lindex $column_x $column]] + $tile_width / 2}]
  set west_x [dbu [expr {$centre - $delay_logic_width / 2 - $delay_width}]]
  set east_x [dbu [expr {$centre + $delay_logic_width / 2}]]
  place_fixed [dict get $delay_rams $column] $west_x $delay_y MY
  place_fixed [dict get $delay_rams [expr {$column + 4}]] $east_x $delay_y R0
}

# TAP SRAMS
# Beam 0 west of the die centre in MY and beam 1 east of it in R0, pins facing the loader between them.
set tap_rams [instances_of fakeram_256x64 {u_sram_beam([01])$}]
if {[dict size $tap_rams] != 2} {
  error "expected two tap SRAMs, found [dict size $tap_rams]"
}
set tap_master [$db findMaster fakeram_256x64]
set tap_width [microns [$tap_master getWidth]]
set tap_height [microns [$tap_master getHeight]]
set tap_pin_y [pin_centre $tap_master {rd_out[0]} y]
set loader_width 16.0
set tap_y [snap_to_track [expr {$spine_centre - $tap_height / 2}] $tap_pin_y $m4_track]
set die_centre [expr {$die_width / 2}]
place_fixed [dict get $tap_rams 0] [dbu [expr {$die_centre - $loader_width / 2 - $tap_width}]] $tap_y MY
place_fixed [dict get $tap_rams 1] [dbu [expr {$die_centre + $loader_width / 2}]] $tap_y R0

# BLOCKAGES
# Hard blockages over both tile rows, the channels and the die margins, and a halo round each RAM.
set ram_halo 2.0
odb::dbBlockage_create $block 0 0 [dbu $die_width] [dbu $spine_bottom]
odb::dbBlockage_create $block 0 [dbu $spine_top] [dbu $die_width] [dbu $die_height]
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "bf_tile"} continue
  set box [$inst getBBox]
  set halo [dbu $ram_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# WELL TAPS
tapcell -distance 25 -tapcell_master [well_tap_master] -endcap_master [well_tap_master] \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set channel_west [microns [[[dict get $tiles 1] getBBox] xMax]]
set channel_east [microns [[[dict get $tiles 2] getBBox] xMin]]
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set channel_range [format "%.3f-%.3f" [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]

set clock_range [format "%.3f-%.3f" [expr {$spine_centre - 0.3}] [expr {$spine_centre + 0.3}]]
set_io_pin_constraint -pin_names core_clk -region left:$clock_range
set_io_pin_constraint -pin_names [concat [ports_matching adc_*] core_rst_n] -region left:$spine_range
set_io_pin_constraint -pin_names [ports_matching beam_*] -region right:$spine_range
set_io_pin_constraint -pin_names [ports_matching ring_*] -region top:$channel_range
set_io_pin_constraint -pin_names [ports_matching scan_*] -region bottom:$channel_range
place_pins -hor_layers M4 -ver_layers M5

# CHECKS
connect_supplies
set failed [catch {
  check_macros
  check_supply_pins
  check_top_constraints
} message]
if {$failed} {
  write_db $::env(OUTPUT_FAILED)
  puts "floorplan failed: $message"
  exit 1
}
report_design_area
write_db $::env(OUTPUT)
