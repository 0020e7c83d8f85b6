Takahe-TXS integration
======================

``txs_shaper`` is placed on the chip as one hard block of 326.592 by
312.660 um. It contains the top logic and eight placed copies of the
partition ``txs_preeq``, and it connects to the FEC encoder over the west
edge, to the interpolator over the east edge, and to the chip's clock, reset
and scan over the south and north edges. The link input registers and the
sample output registers stand in 14 um strips along the west and east edges,
beside their pins. The supply enters from flip-chip bumps on the block's M9
straps. Ports, registers and behaviour are given in the Takahe-TXS
interface, and the structure in the Takahe-TXS design plan.

This is release 1.0, commit 79eef4c. Both levels pass sign-off in its
release run (SIGNOFF PASS; partition run ``preeq_route_10``, top run
``shaper_route_22``), and the figures below are that run's unless another
run is named.

Outline
-------

The die is 326.592 by 312.660 um (102,112 um2, run ``shaper_route_5``) with
its origin at the lower left corner. The core is the die less 0.54 um on each
side. The top's signals route on M2 to M7, and M8 and M9 carry the supply
mesh only.

================= ======================= ========================
region            extent (um)             width (um)
================= ======================= ========================
west strip        x 0 to 14.040           14.040
east strip        x 312.552 to 326.592    14.040
spine             x 144.288 to 182.304    38.016
column channels   between the partitions  11.988
row channel       y 150.660 to 162.000    11.340
south band        y 0 to 25.920           25.920
north band        y 286.740 to 312.660    25.920
================= ======================= ========================

Each partition is 59.130 by 124.740 um (7,375.9 um2, run ``preeq_route_2``).
Its signal pins and clock pin lie on its east edge on M4, and its supply pins
are M6 straps across its width. The partitions in the east columns are
mirrored, so every pin edge faces the spine.

============= ============ ===================== =======================
instance      orientation  lower left (um)       place
============= ============ ===================== =======================
``u_preeq_0`` R0           (14.040, 162.000)     upper row, far west
``u_preeq_1`` R0           (85.158, 162.000)     upper row, near west
``u_preeq_2`` MY           (182.304, 162.000)    upper row, near east
``u_preeq_3`` MY           (253.422, 162.000)    upper row, far east
``u_preeq_4`` R0           (14.040, 25.920)      lower row, far west
``u_preeq_5`` R0           (85.158, 25.920)      lower row, near west
``u_preeq_6`` MY           (182.304, 25.920)     lower row, near east
``u_preeq_7`` MY           (253.422, 25.920)     lower row, far east
============= ============ ===================== =======================

Pins
----

The floorplan stage places the pins, and the positions below are those of
the current floorplan. Once the routed top has its hand-off views, its LEF is
the reference.

====== ===================================== ====== ================ ============= ===============
edge   ports                                 count  span (um)        layers        spacing (um)
====== ===================================== ====== ================ ============= ===============
west   ``enc_valid``, ``enc_type``,          260    y 1.0 to 311.7   M4, M6        about 1.19
       ``enc_data``, ``fmt_req_valid``,
       ``fmt_req_format``
east   ``smp_valid``, ``smp_frame``,         1,026  y 1.0 to 311.7   M4, M6        about 0.30
       ``smp_data``
south  ``clk``, ``rst_n``, ``scan_en``,      59     x 147.4 to 179.2 M5, M7        at least 0.24
       scan ports of chains 0 to 3 and
       28 to 51
north  scan ports of chains 4 to 27          48     x 147.4 to 179.2 M5, M7        at least 0.24
====== ===================================== ====== ================ ============= ===============

On the west and east edges the pins alternate between M4 and M6, starting
with M4 at the south end. Each is 0.24 um deep from the die edge and as wide
as its layer's wire (0.024 um on M4, 0.032 um on M6). Pins on the south and
north edges are 0.024 by 0.084 um on M5 and 0.032 by 0.069 um on M7.

West edge
~~~~~~~~~

From the south, the pins run from ``enc_data[0]`` to ``enc_data[127]``. The
control pins ``enc_valid``, ``enc_type``, ``fmt_req_valid`` and
``fmt_req_format`` follow in that order at mid-height (y 154.5 to 158.1 um),
and ``enc_data[128]`` to ``enc_data[255]`` fill the north half.

East edge
~~~~~~~~~

Each row of partitions has its samples on the half of the east edge beside
it, in the order of the partition pins they come from. Partition k drives
``smp_data[128k+127:128k]`` from its ``eq_data[127:0]``, whose pins rise with
the bit index. For each bit b from 0 to 127, the four partitions of a row
give four neighbouring pins, from the west column to the east column. The
lower half holds ``u_preeq_4`` to ``u_preeq_7``, ``smp_valid`` and
``smp_frame`` stand just above the middle, and the upper half holds
``u_preeq_0`` to ``u_preeq_3``.

