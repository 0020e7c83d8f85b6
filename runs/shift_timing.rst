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
this machine's pace) could not end within the session. The top is thus not
signed off with these constraints, and the own checks of both levels
together were not run on it.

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
======================= ==================================== ==============================

Results
-------

The partition's sign-off now times 7,593 endpoints, 1,407 more than with
``scan_en`` held in both modes (the partition has 1,403 scan flops, and its
clock gates take ``scan_en`` too). It counts one exception, where it counted two (the case
analysis of mode shift). Its slack figures are unchanged (setup +20.4 ps at
SS, hold +4.5 ps at FF).

=================================================== ============ ================
``scan_en`` in mode shift                           before       this run
=================================================== ============ ================
partition alone, setup at SS (``make port-slack``)  none         8,370.5 ps
partition alone, hold at FF                         none         48.3 ps
top, setup to the partitions' pins at SS            none         6,884.1 ps (est.)
top, hold to the partitions' pins at FF             none         235.4 ps (est.)
top, hold to its own scan flops at FF               none         30.5 ps (est.)
=================================================== ============ ================

The partition figures come from ``make port-slack``'s partition-alone
sessions on the sign-off outputs of ``preeq_route_11``. The top's are
estimates: OpenROAD with the new partition views and the shift SDC on the
database and SPEF of the fourth repair round of ``shaper_route_23`` (equal
to release 1.0's), before the closing passes and the clock trim. On that
database the worst hold of any path in mode shift at FF was 20.0 ps. Its worst
hold path from ``scan_en`` ends at the SE pin of the reset synchronizer's
second stage (``u_reset/u_sync/stage_1``). The top's own sign-off with the
shift SDC, ``make flat-timing`` and ``make port-slack`` across both levels,
are not run.

Before the fix, the new port slack rule fails on every partition instance
(bad cases ``port_slack_scan_held_flat`` and ``port_slack_scan_held_alone``
of ``make checks-timing-bad``, which passed on this build, as did ``make
checks-layout-bad``).
