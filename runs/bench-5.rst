bench-5: the lane choice's reservation rank, and the miss of the 14-cycle limit at its true condition
=====================================================================================================

``signoff run --only lock,design,bench,mutants,coverage`` ran on the top with
the sources of commit 1052305 (RTL of commit fa74110). All twelve runs pass.

The fault
---------

A lane that has returned its reservations while disabled and empty, or whose
spawns have consumed them and still wait, gets none back while reservations
granted plus occupied spawn-out slots is 64. The lane choice looked at tasks
held alone, so a single task could go to such an idle lane while other idle
lanes held reservations, and it waited for the network. The allocator now
gives the distributor each lane's reservations after the cycle's returns and
consumed spawns, and among lanes with the fewest tasks one that holds a
reservation goes first (commit fa74110).

order_stall gained these checks. The first fails on the RTL before the
repair (commit 8581637) and passes on it; the others were written after it:

=================================================== =========================== ==============
Check                                               Before the repair           After
=================================================== =========================== ==============
lane 1 (then lane 4, 4 and 3) disabled while idle,  lane 1 with 13 waiting:     every task in
29 (30, 31, 30) spawns with the network stalled, 13 eight tasks in 14 cycles;   14 cycles
(14, 15, 14) left waiting, the lane enabled again,  lane 4 with 14 waiting:
eight single tasks, each within 14 cycles           task 1 not offered in 300
                                                    cycles, run stops
lane 1 idle with 7 reservations, lane 3 idle        not run                     four tasks to
without, the other six lanes holding a task, four                               lane 1, 14 cycles
single tasks whose spawns wait (starved_pair)                                   each
lane 1 enabled again beside seven lanes holding a   not run                     35 tasks to lane
task each, with room, a task 0 to 117 cycles after                              1, 14 cycles at
the write began, in steps of 3 (enable_sweep)                                   most; 5 went to
                                                                                busy lanes before
                                                                                the write took
                                                                                effect
=================================================== =========================== ==============

In the first row the task to lane 1 with 13 waiting found lane 1 already
granted one of the reservations that an earlier task had returned, so lane 1
passed before the repair; the run reproduces the fault at lane 4.

Misses of the 14-cycle limit
----------------------------

The bench measures and prints, without checking:

======================================================== ==========================
Case                                                     Figure
======================================================== ==========================
single spawns into an idle block, network stalled, 57,   14 cycles each, eight
62 and 63 spawns waiting                                 spawns per case
                                                         (``stalled_network_cycles``
                                                         14 for 62, against 310 in
                                                         bench-4)
the same with 64 waiting (no reservation)                308 cycles, by design (the
                                                         network released 300 cycles
                                                         after the spawn)
lane 1 enabled again without reservations beside seven   209 cycles
lanes running a task and holding 56, 8 spawns waiting    (``starved_lane_cycles``), 9
for the stalled network                                  after the running tasks
                                                         were let end
======================================================== ==========================

The one-arm bursts are as in bench-4: bursts of four within 19 cycles (14, 19, 18 and 17 by place) and of two within 15. No task
was lost in any run.

Other figures: 1000 spawns accepted and 999 tasks dispatched per 1000
cycles, idle latency 14 cycles where the condition holds, release to credit
6 cycles, BIST 28,776 cycles, workload 20,037 cycles (as in bench-4).

The scoreboard's allowance check
--------------------------------

With the repair, random seed 1 failed the per-lane allowance check 876
cycles after ``RESERVE_SIZE`` was lowered to 13. Core 6 held ``dsp_ready``
low across the write, so the two tasks in lane 6's dispatch register and its
skid buffer, bound before the write, stayed until the core took them (lane
counters printed from a probe build: unused 0, bound 2, excess set, no take
while excess), and they drained as the core took and ended them. The
interface allows this ("except while excess reservations drain after a
lowering write"). The check's 600 settle cycles now count for each lane from
the cycle in which its dispatch register is empty or has been taken twice
since the write. On a copy of the RTL with the allowance ignored at the
allocator and at the lane, reserve_size fails on this check (lane 5 has 2
tasks past its dispatch register, allowance 1).

Mutants and coverage
--------------------

On the same sources, 99.8% of lines and 99.7% of branches (the BIST
miscompare branch is the gap, as before); mutants 30 of 30 over all modules
(one more proved equivalent) and 18 of 20 in control logic. The survivors are
92 (the egress idle term, argued equivalent without a proof) and 100 (the
BIST in-flight flag's last compare, within the specification's BIST length
range), as in bench-4. The mutants step ran at one job beside the top's
detailed route and took 45 minutes.

A run on commit 87e8a63, before starved_pair, left mutant 13 of the draw
alive: lane 3's reservation flag stuck at 1 in the distributor's comparison
of lane 1 with lane 3. With lane 1 holding reservations, lane 3 none and the
round robin ranking lane 3 above lane 1, neither lane beats the other and no
lane is chosen. starved_lane lets it live, because another idle lane holding
a reservation always wins there; starved_pair, in which every other lane
holds a task, catches it (task 0 not offered in 300 cycles, in a build of
the bench with the mutation written into the RTL by hand).