=============== ===========================================================
pins from south ports
=============== ===========================================================
1 to 4          ``smp_data[512]``, ``[640]``, ``[768]``, ``[896]``
5 to 8          ``smp_data[513]``, ``[641]``, ``[769]``, ``[897]``
509 to 512      ``smp_data[639]``, ``[767]``, ``[895]``, ``[1023]``
513, 514        ``smp_valid`` (y 156.5 um), ``smp_frame`` (y 156.8 um)
515 to 518      ``smp_data[0]``, ``[128]``, ``[256]``, ``[384]``
1,023 to 1,026  ``smp_data[127]``, ``[255]``, ``[383]``, ``[511]``
=============== ===========================================================

South and north edges
~~~~~~~~~~~~~~~~~~~~~

``clk`` (x 161.340 um) and ``rst_n`` (x 163.260 um) are on M5 within 2 um of
the spine's middle at x 163.296 um. The scan ports stay within the spine on
the edge nearest the partitions that their chains serve. The order within a
group below is the pin placer's.

====== ================ ====== ==================================================
edge   x (um)           layer  ports
====== ================ ====== ==================================================
south  147.4 to 153.2   M5     chains 28 to 39 (``u_preeq_4``, ``u_preeq_5``),
                               ``scan_en`` at 153.18
south  153.4 to 154.1   M5     ``scan_in[3:0]``
south  162.8 to 163.7   M5     ``scan_out[3:0]``, beside ``rst_n``
south  173.3 to 179.2   M7     chains 40 to 51 (``u_preeq_6``, ``u_preeq_7``)
north  147.4 to 152.9   M5     chains 4 to 15 (``u_preeq_0``, ``u_preeq_1``)
north  173.3 to 179.2   M7     chains 16 to 27 (``u_preeq_2``, ``u_preeq_3``)
====== ================ ====== ==================================================

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in mode ``func`` and at
100 MHz in mode ``shift``, and it is assumed driven by a
``BUFx4_ASAP7_75t_R``. The trunk runs up the spine from the pin and branches
to the partitions' clock pins and the top's registers, which are balanced to
the partitions' mean register arrival.

==================================== ==========================================
segment at SS                        plan
==================================== ==========================================
``clk`` pin to partition clock pins  180 to 240 ps, within 10 ps of each other
partition clock pin to mean register 150 to 210 ps, skew 30 ps
``clk`` pin to top registers         the partitions' mean register arrival,
                                     within 15 ps
insertion, both levels               450 ps, 473 ps with the 5% late derate
skew, both levels                    55 ps, about 75 ps with 5% derates
==================================== ==========================================

The routed partition measures 170.6 ps at SS, 125.2 ps at TT and 99.8 ps at
FF from its clock pin to its mean register. The latest register or macro
clock pin of both levels is reached 511.2 ps after the ``clk`` port at SS
with derates (``make clock-tree``), and the skew across both levels is 97.8
ps against the limit of 100 ps. The views carry the routed latency in their
port arcs. The link registers in the west strip are clocked about 10 ps
ahead of the partitions' register mean on purpose (useful skew), which the
input budget of the link ports allows.

Port budgets
------------

An input delay is the time that the sender takes from its clock edge to the
pin. An output delay is the time that the receiver needs from the pin to its
capture register, setup included. Both count from the mean arrival of ``clk``
at the block's registers, so the encoder and the interpolator are assumed to
be clocked at that arrival. The budgets apply in both modes, except that
``scan_en`` is held at 0 in mode ``func`` and timed only in mode ``shift``.

============================================ ====== ======== ======== =====================
ports                                        dir    max      min      block keeps
============================================ ====== ======== ======== =====================
``enc_valid``, ``enc_type``, ``enc_data``    in     450 ps   0 ps     520 ps pin to register
``fmt_req_valid``, ``fmt_req_format``        out    400 ps   0 ps     570 ps register to pin
``smp_valid``, ``smp_frame``, ``smp_data``   out    550 ps   0 ps     420 ps register to pin
``scan_en``                                  in     450 ps   0 ps     9,520 ps pin to register,
                                                                      in ``shift`` only
``scan_in``                                  in     450 ps   0 ps     520 ps pin to register
``scan_out``                                 out    550 ps   0 ps     420 ps register to pin
============================================ ====== ======== ======== =====================

