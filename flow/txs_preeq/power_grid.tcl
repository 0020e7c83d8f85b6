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

# V4 landing pads on the tap macros' rails
# pdngen gives each V4 on a macro rail an M4 pad of the rail's own height,
# 0.096 um, an even multiple of M4's 24 nm minimum width (M4.W.3, a vertical
# width). The macro has no layout in the GDS, so the pads stand alone in it
# and the top's deck flagged them inside u_preeq_4 and u_preeq_7 (run
# shaper_route_12). Each pad gets an M4 cover 0.120 um tall, an odd multiple.
set block [ord::get_db_block]
set m4 [[$block getTech] findLayer M4]
set grow [expr {round(0.012 * [$block getDefUnits])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x28" } {
    lappend macro_boxes [$inst getBBox]
  }
}
set covers 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pads {}
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" || [[$via getBottomLayer] getName] ne "M4" } {
        continue
      }
      foreach box $macro_boxes {
        if { [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
             [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax] } {
          lappend pads [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          break
        }
      }
    }
    foreach pad $pads {
      lassign $pad x1 y1 x2 y2
      odb::dbSBox_create $swire $m4 $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}] STRIPE
      incr covers
    }
  }
}
if { $covers == 0 } {
  error "power grid: no V4 pad found on a tap macro's rail"
}
puts "power grid: $covers V4 pads on tap macro rails covered to 0.120 um"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
