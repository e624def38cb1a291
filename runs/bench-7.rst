bench-7: task ends taken at a core reset's first edge
=====================================================

``signoff run --only lock,design,bench,mutants,coverage`` ran on the top with
the RTL of commit fa70795 and the testbench and model of the commit that adds
this record; ``signoff run --only lock,design,bench`` ran on the lane with the
same sources. All twelve runs pass at both levels.

The case
--------

The testbench's cores share ``core_rst_n`` with the block. In every reset
case before this one they dropped their tasks and outputs as soon as the port
fell, so no task end was presented at the first edge that samples the port
low. The block's logic takes its reset values four edges later, and a task
end taken at that first edge reaches the allocator as a frame release three
edges after it, the last edge before the reset. No test had a release
there, so nothing showed whether the allocator's release count is cleared by
the reset.

The cores model gained ``reset_late``: cores whose registers take
``core_rst_n`` at a clock edge, as the block's do, hold their outputs up to the
first edge that samples it low and stay reset until the first edge that
samples it high. reset_core gained reset_at_task_ends, after its other cases:
under full traffic every core holds its tasks until each holds at least one,
then each core ends a held task at the first edge of a core reset of 8
cycles, with ``reset_late`` set. The test checks that the lanes take all
eight ends at that edge, that ``OCCUPANCY`` gives no frame in use after the
reset, and, through the scoreboard, that the block then fills with no credit
above the admission limit. On the RTL the run prints::

   core reset with 8 task ends at its first edge; the block then filled to 352 tasks, 352 frames in use

The fault it catches
--------------------

A Verilator build outside the sign-off command, without the RTL's
assertions (as the mutants check simulates), of the RTL with
``release_count <= '0;`` removed from the allocator's reset branch, ran
reset_core on seed 1:

================================ ===========================================
Testbench                        reset_core on the faulty RTL
================================ ===========================================
commit 572663d (before)          BENCH PASS (reset_both and random on
                                 seeds 1 and 2 pass as well)
this commit                      BENCH FAIL: ``OCCUPANCY gives 1016 frames in
                                 use after a core reset that took 8 task ends
                                 at its first edge``
this commit, with the            BENCH FAIL: ``credit returned above the
``OCCUPANCY`` check printed      admission limit: 60 credits, 293 tasks,
instead of failed                limit 352``, then 300 and more tasks held
================================ ===========================================

The count kept the eight releases through the reset, so the frame count
started at 8 below zero (1016 in its 10 bits) and the admission room 8
above its limit: the fault shows at ``ring_out_data`` (the ``OCCUPANCY``
read) and at ``rx_credit``. With the RTL's assertions on, the same run stops
at the allocator's frame-count assertion.

Figures
-------

All figures as in bench-6: 1000 spawns accepted and 999 tasks dispatched per
1000 cycles, idle latency 14 cycles, one-arm bursts 19 and pairs 15,
release to credit 6 cycles, ``stalled_network_cycles`` 14,
``starved_lane_cycles`` 211, BIST 28,776 cycles, workload 20,037 cycles.
The twelve runs took 33 s together in the sign-off command's build
(reset_core 2.4 s).

Mutants and coverage
--------------------

99.8% of lines (1,092 of 1,094) and 99.7% of branches (360 of 361; the BIST
miscompare branch is the gap); mutants 30 of 30 over all modules (one more
proved equivalent) and 18 of 20 in control logic, with survivors 92 and 100
as in bench-6, and mutant 94 set aside by the command's rule and redrawn.
The mutants step took 545 s at 8 jobs. The fault above is not in the
command's draw.

Not run
-------

The netlist simulations (gatesim) and the other checks of both sign-offs did
not run on this testbench: lane-signoff-11 and top-signoff-9 ran on the
testbench of commit 572663d.
