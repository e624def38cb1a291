# Blesbok-CSU

Blesbok-CSU is the continuation scheduler of a compute cluster. It sits
between the cluster's eight cores and its network router. Spawn flits from
the router are stored as frames and become tasks, tasks are queued and
dispatched to the cores, and the spawn that ends each task is hashed to its
home cluster and sent back to the router. The block is hardened in ASAP7 at
900 MHz as one top level, `csu_top`, that holds eight copies of the lane
partition `csu_lane` and 13 SRAM macros.

The design is not signed off. The lane is signed off (SIGNOFF PASS,
lane-signoff-10). The top of record is run x (top-route-11, RTL of commit
fa74110, the flow of commit 9621841), built by make from synthesis on the
routed lane's views. Its detailed route leaves 213 violations after two
passes, 209 of them in one patch of the frame allocator's logic, and its
sign-off is SIGNOFF FAIL (top-signoff-8) on a stale open row of the macros
check alone, which passes with that row removed; open are routing, DRC and
LVS in that patch, hold at the lanes' `core_dsp_ready` inputs at FF
(-33.9 ps), static IR, slew and clock slew. The RTL has changed since run x
(commit fa70795, bench-6), and the top's run on it is not yet recorded.

![Run x at global route, routing usage by gcell: green 70 to 90%, yellow 90 to 100%, red over (top-route-11)](runs/top-grt-x.png)

## Targets and results

