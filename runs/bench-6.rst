bench-6: a reservation bound to its spawn is no longer ranked as held by the lane choice
========================================================================================

``signoff run --only lock,design,bench,mutants,coverage`` ran on the top with
the sources of commit fa70795 (RTL, testbench and model). All twelve runs
pass.

The fault
---------

The allocator counted a lane's reservation for the lane choice until its
spawn was written into the spawn-out buffer. The lane's release and its spawn
request reach the top in the same cycle, but the write follows the egress
grant and the two beats on the arm's spawn bus, about five cycles later. For
those cycles a lane whose last task had just ended with a spawn ranked as an
idle lane that holds a reservation, although that reservation was bound to
the spawn. While reservations granted plus occupied spawn-out slots was 64,
a task sent there waited for the network beside idle lanes that held free
reservations.

The allocator now keeps a second count per lane, of reservations not bound
to a spawn, lowered by the spawn request where the first count is lowered by
the spawn-out write, and the lane choice reads it after the cycle's returns
and spawn requests. Assertions hold the second count at or below the first,
and a bound reservation behind every spawn-out write. The model ranks on the
same count (``reserve64_dispatch_permille`` 998 to 999,
``unstall_dispatch_permille`` 999 to 998; the other figures unchanged).

order_stall gained bound_spawn. Lanes 2 and 4 to 7 are enabled with
``RESERVE_SIZE`` at 64 (then lanes 0 to 4, with lane 4 in lane 2's place).
Lane 2 ends single tasks with spawns behind a stalled network until
reservations granted read 33, and the other lanes' held tasks then end with
spawns, so 29 are granted, 35 spawns wait, lane 2 holds one reservation and
lanes 4 to 7 seven each. Two tasks follow, one of which goes to lane 2 and
ends with a spawn, then a pair of tasks in consecutive cycles, or a single
task, 0 to 8 cycles after that end is sampled; 36 cases in all.

========================================= ========================= ===========================
Case                                      RTL before (commit        After (commit fa70795)
                                          82f937c), bench build of
                                          this testbench
========================================= ========================= ===========================
lanes 2 and 4 to 7, pair 0 cycles after   second task to lane 2,    pairs: both tasks to lanes 4
lane 2's end                              not offered in 300        to 7, 14 and 15 cycles;
                                          cycles; run stops         single tasks: 14 cycles
lanes 0 to 4, lane 4's spawn bound        not run                   pairs: both tasks to lanes 0
                                                                    to 3, 14 and 15 cycles;
                                                                    single tasks: 14 cycles
========================================= ========================= ===========================

In every pair both tasks went to the arm whose idle lanes hold free
reservations, so the second waits for that arm's frame bus: the one-arm
burst miss that the interface lists, checked here at 15 cycles.

Misses of the 14-cycle limit
----------------------------

The bench measures and prints, without checking: single spawns into an idle
block with 57, 62 and 63 spawns waiting for a stalled network, 14 cycles
each (``stalled_network_cycles`` 14 for 62); with 64 waiting, no reservation
exists and the spawn waits for the network by design; lane 1 enabled again
without reservations beside seven lanes running a task and holding 56, with
8 spawns waiting, 211 cycles (``starved_lane_cycles``), 11 after the running
tasks were let end (209 and 9 in bench-5: order_stall now runs bound_spawn
before it, so the block's state at its start differs). The case where
reservations granted is at ``RESERVE_SIZE`` is not measured.

One-arm bursts as in bench-5: four within 19 cycles (14, 19, 18 and 17 by
place), two within 15. No task was lost in any run.

Other figures: 1000 spawns accepted and 999 tasks dispatched per 1000
cycles, idle latency 14 cycles, release to credit 6 cycles, BIST 28,776
cycles, workload 20,037 cycles, as in bench-5.

Mutants and coverage
--------------------

99.8% of lines (1,092 of 1,094) and 99.7% of branches (360 of 361; the BIST
miscompare branch is the gap, as before); mutants 30 of 30 over all modules
(one more proved equivalent) and 18 of 20 in control logic, with survivors
92 (the egress idle term, argued equivalent without a proof) and 100 (the
BIST in-flight flag's last compare, within the specification's BIST length
range), as in bench-5. Mutant 94 was set aside by the command's rule and
redrawn. The mutants step ran at three jobs beside the top's placement and
took 19 minutes.

The same 11 tests also passed on seeds 1 and 2 in a Verilator build outside
the sign-off command before the run.
