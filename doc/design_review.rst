Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification or plan, and the test or run that
covers it, with its status at the commit that carries this file. R1 to R12
come from the first review of the plan; S1 to S3 from a second reading of
the plan, in which nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by, status
   * - R1
     - The shaper alone is reset in mid-traffic while the encoder still owes
       requests. Their words arrive after reset, are matched to new FIFO
       entries, and every later slot has the wrong format, taps and frame
       flag.
     - high
     - After reset no request is made until the link has been quiet for 40
       cycles; a data word that finds no request still lacking a word is
       dropped. The 32-cycle round trip is defined at the pins.
     - bench run ``reset``: reset in mid-traffic, encoder not reset, ``RUN``
       written in the first accepted cycle, minimum length from a random
       start; passes
   * - R2
     - 80 ps of skew was planned without derates. A register in
       ``u_preeq_0`` against one in the east strip has about 390 ps
       unshared, and 5% early and late adds about 39 ps: 119 ps against 100.
     - high
     - Skew is budgeted at SS with derates. The trunk stays shared until
       about 40 ps before the partition pins; nominal targets of 10 ps pin
       match, 30 ps partition skew, 15 ps for top registers.
     - own insertion and skew script on the assembled design
       (``make clock-tree``); fails on run ``shaper_route_5``: 986.9 ps
       insertion and 532.2 ps skew at SS with derates, at the far
       partitions' tap macros, whose partition clock pins hang on leaf
       buffers in the spine 90 um away (552 ps pin slew at FF). The tree
       is now built by script with a buffer beside each partition pin; in
       run ``shaper_route_7`` the pins arrive within 4.1 ps of each other
       and the register groups within 17.2 ps of the partitions' register
       mean at SS (placement parasitics). Routed, ``make clock-tree``
       reads 397.8 ps of insertion and 138.8 ps of skew, from u_return
       registers that the tree builder hung on upper nets of the east tap.
       Run ``shaper_route_8`` moves such registers to leaves (one moved)
       and reads 544.8 ps and 158.9 ps, between u_return registers that
       stand far from every tap, and 81.8 ps of port register skew (limit
       50). Run ``shaper_route_9`` holds the port registers beside the
       partition pins, balances the groups on global routing's offsets and
       gives a detoured clock net straight guides: 522.4 ps and 134.2 ps,
       from the output registers to the spine's window launch registers,
       and 58.4 ps of port register skew. Run ``shaper_route_10`` gives
       each half of the east strip a tree of its own: sign-off's port
       register skew and clock pin slew pass at every corner. Run
       ``shaper_route_11``: 491.6 ps and 147.2 ps, late at a tap macro of
       ``u_preeq_0`` against a ``u_window`` register. Run
       ``shaper_route_13`` (release candidate 3cb25bd): 528.7 ps and 132.8 ps, late at a tap macro of
       ``u_preeq_7`` against the link registers, which now lead the
       partitions' mean on purpose. Run ``shaper_route_15``: 129.4 ps
       after two repair rounds; the tree builder had joined registers of
       both rows of the west column into one leaf 200 um tall (clock pin
       slew 111 ps at TT), and the repair rounds' split of that leaf
       cleared the slew but left 149.6 ps of skew and 52.3 ps of port
       register skew (limit 50); a fifth round moved the register left
       alone to the leaf buffer's input, which cleared the port register
       skew but left 166.7 ps of clock pin slew on it and 188.0 ps of skew.
       Run ``shaper_route_18`` splits such leaves at the tree stage, each
       part fed from the nearest leaf buffer's input, and balances the
       tree on extracted parasitics in the repair rounds (partition pins
       by the size and threshold voltage of their tail and head buffers,
       register groups and leaves by delay buffers): 524.0 ps of insertion
       and 115.3 ps of skew (the top alone 91.2 ps), late at
       ``u_preeq_4``, whose pin the last round's routing moved, against
       the link registers' lead; clock pin slew and port register skew
       pass ("Eighth round"). Run ``shaper_route_21`` adds a closing round
       that sizes the link registers' delay buffer for a 10 ps lead and a
       trim of the partition pins by threshold voltage on the closing
       round's extraction: 511.2 ps of insertion and 97.8 ps of skew (the
       top alone 80.4 ps), late at a tap macro of ``u_preeq_0`` against
       the link registers (393.4 ps); clock pin slew 35.4 ps at TT, port
       register skew 20.3 ps at SS (runs/shaper_closure.rst, "Ninth
       round"). The release run of commit 79eef4c (``shaper_route_22``,
       runs/release_1.rst) built the same layout from an empty build folder
       and gives the same figures. Closed
   * - R3
     - With one source point a bump at 50 um and about 1.6 W/mm2, a case on
       this kit read 2.7% of drop, above the top's 2.2% share.
     - high
     - Each bump is given as the points of the M9 straps under its 16 um
       pad. The plan states the power density.
     - sign-off drop at both levels with those sources, and the own sum
       (``make ir-sum``). The partition drops 0.51% (run
       ``preeq_route_2``, limit 0.8%); the top drops 3.135% on VDD and
       2.786% on VSS against 2.2% (run ``shaper_route_5``), 3.614% added,
       because the bump grid, taken from the first M9 straps, leaves the
       east strip of the 326.6 um die 40 um from a VDD bump. The bump grid
       and M8/M9 mesh are now counted from the die's centre; a trial on
       ``shaper_route_5``'s routed database read 1.432% and 1.757%. The ir
       check could not read ``shaper_route_7``'s netlist (a clock buffer
       and its net shared a name). Run ``shaper_route_8``, with two cut
       columns in the M2-to-M7 stacks: the top drops 2.200% on VDD and
       2.167% on VSS, the partition 0.479% and 0.512% (run
       ``preeq_route_3``), 2.679% added (``make ir-sum``). Run
       ``shaper_route_9``, on the same grid: 2.2008% on VDD at
       ``u_preeq_7``, over the top's limit by 0.0008 point, 2.680% added.
       Run ``shaper_route_10``: 2.2098%. Run ``shaper_route_11``, with M8
       straps at a quarter of the bump pitch: 2.3568%, so the third is
       kept. Run ``shaper_route_13`` (release candidate 3cb25bd), with three straps of each
       net in each third of the bump pitch on M8 and M9: 1.1227% on VDD
       and 1.2054% on VSS, 1.559% and 1.659% added to the partition's
       0.436% and 0.454% (``preeq_route_9``). Closed
   * - R4
     - 16 credits at a 32-cycle round trip give 32 words in 36 cycles
       (89%), because a request is outstanding for the round trip and four
       cycles.
     - medium
     - 20 entries and 20 credits; the round trip is from request pin to
       first word pin.
     - bench run ``workload`` at a 32-cycle round trip, figure
       ``symbols_per_cycle`` of 32; passes with 32.00
   * - R5
     - The 64 pattern bits need two writes. A wrap between them gives a
       frame of half old and half new formats; a length write across a wrap
       does the same.
     - medium
     - Pattern and length are shadow registers, committed together at the
       next frame start.
     - bench run ``commit``; passes
   * - R6
     - Length 8 changed to 64 while frames of 8 are in the FIFO: slot 7 is
       no longer last, two frames' counts merge and one trim is made on 80
       slots.
     - medium
     - The sequencer sets first-slot and last-slot flags in each FIFO
       entry; format presence comes from the entries.
     - bench run ``length``, scales checked against the model; passes
   * - R7
     - A configuration word between a slot's two words zeroed symbol 32 of
       the first and symbol -1 of the second, although they are adjacent on
       the line.
     - medium
     - Neighbours cross at most one non-data cycle and are zero beyond.
       With D=2 (row D1) only symbol -1 is used, taken from a history
       register at the window launch, so no look-ahead stage is needed.
     - bench run ``config``: writes inside slots, back to back and at slot
       edges; passes
   * - R8
     - With 6-bit samples and a shift of 4, an output clipped only at a
       peak gain of 4, so the clip count stayed 0 and both scales climbed;
       a 16QAM scale above 82 saturated in the mapper unseen.
     - medium
     - Unity tap 16 with a rounded shift of 3; scales held to 251 (QPSK)
       and 82 (16QAM).
     - bench run ``clip``: peak gain 2 to 3 with the loop lowering a scale,
       and both scales at their ceilings; passes (with ``length``)
   * - R9
     - The budget counted from each partition's own mean arrival. A
       re-closed partition whose mean moves by 30 ps loses 30 ps on every
       output path flat, unseen at partition level.
     - medium
     - Each budget states the routed partition's pin-to-register latency
       within 10 ps; the re-close holds it and the top tree is balanced to
       it.
     - the routed partition's views record 172.1 ps at SS and 101.3 ps
       at FF, pin to mean register (run ``preeq_route_2``; the budget
       plans 180 ps); the top tree is balanced to the SS figure (top
       registers 1.1 ps ahead of the partitions' mean after the tree, run
       ``shaper_route_5``). The routed top breaks it at the far partitions'
       clock pins (see R2): flat, 22 port groups at SS and 31 at FF are
       negative (runs/port_slack_first_SS.rst and _FF.rst). Run
       ``shaper_route_8``: 3 groups at SS and 2 at FF are negative, worst
       -64.0 ps hold on ``eq_data``; a second budget derived from it
       (``make second-budget``) is not adopted, since its ``eq_data`` and
       ``win_data`` figures carry unbuffered partition output wires. Run
       ``shaper_route_9`` places the top's port registers beside the pins;
       its flat figures set the second budget (constraints/
       txs_budget_second.tcl, doc/plan.rst), adopted in run
       ``preeq_route_4``, whose views record 169.6 ps at SS and 99.0 ps
       at FF; the top of ``shaper_route_10`` is balanced to them. Run
       ``preeq_route_7`` passes sign-off alone on the second budget, with
       a func setup figure of its own on the scan inputs (169.8 ps at SS,
       99.1 ps at FF). Runs of release candidate 3cb25bd
       (``preeq_route_9``, 170.6 ps and 99.8 ps; ``shaper_route_13``): every group passes flat, and the 25 ps rule
       fails on three groups at SS (``rst_n`` of ``u_preeq_0`` and
       ``u_preeq_3``, ``eq_clip`` of ``u_preeq_0``) and three hold groups
       at FF (``tap_read`` and ``tap_write``). Run ``shaper_route_18``
       (``preeq_route_9``): the rule holds at FF and on every partition but
       ``u_preeq_0`` at SS, whose ``eq_clip`` and ``tap_read`` are 129.6
       and 70.6 ps worse flat, on wires that go round the spine's
       congestion and round ``u_preeq_1`` ("Eighth round"). Run
       ``shaper_route_21``: the closing round buffers ``tap_read``'s wire
       in the channel and sizes the buffers on ``eq_clip``'s paths
       (BUFx12f SL); the rule holds for every group at SS and FF
       (``eq_clip`` 448.9 ps flat against 423.8 ps alone, ``tap_read``
       323.0 against 324.8 ps; "Ninth round"). The release run of commit
       79eef4c (``preeq_route_10`` and ``shaper_route_22``) gives the same
       figures. Closed
   * - R10
     - Corridors were sized at 98% of usable tracks for D=3, and D=4
       overflowed them by 24 tracks.
     - medium
     - Bands of 24 um beside the 12 um channel, 60 um in all, 10% spare at
       D=4.
     - the top's global-route overflow and congestion map; fails in run
       ``shaper_place_3``: the router puts the east-west traffic in the
       11.3 um channel between the rows (72.7% mean use, 362 gcells over
       capacity, total overflow 72,104) while the bands carry 21%, because
       the spine logic clusters at mid-height. Three placement trials
       (band pins, band corners in the strip fences, a row channel kept
       free of cells) raised the overflow; the channel stayed 72 to 76%
       used with no cells in it. The CUGR figures also count M8 and M9,
       which CUGR used although signals stop at M7 (run
       ``shaper_route_1``), so they overstate the capacity. On M2 to M7
       the routed top leaves 81,755 of overflow and 102,966 violations
       after the first detailed pass, led by M4 and M6 shorts (run
       ``shaper_route_3``). The horizontal layers were not the limit:
       read from the guides, the bands stood at 19% and the overflow was
       on the vertical layers of the strips and the column channels (D2).
       With D2's fix the row channel is 61% used and the bands 23 to 26%
       (run ``shaper_route_5``); open until the top routes clean. With the
       edge pins placed by source and per-layer adjustments (D2), run
       ``shaper_route_7`` ends global routing with 2,614 of overflow;
       with two cut columns in the grid's M2-to-M7 stacks, run
       ``shaper_route_8`` ends it with 367 (M4 in the row channel); run
       ``shaper_route_9`` with 246, and routes clean after six passes
       and again after the repair round. Runs ``shaper_route_10`` to
       ``_12`` end global routing with 227, 282 and 321, the last with M7
       closed over the partitions' side margins, and its router with no
       violation. Global placement then filled the row channel with the
       slot FIFO and the sequencer, whose local nets sent east-west wires
       round the bands; kept out by soft blockages, the run of
       release candidate 3cb25bd (``shaper_route_13``) ends global routing with 174 and its router
       with no violation. With the slot FIFO moved into the spine after
       global placement, run ``shaper_route_15`` ends it with 196 and its
       repair rounds' router with no violation; run ``shaper_route_18``,
       with leaves split at the tree stage, with 170, as does run
       ``shaper_route_21``, which reuses that tree stage, and the release
       run of commit 79eef4c (``shaper_route_22``), which built it from an
       empty build folder. Open until the overflow is 0
   * - R11
     - The partition outline was the bare quotient of cell and macro area
       at 54%, without scan growth, tap cells or core margin, so the core
       came out at 59%.
     - medium
     - The core is sized from cell area with scan, taps and macros at 54%,
       and the outline adds the margin.
     - floorplan check script's utilization figure on the placed
       partition; 54.07% at start in runs ``preeq_d2_place_3`` and
       ``preeq_route_2`` (62.3% of the core once routed, with the tree,
       the hold buffers and the port buffers); passes
   * - R12
     - Floor shifts made levels asymmetric (QPSK at scale 180 gave +22 and
       -23) and put a half-LSB offset on every rail.
     - low
     - Products are formed on magnitudes and negated; both shifts round.
     - bench run ``symmetry``: all-equal and alternating labels; passes
   * - S1
     - The 20 requests made before a reset are answered after it, delayed
       by 20 configuration words that the encoder sends to set the shaper
       up again. The 40-cycle quiet time, counted from reset, ends before
       the old words do, and about 15 of them are taken as answers to new
       requests.
     - high
     - The quiet count restarts at every link word, of either type, and the
       first request waits for it to expire. The round trip excludes
       cycles that carry earlier answers or configuration words.
     - bench run ``reset``: configuration words during the hold-off after
       20 outstanding requests; passes
   * - S2
     - A commit waits for the wrap. A shadow write made before the wrap
       for the next update is copied with it, and a frame runs with a
       pattern that nobody committed.
     - medium
     - A commit copies the shadow set into a pending set; the frame start
       copies the pending set, and a later commit replaces it.
     - bench run ``commit``: new shadow write between a commit and its
       wrap; passes
   * - S3
     - The first frame's pattern and a restart after a mid-frame stop were
       undefined: the first frame could use the reset pattern, and a
       restart at slot 0 left a frame without a last-slot flag, so its
       counts merged into the next trim.
     - medium
     - A cleared ``RUN`` takes effect after the frame's last slot is
       requested. A start is always at slot 0, and a pending commit applies
       at a start as at a wrap.
     - bench run ``errors``: ``RUN`` cleared mid-frame and set again with a
       new commit; passes

