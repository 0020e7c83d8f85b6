# clock wires
# The platform estimates clock wires at 51 ohm/um, and the trunk routes on M5
# and M7 at 19 and 13, so the tree is sized for the layers that carry it.
set_wire_rc -clock -layer M5

# strip fences
# Clock and repair buffers join no group, and the detailed placer keeps any
# cell of no group out of a fence, so the strips' leaf buffers found no place.
# Once placed, the strips' registers stay, and the fences are taken away.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] clock_tree.tcl]

# channels from the partitions
# The partitions stand in two rows on either side of the spine, which holds
# the clk port, so the spine, the row channel and the strips follow from
# their outlines.
set port [$block findBTerm clk]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y [[$port getBBox] yMax]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
set spine_west {}
set spine_east {}
set row_south {}
set row_north {}
set partition_left {}
set partition_right {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] < $port_x} {
    lappend spine_west [$box xMax]
  } else {
    lappend spine_east [$box xMin]
  }
  if {[$box yMax] < $middle_y} {
    lappend row_south [$box yMax]
  } else {
    lappend row_north [$box yMin]
  }
  lappend partition_left [$box xMin]
  lappend partition_right [$box xMax]
}
set spine_west [tcl::mathfunc::max {*}$spine_west]
set spine_east [tcl::mathfunc::min {*}$spine_east]
set row_y [expr {([tcl::mathfunc::max {*}$row_south] + [tcl::mathfunc::min {*}$row_north]) / 2}]
set west_strip [tcl::mathfunc::min {*}$partition_left]
set east_strip [tcl::mathfunc::max {*}$partition_right]

# trunk
# BUFx16f stages from the port up the spine to the hub in the row channel,
# at most 80 um apart.
set trunk_spacing [ord::microns_to_dbu 80]
set trunk_stages [expr {int(ceil(double($row_y - $port_y) / $trunk_spacing))}]
set built {}
set driver clk
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set y [expr {$port_y + $stage * ($row_y - $port_y) / $trunk_stages}]
  lappend built [clock_buffer clk_trunk_$stage BUFx16f_ASAP7_75t_R $port_x $y [clock_loads $driver]]
  set driver clk_trunk_$stage
}
lappend built [clock_buffer clk_hub BUFx16f_ASAP7_75t_R $port_x $row_y [clock_loads $driver]]

# sinks at the hub
set partition_pins {}
set gates {}
set registers {}
set register_names {}
foreach pin [get_pins -of_objects [get_nets clk_hub_out] -filter "direction == input"] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_macro]} {
    lappend partition_pins [sta::sta_to_db_pin $pin]
  } elseif {[get_property $inst is_clock_gate]} {
    lappend gates [sta::sta_to_db_pin $pin]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lappend registers $iterm
    dict set register_names $iterm [get_full_name $pin]
  }
}

# partition branches
# Each column of partition pins gets a head in the row channel and each pin
# a tail buffer 3 um from it into the channel, so near and far, flipped and
# unflipped branches have the same stages.
set columns {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set column_x [expr {$pin_x + [ord::microns_to_dbu 3]}]
  } else {
    set column_x [expr {$pin_x - [ord::microns_to_dbu 3]}]
  }
  dict lappend columns $column_x [list $iterm $pin_y]
}
set tails {}
set heads {}
set column 0
foreach column_x [lsort -integer [dict keys $columns]] {
  set pins [lmap entry [dict get $columns $column_x] {lindex $entry 0}]
  set head [clock_buffer clk_column_$column BUFx16f_ASAP7_75t_R $column_x $row_y $pins]
  lappend built $head
  foreach entry [dict get $columns $column_x] {
    lassign $entry iterm pin_y
    set partition [[$iterm getInst] getName]
    set tail [clock_buffer clk_branch_$partition BUFx12_ASAP7_75t_R $column_x $pin_y [list $iterm]]
    lappend built $tail
    dict set tails $partition/clk $tail
    dict set heads $partition/clk $head
  }
  incr column
}

# register groups
# The strips' registers, the ports' launch and capture registers, get taps
# of their own, and the rest split at the spine's edges. Registers behind a
# clock gate form one more group, whose tap drives the gates.
set groups {}
foreach iterm $registers {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $west_strip} {
    set group west_strip
  } elseif {$x > $east_strip} {
    # the output registers, 1,026 of them along the whole east edge, split
    # at the row channel (see taps)
    lassign [$iterm getAvgXY] found pin_x pin_y
    set group [expr {$pin_y > $row_y ? "east_strip_north" : "east_strip_south"}]
  } elseif {$x < $spine_west} {
    set group west
  } elseif {$x > $spine_east} {
    set group east
  } else {
    set group spine
  }
  dict lappend groups $group $iterm
}
set ::clock_groups {}
dict for {group members} $groups {
  foreach iterm $members {
    dict set ::clock_groups [dict get $register_names $iterm] $group
  }
}
set gated_nets {}
foreach iterm $gates {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      lappend gated_nets [[$output getNet] getName]
      foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
        dict set ::clock_groups [get_full_name $pin] gated
      }
    }
  }
}

