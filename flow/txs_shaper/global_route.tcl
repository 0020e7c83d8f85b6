set_routing_layers -signal $::env(TXS_SIGNAL_LAYERS)
set_routing_layers -clock $::env(TXS_CLOCK_LAYERS)

# layer adjustments
# With 0.25 on every layer, CUGR put the vertical wiring on M3 (67% of its
# tracks in the spine, 63% in the east strip) while M5 and M7 kept room, and
# overflowed by 14,765 on the placed top; M4 filled in the row channel while
# M6 did not. Fewer M2 and M3 tracks and more on M5 to M7 moved the wires
# up: 1,344.
foreach {layer adjustment} {M2 0.6 M3 0.5 M4 0.2 M5 0.05 M6 0.1 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# M7 kept off the partitions' side margins
# A partition's M6 is covered from 0.4 um inside its outline, so a top wire
# running north on M7 over a partition can leave it sideways only through
# that cover. In runs shaper_route_10 and _11 four u_out nets climbed to M7
# 2.2 to 2.4 um inside the east edges of u_preeq_3 and u_preeq_7, where the
# global routing cell also holds the east strip's free M6, and dropped to M6
# there (M6 shorts with the partitions' supply straps, LVS shorts). With M7
# closed over the 3.0 um beside each side edge, such wires rise beside the
# partition or far enough inside it that global routing sees no M6 exit.
set margin [ord::microns_to_dbu 3.0]
set m7 [[ord::get_db_tech] findLayer M7]
set block [ord::get_db_block]
set placed 0
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] eq $m7 } {
    set placed 1
  }
}
foreach inst [expr {$placed ? {} : [$block getInsts]}] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $margin}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $margin}] [$box yMin] [$box xMax] [$box yMax]
}
