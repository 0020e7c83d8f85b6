# Takahe-TXS

Takahe-TXS is the transmit shaper of a 100G to 200G flexible-rate coherent
DSP. It takes FEC labels for 32 dual-polarization symbols per cycle, maps
them slot by slot to QPSK or 16QAM levels, scales each slot by its format's
power ratio and pre-equalizes every symbol with per-slot taps, then sends
1,024 bits of samples per cycle to the interpolator. It is built on ASAP7 at
1.0 GHz as one top level, `txs_shaper`, around eight copies of one hardened
partition, `txs_preeq`, each with its own tap store in four
`fakeram7_64x28` macros: 217,523 synthesized logic cells and 32 macros in all.

<img src="doc/images/txs_preeq_routed.png" width="140" alt="routed partition">
<img src="doc/images/txs_shaper_routed.png" width="320" alt="routed top level">

**Both levels pass sign-off in run `shaper_route_21`** (commit 8038f64,
`make signoff` on the layout of commit 51bfa2d's run, after the last
pending row of the sign-off checks was removed): the partition SIGNOFF
PASS, 28 checks passed; the top SIGNOFF PASS, 29 checks passed. Every own check of the
plan's targets passes in that run (flat timing, the 25 ps port rule,
insertion and skew across both levels, the summed drop, SLVT share,
channel widths, the simulation checks) except the global-route overflow
of 170 before detailed routing, which the router clears; it stands in
signoff/pending with its attempts. The margins are thin: 2.2 ps of skew
across both levels (97.8 ps, limit 100) and 7.3 ps of setup at SS.

## Release 1.0