One current figure per target. Runs are recorded in `runs/`, with the run
table in `runs/runs.rst`. The RTL is that of commit fa70795 in the bench
rows, and that of commit fa74110 in the layout rows of run x and the runs
before it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| spawns accepted per 1000 cycles | at least 900 | 1000 | bench-6 |
| tasks dispatched per 1000 cycles | at least 900 | 999 | bench-6 |
| spawn to dispatch, with a free frame and an idle lane | at most 14 cycles | 14, except in two listed misses: 19 for bursts into the idle lanes of one arm (15 for pairs, also where the other arm's idle lane holds only a reservation bound to its spawn), and 211 while no idle lane holds a free spawn reservation and none can be granted (reservations granted at `RESERVE_SIZE`, or granted plus occupied spawn-out slots at 64; measured at 64 with seven busy lanes holding 56 and 8 spawns waiting) | bench-6 |
| release to receive credit, block full | at most 6 cycles | 6 | bench-6 |
| March C+ BIST on all 13 macros, RTL | passes | passes in 28,776 cycles | bench-6 |
| BIST on the routed netlists | passes, and reports a stuck bit | passes on run x's top with the lane in 28,776 cycles from 3 starts; a stuck bit in one spawn-in macro is reported for that macro alone | top-route-11 (run x) |
| line and branch coverage | 90% each | 99.8% and 99.7% | bench-6 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one argued equivalent, one open) | bench-6 |
| lane cells | at most 50,000 | 20,154 routed | lane-route-2 (lane c), rebuilt in top-route-10 |
| top cells of its own | at most 30,000 | 26,840 synthesized | top-route-11 (run x) |
| lane outline | at most 6,450 um2, 58% (57 to 59%) | 6,400.2 um2, 58.5% routed | lane-route-2 |
| top bounding box, notch | at most 101,000 um2, the middle third of the north edge | 99,165 um2, exactly the middle third | top-route-7, top-route-8 |
| lane setup and hold, routed | 0 or more | +13.4 ps and +1.83 ps | lane-route-2 (lane c), rebuilt in top-route-10, lane-signoff-10 |
| top setup and hold after the tree | 0 or more | -3.99 ps (`u_lane7/scan_in[0]`) and -18.12 ps (lane 3's `core_dsp_ready`) | top-route-11 (run x) |
| top setup and hold at global route | 0 or more | +0.54 ps at the end of the stage, +10.00 ps after its hold repair | top-route-11 (run x) |
| top global route overflow | none | 0 | top-route-11 (run x) |
| top detailed route violations | none | 213 after two passes of 10 and 12 iterations (594 after the first), 209 in one patch of the frame allocator's logic | top-route-11 (run x) |
| top setup and hold, extracted | 0 or more | setup met in every mode and corner (+12.4 ps); hold -33.9 ps at FF on 207 endpoints, the lanes' `core_dsp_ready` inputs worst | top-signoff-8 |
| static IR drop at 1.25 times the peak | 0.75% lane, 2.25% top, 3% in all | lane 0.202% and 0.229%, top 2.079% and 2.222%, sums 2.281% and 2.451% (VDD, VSS; estimates) | top-route-11 (run x, own check) |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-signoff-10 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: a stale open row of the macros check (the check passes without it); open: routing, DRC, LVS, IR, slack, clocks, slew; 21 checks passed | top-signoff-8 (run x) |

## What is closed and what is open

Closed: specification, interface and design review; reference model; RTL
of every unit at full size, frozen at commit b2cf4ad and changed three times since
(the frame store's `bank_busy` register, commit 9b49d2d, exactly equivalent to
the registers it copies and checked by an assertion; the frame store's
lone-task flag and the lane choice's count of its own send, commit b8a1bac,
bench-4; the lane choice's reservation rank, commit fa74110, bench-5; the
lane choice's count of reservations not bound to a spawn, commit fa70795,
bench-6; each with a test that fails on the RTL before it); the testbench
with coverage and mutants over their bars; constraints for the four modes at both levels; the lane at 58% of its
outline through routing, its hold ECO stage, GDS, views and sign-off; the
top's outline with the notch exactly the middle third of the north edge;
BIST on the routed netlists with a stuck-bit case; IR maps at 1.25 times the
peak; the own checks, each seen to fail on a bad input; CI.

Open (each miss of sign-off or of an own check stands in `signoff/pending`):
- The 14-cycle limit from spawn to dispatch is missed in two cases. Spawns
  in consecutive cycles into the idle lanes of one arm wait for that arm's
  frame bus, which carries one frame every two cycles: bursts of four
  within 19 cycles and of two within 15 while the other arm's lanes read
  ahead (measured, not checked), and pairs in 14 and 15 where the other
  arm's only idle lane holds just a reservation bound to its spawn
  (checked). A spawn while no idle enabled lane holds a free reservation
  (one not bound to a spawn) and none can be granted, since reservations
  granted is at `RESERVE_SIZE` or reservations granted plus occupied
  spawn-out slots is 64, waits until a reservation comes back or the
  network takes a spawn: 211 cycles at the 64 limit with seven busy lanes
  holding 56 reservations and 8 spawns waiting, 11 after the busy tasks
  were let end (measured, not checked); the case at the `RESERVE_SIZE`
  limit is not measured (bench-6). With all 64 spawn-out slots occupied
  every task waits by design.
- The top's sign-off on run x is SIGNOFF FAIL and open on seven checks,
  with 21 passed (top-route-11, top-signoff-8). The failed check is macros,
  whose open row in `signoff/pending` named the tree-stage abstract that run
  w's floorplan had read; run x's floorplan read the routed lane's, nothing
  failed under the row, and a macros-only sign-off run with the row removed
  passes. The detailed route leaves 213 violations after two passes of 10
  and 12 iterations, 209 of them in one patch of 6 by 9 um east of the
  spawn-out buffer column, where about 350 cells of the frame allocator's
  bank free maps stand; routing (213 items), DRC (3 rules, 10 markers) and
  LVS (26 shorts) read them there. Why the placer packed the allocator's
  logic into that patch was not looked into.
- Hold misses by 33.9 ps at FF on 207 endpoints, worst at the lanes'
  `core_dsp_ready` inputs, ports that reach the lane pins without a buffer.
  The global route stage's lane windows delayed every lane's clock by about
  56 ps from the flow's own port margins (inputs +66.7 ps, outputs -21.1
  ps), and the flow's ECO stage then read -4.32 ps at those pins; why the
  flow's margins differ from sign-off's was not traced. Setup is met in
  every mode and corner. Flat timing also misses at the top's ports
  (setup -22.1 ps at SS, hold -16.4 ps at FF).
