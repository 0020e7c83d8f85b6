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

The design is **not signed off**. The partition passed sign-off on the
first budget (run `preeq_route_3`). Closed again on the second budget in
run `preeq_route_4` (commit 53534d1), it misses output setup on `scan_out`
by 8.8 ps in mode func and clock pin slew at TT by 7.3 ps on one leaf, so
its sign-off run gives SIGNOFF OPEN with 26 checks passed and those two
checks and the record on their pending rows. A trial with the fixes of
both causes (`preeq_route_5`) leaves one hold miss of 1.5 ps at a scan
input. The top was rebuilt from synthesis on `preeq_route_4`'s views in
run `shaper_route_10` (commit a7e0a82's flow, with the repair round of
commit 57095b4, record runs/shaper_closure.rst, "Fourth round"); its
sign-off run with this commit's pending rows gives SIGNOFF OPEN with 23
checks passed and routing, ir, drc, lvs, slack, electrical and levels
open. Every check that either
level misses has a row in signoff/pending with its figure. Figures of the
top below come from that run unless a row names an earlier one.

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
| partition cells | about 26,000 (size bar 39,000) | 25,896 synthesized, 32,712 placed and routed | `preeq_route_4` |
| top cells | about 14,000 (size bar 21,000) | 21,183 synthesized, 29,467 placed and routed | `shaper_route_10` |
| partition setup at SS, hold at FF | 0 | first budget: +15.1 ps, +4.3 ps (`preeq_route_3`); second budget: -8.8 ps at `scan_out[4]` in mode func, +3.5 ps (`preeq_route_4`); trial with a 15 ps setup margin: +28.2 ps, -1.5 ps at `scan_in[0]` (`preeq_route_5`) (sign-off, extracted) | as named |
| partition clock, pin to mean register | 150 to 210 ps | 169.6 ps SS, 124.4 ps TT, 99.0 ps FF (views) | `preeq_route_4` |
| partition clock pin slew at TT | 60 ps | 67.3 ps on one leaf that took two tap macros (`preeq_route_4`); within 60 ps with one macro a leaf (`preeq_route_5`); 56.9 ps in `preeq_route_3` | as named |
| partition IR drop | 0.8% | 0.51% | `preeq_route_3` |
| partition utilization at start | 54% | 54.07% | `preeq_route_3` |
| SLVT share | at most 28% | 6.29% whole design; 6.65% partition, 3.08% top | `shaper_route_10`, `make slvt-share` |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows | `make channel-widths` |
| partition DRC, router | 0 | 0 and 0 | `preeq_route_3` |
| top setup at SS, hold at FF | 0 | -36.1 ps (17 endpoints, `u_link` to `u_decode`), -4.5 ps (3 endpoints, `enc_data` inputs) (sign-off, extracted; partitions by their views; -49.9 and -15.9 ps in `shaper_route_9`), after the repair round on the routed database | `shaper_route_10` |
| top global-route overflow | 0 | 227 (246 in `shaper_route_9`) | `shaper_route_10` |
| top routing and deck | 0 | 14 router markers (sign-off: 4 M6 shorts, 2 LVS shorts) on three `u_out` nets at `u_preeq_3`'s east edge; 168 judged DRC markers, all M4.W.3 (0 markers, LVS clean and 124 M4.W.3 in `shaper_route_9`) | `shaper_route_10` |
| partition clock pins, top register groups | pins within 10 ps; groups within 15 ps of the partitions' register mean | pins within 19.2 ps; groups from -41.6 to +9.3 ps (SS, placement parasitics), the east strip halves +7.3 and +9.3 ps (+26.6 ps as one group in `shaper_route_9`) | `shaper_route_10` |
| port register skew, clock pin slew at TT | 50 ps, 60 ps | both pass at every corner (58.4 ps and 75.5 ps in `shaper_route_9`) | `shaper_route_10` |
| clock insertion, skew across both levels | 595 ps, 100 ps | 526.2 ps, 165.5 ps at SS with derates, late at a tap macro of `u_preeq_5` on the leaf that took two macros (134.2 ps in `shaper_route_9`) | `shaper_route_10`, `make clock-tree` |
| flat timing | 0 | func setup -36.1 ps SS (17 endpoints), hold +16.2 ps SS and +3.4 ps FF; FF setup and mode shift pass (-49.9 and -15.9 ps in `shaper_route_9`) | `shaper_route_10`, `make flat-timing` |
| static IR drop, both levels added | 3% (0.8% + 2.2%) | VDD 2.680%, VSS 2.679% (top 2.201% and 2.167%, over its 2.2% by 0.0008 point on VDD; partition 0.479% and 0.512%) | `shaper_route_9`, `make ir-sum` |
| partition port slack, func | second budget; no path 25 ps worse flat than alone | every group passes flat (worst +29.0 ps setup SS, +9.3 ps hold FF); four groups break the 25 ps rule, `u_preeq_3` and `u_preeq_0` `rst_n` setup (103.4 and 36.2 ps) and `u_preeq_5` `tap_read` and `tap_write` hold (51.6 and 29.5 ps) (runs/port_slack_SS.rst, _FF.rst; first budget in runs/port_slack_first_*.rst) | `shaper_route_10`, `make port-slack` |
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

