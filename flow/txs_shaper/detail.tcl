source [file join [file dirname [info script]] views.tcl]
read_db $build/3_2_repair.odb
read_sdc $::env(SHAPER_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
foreach pattern $::env(SHAPER_DONT_USE) {
  set_dont_use [get_lib_cells -quiet $pattern]
}

# new cells inside a strip join its fence
# buffers from repair_design belong to no group, and the detailed placer would
# otherwise push a port buffer out of the strip and across a partition; port
# buffers stand on the die edge, so the box is taken 1 um wider
proc join_fences { block } {
  set reach [ord::microns_to_dbu 1.0]
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] - $reach && $x < [$box xMax] + $reach
           && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach } {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "detail: $joined repair cells joined the strip fences"
}

# repair buffers into the corridors
# repair_design drops wire buffers on the straight line between spine and
# strip, over the partitions, and the detailed placer then moved them into
# the nearest column channel: 686 of the east channel's cells were such
# buffers, and the wires to them ran up and down the channel (86% of its
# vertical tracks at global routing). A wire that crosses a partition's
# column can only do so in a band or the row channel, so each such buffer
# is moved, at its own x, into a corridor. The corridors share the buffers
# in proportion to their heights (25.92 um a band, 11.34 um the row channel),
# taken in order of y, so that the lowest go to the south band and the
# middle ones to the row channel. Buffers that drive or load a partition
# pin stay beside it, as the budget's port load assumes.
# The row channel also carries the clock's hub and head nets to the west and
# east groups and columns, and counts at half its height: at its full share
# the crossing over the near west column was over capacity on M4 and M6 (415
# nets), and global routing sent the hub net round through the south band
# (552 um of wire for 175 um of span, 307 ps to the west strip's head).
proc corridor_buffers { block } {
  set south {}
  set north {}
  set lower_top {}
  set upper_bottom {}
  set columns {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    lappend south [$box yMin]
    lappend north [$box yMax]
    lappend columns [list [$box xMin] [$box xMax]]
    if { [$box yMin] < [[$block getDieArea] yMax] / 2 } {
      lappend lower_top [$box yMax]
    } else {
      lappend upper_bottom [$box yMin]
    }
  }
  set south [tcl::mathfunc::min {*}$south]
  set north [tcl::mathfunc::max {*}$north]
  set lower_top [tcl::mathfunc::max {*}$lower_top]
  set upper_bottom [tcl::mathfunc::min {*}$upper_bottom]
  # the partitions' columns with the channels between them, west and east
  set columns [lsort -unique -integer -index 0 $columns]
  set spans [list [list [lindex $columns 0 0] [lindex $columns 1 1]] \
    [list [lindex $columns 2 0] [lindex $columns 3 1]]]
  set band [expr {$south - [[$block getCoreArea] yMin]}]
  set channel [expr {$upper_bottom - $lower_top}]
  set margin [ord::microns_to_dbu 0.54]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$inst getGroup] ne "NULL" || [$inst isFixed] } {
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if { $cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $y < $south || $y >= $north || ($y >= $lower_top && $y < $upper_bottom) } {
      continue
    }
    set inside 0
    foreach span $spans {
      if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
        set inside 1
      }
    }
    if { !$inside } {
      continue
    }
    set beside_pin 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] getType] eq "BLOCK" } {
          set beside_pin 1
        }
      }
    }
    if { !$beside_pin } {
      lappend candidates [list $y $x $inst]
    }
  }
  # chains
  # Buffers in series on one wire go to one corridor, the one that adds the
  # least vertical wire between the placed cells that the chain joins, and
  # the row channel takes no more than its share. Shared out one by one in
  # order of y, the buffers of a wire from the west channel's lower row to
  # the spine went to the south band and the north band in turn, and the
  # wire ran between them (u_return/ret_data[11] to u_out, 742 ps short at
  # placement in the trial of the spine fence).
  set index [dict create]
  set position 0
  foreach entry $candidates {
    dict set index [lindex $entry 2] $position
    set parent($position) $position
    incr position
  }
  proc chain_root { parents_name item } {
    upvar $parents_name parent
    while { $parent($item) != $item } {
      set parent($item) $parent($parent($item))
      set item $parent($item)
    }
    return $item
  }
  foreach entry $candidates {
    set inst [lindex $entry 2]
    set from [dict get $index $inst]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set load [$other getInst]
        if { $load ne $inst && [dict exists $index $load] } {
          set parent([chain_root parent $from]) [chain_root parent [dict get $index $load]]
        }
      }
    }
  }
  set chains [dict create]
  foreach entry $candidates {
    dict lappend chains [chain_root parent [dict get $index [lindex $entry 2]]] $entry
  }

  # the y of the placed cells and pins that each chain joins
  set ranges [dict create \
    south [list [[$block getCoreArea] yMin] $south] \
    row [list $lower_top $upper_bottom] \
    north [list $north [[$block getCoreArea] yMax]]]
  set choices {}
  dict for {root members} $chains {
    set ends {}
    foreach member $members {
      set inst [lindex $member 2]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if { $cell ne $inst && ![dict exists $index $cell] } {
            lappend ends [lindex [$other getAvgXY] 2]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend ends [lindex [$bterm getFirstPinLocation] 2]
        }
      }
    }
    set costs {}
    dict for {corridor range} $ranges {
      lassign $range low high
      set cost 0
      foreach y $ends {
        set cost [expr {$cost + ($y < $low ? $low - $y : ($y > $high ? $y - $high : 0))}]
      }
      lappend costs [list $cost $corridor]
    }
    set costs [lsort -integer -index 0 $costs]
    set regret [expr {[lindex $costs 1 0] - [lindex $costs 0 0]}]
    lappend choices [list $regret $members [lmap entry $costs {lindex $entry 1}]]
  }

  # the row channel's share by the corridors' heights; the bands take the rest
  set count [llength $candidates]
  set band_share [expr {double($band) / (2 * $band + $channel / 2)}]
  set row_room [expr {$count - 2 * int(round($band_share * $count))}]
  set shares [dict create south {} row {} north {}]
  foreach choice [lsort -integer -decreasing -index 0 $choices] {
    lassign $choice regret members order
    foreach corridor $order {
      if { $corridor ne "row" || [llength [dict get $shares row]] + [llength $members] <= $row_room } {
        dict set shares $corridor [concat [dict get $shares $corridor] $members]
        break
      }
    }
  }
  set row [lsort -integer -index 0 [dict get $shares row]]
  set row_half [expr {[llength $row] / 2}]
  set groups [list \
    south [lreverse [lsort -integer -index 0 [dict get $shares south]]] \
    row_south [lrange $row 0 [expr {$row_half - 1}]] \
    row_north [lreverse [lrange $row $row_half end]] \
    north [lsort -integer -index 0 [dict get $shares north]]]
  puts "detail: [llength $candidates] repair buffers over the partitions in [dict size $chains] chains"
  # in each group the buffer nearest the corridor comes first and takes the
  # corridor's edge, so the order in y is kept
  foreach {name group} $groups {
    set size [llength $group]
    set rank 0
    foreach entry $group {
      lassign $entry y x inst
      set depth [expr {$size > 1 ? double($rank) / ($size - 1) : 0.0}]
      switch $name {
        south { set target [expr {$south - $margin - int($depth * ($band - 2 * $margin))}] }
        row_south { set target [expr {$lower_top + $margin + int($depth * ($channel / 2 - $margin))}] }
        row_north { set target [expr {$upper_bottom - $margin - int($depth * ($channel / 2 - $margin))}] }
        north { set target [expr {$north + $margin + int($depth * ($band - 2 * $margin))}] }
      }
      $inst setLocation $x $target
      incr rank
    }
  }
  set moved [dict create south [llength [dict get $groups south]] \
    row [expr {[llength [dict get $groups row_south]] + [llength [dict get $groups row_north]]}] \
    north [llength [dict get $groups north]]]
  puts [format "detail: repair buffers moved into the corridors: %d south band, %d row channel, %d north band" \
    [dict get $moved south] [dict get $moved row] [dict get $moved north]]
}

# legalization
# the search reaches past half a partition, for buffers left over one
corridor_buffers $block
join_fences $block
detailed_placement -max_displacement {40 70}

# slew after legalization
# repair buffers on the straight line between spine and far partition land
# over the near partition and move to a channel, so their wires grow; the
# second repair keeps a margin for the move that follows it
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
corridor_buffers $block
join_fences $block
detailed_placement -max_displacement {40 70}
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# size
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch -glob -- [$master getType] {
    BLOCK { set partition_area [expr {$partition_area + $area}] }
    CORE_WELLTAP - ENDCAP* { set tap_area [expr {$tap_area + $area}] }
    CORE* {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
puts [format "place: %d cells, %.0f um2 of cells, %.0f um2 of taps, %.0f um2 of partitions, core %.0f um2" \
  $cells [expr {$cell_area * $to_um2}] [expr {$tap_area * $to_um2}] [expr {$partition_area * $to_um2}] [expr {$core_area * $to_um2}]]
puts [format "place: utilization %.1f%% of the core, %.1f%% of the core outside the partitions" \
  [expr {100.0 * ($cell_area + $tap_area + $partition_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $partition_area)}]]

write_db $build/3_3_place.odb
