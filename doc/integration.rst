Blesbok-CSU integration notes
=============================

Blesbok-CSU (``csu_top``) is one hard block placed between a cluster's eight
cores and its network router, and it abuts both. It contains eight copies of
the lane partition ``csu_lane`` and 13 SRAM macros, and it takes its supply
from bumps only. Its ports, word layouts and registers are given in the
*Blesbok-CSU interface* document, and its structure, floorplan, clock tree
and budgets in the *Blesbok-CSU specification*.

The top on the new outline (die 279.936 x 354.240 um, notch x 93.312 to
186.624 um and y 177.12 to 354.24 um, lanes 80.082 x 79.920 um) has been
through placement and global route only (runs p and q, top-route-7). A new
run is under way and is not yet routed. The top of record for sign-off is
still run j on the old outline. Figures below are of the new outline where
no run is named, and every routed or signed-off figure of the top names its
run, which is run j unless another is given.

Outline and notch
-----------------

The die is a rectangle less the router's notch, which is exactly the middle
third of the north edge and half the height deep. Its vertices, in um and
counterclockwise from the origin, are (0, 0), (279.936, 0), (279.936,
354.240), (186.624, 354.240), (186.624, 177.120), (93.312, 177.120), (93.312,
354.240) and (0, 354.240).

=============================== ===================================== =====================================
Figure                          New outline                           Run j (old outline)
=============================== ===================================== =====================================
die bounding box                279.936 x 354.240 um, 99,165 um2      288.144 x 346.680 um, 99,894 um2
notch                           x 93.312 to 186.624 um,               x 92.070 to 196.074 um,
                                y 177.120 to 354.240 um               y 173.340 to 346.680 um
notch share of the north edge   33.3%                                 36.1%
die area less the notch         82,637 um2
core inset                      2.16 um from every edge, the notch
                                walls and floor included
lanes                           80.082 x 79.920 um (lane-route-2)     77.922 x 78.030 um (lane-route-1)
=============================== ===================================== =====================================

Run j's figures are from top-route-7, top-place-1 and lane-place-1. The lanes
stand in the two arms (lanes 0 to 3 R0 in the west arm, 4 to 7 MY in the east
arm, lane 0 and lane 4 at the north end), and the macros in the middle column
under the notch floor. Their places are given in the specification's section
*Floorplan*.

The notch lies outside the die. The floorplan puts a hard placement blockage
and an obstruction on every routing layer over it, because the global
router's grid spans the bounding box. A LEF macro is a rectangle, so the
top's abstract carries the bounding box as its size. The abstract is written
from the routed database with those obstructions in it, and no abstract of
the new outline exists yet, so whether it leaves the notch open for the
router has not been checked.

Pins and port order
-------------------

Every signal pin is on the die's outer edge or on the notch floor, and every
pin is 0.24 um long. The pins of each group in the table, the core ports
aside, are spread evenly over the free tracks of their range, in dictionary
order of their names from west to east.

=================================== ============================== ===== =========
Ports                               Edge and range (um)            Layer Clock
=================================== ============================== ===== =========
``rx_*``                            notch floor, x 95.312 to       M5    core_clk
                                    138.968
``tx_*``                            notch floor, x 140.968 to      M5    core_clk
                                    184.624
``core0_*`` to ``core3_*``          west edge, beside lanes 0 to 3 M4    core_clk
``core4_*`` to ``core7_*``          east edge, beside lanes 4 to 7 M4    core_clk
``ring_*`` (with ``ring_clk`` and   north edge, x 2.160 to 56.251  M7    ring_clk
``ring_rst_n``)
``scan_in``, ``scan_out`` [7:0]     north edge, x 57.251 to 92.312 M7    see Scan
and [19]
``scan_in``, ``scan_out`` [18:8],   north edge, x 187.624 to       M7    see Scan
``scan_en``, ``scan_mode``          277.776
``core_clk``, ``core_rst_n``        south edge, x 138.968 to       M5    core_clk
                                    140.968
=================================== ============================== ===== =========

