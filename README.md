# Takahe-TXS

Takahe-TXS is the transmit shaper of a 100G to 200G flexible-rate coherent
DSP. It takes FEC labels for 32 dual-polarization symbols per cycle, maps
them slot by slot to QPSK or 16QAM levels, scales each slot by its format's
power ratio and pre-equalizes every symbol with per-slot taps, then sends
1,024 bits of samples per cycle to the interpolator. It is built on ASAP7 at
1.0 GHz as one top level, `txs_shaper`, around eight copies of one hardened
partition, `txs_preeq`, each with its own tap store in four
`fakeram7_64x28` macros.

<img src="doc/images/txs_shaper_placed.png" width="320" alt="placed top level">

The design is **not signed off**. Both levels are placed at full size; no
clock tree, routing, GDS or whole sign-off run exists yet.

## Targets and results

Figures come from the runs named, on the RTL and partition flow of commit
5100633, which later commits leave unchanged; runs/ has the records. `make
ci` passed on a clean clone of commit bd3b6ce in 10 min 19 s.
Figures through the tap macros use their typical-only view, and the top's
timing uses a view of the placed (not routed) partition, so both are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols a cycle | 32.00 | bench `workload` |
| latency, labels to samples | at most 12, constant | 10 for every word | every bench run |
| partition output to scale | at most 8 cycles | 4 (edges 8 to 12, by design) | not measured yet |
| partition cells | about 26,000 | 25,900 synthesized, 32,070 placed | `preeq_d2_place_3` |
| top cells | about 14,000 (plan) | 21,183 synthesized, 25,730 placed (planned size corrected to about 21,000) | `shaper_place_3` |
| setup at SS, partition placed | WNS no worse than -50 ps this round | -20.2 ps (ideal clock) | `preeq_d2_place_3` |
| hold at FF, partition placed | 0 | +7.3 ps (ideal clock) | `preeq_d2_place_3` |
| setup at SS, top placed | WNS no worse than -50 ps this round | -31.8 ps (ideal clock, partition view from placement); FF hold +1.9 ps | `shaper_place_3` |
| partition utilization at start | 54% | 54.07% | `preeq_d2_place_3` |
| SLVT share | at most 28% | 3.2% (partition, placed) | `preeq_d2_place_3` |
| top global route | no overflow | overflow 72,104, in the channel between the rows (open) | `shaper_place_3` |
| clock insertion, skew | 595 ps, 100 ps | not measured (no tree) | |
| static IR drop | 3% (0.8% + 2.2%) | not measured | |
| flat timing, port slack table | second budget | not run | |
| mutants, coverage | sign-off bars | pass at both levels | CI |

## Closed and open

Closed: the specification (doc/interface.rst), the plan with floorplan,
clocking and the first partition budget (doc/plan.rst), the review table
(doc/design_review.rst), the full RTL at D=2, the self-checking bench with
its reference model (twelve runs, all passing), constraints for both levels
and modes, the partition flow through detailed placement, and the top flow
through detailed placement.

Open: the top's east-west wiring, which the router crowds into the channel
between the rows instead of the north and south bands (see the review table,
R10); clock trees, routing, GDS, hand-off views from a routed partition, the
whole sign-off run, flat timing and the second budget, and the own scripts
for insertion and skew, IR drop sum, scan shift and the four-state run.
No whole sign-off run has been made yet, so signoff/pending lists only that
the locked planned sizes (52,000 cells a partition, 28,000 for the top) are
twice the specification's, with the tighter size bar that stands in.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make bench` | the bench on the RTL through `signoff` |
| `make preeq` | the partition from synthesis to detailed placement |
| `make shaper` | the top from synthesis to detailed placement |
| `make preeq-check` | floorplan and scan targets on the placed partition |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition flow through global placement and chain
stitching, the floorplan check and its bad case, and `signoff run --early`
on the placed partition and on the top's synthesized netlist.

Make `build/` a link to a folder outside the checkout before a long run; a
stage is redone when the content of its inputs changes.

## Layout

| folder | contents |
|---|---|
| rtl/, models/ | RTL, and the simulation model of the tap macro |
| tb/, tests/ | bench, reference model, encoder model, test plan and own test cases |
| constraints/ | SDC by level and mode, and the budget figures |
| flow/ | synthesis settings and the Tcl stages of both levels |
| scripts/ | own checks |
| signoff/, designs/ | sign-off configuration and design descriptions |
| doc/ | specification, plan, review table, pictures |
| runs/ | run table and run records |
