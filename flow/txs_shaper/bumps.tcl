read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pad 16.0
set pitch 50.0

# M9 straps by net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps($net) [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  if { [llength $straps($net)] < 2 } {
    error "bumps: $net has [llength $straps($net)] M9 straps"
  }
}

# bumps
# columns and rows are counted from the die's centre, so the outer columns
# stand over both strips. both rails share the columns, each bump on the
# strap of its own net nearest the column, and VDD rows lie a quarter pitch
# below the centre's rows and VSS rows a quarter above. a bump feeds its
# strap at three points.
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set columns [expr {int(floor($middle_x / $pitch))}]
set lines {}
foreach net {VDD VSS} shift [list [expr {-$pitch / 4}] [expr {$pitch / 4}]] {
  set points {}
  set bumps 0
  for { set column -$columns } { $column <= $columns } { incr column } {
    set target [expr {$middle_x + $column * $pitch}]
    set x [lindex $straps($net) 0]
    foreach strap $straps($net) {
      if { abs($strap - $target) < abs($x - $target) } {
        set x $strap
      }
    }
    if { abs($x - $target) > $pad / 2 || $x - $pad / 2 < 0 || $x + $pad / 2 > $die_width } {
      continue
    }
    set y [expr {$middle_y + $shift}]
    set y [expr {$y - $pitch * floor(($y - $pad / 2) / $pitch)}]
    for {} { $y + $pad / 2 <= $die_height } { set y [expr {$y + $pitch}] } {
      incr bumps
      foreach dy {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
    }
  }
  puts "bumps: $net $bumps bumps, [llength $points] points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
set output [open $::env(BUMPS_OUT) w]
puts $output [join $lines "\n"]
close $output