# taps
# The west strip's tap stands in the row channel at the strip's middle,
# behind a head halfway from the hub. The east strip holds the output
# registers along the die's whole height: under one tap in the row channel
# (run shaper_route_9) they reached 456.6 to 509.0 ps at the slow corner on
# the tree stage's estimate, 26.6 ps after the partitions' register mean on
# average, and sign-off's port register skew read 58.4 ps (limit 50) at
# u_out/smp_valid. Each half of the strip has a tap toward its registers'
# center and a head of its own halfway from the hub, so that each tree
# spans half the height. A tap stands at most 40 um from the row channel:
# at its registers' center, 75 um away, the head's held net ran 155 um and
# the tree builder's clock net repair stopped on it (RSZ-3006), and with the
# heads moved along the channel to shorten it, the hub's net reached
# farther and the partition pins spread over 28.6 ps against 16.7 (trials on
# run shaper_route_9's placement); 117 um passed the repair. The others
# stand at their groups' centers, on the row channel's middle line or, in
# the spine, on the trunk.
set tap_reach [ord::microns_to_dbu 40]
set taps {}
dict for {group members} $groups {
  switch $group {
    west_strip {
      set x [expr {([$die xMin] + $west_strip) / 2}]
      set y $row_y
    }
    east_strip_north -
    east_strip_south {
      set x [expr {($east_strip + [$die xMax]) / 2}]
      set y [clock_center $members y]
      set y [expr {$row_y + max(-$tap_reach, min($tap_reach, $y - $row_y))}]
    }
    spine {
      set x $port_x
      set y [clock_center $members y]
    }
    default {
      set x [clock_center $members x]
      set y $row_y
    }
  }
  set tap [clock_buffer clk_tap_$group BUFx12_ASAP7_75t_R $x $y $members]
  lappend taps $tap
  if {[string match *_strip* $group]} {
    lappend built [clock_buffer clk_head_$group BUFx16f_ASAP7_75t_R [expr {($port_x + $x) / 2}] $row_y \
      [list [$tap findITerm A]]]
  }
}
lappend taps [clock_buffer clk_tap_gated BUFx12_ASAP7_75t_R [clock_center $gates x] [clock_center $gates y] $gates]

# spaced wires
# Trunk and branch nets get double spacing, which the placement estimate
# reads as well, so it is set ahead of the trim. At double width as well, in
# run shaper_route_8, every judged DRC marker (153: widths that are an even
# multiple of the minimum, M4.W.3 to M7.W.3, and bends, M4.AUX.3 to
# M6.AUX.3) and 135 of the router's 201 markers (rect-only shapes) lay on
# these nets, so their width stays at the minimum.
create_ndr -name clock_double -spacing *2
assign_ndr -ndr clock_double -net clk
foreach inst $built {
  assign_ndr -ndr clock_double -net [[[$inst findITerm Y] getNet] getName]
}

# branch trim
# The near columns sit closer to the hub and arrive early. Each round tries
# one size step on the earliest pin's tail and head and on the latest pin's,
# and keeps the step that narrows the slow corner's spread the most, until
# the spread is 4 ps or no step narrows it.
set_propagated_clock [all_clocks]
unset_clock_latency [get_pins u_preeq_*/clk]
set sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc step_size {inst sizes step} {
  set index [expr {[lsearch $sizes [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $sizes $index]_ASAP7_75t_R
  return 1
}
proc pin_spread {} {
  estimate_parasitics -placement
  set times [lmap {pin corners} [partition_pin_arrivals] {dict get $corners slow}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
for {set round 0} {$round < 16} {incr round} {
  lassign [pin_spread] first last
  set spread [expr {$last - $first}]
  puts [format "cts: branch trim %d, pins %.1f to %.1f ps" $round $first $last]
  if {$spread <= 4.0} {
    break
  }
  set arrivals [dict map {pin corners} [partition_pin_arrivals] {dict get $corners slow}]
  set order [lsort -real -stride 2 -index 1 $arrivals]
  set earliest [lindex $order 0]
  set latest [lindex $order end-1]
  set best {}
  set best_spread $spread
  foreach {inst step} [list [dict get $tails $earliest] -1 [dict get $heads $earliest] -1 \
                         [dict get $tails $latest] 1 [dict get $heads $latest] 1] {
    if {![step_size $inst $sizes $step]} continue
    lassign [pin_spread] first last
    if {$last - $first < $best_spread} {
      set best_spread [expr {$last - $first}]
      set best [list $inst $step]
    }
    step_size $inst $sizes [expr {-$step}]
  }
  if {$best eq ""} {
    break
  }
  step_size {*}[linsert $best 1 $sizes]
}

# legalize and hold
# Only the new buffers overlap, so the detailed placer moves them and their
# neighbours a little. The trunk, branches and heads then stay where they
# are, at their size; the taps take delay buffers after the tree.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $built {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
foreach inst $taps {
  $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
dict for {pin corners} [partition_pin_arrivals] {
  set tail [dict get $tails $pin]
  set distance [expr {abs([clock_center [list [$tail findITerm Y]] x] - [clock_center [clock_loads [$tail getName]] x]) \
    + abs([clock_center [list [$tail findITerm Y]] y] - [clock_center [clock_loads [$tail getName]] y])}]
  puts [format "cts: %s %.1f ps slow, %.1f ps fast, %s %.1f um from the pin" $pin [dict get $corners slow] \
    [dict get $corners fast] [[$tail getMaster] getName] [ord::dbu_to_microns $distance]]
}

# tree below the taps
# The gated tap drives the four gates alone and gets no tree, while the
# gated nets get theirs.
set tap_nets [lmap inst $taps {[[$inst findITerm Y] getNet] getName}]
set tap_nets [lsearch -all -inline -not $tap_nets clk_tap_gated_out]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets $gated_nets}"
puts "cts: [llength $built] trunk and branch buffers, [llength $taps] taps, tree on $tap_nets $gated_nets"
