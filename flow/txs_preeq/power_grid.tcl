source flow/txs_preeq/common.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 straps run across the core and are the block's supply pins. They stop
# at the core's edge, 2.16 um inside the outline: ended at the outline, the
# top's M5 wires beside a partition landed vias whose M6 shapes touched
# them (M6 shorts with VDD and VSS at the side edges in the top's first
# routed runs).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# tap macros
# Their supply pins are M4 rails, so M5 straps cross each macro and join the
# M6 straps above. A macro is 6 um tall and meets one M6 strap of each net,
# so the straps are wide and close: at 0.12 um every 2.16 um the macros
# dropped 7.3 mV, against 1.6 mV in the logic.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.096 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
