# The placed top with four faults that channel_widths must report: the west
# far column moved 19 sites west, which widens its channel by 1.026 um,
# u_preeq_6 turned to R0, u_preeq_3 half a site west and off the grid, and
# u_preeq_7 unplaced.
read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]

# a FIRM instance keeps its origin
foreach name {u_preeq_0 u_preeq_3 u_preeq_4 u_preeq_6} {
  [$block findInst $name] setPlacementStatus PLACED
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name {u_preeq_0 u_preeq_4} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 19 * $site_width}] $y
}

set inst [$block findInst u_preeq_6]
set location [$inst getLocation]
$inst setOrient R0
$inst setLocation {*}$location

set inst [$block findInst u_preeq_3]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - $site_width / 2}] $y

[$block findInst u_preeq_7] setPlacementStatus NONE

write_db $::env(CHECK_BAD_DB)
