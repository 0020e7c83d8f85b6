# straight guides for clock nets
# The trunk, hub, head and column nets join buffers that the tree script
# placed on one line along the spine or the row channel. Global routing sent
# the hub net round through the south band, 552 um of wire for a span of
# 175 um, when the crossing over the near west column was full (415 nets on
# M4 and M6 against about 350 tracks), which the tree's placement estimate
# put at 66 ps and global routing's at 307 ps to the west strip's head. Any
# such net whose guides leave its pins' box by more than 10 um is given
# guides along that line instead: the pin gcells up to the connecting layer,
# one connecting guide from each pin to the line, and the line three gcells
# wide on M4 and M6 (across) or on M5 and M7 (up the spine). The detailed
# router then pushes other wires aside, and the tree's estimate holds. The
# tree builder's own nets below the taps went round as well (the west
# group's registers 125 ps later at global routing than placed): one that
# leaves its pins' box so is given that box, one gcell wider, on M2 to M7.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::gcell 570
set margin [ord::microns_to_dbu 10]

proc snap {value} {
  return [expr {$value / $::gcell * $::gcell}]
}

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc add_guide {net layer via x0 y0 x1 y1 {term 0}} {
  set tech [[ord::get_db] getTech]
  set box [odb::Rect]
  $box init $x0 $y0 [expr {$x1 + $::gcell}] [expr {$y1 + $::gcell}]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

set replaced 0
set boxed 0
set checked 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set iterm [output_of $net]
  set own [expr {$name eq "clk" || ($iterm ne "NULL" && [regexp {^clk_(trunk|hub|head|column)} [[$iterm getInst] getName]])}]
  incr checked

  # pins, and the box of the guides against theirs
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y 1]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set pin_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    error "clock guides: $name has no guides"
  }
  set guide_box [list inf inf -inf -inf]
  foreach guide $guides {
    set box [$guide getBox]
    set guide_box [list [expr {min([lindex $guide_box 0], [$box xMin])}] [expr {min([lindex $guide_box 1], [$box yMin])}] \
      [expr {max([lindex $guide_box 2], [$box xMax])}] [expr {max([lindex $guide_box 3], [$box yMax])}]]
  }
  set overshoot [expr {max([lindex $pin_box 0] - [lindex $guide_box 0], [lindex $pin_box 1] - [lindex $guide_box 1], \
    [lindex $guide_box 2] - [lindex $pin_box 2], [lindex $guide_box 3] - [lindex $pin_box 3])}]
  if {$overshoot <= $margin} {
    continue
  }

  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }

  # the tree builder's nets keep to their pins' box, on every layer
  if {!$own} {
    set x0 [expr {[snap [lindex $pin_box 0]] - $::gcell}]
    set y0 [expr {[snap [lindex $pin_box 1]] - $::gcell}]
    set x1 [expr {[snap [lindex $pin_box 2]] + $::gcell}]
    set y1 [expr {[snap [lindex $pin_box 3]] + $::gcell}]
    foreach pin $pins {
      lassign $pin x y
      add_guide $net M1 M2 [snap $x] [snap $y] [snap $x] [snap $y] 1
    }
    foreach layer {M2 M3 M4 M5 M6 M7} above {M3 M4 M5 M6 M7 M7} {
      add_guide $net $layer $above $x0 $y0 $x1 $y1
    }
    incr boxed
    puts [format "clock guides: %s left its pins' box by %.1f um, guides on its pins' box" $name \
      [ord::dbu_to_microns $overshoot]]
    continue
  }

  # the line through the driver, across or up
  set driver [output_of $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    foreach pin $pins {
      if {![lindex $pin 2]} {
        lassign $pin driver_x driver_y
      }
    }
  }
  # a strip head stands in the row channel, the only way across the
  # partitions' rows, and its line runs along it even where its tap is
  # farther up the strip than across
  set across [expr {[lindex $pin_box 2] - [lindex $pin_box 0] >= [lindex $pin_box 3] - [lindex $pin_box 1]
    || ($driver ne "NULL" && [string match clk_head_* [[$driver getInst] getName]])}]
  if {$across} {
    set line_layer M6
    set connect_layer M5
    set stack {M1 M2 M3 M4 M5}
    set line [snap $driver_y]
    foreach layer {M4 M6} {
      add_guide $net $layer $layer [snap [lindex $pin_box 0]] [expr {$line - $::gcell}] \
        [snap [lindex $pin_box 2]] [expr {$line + $::gcell}]
    }
  } else {
    set line_layer M7
    set connect_layer M6
    set stack {M1 M2 M3 M4 M5 M6}
    set line [snap $driver_x]
    foreach layer {M5 M7} {
      add_guide $net $layer $layer [expr {$line - $::gcell}] [snap [lindex $pin_box 1]] \
        [expr {$line + $::gcell}] [snap [lindex $pin_box 3]]
    }
  }
  foreach pin $pins {
    lassign $pin x y is_iterm
    set x [snap $x]
    set y [snap $y]
    set layers [expr {$is_iterm ? $stack : [lrange $stack [lsearch $stack M5] end]}]
    for {set index 0} {$index < [llength $layers]} {incr index} {
      set layer [lindex $layers $index]
      set above [expr {$index + 1 < [llength $layers] ? [lindex $layers [expr {$index + 1}]] : $line_layer}]
      add_guide $net $layer $above $x $y $x $y [expr {$index == 0}]
    }
    if {$across} {
      add_guide $net $connect_layer $line_layer $x [expr {min($y, $line)}] $x [expr {max($y, $line)}]
    } else {
      add_guide $net $connect_layer $line_layer [expr {min($x, $line)}] $y [expr {max($x, $line)}] $y
    }
  }
  incr replaced
  puts [format "clock guides: %s left its pins' box by %.1f um, %d guides along the %s line on %s" $name \
    [ord::dbu_to_microns $overshoot] [llength [$net getGuides]] [expr {$across ? "row" : "spine"}] $line_layer]
}
if {$checked == 0} {
  error "clock guides: no clock net found"
}
puts "clock guides: of $checked clock nets, $replaced given straight guides and $boxed guides on their pins' box"
