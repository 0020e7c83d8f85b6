Partition placement stopped by the supply check
===============================================

The first run of the partition flow to detailed placement used the D=3
netlist (32,310 cells, 4,260 um2 with five macros, 1,955 flops at the first
synthesis). It had no timing repair after global placement, and no
``global_connect`` after the placer and ``repair_design`` had added buffers.

The detailed placement stage stopped on its own supply check::

  macros: 5 placed legally
  Error: detail_place.tcl, 10 supplies: 9988 supply pins unconnected, first
  place7040/VDD place7040/VSS u_stripe_1/u_filter_y/u_rail_i/place7066/VDD ...

Every buffer added by the timing-driven placer and by ``repair_design`` had
floating VDD and VSS pins. ``global_connect`` now follows every step that adds
cells. The timing of the repaired but unlegalized database was read by hand
at the slow corner:

========================= ============
item                      value
========================= ============
setup WNS                 -438.2 ps
setup TNS                 -6,436.5 ps
failing endpoints         185
hold WNS (slow / fast)    42.1 / 12.6 ps
========================= ============

The worst path ran from ``pair_sum_high`` of a rail through the final sum,
saturation and clip flag to the 16-input clip count and ``eq_clip``: 880 ps
to the clip flag and 500 ps more for the count, against 940 ps. The product
stage missed by up to 146 ps. ``repair_timing -setup`` was added to the
repair stage after ``repair_design``.
