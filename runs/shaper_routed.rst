Top through the clock tree and global routing
=============================================

These runs took the top, ``txs_shaper``, from synthesis against the routed
partition's views (``preeq_route_2``: 172.1 ps at SS and 101.3 ps at FF, pin
to mean register) through placement, the clock tree and global routing.
Detailed routing was started twice and not finished in this round. Each partition's timing comes from its view, and the tap macros inside
it from a typical-only view with a 10% derate, so every slack through a
partition is an estimate until flat timing reads both levels.

Congestion trials
-----------------

The placed top of run ``shaper_place_3`` overflowed in CUGR by 72,104, most
of it in the row channel (72.7% mean use, 362 gcells over capacity) while
the bands carried 21%. A count of the placed cells by part of the floorplan
showed 4,185 cells in the row channel (``u_decode`` 1,520, ``u_fifo`` 1,031),
against 225 and 128 in the south and north bands. Three placement trials,
each judged by CUGR on the placed database:

============================================= ============ ============== ==============
trial                                         overflow     row channel    strips
============================================= ============ ============== ==============
``shaper_place_3``: pins along the edges      72,104       72.7%, 362     35.3%, 4
link and sample pins beside the bands         88,009       71.9%, 625     47.3%, 117
as above, band corners in the strip fences    443,205      76.0%, 597     55.6%, 7,095
pins along the edges, band corners, row
channel kept free of cells                    330,123      75.2%, 722     38.5%, 3,766
============================================= ============ ============== ==============

(Use is the mean use of the part's gcells and the count of gcells over 100%.)
The row channel stayed at 72 to 76% with no cells in it, so its load is
through traffic, and the band pins lengthened the wiring from 1.10 to 1.77
mm. A fourth trial with 10 um strips stopped in global placement (GPL-0301
on a fence region), and one with the row channel kept free diverged
(GPL-0307). The floorplan of ``shaper_place_3`` was kept.

FastRoute with the row channel's horizontal layers at half their tracks was
stopped after 15 rip-up rounds (1 to 2 minutes each), with overflow left in
gcells of zero capacity over the far partitions: nets from the column
channel to a strip, which must go round a partition, had not found their
detour. The flow therefore first routed the top globally with CUGR.

``shaper_place_4``
------------------

The floorplan of ``shaper_place_3`` placed against the routed partition's
views: 24,635 cells, 3,733 um2 of cells, 65.4% of the core with the
partitions and 10.9% outside them. With ideal clocks the SS setup WNS was
-4.7 ps; hold read -43.8 ps at SS and -117.2 ps at FF on paths out of the
partitions, because the views carry the partitions' real latency while the
ideal clock gives the top's registers the budget's 180 ps. Both are left to
the tree.

``shaper_route_1``
------------------

Clock tree. The tree builder treats the eight partition clock pins as macro
sinks with the views' insertion delay and balanced the top's registers to
them with three delay buffers on the register branch. The top's mean
register arrival came out at 516.4 ps at SS, against 526.7 ps for the
partitions' registers (pin arrival plus 172.1 ps), so no buffer was added at
the register root (the hook adds one only beyond 14 ps).

Two faults were found on the way and fixed in the flow:

- The detailed placer kept the leaf buffers of the strips' registers out of
  the exclusive strip fences (DPL-0036 on 28 clock buffers), so the fences
  are removed before the tree.
- The SDC's ideal latency of 0 on the partitions' clock pins, set before the
  tree, survived the second reading, and the hold repair saw every partition
  output launched at time 0 (-203 ps; 5,700 hold buffers before the run was
  stopped). The hook now unsets it.

A third, in the SDC: ``rst_n``'s input delay took the mean register arrival
as reference, which ``set_max_delay -ignore_clock_latency`` keeps, and the
path to the first synchronizer stage missed by 103 ps. It now counts from
the clock's edge.

======================================= ==================
figure (after the tree's repair)        value
======================================= ==================
hold buffers                            2,594
setup WNS, estimated                    -0.13 ps
hold WNS, estimated                     +5.08 ps
global route (CUGR) overflow            318, 385 nets
global route wire length                627,886 um
======================================= ==================

Global routing. CUGR ended with 318 of overflow on 385 nets, but the
detailed router met 138,360 violations at 20% of its first pass and 209,935
at 30%, where the partition had 3,459 at 90%. Its guide counts showed why::

  [INFO DRT-0036] M7 guide region query size = 11684.
  [INFO DRT-0036] M8 guide region query size = 8130.
  [INFO DRT-0036] M9 guide region query size = 4726.
  [INFO DRT-0036] Pad guide region query size = 2224.

CUGR had routed on M8, M9 and the pad layer, over the power mesh. The
partition's guides have none above M6, because its own stages set the
routing layers in the database; the top's own stages never did, and the
stock flow sets them in its floorplan stage, which the top does not use.

``shaper_route_2`` ran FastRoute with five rip-up rounds in place of CUGR.
After each five rounds with overflow left, it dropped the double-spacing
rule of one clock root net and started again (24 nets, 17 minutes), and it
ended without overflow, but on the same layers::

  M7             1313793         45055            3.43%             0 /  0 /  0
  M8             1842798        337401           18.31%             0 /  0 /  0
  M9             1839014          9984            0.54%             0 /  0 /  0
  Pad            2121501          1146            0.05%             0 /  0 /  0

So the layers, not the router, were at fault. The stage now reads the
platform's layer settings (M2 to M7 for signals, M4 to M7 for clocks, 0.25
adjustment) before global routing, and goes back to CUGR, which ends in a
minute. ``shaper_route_3`` runs with them.

``shaper_route_3``
------------------

With M2 to M7 set, CUGR ended with an overflow of 81,755, the figure of the
placement-stage checks, and the detailed router's first pass (14 threads,
33 minutes, 1,042,109 um of wire, nothing above M7) left 102,966
violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   5923      0   3388      0   1769      0   2537      0
  Metal Spacing       21    641      0   5381      0   1112      0   3423      0   3072      0    435
  Short                0   1535    242   5796    301   7727    557   5254    504   8646    930   4599
  eolKeepOut           0   3138      0   2701      0  10192      0   5196      0   6904      0   3282

Shorts and end-of-line keep-outs on M4 and M6, the horizontal layers of the
corridors, lead. The second pass was running when this record was written,
and its end, fill, GDS and the top's sign-off run are not part of it. The
overflow is the corridors' (review finding R10): 64 um of horizontal
corridor between the rows and the bands carries about 1,360 nets across a
far column (a count of the placed nets that span the column), and the
router piles them into the row channel beside the logic that gathers in the
spine's middle. The next trials, judged at global routing: wider bands, and
the far partitions' return and output logic pulled into the bands.

Picture of the tree database (``doc/images/txs_shaper_tree.png``): the top's
logic sits in the middle of the spine and spreads along the row channel,
while the bands hold almost nothing. The east-west wiring follows the logic.

Not run
-------

Detailed routing to the end, fill, extraction, GDS, the hand-off views of the
top, ``signoff run`` on the top, and the own checks that need the routed top:
flat timing, the port slack table by instance, insertion and skew across both
levels, the IR drop sum and the scan shift through the routed top. The top's
scan chains were flushed on the placed database (52 chains, 16,013 flops).
