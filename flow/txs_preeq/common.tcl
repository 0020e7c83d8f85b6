source $::env(SETTINGS)
source flow/txs_preeq/layout.tcl
set ::stage_start [clock seconds]
source $::env(PLATFORM_TCL)

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# The timer only warns on a name that matches nothing, so every warning while
# the constraints are read stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    error "constraints: $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

proc load_stage {} {
  read_db $::env(INPUT_DB)
}

proc load_timing_stage {} {
  global min_routing_layer min_clock_routing_layer max_routing_layer
  read_libraries
  read_db $::env(INPUT_DB)
  read_constraints $::env(SDC)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(PREEQ_DONT_USE)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
  puts "stage: [string map {.tmp {}} [file tail $::env(OUTPUT_DB)]] written after [expr {[clock seconds] - $::stage_start}] s"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

proc quiet_report {command} {
  utl::teeStringBegin
  uplevel 1 $command
  return [utl::teeStringEnd]
}

# check_setup only reports, so any line it prints stops the stage.
proc check_constraints {} {
  set report [string trim [quiet_report {check_setup -verbose}]]
  if {$report ne ""} {
    error "constraints: check_setup is not clean"
  }
}

# The halo holds distances from the macro's edges, as in DEF.
proc halo_box {macro} {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set macros [block_macros]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height ||
        [$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      lassign [halo_box $other] x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend problems "$name overlaps [$other getName] or its halo"
      }
    }
  }
  if {[llength $problems]} {
    error "macros:\n[join $problems \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Rails reach the cells' pins only once the cells sit in rows, so the grid is
# traced after detailed placement alone.
proc check_supplies {{trace_grid 1}} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "supplies: [llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
  }
  if {$trace_grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
  puts "supplies: every supply pin connected"
}
