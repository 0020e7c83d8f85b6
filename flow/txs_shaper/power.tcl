set build $::env(SHAPER_BUILD)
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 pitch
# rows in the strips are cut off by the outer partitions, so each strip needs
# its own VDD and VSS strap; the pitch near 5.4 um is stretched until a pair
# falls on the middle of both strips, which also puts both nets over every
# 10 um channel
set strap 0.544
set pair [expr {3 * $strap}]
set strip_middle {}
foreach name {west_strip east_strip} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  lappend strip_middle [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
}
lassign $strip_middle west east
set count [expr {round(($east - $west) / 5.4)}]
set pitch [expr {round(($east - $west) / $count * 1000) / 1000.0}]
set offset [expr {$west - $pair / 2 - [ord::dbu_to_microns [$core xMin]]}]
puts [format "power: M7 pairs every %.3f um from %.3f um" $pitch [expr {$west - $pair / 2}]]

# M8 and M9 mesh
# The lattice has a strap of each net every third of the 50 um bump pitch,
# mirrored about the die's centre with VDD and VSS swapped, so the bumps of
# both rails stand on straps of their own net over crossings of that net, out
# to both strips. M8 at a quarter of the bump pitch, off that lattice, raised
# the top's VDD drop from 2.2098% to 2.3568% (run shaper_route_11). With a
# strap of each net every third of the bump pitch, the worst drop (2.2248%,
# shaper_route_12) lay at the outer partitions, whose current enters the
# mesh 20 to 30 um from the nearest VDD bump column, and the largest currents
# round it ran on M8 and M9. Each net now has two more straps in each third,
# so that the mesh holds every strap of that lattice and the 0.98 um gaps
# between straps are the only change; signal routing does not use M8 or M9.
# The straps stay under the 1.805 um width from which the kit asks for two
# cuts.
set mesh_width 1.8
set lattice_pitch [expr {50.0 / 3}]
set mesh_pitch [expr {$lattice_pitch / 3}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set die [$block getDieArea]
set die_middle_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
proc first_strap { middle shift low } {
  global mesh_pitch mesh_width
  set first [expr {$middle + $shift}]
  set first [expr {$first - $mesh_pitch * floor(($first - $low - $mesh_width / 2) / $mesh_pitch)}]
  return [expr {$first - $low}]
}

# standard cells and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap -spacing $strap -pitch $pitch -offset $offset -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [first_strap $die_middle_y [expr {-$lattice_pitch / 4}] [ord::dbu_to_microns [$core yMin]]] -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [first_strap $die_middle_x [expr {-$lattice_pitch / 4}] [ord::dbu_to_microns [$core xMin]]] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# the stacks' default V6 arrays stand 34 nm apart, under the deck's 45 nm.
# A stack as wide as its 0.544 um strap, at every rail, took M3 to M6 tracks
# under each strap and across each rail: on the placed top CUGR overflowed
# by 1,406 with full-width stacks, 615 with two cut columns and 481 with one.
# Two columns are kept, for the drop.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2

# default M8 to M9 via arrays break the gds wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# their M6 pins join the M7 straps; the default V6 arrays break V6 spacing
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [[$inst getMaster] getName] : [continue]}
}]]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# connectivity
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_2_power.odb
