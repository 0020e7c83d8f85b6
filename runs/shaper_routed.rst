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

Where the overflow was
---------------------

The CUGR guides of ``shaper_route_3`` were counted gcell by gcell (0.57 um),
each layer against its tracks less the 25% adjustment, and summed over the
parts of the floorplan. The horizontal layers were not the problem (3,471 of
overflow in all, the row channel 74% used, the bands 19%); the vertical ones
were (45,429): the east strip 91% used with 31,300 of overflow, the east
column channel 79% with 4,779, the spine's middle 4,108 and the west strip
2,886. Two causes:

- The 6 um strips. Every sample wire reaches the east strip through the two
  bands or the row channel, 63 um of its 312 um, and must then run along the
  strip to its output register and pin; a 6 um strip has about 280 vertical
  tracks after the adjustment.
- Repair buffers in the column channels. ``repair_design`` buffers the long
  wires from the spine to the strip on the straight line between them, over
  the partitions, and the detailed placer moved each buffer to the nearest
  free site, the column channel: 686 of the east channel's cells were such
  ``BUFx12f`` wire buffers, and the wires ran up and down the channel to
  reach them (``ret_data`` 24,052 um and the ``u_out`` buffer nets 44,200 um
  of the channel's vertical guides).

A net's CUGR route also showed what the overflow costs: with the strip full,
CUGR sent some wires round the die. ``u_out/net9758`` (run
``shaper_route_5``) leaves its buffer in the north band, runs west to the
west strip, down it, east along the south band and up the east strip, about
1,000 um for a 160 um span; its sink then arrives 2.4 ns late (184 fF).

``shaper_route_4``
------------------

Strips of 14 um in place of 6 (die 326.592 by 312.660 um, 102,112 um2).
Global routing: overflow 63,460 (from 81,755), 1,141,063 um. The east
strip's vertical use fell to 54%, but the east column channel's rose to 86%:
the repair buffers were still there. Tree: top registers 525.0 ps against
the partitions' 526.1 ps at SS (gap 1.1 ps), 2,702 hold buffers, repair
after the tree +0.67 ps setup and +12.0 ps hold (placement parasitics).

``shaper_route_5``
------------------

As ``shaper_route_4``, and the detailed placement stage moves every buffer
or inverter that stands over a partition's column, outside the corridors and
not beside a partition pin, into a corridor at its own x: taken in order of
y, 41% to each band and 18% to the row channel, by their heights. The first
round moved 702, 313 and 702 buffers; the repair after legalization found
1,239 slew violations on the longer wires and added 1,668 buffers, of which
the second round moved 531, 238 and 531. 26,201 cells, 4,058 um2, 62.5% of
the core with the partitions.

======================================= ==================
figure                                  value
======================================= ==================
top registers against partitions, SS    525.0 against 526.1 ps
hold buffers after the tree             2,688
setup, hold after the tree (estimate)   +0.74 ps, +11.78 ps
CUGR overflow                           19,906
CUGR wire length                        1,028,192 um
nets whose guides exceed 600 um         38 (longest 1,114 um)
setup WNS on CUGR's routes (estimate)   -2,362 ps, TNS -86.2 ns
setup WNS on the guides (estimate)      +61.7 ps
======================================= ==================

By part of the floorplan, the vertical overflow fell to 11,193 and the
horizontal to 1,877; the east column channel's vertical use fell from 86% to
54% (overflow 74), the row channel's horizontal use from 75% to 61%. What is
left: the east strip's middle (59% mean, 7,712, with M3 over its tracks
while M5 and M7 keep room), the spine's middle (1,578) and the west strip at
the row channel (2,206).

The two setup figures differ because CUGR's own routes carry the detours of
the 38 long nets, and the guides read back do not. The detailed router
follows the guides, so the routed database decides.

Detailed routing, first attempt (8 threads, at most 24 passes): the first
pass took 37 minutes 50 seconds and left 20,017 violations (971,720 um of
wire, nothing above M7), against 102,966 in ``shaper_route_3``::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    931      0    302      0    203      0     10      0
  EOL                  0    100      0    181      0    196      0    175      0     28      0      1
  Metal Spacing        7    115      0   2978      0    393      0   1108      0   1997      0      1
  Recheck              3    909      0   1338      0    943      0    297      0    161      0     15
  Short                0    192     27   1243     57    789     54    369     50    532      0      0
  eolKeepOut           0   1305      0    463      0   1416      0    753      0    372      0      3

M3 spacing leads, where the strips' vertical wires crowd. The second pass
stood at 15,233 after 22 minutes (40%). At that pace the passes to
convergence would not have ended within the session, so the run was stopped
and started again on 14 threads with three passes.

