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

# covers on the tap macros' rails
# pdngen gives each V4 on a macro rail an M4 pad of the rail's own height,
# 0.096 um, an even multiple of M4's 24 nm minimum width (M4.W.3, a vertical
# width). The macro has no layout in the GDS, so the pads stand alone in it
# and the top's deck flagged them inside u_preeq_4 and u_preeq_7 (run
# shaper_route_12). Covers 0.120 um tall over the pads alone made the rail
# bend where the partition's deck draws the macro's LEF pins (M4.AUX.3, run
# preeq_route_8), so each M4 supply rail of a macro gets a cover 0.120 um
# tall over its whole length, which holds the rail and its pads.
set block [ord::get_db_block]
set m4 [[$block getTech] findLayer M4]
set grow [expr {round(0.012 * [$block getDefUnits])}]
set covers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x28" } {
    continue
  }
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    error "power grid: [$inst getName] has orientation $orient"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] } {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne $m4 } {
          continue
        }
        # the master's rectangle in the block, by the instance's orientation
        lassign [list [$box xMin] [$box xMax]] x0 x1
        lassign [list [$box yMin] [$box yMax]] y0 y1
        if { $orient in {MY R180} } {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if { $orient in {MX R180} } {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        odb::dbSBox_create $swire $m4 [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0 - $grow}] \
          [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1 + $grow}] STRIPE
        incr covers
      }
    }
  }
}
if { $covers == 0 } {
  error "power grid: no M4 supply rail found on a tap macro"
}
puts "power grid: $covers M4 supply rails of the tap macros covered to 0.120 um"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
