# The placed partition with three faults that check_floorplan must report:
# a tap macro turned back to R0 with its pins away from the datapath, a pin
# moved to the north edge, and a macro without its halo.
read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

set macro [lindex $macros 1]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location

set pin [lindex [[$block findBTerm eq_clip\[0\]] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 240}] [expr {$x + 12}] [$die yMax]

odb::dbBox_destroy [[lindex $macros end] getHalo]

write_db $::env(CHECK_BAD_DB)
