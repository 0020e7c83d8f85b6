Top closure, first round
========================

These runs start from ``shaper_route_5`` (commit 4ea916c), whose sign-off
misses were dominated by four causes found in its records: sample and link
pins gathered near the row channel, the stock clock tree with the partition
pins on spine leaf buffers, a bump grid laid for the older die, and the
router's pin access beside the partitions' supply pins. Each was fixed at its
cause, the fixes were judged at placement or global routing, and one run,
``shaper_route_7``, took them all through detailed routing and sign-off.

Edge pins
---------

The floorplan read back from ``shaper_route_5`` showed that the pin placer
had put the 1,026 sample pins over 144 um of the east edge (y 97 to 241) and
the 260 link pins over 48 um of the west edge (y 120 to 168), in no order
against the partitions that drive them. Every sample wire then ran up or down
the east strip from the corridor that it came through, which is where the
strip's vertical overflow was.

The floorplan stage now places these pins itself. Each row's samples take the
half of the east edge beside it, ordered by the y of the partition pin that
each sample comes from (``eq_data`` bit ``i`` feeds ``smp_data`` bit ``i``),
with ``smp_valid`` and ``smp_frame`` at the middle. The link pins spread over
the whole west edge in bit order, the four control pins at the middle. Pins
alternate between M4 and M6, 0.30 um apart on the east edge and 1.20 um on
the west.

Judged by CUGR on the placed database, with every layer at the old 0.25
adjustment:

====================================== ==================== ============
figure                                 ``shaper_route_5``   edge pins
====================================== ==================== ============
CUGR overflow                          18,267               14,765
east strip vertical, mean use          57.6%                40.7%
nets whose guides exceed 600 um        45                   2
guide length                           938,801 um           875,982 um
====================================== ==================== ============

Layer adjustments
-----------------

Of the overflow left, counted gcell by gcell from the guides, M3 held most
(12,984 in the spine's middle, 8,316 in the east strip) while M5 and M7 kept
room (spine 40% and 19% of their tracks used), and M4 filled the row channel
while M6 did not. CUGR assigns layers by the capacity that it is given, so
fewer M2 and M3 tracks and more on M5 to M7 were tried on the same placed
database:

============================================== ============ ==============
adjustments M2, M3, M4, M5, M6, M7             overflow     wire length
============================================== ============ ==============
0.25 on every layer                            14,765       22,309,313
0.4, 0.6, 0.25, 0.25, 0.25, 0.25               18,136       24,523,727
0.5, 0.45, 0.3, 0.15, 0.2, 0.15                5,259        23,721,814
0.5, 0.45, 0.2, 0.15, 0.15, 0.15               3,639        23,058,900
0.5, 0.4, 0.2, 0.1, 0.15, 0.1                  2,738        22,902,225
0.6, 0.5, 0.25, 0.1, 0.15, 0.05                1,941        23,742,109
0.7, 0.55, 0.25, 0.05, 0.1, 0.0                1,163        24,169,052
0.6, 0.5, 0.2, 0.05, 0.1, 0.05                 1,344        23,269,814
============================================== ============ ==============

Wire length is as CUGR reports it, in its own units. The last row was
taken, since its overflow is close to the lowest with 4% less wire. Taking
M3 alone down (second row) made things worse. The settings are in
flow/txs_shaper/global_route.tcl, which the congestion check reads too.

Clock tree
----------

The tree is built by script (flow/txs_shaper/cts_setup.tcl and
clock_tree.tcl) before the tree builder runs. A trunk of BUFx16f buffers
climbs the spine from ``clk`` to a hub in the row channel; four column heads
in the row channel drive one buffer beside each partition clock pin (2.8 to
3.4 um away, driving that pin alone), so every partition branch has the same
stage count; a trim loop then steps the sizes of the earliest and latest
branches. Six tap nets take the top's registers by group (link registers,
output registers, the clock gates, and the rest split by x into west, spine
and east), and the tree builder runs only below the taps. After the tree,
delay buffers at each tap's root bring its group's mean within about 14 ps of
the partitions' register mean (pin arrival plus the view's 172.1 ps at SS).

Arrivals after the tree, ``shaper_route_7``, placement parasitics, ps:

==================== ====== ======== ======== ======== ======== ======== ========
branch               sinks  SS mean  SS min   SS max   SS gap   FF mean  FF gap
==================== ====== ======== ======== ======== ======== ======== ========
partition pins       8      241.6    239.2    243.3             135.9
partition registers         413.3    411.3    415.4             237.2
link registers       258    408.5    404.8    424.7    -4.8     231.9    -5.3
output registers     1,028  430.5    422.3    462.4    +17.2    249.1    +11.9
clock gates          205    424.2    418.7    428.0    +10.9    233.8    -3.4
spine                2,528  411.7    400.8    422.5    -1.5     231.8    -5.4
west                 343    402.8    397.9    410.9    -10.5    225.6    -11.6
east                 427    412.7    342.7    455.8    -0.6     244.8    +7.6
==================== ====== ======== ======== ======== ======== ======== ========

The stock tree of ``shaper_route_5`` had the partition pins from 232 to 552
ps of slew apart and 2,688 hold buffers; this one adds 960. The east group's
earliest register (342.7 ps) is ``u_return/ret_data[8]``, which the tree
builder hung alone on an upper-level net of the east tap; in the trial on the
older placement it read 66.3 ps of clock slew at TT (limit 60). It is not
fixed in this run. Picture: doc/images/txs_shaper_tree.png (trunk and
branches green, the builder's subtrees yellow).

Power grid and bumps
--------------------

The M8 and M9 straps are now 1.8 um wide, one of each net every 16.667 um (a
third of the bump pitch), mirrored about the die's centre, and the bump grid
is counted from the centre: seven columns, each rail's bumps 50 um apart both
ways, the outer columns over both strips. The M2-to-M7 via stacks take a cut
pitch of 0.078 um, as the M6-to-M7 connection already did. On a trial copy of
``shaper_route_5``'s routed database with the new grid, sign-off's ir check
alone read VDD 1.432% and VSS 1.757% (limit 2.2%), against 3.135% and
2.786%. A V6 check with the kit's deck on two clipped windows of the new grid
found no V6.S.1-2-3 marker where the old grid had 2,555; it is a trial aid,
and the sign-off DRC decides.

Keep-out beside the partitions
------------------------------

The 128 M6 shorts of ``shaper_route_5`` lay within 0.03 to 0.22 um inside a
partition's side edge, on the 0.032 um M6 pin rectangles where the
partition's supply straps end: the router had run M5 wires along the edge and
landed vias whose M6 shapes reached into them. The floorplan now keeps M6
clear in a 0.2 um band beside each side edge of every partition. The
partition's straps reach its edges only because they are drawn to the
boundary; ending them short of the pin edge is the fix inside the partition,
for its next build.

``shaper_route_7``
------------------

Commit 243a9cb's flow, from synthesis. Placement: 26,143 cells, 62.5% of the
core with the partitions; setup WNS -192.8 ps with ideal clocks on
``u_link/link_type`` to ``u_fifo`` entries, repaired after the tree. After
the tree (placement parasitics): setup +2.2 ps, hold +9.0 ps, 960 hold
buffers. CUGR after the tree: overflow 2,614 (``shaper_route_5``: 19,906),
longest guide 634 um (1,114 um).

Detailed routing, first attempt (12 threads, to the stock end of 64
passes)::

  pass          0       1      2      3      4      5      6
  violations    19,400  4,869  4,177  1,702  1,494  1,419  1,365

Pass 0 took 28 minutes 43 seconds, pass 6 3 minutes 25 seconds. After pass 6
the markers were::

  Viol/Layer          M2     M3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0     11      0     20      0     17      0
  EOL                  0      0     56      0      4      0     15      0      0
  Metal Spacing        1      5     60      0    103      0     43      0      0
  Rect Only            6      0     42      0    132      0      6      0      0
  Short                0      4     80      2     68      9    485      2     13
  eolKeepOut           1      0      9      0    126      0     39      0      6

The M6 shorts lie at the partitions' side edges, both the pin edges and the
back edges against the strips and channels: 150 with the supply pins, 196
with the new keep-out band and 144 with the partitions' obstructions (the
pass-5 report). At the pin edges the wires reach up to 0.19 um into the
partition, over the M4 pins, so the router reaches some pins from M6 through
the abstract's obstruction where the horizontal approach is taken; at the
back edges the band takes the outermost M5 vias' landing room in the crowded
strips. The band therefore did not remove the cause, which is the
partition's M6 straps drawn to its edges over its pin column; their fix is
in the partition's grid, for its next build. At about 60 fewer markers a
pass, the remaining 57 passes would have run some three hours, so the run
was stopped and the router capped at six passes, with the final stage's
repair and router round after it.

