top-route-9: where the detailed router stalls, the grid's via stacks, placement density (runs t and u)
=====================================================================================================

Run r's detailed route on the new outline was stopped at 40,938 violations
after three iterations (top-route-8). This record finds where and why, and
takes one cause out of the flow: the top's M5 straps at 2.7 um. It also
reads the global placer's divergence again and starts runs t and u on the
new grid. Trials e0 and e1 and p1 to p8 ran from copies of the flow at
commit e29ca51 with the settings named below; runs t and u ran from commit
4c57901.

Where the violations are
------------------------

Run r's report after its second iteration holds 34,128 items (the report
caps two rule types at 10,000 each). Binned in 5 um squares against run s's
global route database (the same placement), the items follow the cell pins
per square, not the cell area:

=========================== ====== =================
cell pins per 25 um2        bins   items per bin
=========================== ====== =================
under 100                   340    1
200 to 299                  75     22
400 to 499                  49     40
600 to 699                  78     95
700 to 799                  45     194
800 to 899                  19     291
=========================== ====== =================

The most frequent items were M3 shorts and spacing to VDD and VSS, for
example::

   violation type: Short
     srcs: net:_18910_ net:VSS
     bbox = (167.9040, 64.2430) - (167.9050, 64.2770) on Layer M3

At x 167.904 um the VSS M5 strap (x 167.800 to 167.920 um) takes the rails up
through a V2-M3-V3-M4-V4 stack at every row. With the top's M5 straps at 2.7
um (a VDD and a VSS strap in every 2.7 um), one M3 column in every 1.35 um
carries a stack at every second row, which the router can neither cross nor
come near with a line end. The lane draws its M5 straps at 5.4 um.

The grid's via stacks (trials e0 and e1)
----------------------------------------

Both trials start from run s's tree repair database (``4_2_cts_repair``,
run r's placement), global route without the stage's repairs, and route one
detailed iteration (e1 was let run a second). Trial e1 redraws the grid
with ``TOP_M5_PITCH=5.4`` first (``PDN_FROM``; a redraw of the global
route database failed with ``PDN-0233``, since that database holds the M7
obstructions over the lanes, so the tree repair database was redrawn).
e0 ran at 4 threads, e1 at 7.

=============================================== ============ ============
Figure                                          e0, 2.7 um   e1, 5.4 um
=============================================== ============ ============
global route resources, all layers              4,641,664    4,730,902
global route usage                              29.60%       28.10%
global route overflow                           20           0
detailed route violations after iteration 1     59,839       42,929
detailed route violations after iteration 2     not run      22,132
iteration 1 wall time                           not read     17 min
=============================================== ============ ============

After e1's second iteration, 17,112 of the 22,132 items lie in four strips
at the frame banks' rows (y 81 to 165 um): the 10.5 um gaps that each bank
pair's pins face (3,293 and 5,472) and the strips between the outer banks
and the lanes' inner edges (2,998 and 5,349). Below the banks lie 4,233,
over the lanes and in the north channels 691, over the banks 48.

The project's IR model (``scripts/ir_map.tcl``) on the two global route
databases, at 1.25 times the peak workload's power, with estimated
parasitics:

============= ====================================== ======================================
Rail          e0, 2.7 um                             e1, 5.4 um
============= ====================================== ======================================
VDD, top      1.707% at u_spawn_out_ram0             2.085% at u_spawn_out_ram0's clock buffer
VSS, top      1.614% at u_spawn_in_ram1's clock buf. 2.213% at u_spawn_in_ram3's clock buffer
VDD, sum      1.909%                                 2.287%
VSS, sum      1.842%                                 2.441%
============= ====================================== ======================================

Both are within the top's 2.25% and the sum's 3% of the model, and the
grid now stands at 5.4 um (commit 4c57901). Sign-off's IR check at the
workload's power read run j 1.869% against 1.8% on the 2.7 um grid
(top-signoff-5), so the top's sign-off IR is expected to miss by more on
this grid; its worst points move from the spawn memories' own straps to
the cells beside them and to the frame bank 0 gap.

Where the cells are
-------------------

Cell area per 5 um square of free core (outside lanes and macros):

======================================= ======= ======= ========== ===========
Database                                p90     p99     pins, p90  squares with
                                                                   600+ pins
======================================= ======= ======= ========== ===========
run s, detailed placement               0.62    0.75    618        86
run s, global route stage               0.72    0.91    686        158
trial p1, detailed placement            0.64    0.84    614        78
trial p6, detailed placement            0.57    0.81    552        32
======================================= ======= ======= ========== ===========

At run s's global route, the frame bank gaps held 0.60 of their area in
cells and 637 cell pins per square, the strips beside the lanes 0.55 and
509, and the column below the banks 0.39 and 309. Of the 4,284 cells in
the bank 0 gap, 1,054 are hold buffers: chains of BUFx2 (643 of them drive
another hold buffer) ahead of 250 registers. At run s's tree stage, before
the repair, the worst of these paths run from the spawn-in head register to
the frame store's write register, whose gated branch arrives 75 ps later::

   389.58 ^ u_spawn_in.head_word[216]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   441.13 v u_frame_store.write_flit[216]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   464.52 ^ u_frame_store.write_flit[216]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -12.22   slack (VIOLATED)

