source [file join [file dirname [info script]] views.tcl]
read_db $build/3_1_global.odb
read_sdc $::env(SHAPER_SDC)
source $platform/setRC.tcl

foreach pattern $::env(SHAPER_DONT_USE) {
  set_dont_use [get_lib_cells -quiet $pattern]
}

# scan enable tree
# scan_en is held constant by case analysis, and buffer_ports and
# repair_design leave a constant net alone, so the hold is lifted for the
# electrical repair; its 4,800 scan flops and eight partitions need a tree
unset_case_analysis [get_ports scan_en]

# ties, port buffers and electrical repair
repair_tie_fanout -separation 1.0 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 1.0 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
global_connect

report_design_area
write_db $build/3_2_repair.odb
