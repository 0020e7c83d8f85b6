# Takahe-TXS

Takahe-TXS is the transmit shaper of a 100G to 200G flexible-rate coherent
DSP. It takes FEC labels for 32 dual-polarization symbols per cycle, maps
them slot by slot to QPSK or 16QAM levels, scales each slot by its format's
power ratio and pre-equalizes every symbol with per-slot taps, then sends
1,024 bits of samples per cycle to the interpolator. It is built on ASAP7 at
1.0 GHz as one top level, `txs_shaper`, around eight copies of one hardened
partition, `txs_preeq`, each with its own tap store in four
`fakeram7_64x28` macros: 217,523 synthesized logic cells and 32 macros in all.

<img src="doc/images/txs_shaper_routed.png" width="280" alt="routed top level">

Release 1.0 is commit 79eef4c. Its release run, `make signoff` on a clean
clone with an empty build folder (partition run `preeq_route_10`, top run
`shaper_route_22`), gave SIGNOFF PASS at both levels (partition 28 checks
passed, top 29) with every own check passing, and `signoff run
--release` passed at both levels (partition 29 checks passed, top
30). The run built the same layout as `shaper_route_21`, byte for
byte up to the dates in its files, and its figures are those below
(runs/release_1.rst).

Since release 1.0, mode `shift` times `scan_en` at both levels and the timing
views carry its arcs (commit d15acb0), the reset's crossing is listed for
mode shift as well (4163355), the partition's shift SDC gives `scan_en` a
budget of its own (50a5097), and the interface states nine more cases
(6b46fd8). With these, both levels are signed off again on release 1.0's
layout, which the run rebuilt byte for byte: partition run `preeq_route_11`
and top run `shaper_route_23`, `make signoff` of commit fd3501b from an
empty build folder, resumed in that folder at c05a8d1 and 50a5097 (SIGNOFF
PASS at 50a5097: partition 28 checks passed, top 29), with every own check
passing at 50a5097 (runs/shift_timing.rst). `make release` was not run on
this run's build. The table's figures are that run's; those of mode func
equal release 1.0's.

Figures through the tap macros use their typical-only
view with a 10% derate, and the macros' power is the specification's
1.0 mW each, so those slacks, the power and the drops are estimates.

| target | limit | `preeq_route_11`, `shaper_route_23` |
|---|---|---|
| throughput | 32 symbols a cycle | 32.00 (bench `workload`) |
| latency, labels to samples | at most 12, constant | 10 for every word |
| partition output to scale | at most 8 cycles | 4 (`make power-loop`) |
| partition cells | about 26,000 (size bar 39,000) | 25,896 synthesized, 32,739 placed and routed |
| top cells | about 14,000 (size bar 21,000) | 21,183 synthesized, 32,298 placed and routed |
| partition setup at SS, hold at FF | 0 | +20.4 ps, +4.5 ps |
| partition clock, pin to mean register | 150 to 210 ps | 170.6 ps SS, 125.2 ps TT, 99.8 ps FF |
| partition IR drop | 0.8% | 0.436% VDD, 0.454% VSS |
| top setup at SS, hold at FF | 0 | +7.3 ps, +18.8 ps |
| top slew at SS | 320 ps | 0 pins over (worst 0.306 ns); capacitance passes |
| top global-route overflow | 0 | 170, cleared by the router (pending) |
| routing, DRC, LVS, both levels | 0 | 0 router markers, DRC pass, LVS pass |
| top IR drop | 2.2% | 1.1225% VDD, 1.2075% VSS |
| IR drop, both levels added | 3% | 1.559% VDD, 1.661% VSS |
| port register skew, clock pin slew at TT | 50 ps, 60 ps | 20.3 ps, 35.4 ps |
| clock insertion, skew across both levels | 595 ps, 100 ps | 511.2 ps, 97.8 ps |
| flat timing, func | 0 | setup +7.3 ps at SS, hold +4.5 ps at FF |
| flat timing, shift | 0 | setup +447.8 ps at SS, hold +4.5 ps at FF |
| `scan_en` in mode shift, top | 0 | setup +6,882.1 ps at SS (sign-off), hold +30.1 ps at FF (own session on the final database) |
| partition port slack | no path 25 ps worse flat than alone | passes at SS and FF, modes func and shift |
| SLVT share | at most 28% | 6.73% whole design, 2.68% top |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows |
| power at SS, workload | estimate | 243.0 mW, 26.49 mW in each partition |
| scan shift | every chain | 52 chains, 16,013 flops, none failed |
| four-state run | no unknown control output after reset | 582 cycles, none |

The partition is 59.130 by 124.740 um and the top 326.592 by 312.660 um.
The closure rounds, their runs and figures are in runs/shaper_closure.rst,
and every run is a row of runs/runs.csv.

