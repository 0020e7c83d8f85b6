source [file join [file dirname [info script]] views.tcl]
read_db $build/2_3_scan.odb
read_sdc $::env(SHAPER_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# fence members
# The flop swap made the registers anew, so membership is given here. The
# link's valid and type registers stay out of the west strip: they fan out to
# the slot fifo's 180 entry registers and the decoder's 112 data selects in
# the spine, and from the strip those paths missed setup by 529 ps once
# routed (run shaper_route_7). Their input wires run the row channel to the
# spine within the link's port budget.
set members [dict create west_strip {u_link/*} east_strip {u_out/*}]
set outside {*link_valid* *link_type*}
dict for {name patterns} $members {
  set group [$block findGroup $name]
  set count 0
  set left_out 0
  foreach pattern $patterns {
    foreach inst [get_cells -quiet -hierarchical $pattern] {
      set inst_name [get_full_name $inst]
      if { [llength [lmap glob $outside { if {[string match $glob $inst_name]} {set glob} else continue }]] } {
        incr left_out
        continue
      }
      $group addInst [sta::sta_to_db_inst $inst]
      incr count
    }
  }
  puts "place: $left_out cells of $patterns left out of $name"
  if { $name eq "west_strip" && $left_out != 2 } {
    error "place: expected the link's valid and type registers outside $name, found $left_out cells"
  }
  if { $count == 0 } {
    error "place: no cells match $patterns for $name"
  }
  puts "place: $name holds $count cells"
}

# the link's valid and type registers
# Left to the placer, they stayed beside their pins on the west edge, since
# the fanout they drive is one net to it. They are held at the spine's middle
# in the row channel, among their loads, while the rest is placed around
# them, and are free again for legalization.
set spine_west 0
set spine_east [[$block getDieArea] xMax]
set row_south 0
set row_north [[$block getDieArea] yMax]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set die_middle_y [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $die_middle } {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  if { [$box yMax] < $die_middle_y } {
    set row_south [expr {max($row_south, [$box yMax])}]
  } else {
    set row_north [expr {min($row_north, [$box yMin])}]
  }
}
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set held {}
set offset 0
foreach inst [get_cells -hierarchical u_link/*] {
  set name [get_full_name $inst]
  if { ![string match *link_valid* $name] && ![string match *link_type* $name] } {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set x [expr {($spine_west + $spine_east) / 2 + $offset}]
  set y [expr {($row_south + $row_north) / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
  $db_inst setLocation $x $y
  $db_inst setPlacementStatus FIRM
  lappend held $db_inst
  incr offset [ord::microns_to_dbu 2.0]
  puts [format "place: %s held at (%.3f, %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# port registers of the partitions
# The return capture registers of the west far partitions stood 85 to 90 um
# from the pins that they capture (run shaper_route_8, median), since the
# placer weighs the partition's wire and the wire on to the output registers
# alike. The partition's output drives that wire unbuffered (332 of 1,112
# nets more than 60 um long, up to 175 um, slew up to 1.42 ns), and the
# window launch inverters of the far partitions stood 77 to 97 um from their
# pins (capacitance 67 fF). Each register that a partition pin reaches on a
# net of its own, and the inverter or buffer between a launch register and
# its pin, is held beside the pin during global placement: the long wire is
# then the top's own, from a register to a register, which repair buffers.
# A capture register stays free unless its output reaches one register
# through at most two gates: held, the clip capture registers of the far
# partitions left their sum 104.6 ps short of setup at placement.
proc sequential { inst } {
  return [[$inst getMaster] isSequential]
}
proc single_stage { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]}]
}
proc other_end { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
       || [llength [$net getITerms]] != 2 } {
    return NULL
  }
  foreach other [$net getITerms] {
    if { $other ne $iterm } {
      return $other
    }
  }
  return NULL
}
proc feeds_register { inst } {
  for {set stage 0} {$stage < 3} {incr stage} {
    set loads {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { $load ne $iterm } {
            lappend loads $load
          }
        }
      }
    }
    if { [llength $loads] != 1 } {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if { [sequential $inst] } {
      return 1
    }
  }
  return 0
}
proc driver_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [other_end $iterm]
    }
  }
  return NULL
}
set held_port_cells 0
set port_counts [dict create]
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set other [other_end $iterm]
    if { $other eq "NULL" } {
      continue
    }
    set chain {}
    set inst [$other getInst]
    if { [$iterm isOutputSignal] } {
      if { [sequential $inst] && [feeds_register $inst] } {
        set chain [list $inst]
      }
    } elseif { [sequential $inst] } {
      set chain [list $inst]
    } elseif { [single_stage $inst] } {
      set source [driver_of $inst]
      if { $source ne "NULL" && [$source isOutputSignal] && [sequential [$source getInst]] } {
        set chain [list $inst [$source getInst]]
      }
    }
    if { [llength $chain] == 0 } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set outward [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1 : -1}]
    set distance [ord::microns_to_dbu 1.5]
    foreach inst $chain {
      if { [$inst getPlacementStatus] eq "FIRM" } {
        continue
      }
      set x [expr {$pin_x + $outward * $distance - [[$inst getMaster] getWidth] / 2}]
      set y [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr held_port_cells
      dict incr port_counts "[$partition getName] [expr {[$iterm isOutputSignal] ? {capture} : {launch}}]"
      incr distance [ord::microns_to_dbu 1.5]
    }
  }
}
dict for {key count} $port_counts {
  puts "place: $key, $count cells held beside the pins"
}
if { $held_port_cells == 0 } {
  error "place: no partition port registers found to hold"
}

# the row channel beside the partitions
# In run shaper_route_12 global placement filled the row channel between the
# west strip and the spine with the slot fifo, the sequencer and the
# configuration registers (about 2,200 cells, 1,657 of them over u_preeq_1's
# column), where the spine had room for them. Their own nets took the
# channel's horizontal tracks: at x 115 um it carried 313 nets, most of them
# local to those modules, and global routing sent link-to-decoder wires round
# through the south band (384 um of route between pins 91 um apart, setup
# -37.2 ps) and window and return nets the same way (slew over the limit on
# 309 pins). Soft blockages keep global placement out of the row channel
# beside the partitions on both sides of the spine, so that the channel
# carries wires; repair and legalization may still put buffers there.
set channel_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] xMin] : [continue]}
}]]
set channel_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] xMax] : [continue]}
}]]
set channel_blockages {}
foreach {x0 x1} [list $channel_west $spine_west $spine_east $channel_east] {
  set blockage [odb::dbBlockage_create $block $x0 $row_south $x1 $row_north]
  $blockage setSoft
  lappend channel_blockages $blockage
  puts [format "place: soft blockage over the row channel from (%.3f, %.3f) to (%.3f, %.3f)" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $row_south] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $row_north]]
}

# global placement
# timing-driven mode keeps its trial buffers by default; they are dropped here
# so that the chains below see the synthesized netlist and repair_design does
# the buffering
global_placement -density 0.60 -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# the link registers' inverters
# The flop swap gives each register a scan flop, whose only output is
# inverted, and an inverter behind it, which stays in the register's module.
# Global placement keeps the valid and type registers' inverters in the west
# strip's fence, so the valid net ran from the spine's middle to the strip
# and back: the worst path of the trial placement shaper_place_15b (-127.2
# ps estimated) was u_link/link_valid to u_fifo through u_link/_518_ at x 12
# um. Each inverter now leaves the fence and stands beside its register. The
# move comes after global placement, which stays as it was: held out of the
# fence during it, the inverters changed the placement enough that global
# routing overflowed 29,167 times in the east strip (trial shaper_place_15c).
set moved_inverters 0
foreach db_inst $held {
  if { ![string match u_link/* [$db_inst getName]] } {
    continue
  }
  set inverter NULL
  foreach iterm [$db_inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set loads [lmap other [[$iterm getNet] getITerms] { expr {$other eq $iterm ? [continue] : $other} }]
    if { [llength $loads] == 1 && [regexp {^(INV|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set inverter [[lindex $loads 0] getInst]
    }
  }
  if { $inverter eq "NULL" } {
    error "place: no inverter behind [$db_inst getName]"
  }
  if { [$inverter getGroup] ne "NULL" } {
    [$inverter getGroup] removeInst $inverter
  }
  lassign [$db_inst getLocation] x y
  $inverter setLocation [expr {$x + [[$db_inst getMaster] getWidth]}] $y
  incr moved_inverters
  puts "place: [$inverter getName] moved beside [$db_inst getName]"
}
if { $moved_inverters != 2 } {
  error "place: expected the inverters of the link's valid and type registers, found $moved_inverters"
}

# the slot fifo in the spine
# With the row channel kept free, global placement put 380 of the slot
# fifo's cells in the west column channel and the north band above it (run
# shaper_route_13), 70 um from the link's valid register in the spine's
# middle, and those entries held the worst setup paths (-159.9 ps, and
# -120.9 ps after a second repair round, run shaper_route_14). Fencing all
# the top's free logic to the spine for global placement kept them there,
# but global routing's wire grew from 980,497 to 1,419,186 um, mostly
# between the spine and the strips, with 29,967 overflows against 174
# (trial shaper_place_15a). So only the fifo's cells that lie outside the
# spine are moved across after global placement, as one piece: each keeps
# its y and its place in the piece, whose far edge comes to the spine's
# edge, and legalization spreads them.
set fifo_out {}
foreach inst [get_cells -hierarchical u_fifo/*] {
  set db_inst [sta::sta_to_db_inst $inst]
  if { [$db_inst getPlacementStatus] ne "PLACED" || [[$db_inst getMaster] getType] ne "CORE" } {
    continue
  }
  set box [$db_inst getBBox]
  if { [$box xMax] <= $spine_west || [$box xMin] >= $spine_east } {
    lappend fifo_out $db_inst
  }
}
set inside [ord::microns_to_dbu 1.0]
set pieces [dict create west {} east {}]
foreach db_inst $fifo_out {
  dict lappend pieces [expr {[[$db_inst getBBox] xMax] <= $spine_west ? "west" : "east"}] $db_inst
}
dict for {side piece} $pieces {
  if { [llength $piece] == 0 } {
    continue
  }
  if { $side eq "west" } {
    # the piece's west edge comes to the spine's west edge
    set shift [expr {$spine_west + $inside - [tcl::mathfunc::min {*}[lmap db_inst $piece {[$db_inst getBBox] xMin}]]}]
  } else {
    set shift [expr {$spine_east - $inside - [tcl::mathfunc::max {*}[lmap db_inst $piece {[$db_inst getBBox] xMax}]]}]
  }
  foreach db_inst $piece {
    lassign [$db_inst getLocation] x y
    set x [expr {[$core xMin] + ($x + $shift - [$core xMin]) / $site * $site}]
    $db_inst setLocation $x $y
  }
  puts [format "place: %d slot fifo cells moved %.1f um into the spine from the %s" \
    [llength $piece] [ord::dbu_to_microns [expr {abs($shift)}]] $side]
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# chain stitching
# the top's own chains are the scan ports that reach no partition; flops are
# dealt to them by x, and each chain climbs the half of its share nearer the
# spine and comes down the other half, so that both ends stay near the ports
# at the foot of the spine
proc center_x { inst } {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc center_y { inst } {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc reaches_partition { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      return 1
    }
  }
  return 0
}
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && ![reaches_partition [$bterm getNet]] } {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
if { [llength $chains] == 0 || [llength $chains] > 8 } {
  error "scan: [llength $chains] scan inputs reach no partition"
}
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [list [center_x $inst] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set spine [expr {[[$block getDieArea] xMax] / 2}]
set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
foreach bit $chains {
  set part [lrange $flops [expr {$bit * $share}] [expr {($bit + 1) * $share - 1}]]
  set by_distance [lsort -integer -index 0 [lmap inst $part { list [expr {abs([center_x $inst] - $spine)}] $inst }]]
  set half [expr {[llength $part] / 2}]
  set near [lmap entry [lrange $by_distance 0 [expr {$half - 1}]] { list [center_y [lindex $entry 1]] [lindex $entry 1] }]
  set far [lmap entry [lrange $by_distance $half end] { list [center_y [lindex $entry 1]] [lindex $entry 1] }]
  set order [concat \
    [lmap entry [lsort -integer -index 0 $near] { lindex $entry 1 }] \
    [lmap entry [lsort -integer -decreasing -index 0 $far] { lindex $entry 1 }]]

  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    [$block findBTerm "scan_in\[$bit\]"] connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${bit}_[llength [$block getNets]]"]
      $output connect $previous
    }
  }

  # the port was tied low in the RTL
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tie [$port getNet]
  if { $tie ne "NULL" } {
    $port disconnect
    if { [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0 } {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  $port connect $previous
  puts "scan: chain $bit has [llength $order] flops"
}

write_db $build/3_1_global.odb
