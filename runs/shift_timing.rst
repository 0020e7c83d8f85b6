Mode shift times scan_en
========================

Until commit d15acb0 the func SDCs of both levels held ``scan_en`` at 0 and
the shift SDCs held it at 1, so no sign-off mode timed a path from it, at
either level, and neither did the flat timing and port slack checks. The port
slack tables read none for ``scan_en`` in every partition
(runs/port_slack_SS.rst). The integration notes nevertheless gave the port a
450 ps budget with 520 ps kept by the block.

The timing views had the same gap. OpenSTA's ``write_timing_model`` writes
no arcs for a pin held constant: on a small netlist of an ICG and an SDFH
with ``scan_en`` on both SE pins, the view written with case analysis 0 on
``scan_en`` had no arc on that pin and the one written without it had a
setup and a hold arc. The partition's views were written from its func SDC,
so the top read no check at the partitions' ``scan_en`` pins in any mode.

Fix
---

* The shift SDCs of both levels leave ``scan_en`` free, so mode shift times
  it at the 10 ns period from the pin to the SE pins of every scan flop and
  clock gate, setup and hold. Mode func still holds it at 0.
* ``flow/abstract.tcl`` takes the case analysis off ``scan_en`` before it
  writes a view, so the views of both levels carry its arcs.
* ``make port-slack`` also times mode shift (tables ``port_slack_shift_SS``
  and ``_FF``), and fails where ``scan_en`` shows none, flat or alone. Its
  bad cases ``port_slack_scan_held_flat`` and ``port_slack_scan_held_alone``
  hold ``scan_en`` at 1 as the shift SDCs did and fail for it.

The new views differ from the old only by the two arcs on ``scan_en``, at
SS and FF, and give the same clock latency (170.6 ps SS, 99.8 ps FF). The
flow's SDCs already left ``scan_en`` free with setup cut, so hold repair had
seen these paths inside each level. At the top, the new hold arc at the
partitions' ``scan_en`` pins (71.7 ps at FF) left 142.9 to 630.4 ps of slack
on the placed database with placement parasitics, far above the repair
rounds' 20 ps margin.

Runs
----

``make signoff`` ran on a clean clone of commit fd3501b with an empty build
folder, on a machine that ran the release run's stages about 1.4 times
slower. The partition is run ``preeq_route_11`` and the top
``shaper_route_23``. The partition's sign-off in that run could not reach
the lock from the clone (not applicable: lock), so it was run again in the
same build once the lock was reachable.

=================================== ============= ============= =========================================
step                                start (UTC)   end (UTC)     result
=================================== ============= ============= =========================================
partition layout                    19:35         20:04         ``6_final.odb`` equal to ``preeq_route_9``'s
partition views                     20:08         20:09         only the ``scan_en`` arcs differ
partition sign-off, ``--record``    20:10         20:30         SIGNOFF PASS, 27 passed (lock not reached)
partition sign-off again            20:31         20:56         SIGNOFF PASS, 28 passed, lock compared
top synthesis to global route       20:10         20:30         ``5_1_grt.odb`` equal to release 1.0's
top detailed routing, fill, report  20:30         21:16         ``6_0_fill.odb`` equal to release 1.0's
top repair round 1                  21:16         22:14         3,383 cells changed, 6,290 nets, as before
top repair round 2                  22:14         22:57         1,375 cells changed, 2,492 nets, as before
top repair round 3                  22:57         23:37         279 cells changed, 511 nets, as before
top repair round 4                  23:37         00:15         26 cells changed, 52 nets, as before
=================================== ============= ============= =========================================

Each round's first line (setup, TNS and hold before the round) and its
count of changed cells and routed nets equal those of release 1.0's run
(runs/shaper_closure.rst), and the fourth round's database equals release
1.0's. The run was stopped at 00:16 as the first closing pass began, since
the two passes, the clock trim and the top's sign-off (about 1 h 50 min at
this machine's pace) could not end within the session.

