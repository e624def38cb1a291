# Blesbok-CSU

Blesbok-CSU is the continuation scheduler of a compute cluster. It sits
between the cluster's eight cores and its network router. Spawn flits from
the router are stored as frames and become tasks, tasks are queued and
dispatched to the cores, and the spawn that ends each task is hashed to its
home cluster and sent back to the router. The block is hardened in ASAP7 at
900 MHz as one top level, `csu_top`, that holds eight copies of the lane
partition `csu_lane` and 13 SRAM macros.

The design is not signed off. The lane is signed off (SIGNOFF PASS,
lane-signoff-11). The top of record is run y (top-route-12, RTL of commit
fa70795, the flow of commit eb7db81), built by make from synthesis on
the routed lane's views. Its detailed route's second pass stopped on a
router error (DRT-1231), so the first pass's route stands, with 444
violations in two patches of the frame allocator's logic. Its sign-off is
SIGNOFF FAIL (top-signoff-9) on a stale open row of the slack check alone:
setup and hold are met in every mode and corner, and a slack-only run with
that row removed passes. Open are routing, DRC and LVS in those patches,
static IR, slew, clock slew and port skew. Both sign-offs ran on the
testbench of commit 572663d. The testbench has since gained a core reset
whose first edge takes task ends (bench-7), on which the bench, coverage
and mutants checks have run at the top and the bench check at the lane;
the netlist simulations and the other checks have not run on it.

![Run y at global route, routing usage by gcell: green 70 to 90%, yellow 90 to 100%, red over (top-route-12)](runs/top-grt-y.png)

## Targets and results

One current figure per target. Runs are recorded in `runs/`, with the run
table in `runs/runs.rst`. The RTL is that of commit fa70795 unless a row
says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| spawns accepted per 1000 cycles | at least 900 | 1000 | bench-7 |
| tasks dispatched per 1000 cycles | at least 900 | 999 | bench-7 |
| spawn to dispatch, with a free frame and an idle lane | at most 14 cycles | 14, except in two listed misses: 19 for bursts into the idle lanes of one arm (15 for pairs, also where the other arm's idle lane holds only a reservation bound to its spawn), and 211 while no idle lane holds a free spawn reservation and none can be granted (reservations granted at `RESERVE_SIZE`, or granted plus occupied spawn-out slots at 64; measured at 64 with seven busy lanes holding 56 and 8 spawns waiting) | bench-7 |
| release to receive credit, block full | at most 6 cycles | 6 | bench-7 |
| March C+ BIST on all 13 macros, RTL | passes | passes in 28,776 cycles | bench-7 |
| BIST on the routed netlists | passes, and reports a stuck bit | passes on run y's top with the lane in 28,776 cycles from 3 starts; a stuck bit in one spawn-in macro is reported for that macro alone | top-route-12 (run y) |
| line and branch coverage | 90% each | 99.8% and 99.7% | bench-7 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one argued equivalent, one open) | bench-7 |
| lane cells | at most 50,000 | 20,154 routed | lane-route-2 (lane c), rebuilt in top-route-10 |
| top cells of its own | at most 30,000 | 27,079 synthesized | top-route-12 (run y) |
| lane outline | at most 6,450 um2, 58% (57 to 59%) | 6,400.2 um2, 58.5% routed | lane-route-2 |
| top bounding box, notch | at most 101,000 um2, the middle third of the north edge | 99,165 um2, exactly the middle third | top-route-7, top-route-8 |
| lane setup and hold, routed | 0 or more | +13.4 ps and +1.83 ps | lane-route-2 (lane c), rebuilt in top-route-10, lane-signoff-11 |
| top setup and hold after the tree | 0 or more | -0.10 ps (`u_lane3/scan_in[0]`) and -26.71 ps (lane 3's `core_dsp_ready`) | top-route-12 (run y) |
| top setup and hold at global route | 0 or more | -56.43 ps at the end of the stage (`scan_out[14]`, one endpoint), +5.68 ps | top-route-12 (run y) |
| top global route overflow | none | 0 | top-route-12 (run y) |
| top detailed route violations | none | 449 after the first pass of 10 iterations (the second stopped on DRT-1231), in two patches of the frame allocator's logic; 48 after a second pass on a copy with one net's wires stripped, not signed off | top-route-12 (run y) |
| top setup and hold, extracted | 0 or more | met in every mode and corner: setup +3.9 ps at SS, hold +0.32 ps at FF | top-signoff-9 (run y) |
| static IR drop at 1.25 times the peak | 0.75% lane, 2.25% top, 3% in all | lane 0.202% and 0.229%, top 2.081% and 2.206%, sums 2.283% and 2.435% (VDD, VSS; estimates) | top-route-12 (run y, own check) |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff-11 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: a stale open row of the slack check (slack passes without it, 72 of 72 items); open: routing, DRC, LVS, IR, clocks, slew; 22 checks passed | top-signoff-9 (run y) |

## What is closed and what is open

Closed: specification, interface and design review; reference model; RTL
of every unit at full size, frozen at commit b2cf4ad and changed four times since
(the frame store's `bank_busy` register, commit 9b49d2d, exactly equivalent to
the registers it copies and checked by an assertion; the frame store's
lone-task flag and the lane choice's count of its own send, commit b8a1bac,
bench-4; the lane choice's reservation rank, commit fa74110, bench-5; the
lane choice's count of reservations not bound to a spawn, commit fa70795,
bench-6; each with a test that fails on the RTL before it); the testbench
with coverage and mutants over their bars (bench-7); constraints for the four modes at both levels; the lane at 58% of its
outline through routing, its hold ECO stage, GDS, views and sign-off; the
top's outline with the notch exactly the middle third of the north edge;
the top's setup and hold at sign-off in every mode and corner (run y);
BIST on the routed netlists with a stuck-bit case; IR maps at 1.25 times the
peak; the hand-off views with their SDC check (run y); the own checks, each
seen to fail on a bad input; CI.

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
  limit is not measured (bench-7). With all 64 spawn-out slots occupied
  every task waits by design.
- The top's sign-off on run y is SIGNOFF FAIL and open on six checks, with
  22 passed (top-route-12, top-signoff-9). The failed check is slack, whose
  open row in `signoff/pending` named run x's hold misses; in run y setup
  and hold are met in every mode and corner, and the row is removed (a
  slack-only run then passes, 72 of 72 items). The detailed route's second
  pass stopped in its first iteration on `[ERROR DRT-1231] Pin u_arm_west.frq_frame\[21\]$_DFF_P_/SE
  does not have access point`, although pin access had found access points
  for every pin, so the first pass's database is the route
  (`DRT_SECOND_ITERATIONS=0`): 444 items (97 shorts), nearly all in two
  patches of the frame allocator's bank logic (x 183 to 195 um, y 64 to 68
  um and y 103 to 132 um); routing, DRC (3 rules, 33 markers) and LVS (36
  shorts) read them there. A second pass on a copy, with that pin's net
  stripped of its wires (`DRT_REROUTE_PINS`), ran through and left 48
  router items; that layout was not signed off. Why the placer packs the
  allocator's logic into those patches was not looked into.
