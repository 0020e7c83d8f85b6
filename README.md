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
flow). The top was rebuilt in run `shaper_route_7` (commit 084e0e7's flow,
record runs/shaper_closure.rst) with edge pins placed by source, a designed
clock tree, a grid and bump plan counted from the die's centre and per-layer
global-route adjustments, routed with six detailed passes to GDS, and its
whole sign-off run gave SIGNOFF FAIL: 14 checks passed; grid and
parasitics failed, and gatesim, equiv, rtl, structure, crossings, power and
ir could not run, all on one fault of the clock-tree script (see Open);
routing, drc, lvs, slack, clocks and electrical stay open. Every check that
it misses has a row in signoff/pending with its figure. Figures of the top below come from that run
unless a row names `shaper_route_5`.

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
| top cells | about 14,000 (size bar 21,000) | 19,259 counted by sign-off's size check (21,183 synthesized), 26,143 placed | `shaper_route_7` |
| partition setup at SS, hold at FF | 0 | +15.1 ps, +4.4 ps (sign-off, extracted) | `preeq_route_2` |
| partition clock, pin to mean register | 150 to 210 ps | 172.1 ps SS, 101.3 ps FF (views); skew 30.3 ps | `preeq_route_2` |
| partition clock pin slew at TT | 60 ps | 56.9 ps | `preeq_route_2` |
| partition IR drop | 0.8% | 0.51% | `preeq_route_2` |
| partition utilization at start | 54% | 54.07% | `preeq_route_2` |
| SLVT share | at most 28% | 5.91% whole design; 6.51% partition, 0.68% top | `shaper_route_5`, `make slvt-share` |
| channels between partitions | at most 12 um | 11.988 um columns, 11.340 um rows | `make channel-widths` |
| partition DRC, router | 0 | 0 and 0 | `preeq_route_2` |
| top setup at SS, hold at FF | 0 | -529.3 ps, -12.7 ps (sign-off, extracted; partitions by their views; -2,134.8 and -221.3 ps in `shaper_route_5`) | `shaper_route_7` |
| top global-route overflow | 0 | 2,614 (19,906 in `shaper_route_5`), longest guide 634 um | `shaper_route_7` |
| top routing and deck | 0 | 1,365 router markers after six passes, 2 LVS shorts; V6 spacing 12 markers (68,648 in `shaper_route_5`), 12 rules on router wires | `shaper_route_7` |
| partition clock pins, top register groups | pins within 10 ps; groups within 15 ps of the partitions' register mean | pins within 4.1 ps; groups from -10.5 to +17.2 ps (SS, placement parasitics) | `shaper_route_7` |
| port register skew | 50 ps | passes at every corner (151.8 ps in `shaper_route_5`) | `shaper_route_7` |
| clock insertion, skew across both levels | 595 ps, 100 ps | 397.8 ps, 138.8 ps at SS with derates (986.9 and 532.2 ps in `shaper_route_5`) | `shaper_route_7`, `make clock-tree` |
| flat timing, func | 0 | setup -2,134.8 ps SS, hold -280.5 ps SS and -269.0 ps FF | `shaper_route_5`, `make flat-timing` |
| static IR drop, both levels added | 3% (0.8% + 2.2%) | VDD 3.614%, VSS 3.298% (top 3.135% and 2.786%); sign-off's ir check could not read `shaper_route_7`'s netlist, and a trial of the new grid on `shaper_route_5`'s database read 1.432% and 1.757% | `shaper_route_5`, `make ir-sum` |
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

Done in this round (run `shaper_route_7`, runs/shaper_closure.rst): sample
and link pins placed by the floorplan stage over whole edges in source order,
per-layer global-route adjustments (overflow 19,906 to 2,614, no detour
longer than 634 um), a clock tree built by script with a buffer beside each
partition pin (insertion 397.8 ps, port skew within its limit, hold at FF
-12.7 ps against -221.3), the M8/M9 mesh and bumps counted from the die's
centre with a cut pitch on the M2-to-M7 stacks, an M6 keep-out beside the
partitions, and a bench at the partition's own ports. The locked outline
goals are in the limits, and the cell ceiling is no longer a pending row.

Open, each with its row in signoff/pending:

- the top's routing: 1,365 router markers after six passes and 2 LVS
  shorts, most at the partitions' side edges, where their M6 supply straps
  reach the edge over the pin column (the keep-out band did not cure it;
  the fix is in the partition's grid); 2,614 of global overflow left;
- the hand-built clock buffers: their supply pins were left unconnected and
  each output net was named like its buffer, so sign-off's grid and
  parasitics checks fail and its gatesim, equiv, rtl, structure,
  crossings, power and ir checks could not read the netlist; the
  tree script is fixed (supplies connected with the dont_touch hold lifted,
  since global_connect passes over dont_touch cells, and nets named with
  _out) and a trial of the tree stage ran with it, but no routed run has it
  yet;
- the top's timing: setup -529.3 ps at SS from the link registers to
  `u_decode` and `u_fifo`, hold -12.7 ps at FF, slew on 1,896 pins and
  capacitance on 117; the repair round on the routed database
  (`make shaper-eco`) reached -155.1 ps before its router pass, which met
  14,464 violations, and was stopped, so it is not in the chain;
- clock skew across both levels 138.8 ps (limit 100) and clock pin slew
  119.8 ps at TT, on u_return registers that the tree builder hung on upper
  nets of the east tap;
- the top's drop: not measured on `shaper_route_7` (see above); flat timing
  and the port slack table were not run again on it; the second budget
  waits for a top that routes clean;
- the top's hand-off views (`make shaper-views`), not run;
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
| `make handoff` | GDS, LEF, netlist, SPEF and SDC of both levels in build/handoff/, with Liberty at SS, TT and FF for the partition and at SS and FF for the top (`handoff-txs_preeq` for the partition alone) |
| `make preeq-gds`, `make shaper-gds` | one level to GDS |
| `make shaper-eco` | the repair and router round on the routed top (not yet in the chain; stopped in run `shaper_route_7`) |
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