Each core port lies on the track of the lane pin that it connects to, at the
same height, so the cores abut without crossing wires. Along the edge the
lanes run from north to south (lane 0 or 4 first), and within a lane the bits
run from north to south in this order: ``dsp_valid``, ``dsp_ready``,
``dsp_data[0]`` to ``[319]``, one free place, ``end_valid``, ``end_ready``,
``end_frame[0]`` to ``[8]``, ``end_spawn`` and ``end_flit[0]`` to ``[255]``.
These are 590 pins at about 0.13 um pitch over the lane's height less 1 um
at each end. A core port reaches its lane pin by a bare stub across the
2.16 um edge, which holds no rows, and the flow keeps these nets free of
buffers. The core's driver therefore sees the lane's pin directly.

The port order files (``csu_top.ports`` and ``csu_lane.ports``) list the
ports of the routed netlist in its header order, one bit a line with its
direction, and buses from their declared left index. They fix the order of
an instance's connections, not the pins' positions, which are given by the
abstract and the DEF.

Bumps and supply
----------------

Supply comes only through the bumps, and the block has no supply pins for a
parent grid. VDD and VSS bumps alternate in a checkerboard on a 50 um pitch
with 16 um pads, on a grid centred on the die. Bump ``B<i>_<j>`` stands at x =
14.968 + 50 i um and y = 27.120 + 50 j um (i = 0 to 5, j = 0 to 6), and it is
VDD where i + j is even and VSS where it is odd. The 8 sites whose pads
overlap the notch (i = 2 and 3, j = 3 to 6) are left out, which leaves 34
bumps, 17 per rail (run p, top-route-7).

Each bump feeds the M9 straps of its net under its pad at points 4 um apart,
and these points are the only supply sources of sign-off's IR analysis. The
drop in the bumps and the package is therefore in no figure. Sign-off's
source list (``signoff/csu_top.power.toml``, 184 points per rail) is written
from the built grid by ``flow/top/bumps.tcl`` and copied beside the sign-off
configuration ahead of every sign-off of the top, so it always holds the
bumps of the outline that is signed off.

The supply is 0.70 V at the typical corner, 0.63 V at SS and 0.77 V at FF.
The static IR drop limit is 3% per rail at 1.25 times the peak power, which
is shared as 0.75% inside a lane and 2.25% from the bumps to the lane pins
(0.6% and 1.8% at peak power). Run j read 1.869% on VDD and 1.813% on VSS at
the workload's power against the 1.8% (top-signoff-5).

Clocks and their arrivals
-------------------------

======== ================== ============ ==========================
Clock    Period             Shift period Pin
======== ================== ============ ==========================
core_clk 1.111 ns (900 MHz) 10 ns        south edge
ring_clk 8.0 ns (125 MHz)   10 ns        north edge of the west arm
======== ================== ============ ==========================

The two clocks are asynchronous, and the block needs no phase relation
between them. Their only paths meet in the ring crossing, which is bounded to
a maximum delay of one ``core_clk`` period (1,111 ps) and has no hold
relation. The cores and the router must use ``core_clk`` for the core and
network ports. The ring ports belong to ``ring_clk``, which is shared with
the neighbouring clusters' ring nodes. ``ring_clk`` may stop while no ring
access is outstanding.

The port budgets are external delays measured from the mean arrival of the
port's clock at the block's registers. The project's constraints take as
reference the register whose arrival is nearest that mean.

=================================== ========= ============ ============ ============
Ports                               Clock     Maximum      Minimum      Left inside
=================================== ========= ============ ============ ============
``core<k>_*``                       core_clk  390 ps       0            691 ps
``rx_*``, ``tx_*``                  core_clk  500 ps       0            581 ps
``core_rst_n``, scan chains 0 to 18 core_clk  500 ps       0
``ring_in_*``, ``ring_out_*``       ring_clk  4.0 ns       0            3.97 ns
``ring_rst_n``, scan chain 19       ring_clk  4.0 ns       0
=================================== ========= ============ ============ ============

