source flow/txs_preeq/common.tcl
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set macros [block_macros]
set scan_area [expr {$flops * $scan_area_per_flop}]

# core size
# Taps are not placed yet: two endcaps and one tap a row are counted, on a
# core first sized without them.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set utilization [expr {$core_utilization / 100.0}]

set logic_area [expr {$cell_area + $scan_area + $macro_area}]
set rows_estimate [expr {sqrt($logic_area / $utilization * $core_aspect_ratio) / $row_height}]
set taps_area [expr {3 * $rows_estimate * $tap_area}]
set core_area [expr {($logic_area + $taps_area) / $utilization}]

set core_width [expr {round(sqrt($core_area / $core_aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: %d cells, %.1f um2, %d flops" $cells $cell_area $flops]
puts [format "floorplan: scan growth %.1f um2, %d macros %.1f um2, taps about %.1f um2" \
  $scan_area [llength $macros] $macro_area $taps_area]
puts [format "floorplan: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {100.0 * ($logic_area + $taps_area) / ($core_width * $core_height)}] \
  $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks
# The kit's tracks reach M9. Those above M6 are removed, so the partition
# leaves M7 to the top.
source $::env(MAKE_TRACKS)
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getRoutingLevel] > $top_level || [$layer getType] ne "ROUTING"} {
    odb::dbTrackGrid_destroy $grid
  }
}

# macros
# A column against the west edge at mid-height, mirrored so that the pins on
# the macro's left edge face the datapath. The pitch is a multiple of 2.16 um,
# where rows and the M4 pin tracks line up, and the halos fill the gaps. A
# halo holds distances from the macro's edges, as in DEF.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set column_height [expr {([llength $macros] - 1) * $macro_pitch + $macro_height}]
set grid_step [expr {8 * $row_height}]
set column_y [expr {$core_y + round(($core_height - $column_height) / 2 / $grid_step) * $grid_step}]
lassign $macro_halo halo_x halo_y
set dbu [$block getDbUnitsPerMicron]

set y $column_y
foreach macro $macros {
  place_macro -macro_name [$macro getName] -location [list $core_x $y] -orientation MY -exact
  $macro setPlacementStatus FIRM
  odb::dbBox_create $macro [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  puts [format "floorplan: %s at (%.3f, %.3f) MY" [$macro getName] $core_x $y]
  set y [expr {$y + $macro_pitch}]
}

# pins
# All pins on the east edge, south to north in stripe order. Each pin gets the
# stripe position it serves: window position j (symbol 4k-1+j) feeds the
# stripes from j minus the window's reach to j and sits at their middle,
# eq_data sits beside its stripe, and control, scan and eq_clip sit at
# mid-height beside the tap registers.
set window_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^win_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    set window_bits [expr {max($window_bits, $bit + 1)}]
  }
}
set reach [expr {$window_bits / 24 - 4}]
puts "floorplan: window of [expr {$window_bits / 24}] positions, each feeding [expr {$reach + 1}] stripes"

proc pin_position {bus bit reach} {
  switch $bus {
    eq_data {
      return [expr {$bit / 32}]
    }
    win_data {
      set j [expr {$bit / 24}]
      return [expr {(max(0, $j - $reach) + min(3, $j)) / 2.0}]
    }
    default {
      return 1.5
    }
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> bus bit]} {
    error "pins: cannot parse $name"
  }
  if {$bit eq ""} {
    set bit 0
  }
  lappend pins [list [pin_position $bus $bit $reach] $bus $bit $name]
}
set pins [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $pins]]]

suppress_message PPL 70
set track_pitch 0.048
set track_offset 0.012
set pin_step [expr {$core_height / [llength $pins]}]
set edge_x $die_width
set index 0
foreach pin $pins {
  set y [expr {$core_y + ($index + 0.5) * $pin_step}]
  set y [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  place_pin -pin_name [lindex $pin 3] -layer $pin_layer -location [list $edge_x $y] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins on the east edge, %.3f um apart" [llength $pins] $pin_step]

save_stage
