source [file join [file dirname [info script]] views.tcl]
read_db $build/3_3_place.odb
read_sdc $::env(SHAPER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# paths
set reports $build/reports
file mkdir $reports
set report $reports/timing_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# summary
# the partition is the view of a placed block, with the planned latency in
# place of its tree, and the clocks are ideal, so these figures are estimates
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set lines [list [format "timing: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (estimate)" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]]

# partition ports
set partition_inputs [get_pins -of_objects [get_cells u_preeq_*] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_preeq_*] -filter "direction == output"]
foreach {label options} [list into "-to {$partition_inputs}" "out of" "-through {$partition_outputs}"] {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths {*}$options -path_delay $delay] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  lappend lines [format "timing: %s paths %s the partitions, setup %s ps, hold %s ps" $corner $label {*}$slacks]
}

set summary [open $reports/timing_$corner.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