Detailed routing, second attempt (commit 084e0e7's flow, router capped at
six passes): from the same guides the passes repeated the first attempt's
figures exactly and ended at 1,365 violations after pass 6 (4 hours of CPU,
1 hour 22 minutes on 12 threads, 938,141 um of wire, nothing above M7). The
flow's own drop analysis after fill, fed over every M9 strap, read 0.74% on
VDD and 0.73% on VSS.

Repair on the routed database
-----------------------------

The repair round (flow/txs_shaper/eco.tcl) read the final report's SPEF for
both corners and found setup at -529.3 ps (TNS -139.8 ns) and hold at -12.7
ps, with 1,130 slew violations. ``repair_design`` resized 542 cells and
added 184 buffers; ``repair_timing`` brought setup to -155.1 ps (74
endpoints, the worst into ``u_fifo`` entries) and added 40 hold buffers.
1,312 cells were new or changed and 2,751 nets lost their wires; after
incremental global routing, the router's first pass met 14,464 violations on
them, and at that pace the round would not have ended within the session, so
it was stopped. The final stage therefore runs without it and the sign-off
run below reads the database as routed; the round stays a target of its own
(``make shaper-eco``) until it reroutes fewer nets, for example by keeping
resized cells' footprints and legalizing new buffers only into gaps beside
their nets.

Two traps were met on the way: ``read_spef -corner`` after
``extract_parasitics`` in the same session, and
``sta::max_slew_violation_count`` there, stopped OpenROAD with a
segmentation fault, so the round reads the final report's SPEF and counts
the limits with ``report_check_types``.

Sign-off run
------------

``signoff run signoff/txs_shaper.toml -j 14 --record`` on the database as
routed: SIGNOFF FAIL. Against ``shaper_route_5``:

========================================== ===================== =====================
figure                                     ``shaper_route_5``    ``shaper_route_7``
========================================== ===================== =====================
setup at SS, TT, FF                        -2,134.8, -1,689.9,   -529.3, -244.8,
                                           -1,477.5 ps           -98.4 ps
hold at SS, TT, FF                         -159.1, -200.6,       -4.8, -8.6, -12.7 ps
                                           -221.3 ps
output setup at SS                         -249.1 ps (scan_out)  -77.0 ps (5 smp_data)
port register skew                         151.8 ps (limit 50)   passes
clock pin slew at TT                       71.1 ps (limit 60)    119.8 ps
slew pins, capacitance pins at SS          1,800, 73             1,896, 117
LVS shorts                                 3                     2
insertion, skew (``make clock-tree``)      986.9, 532.2 ps       397.8, 138.8 ps
========================================== ===================== =====================

The worst setup paths run from the link registers in the west strip to
``u_decode`` and ``u_fifo`` in the spine; with the link pins spread over the
whole west edge, these wires are 290 um and more, where the pins gathered
beside the row channel before. The clock slew and the skew come from five
``u_return`` registers that the tree builder hung on upper nets of the east
tap (244.9 ps against 397.8 ps for the latest register).

SIGNOFF FAIL with 14 checks passed. DRC found 12 V6.S.1-2-3 markers, on
router vias in the east strip, where the grid's via stacks had 68,648, and
12 rules on router wires, none of them in a stock block. Nine checks failed
or could not run on a fault of the tree script, not of the layout: the 34
buffers that it makes (trunk, heads, branches, taps and delay buffers) were
never connected to VDD and VSS (grid: 68 supply pins on no net), and each
buffer's output net carried the buffer's own name, so the nets read no
parasitics (parasitics: 34 nets) and Yosys refused the netlist, so gatesim,
equiv, rtl, structure, crossings, power and ir could not run.

The script now runs ``global_connect`` at the end of the tree stage with
the buffers' dont_touch lifted around it (``global_connect`` passes over
dont_touch cells, which a first trial showed), and names each net with ``_out``; a trial of the tree stage on this
placement ended with no name shared by a cell and a net and every supply pin
connected. No routed run has it yet.

Second round
============

A new build machine started from an empty build folder, so both levels were
built again from commit 908adf3's flow. The round takes the causes that
``shaper_route_7``'s records left open into one top run, ``shaper_route_8``,
after trials on a placed copy of the top.

Partition, ``preeq_route_3``
----------------------------