"Left inside" is the period less the budget and the 30 ps setup uncertainty.
The constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and load every
output with 3 fF (5 fF on ``ring_out_*``). ``scan_en`` and ``scan_mode`` are
held constant in each mode and carry no budget.

Because the budgets start at the block's mean arrival, the cores' and the
router's port registers must be clocked at that arrival, and any skew
between them and the block's mean comes out of the parent's share of the
period. The hand-off constraints give the mean arrival and the reference
register's early and late arrival for each mode and corner (see
`Hand-off views and timing models`_).

The ``core_clk`` distribution is designed (specification, section *Clock
tree*). A BUFx16f beside the south pin drives an H trunk to one BUFx12
beside each lane's clock pin and the tree of the top's own registers. The
lanes are aligned to the registers' mean through the lane's own insertion
delay, and the macros are clocked 80 ps ahead of the mean at SS. The
arrivals measured so far belong to single runs:

=================================================== ====== ======================= ============
Figure                                              Run    Value                   Record
=================================================== ====== ======================= ============
registers' mean after the tree, SS                  j      592.7 ps                top-route-7
registers' mean after the tree, SS                  p      662.3 ps                top-route-7
registers' mean at global route, SS                 j      642.9 ps                top-route-6
registers' mean after the tree, SS and FF           v      800.6 and 493.4 ps      top-route-9
lane clock pin spread after the tree, SS and FF     v      4.7 and 3.8 ps          top-route-9
port registers from the mean after the tree, SS     v      -26.7 to +61.9 ps       top-route-9
port registers from the mean at global route, SS    v      -17.0 to +35.2 ps       top-route-9
lane insertion, clock pin to the lane's registers'  lane c 228.3, 169.3 and        lane-route-2
mean, SS, TT and FF                                        135.8 ps
lane clock pins, routed, FF                         j      206.3 to 262.8 ps       top-route-5
lane clock pin spread at global route, SS and FF    q      12.4 and 10.0 ps        top-route-7
lanes' registers from the top's mean at global      q      -68.1 ps                top-route-7
route, SS
port registers from the mean, routed, SS            j      up to 119.8 ps          top-signoff-5
=================================================== ====== ======================= ============

The tree figures of runs j and p are of the earlier, patched tree on
placement parasitics, and those at global route are on the router's
parasitics. Run v's tree is the designed distribution with the lane trunk's
repeaters every 20 um, which adds about 120 ps to the insertion delay
against 40 um (top-route-9). The fitted wire values of runs p
and q read the clock tree about 40 ps slow at global route (top-rc-fit). No
top on the new outline has a routed arrival, and no ``ring_clk`` arrival has
been recorded.

Reset order and lengths
-----------------------

=========== ============================ ================================
Reset       Minimum length               Shared with
=========== ============================ ================================
core_rst_n  8 ``core_clk`` cycles        the cluster's cores
ring_rst_n  4 ``ring_clk`` cycles        the ring
=========== ============================ ================================

Both resets are synchronous and active low. At power-up both must be
asserted together, with both clocks running, for at least their minimum
lengths, because each side of the ring crossing must see the other side's
handshake signal settle. ``core_rst_n`` must stay low until the ring node has
taken its reset values, at the fifth ``ring_clk`` edge counted from the first
that samples ``ring_rst_n`` low (edge 0 to edge 4). ``ring_rst_n`` needs only
its own minimum length, so the two can be released in either order. Later,
either reset can be applied alone at any time.

Each reset passes a synchronizer and two more registers. With the first edge
that samples the port low counted as edge 0, the logic takes its reset values
at edge 4, and it works normally from the fourth edge after the port is first
sampled high. While the core domain is in reset every port of that domain is
idle and ``rx_link`` and ``tx_link`` are low. A core reset drops every task
held in the block and at the cores, every queued spawn and every credit. A
ring reset drops only the ring node's words and its access in flight.

Ring programming
----------------

