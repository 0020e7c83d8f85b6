# clock leaves that spread too far
# In run shaper_route_15 the tree builder's sink clustering put 17 registers
# of the west column group, the launch registers beside u_preeq_0 and
# u_preeq_4, on one leaf net from y 56.8 to 255.8 um, driven from the row
# channel (clkbuf_leaf_27_clk_tap_west_out), and sign-off read a clock pin
# slew of 111 ps at TT on 16 of them (limit 60 ps); in the release run the
# same registers sat on leaves 7 um tall. Each leaf net whose register clock
# pins spread over more than clock_split_span in x or y is cut at the widest
# gap between its pins along the longer side, and the part away from the
# leaf buffer gets a buffer of the same cell at the centre of its pins, fed
# from the input net of the nearest leaf buffer of the same tree, so that
# both parts keep the same number of stages; fed from its own leaf buffer's
# input net, as first written, a part 130 um away from it came 56 ps after
# the group's mean on the tree stage's estimate, and the other leaves on
# that net up to 34 ps after it, from the longer net. The parts are cut again until each fits. The leaf buffer
# then moves to the centre of the pins that it keeps, when that lies more
# than clock_split_move from it: in run shaper_route_15 a split left
# u_sequencer/fmt_req_valid alone at the far end of the old leaf, 63 ps
# after the buffer's input (port register skew 52.3 ps, limit 50), and
# moving that register up to the buffer's input net, as the fifth round did,
# broke the clock pin slew limit (166.7 ps at TT) on that long net. The leaf
# nets that lose pins, and the input nets of moved buffers, are listed in
# ::clock_split_nets for routing again.
#
# The tree stage (cts_repair.tcl) splits the builder's leaves before global
# routing, and each repair round (eco.tcl) splits what its own changes
# spread again; both call clock_split_run. Hook scripts are sourced inside
# a procedure, so the shared settings are global.

source [file join [file dirname [info script]] buffer.tcl]
set ::clock_split_span [ord::microns_to_dbu 50]
set ::clock_split_move [ord::microns_to_dbu 10]
set ::clock_split_nets {}
set ::clock_split_buffers 0
set ::clock_split_moved 0

proc clock_split_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master getType] ne "BLOCK"
                && ([$master isSequential] || [string match ICG* [$master getName]])}]
}

proc clock_split_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [clock_split_sink $iterm] } {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
  }
  return $pins
}

proc clock_split_spread { pins } {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clock_split_net { net buffer } {
  set pins [clock_split_pins $net]
  if { [llength $pins] < 2 } {
    return
  }
  lassign [clock_split_spread $pins] dx dy
  if { max($dx, $dy) <= $::clock_split_span } {
    return
  }
  # the widest gap along the longer side
  set axis [expr {$dy >= $dx ? 1 : 0}]
  set pins [lsort -integer -index $axis $pins]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set gap [expr {[lindex $pins $index $axis] - [lindex $pins [expr {$index - 1}] $axis]}]
    if { $gap > $widest } {
      set widest $gap
      set cut $index
    }
  }
  set low [lrange $pins 0 [expr {$cut - 1}]]
  set high [lrange $pins $cut end]
  # the part nearer the leaf buffer stays on its net
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  set buffer_at [expr {$axis ? $buffer_y : $buffer_x}]
  set low_middle [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2}]
  set high_middle [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2}]
  if { abs($buffer_at - $low_middle) <= abs($buffer_at - $high_middle) } {
    set moving $high
  } else {
    set moving $low
  }
  set x [expr {[tcl::mathop::+ {*}[lmap pin $moving {lindex $pin 0}]] / [llength $moving]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $moving {lindex $pin 1}]] / [llength $moving]}]
  set block [ord::get_db_block]
  set index $::clock_split_buffers
  while { [$block findInst clock_split_$index] ne "NULL" || [$block findNet clock_split_${index}_out] ne "NULL" } {
    incr index
  }
  # the feed: the input net of the leaf buffer of the same tree nearest the
  # part's centre, this leaf's own or another's, all at the same depth
  set feeder $buffer
  lassign [[$buffer findITerm A] getAvgXY] found feed_x feed_y
  set feed_distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
  set root [clock_split_root $buffer]
  foreach other $::clock_split_leaf_buffers {
    if { $other eq $buffer || [clock_split_root $other] ne $root } {
      continue
    }
    lassign [[$other findITerm A] getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if { $distance < $feed_distance } {
      set feeder $other
      set feed_distance $distance
    }
  }
  set input [[$feeder findITerm A] getNet]
  set new [place_buffer clock_split_$index [$buffer getMaster] $x $y [lmap pin $moving {lindex $pin 2}] $input]
  set new_net [[$new findITerm Y] getNet]
  $new_net setSigType CLOCK
  lappend ::clock_split_leaf_buffers $new
  incr ::clock_split_buffers
  lappend ::clock_split_nets $net $input
  puts [format "clock split: %s, %d pins over %.1f by %.1f um; %d moved to %s at (%.1f, %.1f), fed from the input of %s %.1f um away" \
    [$net getName] [llength $pins] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] \
    [llength $moving] [$new getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$feeder getName] [ord::dbu_to_microns $feed_distance]]
  clock_split_net $net $buffer
  clock_split_net $new_net $new
}

# the tree above a leaf buffer, named by the first driver that is neither
# the tree builder's buffer nor one of these scripts': a tap, a tap's delay
# buffer or a clock gate
proc clock_split_root { inst } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set name [$driver getName]
    if { ![string match clkbuf_* $name] && ![string match clock_split_* $name] && ![string match clock_balance_* $name] } {
      return $name
    }
    set inst $driver
  }
  return ""
}

# a leaf buffer to the centre of the pins that it kept
proc clock_split_centre { net buffer } {
  set pins [clock_split_pins $net]
  if { [llength $pins] == 0 } {
    return
  }
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  if { abs($x - $buffer_x) + abs($y - $buffer_y) <= $::clock_split_move } {
    return
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_split_nets [[$buffer findITerm A] getNet]
  incr ::clock_split_moved
  puts [format "clock split: %s moved to the centre of its %d pins at (%.1f, %.1f)" [$buffer getName] \
    [llength $pins] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# every leaf: a net driven by a buffer whose loads are all registers, clock
# gates or the tree builder's dummy loads (clkload*, which stay on the leaf
# buffer's net)
proc clock_split_run {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver NULL
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] && ![clock_split_sink $iterm] && ![string match clkload* [[$iterm getInst] getName]] } {
        set leaf 0
      }
    }
    if { $leaf && $driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] } {
      lappend leaves [list $net $driver]
    }
  }
  set ::clock_split_leaf_buffers [lmap entry $leaves {lindex $entry 1}]
  foreach entry $leaves {
    lassign $entry net driver
    set before $::clock_split_buffers
    clock_split_net $net $driver
    if { $::clock_split_buffers > $before } {
      clock_split_centre $net $driver
    }
  }
  puts "clock split: $::clock_split_buffers buffers, $::clock_split_moved leaf buffers moved"
}
