# reset distribution to the partitions
# Synthesis merges the reset block's eight equal partition reset registers
# into one, and gives each partition pin but the first a BUFx2 on that
# register's net, so one inverter in the spine drove a net to all eight
# partitions. Repair buffered it as straight lines over the partitions: in
# run shaper_route_14 the buffer at u_preeq_3's pin saw a slew of 0.979 ns,
# the worst pin of the top, and the rst_n paths of u_preeq_0 and u_preeq_3
# were 195 to 199 ps worse flat than alone (the 25 ps rule). The net is laid
# out here like the clock's partition branches: a hub in the row channel at
# the spine, a head in the row channel for each column of partition pins,
# and a tail buffer 3 um from each pin into the channel, so that each wire
# runs along a channel.

source [file join [file dirname [info script]] buffer.tcl]
proc reset_buffer {name cell x y loads input} {
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    error "reset: no master $cell"
  }
  return [place_buffer $name $master $x $y $loads $input]
}

proc reset_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 8 } {
  error "reset: [llength $partitions] partitions found, 8 expected"
}

# row channel and spine from the outlines
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_south {}
set row_north {}
set spine_west {}
set spine_east {}
foreach inst $partitions {
  set box [$inst getBBox]
  if { [$box yMax] < $middle_y } {
    lappend row_south [$box yMax]
  } else {
    lappend row_north [$box yMin]
  }
  if { [$box xMax] < $middle_x } {
    lappend spine_west [$box xMax]
  } else {
    lappend spine_east [$box xMin]
  }
}
set row_y [expr {([tcl::mathfunc::max {*}$row_south] + [tcl::mathfunc::min {*}$row_north]) / 2}]
set spine_x [expr {([tcl::mathfunc::max {*}$spine_west] + [tcl::mathfunc::min {*}$spine_east]) / 2}]

# each pin's load on the common net: the pin itself, or the single buffer
# that synthesis put in front of it
set root NULL
set columns {}
set tails 0
foreach partition $partitions {
  set pin [$partition findITerm rst_n]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    error "reset: [$partition getName] has no connected rst_n"
  }
  set net [$pin getNet]
  set driver [reset_driver $net]
  set tail NULL
  set load $pin
  if { $driver ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0
       && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set tail [$driver getInst]
    set load [$tail findITerm A]
  }
  if { $root eq "NULL" } {
    set root [$load getNet]
  } elseif { [$load getNet] ne $root } {
    error "reset: [$partition getName]/rst_n is not on the common reset net [$root getName]"
  }
  set box [$partition getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if { abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) } {
    set column_x [expr {$pin_x + [ord::microns_to_dbu 3]}]
  } else {
    set column_x [expr {$pin_x - [ord::microns_to_dbu 3]}]
  }
  if { $tail eq "NULL" } {
    set tail [reset_buffer reset_branch_[$partition getName] BUFx4_ASAP7_75t_R $column_x $pin_y [list $pin] $root]
    set load [$tail findITerm A]
  } else {
    reset_place $tail $column_x $pin_y
  }
  incr tails
  dict lappend columns $column_x $load
}

# heads in the row channel, hub at the spine
set heads {}
set column 0
foreach column_x [lsort -integer [dict keys $columns]] {
  set head [reset_buffer reset_column_$column BUFx4_ASAP7_75t_R $column_x $row_y [dict get $columns $column_x] $root]
  lappend heads [$head findITerm A]
  puts [format "reset: column %d at x %.3f um drives %d partition pins" $column \
    [ord::dbu_to_microns $column_x] [llength [dict get $columns $column_x]]]
  incr column
}
reset_buffer reset_hub BUFx12_ASAP7_75t_R $spine_x $row_y $heads $root
set other [expr {[llength [$root getITerms]] - 2}]
puts [format "reset: hub at (%.3f, %.3f) um on %s, %d tails, %d other loads left on the net" \
  [ord::dbu_to_microns $spine_x] [ord::dbu_to_microns $row_y] [$root getName] $tails $other]
