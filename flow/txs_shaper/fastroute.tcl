set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# row channel
# East-west wires may cross the partition rows only in the row channel and the
# two bands. The router takes the channel, the shortest way, until it
# overflows while the bands stay a fifth full, so the channel's horizontal
# layers offer half their tracks outside the spine.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend partitions [$inst getBBox]
  }
}
set lower_top [tcl::mathfunc::min {*}[lmap box $partitions { $box yMax }]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $partitions { $box yMin }]]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set near_west [tcl::mathfunc::max {*}[lmap box $partitions { expr {[$box xMax] < $middle ? [$box xMax] : [$die xMin]} }]]
set near_east [tcl::mathfunc::min {*}[lmap box $partitions { expr {[$box xMin] > $middle ? [$box xMin] : [$die xMax]} }]]
foreach span [list [list [$die xMin] $near_west] [list $near_east [$die xMax]]] {
  lassign $span x_min x_max
  set area [lmap value [list $x_min $lower_top $x_max $upper_bottom] { ord::dbu_to_microns $value }]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.5
  }
  puts "fastroute: row channel from [lindex $area 0] to [lindex $area 2] um at half its tracks"
}