The next session went on in the same build folder with ``SIGNOFF_RESUME=1
make signoff``, first on commit c05a8d1 (documents only since fd3501b, so
no stage's inputs changed), then on commit 50a5097 for the steps that the
two mends below touched.

=================================== ============= ============= =========================================
step (resumed)                      start (UTC)   end (UTC)     result
=================================== ============= ============= =========================================
top closing passes, trim, GDS       00:36         01:58         ``6_final.odb`` equal to release 1.0's
hand-off views and files            01:58         02:00         pass
top sign-off, ``--record``          01:58         02:25         SIGNOFF FAIL, crossings (unlisted/shift)
own checks, c05a8d1                 02:25         03:14         all pass but ``make port-slack``
partition sign-off, 50a5097         03:15         03:39         SIGNOFF PASS, 28 passed
top sign-off, 50a5097               03:39         04:10         SIGNOFF PASS, 29 passed
``make port-slack``, 50a5097        04:10         04:23         pass, modes func and shift, SS and FF
``make checks-timing-bad``          04:23         04:28         pass
hand-off files again, 50a5097       04:28         04:28         pass (new shift SDC in the hand-off)
=================================== ============= ============= =========================================

The closing passes, the trim and the GDS took 82 minutes, and
``6_final.odb`` equals release 1.0's (b81828db...). The own checks that
passed on c05a8d1 (``slvt-share``, ``channel-widths``, ``ir-sum``,
``flat-timing``, ``clock-tree``, ``checks-sim``, ``checks-layout-bad``)
read no file that 50a5097 changed, and were kept.

Crossings in mode shift
-----------------------

The top's first sign-off failed one check::

    FAIL  crossings    4 of 5 items passed, 102 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_sync.stage_1 (clk).

The reset's entry named mode func alone. While the shift SDC held
``scan_en`` at 1, the first synchronizer stage took its scan input in mode
shift and the search found no path from ``rst_n``; with ``scan_en`` free,
the search takes it at 0 (the configuration's ``[[inserted]]`` hold) and
finds the same two-flop synchronizer as in mode func. Commit 4163355 lists
the entry for both modes. ``signoff run --only crossings`` on the same build
then passed, and so did the full sign-off of 50a5097.

Partition budget for scan_en in mode shift
------------------------------------------

``make port-slack`` on c05a8d1 passed mode func at SS and FF and mode shift
at FF, and failed mode shift at SS on every instance::

    FAIL u_preeq_1/scan_en: setup 1560.0 ps worse flat than alone (6810.5 ps flat, 8370.5 ps alone; limit 25 ps)
    FAIL u_preeq_4/scan_en: setup 388.8 ps worse flat than alone (7981.7 ps flat, 8370.5 ps alone; limit 25 ps)
    FAIL u_preeq_5/scan_en: setup 382.6 ps worse flat than alone (7987.9 ps flat, 8370.5 ps alone; limit 25 ps)

(five more rows, 481.2 to 1,310.9 ps). The second budget was derived while
no mode timed ``scan_en``, so the partition's shift SDC still gave it the
first budget's 650 ps. The top drives ``scan_en`` to the eight partitions
and its own scan flops through one buffered net (about 25 BUFx16f in a row
at SS), which reaches ``u_preeq_1``'s pin 2,641 ps after the clock edge.
Commit 50a5097 gives ``scan_en`` a budget of its own in the partition's
shift SDC: the top's share at the worst instance, 650 + 1,560.0 ps, with
10 ps of margin, 2,220.0 ps, as the second budget sets its groups. Hold
keeps 50 ps: flat, every instance had at least 245.9 ps at FF, against
48.3 ps alone. The flow and func SDCs and the layouts are unchanged.

Databases against release 1.0
-----------------------------

======================= ==================================== ==============================
database                MD5 in this run                      release run (``shaper_route_22``)
======================= ==================================== ==============================
partition ``6_final``   f64746a0970641187006f6521a2d60c3     equal
``5_1_grt.odb``         2f3ec0e2ef7101bdb2005be022eb330e     equal
``5_route.odb``         d8822cb23969f0c8a076555b7510dddc     equal
``6_0_fill.odb``        d8822cb23969f0c8a076555b7510dddc     equal
``6_round_4.odb``       8dd8ee117e20a6441c03775b200f6421     equal
``6_final.odb``         b81828db5c97f3b9711361ba66183d92     equal
======================= ==================================== ==============================

Results
-------

The partition's sign-off now times 7,593 endpoints, 1,407 more than with
``scan_en`` held in both modes (the partition has 1,403 scan flops, and its
clock gates take ``scan_en`` too). It counts one exception, where it counted
two (the case analysis of mode shift). The top's sign-off times 28,301
endpoints (23,500 in release 1.0's run) and counts five exceptions (six).
The slack figures of mode func are unchanged at both levels (partition
setup +20.4 ps at SS, hold +4.5 ps at FF; top +7.3 ps and +18.8 ps).

=================================================== ============ ================
``scan_en`` in mode shift                           before       this run
=================================================== ============ ================
partition alone, setup at SS (``make port-slack``)  none         6,800.5 ps
partition alone, hold at FF                         none         48.3 ps
top sign-off, setup to the partitions' pins at SS   none         6,882.1 ps
top, hold to the partitions' pins at FF             none         237.0 ps
top, hold to its own scan flops at FF               none         30.1 ps
flat, setup at the partitions' pins at SS           none         6,810.5 ps
flat, hold at the partitions' pins at FF            none         245.9 ps
=================================================== ============ ================

The partition figures come from ``make port-slack``'s partition-alone
sessions at 50a5097 (sign-off's own setup report reads 6,800.4 ps), with the
2,220 ps budget; with the first budget's 650 ps they were 8,370.5 ps. The
top's setup figure is sign-off's (its shift report at SS, path to
``u_preeq_1/scan_en``). Its hold figures come from an OpenROAD session with
the partitions' views and the shift SDC on the final database and SPEF,
since sign-off's hold report lists the worst paths of the mode only, none
from ``scan_en`` (worst hold in mode shift at FF 18.8 ps, as in mode func);
the worst hold path from ``scan_en`` ends at the SE pin of the reset
synchronizer's first stage (``u_reset/u_sync/stage_1``). The flat figures
are ``make port-slack``'s flat sessions (worst instance ``u_preeq_1`` for
setup and ``u_preeq_5`` for hold). ``make flat-timing`` in mode shift: setup
+447.8 ps at SS (``rst_n`` to ``u_reset/u_sync/stage_1``, timed at 10 ns),
hold +4.5 ps at FF (the same tap macro inputs as in mode func).

Before the fix, the new port slack rule fails on every partition instance
(bad cases ``port_slack_scan_held_flat`` and ``port_slack_scan_held_alone``
of ``make checks-timing-bad``, which passed at c05a8d1 and at 50a5097 on
this build, as did ``make checks-layout-bad`` at c05a8d1).
