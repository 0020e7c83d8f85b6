# buffers along detoured routes
# East-west wires between the spine and the outer columns or the east strip
# can cross the partitions' rows only in the row channel and the bands, as
# the partitions hold M1 to M6 and M7 runs north-south. In run
# shaper_route_9 such nets ran up to 4.7 times their pins' span (u_window's
# launch register inputs 330 um for 70 um), and sign-off found slew over the
# limit on 519 pins. The repair round's repair_design buffers on the pins'
# straight lines, over the partitions, so its buffers were legalized beside
# the pins and the rerouted nets went round again. Here each such net gets
# buffers on its routed path to its farthest loads (those within 20 um of
# the farthest), one every 120 um of path, each moved along the path off the
# partitions; nearer loads stay on the driver's net.
# The repair round then legalizes them and routes the split nets again.

source [file join [file dirname [info script]] buffer.tcl]
set detour_ratio 2.0
set detour_min [ord::microns_to_dbu 150]
set detour_step [ord::microns_to_dbu 120]
set detour_cluster [ord::microns_to_dbu 20]
# nets whose pins stand closer are left alone (the slew misses of run
# shaper_route_9 that were read had drivers 70 um or more from their loads)
set detour_span_min [ord::microns_to_dbu 40]
# Only nets whose far loads come within 20 ps of the 320 ps slew limit at
# the first final report's parasitics get buffers.
set detour_slew 300.0
# Each buffer adds about 90 ps at SS (BUFx4 with 120 um of wire), and repair
# estimates the new nets as straight lines, so it cannot see what they cost
# once routed. In run shaper_route_10 three BUFx4 went in series on a
# BUFx12f net of u_decode (385 um of wire for 84 um between its pins), and
# sign-off read -211.8 ps of setup on 798 paths from u_fifo/head_seen
# through it; the slew test alone would have kept it. A net is buffered
# only with 100 ps of setup slack at its driver for each buffer, or, with
# setup met at its driver, where its far loads reach 450 ps of slew. In
# shaper_route_11 that slew rule held for every slack, and slew misses fell
# from 404 pins to 168, but three BUFx8 in series on u_link to u_decode
# nets (255 ps) left setup at -97.9 ps, where the unbuffered detour of
# shaper_route_10 gave -36.1 ps.
set detour_slack 100.0
set detour_slew_always 450.0
# Nets whose far loads are over the 320 ps limit are buffered even when
# their route is no detour: in run shaper_route_15 the repair rounds' own
# repair_design, which estimates each net as a straight line, left slew over
# the limit on 163 pins after two rounds, most of them BUFx12f nets of
# u_out of about 170 um between the north band and the east strip (0.666 ns
# at u_out/_4489_/A). Such a net gets a buffer every 120 um of its route.
set detour_limit 320.0
# BUFx8 in place of BUFx4, which took about 90 ps with 120 um of wire
set detour_cell BUFx8_ASAP7_75t_R

set block [ord::get_db_block]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc detour_on_partition {x y} {
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the routed wire as a graph of points in the plane, vias joining layers
proc detour_graph {wire} {
  set edges [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set point "$x,$y"
      if {$last ne "" && $last ne $point} {
        lassign [split $last ,] lx ly
        set length [expr {abs($x - $lx) + abs($y - $ly)}]
        dict lappend edges $point [list $last $length]
        dict lappend edges $last [list $point $length]
      }
      set last $point
    }
  }
  $decoder -delete
  return $edges
}

proc detour_nearest {edges x y} {
  set best ""
  set best_distance 0
  foreach point [dict keys $edges] {
    lassign [split $point ,] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# shortest path from one point to another, as a list of points
proc detour_path {edges from to} {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
    }} $distance] $open]
    set point [lindex $open 0]
    set open [lrange $open 1 end]
    if {[dict exists $done $point]} continue
    dict set done $point 1
    if {$point eq $to} break
    foreach edge [dict get $edges $point] {
      lassign $edge next length
      set through [expr {[dict get $distance $point] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $point
        lappend open $next
      }
    }
  }
  if {![dict exists $done $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

# the point at a distance along a path, with the distance of each point
proc detour_at {path distance} {
  set walked 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [split [lindex $path [expr {$index - 1}]] ,] x0 y0
    lassign [split [lindex $path $index] ,] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $distance} {
      set part [expr {$length == 0 ? 0.0 : double($distance - $walked) / $length}]
      return [list [expr {round($x0 + $part * ($x1 - $x0))}] [expr {round($y0 + $part * ($y1 - $y0))}]]
    }
    set walked [expr {$walked + $length}]
  }
  lassign [split [lindex $path end] ,] x y
  return [list $x $y]
}

