# Blesbok-CSU

Blesbok-CSU is the continuation scheduler of a compute cluster. It sits
between the cluster's eight cores and its network router. Spawn flits from
the router are stored as frames and become tasks, tasks are queued and
dispatched to the cores, and the spawn that ends each task is hashed to its
home cluster and sent back to the router. The block is hardened in ASAP7 at
900 MHz as one top level, `csu_top`, that holds eight copies of the lane
partition `csu_lane` and 13 SRAM macros.

The design is not signed off. The lane is signed off (SIGNOFF PASS,
lane-signoff-8). The top on its final outline has not been routed in detail,
and the top of record for sign-off is still run j on an earlier outline
(SIGNOFF OPEN, top-signoff-5).

![Run v on the final outline at global route, routing usage by gcell: green 70 to 90%, yellow 90 to 100%, red over (top-route-9)](runs/top-grt-v.png)

## Targets and results

One current figure per target. Runs are recorded in `runs/`, with the run
table in `runs/runs.rst`. The RTL is that of commit b8a1bac unless a row
says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| spawns accepted per 1000 cycles | at least 900 | 1000 | bench-4 |
| tasks dispatched per 1000 cycles | at least 900 | 999 | bench-4 |
| spawn to dispatch, with a free frame and an idle lane | at most 14 cycles | 14, except in two listed misses: 19 for bursts into one arm's idle lanes while the other arm's lanes read ahead, and 310 behind a stalled network with 62 spawns waiting (a lane without a reservation) | bench-4 |
| release to receive credit, block full | at most 6 cycles | 6 | bench-4 |
| March C+ BIST on all 13 macros, RTL | passes | passes in 28,776 cycles | bench-4 |
| BIST on the routed netlists | passes, and reports a stuck bit | passes on run j's top with lane c; a stuck bit in one spawn-in macro is reported for that macro alone | bist-netlist-1, 96e7d48 |
| line and branch coverage | 90% each | 99.8% and 99.7% | bench-4 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one argued equivalent, one open) | bench-4 (CI run on 31dccf0) |
| lane cells | at most 50,000 | 20,154 routed | lane-route-2 (lane c) |
| top cells of its own | at most 30,000 | 26,670 synthesized | top-signoff-5, b2cf4ad |
| lane outline | at most 6,450 um2, 58% (57 to 59%) | 6,400.2 um2, 58.5% routed | lane-route-2 |
| top bounding box, notch | at most 101,000 um2, the middle third of the north edge | 99,165 um2, exactly the middle third | top-route-7, top-route-8 |
| lane setup and hold, routed | 0 or more | +13.4 ps and +1.83 ps | lane-route-2 (lane c) |
| top setup and hold after the tree | 0 or more | +0.01 ps and -17.29 ps (lane 3's core input) | top-route-9 (run v), abfb469 |
| top setup and hold at global route | 0 or more | -36.29 ps (`scan_in[14]` to lane 7) and +6.18 ps | top-route-9 (run v), abfb469 |
| top global route overflow | none | 0 | top-route-9 (run v), abfb469 |
| top detailed route violations | none | 6,757 after seven iterations, stopped (run v); 55 on the old outline (run j) | top-route-9, top-route-5 |
| top setup and hold, extracted | 0 or more | not routed on the new outline; -49.8 ps and -25.1 ps on the old (run j) | top-signoff-5 |
| static IR drop at 1.25 times the peak | 0.75% lane, 2.25% top, 3% in all | lane 0.202% and 0.229% (lane c), top 2.085% and 2.213% on the 5.4 um grid (trial e1, global route, estimated wires), sums 2.287% and 2.441% (VDD, VSS; estimates) | ir-maps-1, top-route-9 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff-8 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN on the old outline: routing, DRC, LVS, slack, slew, clocks and IR | top-signoff-5 |

## What is closed and what is open

Closed: specification, interface and design review; reference model; RTL
of every unit at full size, frozen at commit b2cf4ad and changed twice since
(the frame store's `bank_busy` register, commit 9b49d2d, exactly equivalent to
the registers it copies and checked by an assertion; the frame store's
lone-task flag and the lane choice's count of its own send, commit b8a1bac,
each with a test that fails on the RTL before it, bench-4); the testbench
with coverage and mutants over their bars; constraints for the four modes at both levels; the lane at 58% of its
outline through routing, its hold ECO stage, GDS, views and sign-off; the
top's outline with the notch exactly the middle third of the north edge;
BIST on the routed netlists with a stuck-bit case; IR maps at 1.25 times the
peak; the own checks, each seen to fail on a bad input; the hand-off target;
CI.

Open (each miss of sign-off or of an own check stands in `signoff/pending`):
- The 14-cycle limit from spawn to dispatch is missed in two cases, which
  the testbench measures without checking (bench-4). Spawns in consecutive
  cycles into the idle lanes of one arm, while the other arm's lanes read
  ahead, wait for that arm's frame bus, which carries one frame every two
  cycles (bursts of four within 19 cycles, of two within 15). Behind a
  stalled network with 62 or 63 spawns waiting, a spawn can go to an idle
  lane that holds no reservation while another idle lane holds one, and it
  waits for the network (310 and 311 cycles; none over 14 with 57 waiting).
  With all 64 spawn-out slots occupied every task waits by design.
- No top on the final outline is routed in detail yet. Run v (top-route-9:
  run r's placement, the top's M5 straps at 5.4 um as in the lane, the
  lane trunk's repeaters every 20 um) ends its global route stage with no
  overflow, +6.18 ps of hold and -36.29 ps of setup (`scan_in[14]` to lane
  7's scan input, timed at the functional period), every lane within 4.3 ps
  of the middle of its port window and the port registers within 35.2 ps
  of the mean. Its detailed route fell from 45,463 violations in the first
  iteration to 6,757 in the seventh and was stopped to end the session, with
  no routed database written; 7 of every 10 items after the fifth iteration
  lie in the bank 1 gap and the strip east of it.
  The M5 straps at 2.7 um held a via stack in every 1.35 um of M3, where
  the router's shorts to the supplies gathered; the detailed route of the
  same tree stage fell from 59,839 to 42,929 violations in the first
  iteration with the straps at 5.4 um, and to 10,855 in the fourth (trial
  e1d, stopped), at the price of drop (see the IR item below). Most of the
  rest lie in the strips beside the frame banks, whose vertical layers run
  at 84% to 94% of capacity; 1,234 of the 4,483 cells in the bank 0 gap are
  hold buffers (run v) for a 75 ps skew between the spawn-in head and the frame
  store's write register, not yet changed.
- Global placement of the top reverts to a snapshot at 19.4% overflow. A
  slower density penalty (phi 1.02) converges at 0.55, but that placement
  overflowed global route 1,764 times (run u), so the default stays.
- The top of record for sign-off is still run j on the old outline
  (top-signoff-5, SIGNOFF OPEN): routing (55 items), DRC (1 rule), LVS (7
  shorts), slack (-49.8 ps setup, -25.1 ps hold), slew, clocks and IR. Its
  sign-off is not repeated, since sign-off would read the new lane's GDS
  beside run j's views of the old lane, and `make handoff` fails its own
  lane-view check for the same reason.
- `make signoff` has not been run end to end. The lane's detailed route
  takes about an hour at 8 threads, up to 2.3 hours of CPU an iteration and
  9.4 GB for 20,154 cells, a cause not found (lane-route-2).
- Mutants: one control-logic survivor is argued equivalent without a proof
  and one (the BIST in-flight flag's last compare) is not caught, since the
  specification's BIST length range contains it (mutants-2).
- IR figures rest on estimated macro power. The top's model figure on the
  5.4 um grid (2.085% VDD, 2.213% VSS at 1.25 times the peak) is of a
  global route database, and sign-off's IR at the workload's power, which
  read run j 1.869% against 1.8% on the 2.7 um grid, is expected to miss by
  more on this grid.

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
