read_db $::env(SCAN_DB)

# cells with no signal pin (taps, fillers) have no model and are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_shift: [llength $physical] physical masters left out of $::env(SCAN_NETLIST)"
