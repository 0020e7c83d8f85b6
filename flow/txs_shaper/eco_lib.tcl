# steps shared by the repair rounds (eco.tcl) and the closing round
# (eco_close.tcl) on the routed database

# The round's database, with the final report's SPEF of it for each
# corner. Extraction in a repair round's session stopped with a
# segmentation fault at the next command, so the report after a round comes
# from the final report again.
proc eco_load {} {
  load_design 6_1_fill.odb 6_1_fill.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# each cell's master and place, as routed
proc eco_cells_as_routed {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Unchanged cells are locked during legalization so that only new and
# resized cells move; the cells locked here are returned.
proc eco_lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Legalization around the locked cells, which are then let go. A resized
# cell that grew can overlap a locked neighbour, which the first pass does
# not move: the trial on run shaper_route_8 left 130 overlaps, found by
# sign-off's placement check, so a second pass moves neighbours too.
proc eco_legalize { locked } {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement -verbose
}

# The nets of every new or changed cell, and the clock's port net: on the
# repair round's trial on run shaper_route_8 the router, working around the
# changed nets, left clk's wire without its M5 segment to the port (a path
# of one point), and the final report stopped on its SPEF (ODB-0395 cannot
# order clk, STA-1670). Returns the count of changed cells and the nets.
proc eco_changed_nets { cells } {
  set block [ord::get_db_block]
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      dict set nets [$net getName] $net
    }
  }
  return [list $changed $nets]
}

proc eco_destroy_wires { nets } {
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# detailed routing of the round, its markers in the named report
proc eco_detailed_route { drc_report } {
  set route_args [list -output_drc $drc_report -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
}

# global_connect passes over dont_touch cells (the tree's delay buffers and
# the budget hold's stages), so the hold is lifted around it
proc eco_connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
