Takahe-TXS design plan
======================

Takahe-TXS is the transmit shaper of a 100G to 200G coherent DSP. It maps
FEC labels of 32 dual-polarization symbols per cycle to QPSK or 16QAM levels
slot by slot, scales each slot by its format's power ratio and
pre-equalizes every symbol with per-slot taps. It is built on ASAP7 at
1.0 GHz as one top level, ``txs_shaper``, around eight copies of one hardened
partition, ``txs_preeq`` (``u_preeq_0`` to ``u_preeq_7``). The ports,
registers and behaviour are given in the interface specification; this
document gives the structure, floorplan, clocking, power and the partition
boundary budget, with the sizes derived from them.

Targets
-------

================================ =============================================
item                             target
================================ =============================================
clock                            ``clk``, 1.0 GHz (``func``), 100 MHz (``shift``);
                                 uncertainty 30 ps setup, 8 ps hold
corners                          setup and hold at SS 0.63 V 100 C with 5% OCV;
                                 hold also at FF
input delay                      450 ps on ``enc_*``
output delay                     400 ps on ``fmt_req_*``, 550 ps on ``smp_*``
clock insertion                  at most 595 ps pin to every flop and macro
clock skew                       at most 100 ps across both levels
latency                          at most 12 cycles labels to samples, constant;
                                 at most 8 cycles partition output to scale
SLVT share                       at most 28% of cells
partition                        tall rectangle, 54% utilization at start,
                                 M1 to M6, pins on the long edge facing the top
top                              near-square, labels west, samples east,
                                 M1 to M7, channels at most 12 um, M8 and M9
                                 power
static IR drop                   at most 3% per rail, 1.0 mW per tap macro
scan                             six chains per partition, four in the top
================================ =============================================

Structure
---------

The top logic holds the configuration registers and the request sequencer,
decodes the link, maps labels to levels and builds the eight partitions'
windows. Each partition holds its own copy of the tap store in four
``fakeram7_64x28`` macros behind the wrapper ``txs_tap_ram`` (32 macros in
all) and four stripes, one for each of its symbol positions. A stripe has its
own tap register and the two polarizations' 2x2 I/Q filters, eight
multipliers each, so a partition has 64 tap multipliers.
The top captures the partitions' outputs, registers the sample word and
closes the power-ratio loop.

Pipeline
~~~~~~~~

