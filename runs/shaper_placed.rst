Top placed at full size
=======================

These runs took the top, ``txs_shaper``, from synthesis to detailed placement
with all eight partitions as copies of one abstract. The abstract was written
from the placed partition (``3_4_detail_place.odb``, the D=2 netlist), one
corner a session, with the budget's planned 180 ps partition clock latency in
place of a tree. Clocks are ideal at both levels, so every slack below is an
estimate.

Floorplan as built
------------------

The partition LEF is 59.13 by 124.74 um, with its signal pins on M4. A
partition must sit on the site and row grid with its M4 pins on the top's
tracks, which gives a grid of 0.054 by 2.16 um. Strips, spine and bands were
rounded up to that grid and channels down.

==================== ====================================================
item                 value
==================== ====================================================
die                  310.608 x 312.660 um (97,115 um2), core margin 0.54 um
columns (lower left) x 6.048, 77.166 (R0), 174.312, 245.430 (MY)
rows (lower left)    y 25.920 (``u_preeq_4`` to ``_7``), 162.000 (``_0`` to ``_3``)
west and east strip  6.048 and 6.048 um
column channels      11.988 and 11.988 um
row channel          11.340 um
spine                38.016 um, x 136.296 to 174.312
bands                25.920 um north and south
keep-out             1.08 um of cut rows around each partition
M7 straps            VDD and VSS pairs every 5.448 um, one pair in each strip
scan ports           48 north, 57 south, by the row of the partition served
==================== ====================================================

Runs
----

``shaper_place_1`` ran ``repair_design`` only. Its worst path went from the
link register in the west strip to the slot FIFO in the spine, through a weak
register output driving 150 um of wire::

  Startpoint: u_link/link_type$_DFF_P_
  Endpoint: u_fifo/entries[0][7]$_DFFE_PP_
     2   13.9  221.3  167.1  347.1 ^ u_link/link_type$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     5   17.8  238.4  169.1  516.2 v u_link/_519_/Y (INVx1_ASAP7_75t_R)
                             -403.0   slack (VIOLATED)

``repair_timing -setup`` was added to the repair stage, as in the partition
flow, and closed it by 35 Vt swaps and 3 upsizes (``shaper_place_2``). Both
runs still had 4,800 slew violations of about 236 ns on ``scan_en``. The port
is held at 0 by case analysis, and neither ``buffer_ports`` nor
``repair_design`` touches a constant net. The repair stage now lifts the case
analysis for the electrical repair, which built a tree for the 4,789 scan
flops.

Detailed placement then left about 30 slew violations of 10 to 35 ps, on wire
buffers that ``repair_design`` had put on the straight line from the spine to
a far partition, over the near partition, and that legalization moved into a
channel (up to 48 um). A second ``repair_design`` after legalization, with a
20% slew and capacitance margin, and a second legalization cleared them
(``shaper_place_3``). Repair buffers that fall in a strip join its fence
before each legalization, since they belong to no group and would otherwise
be pushed out of the strip.

======================= ============ ============ ============ ============
figure                  place_1      place_2      place_3      unit
======================= ============ ============ ============ ============
top cells (no taps)     25,150       25,150       25,730
top cell area           3,751        3,751        3,847        um2
setup WNS, SS           -403.0       -31.2        -31.8        ps
setup TNS, SS           -56,597      -673         -672         ps
hold WNS, SS            13.1         13.1         13.3         ps
setup WNS, FF           175.4        175.4        175.4        ps
hold WNS, FF            1.8          1.8          1.9          ps
slew violations, SS     4,830        4,830        8
======================= ============ ============ ============ ============

Utilization is 65.5% of the core (cells, taps and partitions) and 11.2% of
the core outside the partitions. Taps and end caps are 4,098 cells.

Placed timing of ``shaper_place_3``::

  timing: SS setup WNS -31.8 ps TNS -671.7 ps, hold WNS 13.3 ps TNS 0.0 ps (estimate)
  timing: SS paths into the partitions, setup 217.8 ps, hold 414.5 ps
  timing: SS paths out of the partitions, setup 340.3 ps, hold 96.3 ps
  timing: FF setup WNS 175.4 ps TNS 0.0 ps, hold WNS 1.9 ps TNS 0.0 ps (estimate)
  timing: FF paths into the partitions, setup 300.2 ps, hold 195.0 ps
  timing: FF paths out of the partitions, setup 362.9 ps, hold 39.2 ps

All ten worst setup paths start at ``u_fifo/count[0]`` and pass through
``u_decode`` to ``u_fifo/entries``, about 960 ps of logic inside the spine.
The same path stood at +1.5 ps before legalization. The eight slew
violations left are the partitions' own ``scan_en`` pins, 1,700 fF each in the
view, because the partition's scan enable has no tree yet.

Congestion
----------

FastRoute, with M2 to M7 at an adjustment of 0.25, ended with a total
overflow of 147,715 after 5 rip-up rounds, 85% of it in gcells over the
partitions: pattern routes that cross a partition on blocked layers and had
not yet been moved. Its rounds then took 1 to 7 minutes each, and the run was
stopped after 20 of 50 rounds, 90 minutes in. The check now uses CUGR, which
ends in 43 s::

  Stage 3: Maze routing on sparsified graph.
  Nets with overflow: 12539.
  Total wire overflow:   72104

The routing usage of each 0.57 um gcell, sorted by part of the floorplan by
the gcell's centre:

================ ======= ========== ========== ========== ==============
part             gcells  mean usage 90th       max        over 100%
================ ======= ========== ========== ========== ==============
row channel      10,560  72.7%      92.6%      127.5%     362
column channels  20,586  41.3%      61.1%      121.0%     11
strips           8,768   35.3%      68.2%      105.2%     4
spine            29,346  31.8%      50.0%      94.6%      0
bands            47,520  21.1%      44.4%      94.0%      0
partitions       181,332 4.1%       9.5%       156.2%     41
================ ======= ========== ========== ========== ==============

The corridors were sized on the assumption that east-west traffic is shared
between the 12 um row channel and the two 24 um bands. As placed, the spine
logic gathers at mid-height and the router takes the row channel, which is
the shortest way to the far partitions and to the east strip. The channel,
11.34 um as built, is over capacity while the bands carry a fifth of theirs.
The 41 gcells over 100% that are counted with the partitions all lie within
3 um of a partition edge.

Not run
-------

No clock tree, hold repair, detailed routing, extraction or power analysis.
The shift mode was not timed. ``scan_out[3:0]`` were taken off their tie cell
and driven by the four chains of 1,195 to 1,198 flops, which no simulation has
flushed yet.
