Partition routed to GDS
=======================

These runs took the placed partition (``3_4_detail_place.odb``) through the
stock flow's clock tree, global and detailed routing, fill and GDS, wrote its
views one corner a session, and ran ``signoff run`` on it whole. The tap
macros have a typical-only view with a 10% derate, and their power is the
1.0 mW a macro that the specification gives, so every slack through a macro,
the power and the drop are estimates.

Clock tree
----------

The first tree used the stock cluster size with BUFx4 to BUFx12 and gave a
mean register arrival of 251 ps at SS, counted from the port's BUFx4 driver.
Trial trees on the placed database, measured before repair::

  buffers           clusters      mean arrival SS   mean arrival FF
  BUFx4, x8, x12    20 in 50 um   251.1 ps          129.6 ps
  BUFx4, x8, x12    30 in 80 um   226.9 ps          118.1 ps
  BUFx12, x16f      30 in 60 um   216.4 ps          118.8 ps
  BUFx16f, x24      40 in 100 um  226.2 ps          125.9 ps

The gated stripe tap registers (four ICGs of 112 flops) arrive with the free
registers, 210 to 226 ps against 208 to 230 ps at SS, so the tree builder's
delay buffer on the free branch balances them. The macros' clock pins were
taken off the net before the tree and hung on the nearest ungated leaf after
it, 2 to 8 um from its driver.

The flow's constraints leave ``scan_en`` free so that hold repair sees the
shift paths. The first repair then chased a 1 ns setup path from ``scan_en``
to a clock gate's SE pin (-75 ps), which exists in neither mode, so the flow's
SDC cuts setup from ``scan_en`` with a written reason.

``preeq_route_1``
-----------------

======================== ==================================
item                     value
======================== ==================================
tree                     BUFx12 and BUFx16f, 30 sinks within 60 um
repair after the tree    setup -1.4 ps, hold +12.0 ps, 847 hold buffers
global route             0 overflow, 13.1% of the tracks
detailed route           0 violations, 95,316 um, 20 min
views                    latency pin to mean register 174.6 ps SS, 102.0 ps FF
======================== ==================================

``signoff run`` (20 min at -j 4) passed 25 checks and failed three::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 95.105 ps (at most 60), access_window[50]$_DFF_P_/CLK; 39 of 1403 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.1657 % (at most 0.8), 7.34 mV at u_tap_ram_0/u_macro (9.475, 48.48)
        fail drop/VSS: 1.1441 % (at most 0.8), 7.21 mV at u_tap_ram_2/u_macro (9.475, 65.376)
  ERROR record       runs/signoff.csv has no row for txs_preeq

Setup slack was +13.0 ps at SS and hold +2.7 ps at FF, the mean register
arrival 202 ps at SS and the skew 43 ps.

The slew misses are the leaves of 30 sinks spread over up to 16 by 26 um.
The drop sits at the macros: their M4 rails meet one M6 strap of each net,
through M5 straps 0.12 um wide every 2.16 um, and the logic dropped 1.6 mV at
most. The next run takes leaves of 16 sinks within 30 um and M5 straps of
0.312 um every 1.08 um over the macros.

``preeq_route_2``
-----------------

The grid change moved the cells, so the run started again from the grid
stage. Its figures, with ``preeq_route_1`` for comparison:

=============================== ============== ==============
figure                          route_1        route_2
=============================== ============== ==============
leaves                          30 in 60 um    16 in 30 um
macro M5 straps                 0.12 / 2.16 um 0.312 / 1.08 um
hold buffers after the tree     847            865
placed cells                    32,213         32,255
cell area                       3,712.7 um2    3,723.9 um2
wire length                     95,316 um      95,745 um
setup slack, func SS            +13.0 ps       +15.1 ps
hold slack, func FF             +2.7 ps        +4.4 ps
mean register arrival, SS       202.0 ps       199.8 ps
clock skew                      43.4 ps        30.3 ps
clock pin slew, TT              95.1 ps        56.9 ps
drop VDD / VSS                  1.17 / 1.14 %  0.48 / 0.51 %
power, workload at SS           26.08 mW       26.31 mW
router and deck violations      0              0
view latency, pin to mean, SS   174.6 ps       172.1 ps
view latency, pin to mean, FF   102.0 ps       101.3 ps
=============================== ============== ==============

``signoff run --record`` gave ``SIGNOFF PASS txs_preeq: 27 passed``; the
checks not applicable were frozen, antenna (no rules in the kit), rebuilt,
levels, goals, faults and record (first row written to runs/signoff.csv).
The deck ran on 36 of the die's 78 windows and counted 8,952 markers in 15
rules that stock blocks break too, which it does not judge. The mean arrival
of 199.8 ps counts the BUFx4 driver that the sign-off SDC puts on the clock
port; the views, written without it, give 172.1 ps.

Port slack alone
----------------

The port slack script's partition-alone column, read from the sign-off run's
final netlist and extracted parasitics of ``preeq_route_2`` in mode func,
gives the worst slack of each port group against the first budget. The
flat column and the table by instance wait for the routed top.

=========== ================== =================
corner      worst setup        worst hold
=========== ================== =================
SS          63.6 ps, eq_data   39.9 ps, win_data
FF          202.0 ps, eq_data  33.9 ps, win_data
=========== ================== =================

``scan_en`` has no constrained path in mode func, where it is held at 0.
