source flow/top/views.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE EXTENT
# The spine lies between the two tile rows. Its M5 and M6 straps must stay out of the tile rows and the channels.
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne "bf_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set keep_out {}
foreach layer_name {M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend keep_out [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $spine_bottom]
  lappend keep_out [odb::dbObstruction_create $block $layer [$die xMin] $spine_top [$die xMax] [$die yMax]]
}

# CORE GRID
# The spine's M5 straps stand at half the tile's 5.4 um pitch. At 5.4 um the worst drop was on the M1 and M2 rails
# at the row ends beside the RAMs, fed from one side by a strap up to 5 um away, where the trees' root buffers sit
# (run top-r3: 1.88% on VSS at the west tap RAM, with the tiles' power; 0.95% at 2.7 um on the same placement).
# M7 runs over everything and meets the M6 of the tiles and the spine.
# M8 and M9 form the main mesh, and M9 carries the block's supply pins. Their straps are the kit's widest (2 um) at
# a 10.8 um pitch, since 1.6 um straps at 21.6 um dropped 3% from the bumps to the tiles and 4.7% at a delay RAM.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the kit, so the cut pitch is set on those connections.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells bf_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# RAMS
# Each RAM has its own M5 straps over its M4 supply pins, at least four a rail on a delay RAM and eight on a tap RAM,
# and its own M7 straps down to the spine's M6. The derivation is in the specification, Power grid and IR drop.
define_pdn_grid -name rams -macro -cells $::ram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.792 -pitch 2.016 -offset 0.372
add_pdn_stripe -grid rams -layer M7 -width 0.288 -spacing 1.728 -pitch 4.032 -offset 0.8
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rams -layers {M7 M8}

pdngen

foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
set failed [catch {
  check_supply_pins
  check_macros
} message]
if {$failed} {
  write_db $::env(OUTPUT_FAILED)
  puts "power grid failed: $message"
  exit 1
}
write_db $::env(OUTPUT)
