# clock balance on the extracted tree
# The tree stage balances the register groups against the partitions'
# registers on the placement estimate, with one offset a group from global
# routing. Routed and extracted, run shaper_route_15's clock reached its
# groups at other times (slow corner, mean, after five repair rounds, less
# the tree stage's estimate): east strip north -23.3 ps, east strip south
# -22.1, east -11.0, spine -6.0, west strip -0.6 ps, and the partition pins
# -12.7 to +0.9 ps, each pin by its own amount, so that their spread was
# 20.9 ps and the east strip's registers were the earliest of the tree, and
# sign-off read 188.0 ps of skew across both levels (limit 100). Each repair
# round reads the extracted parasitics of the round before, so here the tree
# is trimmed on them, before the round's own changes:
#   - while the partition pins spread over more than clock_balance_pin ps,
#     their tail buffers and column heads take the size and threshold
#     voltage that narrow the spread the most, one buffer at a time; one
#     size step of a tail alone, early pins one way and late ones the other,
#     as first written, narrowed nothing on run shaper_route_16's first
#     routed database (pins 250.7 to 280.9 ps);
#   - each register group whose mean lies more than clock_balance_group ps
#     ahead of the partitions' register mean (pin plus the view's latency),
#     less its lead, gets delay buffers behind its tap, one for each stage
#     delay of the tap that fits the gap, with three quarters of a stage
#     counting as one;
#   - each leaf of a group that gets none and whose mean lies more than
#     clock_balance_leaf ps ahead of that target gets one small buffer in
#     front of its leaf buffer.
# Late groups and leaves are left: the tree has no stage to take away.

source [file join [file dirname [info script]] buffer.tcl]
set ::clock_balance_pin 4.0
set ::clock_balance_group 14.0
set ::clock_balance_leaf 10.0
set ::clock_balance_leaf_cell BUFx4f_ASAP7_75t_R
set ::clock_balance_tap_cell BUFx12_ASAP7_75t_R
# the link registers' lead (see cts_repair.tcl)
set ::clock_balance_lead [dict create west_strip 20.0]
set ::clock_balance_sizes {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::clock_balance_changed {}

proc clock_balance_read { path } {
  set fid [open $path]
  set value [string trim [read $fid]]
  close $fid
  if { ![string is double -strict $value] } {
    error "clock balance: no latency in $path"
  }
  return $value
}

# a pin's clock arrival at the slow corner, midway between early and late
proc clock_balance_arrival { pin } {
  set found [sta::find_pin $pin]
  if { $found eq "NULL" || $found eq "" } {
    error "clock balance: no pin $pin"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$found vertices] 0] rise]
  if { ![dict exists $arrivals clk slow] } {
    error "clock balance: no clock arrival at $pin"
  }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc clock_balance_mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_balance_pins {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [lsort [lmap pin [get_pins u_preeq_*/clk] {get_full_name $pin}]] {
    dict set arrivals $pin [clock_balance_arrival $pin]
  }
  return $arrivals
}

# the pins' spread with half of any rise of their mean over start (a later
# mean costs delay buffers at every register group above), and the sum of
# squares about their mean
proc clock_balance_score { arrivals start } {
  set times [dict values $arrivals]
  set mean [clock_balance_mean $times]
  set squares 0.0
  foreach time $times {
    set squares [expr {$squares + ($time - $mean) ** 2}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  return [list [expr {$spread + 0.5 * max(0.0, $mean - $start)}] $squares $spread]
}

proc clock_balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# register clock pins below a net, through buffers, inverters and clock
# gates, by the leaf net that reaches them
proc clock_balance_leaves { net leaves } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" } {
      continue
    }
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      dict lappend leaves [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set leaves [clock_balance_leaves [$output getNet] $leaves]
      }
    }
  }
  return $leaves
}

# the partition pins' tail buffers and the column heads that drive them
proc clock_balance_branch_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach pin [dict keys [clock_balance_pins]] {
    set partition [lindex [split $pin /] 0]
    set tail [$block findInst clk_branch_$partition]
    if { $tail eq "NULL" } {
      error "clock balance: no tail buffer clk_branch_$partition"
    }
    if { [lsearch $drivers $tail] < 0 } {
      lappend drivers $tail
    }
    set head [clock_balance_driver [[$tail findITerm A] getNet]]
    if { $head ne "NULL" && [string match clk_column_* [$head getName]] && [lsearch $drivers $head] < 0 } {
      lappend drivers $head
    }
  }
  return $drivers
}

# the cell, of a list, that scores best for one buffer of a partition
# pin's branch, tried in turn; the buffer keeps it, held (dont_touch). A
# swap is kept for 0.2 ps of score, or for a twentieth less of the squares
# at the same score, so that changes that gain nothing leave the routed
# nets alone. Returns the cell and its score.
proc clock_balance_choose { inst cells start score } {
  set original [[$inst getMaster] getName]
  set best $original
  set best_score $score
  $inst setDoNotTouch 0
  foreach cell $cells {
    if { $cell eq $original || [[ord::get_db] findMaster $cell] eq "NULL" } {
      continue
    }
    replace_cell [$inst getName] $cell
    set trial [clock_balance_score [clock_balance_pins] $start]
    if { [lindex $trial 0] < [lindex $best_score 0] - 0.2
         || (abs([lindex $trial 0] - [lindex $best_score 0]) <= 0.05
             && [lindex $trial 1] < 0.95 * [lindex $best_score 1]) } {
      set best $cell
      set best_score $trial
    }
  }
  replace_cell [$inst getName] $best
  $inst setDoNotTouch 1
  return [list $best $best_score]
}

