top-route-3: run e routed at length, the hold pocket, the grid and run g
=====================================================================

Run e's global route stage (top-route-2) was routed in detail with up to
64 iterations, at 13 threads; the supply grid was measured in variants
with the project's own IR model; and run g started from the floorplan with
the fixes that these and top-signoff-2 called for. The netlist, lane and
lane views are those of top-route-2.

Run e: detailed route
---------------------

Violations after each iteration, with its elapsed time (from the router's
log, ``DRT-0199`` and ``DRT-0267``):

========= =========== ========= ========= =========== =========
Iteration Violations  Minutes   Iteration Violations  Minutes
========= =========== ========= ========= =========== =========
0         28,638      14.7      10        494         17.6
1         10,572      15.4      11        486         12.1
2         10,407      9.1       12        437         19.2
3         2,556       10.6      13        375         22.1
4         1,358       7.8       14        292         17.3
5         1,148       5.2       15        267         18.2
6         958         6.0       16        263         15.9
7         891         6.8       17        697         10.4
8         809         11.1      18        263         12.9
9         716         10.5      19        193         9.3
========= =========== ========= ========= =========== =========

The run ended in its 21st iteration when the session stopped, 4 h 15 min
after it began, so it has no routed database, GDS or sign-off. From
iteration 8 on, one worker did nearly all the work (CPU time near the
elapsed time): 821 of 891 violations at iteration 7, and 154 of 193 at
iteration 19, lay in one pocket, x 180 to 200 um, y 60 to 72 um, between
the top of ``u_spawn_out_ram3`` (y 61.2 um) and the bottom of frame bank 1's
low macro (y 77.4 um). Of iteration 19's violations 91 are end-of-line
keep-outs, 58 shorts and 18 spacing, on M2 to M4.

Cause of the pocket
-------------------

Read from run e's global route stage: 636 hold buffers (``BUFx2``, named
``hold*``) and 85 repair buffers (``place*``) stand in x 186 to 198 um, y 60
to 74 um, at 90% to 104% of the rows' capacity. 349 of the hold chains end
at the write data of the spawn memories (``u_spawn_out_ram*``, 50 ps hold),
the rest at gate inputs. Their memory clocks came late: with each memory's
clock buffer fed from two levels above its nearest register leaf, the
tree stage's clock arrivals (placement parasitics) were

============================ ========== ========== ================
Memory clock pin              SS (ps)    FF (ps)    Wire to buffer
============================ ========== ========== ================
frame banks 0 and 1           523 - 537  316 - 324  9 - 34 um
ready memory                  587 - 588  349 - 350  30 um
spawn in 0 and 1              604 - 605  367        43 - 47 um
spawn in 2 and 3              592 - 593  353 - 355  12 - 16 um
spawn out 0 and 1             617 - 618  380 - 381  112 - 118 um
spawn out 2 and 3             549 - 562  337 - 343  67 - 94 um
registers' mean               593.2      362.1
============================ ========== ========== ================

so the spawn out memories 0 and 1 clocked 19 ps behind the registers' mean
at FF, the ready and spawn in memories near it, and the registers behind
clock gates that write them (315.8 ps at FF on one example path) launched
50 ps before the memory clock. The long unbuffered wire from the feeding
net's driver to the memory's clock buffer made most of that delay.

Supply grid
-----------

Sign-off of run f (top-signoff-2) read 2.82% VDD and 2.33% VSS against the
1.8% limit, worst at ``u_spawn_out_ram1``'s clock buffers (183.65 um, 27.81
um), on a row end beside the macro, 5 um from the nearest VDD M5 strap. The
project's own IR model (the PDN analysis with the layer resistances that
the flow sets) on run f's routed database reads 2.16% VDD and 1.69% VSS at
the same spot, so sign-off reads about 1.3 times the own model here, and
the own model has to come to about 1.38% for sign-off to pass.

