if {![info exists ::env(CHANNEL_DB)] || ![file readable $::env(CHANNEL_DB)]} {
  puts "channel_widths: CHANNEL_DB ([expr {[info exists ::env(CHANNEL_DB)] ? $::env(CHANNEL_DB) : {}}]) is not set or not readable"
  exit 2
}
set limit 12.0

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHANNEL_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {ok line} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass $line"
  } else {
    incr failed
    puts "FAIL $line"
  }
}

# placement grid of the top's rows
set rows [$block getRows]
if {![llength $rows]} {
  puts "channel_widths: [$block getName] has no rows"
  exit 2
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid_x [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set grid_y [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]

# places and orientations
# far and near columns stand on each side of the spine, with pins facing it
set places {
  u_preeq_0 R0 u_preeq_1 R0 u_preeq_2 MY u_preeq_3 MY
  u_preeq_4 R0 u_preeq_5 R0 u_preeq_6 MY u_preeq_7 MY
}
set boxes [dict create]
foreach {name orient} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "txs_preeq"} {
    verdict 0 "$name: no instance of txs_preeq"
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    verdict 0 "$name: not placed ([$inst getPlacementStatus])"
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], not $orient"
  }
  if {([$box xMin] - $grid_x) % $site_width || ([$box yMin] - $grid_y) % $row_height} {
    lappend problems [format "(%.3f, %.3f) is off the %.3f by %.3f um site grid" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($site_width) / $dbu}] [expr {double($row_height) / $dbu}]]
  }
  if {[llength $problems]} {
    verdict 0 "$name: [join $problems {; }]"
  } else {
    verdict 1 [format "%s: placed %s at (%.3f, %.3f) on the site grid" $name $orient \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# gaps between outlines
# low and high are west and east for columns, south and north for rows
proc gap {axis low high} {
  global boxes dbu
  if {![dict exists $boxes $low] || ![dict exists $boxes $high]} {
    return ""
  }
  lassign [dict get $boxes $low] low_x1 low_y1 low_x2 low_y2
  lassign [dict get $boxes $high] high_x1 high_y1 high_x2 high_y2
  if {$axis eq "x"} {
    return [expr {double($high_x1 - $low_x2) / $dbu}]
  }
  return [expr {double($high_y1 - $low_y2) / $dbu}]
}

set channels {
  "column channel west, upper" x u_preeq_0 u_preeq_1
  "column channel west, lower" x u_preeq_4 u_preeq_5
  "column channel east, upper" x u_preeq_2 u_preeq_3
  "column channel east, lower" x u_preeq_6 u_preeq_7
  "row channel, west far"      y u_preeq_4 u_preeq_0
  "row channel, west near"     y u_preeq_5 u_preeq_1
  "row channel, east near"     y u_preeq_6 u_preeq_2
  "row channel, east far"      y u_preeq_7 u_preeq_3
}
foreach {label axis low high} $channels {
  set width [gap $axis $low $high]
  if {$width eq ""} {
    verdict 0 "$label ($low, $high): not measured"
  } elseif {$width < 0} {
    verdict 0 [format "%s (%s, %s): the outlines overlap by %.3f um" $label $low $high [expr {-$width}]]
  } else {
    verdict [expr {$width <= $limit}] [format "%s (%s, %s): %.3f um (at most %g)" $label $low $high $width $limit]
  }
}

# spine
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
foreach {label low high} {"spine, upper" u_preeq_1 u_preeq_2 "spine, lower" u_preeq_5 u_preeq_6} {
  set width [gap x $low $high]
  if {$width eq "" || $width <= 0} {
    verdict 0 "$label ($low, $high): no spine between the near columns"
    continue
  }
  set middle [expr {([lindex [dict get $boxes $low] 2] + [lindex [dict get $boxes $high] 0]) / 2.0 / $dbu}]
  puts [format "     %s (%s, %s): %.3f um wide, its middle %+.3f um from the die's" $label $low $high $width [expr {$middle - $die_middle}]]
}

# edge bands and strips
if {[dict size $boxes] == 8} {
  set x1 [tcl::mathfunc::min {*}[lmap {name box} $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap {name box} $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap {name box} $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap {name box} $boxes {lindex $box 3}]]
  puts [format "     die edge to partitions: west %.3f, east %.3f, south %.3f, north %.3f um" \
    [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double([$die xMax] - $x2) / $dbu}] \
    [expr {double($y1 - [$die yMin]) / $dbu}] [expr {double([$die yMax] - $y2) / $dbu}]]
}

puts "channel_widths: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