Detailed routing, second attempt (14 threads, three passes, commit
d9eb6eb): 20,017, 2,816 and 238 violations after the passes, the third in
5 minutes 34 seconds, 970,686 um of wire. The third pass's pace shows that
further passes would have been short; the cap was set before it was known.
Of the 238, 128 are M6 shorts and 59 M3 spacing::

  Viol/Layer          M2     M3     V3     M4     M5     M6
  CutSpcTbl            0      0      1      0      0      0
  EOL                  0      1      0      0      0      0
  Metal Spacing        0     59      0      0      1      1
  Recheck             12     12      0      9      2      0
  Short                0      8      0      1      0    128
  eolKeepOut           0      0      0      3      0      0

Fill, extraction, the final report and the GDS merge with the partitions'
GDS followed. The flow's own drop analysis (bump-free, fed over all M9
straps) read 0.96% on VDD.

Sign-off run (``signoff run signoff/txs_shaper.toml -j 12 --record``):
SIGNOFF FAIL, 22 passed; failed routing, ir, drc, lvs, slack, clocks and
electrical, each now a row in signoff/pending. The lines::

  FAIL  slack   setup/func/SS: -2.1348 ns, u_return/ret_data[326]$_DFF_P_/QN to
                u_out/smp_data[326]$_SDFF_PN0_/D; 645 of 10670 endpoints miss
                hold/func/FF: -0.22126 ns, u_window/win_data[580]$_DFF_P_/QN to
                u_preeq_4/win_data[100]; 833 of 10669 endpoints miss
  FAIL  clocks  port_skew/func/SS/clk: 0.15181 ns (at most 0.05),
                u_link/link_data[196]$_DFF_P_/CLK at 0.6743, mean 0.5224
  FAIL  ir      drop/VDD: 3.1352 % (at most 2.2), 19.8 mV at wire11213 (322.434, 179.55)
                drop/VSS: 2.7863 % (at most 2.2), 17.6 mV at hold14677 (0.783, 139.32)
  FAIL  lvs     shorts: 3 shorts: VDD to VSS to eq_data[1016] to eq_data[156], ...
  FAIL  drc     rule/V6.S.1-2-3: 68648 of 'Min. spacing between V6 : 45nm'
                (on 212 of the die's 1056 windows)
  PASS  power   239.84 mW (macro power from the specification: estimate)

Diagnosis, read from the reports and the database:

- Setup: the failing paths run through the wires that CUGR sent round the
  die (``u_out/net9758`` and the like); the detailed router followed their
  guides. The same wires break the slew limit (1,800 pins at SS).
- Hold into the far partitions: the tree builder put the clock pins of
  ``u_preeq_0``/``_3`` and ``u_preeq_4``/``_7`` on one leaf buffer each in
  the spine, 90 um from either pin. That wire must go round the near
  partition, so the routed net carries 85.6 fF and the pin of ``u_preeq_4``
  sees 552 ps of slew and 184 ps of wire delay at FF; the partition's
  registers are clocked late and the top's launch is early. The same pins
  give the clock-tree check's 986.9 ps insertion and 532.2 ps skew.
- Port skew: the west strip's link registers are clocked 150 ps after the
  mean, at the end of long leaf branches.
- Drop: the 50 um bump grid still starts from the first M9 straps of the 6
  um floorplan; with the wider die the east strip is 40 um from a VDD bump.
- Deck: the top grid's M2-to-M7 via stacks have no ``-cut_pitch`` on V6.

Own checks on this run: flat timing fails (func SS setup -2,134.8 ps, hold
-280.5 ps; FF -1,477.5 and -269.0 ps); the port slack table by instance is
in runs/port_slack_first_SS.rst and _FF.rst (22 and 31 negative groups flat);
clock tree fails (986.9 ps, 532.2 ps); IR sum fails (VDD 3.614%, VSS
3.298%); scan shift passes through all 52 chains of the routed top (4,789
own flops and 8 x 1,403); SLVT share 5.91% whole; channel widths pass.

``shaper_route_6`` (trial)
--------------------------

Strips of 20 um (die 338.580 by 312.660 um), all else as ``shaper_route_5``,
judged at global routing: overflow 23,808 (against 19,906), 1,077,213 um,
15 nets over 600 um (longest 788 um), setup -1,082 ps on CUGR's routes. The
east strip's vertical overflow fell from 7,712 to 4,935, but the spine's rose
from 1,578 to 2,280 and the west column channel's from 50 to 415. Not
taken: 14 um stands.

Not run
-------

The hand-off views of the top (``make shaper-views``), a clean-up round of
the router on the routed database, and any timing ECO.