The registers are reached from the control ring. A request whose hop count
is zero is taken by the node, and every other request is passed on with the
count less one, so a request for this block carries the number of nodes
between the ring controller and the block. The node has one access
outstanding. A second request while it is busy comes back as an aborted
response in its own slot, so a controller waits for each response before it
sends the next access to the same block. Word layouts and the rules for
refused writes are in the interface document, section *Ring protocol*.

After a core reset both links are down and the registers hold their reset
values. The ring controller brings the block up with these writes:

#. ``HASH_ENTRY`` 0 to 63 with the cluster's home table, if it differs from
   the identity reset value.
#. ``RESERVE_SIZE`` and ``LANE_ENABLE``, if other than 64 and 0xFF.
#. ``LINK_CTRL`` = 0x3, which sets both enables. ``tx_link`` and ``rx_link``
   rise.

When ``tx_link`` rises the block holds no send credit, and the router must
return one credit a cycle for each free slot of its input buffer (at most
127 slots). When ``rx_link`` rises the block returns up to eight credits a
cycle on ``rx_credit``, up to 64 in all.

The router must follow these rules:

* ``rx_credit`` is a count (0 to 8) of the credits returned in the cycle, not
  a pulse.
* It sends a flit only while it holds a credit, and it holds none while
  ``rx_link`` is low.
* When ``rx_link`` falls, it stops sending within two cycles and voids the
  credits it still holds. The block takes every flit sampled in the first four
  cycles with ``rx_link`` low (the drain window), so none is lost, and then
  voids its own count. A flit after the window is dropped and flagged in
  ``ERROR_FLAGS.rx_dropped``.
* While ``tx_link`` is low it returns no ``tx_credit``.

To take the cluster off the network, clear ``LINK_CTRL.rx_enable``. The block
stops returning credits after the drain window, and the tasks it holds are
still dispatched and run. ``tx_link`` must stay up and the cores must keep
running for the block to empty. ``OCCUPANCY`` shows the frames in use and
the reservations granted, and the block is empty when the frame count reads
0. Setting the enable again resumes traffic with no further action.
``ERROR_FLAGS`` bits are cleared by writing ones to them.

BIST sequence
-------------

#. Take the cluster off the network as above and wait until ``OCCUPANCY``
   reads 0 frames in use.
#. Write ``BIST_CTRL`` = 1. If the block is not empty, the start is refused,
   ``ERROR_FLAGS.bist_refused`` is set and nothing else changes. The last
   spawns can still be on their way out when the frame count reaches 0, and
   they need send credits from the router. Clear the flag and write the start
   again.
#. Poll ``BIST_STATUS``. ``busy`` is set during the run, which takes 28,672
   to 28,676 ``core_clk`` cycles from the accepted start (about 32 us). The
   dispatch and end ports stay idle, and ``rx_credit`` and ``tx_valid`` stay
   zero.
#. When ``done`` is set, read the fail bits below.
#. Set ``LINK_CTRL.rx_enable`` again. The buffers are empty, so the macro
   contents left by BIST do no harm.

=========== =====================================
Bit         Macro
=========== =====================================
2, 3        frame store bank 0, low and high half
4, 5        frame store bank 1, low and high half
6           central ready queue
7 to 10     spawn-in slices 0 to 3
11 to 14    spawn-out slices 0 to 3
=========== =====================================

The testbench's BIST run passes in 28,776 cycles on the RTL (bench-3), and
sign-off's gate simulation passes it on run c's final netlist
(top-signoff-1).

Scan
----

Scan is full scan on muxed flip-flops in 20 chains. ``scan_mode`` is held
high in shift and capture, and under it the wrappers hold every macro idle,
so BIST alone tests the macros. Shift runs both clocks at 100 MHz with
``scan_en`` high. Capture is at speed with ``scan_en`` low. ``scan_en``
changes only between shift and capture and must settle within one shift
period (10 ns). It also enables every clock gate, so gated registers shift.

=============== ========= ========================== =========================
Chains          Clock     Flip-flops                 Ports
=============== ========= ========================== =========================
0 to 15         core_clk  2,777 (chain ``2k``) and   west arm for lanes 0 to 3,
                          2,776 (chain ``2k + 1``)   east arm for lanes 4 to 7