- Static IR reads 2.074% (VDD) and 2.153% (VSS) against the top's 1.8%,
  worst at the spawn memories' clock buffers on the south edge. 117 pins are
  over the slew limit at SS, worst lane 6's `scan_in[1]` (673.5 ps); 6
  register clock pins are over 60 ps of slew at TT (worst 85.6 ps in the
  frame store's read registers). Port skew now passes (43.1 ps against
  55.6 ps).
- `make handoff` fails on run x (it passed on run w): its SDC check reads
  the func mode's FF sum of negative hold slack at -1,140.548 ps from the
  written SDC against -1,140.559 ps from the original constraints, beyond
  its one-unit tolerance, since the sum runs over 207 failing endpoints each
  written to 0.001 ps (top-route-11).
- The port registers' clock balance at global route is off: after it had
  moved clock pins, the setup repair stopped with EST-0104 (inconsistent
  parasitics state) in run w, and the cause is not found; run x ran without
  it.
- At run w's tree the frame store's write gate stood 58 ps after the
  registers' mean, so the spawn-in head to write register paths took hold
  buffers (HB4xp67 cells, 628 in the bank 0 gap); run x's tree was not
  measured for it (1,443 hold buffers in all after its repair).
- The IR maps in `runs/` are run w's (ir-maps-2, in top-route-10) and were
  not drawn again for run x; run x's own IR check passes (top 2.079% and
  2.222% against 2.25%).
- `make signoff` has not been run as one command. Run x's top ran from
  synthesis to GDS as one make command in 3 hours 5 minutes, on the lane of
  run w, and the two sign-offs and the own checks ran after it one by one.
- Mutants: one control-logic survivor is argued equivalent without a proof
  and one (the BIST in-flight flag's last compare) is not caught, since the
  specification's BIST length range contains it (mutants-2, bench-6).
- IR figures rest on estimated macro power.

## Building and testing

The project needs the tools installed on its machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
the klayout module (`$PYTHON_EXE`), the ASAP7 platform of
OpenROAD-flow-scripts under `/opt/orfs/flow/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which CI runs through `.ci/run`. It runs
`signoff lock`, the reference model, `signoff run` with
`lock,design,bench,mutants,coverage` on the top and `lock,design,bench` on
the lane, the lane through global placement, `signoff run --early` on the
placed lane and the synthesized top, and the floorplan and scan check of the
placed lane, which must also fail on a lane with one pin moved.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, both sign-offs, the own checks and the hand-off views; fails if any fails |
| `make lane-gds`, `make lane-views` | the lane to GDS with its hold ECO stage, and its views for the top |
| `make top-lane-views`, `make top-gds` | a snapshot of the lane's views for the top, and the top to GDS |
| `make signoff-lane`, `make signoff-top` | `signoff run` on one level |
| `make checks-function` | scan shift through every chain and the four-state reset, on the routed netlists |
| `make layout-checks` | flat timing, IR drop at 1.25 times the peak and the level figures |
| `make ir-maps` | IR maps of both levels and rails at 1.25 times the peak, with pictures |
| `make bist-netlist`, `make bist-netlist-stuck` | March C+ BIST on the routed netlists, and with one stuck bit that BIST must report |
| `make handoff` | GDS, netlist, SPEF, LEF, Liberty, SDC and port order of each level in `build/handoff/` |

The top's tree stage is the designed distribution of `flow/top/clock_tree.tcl`
(`TOP_TREE=patched` runs the earlier `cts.tcl`). Its ECO stage on the routed
database swaps threshold flavours (`TOP_ECO=swap`, the default), adds sizing
and hold buffers with an incremental route (`TOP_ECO=buffer`) or is skipped
(`TOP_ECO=0`). Thread counts are pinned per stage (`NUM_THREADS`,
`LANE_ROUTE_THREADS`, `TOP_ROUTE_THREADS`).

Each own check has a bad input in `tests/cases/` on which it is seen to fail
(`checks-function-bad`, `layout-bad-inputs`, `bist-netlist-stuck`). Results
go to `build/`. Make compares each source by content, so a fresh checkout
over a kept `build/` rebuilds only what changed.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | cycle-level reference model |
| `rtl/`, `sim/` | RTL, one module per file; models of the SRAM macros |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, scan, power grid, placement and routing scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
| `runs/` | run table, run records, pictures |