proc detour_length {path} {
  set total 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [split [lindex $path [expr {$index - 1}]] ,] x0 y0
    lassign [split [lindex $path $index] ,] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# count places evenly along a path, each moved to the nearest point of the
# path, in either direction, that lies off the partitions
proc detour_places {path path_length count} {
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    set target [expr {$path_length * $index / ($count + 1)}]
    set place ""
    for {set shift 0} {$shift < $path_length} {incr shift [ord::microns_to_dbu 1]} {
      foreach distance [list [expr {$target + $shift}] [expr {$target - $shift}]] {
        if {$distance < 0 || $distance > $path_length} continue
        set point [detour_at $path $distance]
        if {![detour_on_partition {*}$point]} {
          set place $point
          break
        }
      }
      if {$place ne ""} break
    }
    if {$place ne ""} {
      lappend places $place
    }
  }
  return $places
}

# buffers of one master at the places, from the loads back to the driver,
# so that each drives the one after it; named stem_N with the lowest free
# N, by the database's own calls, since insert_buffer stopped with a
# segmentation fault in its instance naming on this hierarchical netlist
proc detour_chain {stem master places loads net} {
  set block [ord::get_db_block]
  set index 0
  set moving $loads
  for {set place [expr {[llength $places] - 1}]} {$place >= 0} {incr place -1} {
    lassign [lindex $places $place] x y
    while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_${index}_out] ne "NULL"} {
      incr index
    }
    set inst [place_buffer ${stem}_$index $master $x $y $moving $net]
    set moving [list [$inst findITerm A]]
  }
}

# the nets, their paths and the buffers' places
set detour_plans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} continue
  if {[[[$driver getInst] getMaster] getType] eq "BLOCK"} continue
  lassign [$driver getAvgXY] found dx dy
  # the loads within 20 um of the farthest one; nearer loads stay on the
  # driver's net
  set far NULL
  set far_distance -1
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  lassign [$far getAvgXY] found fx fy
  set cluster {}
  set lxs {}
  set lys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found lx ly
    if {abs($lx - $fx) + abs($ly - $fy) <= $detour_cluster} {
      lappend cluster $iterm
      lappend lxs $lx
      lappend lys $ly
    }
  }
  set lx0 [tcl::mathfunc::min {*}$lxs]
  set lx1 [tcl::mathfunc::max {*}$lxs]
  set ly0 [tcl::mathfunc::min {*}$lys]
  set ly1 [tcl::mathfunc::max {*}$lys]
  set span [expr {abs(($lx0 + $lx1) / 2 - $dx) + abs(($ly0 + $ly1) / 2 - $dy)}]
  if {$span < $detour_span_min} continue
  set slew 0.0
  foreach iterm $cluster {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && $pin ne "NULL"} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$slew < $detour_slew} continue
  set edges [detour_graph [$net getWire]]
  set length 0
  dict for {point list} $edges {
    foreach edge $list {
      incr length [lindex $edge 1]
    }
  }
  set over_limit [expr {$slew >= $detour_limit}]
  if {!$over_limit && ($length / 2 < $detour_min || $length / 2 < $detour_ratio * $span)} continue
  set from [detour_nearest $edges $dx $dy]
  set to [detour_nearest $edges [expr {($lx0 + $lx1) / 2}] [expr {($ly0 + $ly1) / 2}]]
  set path [detour_path $edges $from $to]
  if {[llength $path] < 2} {
    puts "detour buffers: [$net getName] has no path from its driver to its loads"
    continue
  }
  set path_length [detour_length $path]
  if {!$over_limit && ($path_length < $detour_min || $path_length < $detour_ratio * $span)} continue
  set count [expr {int(ceil(double($path_length) / $detour_step)) - 1}]
  set places [detour_places $path $path_length $count]
  set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $driver_pin slack_max]
  if {$slack < $detour_slack * [llength $places] && ($slew < $detour_slew_always || $slack < 0)} {
    puts [format "detour buffers: %s left, %.1f ps of setup slack for %d buffers" [$net getName] $slack [llength $places]]
    continue
  }
  if {[llength $places]} {
    lappend detour_plans [list [$net getName] $span $path_length $places \
      [lmap iterm $cluster {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
}

# insertion; names run on past those of an earlier repair round
set detour_master [[ord::get_db] findMaster $detour_cell]
set detour_inserted 0
foreach plan $detour_plans {
  lassign $plan name span path_length places cluster
  set net [$block findNet $name]
  set loads [lmap entry $cluster {[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]}]
  detour_chain detour $detour_master $places $loads $net
  incr detour_inserted [llength $places]
  puts [format "detour buffers: %s, pins %.1f um apart, routed %.1f um, %d buffers" $name \
    [ord::dbu_to_microns $span] [ord::dbu_to_microns $path_length] [llength $places]]
}
puts "detour buffers: $detour_inserted buffers on [llength $detour_plans] nets"