======= ========= =============================================================
edge    level     work
======= ========= =============================================================
1       top       link input register (west strip; valid and type in the spine)
2       top       decode, match with the FIFO head, map by multiplexer
3       top       window launch with the symbol -1 history, tap command (spine)
4       partition input registers
5       partition macro access, window delay
6       partition stripe tap registers load the macro output, window delay
7       partition products and the first adder level
8       partition final sum, rounding, saturation, clip count, output registers
9       top       return capture (beside each partition's pins)
10      top       output register (east strip), clip sum
11      top       clip accumulators
12      top       trim
======= ========= =============================================================

The latency from link to samples is 10 cycles for every format; two cycles
of the 12-cycle limit are spare. Partition output (edge 8) to an updated
scale (edge 12) is 4 cycles against the limit of 8. With two direct taps at
offsets -1 and 0 no symbol of the next word is needed, so the plan's
look-ahead stage has no work and is left out.

Sizing
~~~~~~

The direct-filter tap count D sets the partition size and was fixed by the
first synthesis of the partition, whose recipe is the one that later met
timing at placement (ABC-mapped adders, hierarchical, RVT first).

===== ======================= ============================================
D     cells, first synthesis  note
===== ======================= ============================================
3     32,310                  the plan's starting point, 80 multipliers
2     26,582                  measured with D=3's tap registers and macros
                              still in place; about 26,300 without them
===== ======================= ============================================

D=4 adds a sixth product to every rail and can only be larger than D=3. D=2
comes nearest the planned 26,000 cells and is used. Its direct taps sit at
offsets -1 and 0, like the cross taps. A tap set is 14(2D+4) = 112 bits,
held in D+2 = 4 macros of 28 bits. Throughput does not depend on D.

At D=2 the partition synthesizes to 25,900 cells, 1,403 of them flops. The
top logic synthesizes to 21,183 cells with the same recipe, against the
14,000 planned: it holds about 5,700 flops (link and output registers of
256 and 1,024 bits, the window launch registers, the return capture and the
20-entry FIFO), and the ABC-mapped logic around them is about 40% larger
than a plain mapping (12,502 cells). The planned size of the top is
therefore about 21,000 cells and of the whole block about 228,000.

As placed, the partition core is 54.81 by 120.42 um and its outline 59.13 by
124.74 um, at 54.07% utilization at start. The top is 326.6 by 312.7 um.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is sized at 54% utilization from the synthesized cell
area, the scan flops' extra area (about 0.07 um2 a flop), the tap cells and
the four macros of 14.63 by 6.0 um; the outline adds the core margin. The
block is a tall rectangle whose east edge carries every signal pin and the
clock pin in R0.

The datapath is four horizontal stripes, one for each symbol position. The
window pins of position j (symbol 4k-1+j) feed stripes j-1 and j and sit
beside them, and each stripe's output pins sit beside it. The four macros
stand in a column against the west edge at mid-height, in MY so that their
pins on the macro's left edge face the datapath. The stripe tap registers
lie between the macro column and their stripes, so the 112-bit read data
crosses at most half the block height in the macro stage, which has slack,
and not in the product stage, which is the longest.

Top
~~~

The top is near-square, in two rows of four partitions. The top logic is a
vertical spine at the centre, 38 um wide, from the south edge to the north
edge. West of the spine stand a near column (``u_preeq_1`` upper,
``u_preeq_5`` lower) and a far column (``u_preeq_0``, ``u_preeq_4``) in R0;
east of it a near column (``u_preeq_2``, ``u_preeq_6``) and a far column
(``u_preeq_3``, ``u_preeq_7``) in MY, so every pin edge faces the spine. The
eight places are near or far, upper or lower, flipped or not.

Partitions route M1 to M6, so the top crosses them only on M7, which is
vertical. Every east-west wire of the top runs in the channel between the
rows or in two bands along the north and south edges.

=============== =============================================================
column crossed  bits crossing
=============== =============================================================
west far        258 link bits
west near       258 link bits and the far partitions' 600 port bits
east near       768 sample bits, the far partitions' 330 input bits and 22
                clip and scan bits
east far        1,026 sample bits
=============== =============================================================

At about 22 usable tracks a micrometre on M4 and M6 (60% of the raw tracks),
the 1,120 bits crossing the east near column need 51 um of corridor, and
1,168 with D=4. These planning figures are for D=3; D=2 narrows each window
by 24 bits, which leaves more spare tracks. The north and south bands are each 24 um beside the 12 um
channel between the rows, 60 um in all, which leaves 10% of the usable
tracks for clock branches and the reset tree. Strips of 14 um along the west
and east edges carry the link input registers and the output registers, with
the link and sample pins spread over the whole edge. The floorplan stage
places these pins itself. Each row's samples take the half of the east edge
beside it, in the order of the partition pins that drive them, with
``smp_valid`` and ``smp_frame`` at the middle, and the link pins follow bit
order over the whole west edge with the four control pins at the middle.
Left to the pin placer, the samples had gathered over 144 um of the edge and
the link pins over 48 um, beside the row channel (run ``shaper_route_5``).
The link's valid and type registers are the exception in the west strip:
they drive the slot FIFO's entries and the decoder's selects in the spine,
and from the strip those paths missed setup by 529 ps routed (run
``shaper_route_7``), so placement holds them at the spine's middle in the
row channel and their input wires cross to them within the link's budget.
Every wire that reaches
a strip arrives through a band or the row channel, 63 um of the strip's
height, and then runs along the strip to its register and pin, so the strip
is sized by those vertical wires: at 6 um the east strip's vertical tracks
were 91% used at global routing (run ``shaper_route_3``), at 14 um 59%
(``shaper_route_5``). Repair buffers on wires that cross a partition's
column stand in the corridors, not in the column channels, since the wire
can only cross there. Global placement is kept out of the row channel
beside the partitions by soft blockages, which repair and legalization
ignore: left free, it put the slot FIFO, the sequencer and the
configuration registers there (about 2,200 cells, run
``shaper_route_12``), whose local nets took the channel's tracks and sent
the link-to-decoder wires round through the bands. With the row channel
kept free it put part of the slot FIFO in the west column channel, so the
FIFO's cells outside the spine move into it after global placement, and
so do the inverters that the flop swap put behind the link's valid and type
registers, which would otherwise stay in the west strip's fence (run
``shaper_route_15``). The corridors take the repair buffers by chain, each
chain of buffers on one wire in the corridor that adds the least vertical
wire between the cells it joins, with the row channel filled to no more
than half of its own height's share, because it also carries the clock's
hub and head nets and the reset tree's.