Done in the first closure round (run `shaper_route_7`): sample and link
pins placed by the floorplan stage in source order, per-layer global-route
adjustments, a clock tree built by script with a buffer beside each
partition pin, the M8/M9 mesh and bumps counted from the die's centre, and
a bench at the partition's own ports. Done in the second (runs
`preeq_route_3` and `shaper_route_8`, runs/shaper_closure.rst): the
partition's grid ends at its core and its router keeps M5 and M6 out of a
0.4 um band along its outline, which the abstract leaves open (the M6
shorts with the partitions' supply pins are gone and LVS is clean); the
top's M6 keep-out band is gone; the link's valid and type registers sit in
the spine (setup -529.3 to -364.9 ps); the grid's M2-to-M7 stacks have two
cut columns (CUGR overflow 2,614 to 367); the clock-tree buffers are on the
supplies and their nets named apart from them, so every sign-off check can
read the netlist (grid, parasitics, rtl, structure, crossings, equiv, power,
gatesim, ir and lvs pass); the top's drop is within its 2.2% (2.200%).
Done in the third (run `shaper_route_9`): the top's registers at the
partitions' ports are held beside their pins during placement (no guide of
a partition output over 400 um, was 32; capacitance misses 59 to none);
the clock groups are balanced on global routing's offsets below their
taps; a clock net that global routing sends round gets straight guides
(the hub net, 552 um at global routing); the row channel takes half its
share of corridor buffers; the clock nets keep minimum width (the clock's
153 DRC markers are gone); and the repair round on the routed database is
in the chain, with a second legalization and without the clock's
non-default rule (setup -380.1 to -49.9 ps, router markers 7 to 0).

Done in the fourth (runs `preeq_route_4` and `shaper_route_10`,
runs/shaper_closure.rst, "Fourth round"): the second budget, derived from
`shaper_route_9`'s flat run, is in constraints/txs_budget_second.tcl
beside the first, with its table in doc/plan.rst; the partition was
closed again on it and the top rebuilt from synthesis on its views; each
half of the east strip has a clock tree of its own, and sign-off's port
register skew and clock pin slew pass at every corner; flat hold passes
at SS and FF; the repair round puts buffers along detoured routes where
slew fails and setup slack allows.

Open, each with its row in signoff/pending:

- the partition on the second budget (`preeq_route_4`): `scan_out`
  setup -8.8 ps in mode func, and clock pin slew 67.3 ps at TT on a leaf
  that took two tap macros. The trial `preeq_route_5` fixes both (setup
  margin 15 ps, one macro a leaf; flow changes in commit 2ced3d7) and
  misses hold by 1.5 ps at a scan input; the top has not been rebuilt on it;
- the top's timing: setup -36.1 ps at SS on 17 link-to-decoder endpoints,
  hold -4.5 ps at FF on `enc_data` inputs;
- slew over its limit on 404 pins at SS; with buffers on every detoured
  net the first trial of the repair round had 148 pins but lost 211.8 ps
  of setup;
- routing: 14 router markers, 4 M6 shorts and 2 LVS shorts, on three
  `u_out` nets at `u_preeq_3`'s east edge; routing them afresh twice in
  the repair round made 6 markers 14, and the step is taken out again
  (commit 2ced3d7; the flow at that commit is not yet run);
- DRC: 168 judged M4.W.3 markers, whose nets are not yet read;
- the top's drop: 2.2098% on VDD against 2.2%;
- skew across both levels 165.5 ps (limit 100), late at the partition
  leaf with two macros;
- the 25 ps rule on four port groups; `make port-slack` writes the table
  but does not judge the rule, which was read from its CSV for this run;
- the top's hand-off views (`make shaper-views`), not run;
- mutants: the draws of `preeq_route_3`, `shaper_route_8` and `shaper_route_9` left
  `in_rst_n` stuck at 1 (partition and top draws), `in_tap_read` stuck at 1
  and inverted `scan_en` at a stripe's clock gate as survivors. The
  partition bench now sends tap writes and data words while the
  partition's reset acts, which kills a registered tap write kept through
  reset; the others change no output that the specification defines, and
  tests/plan.rst gives how each was run. Both levels' mutant checks pass
  their bars, again in the sign-off runs of `preeq_route_4` and
  `shaper_route_10`.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the own checks; writes build/signoff/summary.rst |
| `make handoff` | GDS, LEF, netlist, SPEF and SDC of both levels in build/handoff/, with Liberty at SS, TT and FF and the SDC of each mode (`handoff-txs_preeq` for the partition alone) |
| `make preeq-gds`, `make shaper-gds` | one level to GDS |
| `make shaper-fill`, `make shaper-final` | the routed top with fill and its first final report; then the repair round on the routed database (slew, capacitance, setup, hold), its nets and the `clk` port net routed again, and the final report again |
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
a clean clone of commit 2300917 with an empty HOME in 8 min 1 s, beside
a sign-off run of the top at `-j 10`.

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
