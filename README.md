# Blesbok-CSU

Blesbok-CSU is the continuation scheduler of a compute cluster. It sits
between the cluster's eight cores and its network router: spawn flits from the
router are stored as frames and become tasks, tasks are queued and dispatched
to the cores, and the spawn that ends each task is hashed to its home cluster
and sent back to the router. The block is hardened in ASAP7 at 900 MHz as one
top level, `csu_top`, that holds eight copies of the lane partition
`csu_lane` and 13 SRAM macros.

![The routed lane, metal layers (run lane-route-1)](runs/lane-route-1.png)

The lane is signed off (SIGNOFF PASS, runs lane-signoff-4 and lane-signoff-5)
and routed to GDS with its hand-off views. The top is routed and streamed
(run f of top-route-2, run h of top-route-4), but not signed off. Run h
carries the redrawn supply grid and the tree that hangs memory clocks and
clock gates by arrival (top-route-3); its detailed route was cut to nine
iterations so that it could be signed off in the same session, and left
1,739 violations, 1,643 of them where the gap between lanes 6 and 7 opens
into the strip beside frame bank 1. Its sign-off run (top-signoff-3 in
top-route-4) brings the IR drop from 2.82% to 1.87% VDD (1.80% VSS) against
the 1.8% limit, leaves routing, DRC, LVS, slack, slew and IR open, and had
not finished its clocks check when this work landed. Run j (top-route-4) places the top again with that mouth kept
partly free and sizes and splits the clock tree for the 60 ps edge; it had
reached its global route stage at this commit.

![Run h, routed (top-route-4)](runs/top-route-h.png)

