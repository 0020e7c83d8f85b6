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
SIGNOFF PASS on its routed database (run `preeq_route_3`, 28 checks
passed), again with the bench of commit 789921c (sign-off run of 24
December, recorded). The top was rebuilt from placement in run
`shaper_route_9` (commit 8ef5e7a's flow, record runs/shaper_closure.rst,
"Third round"), routed clean and repaired on its routed database; its whole
sign-off run gave SIGNOFF FAIL with 23 checks passed, four open on their
pending rows (drc, slack, clocks, electrical), ir failed by 0.0008 point
(now a pending row) and routing failed only on its stale pending row (since
removed). Every check that it misses has a row in signoff/pending with its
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
| partition cells | about 26,000 (size bar 39,000) | 25,896 synthesized, 32,255 placed and routed | `preeq_route_2` |
| top cells | about 14,000 (size bar 21,000) | 21,183 synthesized, 29,165 placed and routed | `shaper_route_9` |
| partition setup at SS, hold at FF | 0 | +15.1 ps, +4.3 ps (sign-off, extracted) | `preeq_route_3` |
| partition clock, pin to mean register | 150 to 210 ps | 172.0 ps SS, 101.3 ps FF (views); skew 30.3 ps | `preeq_route_3` |
| partition clock pin slew at TT | 60 ps | 56.9 ps | `preeq_route_3` |
| partition IR drop | 0.8% | 0.51% | `preeq_route_3` |
| partition utilization at start | 54% | 54.07% | `preeq_route_3` |
| SLVT share | at most 28% | 6.19% whole design; 6.51% partition, 3.38% top | `shaper_route_9`, `make slvt-share` |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows | `make channel-widths` |
| partition DRC, router | 0 | 0 and 0 | `preeq_route_3` |
| top setup at SS, hold at FF | 0 | -49.9 ps (11 endpoints), -15.9 ps (51 endpoints) (sign-off, extracted; partitions by their views; -364.9 and -55.6 ps in `shaper_route_8`), after the repair round on the routed database | `shaper_route_9` |
| top global-route overflow | 0 | 246 (367 in `shaper_route_8`); 4 guides over 400 um (32), the hub net's detour replaced by straight guides | `shaper_route_9` |
| top routing and deck | 0 | 0 router markers after the repair round (7 before it; 201 in `shaper_route_8`), LVS clean; 124 judged DRC markers, all M4.W.3, in two places | `shaper_route_9` |
| partition clock pins, top register groups | pins within 10 ps; groups within 15 ps of the partitions' register mean | pins within 16.7 ps; groups from -22.0 to +26.6 ps (SS, placement parasitics), from -8.9 to +32.3 ps with global routing's offsets, west +106.8 ps | `shaper_route_9` |
| port register skew | 50 ps | 58.4 ps SS, 50.9 TT, FF passes, at `u_out/smp_valid` (81.8 ps in `shaper_route_8`) | `shaper_route_9` |
| clock insertion, skew across both levels | 595 ps, 100 ps | 522.4 ps, 134.2 ps at SS with derates, from `u_out` to `u_window` registers (544.8 and 158.9 ps in `shaper_route_8`) | `shaper_route_9`, `make clock-tree` |
| flat timing, func | 0 | setup -49.9 ps SS, FF passes; hold -5.9 ps SS and -15.9 ps FF (-364.9 and -64.0 ps in `shaper_route_8`) | `shaper_route_9`, `make flat-timing` |
| static IR drop, both levels added | 3% (0.8% + 2.2%) | VDD 2.680%, VSS 2.679% (top 2.201% and 2.167%, over its 2.2% by 0.0008 point on VDD; partition 0.479% and 0.512%) | `shaper_route_9`, `make ir-sum` |
| partition port slack, func | first budget | every group passes flat at SS; at FF 4 groups miss hold, worst -7.5 ps (`u_preeq_4/eq_data`), and `eq_data` and `win_data` hold are up to 58.7 ps worse flat than alone (runs/port_slack_SS.rst, _FF.rst) | `shaper_route_9`, `make port-slack` |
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

Open, each with its row in signoff/pending:

- the top's timing: setup -49.9 ps at SS on 11 link-to-decoder endpoints,
  hold -7.6 ps SS, -8.5 ps TT and -15.9 ps FF on scan and link inputs;
- slew over its limit on 519 pins at SS, on the window launch registers'
  inputs beside the far partitions, the return side's buffers, `u_out` and
  `u_decode`, where the repair round's `repair_design` could not buffer
  (RSZ-0075);
- the clocks: port register skew 58.4 ps at SS (limit 50) and skew across
  both levels 134.2 ps (limit 100), with the output registers about 30 ps
  after the partitions' register mean; clock pin slew 75.5 ps at TT on 5
  `u_link` registers;
- DRC: 124 judged M4.W.3 markers in two places, whose nets are not yet
  read;
- the top's drop: 2.2008% on VDD against 2.2%;
- flat timing and the port slack table on the first budget (see the table
  above); the second budget is not adopted, and the partition is not
  re-closed on one;
- the top's hand-off views (`make shaper-views`), not run;
- mutants: the draws of `preeq_route_3`, `shaper_route_8` and `shaper_route_9` left
  `in_rst_n` stuck at 1 (partition and top draws), `in_tap_read` stuck at 1
  and inverted `scan_en` at a stripe's clock gate as survivors. The
  partition bench now sends tap writes and data words while the
  partition's reset acts, which kills a registered tap write kept through
  reset; the others change no output that the specification defines, and
  tests/plan.rst gives how each was run. Both levels' mutant checks pass
  their bars.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the own checks; writes build/signoff/summary.rst |
| `make handoff` | GDS, LEF, netlist, SPEF and SDC of both levels in build/handoff/, with Liberty at SS, TT and FF for the partition and at SS and FF for the top (`handoff-txs_preeq` for the partition alone) |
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
a clean clone of commit e340f5d with an empty HOME in 9 min 49 s, beside
the own timing checks on 8 threads.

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
