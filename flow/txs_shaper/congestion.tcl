set build $::env(SHAPER_BUILD)
read_db $build/3_3_place.odb
set block [ord::get_db_block]

# global route
# signals may use M2 to M7; M8 and M9 carry only the mesh. FastRoute's
# rip-up took up to 7 minutes a round here and still had overflow after 20
# rounds, so the check uses CUGR, which ends in under a minute
array set ::env {TXS_SIGNAL_LAYERS M2-M7 TXS_CLOCK_LAYERS M4-M7}
source [file join [file dirname [info script]] global_route.tcl]
global_route -use_cugr -allow_congestion -verbose

# usage by part of the floorplan
# the heat map gives each gcell's routing usage, and gcells are sorted by their
# centre into partitions, strips, bands, the row channel, the spine and the
# column channels
set reports $build/reports
file mkdir $reports
gui::dump_heatmap Routing $reports/congestion.csv

proc microns { value } {
  return [ord::dbu_to_microns $value]
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend partitions [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  }
}
set strips {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend strips [microns [$box xMin]] [microns [$box xMax]]
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $partitions { lindex $box 1 }]]
set row_top [tcl::mathfunc::max {*}[lmap box $partitions { lindex $box 3 }]]
set lower_top [tcl::mathfunc::min {*}[lmap box $partitions { lindex $box 3 }]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $partitions { lindex $box 1 }]]
set middle [expr {[microns [[$block getDieArea] xMax]] / 2}]
set spine_west [tcl::mathfunc::max {*}[lmap box $partitions { expr {[lindex $box 2] < $middle ? [lindex $box 2] : [continue]} }]]
set spine_east [tcl::mathfunc::min {*}[lmap box $partitions { expr {[lindex $box 0] > $middle ? [lindex $box 0] : [continue]} }]]

set usage [dict create]
set source [open $reports/congestion.csv]
gets $source
while { [gets $source line] >= 0 } {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set part "column channels"
  if { $y < $row_bottom || $y > $row_top } {
    set part bands
  } elseif { $y > $lower_top && $y < $upper_bottom } {
    set part "row channel"
  } elseif { $x > $spine_west && $x < $spine_east } {
    set part spine
  }
  foreach {west east} $strips {
    if { $x >= $west && $x <= $east } {
      set part strips
    }
  }
  foreach box $partitions {
    lassign $box west south east north
    if { $x >= $west && $x <= $east && $y >= $south && $y <= $north } {
      set part partitions
    }
  }
  dict lappend usage $part $value
}
close $source

set summary [open $reports/congestion.txt w]
foreach part [lsort [dict keys $usage]] {
  set values [lsort -real [dict get $usage $part]]
  set count [llength $values]
  set over [llength [lmap value $values { expr {$value > 100.0 ? 1 : [continue]} }]]
  set line [format "congestion: %-16s %6d gcells, usage mean %5.1f%%, 90th %5.1f%%, max %5.1f%%, %d over 100%%" \
    $part $count [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {int(0.9 * $count)}]] \
    [lindex $values end] $over]
  puts $line
  puts $summary $line
}
close $summary

write_db $build/3_4_route.odb
