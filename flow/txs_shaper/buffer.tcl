# a buffer in front of loads
# The buffer takes over the loads, which leave their net, and is fed from
# input; it is placed with its center at x y (dbu). Its output net is named
# like the buffer with _out added, since a net and a cell of one name stop
# Yosys reading the netlist (sign-off's ir check in run shaper_route_7).
proc place_buffer {name master x y loads input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}