## Closed and open

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), the RTL and its freeze (no change
since commit 5100633), the self-checking bench with its reference model,
coverage (100% of lines and branches at both levels), both levels from RTL
to GDS with sign-off passed in modes func and shift (`scan_en` timed in
shift), the hand-off views of both levels
(`make handoff`), and the own checks of the targets that sign-off does not
judge, each with a bad case that fails.

Open, with its row in signoff/pending:

- global-route overflow of 170 before detailed routing, which the router
  clears.

Open without a pending row, since no check fails on them:

- thin margins: 2.2 ps of skew across both levels, 7.3 ps of setup at SS,
  4.5 ps of flat hold at FF;
- mutant survivors that only a partition's register shows at the top
  (tests/plan.rst, "Mutant survivors"). Both levels' mutant checks pass
  their bars.

Weaknesses:

- the mode SDCs source the sign-off command's `sdc.tcl` for the mean
  register arrival, so the chip reads the written `6_final.sdc` of the
  hand-off, not the files in constraints/;
- the repair after global routing is left out, since `repair_design`
  cannot build trees from CUGR's routes (RSZ-0074), so repair sees detours
  only on the routed database;
- the drops assume bumps on a 50 um grid centred on the block; the chip's
  bump grid must match it, or the drop is judged again;
- the budget hold measures first in each repair round, so the round's
  later changes to a path are only seen by the next round;
- the clock trim sets the partition pins by threshold voltage alone, so a
  pin that needs less than one flavour step (6.5 to 29.1 ps on these
  buffers) keeps its offset;
- the closing round estimates its changed nets as straight lines: after
  one pass it estimated setup at +25.9 ps and sign-off read +7.9 ps
  (`shaper_route_19`);
- the closing round's port-path step names its pins (`u_preeq_0`'s
  `eq_clip`, from the port slack table of `shaper_route_19`), so another
  floorplan or netlist needs the list read again from that table.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, the hand-off views, the own checks; writes build/signoff/summary.rst |
| `SIGNOFF_RESUME=1 make signoff` | the same in the build folder of a stopped run: steps that passed are kept, and layout goes on from the last finished stage |
| `make release` | `signoff run --release` on both levels, each in a folder of its own |
| `make handoff` | GDS, LEF, netlist, SPEF and SDC of both levels in build/handoff/, with Liberty at SS, TT and FF and the SDC of each mode |
| `make preeq-gds`, `make shaper-gds` | one level to GDS |
| `make preeq-views`, `make shaper-views` | a level's LEF and Liberty at SS, TT and FF, one corner a session |
| `make shaper-fill`, `make shaper-final` | the routed top with fill and its first final report; then the four repair rounds on the routed database (`6_round_1.odb` to `6_round_4.odb`), the closing round in two passes (`6_close_1.odb`, `6_close_2.odb`) and the clock trim (`6_trim.odb`, copied to `6_final.odb`), each a stage of its own followed by the final report |
| `make bench` | the bench on the RTL through `signoff` |
| `make checks-sim` | scan shift through every chain, the four-state run, the power loop, with their bad cases |
| `make slvt-share channel-widths ir-sum` | SLVT share, channel widths, the drops of both levels added |
| `make flat-timing port-slack clock-tree` | flat timing, port slack by instance in modes func and shift, insertion and skew across both levels |
| `make checks-layout-bad checks-timing-bad` | the bad cases of the layout and timing checks |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition flow through global placement and chain
stitching, the floorplan check and its bad case, and `signoff run --early`
on the placed partition and on the top's synthesized netlist. It passed on a
clean clone of commit dbc7507 with an empty HOME in 8 min 43 s. That commit
changed only a comment of the partition bench and a passage of the test plan
after the sign-off run above; the bench's checks (lock, design, bench,
coverage, mutants) passed on it in that CI run.

Make `build/` a link to a folder outside the checkout before a long run; a
stage is redone when the content of its inputs changes. In the release run a
clean `make signoff` took 5 h 05 min on 15 cores: the partition's layout
23 minutes and its sign-off 15 beside the top; the top from synthesis to its
first final report 56 minutes, its four repair rounds 42, 30, 27 and 24
minutes, the two closing passes 24 each, the trim, final report and GDS 6,
its sign-off 27 beside the hand-off views, and the own checks 22 minutes.
`make release` took 13 minutes for the partition and 27 for the top. On the
machine of run `shaper_route_23` the partition's layout took 29 minutes and
the first two repair rounds 58 and 42 minutes, about 1.4 times the release
run's, so a clean `make signoff` there takes about seven hours; there the
closing passes, trim and GDS took 82 minutes, the top's sign-off 31 and the
own checks 49. Each
round and pass is a stage that saves its database, so a stopped run is
taken up again with `SIGNOFF_RESUME=1 make signoff` in the same checkout and
build folder.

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