The top's registers at the partitions' ports stand beside the pins that
they serve: each return capture register whose output reaches one register
through at most two gates, and each window launch register with the
inverter between it and its pin, are held there during global placement.
Left free, the far west partitions' capture registers stood 85 to 90 um
from their pins (run ``shaper_route_8``), on partition output wires that
the top does not buffer, up to 175 um long. The long wire is then the
top's own, from register to register, and repair buffers it. The clip
capture registers, whose outputs meet the clip sum's adders, stay free,
since held they left that sum 104.6 ps short at placement. ``clk`` and ``rst_n`` enter on the south edge at the
spine, and the scan ports on the north and south edges within the spine.
With partitions of 59.13 by 124.74 um, the top is 326.6 um wide (two 14 um
strips, four partitions, two 12 um channels and the spine with its margins)
and 312.7 um tall (two rows and 63 um of bands and channel).

Clocking
--------

One clock, ``clk``, enters on the south edge at the spine. The top trunk runs
up the spine on M7 as one shared path and branches in the channel and the
bands to the partitions' clock pins, so the unshared part of any path stays
near 200 ps.

=============================== ==============================================
segment                         plan at SS, nominal
=============================== ==============================================
``clk`` pin to partition pins   180 to 240 ps, within 10 ps of each other
partition pin to its registers  150 to 210 ps, skew 30 ps
``clk`` pin to top registers    the partitions' mean register arrival,
                                within 15 ps
insertion, both levels          450 ps, 473 ps with the 5% late derate
                                (limit 595 ps)
skew, both levels               55 ps, about 75 ps with 5% derates on the
                                unshared 200 ps (limit 100 ps)
=============================== ==============================================

The tree is built by script ahead of the tree builder. A trunk of BUFx16f
buffers climbs the spine to a hub in the row channel. Four column heads in
the row channel each drive the buffers of one column of partition clock
pins, one buffer within 3.5 um of each pin, so every partition branch has
the same stage count, and a trim of the branches' sizes matches the pin
arrivals. The top's registers hang on six taps by group (link registers,
output registers, the clock gates, and the rest by x into west, spine and
east), the tree builder works only below the taps, and delay buffers at
each tap's root bring its group's mean arrival to the partitions' register
mean. The link registers in the west strip may lead that mean by up to
49 ps (useful skew): their inputs have slack to spare, and their paths to
the decoder in the spine cross the row channel. Each group's arrival below its tap is taken from the placement
estimate plus that group's offset measured once on global routing's
parasitics, since routed, in run ``shaper_route_8``, the west strip's
registers arrived 135 ps after the spine's when the delay buffers had been
set on the placement estimate alone. A register that the builder leaves on
a net that also drives its buffers moves to the nearest leaf below that
net. Trunk and branch nets keep double spacing at minimum width (double
width broke the kit's width-multiple and bend rules in run
``shaper_route_8``).