The partition's M6 supply straps now stop at its core, 2.16 um inside the
outline, where they were drawn to the boundary over the pin column; the
router keeps M5 and M6 out of a 0.4 um band along the whole outline
(flow/txs_preeq/edge_band.tcl); and the abstract's cover obstruction on M5
and M6, which write_abstract_lef draws as one box out to the east edge's
pins, is cut back to the band's inner edge once the abstract script has
found no supply shape in the band (flow/abstract.tcl). The top may then land
vias on a partition's edge pins from M5 and leave via enclosures inside the
outline without a short.

From RTL to GDS in 57 minutes on 8 threads; detailed routing ended with no
violation. Its sign-off run (``signoff run signoff/txs_preeq.toml -j 4
--record``, 29 minutes): SIGNOFF PASS, 28 checks passed; setup +15.1 ps,
hold +4.3 ps, clock pin slew 56.9 ps at TT, skew 30.3 ps, drop 0.51%,
clock latency in the views 172.0 ps SS, 126.7 ps TT and 101.3 ps FF. The
mutant draw of this run left three control survivors (``in_rst_n`` stuck
at 1 twice and ``in_tap_read`` stuck at 1), 17 of 20 caught, above its bar.

Trials on the placed top
------------------------

On a copy of the top placed against the partition's placed views
(build/txs_shaper_trial2, not kept):

* The link's valid and type registers, left outside the west strip's fence,
  still stood beside their pins (x 1.7 and 11.6 um), since the fanout that
  they drive is one net to the placer. They are now held at the spine's
  middle in the row channel during global placement
  (flow/txs_shaper/global_place.tcl) and legalized with the rest.
* CUGR on the placed top with the layer adjustments of
  flow/txs_shaper/global_route.tcl: 1,406 of overflow with the grid's
  M2-to-M7 stacks as wide as their 0.544 um M7 straps, 615 with two cut
  columns and 481 with one. The stacks stand at every rail under every
  strap and take M3 to M6 tracks there. Two columns are kept, for the drop.
* The tree stage could not be judged on that copy: a placed partition's
  clock pin carries its whole unbuffered clock net, so the pins arrived at
  563 ps and hold repair ran out of buffers (RSZ-0060).

``shaper_route_8``
------------------

Commit 908adf3's flow from synthesis: the M6 keep-out band beside the
partitions is gone, the link's valid and type registers sit in the spine,
the stacks have two cut columns, a register that the tree builder leaves on
an upper net moves to the nearest leaf below it (one did:
``u_window/win_data[933]``), and the repair after the tree keeps a 20%
slew and capacitance margin.

After the tree (placement parasitics): setup -0.2 ps, hold +11.9 ps; the
partition pins from 238.8 to 242.8 ps at SS; 12 delay buffers at the taps.
CUGR after the tree: overflow 367 (``shaper_route_7``: 2,614), bottleneck on
M4 at the east column channel's mouth in the row channel; no guide over
600 um, longest 526 um (``eq_data`` nets), 32 over 400 um. Detailed routing
started from this global route, with the overflow not yet at zero.

Arrivals after the tree, placement parasitics, ps:

==================== ====== ======== ======== ======== ======== ======== ========
branch               sinks  SS mean  SS min   SS max   SS gap   FF mean  FF gap
==================== ====== ======== ======== ======== ======== ======== ========
partition pins       8      240.8    238.8    242.8             136.0
partition registers         412.7    410.8    414.8             237.3
link registers       256    427.5    424.8    438.3    +14.7    241.1    +3.8
output registers     1,027  427.5    418.2    460.0    +14.8    248.2    +10.9
clock gates          205    423.7    417.1    428.6    +10.9    233.7    -3.6
spine                2,546  411.5    403.1    425.8    -1.2     231.6    -5.7
west                 355    402.4    397.0    408.2    -10.4    225.4    -11.9
east                 400    402.1    376.3    433.4    -10.7    233.8    -3.5
==================== ====== ======== ======== ======== ======== ======== ========

Guide use by part of the floorplan (``make shaper-guide-usage``):

===================== ======= ======== ======== ======== ========
part                  gcells  h use    h over   v use    v over
===================== ======= ======== ======== ======== ========
west strip            13,725  6.6%     13       17.4%    7
east strip            13,725  19.4%    127      40.2%    3,154
south band            23,535  29.4%    29       8.6%     10
north band            24,058  26.5%    55       8.1%     0
row channel           10,460  61.2%    1,527    23.4%    325
spine                 29,346  28.2%    1,131    48.0%    839
west column channel   9,198   10.1%    110      38.4%    74
east column channel   9,198   7.8%     0        41.9%    4
===================== ======= ======== ======== ======== ========

