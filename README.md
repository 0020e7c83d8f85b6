# Takahe-TXS

Takahe-TXS is the transmit shaper of a 100G to 200G flexible-rate coherent
DSP. It takes FEC labels for 32 dual-polarization symbols per cycle, maps
them slot by slot to QPSK or 16QAM levels, scales each slot by its format's
power ratio and pre-equalizes every symbol with per-slot taps, then sends
1,024 bits of samples per cycle to the interpolator. It is built on ASAP7 at
1.0 GHz as one top level, `txs_shaper`, around eight copies of one hardened
partition, `txs_preeq`, each with its own tap store in four
`fakeram7_64x28` macros.

<img src="doc/images/txs_preeq_routed.png" width="160" alt="routed partition">
<img src="doc/images/txs_shaper_routed.png" width="320" alt="routed top level">

The design is **not signed off**. The partition is: `signoff run` gave
SIGNOFF PASS on its routed database (run `preeq_route_2`, commit 47ce7ae's
flow). The top is routed to GDS with the partitions merged (run
`shaper_route_5`, commit d9eb6eb's flow), and its whole sign-off run gave
SIGNOFF FAIL: 22 checks passed, and routing, ir, drc, lvs, slack, clocks
and electrical failed, each a row in signoff/pending with its figure.

A second round, run `shaper_route_7` (record runs/shaper_closure.rst),
rebuilds the top with placed edge pins, a designed clock tree, a power grid
and bump plan counted from the die's centre, and new global-route layer
adjustments. Its global routing ended with 2,614 of overflow against 19,906,
and the partition pins' clock arrivals lie within 4.1 ps of each other at SS
(placement parasitics). Its detailed routing and sign-off are not yet in
this README, so the figures below are still those of `shaper_route_5`.

## RTL freeze

The RTL is frozen at commit c6c0a55: rtl/ and models/ are unchanged since
commit 5100633, and no run of this round called for a change. A later RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the runs named; runs/ has the table and the records.
Figures through the tap macros use their typical-only view with a 10%
derate, and the macros' power is the specification's 1.0 mW each, so those
slacks, the power and the drops are estimates. The top's own figures time
each partition by its Liberty view; flat timing reads both netlists.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols a cycle | 32.00 | bench `workload` |
| latency, labels to samples | at most 12, constant | 10 for every word | every bench run |
| partition output to scale | at most 8 cycles | 4 | `make power-loop` |
| partition cells | about 26,000 (size bar 39,000) | 25,896 synthesized, 32,255 placed and routed | `preeq_route_2` |
| top cells | about 14,000 (size bar 21,000) | 19,259 counted by sign-off's size check (21,183 synthesized), 29,401 routed | `shaper_route_5` |
| partition setup at SS, hold at FF | 0 | +15.1 ps, +4.4 ps (sign-off, extracted) | `preeq_route_2` |
| partition clock, pin to mean register | 150 to 210 ps | 172.1 ps SS, 101.3 ps FF (views); skew 30.3 ps | `preeq_route_2` |
| partition clock pin slew at TT | 60 ps | 56.9 ps | `preeq_route_2` |
| partition IR drop | 0.8% | 0.51% | `preeq_route_2` |
| partition utilization at start | 54% | 54.07% | `preeq_route_2` |
| SLVT share | at most 28% | 5.91% whole design; 6.51% partition, 0.68% top | `shaper_route_5`, `make slvt-share` |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows | `make channel-widths` |
| partition DRC, router | 0 | 0 and 0 | `preeq_route_2` |
| top setup at SS, hold at FF | 0 | -2,134.8 ps, -221.3 ps (sign-off, extracted; partitions by their views) | `shaper_route_5` |
| top routing and deck | 0 | 238 router markers, 72 shorts at sign-off; V6 spacing in the grid's via stacks | `shaper_route_5` |
| top registers against the partitions' registers | within 15 ps | 1.1 ps ahead after the tree (525.0 against 526.1 ps at SS, placement parasitics) | `shaper_route_5` |
| clock insertion, skew across both levels | 595 ps, 100 ps | 986.9 ps, 532.2 ps at SS with derates (far partitions' clock pins) | `shaper_route_5`, `make clock-tree` |
| flat timing, func | 0 | setup -2,134.8 ps SS, hold -280.5 ps SS and -269.0 ps FF | `shaper_route_5`, `make flat-timing` |
| static IR drop, both levels added | 3% (0.8% + 2.2%) | VDD 3.614%, VSS 3.298% (top 3.135% and 2.786%) | `shaper_route_5`, `make ir-sum` |
| partition port slack, func | first budget | alone: setup 63.6 ps SS (`eq_data`), hold 33.9 ps FF; flat by instance: 22 groups negative at SS, 31 at FF, worst -821.5 ps (runs/port_slack_SS.rst, _FF.rst) | `shaper_route_5`, `make port-slack` |
| scan shift | every chain | partition 6 chains of 233 and 234; top 52 chains, 16,013 flops; both on routed databases | `make scan-shift-*` |
| four-state run | no unknown control output after reset | 582 cycles, none | `make fourstate` |

The partition's sign-off run passed 27 checks; frozen, antenna (the kit has
no antenna rules), rebuilt, levels, goals and faults had nothing to judge.
Its deck ran on 36 of the die's 78 windows and did not judge 8,952 markers
in 15 rules that stock blocks break too.

Die outlines: the partition is 59.130 by 124.740 um (7,375.9 um2), the top
326.592 by 312.660 um (102,112 um2), with 14 um edge strips (doc/plan.rst,
review finding D2).

## Closed and open

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), the RTL at D=2 and its freeze, the
self-checking bench with its reference model (twelve runs), coverage (100%
of lines and branches at both levels, in CI through the sign-off coverage
check), the partition from RTL to GDS with its hand-off views, and
the own checks of the targets that sign-off does not judge, each with a bad
case that fails.

