foreach name {CHECK_DB CHECK_START_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_floorplan: $name is not set or not readable"
    exit 2
  }
}
source $::env(CHECK_SETTINGS)

set passed 0
set failed 0
proc verdict {name problems} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  and [expr {[llength $problems] - 10}] more"
    }
  } else {
    incr passed
    puts "pass $name"
  }
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc inst_area {block inst} {
  set master [$inst getMaster]
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# utilization at start, from the floorplan with scan flops and taps
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_START_DB)
set block [[$start getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [inst_area $block $inst]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([um $block [$core dx]] * [um $block [$core dy]])}]
set problems {}
if {abs($utilization - $core_utilization) > 1.0} {
  lappend problems [format "utilization at start is %.2f%%, not %s%% within 1 point" $utilization $core_utilization]
}
puts [format "utilization at start %.2f%%" $utilization]
verdict "utilization" $problems

# placed database
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_DB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macro halos
lassign $macro_halo halo_x halo_y
set dbu [$block getDbUnitsPerMicron]
set problems {}
if {![llength $macros]} {
  lappend problems "no macros in the design"
}
foreach macro $macros {
  set halo [$macro getHalo]
  set box [$macro getBBox]
  if {$halo eq "NULL"} {
    lappend problems "[$macro getName] has no halo"
    continue
  }
  # the halo holds distances from the macro's edges, as in DEF
  if {[$halo xMin] < round($halo_x * $dbu) || [$halo xMax] < round($halo_x * $dbu) ||
      [$halo yMin] < round($halo_y * $dbu) || [$halo yMax] < round($halo_y * $dbu)} {
    lappend problems "[$macro getName] halo is smaller than $macro_halo um"
  }
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
      lappend problems "row [$row getName] enters the halo of [$macro getName]"
    }
  }
}
verdict "macro halos" $problems

# macro orientation
# Every signal pin of a macro must lie in its east half, facing the datapath.
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box xMin] != [$core xMin]} {
    lappend problems "[$macro getName] does not stand against the west edge of the core"
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] < $middle} {
      lappend problems "[$macro getName]/[[$iterm getMTerm] getName] faces west ([$macro getOrient])"
      break
    }
  }
}
verdict "macro orientation" $problems

# pin edge
set problems {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set box [$bterm getBBox]
  if {[$box xMax] != [$die xMax]} {
    lappend problems "[$bterm getName] is not on the east edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $pin_layer} {
        lappend problems "[$bterm getName] is on [[$shape getTechLayer] getName], not $pin_layer"
      }
    }
  }
}
if {!$signal_pins} {
  lappend problems "no signal pins"
}
verdict "pins on the east edge" $problems

# routing layers
# M1 carries the cells' pins and rails, and signals route from M2. Nothing of
# the partition may reach above M6, which the top keeps for itself.
set problems {}
if {$max_routing_layer ne "M6"} {
  lappend problems "the flow routes up to $max_routing_layer, not M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach name [list $min_routing_layer $min_clock_routing_layer $max_routing_layer] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    lappend problems "routing layer $name is outside M1 to M6"
  }
}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
    lappend problems "tracks on [[$grid getTechLayer] getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}
verdict "routing layers M1 to M6" $problems

# scan
# Every flop is a scan flop with SE on scan_en, and the chains run from
# scan_in[c] through each flop once to scan_out[c].
set problems {}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend problems "[$inst getName] is a $name, not a scan flop"
  }
  if {[string match SDFH* $name]} {
    dict set scan_flops [$inst getName] 0
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      lappend problems "[$inst getName] SE is not on scan_en"
    }
  }
}
if {![dict size $scan_flops]} {
  lappend problems "no scan flops"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      if {$output ni [$net getBTerms]} {
        lappend problems "chain $chain stops at [$net getName] after $length flops"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks at [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
      lappend problems "chain $chain meets [$flop getName] twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain ends at [$flop getName] with no output net"
      break
    }
  }
  puts "scan chain $chain: $length flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  lappend problems "$unchained scan flops are on no chain"
}
verdict "scan flops and chains" $problems

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
