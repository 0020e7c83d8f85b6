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
# from the leaf buffer's own input net, so that both parts keep the same
# number of stages. The parts are cut again until each fits. The leaf nets
# that lose pins are listed in clock_split_nets for routing again.

source [file join [file dirname [info script]] buffer.tcl]
set clock_split_span [ord::microns_to_dbu 60]
set clock_split_nets {}
set clock_split_buffers 0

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
  set input [[$buffer findITerm A] getNet]
  set new [place_buffer clock_split_$index [$buffer getMaster] $x $y [lmap pin $moving {lindex $pin 2}] $input]
  set new_net [[$new findITerm Y] getNet]
  $new_net setSigType CLOCK
  incr ::clock_split_buffers
  lappend ::clock_split_nets $net
  puts [format "clock split: %s, %d pins over %.1f by %.1f um; %d moved to %s at (%.1f, %.1f)" \
    [$net getName] [llength $pins] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] \
    [llength $moving] [$new getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  clock_split_net $net $buffer
  clock_split_net $new_net $new
}

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  # leaves only: every load a register, a clock gate or one of the tree
  # builder's dummy loads (clkload*, which stay on the leaf buffer's net)
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![clock_split_sink $iterm] && ![string match clkload* [[$iterm getInst] getName]] } {
      set leaf 0
    }
  }
  if { !$leaf } {
    continue
  }
  clock_split_net $net $driver
}

# a register left alone on a leaf
# In run shaper_route_15 the split left u_sequencer/fmt_req_valid alone on
# the west leaf's old buffer, 63 ps after the buffer's input, and sign-off
# read 52.3 ps of port register skew (limit 50). A register that is the only
# one on a buffered leaf, beside the tree builder's dummy loads at most,
# moves to the leaf buffer's input net, which reaches it one buffer earlier.
set clock_split_lone 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  set others 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] && ![clock_split_sink $iterm] && ![string match clkload* [[$iterm getInst] getName]] } {
      incr others
    }
  }
  set pins [clock_split_pins $net]
  if { $driver eq "NULL" || $others || [llength $pins] != 1 || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  set iterm [lindex $pins 0 2]
  $iterm disconnect
  $iterm connect $input
  lappend clock_split_nets $net $input
  incr clock_split_lone
  puts "clock split: [[$iterm getInst] getName] moved from [$net getName] to [$input getName]"
}
puts "clock split: $clock_split_buffers buffers, $clock_split_lone lone registers moved up"
