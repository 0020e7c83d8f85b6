# M5 and M6 kept clear along the outline
# In the top's routed runs, top wires beside a partition landed vias whose M5
# and M6 shapes reached up to 0.19 um inside its outline, where the abstract's
# obstructions and the partition's M6 supply straps lay (M6 shorts at every
# side edge). The partition's router keeps these two layers out of a 0.4 um
# band along the outline, its grid ends 2.16 um inside, and the abstract
# leaves the band open (flow/abstract.tcl), so the top may land vias there.
set band [ord::microns_to_dbu 0.4]
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
foreach name {M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $band}] $y1
  odb::dbObstruction_create $block $layer [expr {$x1 - $band}] $y0 $x1 $y1
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $band}]
  odb::dbObstruction_create $block $layer $x0 [expr {$y1 - $band}] $x1 $y1
}
puts "edge band: M5 and M6 obstructions 0.4 um wide along the outline"