16, 17, 18      core_clk  1,589, 1,590, 1,590        east arm
19              ring_clk  170                        west arm, beside the ring
                                                     pins
=============== ========= ========================== =========================

Chain ``2k + j`` is chain ``j`` of lane ``k``. A lane's 5,553 flip-flops
(lane-route-1) are split into its north half (chain 0 of the lane) and its
south half (chain 1). The lengths of chains 16 to 19 were read from the
stitch logs of runs j and p, and are in no run record. The block holds
49,363 scan flip-flops (checks-3). A full load takes 2,777 shift cycles,
27.8 us at 100 MHz, and the project's scan shift check shifts 2,841 cycles
each way (checks-3). All 20 chains passed that check on the routed top of
run f (checks-5).

Hand-off views and timing models
--------------------------------

``make handoff`` writes each level's views into ``build/handoff/lane`` and
``build/handoff/top``, each with a manifest of their SHA-256 sums. It takes
the routed results as they are and never starts the flow, and it refuses a
file that changed while it was being copied.

=============== ========================================= =======================================
View            Lane                                      Top
=============== ========================================= =======================================
layout          ``csu_lane.gds``                          ``csu_top.gds``
netlist         ``csu_lane.v``                            ``csu_top.v``
port order      ``csu_lane.ports``                        ``csu_top.ports``
abstract        ``csu_lane.lef``                          ``csu_top.lef``
parasitics      ``csu_lane_<corner>.spef``                ``csu_top_<corner>.spef``
timing model    ``csu_lane_<corner>.lib``                 ``csu_top_<corner>.lib``
constraints     ``csu_lane_<mode>_<corner>.sdc`` for      ``csu_top_<mode>_<corner>.sdc`` for
                func, shift and capture                   func, shift, capture and bist
=============== ========================================= =======================================

The corners are ss, tt and ff. The lane's abstract obstructs M1 to M6 over
its whole core, with signal pins on M4 and supply pins on M6, and allows
mirrored placement (``SYMMETRY X Y``). The top's abstract obstructs every
layer that the top draws on, pins aside. The kit has one set of extraction
rules, so the three parasitics files of a level hold the same extraction.

The constraints are each mode and corner as sign-off applies them, with
propagated clocks, written out to stand alone. Each port delay is a number
that includes the clock arrival at the reference register (added to an input
delay, taken from an output delay, late for the maximum and early for the
minimum). The header gives each clock's mean arrival and the reference
register's early and late arrival. Each file is read back alone in a fresh
session, where any warning fails it, and its worst slack, total negative
slack and worst input and output slack for setup and hold must equal those
of the original constraints within 0.001 ps. Because the arrivals are
numbers, a file is valid only with the netlist, parasitics and corner that
it was written from.

Every hand-off session reads the kit's flip-flop libraries without the enable
conditions on the clock gates' CLK to GCLK arcs, as sign-off reads the kit,
and ``make handoff`` writes those copies. A parent that reads the kit's own
libraries times the gated clocks differently from sign-off.

Lane models
~~~~~~~~~~~

The lane's models are written from the routed lane's extraction with its
functional constraints and no port drivers, one corner a session. They are
the views that the top's own flow places and times the lanes with, reading
``csu_lane.lef`` and the model of each corner for every lane instance.

* Setup is judged on the SS model and hold on the FF model. Every data input
  carries a ``max_transition`` of 80 ps in all three models. The SS and TT
  models were written with 80 ps edges at the data inputs and the FF model
  with ideal edges, so that each bounds the check of its corner. The parent
  must keep every lane data input within 80 ps.
* The core ports are held for a far register clocked up to 30 ps off the
  lane's registers' mean (minimum external delays of -30 ps), and the models
  carry this in their hold times. The top-facing ports have a minimum delay of
  0 and rely on the parent's hold repair.
* The models take an ideal edge at ``core_clk``. A 60 ps edge from the top's
  tree made the lane's clock latency at FF 10 to 13 ps longer than the models
  give (run e, top-route-2), and this is not yet in the models.
