# Blesbok-CSU

Blesbok-CSU is the continuation scheduler of a compute cluster. It sits
between the cluster's eight cores and its network router: spawn flits from the
router are stored as frames and become tasks, tasks are queued and dispatched
to the cores, and the spawn that ends each task is hashed to its home cluster
and sent back to the router. The block is hardened in ASAP7 at 900 MHz as one
top level, `csu_top`, that holds eight copies of the lane partition
`csu_lane` and 13 SRAM macros.

![The routed lane, metal layers (run lane-route-1)](runs/lane-route-1.png)

The design is not signed off. The lane is routed to GDS with its hand-off
views; the top is placed and has a first clock tree, but is not routed.

## Targets and results

Figures come from the runs named in the last column. Each run record names
the commit whose sources it used; the RTL is that of commit 1b0afe9 unless
the record says otherwise. Run records
are in `runs/`, with the run table in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| spawns accepted per 1000 cycles | at least 900 | 1000 | bench-2 (`+test=workload`) |
| tasks dispatched per 1000 cycles | at least 900 | 999 | bench-2 (`+test=workload`) |
| spawn to dispatch, idle lane | at most 14 cycles | 14 (one lane busy); 15 in 4 of 48 phases with a busy lane reading ahead in the same arm | bench-2 |
| release to receive credit, block full | at most 6 cycles | 6 | bench-2 (`+test=credit_return`) |
| March C+ BIST on all 13 macros, RTL | passes | passes in 28,776 cycles | bench-2 (`+test=bist`) |
| lane cells | at most 50,000 | 14,822 synthesized, 19,672 routed | lane-route-1 |
| top cells of its own (synthesized) | at most 45,000 (1.5 x 30,000) | 26,470 synthesized, 28,761 placed | top-place-2 |
| lane setup slack at SS | 0 or more | +31.2 ps routed | lane-route-1 |
| lane hold slack at FF | 0 or more | +1.9 ps routed | lane-route-1 |
| top placed setup slack at SS | within 56 ps of zero | +1.9 ps | top-place-2 |
| top setup and hold after the clock tree | 0 or more | -129 ps and -38 ps, repair unfinished | top-cts-1 |
| SLVT share, lane | at most 28% | 4.9% routed | lane-route-1 |
| SLVT share, top | at most 28% | 5.3% placed | top-place-2 |
| lane utilization | 58% final | 61% routed | lane-route-1 |
| top global route overflow | none | 398 at placement, east channel mouth | top-place-2 |
| line and branch coverage | 90% each | 99.8% and 99.7% | bench-2 |
| mutants caught, all modules | 26 of 30 | 28 of 30 | bench-2 |
| mutants caught, control logic | 14 of 20 | 18 of 20 | bench-2 |
| lane mutants through the top's bench | 26 of 30 and 14 of 20 | 17 of 30 and 13 of 20 | lane-signoff-2 |
| static IR drop per rail at 1.25 x peak | 3% (0.75% lane, 2.25% top) | lane 0.21%, top 3.03% on placed data | checks-1 |
| BIST on the final netlist | passes | not run | |
| sign-off (`signoff run`) at both levels | SIGNOFF PASS | lane: SIGNOFF OPEN, 25 checks pass (timing at every corner, DRC, LVS, gate simulation, IR 0.23%), mutants open; top not run | lane-signoff-2 |

## What is closed and what is open

Closed: specification, interface and design review, with the review of the
two-beat lane buses; reference model; RTL of every unit at full size;
self-checking testbench with twelve runs; constraints for the four modes at
both levels; both levels placed at full size with scan flops; the lane
through clock tree, routing, GDS and views; the top's scan chains; the
project's own checks (scan shift through every chain, four-state reset,
flat timing, IR maps, level figures), each seen to fail on a bad input; CI.

Open (misses that sign-off or the own checks measured stand in
`signoff/pending` with their figures):
- the top's clock tree and repair (skew, 17,182 hold buffers, the lane 0 to
  3 scan inputs), then routing, GDS and a whole `signoff run` of the top;
- the top's global route overflow (398 at placement, at the mouth of the east
  channel);
- the top's IR drop (3.03% at 1.25 times power on placed data, budget 2.25%);
- flat timing across a lane edge (-6.9 ps on placed data), because the lane's
  output constraints assume 3 fF where the top wire adds up to 8.7 fF;
- lane mutants caught through the top's bench (17 of 30 and 13 of 20);
- the idle path with a busy lane reading ahead in the same arm (15 cycles in
  4 of 48 phases), and a bench run with spawn bursts;
- a whole `signoff run` of the lane that passes, BIST on the top's final
  netlist, and RTL freeze.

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
`top-synth`, `top-place`, `top-cts`, `top-route-global`, `top-route`,
`top-gds`; the own checks `checks-function` (scan shift, four-state reset)
and `layout-checks` (flat timing, IR maps, level figures), with their bad
inputs in `checks-function-bad` and `layout-bad-inputs`. Results go to
`build/`.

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