The write gate's branch drives 265 registers and its root buffer's edge is
83.5 ps at the largest size (tree log), so the repair pays for that skew
with about four buffers a register in the gap where the router is fullest.
This is not yet changed.

Global placement
----------------

Every trial starts from run s's scan database at 4 threads:

======= ================================================ ================================
Trial   Settings                                         Result
======= ================================================ ================================
p1      timing-driven, repairs virtual, 0.65             converged at iteration 386
p2      not timing-driven, 0.55                          diverged, iterations 330 to 340
p3      timing-driven, repairs virtual, 0.55             diverged, iterations 330 to 340
p4      as p1, one site of padding a side                diverged, iterations 330 to 340
p5      as p3, without the channel and mouth blockages   diverged, iterations 320 to 330
p6      as p3, ``-max_phi_coef 1.02``                    converged at iteration 1,130
p7      as p1, frame bank strips at 40%                  diverged
p8      as p6, frame bank strips at 40%                  diverged
======= ================================================ ================================

Each divergence came at about 22% overflow, with the wire length doubling
within ten iterations (p2: +120% at iteration 340), with or without the
timing-driven passes and the partial blockages. The placer's own message
(``GPL-0305``) names numerical instability; a slower growth of the density
penalty (p6, the phi coefficient 1.02 against the default 1.05) carried it
through at 0.55. 158 to 376 cells stay in the notch after each converged
placement and are moved out by the detailed placement stage, as in every
run so far (148 in run r). p1 and p6 read -262 ps and -387 ps of setup at
placement against run s's -172 ps, on paths from the control registers
into the ring node, and their repairs leave -238 ps at ``scan_out[14]``.
p6's first run read a script edited under it after its global placement and
stopped there; it was run again.

Run u, trial p6's placement, was taken through the redrawn grid, the tree
(commit 4c57901) and its repair at 6 threads (setup -232.71 ps at
``scan_out[14]``, hold -8.28 ps, 2,672 hold buffers), but a global route of
its tree repair database without the stage's repairs (trial u_gu, one
thread) left 1,764 overflow at 36.50% usage against trial e1's none at
28.10%: spread at 0.55, the logic of the middle column pulls longer wires
through the same saturated rows. Run u was stopped in its global route
stage. The default placement stays as it was.

The lane trunk at global route (runs t and v)
---------------------------------------------

Run t is run s's detailed placement with the grid redrawn at 5.4 um, the
tree of commit b982b53 (late gates in order of lateness times registers),
its repair, and the global route stage, at 8 threads. The tree stage took
12.5 min and its repair 3 min: setup +0.04 ps, hold -7.41 ps
(``u_lane3/core_dsp_ready``), 2,750 hold buffers, lane pins within 3.9 ps
at SS, port registers from -18.2 to +69.7 ps of the mean at SS (173 over
22.5 ps; 3 at FF). At global route the lanes' windows asked for::

   lane window, round 0: u_lane0 port in 74.0 ps, port out -22.7 ps, shift +48.4 ps, 2 stages
   lane window, round 0: u_lane6 port in -97.8 ps, port out 135.7 ps, shift -116.8 ps, -6 stages
   lane window, round 0: u_lane7 port in -30.9 ps, port out 76.5 ps, shift -53.7 ps, -3 stages

