# Blesbok-CSU

Blesbok-CSU is the continuation scheduler of a compute cluster. It sits
between the cluster's eight cores and its network router. Spawn flits from
the router are stored as frames and become tasks, tasks are queued and
dispatched to the cores, and the spawn that ends each task is hashed to its
home cluster and sent back to the router. The block is hardened in ASAP7 at
900 MHz as one top level, `csu_top`, that holds eight copies of the lane
partition `csu_lane` and 13 SRAM macros.

The design is not signed off. The lane is signed off (SIGNOFF PASS,
lane-signoff-9). The top of record is run w on the final outline
(top-route-10, the flow of commit 9621841, RTL of commit b8a1bac), routed
with 53 violations left after two detailed route passes, and its
sign-off is SIGNOFF FAIL (top-signoff-7): routing, DRC and LVS at those
violations, static IR, slew, clocks, one hold path of 3.7 ps, and the
lane's LEF against the one the top's floorplan read (the failed check).

![Run w on the final outline at global route, routing usage by gcell: green 70 to 90%, yellow 90 to 100%, red over (top-route-10)](runs/top-grt-w.png)

## Targets and results

One current figure per target. Runs are recorded in `runs/`, with the run
table in `runs/runs.rst`. The RTL is that of commit b8a1bac unless a row
says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| spawns accepted per 1000 cycles | at least 900 | 1000 | bench-5 |
| tasks dispatched per 1000 cycles | at least 900 | 999 | bench-5 |
| spawn to dispatch, with a free frame and an idle lane | at most 14 cycles | 14, except in two listed misses: 19 for bursts into one arm's idle lanes while the other arm's lanes read ahead (bench-4), and 209 while no idle lane holds a spawn reservation and none can be granted (seven busy lanes holding 56, 8 spawns waiting) | bench-5 |
| release to receive credit, block full | at most 6 cycles | 6 | bench-5 |
| March C+ BIST on all 13 macros, RTL | passes | passes in 28,776 cycles | bench-5 |
| BIST on the routed netlists | passes, and reports a stuck bit | passes on run w's top with the rebuilt lane in 28,776 cycles from 3 starts; a stuck bit in one spawn-in macro is reported for that macro alone | top-route-10 (run w) |
| line and branch coverage | 90% each | 99.8% and 99.7% | bench-4 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one argued equivalent, one open) | bench-4 (CI run on 31dccf0) |
| lane cells | at most 50,000 | 20,154 routed | lane-route-2 (lane c), rebuilt in top-route-10 |
| top cells of its own | at most 30,000 | 26,910 synthesized | top-route-10 (run w) |
| lane outline | at most 6,450 um2, 58% (57 to 59%) | 6,400.2 um2, 58.5% routed | lane-route-2 |
| top bounding box, notch | at most 101,000 um2, the middle third of the north edge | 99,165 um2, exactly the middle third | top-route-7, top-route-8 |
| lane setup and hold, routed | 0 or more | +13.4 ps and +1.83 ps | lane-route-2 (lane c), rebuilt in top-route-10 |
| top setup and hold after the tree | 0 or more | -37.51 ps (the control registers' crossing into the ring node) and -13.88 ps (the lanes' core inputs) | top-route-10 (run w) |
| top setup and hold at global route | 0 or more | +1.11 ps and +2.55 ps | top-route-10 (run w) |
| top global route overflow | none | 0 | top-route-10 (run w) |
| top detailed route violations | none | 53 after two passes of 10 and 12 iterations (315 after the first) | top-route-10 (run w) |
| top setup and hold, extracted | 0 or more | setup met in every mode and corner; hold -3.7 ps at FF on one endpoint (the ring request synchronizer's scan input) | top-signoff-7 |
| static IR drop at 1.25 times the peak | 0.75% lane, 2.25% top, 3% in all | lane 0.202% and 0.229%, top 2.077% and 2.443%, sums 2.279% and 2.672% (VDD, VSS; estimates; the top's VSS over) | top-route-10 (run w, own check) |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff-9 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: the lane's LEF (macros); open: routing, DRC, LVS, IR, slack, clocks, slew; 21 checks passed | top-signoff-7 (run w) |

## What is closed and what is open

Closed: specification, interface and design review; reference model; RTL
of every unit at full size, frozen at commit b2cf4ad and changed three times since
(the frame store's `bank_busy` register, commit 9b49d2d, exactly equivalent to
the registers it copies and checked by an assertion; the frame store's
lone-task flag and the lane choice's count of its own send, commit b8a1bac,
bench-4; the lane choice's reservation rank, commit fa74110, bench-5; each
with a test that fails on the RTL before it); the testbench
with coverage and mutants over their bars; constraints for the four modes at both levels; the lane at 58% of its
outline through routing, its hold ECO stage, GDS, views and sign-off; the
top's outline with the notch exactly the middle third of the north edge;
BIST on the routed netlists with a stuck-bit case; IR maps at 1.25 times the
peak; the own checks, each seen to fail on a bad input; the hand-off target;
CI.

Open (each miss of sign-off or of an own check stands in `signoff/pending`):
- The 14-cycle limit from spawn to dispatch is missed in two cases, which
  the testbench measures without checking. Spawns in consecutive cycles
  into the idle lanes of one arm, while the other arm's lanes read ahead,
  wait for that arm's frame bus, which carries one frame every two cycles
  (bursts of four within 19 cycles, of two within 15; bench-4). A spawn
  while no idle enabled lane holds a reservation and none can be granted
  (reservations granted plus occupied spawn-out slots is 64) waits until a
  task ends without a spawn or the network takes a spawn: 209 cycles with
  seven busy lanes holding 56 reservations and 8 spawns waiting, 9 after
  the busy tasks were let end (bench-5). With all 64 spawn-out slots
  occupied every task waits by design.
- The top's sign-off on run w is SIGNOFF FAIL on the macros check and open
  on seven more, with 21 checks passed (top-route-10, top-signoff-7). Its
  detailed route leaves 53 violations after two passes of 10 and 12
  iterations (22 in the east strip beside the frame banks, 14 below the
  banks, 13 at the east lanes' inner edges), which routing, DRC (3 rules, 7
  markers) and LVS (76 shorts, many among lane 0's core port nets, not
  traced) read. Static IR reads above the top's 1.8%, worst at
  the spawn memories' clock buffers on the south edge. One hold path misses
  by 3.7 ps at FF, from `access_data[27]` to the scan input of the ring
  request synchronizer's first stage, which the threshold-swap ECO stage
  cannot mend. 104 pins are over the slew limit at SS, worst lane 6's
  `scan_in[0]` (443 ps); 11 register clock pins are over 60 ps of slew at TT
  (worst 100 ps behind the BIST compare gates), and 3 of 528 port registers
  lie outside the port skew (66.4 ps against 55.6 ps, `u_tx_port.tx_link`).
- Sign-off's macros check fails on run w because its floorplan read the
  lane's tree-stage abstract, whose obstructions on the implant layers and
  on M2 to M6 differ from the routed lane's (11 differences), since the top
  was placed while the lane routed; `make` builds the top from the routed
  lane's views, so a rebuild does not carry this.
- The port registers' clock balance at global route is off: after it had
  moved clock pins, the setup repair stopped with EST-0104 (inconsistent
  parasitics state) in run w, and the cause is not found.
- The frame store's write gate stays 58 ps after the registers' mean at the
  tree, so the spawn-in head to write register paths still take hold
  buffers, now HB4xp67 cells (628 hold buffers in the bank 0 gap against
  1,013 with BUFx2 on the same tree).
- The IR maps in `runs/` are run w's (ir-maps-2, in top-route-10): the top's
  VSS drop is worst in the frame bank 0 gap and at the spawn-in memories'
  clock buffers, which hold every point over 1.9%.
- `make signoff` has not been run end to end. Run w's stages ran from the
  sources on an empty build in this order, partly by hand (top-route-10):
  the lane to its views in 78 minutes, and the top from synthesis to its
  GDS in about 3 hours 40 minutes, with trials beside it.
- Mutants: one control-logic survivor is argued equivalent without a proof
  and one (the BIST in-flight flag's last compare) is not caught, since the
  specification's BIST length range contains it (mutants-2, bench-4).
- IR figures rest on estimated macro power. With the top's M5 straps at 5.4
  um, the project's own check at 1.25 times the peak reads the top's VSS at
  2.443% against its 2.25% share (VDD 2.077%, sums 2.279% and 2.672% against
  3%, run w).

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