The own model here is ``scripts/ir_map.tcl`` with ``IR_SHEET=kit``: each
layer's sheet resistance is the kit's wire model value per um times the
layer's width, and each via's its per-cut value. The grid variants below
are made with ``make grid-variant`` (the grid of ``flow/top/pdn.tcl`` drawn
again on ``GRID_FROM`` with its ``TOP_*`` settings, bump feed points placed
anew, then the own model at the workload's power); the code was first run
by hand as scratch scripts, and the target reproduces the run g row on run
e's tree stage (1.37% and 1.28%). The ideal layers come from ``IR_IDEAL``.

Made ideal one layer group at a time (own model, VDD): rails and V2 to V4
1.31%, M5 and M6 1.04%, M7 1.21%, M9 1.20%, V7 to V9 with M8 and M9 1.11%
(against 2.16%), so the drop is spread over every level. With the grid
redrawn on run e's tree stage (VDD, VSS):

======================================================== ======== ========
Grid (changes against run f's)                           VDD      VSS
======================================================== ======== ========
run f's grid                                             2.16%    1.69%
(a) M8 and M9 mesh 2.0 um wide on 6.0 um                 1.99%    1.60%
(b) (a), M6 0.544 um wide, M7 on 3.2 um                  1.84%    1.48%
(b), M9 3.0 um wide on 8.0 um                            1.82%    1.43%
(b), M5 0.216 um wide (pitch kept)                       1.66%    1.34%
(b), M5 on 2.7 um                                        1.29%    1.22%
(b), M5 0.216 um wide on 2.7 um, M9 3.0 um on 8.0 um     1.27%    1.15%
M5 on 2.7 um                                             1.69%    1.54%
(a), M5 on 2.7 um                                        1.51%    1.45%
(a), M5 on 2.7 um, M6 0.544 um                           1.38%    1.34%
(a), M5 on 2.7 um, M6 0.544 um, M7 on 4.8 um (run g)     1.37%    1.28%
======================================================== ======== ========

The way from a row's rail to the next strap of its net is what counts: M5
at half the pitch does more than any other change. Global route usage on
run e was M2 17%, M3 37%, M4 18%, M5 37%, M6 20% and M7 18%; M5 on 2.7 um
takes 10.7% of that layer's tracks (5.3% before).

Clocks in top-signoff-2
-----------------------

- Port skew of 130.3 ps at SS at ``u_control.u_regs.access_data[29]``: its
  gate (47.25, 265.41 um) hangs on a leaf at (85, 247 um), and no tree net
  within the gate moves' 60 um reach came early enough.
- Clock slew of 308.7 ps at TT at ``u_frame_store.slot_frame[99]``: a
  gated leaf with five sinks from y 82 to 159 um at x 196 to 199 um, in the
  congested strip beside frame bank 1. With placement parasitics at SS
  about 20 clock pins were over 60 ps, so most of the 98 came with routing.

Run g
-----

Changes, from the floorplan:

- Grid: M5 straps on 2.7 um, M6 0.544 um wide, M7 on 4.8 um, M8 and M9 2.0
  um wide on 6.0 um (between rows "(b), M5 on 2.7 um" and "(a), M5 on 2.7
  um, M6 0.544 um" of the table: M7 on 4.8 um instead of 3.2 um keeps M7
  tracks in the strip).
- Clock gates: moved twice, within 100 um instead of 60 um, with their
  registers' arrivals measured again before the second move, onto nets
  of at most 24 pins (in run e's global route stage 46 clock pins on one
  third-level net of 63 pins were over 60 ps at SS), and counting 0.45 ps
  per um for a longer wire to a farther net (run e's tree: 78 ps at 112 um
  and 51 ps at 12 um at FF for the wire to a memory's clock buffer, times
  1.6 for SS). A net is left only for one that comes nearer.
- Memory clocks: after the gate moves, each memory's clock buffer moves
  twice, in the same way, to the tree net that brings its pin 80 ps at SS
  ahead of the registers' mean (about 50 ps at FF: the memories' 50 ps
  hold with a clock-to-output delay to spare, at a cost of 80 ps of the
  1,111 ps period on writes).

Tried first on run e's placement (tree stage only, estimated parasitics,
4,769 register clock pins at SS):

==================================== ======== ======== ========= ==========
Tree                                 Mean     Std dev  Pins off  Memories
                                     (ps)     (ps)     by 60 ps  ahead (ps)
==================================== ======== ======== ========= ==========
run e                                593.2    32.6     342       -25 to 70
reach 150 um, no wire term           608.2    33.7     202       -33 to 121
reach 100 um, 24 pins, no wire term  617.3    34.1     238       17 to 119
reach 100 um, 24 pins, wire term     609.7    34.9     150       -22 to 84
==================================== ======== ======== ========= ==========

The memory lead is counted from the registers' mean before the gates
moved, the spread from the mean after. Without the wire term 41 registers
came 200 to 225 ps ahead of the mean (two gates moved to nets near the
root). The last row is the code of run g.

Run g: tree stage
-----------------