(Counts are gcell-layer edges over their guide capacity, the script's own
measure, not CUGR's overflow.)

Detailed routing (12 threads, six passes, 58 minutes, 900,311 um of wire,
nothing above M7)::

  pass          0       1      2      3      4      5      6
  violations    10,731  1,284  593    263    226    210    198

(``shaper_route_7``: 19,400 to 1,365.) Of the 198, 135 are rect-only shapes
on the double-width clock trunk, hub, head and branch nets, 59 shorts where
top wires or via stacks meet a partition's cover obstruction (at the inner
edge of the M5/M6 band, 0.4 to 0.5 um inside a pin edge, or about 1.9 um
inside a back edge, where the M2 to M4 cover starts), and 7 spacing. The
M6 shorts with the partitions' supply straps are gone.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/txs_shaper.toml -j 14 --record`` on the database as
routed, 34 minutes: SIGNOFF FAIL with 14 checks passed. Ten checks that
``shaper_route_7`` failed or could not run now pass and failed only on
their stale pending rows (grid, parasitics, rtl, structure, crossings,
equiv, power, gatesim, ir, lvs); those rows are removed. LVS traced no
short. The ir check read 2.200% (13.86 mV), at its limit, with two cut
columns in the stacks.

========================================== ===================== =====================
figure                                     ``shaper_route_7``    ``shaper_route_8``
========================================== ===================== =====================
setup at SS, TT, FF                        -529.3, -244.8,       -364.9, -107.5,
                                           -98.4 ps              +7.8 ps
hold at SS, TT, FF                         -4.8, -8.6, -12.7 ps  -47.1, -45.0, -55.6 ps
output setup at SS                         -77.0 ps (5 pins)     -57.4 ps (13 pins)
port register skew at SS                   passes                81.8 ps (limit 50)
clock pin slew at TT                       119.8 ps              81.4 ps (4 pins)
slew pins, capacitance pins at SS          1,896, 117            1,626, 59
router markers (sign-off's count)          1,365                 201
judged DRC markers                         12 rules              153 in 8 rules
LVS shorts                                 2                     0
top drop (sign-off ir)                     not run               2.200%
insertion, skew (``make clock-tree``)      397.8, 138.8 ps       544.8, 158.9 ps
========================================== ===================== =====================

Causes read from the reports:

* Setup. The worst path, ``u_link/link_data[156]`` to
  ``u_decode/map_data[471]``, has a ``u_decode`` BUFx3 that drives 67.2 fF
  (350 ps of slew) into an INVx1 that then takes 572 ps, and 135 ps of skew:
  the west strip's registers sit behind three delay buffers set on
  placement parasitics and arrive at 511 ps, the spine's capture register
  at 376 ps. The valid and type registers, now in the spine, no longer
  lead (``shaper_route_7``: -529.3 ps from them).
* Slew and capacitance. 332 of the 1,112 partition output nets run
  unbuffered from the partition pin to a return capture register more than
  60 um away, up to 175 um (``u_preeq_0/eq_data[18]`` to
  ``u_return/ret_data[18]`` in the east column channel): placement left the
  capture registers near their loads in ``u_out`` and ``repair_design`` put
  no buffer on these nets, whose driver is the partition's view. Window
  launch drivers in the spine reach registers beside the far partitions
  (67.0 fF on ``u_window/_4242_``, 76 um). The estimate draws these wires
  straight over the partitions, where the top has no horizontal layer, so
  routed they are longer.
* Clock skew and port skew. ``u_return`` registers at 366.5 to 544.8 ps:
  they stand far from any tap, where their loads pulled them.
* Hold. Link inputs into the west strip's late registers (``enc_data`` at
  the mean arrival, registers 15 ps and more after it) and ``u_return``
  scan inputs at FF.
* DRC and rect-only markers: the double width of the trunk and branch
  nets' rule (widths at an even multiple of the minimum are barred, and
  their bends). The tree script now keeps double spacing at minimum width;
  this is not yet in a routed run.

Own checks on the sign-off run's netlists and parasitics:

* ``make clock-tree``: insertion 544.8 ps (limit 595), skew 158.9 ps (limit
  100), both at ``u_return`` registers; partitions 54.6 ps inside.