After global routing, a clock net whose guides leave its pins' box by more
than 10 um gets new guides: the script's own nets a straight line through
their driver, three gcells wide, on M4 and M6 across or M5 and M7 up the
spine, and the tree builder's nets their pins' box. The global router had
sent the hub net round through the south band (552 um of wire for a span
of 175 um) where the row channel's crossing over the near west column was
full, which would have put the west groups 300 ps late.

Skew is judged at SS with the 5% derates, early and late, on the unshared
part of each path. The macros take their clock from their partition's
register tree, not from a separate macro tree. Clock gates are ICG cells
behind the wrapper ``txs_clock_gate``, with SE on ``scan_en``; each stripe's
tap register is gated, since it loads once a slot.

Modes
~~~~~

``func`` runs at 1.0 GHz with ``scan_en`` held at 0 by case analysis.
``shift`` runs at 100 MHz with ``scan_en`` free, so the enable is timed from
its pin to the SE pins of the scan flops and clock gates, and the switch
between shift and capture is timed at that clock. The timing views of both
levels are written with ``scan_en`` free, so they carry its arcs. Full scan
uses SDFH flops, which have only QN, so each flop passes its bit on inverted
and a chain of odd length inverts. They are swapped in by a database script
after synthesis because the flow's scan replacement fails on this kit. Every
register is reset synchronously, since no scan flop of the kit has an
asynchronous reset.

Power
-----

Partitions carry M1 and M2 rails and M5 and M6 straps, with M5 straps over
the macros; the M6 straps, the partition's supply pins, end at its core,
2.16 um inside the outline, and the partition's router keeps M5 and M6 out
of a 0.4 um band along the outline, which its abstract leaves open, so that
the top's vias beside a partition meet nothing of it. The macros' supply rails are M4, crossed
by M5 straps; each V4 pad on a rail is covered with M4 0.120 um tall, since
the macro has no layout in the GDS and the 0.096 um pad alone breaks the
deck's width-multiple rule (M4.W.3). The top adds M7 straps
that join the partitions' M6 to an M8 and M9 mesh, 1.8 um straps of each
net every ninth of the bump pitch (5.56 um), laid on a lattice mirrored
about the die's centre so that each bump stands on a strap of its own net, and joins its own rails
to the M7 straps by via stacks two cut columns wide: stacks as wide as the
straps took M3 to M6 tracks at every rail and raised global-route overflow
from 615 to 1,406 on a placed trial. The block is fed from a flip-chip bump array with each rail's bumps
50 um apart. Each bump is given to sign-off as the points of the M9 straps
under its 16 um pad, because that is where the current enters. The 3% drop
limit is shared as 0.8% in the partition and 2.2% in the top, since the two
drops add. Each tap macro is taken at 1.0 mW, so four macros alone give about
0.55 W/mm2 over a partition, and the block is planned at about 1.6 W/mm2.

Partition boundary budget
-------------------------

Every partition port is registered on both sides, so the partition needs
little of the cycle and the top's wire needs most of it. The budget counts
from the mean clock arrival at the registers of the level that is timed,
because a shift of the partition's mean moves every port path flat but not
at partition level.

First budget
~~~~~~~~~~~~

============================ ======== =========================================
item                         value    reason
============================ ======== =========================================
input delay, max             650 ps   the top launch register's clock-to-output
                                      and up to about 200 um of buffered wire
                                      to a far partition
input delay, min             50 ps    the top's shortest register-to-pin path,
                                      a launch register beside a near pin
output delay, max            650 ps   wire from the pin back to the spine's
                                      return capture register and its setup
output delay, min            0 ps     the top's capture register holds its
                                      own margin
partition clock latency      180 ps   pin to the mean of the registers, the
                                      plan's 150 to 210 ps; replaced by the
                                      routed partition's value within 10 ps
============================ ======== =========================================

The partition is left 1000 - 650 - 30 = 320 ps from an input pin to its
register and from its register to an output pin. The second budget is set
from the first flat run with extracted parasitics, port by port, from the
worst of the eight instances and at least 10 ps inside it. Under it, no port
path may be more than 25 ps worse flat than at partition level.

Second budget
~~~~~~~~~~~~~

