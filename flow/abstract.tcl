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
  }
}

# timing view
write_timing_model -library_name ${cell}_[string tolower $corner] -cell_name $cell \
  [file join $out ${cell}_$corner.lib]

# physical view
if { [info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