* ``make port-slack``: at SS three groups negative flat
  (``u_preeq_0/eq_data`` -29.2 ps, ``u_preeq_3/win_data`` -8.2 ps setup;
  ``u_preeq_6/eq_data`` -18.9 ps hold), at FF two (``u_preeq_6`` and
  ``u_preeq_7`` ``eq_data`` hold, -64.0 and -20.3 ps), against 22 and 31
  groups and -821.5 ps worst in ``shaper_route_5``. Tables:
  runs/port_slack_SS.rst and runs/port_slack_FF.rst.

Repair round on a copy of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make shaper-eco`` on a copy of ``shaper_route_8``'s routed database
(build/txs_shaper_eco, 12 threads), as a trial beside the sign-off run. It
read the final report's SPEF and found setup -364.9 ps (TNS -75.9 ns) and
hold -66.7 ps, the sign-off figures. ``repair_design`` resized 499 cells
and added 168 buffers on 769 nets (985 slew violations); ``repair_timing``
brought setup to -138.5 ps (100 endpoints, the worst into ``u_fifo``
entries, estimate) and hold to +5.0 ps with 1,520 hold buffers. 2,792 cells
were new or changed and 5,127 nets lost their wires. The router then
converged, unlike ``shaper_route_7``'s round::

  pass          0       1      2      3      4      5      6
  violations    10,545  418    270    125    112    110    108

(37 minutes in all.) The final report after it stopped: the extracted SPEF
of the port net ``clk`` had an empty connection section (``ODB-0395 cannot
order clk``, ``RCX-0114``), and OpenSTA refused the file (``STA-1670``). So
the round gives no extracted figure yet, and it stays out of the chain
until the port net keeps its wire through it.

Third round
===========

The round takes ``shaper_route_8``'s open causes into one top run,
``shaper_route_9``, from the placement stage on, with the partition of
``preeq_route_3`` unchanged, and puts the repair round on the routed
database into the chain.

Repair round on ``shaper_route_8``, again
-----------------------------------------

The round now routes the port net ``clk`` again with the nets of the
changed cells, and its rules are split into ``make shaper-fill`` (fill and
the first final report) and ``make shaper-final`` (the round and the final
report again). On a copy of ``shaper_route_8`` (build/txs_shaper_eco2, 8
threads) it read setup -364.9 ps and hold -66.7 ps, changed 2,792 cells,
routed 5,128 nets again and converged (10,547, 422, 272, 129, 116, 114 and
114 violations in seven passes, 50 minutes). The final report then ran to
its end. A sign-off run on that database (a configuration pointed at the
copy, ``-j 3``, not recorded) read:


========================================== ===================== =====================
figure                                     ``shaper_route_8``    after the round
========================================== ===================== =====================
setup at SS                                -364.9 ps (516        -133.7 ps (146
                                           endpoints)            endpoints)
hold at TT, FF                             -45.0, -55.6 ps       -10.2, -14.3 ps (1 and
                                                                 4 endpoints, link
                                                                 inputs)
slew pins at SS, capacitance drivers       1,626, 59             541, 0
port register skew at SS                   81.8 ps               68.4 ps
placement                                  legal                 130 overlaps
LVS                                        clean                 89 shorts, 2 opens
========================================== ===================== =====================

The round's timing works, and its database does not pass. The detailed
placement that legalized the new and resized cells around locked
neighbours left 130 overlaps where a cell had grown, and the router joined
their pins (89 shorts inside cells). The router also left three nets of the
clock's non-default rule open that the round had not touched
(``clk_trunk_0_out``, ``clk_head_east_strip_out``, and in the first trial
``clk``), and partial parasitics on three signal nets beside overlapping
cells. The round now runs a second detailed placement with every cell free
after the first (on the same copy: 2,246.6 um of displacement in the
first pass, 122.7 um and at most 1.9 um in the second, and
``check_placement`` passes), and takes the non-default rule off every net
before it routes.

``shaper_route_9``
------------------

Commit 154ee37's flow with the round's fixes of commit 8ef5e7a, from the
top's placement on (synthesis and floorplan unchanged):

* Port registers beside their pins. Global placement holds each return
  capture register whose output reaches one register through at most two
  gates (128 a partition, the ``eq_data`` bits) and each window launch
  register with its inverter (240 cells a partition) 1.5 and 3 um outside
  the partition pin that it serves. A first trial that held the clip
  capture registers too left the clip sum 104.6 ps short at placement, so
  those stay free. At global routing no guide is longer than 491 um and 4
  are longer than 400 um (``shaper_route_8``: 526 um and 32, all
  ``eq_data``).