proc clock_balance_run {} {
  set block [ord::get_db_block]
  set latency [clock_balance_read $::env(TXS_PARTITION_LATENCY)]

  # partition pins
  # The tails and the column heads that drive them take the cell, of a set
  # of sizes and threshold voltages, that narrows the pins' spread the most,
  # one buffer at a time, for a few passes. A swap keeps every net as
  # routed, so the extracted parasitics still hold and each trial is timed
  # exactly; a larger tail is faster itself but loads its head more, which
  # also drives the column's other pin, so sizes are tried both ways.
  set drivers [clock_balance_branch_drivers]
  set resized {}
  set arrivals [clock_balance_pins]
  set start [clock_balance_mean [dict values $arrivals]]
  set score [clock_balance_score $arrivals $start]
  puts [format "clock balance: partition pins %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [lindex $score 2]]
  for { set pass 0 } { $pass < 2 && [lindex $score 2] > $::clock_balance_pin } { incr pass } {
    set improved 0
    set cells {}
    foreach size $::clock_balance_sizes {
      foreach flavour {R L SL} {
        lappend cells ${size}_ASAP7_75t_$flavour
      }
    }
    foreach inst $drivers {
      set original [[$inst getMaster] getName]
      lassign [clock_balance_choose $inst $cells $start $score] best best_score
      if { $best ne $original } {
        set improved 1
        set score $best_score
        dict set resized [$inst getName] $inst
        puts [format "clock balance: %s %s to %s, pins' spread %.1f ps" [$inst getName] $original $best \
          [lindex $score 2]]
      }
    }
    if { !$improved } {
      break
    }
  }
  set arrivals [clock_balance_pins]
  puts [format "clock balance: partition pins now %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  dict for {name inst} $resized {
    $inst setPlacementStatus PLACED
    lappend ::clock_balance_changed $name
  }

  # register groups
  sta::worst_slack_cmd max
  set pins [clock_balance_pins]
  set target [expr {[clock_balance_mean [dict values $pins]] + $latency}]
  set taps {}
  foreach inst [$block getInsts] {
    if { [string match clk_tap_* [$inst getName]] } {
      lappend taps $inst
    }
  }
  set added 0
  foreach tap [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
    set group [string range [$tap getName] 8 end]
    set lead [expr {[dict exists $::clock_balance_lead $group] ? [dict get $::clock_balance_lead $group] : 0.0}]
    set leaves [clock_balance_leaves [[$tap findITerm Y] getNet] {}]
    if { [dict size $leaves] == 0 } {
      continue
    }
    set times {}
    set leaf_means {}
    dict for {leaf registers} $leaves {
      set leaf_times [lmap pin $registers {clock_balance_arrival $pin}]
      dict set leaf_means $leaf [clock_balance_mean $leaf_times]
      set times [concat $times $leaf_times]
    }
    set group_mean [clock_balance_mean $times]
    set gap [expr {$target - $lead - $group_mean}]
    # the tap's own stage: its input to the mean of its loads' inputs
    set loads [lmap iterm [[[$tap findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    set stage [expr {[clock_balance_mean [lmap pin $loads {clock_balance_arrival $pin}]] \
      - [clock_balance_arrival [$tap getName]/A]}]
    puts [format "clock balance: %s, %d registers on %d leaves, %.1f to %.1f ps, mean %.1f ps, %.1f ps ahead of the target %.1f ps less %.1f ps of lead; tap stage %.1f ps" \
      $group [llength $times] [dict size $leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $group_mean $gap $target $lead $stage]
    # a stage behind the tap once the gap is three quarters of one, so that
    # it overshoots by a quarter at most; the leaves take what is left
    set stages [expr {$stage > 0 && $gap > $::clock_balance_group ? int(floor($gap / $stage + 0.25)) : 0}]
    if { $stages > 0 } {
      lassign [$tap getLocation] x y
      set x [expr {$x + [[$tap getMaster] getWidth] / 2}]
      set y [expr {$y + [[$tap getMaster] getHeight] / 2}]
      for { set index 0 } { $index < $stages } { incr index } {
        set name [clock_balance_name clk_delay_${group}]
        set tap_net [[$tap findITerm Y] getNet]
        set moved [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        # the tree stage's delay buffers are held (dont_touch), and are let
        # go while their input moves
        set held [lmap iterm $moved {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
        foreach inst $held {
          $inst setDoNotTouch 0
        }
        set inst [place_buffer $name [[ord::get_db] findMaster $::clock_balance_tap_cell] $x $y $moved $tap_net]
        foreach held_inst $held {
          $held_inst setDoNotTouch 1
        }
        [[$inst findITerm Y] getNet] setSigType CLOCK
        $inst setDoNotTouch 1
        lappend ::clock_balance_changed $name
        incr added
      }
      puts [format "clock balance: %s gets %d delay buffers behind its tap" $group $stages]
      continue
    }
    # leaves
    dict for {leaf mean} $leaf_means {
      set ahead [expr {$target - $lead - $mean}]
      if { $ahead <= $::clock_balance_leaf } {
        continue
      }
      set net [$block findNet $leaf]
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set input [$driver findITerm A]
      lassign [$input getAvgXY] found x y
      set name [clock_balance_name clock_balance]
      set inst [place_buffer $name [[ord::get_db] findMaster $::clock_balance_leaf_cell] $x $y \
        [list $input] [$input getNet]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      lappend ::clock_balance_changed $name
      incr added
      puts [format "clock balance: leaf %s %.1f ps ahead, %s in front of %s" $leaf $ahead $name [$driver getName]]
    }
  }
  puts "clock balance: [dict size $resized] tails resized, $added buffers added"
}

proc clock_balance_name { stem } {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_${index}_out] ne "NULL" } {
    incr index
  }
  return ${stem}_$index
}
