Release run of commit 79eef4c
=============================

``make signoff`` ran on a clean clone of commit 79eef4c with an empty build
folder outside the checkout, on 15 cores with nothing else of the flow
running beside it. The thread counts are the Makefile's: 8 for the
partition's stages and the top's stock stages, 4 for the top's own stages,
and 12 for the top's detailed routing, repair rounds and closing passes. The
partition is run ``preeq_route_10`` and the top ``shaper_route_22``. The
lock was reachable from the clone, so both sign-off runs compared it.

Steps
-----

=================================== ============= ============= =========================================
step                                start (UTC)   end (UTC)     result
=================================== ============= ============= =========================================
partition layout and views          04:50         05:13         pass
partition sign-off, ``--record``    05:13         05:28         SIGNOFF PASS, 28 passed
top synthesis to global route       05:13         05:29         overflow 170 (CUGR)
top detailed routing                05:29         06:05         0 router markers
top fill and first final report     06:05         06:09         pass
partition ``--release``             06:09         06:22         SIGNOFF PASS, 29 passed
top repair round 1                  06:09         06:51         report equal to ``shaper_route_20``'s
top repair round 2                  06:51         07:21         report equal to ``shaper_route_20``'s
top repair round 3                  07:21         07:48         report equal to ``shaper_route_20``'s
top repair round 4                  07:48         08:12         report equal to ``shaper_route_20``'s
top closing pass 1                  08:12         08:36         report equal to ``shaper_route_21``'s
top closing pass 2                  08:36         09:00         report equal to ``shaper_route_21``'s
top clock trim, final report, GDS   09:00         09:06         report equal to ``shaper_route_21``'s
hand-off views                      09:06         09:08         pass
=================================== ============= ============= =========================================

Databases against earlier runs
------------------------------

The top's stages up to the first final report use the scripts of run
``shaper_route_16`` (commit e338aa3), and its databases were kept in the
build of ``shaper_route_20`` and ``shaper_route_21``.

======================= ==================================== ==============================
database                MD5 in this run                      earlier run
======================= ==================================== ==============================
``5_1_grt.odb``         2f3ec0e2ef7101bdb2005be022eb330e     equal (``shaper_route_16``)
``5_route.odb``         d8822cb23969f0c8a076555b7510dddc     equal (``shaper_route_16``)
``6_0_fill.odb``        d8822cb23969f0c8a076555b7510dddc     equal (``shaper_route_16``)
``6_0_fill.spef``       704183b486b6b54a55c020866074af0f     equal but for its ``*DATE`` line
``6_round_4.odb``       8dd8ee117e20a6441c03775b200f6421     equal (``6_rounds.odb`` of
                                                             ``shaper_route_18`` and ``_20``)
``6_round_4.spef``                                           equal but for its ``*DATE`` line
``6_final.odb``         b81828db5c97f3b9711361ba66183d92     equal (``shaper_route_21``)
``6_final.gds``                                              equal but for its dates
partition ``6_final``   f64746a0970641187006f6521a2d60c3     equal (``preeq_route_9``); GDS equal but
                                                             for its dates
======================= ==================================== ==============================

The GDS files were compared with the date fields of their library and
structure records cleared. The stages that each repair round and closing
pass now has of its own (commit 68cc9ae) thus give the databases of the
single stage that ran them before.

The partition's sign-off figures equal those of runs/signoff.csv as
``shaper_route_21`` left it (setup 0.020353 ns, hold 0.004504 ns, power
26.488 mW), so the file was not changed by that run.

Sign-off
--------

================================ ============= ============= ====================================
step                             start (UTC)   end (UTC)     result
================================ ============= ============= ====================================
top sign-off, ``--record``       09:06         09:33         SIGNOFF PASS, 29 passed
top ``--release``                09:06         09:33         SIGNOFF PASS, 30 passed
own checks                       09:33         09:55     every check passes
================================ ============= ============= ====================================

The ``--release`` runs were started by hand with ``make release-txs_preeq``
beside the repair rounds and ``make release-txs_shaper`` beside the top's
sign-off, once the build that each reads was finished. Both compared their
figures with runs/signoff.csv (record passed). The top's sign-off wrote the
same figures as ``shaper_route_21``, so runs/signoff.csv is unchanged::

  SIGNOFF PASS txs_preeq: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS txs_shaper: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  setup_slack_ns=0.007326 hold_slack_ns=0.018821 power_mw=242.96
  cell_area_um2=4798.9 synth_cells=21183

  make release-txs_preeq:  SIGNOFF PASS txs_preeq: 29 passed
  make release-txs_shaper: SIGNOFF PASS txs_shaper: 30 passed

At a release the partition's mutant draw runs ``txs_tb`` alone and caught 29
of 30 and 16 of 20 in control logic (one set aside). The survivors are listed
in tests/plan.rst, "Draws with the held runs".

Against ``shaper_route_21``
---------------------------

The databases are equal, so every figure is. The own checks read:

=============================== ============================================= =============
own check                       release run                                   ``_21``
=============================== ============================================= =============
``make slvt-share``             2.68% top, 6.73% whole design                 equal
``make channel-widths``         16 passed                                     equal
``make ir-sum``                 1.559% VDD, 1.661% VSS (limit 3%)             equal
``make flat-timing``            func SS setup +7.3 ps, hold +27.3 ps; func    equal
                                FF hold +4.5 ps; shift passes
``make port-slack``             passes at SS and FF; both tables equal to     equal
                                runs/port_slack_SS.rst and _FF.rst
``make clock-tree``             insertion 511.2 ps, skew 97.8 ps              equal
``make checks-sim``             scan shift through 52 chains, four-state run, power loop (4 cycles), with their bad cases                                     equal
=============================== ============================================= =============

Nothing differs from ``shaper_route_21`` but the dates in the SPEF and GDS
files. The run took 5 h 05 min (04:50 to 09:55) from an empty build folder, where the
README's former estimate was about 4 h 30 min.
