source flow/txs_preeq/common.tcl
load_stage

# Rows are cut at the macro halos, and every row piece gets endcaps and taps.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

set taps 0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
    set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "taps: %d cells, %.1f um2" $taps $tap_area]

save_stage
