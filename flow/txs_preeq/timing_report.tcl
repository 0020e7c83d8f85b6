source flow/txs_preeq/common.tcl
load_timing_stage
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

proc line {report text} {
  puts $text
  puts $report $text
}

# slack by corner
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set tns [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set hold_tns [total_negative_slack -corner $corner -min]
  line $report [format "timing: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $setup $tns $hold $hold_tns]
}

# design
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
set cells 0
set slvt 0
set lvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} continue
  incr cells
  switch -glob [$master getName] {
    *_ASAP7_75t_SL { incr slvt }
    *_ASAP7_75t_L { incr lvt }
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
line $report [format "design: %d cells, %d scan flops, utilization %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  $cells $flops [expr {100.0 * $area / $core_area}] [expr {100.0 * $lvt / $cells}] [expr {100.0 * $slvt / $cells}]]

# paths
foreach corner {slow fast} {
  puts $report "\nworst setup paths, $corner"
  puts $report [quiet_report [list report_checks -corner $corner -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]]
  puts $report "\nworst hold paths, $corner"
  puts $report [quiet_report [list report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1]]
}
close $report