* Corridor buffers. The row channel takes repair buffers at half its
  height's share (183 of 1,817, was 331).
* Clock offsets. After the tree, CUGR on the whole top measures each
  group's arrival below its tap against the placement estimate (SS, ps):
  east +12.6, east strip +5.7, clock gates +21.3, spine +10.1, west +125.3,
  west strip +13.4. The delay rounds add those offsets; 8 delay buffers.
* Straight clock guides. In the tree stage's measurement the hub net ran
  552 um through the south band, which put the west strip's head 307 ps
  after the hub (66 ps placed). The crossing of the row channel over the
  near west column carried 188 M4 and 141 M6 nets there against 224 and
  168 in ``shaper_route_8``, whose hub net zigzagged through it; the
  global router takes neither the non-default rule nor region adjustments
  into account, since the same route came out with the rule taken off, at
  double width, and with the row channel's M4 and M6 capacity cut. In the
  run's global route the hub net again left its pins' box, by 118.7 um,
  and flow/txs_shaper/clock_guides.tcl gave it a straight line on M4 and
  M6; none of the 405 other clock nets left its box by more than 10 um.

After the tree (placement parasitics): setup -10.4 ps, hold +12.0 ps; the
partition pins from 260.6 to 277.3 ps at SS (16.7 ps apart: at minimum
width the far columns' branch wires are slower, and the trim found no
step that narrowed them further). Global routing: overflow 246 (367).

Arrivals after the tree, placement parasitics, ps:

==================== ====== ======== ======== ======== ======== ======== ========
branch               sinks  SS mean  SS min   SS max   SS gap   FF mean  FF gap
==================== ====== ======== ======== ======== ======== ======== ========
partition pins       8      269.3    260.6    277.3             164.2
partition registers         441.3    433.1    449.3             265.5
link registers       257    441.7    436.8    471.9    +0.4     264.3    -1.2
output registers     1,026  468.0    456.6    509.0    +26.6    283.8    +18.3
clock gates          205    419.3    410.4    428.7    -22.0    238.9    -26.6
spine                2,076  422.3    414.6    443.2    -19.0    243.7    -21.8
west                 722    422.8    408.9    436.6    -18.5    266.1    +0.6
east                 503    440.8    428.1    461.2    -0.5     262.8    -2.6
==================== ====== ======== ======== ======== ======== ======== ========

(The gaps count without the offsets above. With them the clock gates and
the spine stand within 10 ps of the partitions' mean, the output registers
32 ps after it and the west group 107 ps after it: its tree ran longer at
global routing than placed without leaving its pins' boxes, and a late
group gets no delay buffer.)

Guide use by part of the floorplan (``make shaper-guide-usage``, from the
route guides as written before the clock guides were replaced):

===================== ======= ======== ======== ======== ========
part                  gcells  h use    h over   v use    v over
===================== ======= ======== ======== ======== ========
west strip            13,725  6.7%     31       20.1%    1
east strip            13,725  20.5%    97       41.5%    4,430
south band            23,535  29.2%    22       9.1%     5
north band            24,058  28.2%    118      8.7%     22
row channel           10,460  58.1%    1,362    21.3%    207
spine                 29,346  27.0%    1,240    49.2%    1,252
west column channel   9,198   8.3%     44       27.2%    6
east column channel   9,198   9.0%     4        39.7%    15
===================== ======= ======== ======== ======== ========

Detailed routing (12 threads, six passes, 69 minutes, 887,167 um of wire,
nothing above M7)::

  pass          0       1      2      3      4      5      6
  violations    9,631   766    281    60     7      7      7

(``shaper_route_8``: 10,731 to 198.) The 7 are shorts with a partition's
cover obstruction: six of one ``u_out`` net 1.9 um inside ``u_preeq_3``'s
back edge, on M2 to M6, and one of ``eq_clip[14]`` at ``u_preeq_6``'s pin
edge on M6. No marker lies on a clock net.

The first final report's parasitics read setup -380.1 ps (TNS -235.6 ns)
and hold -29.0 ps at the flow's corners. The repair round then resized 358
cells and added 247 buffers for slew and capacitance, brought setup to
+0.4 ps (estimate; 981 cells resized, 741 of them to a faster threshold
voltage) and hold to +5.0 ps with 243 hold buffers, and changed 1,640 cells
and 3,628 nets in all.