The block's share is the 1,000 ps cycle less the budget and the 30 ps of
setup uncertainty, and for ``scan_en`` the 10,000 ps cycle of mode
``shift``. ``scan_en`` is timed from its pin to the SE pins of every scan
flop and clock gate, setup and hold, so a scan test can switch between shift
and capture at the shift clock. A capture at 1.0 GHz right after the switch
is not timed. Signed off in this mode (run ``shaper_route_23``), the top
reaches the partitions' ``scan_en`` pins with at least 6,882.1 ps of setup
at SS and 237.0 ps of hold at FF, and its own scan flops with 30.1 ps of
hold at FF (the hold figures from an OpenROAD session on the final database
and SPEF, beside sign-off's pass). Inside the top, ``scan_en`` runs through
one buffered net and reaches the partitions up to 2.6 ns after the edge at
SS, so the partition's shift SDC budgets its ``scan_en`` at 2,220 ps, and
the partition meets that with 6,800.4 ps of setup at SS and 48.3 ps of hold
at FF (run ``preeq_route_11``). Hold is
checked with 8 ps of uncertainty. The minimum delays are 0 ps, so the block
meets hold with data that changes at the clock edge, and a receiver with a
hold requirement must cover it on its own side. Setup is checked at SS and
hold at SS and FF, with 5% early and late derates on cells and nets.

``rst_n`` is asynchronous at the pin. Its wire to the first synchronizer
stage is bounded at 500 ps, counted from the clock edge at the pin, and it
has no hold check.

Drive and load
--------------

The block is timed with these drivers and loads at its ports, and its timing
holds only for drivers at least as strong and loads no larger.

=============== ================================
port            assumed
=============== ================================
``clk``         driven by ``BUFx4_ASAP7_75t_R``
other inputs    driven by ``BUFx2_ASAP7_75t_R``
every output    4.0 fF of load
=============== ================================

The Liberty views leave the port drivers out, because the timing model would
otherwise put the driver's delay into every arc. Chip timing supplies its
own drivers.

Supply
------

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``. Below them
the top has M8 straps, M7 strap pairs every 5.4 um that join the M8 mesh to
the partitions' M6 straps, and M1 and M2 rails. The M8 and M9 straps are
1.8 um wide, with a strap of each net every 5.56 um (a ninth of the bump
pitch) and the two nets alternating 2.78 um apart, on a lattice mirrored
about the die's centre with ``VDD`` and ``VSS`` swapped, so each rail has M9
straps over M8 straps of its own net across the whole die, strips included.

The block assumes flip-chip bumps of 16 um with each rail's bumps 50 um apart
in x and y, on a grid centred on the die. Both rails use seven columns 50 um
apart centred at x 163.3 um. ``VDD`` rows are 50 um apart through y 143.8 um
and ``VSS`` rows 50 um apart through y 168.8 um, 12.5 um below and above the
die's centre. Each bump's current enters the M9 strap of its own net nearest the bump's
column, 1.39 um from it. Sign-off takes each bump as three points of that
strap, 6 um apart, under the pad.

The static drop limit is 3% of the supply per rail (18.9 mV at SS, 0.63 V),
shared between the levels because their drops add.

================ ====== ===================================== ==============================
level            limit  VDD, VSS                              run
================ ====== ===================================== ==============================
partition        0.8%   0.436%, 0.454%                        ``preeq_route_9``
top              2.2%   1.1225%, 1.2075%                      ``shaper_route_22``
both added       3%     1.559%, 1.661% (``make ir-sum``)      ``shaper_route_22``
================ ====== ===================================== ==============================

Every drop figure is an estimate, because each tap macro is taken at the
specification's 1.0 mW. The top's worst drops lie at the outer partitions,
between bump columns.

The sign-off power of the whole block at SS is 243.0 mW under the
workload, with 26.49 mW in each partition. Both are estimates for the same
reason.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes a two-flop
synchronizer and a register tree, and every register is reset synchronously,
so ``clk`` must run during reset. Let R be the first edge at which ``rst_n``
is sampled 1 after being 0. The full behaviour is given in the Takahe-TXS
interface, section Reset.

==================================== ==========================================
edge                                 effect
==================================== ==========================================
fourth consecutive edge with         internal reset acts, outputs go to zero
``rst_n`` sampled 0
16 consecutive edges with ``rst_n``  every pipeline stage of both levels is
sampled 0                            cleared (minimum reset length)
R+3                                  top logic released, first link word
                                     accepted
R+4                                  partitions released
after 40 cycles of quiet link        first request on ``fmt_req_valid``
==================================== ==========================================

While the internal reset acts, link words are ignored, ``fmt_req_valid``,
``smp_valid`` and ``smp_frame`` are 0, and ``smp_data`` is zero. The tap
contents are kept through reset and are undefined after power-up until
written.

Scan
----

The block has full scan in 52 chains, chains 0 to 3 in the top logic and
chains 4+6k to 9+6k in partition k. ``scan_en`` at 1 shifts every chain in
mode ``shift`` at 100 MHz, and it must be 0 in mode ``func``. The clock gates
take ``scan_en``, so the gated registers shift as well. The scan flops have
an inverted output only, so a chain of odd length inverts its data from
``scan_in`` to ``scan_out``.

============= ============ ============ ========
chains        level        length       inverts
============= ============ ============ ========
0 to 2        top          1,198 each   no
3             top          1,195        yes
4+6k          partition k  233          yes
5+6k to 9+6k  partition k  234 each     no
============= ============ ============ ========

The chains hold 16,013 flops, 4,789 in the top and 1,403 in each partition.
Shift through all 52 chains was checked on the routed netlists of
``shaper_route_22`` (``make scan-shift-txs_shaper``, 16,013 flops, none
failed). The longest chain takes 1,198
shift cycles, 11.98 us at 100 MHz.

Hand-off views
--------------

The views come from the routed databases with their extracted parasitics and
built trees, one corner a session. The Liberty views serve both modes. They
are written with ``scan_en`` free, so they carry its setup and hold arcs,
which a chip in mode ``func`` removes again by holding ``scan_en`` at 0.

============================ ===================================================
make target                  builds
============================ ===================================================
``make preeq-views``         the partition's abstract LEF, its Liberty at SS, TT
                             and FF, and its pin-to-register clock latency at
                             each corner
``make shaper-views``        the top's abstract LEF and its Liberty at SS, TT
                             and FF, each read with the partition's Liberty of
                             the same corner
``make handoff-txs_preeq``   the partition's GDS, netlist, SPEF and SDC with its
                             views, in build/handoff/txs_preeq
``make handoff-txs_shaper``  the top's GDS with the partitions merged, netlist,
                             SPEF and SDC with its views, in
                             build/handoff/txs_shaper
``make handoff``             both of the above
============================ ===================================================

``make handoff`` writes these files:

========================= ==============================================================
folder                    files
========================= ==============================================================
build/handoff/txs_preeq   ``6_final.gds``, ``6_final.v``, ``6_final.spef``,
                          ``6_final.sdc``, ``txs_preeq.lef``, ``txs_preeq_SS.lib``,
                          ``txs_preeq_TT.lib``, ``txs_preeq_FF.lib``, the latency at
                          each corner (``txs_preeq_latency_SS.txt`` and so on), the
                          mode SDCs ``txs_preeq_func.sdc`` and ``txs_preeq_shift.sdc``,
                          and the budgets ``txs_budget.tcl`` and
                          ``txs_budget_second.tcl``
build/handoff/txs_shaper  ``6_final.gds`` with the partitions merged, ``6_final.v``,
                          ``6_final.spef``, ``6_final.sdc``, ``txs_shaper.lef``,
                          ``txs_shaper_SS.lib``, ``txs_shaper_TT.lib``,
                          ``txs_shaper_FF.lib``, the mode SDCs
                          ``txs_shaper_func.sdc`` and ``txs_shaper_shift.sdc``, and
                          ``txs_budget.tcl``
========================= ==============================================================

The views of release 1.0 were written by the ``make signoff`` of its
release run, before the views took ``scan_en`` free, so they have no arcs on
it. The partition's views of run ``preeq_route_11`` have them, and at SS
and FF differ in nothing else from views written the old way from the same
database; the top's views of run ``shaper_route_23`` have them too.

Estimates and pending figures
-----------------------------

The tap macro has a typical-only timing model, so its arcs take a 10% derate
early and late in place of the 5% of the other cells. Its power is the
specification's 1.0 mW a macro. The figures that rest on either are
estimates. They are the timing figures below and the drops and power under
Supply.

===================================== ===================================== ==================
figure                                value                                 run
===================================== ===================================== ==================
partition setup at SS, hold at FF     +20.4 ps, +4.5 ps                     ``preeq_route_9``
top setup at SS, hold at FF           +7.3 ps, +18.8 ps                     ``shaper_route_22``
flat setup at SS, hold at FF          +7.3 ps, +4.5 ps                      ``shaper_route_22``
insertion, skew across both levels    511.2 ps, 97.8 ps                     ``shaper_route_22``
port registers against their mean     20.3 ps (limit 50 ps)                 ``shaper_route_22``
===================================== ===================================== ==================

The margins are thin: 2.2 ps of skew across both levels, 7.3 ps of setup at
SS and 4.5 ps of flat hold at FF. The closure runs are recorded in
runs/shaper_closure.rst.
