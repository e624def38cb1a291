bench-4: the lone-task flag, the lane choice's own count, and the misses of the 14-cycle limit
==============================================================================================

``signoff run --only lock,design,bench`` ran on the top with the sources of
commit ff2ebfa (RTL of commit b8a1bac). All twelve runs pass.

Two faults were repaired in the RTL. A spawn to the one idle lane lost its
frame-read priority when a second descriptor followed it to that lane,
because the priority keyed on a per-cycle count of the tasks the lane held,
and back-to-back descriptors chose their lanes from counts that did not yet
hold the previous descriptor. The frame store now keys the priority on a
per-lane flag, set while the lane holds one task whose frame is still to be
read and kept until the lane's next read grant, and the lane choice compares
the tasks held after the cycle's own send and releases.

idle_latency gained two checks, and both fail on the RTL before the repair
(commit 29e4827) and pass on it:

=============================================== =========================== ==========
Check                                           Before the repair           After
=============================================== =========================== ==========
first of two or three spawns to the one idle    18 cycles (burst at 0 and   14 at most
lane, 72 bursts, lanes 3 and 6                  1, lane 3, phase 8); 19 of
                                                72 bursts took 15 to 22
16 flits in consecutive cycles, every           descriptor 8 to a lane      0, 4, 1, 5,
``dsp_ready`` low                               already holding a task      2, 6, 3, 7
                                                                            twice
=============================================== =========================== ==========

The 19 of 72 and the 15 to 22 cycles come from a build of the same bench
that counts failures instead of stopping at the first.

Misses of the 14-cycle limit
----------------------------

The bench measures the two cases in which the limit is missed and prints
them without checking them:

======================================================== ==========================
Case                                                     Figure
======================================================== ==========================
four spawns in consecutive cycles into one arm's idle    19 cycles at worst (14, 19,
lanes, the other arm's lanes reading ahead, 12 phases,   18 and 17 by place in the
both arms                                                burst)
two such spawns                                          15 cycles at worst
one spawn into an idle block, network stalled, 62        310 cycles (the third spawn,
spawns waiting (2 reservations)                          after two took 14)
the same with 63 waiting (1 reservation)                 311 cycles (the second)
the same with 57 waiting (7 reservations)                eight spawns, 14 cycles each
the same with 64 waiting (no reservation)                312 cycles, by design
======================================================== ==========================

In the stalled cases the network was released 300 cycles after the spawn
that waited. No task was lost in any run.

Other figures: 1000 spawns accepted and 999 tasks dispatched per 1000
cycles, idle latency 14 cycles where the condition holds, release to credit
6 cycles, BIST 28,776 cycles.

``--only lock,design,bench,mutants,coverage`` on the same sources: 99.8% of
lines and 99.7% of branches (the BIST miscompare branch is the gap, as
before); mutants 30 of 30 over all modules and 17 of 20 in control logic.
The survivors are 92 (the egress idle term, argued equivalent without a
proof), 100 (the BIST in-flight flag's last compare, within the
specification's BIST length range) and 98, new in this draw: lane 4's hash
table write enable stuck at 1, which rewrites the entry after the last one
written with each later configuration byte.

Mutant 98 is the write enable of lane 4's entry 5 alone, once the generate
loop is flattened, so it shows only while that lane's hash pointer rests on
entry 5, after a write to entry 4 that no write to entry 5 follows. In the
twelve runs the pointer rested there only inside whole-table writes, for
about 65 cycles, and no spawn of lane 4 hashed to entry 5 meanwhile. The
workload now ends with two sweeps in which every core's spawns hash to all 64
entries in turn, once after lane-control bytes and once after the table is
rewritten from entry 63 down (commit 31dccf0). The function step of a CI run
on that commit (``--only lock,design,bench,mutants,coverage``, 15 minutes for
the whole CI run, 10 of 10 steps passed) gave mutants 30 of 30 and 18 of 20,
98 caught by workload, with 92 and 100 the survivors; coverage as above; the
workload run is 20,037 cycles long, against 14,452.
