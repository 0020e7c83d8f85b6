source [file join [file dirname [info script]] views.tcl]

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SHAPER_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $abstract/txs_preeq.lef
read_verilog $::env(SHAPER_NETLIST)
link_design txs_shaper
set block [ord::get_db_block]

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend partitions $inst
  }
}
set masters [lsort -unique [lmap inst $partitions { [$inst getMaster] getName }]]
if { [llength $partitions] != 8 || [llength $masters] != 1 } {
  error "floorplan: expected eight copies of one partition, found [llength $partitions] of $masters"
}
set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# placement grid for the partitions
# an outline must sit on the site and row grid, and its signal pins on the
# top's tracks, so the vertical step is the least common multiple of the row
# height and the pitch of every horizontal pin layer
proc lcm { a b } {
  set x $a
  set y $b
  while { $y } {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set site_width 0.054
set row_height 0.27
set step_x [ord::microns_to_dbu $site_width]
set step_y [ord::microns_to_dbu $row_height]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if { [$layer getDirection] eq "HORIZONTAL" } {
        set step_y [lcm $step_y [$layer getPitchY]]
      } else {
        set step_x [lcm $step_x [$layer getPitchX]]
      }
    }
  }
}
proc snap { value step rounding } {
  set units [expr {double([ord::microns_to_dbu $value]) / $step}]
  return [ord::dbu_to_microns [expr {int($rounding == "up" ? ceil($units - 1e-6) : floor($units + 1e-6)) * $step}]]
}
puts [format "floorplan: partition %s %.3f x %.3f um, grid %.3f x %.3f um" \
  [$master getName] $width $height [ord::dbu_to_microns $step_x] [ord::dbu_to_microns $step_y]]

# outlines from the partition size
# strips, spine and bands are rounded up and channels down, since the bands
# carry the east-west wiring and a channel may not exceed its width.
# Each strip spreads the wires that reach it through the two bands and the
# row channel, 63 um of its height, along the whole edge. At 6 um the east
# strip's vertical layers were 91% used on average at global routing, with
# most of the overflow there, and the samples went up and down the east
# column channel instead; 14 um gives it 2.3 times the tracks.
set strip 14.0
set channel 12.0
set spine 38.0
set band 24.0
set columns [list [snap $strip $step_x up]]
lappend columns [snap [expr {[lindex $columns 0] + $width + $channel}] $step_x down]
lappend columns [snap [expr {[lindex $columns 1] + $width + $spine}] $step_x up]
lappend columns [snap [expr {[lindex $columns 2] + $width + $channel}] $step_x down]
set lower_row [snap $band $step_y up]
set upper_row [snap [expr {$lower_row + $height + $channel}] $step_y down]
set rows [list $upper_row $lower_row]
set die_width [snap [expr {[lindex $columns 3] + $width + $strip}] [ord::microns_to_dbu $site_width] up]
set die_height [snap [expr {$upper_row + $height + $lower_row}] [ord::microns_to_dbu $row_height] up]
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]

