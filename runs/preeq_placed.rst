Partition placed with scan chains
=================================

This run took the D=2 netlist of the partition (four macros, 120-bit window)
from synthesis to detailed placement with the halo fix, scan flops swapped
in by the database script and six chains stitched after global placement.
Clocks are ideal, and the tap macros are timed with their typical-only view
and a 10% derate, so every slack through a macro is an estimate.

Synthesis and floorplan
-----------------------

================================ =====================================
item                             value
================================ =====================================
cells after synthesis            25,900 (four macros among them)
cell area after synthesis        3,078 um2, and four macros of 87.8 um2
flops                            1,403
scan growth                      98 um2 (SDFH for DFFHQN)
taps                             1,277 cells, 37 um2
core                             54.81 x 120.42 um
die                              59.13 x 124.74 um (2.16 um margin)
utilization at start             54.07%
pins                             277 on the east edge, M4, 0.435 um apart
macro column                     x 2.16 um, y 45.36 to 77.28 um, MY
================================ =====================================

Placement
---------

The timing-driven placer rebuffered about 4,900 nets on its way (area +12.7%,
then -1.6%). ``repair_timing`` then brought the slow-corner WNS from
-433.8 ps to about -7 ps, mostly by Vt swaps, and detailed placement left::

  timing: slow setup WNS -20.2 ps TNS -204.1 ps, hold WNS 24.6 ps TNS 0.0 ps
  timing: fast setup WNS 220.6 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps
  design: 32070 cells, 1403 scan flops, utilization 59.9%, LVT 18.2%, SLVT 3.2%

================== ============== ============== =============
corner             setup WNS      setup TNS      hold WNS
================== ============== ============== =============
SS, before repair  -433.8 ps      -11,321 ps     not read
SS, placed         -20.2 ps       -204.1 ps      24.6 ps
FF, placed         220.6 ps       0              7.3 ps
================== ============== ============== =============

Before repair, the worst path ran through the last partition stage (edge 8)
from ``u_stripe_0/u_filter_x/u_rail_q/direct_sum[0]`` to ``eq_clip[3]``: 907
ps of 3-input sum, rounding and clip flag inside the rail, then 455 ps of the
16-flag clip count, in 29 cells against 928 ps. After repair that path stands
at -6.0 ps. The worst placed path is in the product stage (edge 7), from
``u_stripe_3/taps[55]`` through a 6 by 7 multiplier to
``u_stripe_3/u_filter_x/u_rail_q/cross_sum[12]``::

  Startpoint: u_stripe_3/taps[55]$_DFF_P_
  Endpoint: u_stripe_3/u_filter_x/u_rail_q/cross_sum[12]$_DFF_P_
     2    6.4  109.9  119.7  119.7 ^ u_stripe_3/taps[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    8.9   61.9   57.2  176.8 ^ u_stripe_3/place11551/Y (BUFx2_ASAP7_75t_L)
                             938.1   data required time
                            -958.4   data arrival time
                             -20.2   slack (VIOLATED)

The shortest hold paths are scan neighbours (QN to SI) at both corners.

Run time
--------

At 8 threads: synthesis 46 s, floorplan stages 25 s, global placement 144 to
192 s, chain stitching 1 s, repair 244 to 327 s, detailed placement 44 to 50 s
and the timing report about 40 s; the spread follows the other load on the
machine. Two runs from the same inputs gave the same figures. The CI path (synthesis to chains and the floorplan
check) took 4 min 47 s from a clean tree.

Congestion
----------

A trial global route of the placed database in a scratch session (M2 to M6,
adjustment 0.25, no clock tree) ended with no overflow after three extra
iterations, 131,294 um of wire, and M2 and M3 at 32% of their derated
resources, M4 at 6%. The placer reported no routability concern.

Not run
-------

No clock tree, detailed routing, extraction or hold repair. The shift mode
was read and checked for names only.
