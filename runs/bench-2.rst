bench-2: testbench, coverage and mutants on the two-beat RTL
============================================================

All twelve runs were built with Verilator and RTL assertions on, from the
sources of commit 1b0afe9, and pass in 28.5 s together.

=============== ======== ===================================================
Run             Result   Figures
=============== ======== ===================================================
workload        pass     1000 accepted, 999 dispatched per 1000 cycles
idle_latency    pass     14 cycles, one lane busy and the rest idle
credit_return   pass     6 cycles with 352 tasks held
bist            pass     28,776 cycles, all 13 macros
other eight     pass     order_stall, reserve_size, lane_control, reset_core,
                         reset_ring, reset_both, random seeds 1 and 2
=============== ======== ===================================================

``signoff run --only coverage`` and ``--only mutants`` ran on the two-beat RTL
of commit 67769c5 with the bench of commit d111f1f (before the lane-choice
change). Coverage was 1,029 of 1,031 lines (99.8%) and 344 of 345 branches
(99.7%). The only gap is the BIST miscompare branch in ``csu_bist_compare``,
which fault-free memories never reach; no exclusion was added. Mutants: 28 of
30 over all modules and 18 of 20 in control logic. The survivors were an
egress arm preference and a steering constant (fairness and throughput
only, both above the bars), a redundant count in the egress idle signal and
the BIST ``compare_pending`` flag.

Directed simulation of spawn bursts, in a scratch bench not in the
repository, gave 14 cycles for bursts of two to four spawns into an idle
block and 15 in 4 of 48 phases with a busy lane reading ahead in the same arm.
The bench has no burst run yet.
