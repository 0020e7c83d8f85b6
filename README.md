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

The design is **not signed off**. The partition passes sign-off alone on
the second budget in run `preeq_route_7` (SIGNOFF PASS, 29 checks passed,
in a work tree of commit 5d55669 with the flow of a1fc38f; built at 4
threads from the placed database of `preeq_route_6`, with the flow's own
scan input figure of commit f93c098, which gives the same 755 ps as the
func SDC of commit 809bd0f). The top was rebuilt from synthesis on that
partition's views in run `shaper_route_12` (commit a1fc38f's flow, record
runs/shaper_closure.rst, "Fifth round"); its sign-off run with this
commit's pending rows gives SIGNOFF OPEN with 25 checks passed, routing,
LVS and levels passing, and ir, drc, slack, electrical and record open.
Every check that either level misses has a row in signoff/pending with its
figure. Figures of the top below come from that run unless a row names an
earlier one.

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
| partition cells | about 26,000 (size bar 39,000) | 25,896 synthesized, 32,781 placed and routed | `preeq_route_7` |
| top cells | about 14,000 (size bar 21,000) | 21,183 synthesized, 30,674 placed and routed (macros, taps and fill aside) | `shaper_route_12` |
| partition setup at SS, hold at FF | 0 | second budget, scan inputs 755 ps in mode func: +24.9 ps, +6.9 ps (sign-off, extracted; SIGNOFF PASS); first budget +15.1 ps, +4.3 ps (`preeq_route_3`) | `preeq_route_7` |
| partition clock, pin to mean register | 150 to 210 ps | 169.8 ps SS, 124.5 ps TT, 99.1 ps FF (views) | `preeq_route_7` |
| partition clock pin slew at TT | 60 ps | passes (sign-off clocks check) | `preeq_route_7` |
| partition IR drop | 0.8% | 0.48% VDD, 0.51% VSS | `preeq_route_7` |
| partition utilization at start | 54% | 54.07% | `preeq_route_3` |
| SLVT share | at most 28% | 7.78% whole design; 8.27% partition, 3.59% top | `shaper_route_12`, `make slvt-share` |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows | `make channel-widths` |
| partition DRC, router | 0 | 0 and 0 | `preeq_route_7` |
| top setup at SS, hold at FF | 0 | -37.2 ps (4 endpoints, `u_link` to `u_decode`), -0.8 ps (1 endpoint, `enc_data[251]`) (sign-off, extracted; partitions by their views; -97.9 ps and +5.2 ps in `shaper_route_11`, -36.1 and -4.5 ps in `shaper_route_10`), after the repair round on the routed database | `shaper_route_12` |
| top global-route overflow | 0 | 321 (282 in `shaper_route_11`, 227 in `shaper_route_10`) | `shaper_route_12` |
| top routing and deck | 0 | 0 router markers, LVS clean; 208 judged DRC markers, all M4.W.3, on the tap macros' rails inside the partitions (8 M6 shorts and 2 LVS shorts in `shaper_route_11`) | `shaper_route_12` |
| partition clock pins, top register groups | pins within 10 ps; groups within 15 ps of the partitions' register mean | pins within 18.7 ps; groups from -80.6 ps (the `west` group) to +12.8 ps, the east strip halves -11.6 and -11.5 ps (SS, placement parasitics) | `shaper_route_12` |
| port register skew, clock pin slew at TT | 50 ps, 60 ps | both pass at every corner (sign-off clocks check) | `shaper_route_12` |
| clock insertion, skew across both levels | 595 ps, 100 ps | 515.1 ps, 151.7 ps at SS with derates, late at a tap macro of `u_preeq_7` against an early `u_return` register (147.2 ps in `shaper_route_11`, 165.5 ps in `shaper_route_10`) | `shaper_route_12`, `make clock-tree` |
| flat timing | 0 | func setup -37.2 ps SS (4 endpoints), hold +27.1 ps SS and +6.9 ps FF; FF setup and mode shift pass (-97.9 ps setup in `shaper_route_11`, -36.1 ps in `shaper_route_10`) | `shaper_route_12`, `make flat-timing` |
| static IR drop, both levels added | 3% (0.8% + 2.2%) | VDD 2.704%, VSS 2.703% (top 2.225% and 2.191%, over its 2.2% by 0.025 point on VDD; partition 0.479% and 0.512%) | `shaper_route_12`, `make ir-sum` |
| partition port slack, func | second budget; no path 25 ps worse flat than alone | every group passes flat, and FF keeps the 25 ps rule; at SS `rst_n` of `u_preeq_3` and `u_preeq_0` (160.1 and 85.1 ps) and `win_valid` of `u_preeq_4` (60.1 ps) break it (runs/port_slack_SS.rst, _FF.rst; first budget in runs/port_slack_first_*.rst) | `shaper_route_12`, `make port-slack` |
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