Later change
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - case worked through
     - severity
     - outcome
     - covered by, status
   * - D1
     - The first synthesis gave 32,310 cells a partition at D=3, 24% above
       the plan. D=2 (direct taps at offsets -1 and 0) was worked through
       the plan: the window narrows to five symbols, the tap set to 112 bits
       in four macros, the look-ahead stage has no work, latency falls to 10
       cycles for every format, the power loop stays at 4 cycles, and the
       trim of frame F still reaches frame F+2 with eight-slot frames. No
       failing case was found.
     - --
     - D=2 adopted; the specification and plan carry it.
     - every bench run checks latency 10 and the new arithmetic against the
       model; all twelve pass
   * - D2
     - The top's global routing on M2 to M7 (run ``shaper_route_3``) was
       read gcell by gcell from its guides. Every sample wire reaches the
       east strip through a band or the row channel, 63 um of its 312 um,
       and then runs along the strip; a 6 um strip has about 280 vertical
       tracks, and its vertical layers were 91% used with 31,300 of the
       45,429 vertical overflow. Repair buffers on the wires from the spine
       to the strip had been legalized into the east column channel (686
       of its cells), and the wires ran along the channel to reach them.
     - high
     - Strips of 14 um (die 326.592 by 312.660 um); the detailed placement
       stage moves repair buffers over a partition's column into the
       corridors by their share of height. The channels keep their 12 um.
     - runs ``shaper_route_4`` and ``_5``: overflow 81,755 to 63,460 to
       19,906, the east strip's vertical use 59% and the column channel's
       54%; a 20 um strip (``shaper_route_6``) did not lower the total.
       Open: the overflow left in the strip's and the spine's middle. The
       pin placer had put the sample pins over 144 um and the link pins
       over 48 um beside the row channel; placed by source over whole edges
       they cut the placed top's overflow from 18,267 to 14,765, and layer
       adjustments that move vertical wires from M3 to M5 and M7 to 1,344
       (runs/shaper_closure.rst); 2,614 after the tree (run
       ``shaper_route_7``), 367 with narrower grid stacks (run
       ``shaper_route_8``), no guide over 600 um; 246 in run
       ``shaper_route_9``, 4 guides over 400 um (32), and the hub net's
       detour replaced by straight guides; 174 in the run of release candidate 3cb25bd
       (``shaper_route_13``), with global placement kept out of the row
       channel beside the partitions (runs/shaper_closure.rst, "Sixth
       round"); 196 in run ``shaper_route_15``, no guide over 400 um, with
       repair buffers sent to a corridor by chain ("Seventh round"); 170
       in runs ``shaper_route_18`` and ``_21`` ("Eighth round"). Open
       until the overflow is 0

The first review also noted that the product stage is the longest, at an
estimated 910 ps against 970 ps. No failing case was shown; the tap
broadcast was moved into the macro stage with a tap register in each stripe.
Hold budgets at the partition boundary were not reviewed, because the plan
did not state them; the first budget now gives them.