On its own placement, run g's tree has a standard deviation of 24.7 ps
over the 4,769 register clock pins at SS, 59 of them more than 60 ps
from the mean (mean 619.3 ps, from 489.7 to 692.4 ps; 41 pins 125 to 150
ps ahead), and every memory clock leads the registers' mean, by 26 to 92
ps (frame banks 56 to 66, ready memory 91 to 92, spawn in 26 to 58, spawn
out 43 to 48). The lanes lead by 46 to 53 ps. After the tree repair: setup
+0.28 ps, hold +6.66 ps (estimated parasitics), 3,638 hold buffers
(4,311 in run e), with at most 135 in any 10 um square (245 in run e, at
x 180 um, y 60 um; 85 there now). With placement parasitics at SS, 73
clock pins of registers and gates see edges over 60 ps (worst nets: a
first-level net of 20 pins with 17, two leaves of 23 pins with 15 and 12);
on run e's placement with the third row's code, 100.

Run g: global route
-------------------

Global route had no overflow (M2 17.9%, M3 39.3%, M4 20.3%, M5 39.0%, M6
22.0%, M7 20.9% of capacity used). On the router's parasitics the repair
began at -497.7 ps setup and -131.3 ps hold; setup repair ended at -32.4
ps (14 endpoints, all at ``u_frame_bank0_high`` address inputs, the write
side that the memory lead costs). The hold repair started on 1,709
endpoints, worst ``u_rx_port.flit[164]`` at -131.3 ps, rerouting each
buffer's nets as it went (read from the process's stack), and had printed
no further progress after 1 h 24 min, when the run was stopped by hand.

The cause of that hold: the receive port's gate ``u_rx_port.u_port_gate``
(114.0, 68.0 um) had moved 86 um onto ``clknet_leaf_18_core_clk``, a leaf of
23 pins whose pins then spread over 100 by 84 um, so the routed leaf came
later than its estimate. Hence run h.

Run h: tree stage and global route
----------------------------------

Run h starts from run g's placement and grid with the gates' reach back at
60 um (the second move, the 24-pin cap and the wire term kept;
``TOP_GATE_REACH`` sets it). Its tree: standard deviation 20.2 ps over the
4,769 register clock pins at SS, 59 more than 60 ps from the mean (607.8
ps, from 489.7 to 676.2 ps; 41 pins 100 to 125 ps ahead), memory clocks
62 to 119 ps ahead of the registers' mean (frame banks 72 to 76, ready
memory 118 to 119, spawn in 62 to 67, spawn out 65 to 90), and 60 clock
pins over 60 ps at SS with placement parasitics (73 in run g). After the
tree repair: setup -0.41 ps, hold +3.89 ps (estimated), 3,281 hold
buffers, at most 182 in a 10 um square (x 110 um, y 70 um). Global route:
no overflow; on the router's parasitics before the repair -439.8 ps setup
and -42.9 ps hold. The repair brought setup to +0.14 ps and hold to -5.45
ps (68 hold buffers; 1,267 endpoints had failed hold), but the incremental
route after it left 182 units of overflow, and the stage stopped at its
limit of none, keeping the congested database. All 182 lie on one net,
``net15830``: a long-wire buffer of the repair (``wire15888``, a BUFx24 at
205.3, 342.6 um, the east arm's north end) drives a register's scan input
in the west arm (84.9, 315.1 um), and the router took it over the notch's
top through grid cells without capacity. The notch split had run only
before the first route; the stage now splits crossings again after each
repair (``split_notch_crossings``), and run h's global route stage runs
again with it.

Run h's global route stage, run again with the split (commit 2f7db5d)
split one net after the timing repair (none after the design repair),
and left no overflow (M2 17.6%, M3 38.7%, M4 19.9%, M5 38.9%, M6 22.3%,
M7 20.9% used). The repair's figures are as before (setup +0.14 ps after
its setup pass, hold -5.45 ps with 68 hold buffers), but read afterwards in
the functional constraints on the router's parasitics, setup is -123.6 ps
(TNS -2,115.8 ps) at frame bank 1's address inputs (``addr_in[7]`` of both
macros), hold -5.45 ps at ``core6_dsp_data[231]`` (an output to lane 6's
port). The hold pass and the route after it cost those address paths
about 124 ps; which of the two did it was not read. The congestion map of
this stage is ``top-grt-h.png`` (written by ``flow/top/congestion.tcl``):
the strips beside the frame banks run highest, and the stage's own count
finds no grid cell over its capacity.

Run h's detailed route started from this stage at 13 threads, with up to
64 iterations; it had not finished when this record was written.
