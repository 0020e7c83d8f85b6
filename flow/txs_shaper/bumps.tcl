# Writes the [power] sources of signoff/txs_shaper.toml: each rail has a
# 16 um bump every 50 um in x and y, and each bump feeds the M9 strap of its
# net beneath it at three points.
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
# VDD bumps stand on every other VDD strap from the first, VSS bumps on every
# other VSS strap, half a pitch higher, so each rail keeps 50 um both ways
set lines {}
foreach net {VDD VSS} y_start [list [expr {$pitch / 2}] $pitch] {
  set points {}
  set bumps 0
  set last_x -1e9
  foreach x $straps($net) {
    if { $x - $last_x < $pitch - 1.0 || $x - $pad / 2 < 0 || $x + $pad / 2 > $die_width } {
      continue
    }
    set last_x $x
    for { set y $y_start } { $y + $pad / 2 <= $die_height } { set y [expr {$y + $pitch}] } {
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