RTL freeze is declared at commit b2cf4ad. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column. Each run record names
the commit whose sources it used; the RTL is that of commit 1b0afe9 unless
the record says otherwise (bench-3, top-grt-1, top-grt-2 and top-route-1 to top-route-4 use commit b2cf4ad). Run records
are in `runs/`, with the run table in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| spawns accepted per 1000 cycles | at least 900 | 1000 | bench-3 (`+test=workload`) |
| tasks dispatched per 1000 cycles | at least 900 | 999 | bench-3 (`+test=workload`) |
| spawn to dispatch, idle lane | at most 14 cycles | 14 over single probes and 288 bursts swept over the busy lanes' read phases | bench-3 |
| release to receive credit, block full | at most 6 cycles | 6 | bench-3 (`+test=credit_return`) |
| March C+ BIST on all 13 macros, RTL | passes | passes in 28,776 cycles | bench-3 (`+test=bist`) |
| lane cells | at most 50,000 | 14,822 synthesized, 19,672 routed | lane-route-1 |
| top cells of its own (synthesized) | at most 45,000 (1.5 x 30,000) | 26,470 synthesized, 37,237 routed (run f), 37,291 routed (run h) | top-route-2, top-route-4 |
| lane setup slack at SS | 0 or more | +31.2 ps routed | lane-route-1 |
| lane hold slack at FF | 0 or more | +1.9 ps routed | lane-route-1 |
| top placed setup slack at SS | within 56 ps of zero | +1.9 ps | top-place-2 |
| top setup and hold after the clock tree | 0 or more | -0.15 ps and +8.1 ps with estimated parasitics, 4,311 hold buffers (run e, lane views with the input slew budget); -0.41 ps and +3.89 ps, 3,281 hold buffers (run h); -5.27 ps and -2.76 ps, 3,317 hold buffers (run j) | top-route-2, top-route-3, top-route-4 |
| top setup and hold at global route | 0 or more | -63.6 ps and -1.8 ps after repair on the router's parasitics (run c); -123.6 ps and -5.45 ps with no overflow (run h, frame bank 1's address; +0.14 ps before the hold pass); -2.97 ps and -13.89 ps with no overflow, after a sizing pass that follows the hold pass (run j) | top-route-1, top-route-3, top-route-4 |
| SLVT share, lane | at most 28% | 4.9% routed | lane-route-1 |
| SLVT share, top | at most 28% | 4.6% routed (run f), 5.0% (run h) | top-route-2, top-route-4 |
| lane utilization | 58% final | 61% routed | lane-route-1 |
| top global route overflow | none | 0 with a 10% routing reserve (run f) | top-route-2 |
| top detailed route violations | none | 913 after four iterations (run f), most between frame bank 1 and lanes 6 and 7; 193 after 20 iterations (run e, cut off, top-route-3); 1,739 after nine iterations (run h, 1,643 of them where the gap between lanes 6 and 7 meets the strip) | top-route-2, top-route-3, top-route-4 |
| top setup and hold, extracted (flow's own extraction) | 0 or more | -408.6 ps and -50.2 ps without the repair on global-route parasitics (run f); -193.5 ps and -47.3 ps (run h) | top-route-2, top-route-4 |
| line and branch coverage | 90% each | 99.8% and 99.7% | bench-3 |
| mutants caught, all modules | 26 of 30 | 27 of 30 | bench-3 |
| mutants caught, control logic | 14 of 20 | 18 of 20 | bench-3 |
| lane mutants through the top's bench | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | lane-signoff-3 |
| static IR drop per rail at 1.25 x peak | 3% (0.75% lane, 2.25% top) | lane 0.29%, top 2.43% (VDD) and 2.60% (VSS), sums 2.64% and 2.89%, on routed data | checks-3 |
| BIST on the final netlist | passes | passes in sign-off's gate simulation of the top's final netlist | top-signoff-1 |
| sign-off (`signoff run`) at both levels | SIGNOFF PASS | lane: SIGNOFF PASS, 27 checks (lane-signoff-5); top: SIGNOFF FAIL, 21 checks pass, routing, DRC, LVS, slack, slew, clocks and IR open (run f); run h: routing, DRC, LVS, slack, slew and IR open, clocks and three timing checks not finished at landing | top-signoff-2 in top-route-2, top-signoff-3 in top-route-4 |

## What is closed and what is open

Closed: specification, interface and design review, with the review of the
two-beat lane buses; reference model; RTL of every unit at full size, frozen
at commit b2cf4ad; self-checking testbench with twelve runs, coverage and
mutants above their bars at both levels; constraints for the four modes at
both levels; the lane through routing, GDS, views and sign-off (SIGNOFF
PASS); the top's scan chains (all 20 chains shift on the routed top), clock trees,
repair stages and global route without overflow; the project's
own checks (scan shift through every chain, four-state reset, flat timing, IR
maps, level figures), each seen to fail on a bad input; CI.

Open (misses that sign-off or the own checks measured stand in
`signoff/pending` with their figures):
- the top's detailed route: run h's nine iterations left 1,739 violations,
  1,643 of them at x 190 to 212 um, y 70 to 110 um, where the gap between
  lanes 6 and 7 opens into the strip beside frame bank 1 (run f's 913 after
  four lay in the same strip), with the routing, DRC and LVS misses that
  follow from it (47 shorts in top-signoff-3); run j keeps that mouth at 40%
  density in placement and reaches global route without overflow, at -2.97
  ps setup and -13.89 ps hold on the router's parasitics (top-route-4), but
  is not yet routed in detail;
- the top's timing on extracted parasitics (run h in top-signoff-3: -193.5
  ps setup at SS on the frame store's gated write address into frame bank
  0, -47.3 ps hold at FF), slew (462 pins over their limit at SS, on nets
  through the unfinished route) and clocks; the ECO stage on the routed
  database is off (run c's rerouted every net; a probe on the routed lane
  kept the untouched nets' wires, top-route-4), and was not run on run h;
- the top's IR drop: 1.87% VDD and 1.80% VSS in top-signoff-3 on run h's
  grid against the top's 1.8% at the workload's power (2.82% and 2.33% on
  run f's grid); the worst points are the spawn memories' supply pins,
  whose power is an estimate; 2.43% and 2.60% against the 2.25% share at
  1.25 times that power in checks-3 (run c, not measured again);
- the lanes' clock inputs: the views take an ideal clock edge, while the
  top's tree gives 26 to 97 ps, and a lane's registers read 3 to 4 ps less
  slack inside the top than alone (checks-5); the lane's utilization is
  60.8% of its core against 58%.

## Building and testing

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, the ASAP7 platform
of OpenROAD-flow-scripts under `/opt/orfs/flow/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci` (CI runs it through `.ci/run`). It runs:
- `signoff lock`, and the reference model (`python3 model/csu_model.py`);
- `signoff run` with `lock,design,bench,mutants` on the top and
  `lock,design,bench` on the lane;
- the lane through global placement (`make lane-gpl-ci`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply;
- `signoff run --early` on the placed lane and on the synthesized top, the
  latter with placement-stage lane views (`make lane-views-placed`);
- the floorplan and scan check of the placed lane (`make check-floorplan-ci`),
  which is also run on a lane with one pin moved and must fail there.

Other targets: `make lane-synth`, `lane-place`, `lane-cts`, `lane-route`,
`lane-final`, `lane-gds`, `lane-views` (hand-off views from the routed lane),
`lane-views-tree` (views from the lane's tree stage, for an early top run),
`top-synth`, `top-place`, `top-cts`, `top-route-global`, `top-route`,
`top-gds`; the own checks `checks-function` (scan shift, four-state reset)
and `layout-checks` (flat timing, IR maps, level figures), with their bad
inputs in `checks-function-bad` and `layout-bad-inputs`; `grid-variant` (a study
of the top's supply grid: the grid drawn again with `TOP_*` settings on a
later stage and its drop in the own IR model); `signoff-lane` and
`signoff-top` run the whole sign-off of a level. The top's finish stage writes its port order file
(`csu_top.ports`) and SDC beside its netlist, SPEF and GDS; the ECO stage on
the routed top runs only with `TOP_ECO=1`. The scan shift check reads
the final databases of both levels. Results go to `build/`. Make compares
each source by content (`scripts/source_times.py` gives a file the time its
content last changed), so a fresh checkout over a kept `build/` rebuilds only
what changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | cycle-level reference model |
| `rtl/`, `sim/` | RTL, one module per file; own models of the SRAM macros |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, scan, power grid, placement and routing scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
| `runs/` | run table, run records, pictures |