* The lane's insertion delay per corner (228.3, 169.3 and 135.8 ps for lane c)
  is written beside the lane's flow views for the top's tree stage, and it is
  not one of the hand-off files.

Flat timing of run f against the views (checks-5) read 25 ps less setup at
SS and 2 ps less hold at FF through the views across the lane edges, so the
views bound both checks there. Inside a lane a register had 3 to 4 ps less
slack in the top than alone (hold -1.9 ps at FF on four endpoints), which no
view covers.

Top models
~~~~~~~~~~

The top's models are written on the routed top from ``func.sdc`` and
``ports.sdc`` alone, without the port drivers (the model writer would count a
clock driver into every arc), one corner a session, with the lanes' model of
the same corner and the macros' typical views. A model must carry the minimum
and maximum clock tree paths on ``core_clk`` and ``ring_clk`` or it is not
handed off, so a parent times the ports from the block's insertion delay and
not from an ideal edge. A parent reads ``csu_top.lef`` and the model of each
corner in place of the netlist, with setup judged on the SS model and hold on
the SS and FF models, as sign-off judges them, and connects the instance in
the order of ``csu_top.ports``. The models cover the functional mode only. The
shift, capture and BIST modes are timed from the netlist, the parasitics and
their constraint files.

The hand-off also checks that the top's copy of the lane views is the lane's
own hand-off. That check fails today, because the top of record (run j) sits
on lane-route-1's lane while the lane of record is lane c of lane-route-2,
so no matching pair of hand-off views exists yet. No hand-off has been
recorded in a run record.

Estimates
---------

=================================== ========================================================
Item                                Estimate
=================================== ========================================================
macro timing                        typical views only, used at every corner with a 10%
                                    derate (5% elsewhere), so every figure through a
                                    macro arc is an estimate
macro power                         4.0 mW per frame store macro and 1.2 mW per register
                                    file at full activity, 26.8 mW in all, for the IR
                                    analysis
block power                         150 mW peak at the typical corner, and sign-off's power
                                    figure for run j is 138.45 mW (top-signoff-5)
parasitics at TT and FF             the same extraction as at SS, since the kit has one set
                                    of extraction rules
lane clock edge                     ideal in the lane models
top on the new outline              placement and global route estimates with wire values
                                    fitted to run j's extraction (top-rc-fit)
=================================== ========================================================

The project's own IR model takes each spawn memory at its Liberty power
(4.97 mW), where sign-off's power table takes 1.2 mW, and the two have not
been reconciled (top-route-6).

What is not signed off
----------------------

The lane is signed off, with SIGNOFF PASS and 27 checks passed on lane c
(lane-signoff-8). The top is not.

Run j, the top of record, gave SIGNOFF OPEN with 22 checks passed
(top-signoff-5). It sits on the old outline and the lane of lane-route-1,
and its sign-off is not repeated until a top on the new outline is routed.
Its open checks are:

=========== ==============================================================
Check       Figure
=========== ==============================================================
routing     55 router items, 18 of them M6 shorts at the lanes' edges
drc         one rule, M6.AUX.3, 16 M6 bends at the lanes' edges
lvs         7 shorts
slack       setup -49.8 ps at SS on frame bank 0's address, hold -25.1 ps
            at FF into lane 4, output hold -3.7 ps
electrical  283 pins over their slew limit at SS
ir          1.869% VDD and 1.813% VSS against 1.8%
clocks      port skew 119.8 ps at SS against 55.6 ps, clock slew 329.1 ps
            at TT
=========== ==============================================================

On the new outline, run q after its tree read -224.37 ps of setup on frame
bank 0's address, now a logic-depth path of about 1,060 ps, and -5.01 ps of
hold, and its global route left 36 overflow before the stage's repairs
(top-route-7). The M7 keep-off at the lanes' edges, meant for run j's
lane-edge shorts, and the spawn memories' closer M5 straps have been through
a global route at most. ``make signoff`` has not been run end to end. The
misses that sign-off measured stand in ``signoff/pending`` with their
figures.