and the hold repair started at -109.94 ps at ``u_lane6/frd_valid``. A
global route of run t's tree repair database without the stage's repairs
(trial u_gt, one thread) showed where: the trunk's nets in the east arm's
strip beside the frame banks took guides of 259.9 um (half perimeter 46.8
um) from the lower run buffer at (190.8, 87.2) um and 251.4 um (30.8 um)
into it from the repeater at (190.8, 117.2) um. The second went west along
y 82 to 87 um to x 146 um, north over frame bank 1's first macro to y 158
um, east, and back south at x 182 to 187 um. Trial e1's route (run s's
tree) had the same detour (175.6 um for 30.8 um), so it follows the grid,
not the tree's order. Vertical use of M3, M5 and M7 in 4 um columns across
the middle column at y 95 to 160 um was 84% to 94% of the derated capacity
everywhere (trial u_gt), so no column beside the banks is free for the
trunk; the repeaters were 30 um apart there. Only 292 nets have pins both
below the banks and above them (trial e1's database), so the load is not
through traffic; that it is the bank gaps' logic and the lanes' inner-edge
pins is a reading of the maps, not a count. Run t was stopped in its hold
repair.

Run v is run t's placement and grid with the lane trunk's repeaters every
20 um (``TOP_LANE_TRUNK_REACH=20``, now the default in commit abfb469),
from the tree on, at 8 threads. A global route of its tree repair database
without the stage's repairs gave the trunk's nets 1,537 um of guides for
1,094 um of half perimeter, the longest detour 43.3 um for 18.7 um, and no
overflow. The trunk's 20 um segments add about 120 ps of insertion: the
registers' mean at SS is 800.6 ps against run t's 685.8 ps.

=============================================== ============== ==============
Figure                                          Run t          Run v
=============================================== ============== ==============
tree stage and its repair, 8 threads            12.5 + 3 min   17 + 3.5 min
setup and hold after the tree repair            +0.04, -7.41   +0.01, -17.29
hold buffers of the tree repair                 2,750          3,046
lane pins' spread, SS and FF                    3.9, 3.4 ps    4.7, 3.8 ps
port registers over 22.5 ps, SS and FF          173, 3         11, 11
lane window shifts at global route              -116.8 to      +12.9 to
                                                +48.9 ps       +17.4 ps
lane window buffers                             stopped        8
port registers after their balance              stopped        -17.0 to +35.2
setup after the hold repair                     stopped        -104.56 ps
setup and hold at the end of the stage          stopped        -36.29, +6.18
overflow at the end of the stage                stopped        0
global route stage, 8 threads                   stopped        28 min
=============================================== ============== ==============

The hold after run v's tree repair is at ``u_lane3/core_dsp_ready``, a core
port whose stub takes no buffer; the lane windows then put every lane within
4.3 ps of its window's middle and the stage ends with +6.18 ps of hold and 3
hold buffers. Its worst setup path is ``scan_in[14]`` to ``u_lane7/scan_in[0]``
(500 ps of input delay and 177 ps of wire), timed at the functional period
since the stage frees the scan controls; the other violating endpoints read
-24.26 and -8.75 ps. The tree stage's clock slew is 67.5 ps at the worst
pin (``u_spawn_in_ram2.u_macro/wclk``, 12 pins over 60 ps at SS, none at FF).

.. image:: top-grt-v.png

Detailed route of trial e1 (e1d)
--------------------------------

Trial e1's global route database (no stage repairs, the trunk's detour
included) was routed in detail at 7 threads to read the router's
convergence on the new grid:

========= ========== ========== ==========================
Iteration Violations Minutes    Run j, old outline (13 thr)
========= ========== ========== ==========================
0         42,929     17.6       30,355
1         22,132     19.4       11,069
2         21,453     12.7       11,338
3         10,855     15.2       2,627
========= ========== ========== ==========================

It was stopped after its fourth iteration to give run v's detailed route the
machine. The count halves on the iterations that rip up (1 and 3), as run
j's did, against run r's 72,172, 42,765 and 40,938 on the old grid.

Detailed route of run v
-----------------------

Run v's global route stage was routed in detail from 04:08 at 8 threads and,
after its first iteration (45,463 violations, 17.0 min), again from 04:44 at
14 threads with ``DRT_ITERATIONS=12``, so that it could end within the
session. The counts were the same at both thread counts. Violations after
each iteration and its elapsed minutes, with trial e1d's:

========= ========== ======= ==========
Iteration Run v      Minutes Trial e1d
========= ========== ======= ==========
0         45,463     10.8    42,929
1         24,156     11.9    22,132
2         24,572     8.4     21,453
3         12,337     14.5    10,855
4         9,624      13.4    --
5         7,989      12.0    --
6         6,757      11.4    --
========= ========== ======= ==========

The count falls by 15% to 22% an iteration after the fourth, against
run j's 2,627, 983 and 681 at iterations 3 to 5 on the old outline, so the
thirteen iterations would not have ended clean nor within the session. The
route was stopped at 06:10 in its eighth iteration, and no routed database
of run v was written.
Of the 9,624 items after iteration 4, 3,858 lie in the bank 1 gap, 3,015 in
the strip between frame bank 1's outer macro and lanes 5 and 6, 1,193 in the
west strip, 739 in the bank 0 gap and 761 below the banks; 43 over or
beside the lanes. By rule: 4,133 end-of-line keep-outs, 2,766 shorts, 945
end-of-line spacing items and 938 spacing items, most on M3 (3,836), M2
(2,344) and M4 (1,585). Run v's bank 0 gap holds 1,234 hold buffers of its
4,483 cells, and the east strip 846 of placement's repair buffers of 3,658.

Not run
-------

No top on the new outline has been through a complete detailed route, the
ECO stage, finish, GDS or sign-off; the top of record for sign-off is still
run j (top-signoff-5). Run t's and run u's global route stages were stopped.
Trial p6's placement was not taken to a detailed route. The hold buffers of
the bank 0 gap (the write register's 75 ps skew) and the east side's strips
are the next things to change: a tree that brings the frame store's write
branch to the spawn-in head registers' arrival, and less logic in the bank 1
gap and the east strip (partial blockages there alone, since all four strips
at 40% made the placer diverge).