Release 1.0 is commit 3cb25bd. Its figures come from the release run:
`make signoff` on a clean clone of commit ab7bd84 with an empty build
folder, whose flow equals 3cb25bd's but for the views' script
(flow/abstract.tcl), and `make handoff` in the same build at commit
3cb25bd. The partition is run `preeq_route_9`, the top `shaper_route_13`;
runs/signoff.csv held the figures both sign-off runs recorded until later
runs replaced them (it now holds `shaper_route_21`'s), and
runs/shaper_closure.rst ("Sixth round", "Release run") holds the record.

| level | verdict of the release run |
|---|---|
| `txs_preeq` | SIGNOFF PASS, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable |
| `txs_shaper` | SIGNOFF FAIL, 24 checks passed; open: slack, electrical; failed: ir, drc and record, each only on a pending row that the run no longer needed ("nothing fails under the pending row"); those rows have been removed |

The clone lay outside the project's folder, so neither run had a lock to
compare; `signoff lock` in the project's folder gives LOCK PASS.

After the release the top's placement was reworked (commit 264289e: the
slot FIFO and the link registers' inverters moved into the spine after
global placement, repair buffers sent to a corridor by chain, a reset tree
along the channels, and stages against the partition budget's hold
minimum), and the repair rounds on the routed database grew to four, with
buffers along the route of every net over the slew limit (commits 52066a8
and cd13bf0). Leaves that spread too far are split at the tree stage, each
part fed from the nearest leaf buffer's input (commit e338aa3), and every
repair round but the last balances the tree on the extracted parasitics of
the round before: the partition pins' tail buffers and column heads take
the size and threshold voltage that narrow the pins' spread, early register
groups get delay buffers behind their taps and early leaves a buffer in
front (commits e338aa3 and 2c76bb1); the budget hold measures before the
round's own changes (commit 5131283). Run `shaper_route_18` is `make
signoff` on a clean clone of commit 5131283 with the build of
`shaper_route_16` (commit e338aa3, stopped in its first repair round)
copied in, so the top was rebuilt from the repair rounds on; the tree
stage, global and detailed routing and the first final report are
`shaper_route_16`'s, made with the same scripts. The partition, unchanged,
signed off again in that run with the lock compared: SIGNOFF PASS, 28
checks passed. runs/shaper_closure.rst ("Eighth round") holds the record.

After the four repair rounds a closing round (commits b5ab0f6 to 51bfa2d)
works on the last round's extracted parasitics without repair_design or
repair_timing: the link registers' delay buffer is sized for a 10 ps lead,
the buffers on `u_preeq_0`'s `eq_clip` paths take the size and threshold
voltage that give their endpoints the most setup slack, and every net with
a pin over 300 ps of slew gets buffers along its routed path; it runs in
two passes, each on the final report of the one before. A clock trim then
sets the partition pins' tail and column-head buffers by threshold voltage
alone, which keeps every wire, on the closing round's extraction. The
repair rounds, the closing round and the trim share their steps (commit
4963aeb). Run `shaper_route_20` rebuilt the four repair rounds from
`shaper_route_18`'s first final report with the shared steps and gave the
same database, byte for byte; run `shaper_route_21` is `make signoff` on a
clean clone of commit 51bfa2d in that build (closing round, trim, GDS,
sign-off, own checks), and again on a clean clone of commit 8038f64,
which removed the pending row of the electrical check that the first
sign-off no longer needed. runs/shaper_closure.rst ("Ninth round") holds
the record.

| level | verdict of `shaper_route_21` (commit 8038f64) |
|---|---|
| `txs_preeq` | SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable |
| `txs_shaper` | SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, faults and record not applicable. The same layout's sign-off at commit 51bfa2d read SIGNOFF FAIL, 28 passed, only because the pending row of the electrical check was still there |

## Targets and results

Figures through the tap macros use their typical-only view with a 10%
derate, and the macros' power is the specification's 1.0 mW each, so those
slacks, the power and the drops are estimates. The top's own figures time
each partition by its Liberty view; flat timing reads both netlists.

| target | limit | release run (`preeq_route_9`, `shaper_route_13`) | `shaper_route_21`, repair rounds, closing round and trim |
|---|---|---|---|
| throughput | 32 symbols a cycle | 32.00 (bench `workload`) | |
| latency, labels to samples | at most 12, constant | 10 for every word | |
| partition output to scale | at most 8 cycles | 4 (`make power-loop`) | |
| partition cells | about 26,000 (size bar 39,000) | 25,896 synthesized, 32,739 placed and routed | |
| top cells | about 14,000 (size bar 21,000) | 21,183 synthesized, 30,889 placed and routed (macros, taps and fill aside) | 32,298 placed and routed (`make slvt-share`) |
| partition setup at SS, hold at FF | 0 | +20.4 ps, +4.5 ps (SIGNOFF PASS) | |
| partition clock, pin to mean register | 150 to 210 ps | 170.6 ps SS, 125.2 ps TT, 99.8 ps FF (views) | |
| partition IR drop | 0.8% | 0.436% VDD, 0.454% VSS | |
| partition DRC, router, LVS | 0 | 0, 0, clean | |
| top setup at SS, hold at FF | 0 | -159.9 ps (124 endpoints, `u_link/link_valid` to `u_fifo`'s entries), +1.6 ps | +7.3 ps, +18.8 ps |
| top slew at SS | 320 ps | 491 pins over (worst `u_reset/_08_/A`, 0.945 ns); capacitance passes | 0 pins over at every corner (worst `u_window/_4400_/A`, 0.306 ns at SS); capacitance passes |
| top global-route overflow | 0 | 174 | 170 (the tree stage of `shaper_route_16`; the router clears it) |
| top routing, DRC, LVS | 0 | 0 router markers; deck clean on its judged rules; LVS clean | 0 router markers; DRC pass; LVS pass |
| top IR drop | 2.2% | 1.1227% VDD, 1.2054% VSS | 1.1225% VDD, 1.2075% VSS |
| IR drop, both levels added | 3% | 1.559% VDD, 1.659% VSS (`make ir-sum`) | 1.559% VDD, 1.661% VSS |
| port register skew, clock pin slew at TT | 50 ps, 60 ps | 34.6 ps, 55.8 ps | 20.3 ps at SS, 35.4 ps; both pass at every corner |
| clock insertion, skew across both levels | 595 ps, 100 ps | 528.7 ps, 132.8 ps at SS with derates (`make clock-tree`) | 511.2 ps, 97.8 ps (the top alone 80.4 ps): late at a tap macro of `u_preeq_0`, early at the link registers (393.4 ps) |
| top register groups | within 15 ps of the partitions' register mean | -35.7 ps (link registers, lead on purpose) to +5.2 ps; the spine and the north half of the east strip -17.2 and -19.2 ps, outside the target (SS, placement estimate) | from the second repair round within -9.1 to +7.7 ps of the partitions' register mean, the link registers within 3.7 ps of their 20 ps lead (SS, extracted, each round's measure); the closing round narrowed that lead to 10 ps (the strip's mean 428.8 ps against a target of 436.2 ps, before its routing) |
| flat timing | 0 | func setup -159.9 ps at SS; func FF and mode shift pass (`make flat-timing`) | func and shift pass at SS and FF (func setup +7.3 ps and hold +27.3 ps at SS, hold +4.5 ps at FF) |
| partition port slack | no path 25 ps worse flat than alone | every group passes flat; the rule fails on 3 groups at SS and 3 hold groups at FF | passes at SS and FF (`eq_clip` of `u_preeq_0` 448.9 ps flat against 423.8 ps alone); the tables in runs/ are this run's |
| SLVT share | at most 28% | 6.75% whole design; 7.22% partition, 2.77% top | 6.73% whole design, 2.68% top |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows | |
| power at SS, workload | estimate | 242.2 mW, 26.49 mW in each partition | 243.0 mW, 26.49 mW in each partition |
| scan shift | every chain | 52 chains, 16,013 flops, none failed | |
| four-state run | no unknown control output after reset | 582 cycles, none | |

Die outlines: the partition is 59.130 by 124.740 um (7,375.9 um2), the top
326.592 by 312.660 um (102,112 um2).

## Closed and open

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), the RTL and its freeze (no change
since commit 5100633), the self-checking bench with its reference model,
coverage (100% of lines and branches at both levels), the partition from
RTL to GDS with sign-off passed on the second budget, the top's clock tree
built by script, the top's routing, DRC and LVS, the drops of both levels,
the hand-off views of both levels (`make handoff`), and the own checks of
the targets that sign-off does not judge, each with a bad case that fails.
In `shaper_route_21` the top passes sign-off (SIGNOFF PASS), and flat timing, the 25 ps
port rule and the skew across both levels pass. The closure rounds, their
runs and figures are in runs/shaper_closure.rst.

Open, with its row in signoff/pending (figure of `shaper_route_21`):

- global-route overflow of 170 before detailed routing (the tree stage of
  `shaper_route_16`, reused since), which the router clears.

Open without a pending row, since no check fails on them:

- mutants: `in_rst_n` stuck at 1, `in_tap_read` stuck at 1 and an
  inverted `scan_en` at a stripe's clock gate survive the draws; the
  partition bench run that kills three of them rests on behaviour that the
  interface does not define (tests/plan.rst, "Open items"). Both levels'
  mutant checks pass their bars;
- `shaper_route_21` rebuilt the top from the repair rounds on, with
  `shaper_route_16`'s tree, routing and first final report copied in (the
  same scripts, commit e338aa3; the rounds in `shaper_route_20`); no run
  has built the top of commit 8038f64 from an empty build folder;
- thin margins: 2.2 ps of skew across both levels, 7.3 ps of setup at SS,
  4.5 ps of flat hold at FF;
- the closing round's port-path step names its pins (`u_preeq_0`'s
  `eq_clip`, from the port slack table of `shaper_route_19`): another
  floorplan or netlist needs the list read again from that table.

Weaknesses found in the review before release:

- the mode SDCs source the sign-off command's `sdc.tcl` for the mean
  register arrival, so the chip reads the written `6_final.sdc` of the
  hand-off, not the files in constraints/;
- the repair after global routing is left out, since `repair_design`
  cannot build trees from CUGR's routes (RSZ-0074), so repair sees detours
  only on the routed database;
- the detour buffers are chosen on the first final report's slack, before
  the round's own sizing;
- the drops assume bumps on a 50 um grid centred on the block; the chip's
  bump grid must match it, or the drop is judged again;
- the top's views time mode func only;
- the budget hold sizes its stages from an arrival measured at the top
  against the partition view's latency; measured after the round's own
  repairs it read `u_preeq_3`'s `tap_write` about 140 ps early (found in
  `shaper_route_17`), and it now measures first in the round, so the
  round's later changes to a path are only seen by the next round;
- the last repair round does not balance the tree, and its routing moved
  one partition pin by 12 ps (`shaper_route_18`); the clock trim after the
  closing round sets the pins by threshold voltage alone, so a pin that
  needs less than one flavour step (6.5 to 29.1 ps on these buffers) keeps
  its offset;
- the closing round estimates its changed nets as straight lines: after
  one pass it estimated setup at +25.9 ps and sign-off read +7.9 ps
  (`shaper_route_19`);
- the clock balance adds a buffer in front of each early leaf, 215 in the
  first round of `shaper_route_18`, whose final report then read setup
  -336.9 ps (TNS -135.3 ns; -48.2 ps after the first round of
  `shaper_route_15`), which the next two rounds repaired.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, the hand-off views, the own checks; writes build/signoff/summary.rst |
| `make handoff` | GDS, LEF, netlist, SPEF and SDC of both levels in build/handoff/, with Liberty at SS, TT and FF and the SDC of each mode |
| `make preeq-gds`, `make shaper-gds` | one level to GDS |
| `make preeq-views`, `make shaper-views` | a level's LEF and Liberty at SS, TT and FF, one corner a session |
| `make shaper-fill`, `make shaper-final` | the routed top with fill and its first final report; then the four repair rounds on the routed database (`6_rounds.odb`), the closing round in two passes and the clock trim (`6_final.odb`), each followed by the final report |
| `make bench` | the bench on the RTL through `signoff` |
| `make checks-sim` | scan shift through every chain, the four-state run, the power loop, with their bad cases |
| `make slvt-share channel-widths ir-sum` | SLVT share, channel widths, the drops of both levels added |
| `make flat-timing port-slack clock-tree` | flat timing, port slack by instance, insertion and skew across both levels |
| `make checks-layout-bad checks-timing-bad` | the bad cases of the layout and timing checks |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition flow through global placement and chain
stitching, the floorplan check and its bad case, and `signoff run --early`
on the placed partition and on the top's synthesized netlist. It passed on a clean clone of commit e2e028c with an empty HOME in 5 min
30 s.

Make `build/` a link to a folder outside the checkout before a long run; a
stage is redone when the content of its inputs changes. A clean `make
signoff` takes about 4 h 30 min on 15 cores (an estimate: the release
run took 2 h 40 min from an empty build with one repair round; each
further round took 25 to 30 minutes in `shaper_route_20`, and the closing
round, the trim, sign-off and the own checks 1 h 30 min in
`shaper_route_21`).

## Layout

| folder | contents |
|---|---|
| rtl/, models/ | RTL, and the simulation model of the tap macro |
| tb/, tests/ | bench, reference model, encoder model, test plan, own test benches and cases |
| constraints/ | SDC by level and mode, the flows' SDC, and both budgets |
| flow/ | synthesis settings, the Tcl stages of both levels and the stock flow's settings after placement |
| scripts/ | own checks and the sign-off driver |
| signoff/, designs/ | sign-off configuration, pending list and design descriptions |
| doc/ | specification, plan, review table, integration notes, pictures |
| runs/ | run table, run records, port slack tables and sign-off record |