Done in the fifth (runs `preeq_route_6`, `preeq_route_7`,
`shaper_route_11` and `shaper_route_12`, runs/shaper_closure.rst, "Fifth
round"): the partition passes sign-off alone on the second budget, with a
func setup figure of its own on the scan inputs (755 ps) so that the hold
buffers of each chain's first flop fit; the top is rebuilt on it; M7 is
closed over the 3.0 um beside each partition side edge, and the top routes
clean with LVS clean; hold misses fell from -4.5 ps to -0.8 ps at FF; `make
port-slack` judges the 25 ps rule, with a bad case that fails for it.

Open, each with its row in signoff/pending:

- the top's timing: setup -37.2 ps at SS on 4 link-to-decoder endpoints,
  whose nets detour round the partition rows; hold -0.8 ps at FF on one
  `enc_data` input;
- slew over its limit on 309 pins at SS. Buffering detoured nets by slew
  alone gave 168 pins and setup -97.9 ps (`shaper_route_11`), so critical
  drivers are left unbuffered; a register stage on the link-to-decoder
  paths, or their buffers in the row channel at placement, is the fix at
  the cause and is not made;
- DRC: 208 judged M4.W.3 markers on the tap macros' M4 supply rails inside
  the partitions, where the grid's V4 landing pads stand alone once the
  macro has no layout; the fix belongs in the partition's grid;
- the top's drop: 2.2248% on VDD against 2.2% (M8 at a quarter of the
  bump pitch read 2.3568% and is taken back);
- the record: the top's cell area is 161 um2 over its recorded figure, from
  the repair round's buffers;
- flat timing: func setup -37.2 ps at SS on the same link-to-decoder paths;
  flat hold passes at SS and FF;
- skew across both levels 151.7 ps (limit 100), late at a tap macro of
  `u_preeq_7` against an early `u_return` register;
- the 25 ps rule at SS on three port groups (`rst_n` of `u_preeq_3` and
  `u_preeq_0`, `win_valid` of `u_preeq_4`);
- the top's hand-off views (`make shaper-views`), not run, and the release
  run;
- the partition figures of `preeq_route_7` come from a work tree at 4
  threads; a clean `make` builds the partition again at 8 threads, and
  that build is not yet signed off;
- mutants: the draws of `preeq_route_3`, `shaper_route_8`, `shaper_route_9`,
  `preeq_route_5` and `shaper_route_10` left `in_rst_n` stuck at 1
  (partition and top draws), `in_tap_read` stuck at 1 and inverted
  `scan_en` at a stripe's clock gate as survivors. A partition bench run
  written in a copy of the bench kills three of them, but rests on which
  taps a data word without a tap read uses after a reset, which the
  interface does not define; tests/plan.rst, "Open items", gives the
  sentence it would need. Both levels' mutant checks pass their bars, again
  in the sign-off runs of `preeq_route_7` and `shaper_route_12`.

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
a clean clone of commit f85b5bb with an empty HOME in 6 min 47 s, beside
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
