set corner $::env(ABSTRACT_CORNER)
set cell $::env(ABSTRACT_CELL)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# the partition flow's libraries for one corner
# with both corners loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top, so each corner has a session of its own
source $::env(ABSTRACT_SETTINGS)
set libraries [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
if { [info exists ::env(ABSTRACT_EXTRA_LIBS)] } {
  foreach lib $::env(ABSTRACT_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
if { [$block getName] ne $cell } {
  error "abstract: [$block getName] is not $cell"
}

# constraints without set_driving_cell
# write_timing_model puts the driving cell's delay into every arc (25 ps on
# this kit), so the run-time copy drops it and the top supplies its own drivers.
set source [open $::env(ABSTRACT_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc [file join $out ${cell}_$corner.sdc]
set copy [open $sdc w]
set dropped 0
foreach line [split $text "\n"] {
  if { [lindex [regexp -inline {^\s*(\S+)} $line] 1] eq "set_driving_cell" } {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
puts "abstract: $dropped set_driving_cell lines left out of $sdc"
read_sdc $sdc

# one view for both modes
# The SDC is mode func's, which holds scan_en at 0, and a pin held constant
# gets no arcs in the view. Mode shift times scan_en, so the view is written
# with it free and carries its setup and hold arcs; a level that reads the
# view holds scan_en at 0 again in its own mode func.
unset_case_analysis [get_ports scan_en]

# parasitics
# a routed database brings its extracted parasitics and a built tree, whose
# latency the view then carries
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set latency [mean_clock_arrival clk]
  puts [format "abstract: clock latency at %s, pin to the mean register, %.1f ps" $corner $latency]
  set record [open [file join $out ${cell}_latency_$corner.txt] w]
  puts $record [format "%.1f" $latency]
  close $record
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set placed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
      set placed 1
      break
    }
  }
  if { $placed } {
    estimate_parasitics -placement
  } else {
    puts "abstract: no placed cells, view without wire parasitics"
  }

  # before the partition has a clock tree, the planned pin-to-register
  # latency stands in for it, so the view carries a latency as a routed one
  # will
  set_clock_latency -source 0 [all_clocks]
  if { [info exists ::env(ABSTRACT_CLOCK_LATENCY)] && $::env(ABSTRACT_CLOCK_LATENCY) ne "" } {
    set_clock_latency $::env(ABSTRACT_CLOCK_LATENCY) [all_clocks]
    puts "abstract: ideal clock latency $::env(ABSTRACT_CLOCK_LATENCY) ps"
    # the top's tree balances to this file, as to a routed view's
    set record [open [file join $out ${cell}_latency_$corner.txt] w]
    puts $record [format "%.1f" $::env(ABSTRACT_CLOCK_LATENCY)]
    close $record
  }
}

# timing view
write_timing_model -library_name ${cell}_[string tolower $corner] -cell_name $cell \
  [file join $out ${cell}_$corner.lib]

# physical view
# The obstructions that kept the partition's router out of a band along its
# outline on some layers are taken out of the session before the LEF is
# written. The cover obstruction that write_abstract_lef draws is one box
# for every layer, out to the pins on the east edge, so on the banded layers
# it is cut back to the band's inner edge, once no supply shape is found in
# the band (the router kept out of it by the obstructions themselves).
if { [info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne "" } {
  set die [$block getDieArea]
  set bands [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    # only obstructions along the outline make a band: the top's M7
    # obstructions beside the partitions' side edges (global_route.tcl)
    # touch no edge of the die
    if { [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
         && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax] } {
      continue
    }
    set layer [[$box getTechLayer] getName]
    set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    if { ![dict exists $bands $layer] || $width < [dict get $bands $layer] } {
      dict set bands $layer $width
    }
  }
  dict for {layer width} $bands {
    set inner [list [expr {[$die xMin] + $width}] [expr {[$die yMin] + $width}] \
      [expr {[$die xMax] - $width}] [expr {[$die yMax] - $width}]]
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne $layer } {
            continue
          }
          if { [$sbox xMin] < [lindex $inner 0] || [$sbox yMin] < [lindex $inner 1]
               || [$sbox xMax] > [lindex $inner 2] || [$sbox yMax] > [lindex $inner 3] } {
            error "abstract: [$net getName] has a $layer shape in the band along the outline"
          }
        }
      }
    }
    dict set bands $layer [lmap value $inner { ord::dbu_to_microns $value }]
  }
  set obstructions [$block getObstructions]
  puts "abstract: [llength $obstructions] routing obstructions left out of the LEF"
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

  set source [open $::env(ABSTRACT_LEF)]
  set lines [split [read $source] "\n"]
  close $source
  set in_obs 0
  set layer ""
  set cut 0
  set out {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } {
      set layer $name
    } elseif { $in_obs && [dict exists $bands $layer]
               && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
      lassign [dict get $bands $layer] bx0 by0 bx1 by1
      set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] \
        [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
      incr cut
    }
    lappend out $line
  }
  if { [dict size $bands] && $cut != [dict size $bands] } {
    error "abstract: cut $cut obstruction boxes back to the band, expected [dict size $bands]"
  }
  set sink [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $sink [join $out "\n"]
  close $sink
  if { [dict size $bands] } {
    puts "abstract: obstructions on [lsort [dict keys $bands]] cut back to the band along the outline"
  } else {
    puts "abstract: no band along the outline"
  }
}
