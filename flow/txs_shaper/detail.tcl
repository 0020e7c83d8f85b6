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

# legalization
# repair_design drops wire buffers on the straight line between spine and
# strip, over the partitions, so the search reaches past half a partition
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