Derived by ``make second-budget`` (scripts/timing/second_budget.py) from the
port slack tables of run shaper_route_9, the first top that routed without
detoured clock nets, with its designed tree and extracted parasitics at both
levels (setup at SS, hold at FF), and copied unchanged into
constraints/txs_budget_second.tcl; the first budget stays in
constraints/txs_budget.tcl. Run shaper_route_5's flat figures were not used:
its 38 detoured nets and its stock tree (552 ps clock slew at four partition
pins) set them, not the budget. For each port group the top's share in the
flat run is the first figure plus what the worst instance lost flat against
the partition alone; the second budget gives the top that share and 10 ps
more for setup, and 10 ps less for hold. The partition SDCs apply it group by
group after the first budget, and the sign-off configuration's port entries
follow it. Setup shares fall where the top's launch and capture registers
now stand beside the pins (eq_data 650 to 120.9 ps, win_data 650 to 298.0 ps)
and rise where the top's path runs farther than planned (scan_in, tap_addr);
hold shares fall below zero on the outputs whose capture registers stand
beside the pins on late clock branches (eq_data -68.7 ps: the partition now
holds its outputs 68.7 ps past its register mean).

=========== ====== ======== ======== =========== ======== ======== =========== ==========================
group       dir    max 1st  max 2nd  set by      flat     alone    min 1st     min 2nd / set by, flat, alone
=========== ====== ======== ======== =========== ======== ======== =========== ==========================
eq_clip     out       650.0    345.4 u_preeq_4      429.8    115.2         0.0 -22.2 u_preeq_6, 59.2, 71.4
eq_data     out       650.0    120.9 u_preeq_5      600.3     61.2         0.0 -68.7 u_preeq_4, -7.5, 51.2
rst_n       in        650.0    620.8 u_preeq_0      245.4    206.2        50.0 56.4 u_preeq_5, 57.5, 41.1
scan_in     in        650.0    795.0 u_preeq_0       49.8    184.8        50.0 1.3 u_preeq_5, 2.7, 41.4
scan_out    out       650.0    745.7 u_preeq_0       20.5    106.2         0.0 31.7 u_preeq_1, 100.1, 58.4
tap_addr    in        650.0    812.5 u_preeq_7       55.6    208.1        50.0 101.3 u_preeq_5, 100.1, 38.8
tap_read    in        650.0    506.0 u_preeq_3      335.1    181.1        50.0 138.4 u_preeq_5, 148.9, 50.5
tap_write   in        650.0    534.2 u_preeq_7      307.1    181.3        50.0 159.7 u_preeq_1, 171.5, 51.8
win_data    in        650.0    298.0 u_preeq_7      555.2    193.2        50.0 0.8 u_preeq_5, -4.5, 34.7
win_valid   in        650.0    505.9 u_preeq_4      326.2    172.1        50.0 70.2 u_preeq_6, 84.3, 54.1
=========== ====== ======== ======== =========== ======== ======== =========== ==========================

Figures in ps from the mean register clock arrival; flat and alone are the
setup slack (SS) or hold slack (FF) of the instance that set the figure, on
the first budget. In mode func the scan inputs have a setup figure of their
own, 755 ps. With ``scan_en`` at 0 the chains carry no data, and mode shift
times them at 10 ns, while 795 ps left no room for the hold buffers of a
chain's first flop (run preeq_route_7). The second budget was taken while no mode timed
``scan_en``, so it has no row for it. Mode shift, the only mode that times
it, gives it a setup figure of its own in the partition's shift SDC:
2,220.0 ps, the top's share at the worst instance of the flat run of
shaper_route_23 (u_preeq_1, 6,810.5 ps flat against 8,370.5 ps alone on the
first figure of 650 ps) with 10 ps of margin. Its hold figure stays at the
first budget's 50 ps, which every instance met flat with at least 245.9 ps
at FF. The routed partition's clock latency, pin to register mean
at SS, is 172.0 ps (planned 180); the top's tree balances to the latency
that each view records.