# two rows of four, pin edges facing the spine
# partition k stands in column k mod 4 (far west, near west, near east, far
# east) and in the upper row for k below 4; the east columns are mirrored
foreach inst $partitions {
  if { ![regexp {_(\d+)$} [$inst getName] -> k] } {
    error "floorplan: no index in [$inst getName]"
  }
  set x [lindex $columns [expr {$k % 4}]]
  set y [lindex $rows [expr {$k / 4}]]
  set orientation [expr {$k % 4 < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# grid and track check
set core [$block getCoreArea]
foreach inst $partitions {
  set box [$inst getBBox]
  if { ([$box xMin] - [$core xMin]) % [ord::microns_to_dbu $site_width]
       || ([$box yMin] - [$core yMin]) % [ord::microns_to_dbu $row_height] } {
    error "floorplan: [$inst getName] is off the placement grid"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      if { [$layer getDirection] ne "HORIZONTAL" } {
        continue
      }
      lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
      set pin [$iterm getBBox]
      if { (([$pin yMin] + [$pin yMax]) / 2 - $origin) % $pitch } {
        error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
    }
  }
}

# outlines as built
proc edges { inst } {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
set by_index {}
foreach inst $partitions {
  regexp {_(\d+)$} [$inst getName] -> k
  dict set by_index $k [edges $inst]
  puts [format "floorplan: %-10s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] {*}[edges $inst]]
}
set far_west [dict get $by_index 0]
set near_west [dict get $by_index 1]
set near_east [dict get $by_index 2]
set far_east [dict get $by_index 3]
set lower [dict get $by_index 4]
set built_spine [expr {[lindex $near_east 0] - [lindex $near_west 2]}]
puts [format "floorplan: west strip %.3f, east strip %.3f um" [lindex $far_west 0] [expr {$die_width - [lindex $far_east 2]}]]
puts [format "floorplan: west channel %.3f, east channel %.3f, row channel %.3f um" \
  [expr {[lindex $near_west 0] - [lindex $far_west 2]}] \
  [expr {[lindex $far_east 0] - [lindex $near_east 2]}] \
  [expr {[lindex $far_west 1] - [lindex $lower 3]}]]
puts [format "floorplan: spine %.3f um from %.3f to %.3f" $built_spine [lindex $near_west 2] [lindex $near_east 0]]
puts [format "floorplan: south band %.3f, north band %.3f um" [lindex $lower 1] [expr {$die_height - [lindex $far_west 3]}]]

# pins
# link and request ports spread over the west edge, samples over the east,
# clock and reset at the foot of the spine, scan ports within the spine on the
# edge nearest the partition that a chain serves
proc port_names { pattern } {
  return [lmap port [get_ports $pattern] { get_name $port }]
}
set spine_west [lindex $near_west 2]
set spine_east [lindex $near_east 0]
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set north_scan {}
set south_scan [port_names scan_en]
foreach port [get_ports {scan_in* scan_out*}] {
  set side south
  foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [lsearch -exact $partitions $inst] >= 0 && [lindex [edges $inst] 1] > $die_height / 2 } {
      set side north
    }
  }
  lappend ${side}_scan [get_name $port]
}

# link and sample pins
# The pin placer gathered these near the row channel (samples over 144 um of
# the east edge, link data over 48 um of the west), and the strips overflowed
# there. Each row's samples now take the half of the east edge beside it, in
# the order of the partition pins they come from, so a sample wire leaves its
# corridor near its own pin. The link pins spread over the whole west edge,
# control pins at the middle.
proc edge_pins { names x_side y_low y_high } {
  set step [expr {($y_high - $y_low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list $x_side [expr {$y_low + ($index + 0.5) * $step}]] \
      -pin_size [list 0.24 $width] -force_to_die_boundary
    incr index
  }
}
set pin_margin 1.0
set edge_middle [expr {$die_height / 2}]
foreach row {upper lower} {
  set sources($row) {}
}
foreach inst $partitions {
  set row [expr {[lindex [edges $inst] 1] > $edge_middle ? "upper" : "lower"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {^eq_data\\?\[(\d+)\\?\]$} [$net getName] -> bit] } {
      continue
    }
    set box [$iterm getBBox]
    lappend sources($row) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] "smp_data\[$bit\]"]
  }
}
if { [llength $sources(upper)] + [llength $sources(lower)] != [llength [get_ports smp_data*]] } {
  error "floorplan: [llength $sources(upper)] + [llength $sources(lower)] partition sources for [llength [get_ports smp_data*]] sample pins"
}
set order(upper) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $sources(upper)]] { lindex $entry 2 }]
set order(lower) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $sources(lower)]] { lindex $entry 2 }]
set upper [concat [port_names {smp_valid smp_frame}] $order(upper)]
edge_pins $order(lower) $die_width $pin_margin $edge_middle
edge_pins $upper $die_width $edge_middle [expr {$die_height - $pin_margin}]

set link_data [lmap bit [lsort -integer [lmap port [get_ports enc_data*] {
  regexp {\[(\d+)\]} [get_name $port] -> bit
  set bit
}]] { string cat "enc_data\[" $bit "\]" }]
set half [expr {[llength $link_data] / 2}]
set link [concat [lrange $link_data 0 [expr {$half - 1}]] [port_names {enc_valid enc_type fmt_req_valid fmt_req_format}] \
  [lrange $link_data $half end]]
edge_pins $link 0 $pin_margin [expr {$die_height - $pin_margin}]
puts "floorplan: sample pins [llength $order(lower)] south and [llength $upper] north of the middle, [llength $link] link pins"

set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region bottom:[expr {$spine_middle - 2.0}]-[expr {$spine_middle + 2.0}]
set_io_pin_constraint -pin_names $south_scan -region bottom:[expr {$spine_west + 3.0}]-[expr {$spine_east - 3.0}]
set_io_pin_constraint -pin_names $north_scan -region top:[expr {$spine_west + 3.0}]-[expr {$spine_east - 3.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0 -min_distance 0.2
puts "floorplan: [llength $north_scan] scan ports north, [llength $south_scan] south"

# keep-out and tap cells
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# fences for the edge registers
# the strips are kept for the link and output registers, which join them at
# placement; every other cell stays out and lands in the spine, channels and
# bands
set fences [dict create \
  west_strip [list [ord::dbu_to_microns [$core xMin]] [expr {[lindex $far_west 0] - $halo}]] \
  east_strip [list [expr {[lindex $far_east 2] + $halo}] [ord::dbu_to_microns [$core xMax]]]]
dict for {name span} $fences {
  lassign $span x_min x_max
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x_min] [$core yMin] [ord::microns_to_dbu $x_max] [$core yMax]
  odb::dbGroup_create $region $name
  puts [format "floorplan: %s from %.3f to %.3f um" $name $x_min $x_max]
}

write_db $build/2_1_floorplan.odb