The router after the round::

  pass          0       1      2      3
  violations    13,234  328    83     0

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/txs_shaper.toml -j 14 --record``, 29 minutes:
SIGNOFF FAIL with 23 checks passed. Routing passed in full and failed only
on its stale pending row, now removed; placement, parasitics, LVS and the
rest that passed in ``shaper_route_8`` pass again. The ir check read
2.2008% on VDD at ``u_preeq_7`` against 2.2%, and has a pending row.

========================================== ===================== =====================
figure                                     ``shaper_route_8``    ``shaper_route_9``
========================================== ===================== =====================
setup at SS                                -364.9 ps (516        -49.9 ps (11
                                           endpoints)            endpoints)
hold at SS, TT, FF                         -47.1, -45.0, -55.6   -7.6, -8.5, -15.9 ps
                                           ps                    (6, 11, 51 endpoints)
slew pins at SS, capacitance drivers       1,626, 59             519, 0
port register skew at SS, TT               81.8, 82.5 ps         58.4, 50.9 ps
clock pin slew at TT                       81.4 ps (4 pins)      75.5 ps (5 pins)
router markers (sign-off's count)          201                   0
judged DRC markers                         153 in 8 rules        124 in M4.W.3
LVS                                        clean                 clean
top drop, VDD                              2.200%                2.2008%
insertion, skew (``make clock-tree``)      544.8, 158.9 ps       522.4, 134.2 ps
========================================== ===================== =====================

Causes read from the reports:

* Setup. The 11 endpoints are ``u_link`` to ``u_decode`` paths, the
  link's data registers in the west strip to the decoder's map registers
  in the spine.
* Slew. 90 of the pins are window launch registers' inputs: held beside
  the far partitions, those registers now take the long wire from the
  spine on their input side, and the round's ``repair_design`` could not
  buffer many such drivers on the routed database (``RSZ-0075
  makeBufferedNet failed``). The return side's wire buffers, ``u_out`` and
  ``u_decode`` pins make most of the rest.
* Clock skew and port skew. The output registers arrive about 30 ps after
  the partitions' register mean (``u_out/smp_valid`` at 522.4 ps), and the
  delay rounds only delay a group; the spine's window launch registers are
  the earliest (368.6 ps).
* DRC. M4.W.3 markers only, in two places (x 300 to 319, y 90 to 110 um
  and x 80 to 89, y 70 to 89 um); the nets under them are not yet read.
  The clock nets' width, bend and spacing markers are gone at minimum
  width.

The partition's sign-off was run again with the bench of commit 789921c
(``signoff run signoff/txs_preeq.toml -j 2 --record``, 52 minutes):
SIGNOFF PASS, 28 checks passed, with the figures of ``preeq_route_3``.

Own checks on the sign-off run's netlists and parasitics:

* ``make clock-tree``: insertion 522.4 ps (limit 595), skew 134.2 ps
  (limit 100), from ``u_out/smp_valid`` late to ``u_window/win_data[154]``
  early; partitions 54.6 ps inside.
* ``make flat-timing``: func SS setup -49.9 ps (TNS -313.2 ps) and hold
  -5.9 ps; FF hold -15.9 ps (TNS -263.7 ps) in both modes, FF setup met.
* ``make port-slack``: at SS every port group passes flat; at FF four miss
  hold (``u_preeq_4/eq_data`` -7.5 ps, ``u_preeq_5/win_data`` -4.5 ps,
  ``u_preeq_0/eq_data`` -2.6 ps, ``u_preeq_1/win_data`` -0.6 ps). With the
  port registers beside the pins, ``eq_data`` and ``win_data`` hold stand
  up to 58.7 ps worse flat than alone, past the 25 ps rule: the first
  budget's hold figures assumed wire between pin and register. A first
  attempt at this check ran beside ``make flat-timing`` in the same work
  folder, its sessions stopped on half-written SPEF copies, and its table
  step printed the previous run's figures; the rule now clears the tables
  first, and the figures above come from a run of its own.
* ``make ir-sum``: 2.680% on VDD and 2.679% on VSS (limit 3%), passes.
* ``make slvt-share``: 6.19% of the whole design (3.38% in the top).

Left for the next round: the second budget from this flat run (hold at the
partition outputs and inputs now that the registers sit at the pins), the
output registers' clock about 30 ps late, the window launch registers'
input slew, the M4.W.3 markers' nets and the top's last 0.0008 point of
drop.