- Flat timing misses at the top's ports and across lane edges at hold,
  where the views pass: at SS setup -19.2 ps flat at the top's ports
  against +28.5 ps; hold -4.8 ps across a lane edge at SS and -5.2 ps at
  the top's ports at FF.
- Static IR reads 2.070% (VDD) and 2.152% (VSS) against the top's 1.8%,
  worst at the spawn memories' clock buffers on the south edge. 115 pins are
  over the slew limit at SS, worst lane 6's `scan_in[1]` (566.3 ps); 8
  register clock pins are over 60 ps of slew at TT (worst 87.8 ps in the
  frame store's read registers); port skew reads 74.4 ps at SS against
  55.6 ps (2 of 528 port registers over).
- The port registers' clock balance at global route is off: after it had
  moved clock pins, the setup repair stopped with EST-0104 (inconsistent
  parasitics state) in run w, and the cause is not found; runs x and y ran
  without it.
- At run w's tree the frame store's write gate stood 58 ps after the
  registers' mean, so the spawn-in head to write register paths took hold
  buffers (HB4xp67 cells, 628 in the bank 0 gap); runs x and y were not
  measured for it (1,410 hold buffers in all after run y's tree repair).
- The IR maps in `runs/` are run w's (ir-maps-2, in top-route-10) and were
  not drawn again for runs x and y; run y's own IR check passes (top 2.081%
  and 2.206% against 2.25%).
- `make signoff` has not been run as one command. Run y's top ran from
  synthesis to the detailed route's second pass as one make command, and
  from the skipped second pass to GDS as another, on the lane of run w; the
  two sign-offs and the own checks ran after it one by one.
- Mutants: one control-logic survivor is argued equivalent without a proof
  and one (the BIST in-flight flag's last compare) is not caught, since the
  specification's BIST length range contains it (mutants-2, bench-7).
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
(`TOP_ECO=0`). The detailed route's second pass is skipped with
`DRT_SECOND_ITERATIONS=0`, as in run y, and `DRT_REROUTE_PINS` strips the
nets on the named pins of their wires before it. Thread counts are pinned
per stage (`NUM_THREADS`, `LANE_ROUTE_THREADS`, `TOP_ROUTE_THREADS`).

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