Done in this round: the top from the 14 um strip floorplan through the
tree, routing (three detailed passes), fill and GDS, `signoff run` on it
whole in both modes at SS, TT and FF, and the own checks on its routed
database and extracted parasitics (run `shaper_route_5`).

Open, each with its row in signoff/pending:

- the top's routing: 238 router markers after three passes (72 shorts at
  sign-off, 128 of them M6 shorts with the partitions' supply pins), and
  19,906 of global-route overflow left in the strips' and the spine's
  middle (review findings R10, D2); 68,648 V6 spacing markers in the top
  grid's M2-to-M7 via stacks;
- the top's timing: setup -2,134.8 ps on wires that global routing sent
  round the die, hold -221.3 ps into the far partitions, whose clock pins
  hang on leaf buffers in the spine 90 um away (insertion 986.9 ps, skew
  532.2 ps across both levels), port skew 151.8 ps on the link registers,
  slew and capacitance limits; flat timing and the port slack table show
  the same (first budget, runs/port_slack_SS.rst and _FF.rst);
- the top's drop (3.135% VDD against 2.2%; 3.614% with the partition's):
  the bump grid does not reach the east strip of the wider die;
- the top's hand-off views (`make shaper-views`), not run in this round;
- mutants: a bench at the partition's own ports now kills a partition's
  `in_rst_n` stuck at 1 and `load_valid` losing its reset (partition draw
  30 of 30); inverted `scan_en` at a stripe's clock gate and `tap_load` held
  high still survive, for the reason that tests/plan.rst gives.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the own checks; writes build/signoff/summary.rst |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in build/handoff/ (`handoff-txs_preeq` for the partition alone) |
| `make preeq-gds`, `make shaper-gds` | one level to GDS |
| `make preeq-views` | the partition's LEF and Liberty at SS, TT and FF, one corner a session |
| `make bench` | the bench on the RTL through `signoff` |
| `make checks-sim` | scan shift through every chain, the four-state run, the power loop, with their bad cases |
| `make slvt-share channel-widths ir-sum` | SLVT share, channel widths, the drops of both levels added |
| `make flat-timing port-slack clock-tree` | flat timing, port slack by instance, insertion and skew across both levels |
| `make checks-layout-bad checks-timing-bad` | the bad cases of the layout and timing checks |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition flow through global placement and chain
stitching, the floorplan check and its bad case, and `signoff run --early`
on the placed partition and on the top's synthesized netlist. It passed on
clean clones of commit 947e08c in 10 min 56 s and of commit ddc6553 in
18 min 25 s, the second beside a 14-thread detailed routing run.

Make `build/` a link to a folder outside the checkout before a long run; a
stage is redone when the content of its inputs changes.

## Layout

| folder | contents |
|---|---|
| rtl/, models/ | RTL, and the simulation model of the tap macro |
| tb/, tests/ | bench, reference model, encoder model, test plan, own test benches and cases |
| constraints/ | SDC by level and mode, the flows' SDC, and the budget figures |
| flow/ | synthesis settings, the Tcl stages of both levels and the stock flow's settings after placement |
| scripts/ | own checks and the sign-off driver |
| signoff/, designs/ | sign-off configuration, pending list and design descriptions |
| doc/ | specification, plan, review table, pictures |
| runs/ | run table, run records and sign-off record |
