top-route-2: routing reserve, lane input slew budget, flat timing corrected
=========================================================================

Runs d, d2, e and f of the top went from the floorplan towards detailed
route on the lane of lane-route-1 (rebuilt in the last session, unchanged
since), with the RTL of commit b2cf4ad and the top netlist synthesized
from it. Setup is at SS and hold at FF. Runs d and d2 used 8 threads up to
global route, run e 4 and its global route stage 2, and run f's detailed
route 12. The flow is that of commits 91d7bc9 and f9ea09e, with these
differences: run d used the lane views without the slew budget, runs d and
e placed with the strip blockage code present but off, and runs d and e's
first global route stages lacked the two fixes named below. The flat
timing fixes are those of commit d513b2a.

The routed run c left 6,500 of its 7,490 detailed route violations in x 190
to 210 um, y 80 to 110 um: the strip between frame bank 1's east macro
(x 176.8 to 193.5 um, y 77.4 to 161.4 um) and lanes 6 and 7 (from x 208.1
um), where the channel between lanes 6 and 7 (y 80.2 to 90.2 um) opens
against the macro. Read from run c's global route, the strip's vertical
layers were packed to 0.89 (M3), 0.89 (M5) and 0.86 (M7) of their
capacity, with 40% of the strip's grid cells full on M3, while its
horizontal layers stood at 0.3 to 0.6. So the violations come from north
to south through traffic that global route had packed to the last track.

Changes tried
-------------

- A routing reserve of 10% on M2 to M7 in the global route stage (now the
  default). On run c's tree stage it had routed with no overflow.
- Partial placement blockages over both strips beside the frame store
  during global placement, as over the north channels: at 25% (run d's
  first attempt) and at 50% (run d2) the placer diverged (GPL-0305) once its
  timing-driven repair had run. The code was taken out again, and run d was
  placed without them.
- A slew budget at the lane inputs (run e, below).

Lane input slews
----------------

Flat timing on run c (checks-4 below) read -23.8 ps of setup at SS into
``u_lane0/u_queue.arrival_desc[21]``, where the lane views read +211.5 ps
across every lane edge. On that path an INVx3 drives 61 fF to four lanes,
and its 254 ps edge reaches a hold cell (HB4xp67) at the lane's input, which
then takes 640 ps. ``write_timing_model`` writes scalar setup and hold
checks from an ideal input edge, and its views gave the lane's inputs no
slew limit, so the top's repair never saw these edges: on run c 1,573 of
3,848 lane inputs had edges over 200 ps at SS, the worst 896 ps.

The lane views now carry a limit of 80 ps on every data input, and the slow
and typical views are written with 80 ps edges at those inputs (the fast
view with ideal edges, so that each view bounds the check of its corner).
A setup check at an input then moves by up to about 29 ps (``frd_data[6]``:
-98.6 to -69.2 ps at SS). With these views (run e), no lane input is over
80 ps after the tree stage (worst 79.1 ps), against 1,643 in run d with
the old views (worst 659 ps), with estimated parasitics.

The lanes' clock inputs see 26 to 97 ps edges from the top's tree (run e,
estimated), where the views take an ideal edge. A 60 ps edge made the
lane's clock latency at FF 10 to 13 ps longer than the view gives (124.5
against 114.8 ps at the earliest register). This is not yet in the views.

Placement, tree and global route
--------------------------------

===================================== ================ ================
Figure                                d (old views)    e (slew budget)
===================================== ================ ================
placed, worst path (estimated)        -0.35 ps         -191.2 ps (ring
                                                       crossing, repaired
                                                       at the tree stage)
after the tree and its repair         -235.6 ps        -0.15 ps
(worst path, estimated)               (scan enable)    (scan enable)
hold after the tree                   +1.5 ps          +8.1 ps
hold buffers after the tree           5,220            4,311
global route after the tree           0 overflow,      0 overflow,
                                      25.3% usage      25.1% usage
router's parasitics, before repair    -394.5 ps,       -414.6 ps,
                                      -116.9 ps hold   -50.2 ps hold
repair on the router's parasitics     lost (DPL-0036)  lost (GRT-0232)
===================================== ================ ================

Both global route stages were lost in their repair on the router's
parasitics. In run d, two of the hold buffers (``hold19725``,
``hold19827``) could not be legalized within the stage's reach of 60 by 40
um. In run e, the incremental route after the repair stopped on
congestion (GRT-0232), since with the reserve the repairs' buffers filled
some grid cells and the incremental route ran without
``-allow_congestion``. Both are fixed: a legalization that fails is run
again with a reach of 300 by 200 um, and the incremental routes allow
congestion, so that the stage's own overflow count judges the result.
Run e's stage was started again with these fixes (below).

The worst setup paths at the tree stage and at global route start at the
scan enable, which the flow leaves free at the core clock so that shift
paths get hold repair; sign-off holds it by case analysis in the
functional mode.

ECO stage
---------

The ECO stage (``eco.tcl``) was run for the first time, on run c's routed
database. Its repairs ran: setup went from -83.1 ps to +0.6 ps by sizing
and threshold swaps (38 cells), and 209 hold buffers went in, but the
worst hold stayed at -19.4 ps, an output hold at ``core7_dsp_data``, whose
nets the flow doesn't touch. Two faults showed:

- Setup repair on the routed database stopped in rebuffering (RSZ-0074,
  the scan enable's tree), since the database keeps guides but not the
  global router's routes. With the nets routed globally again first,
  buffer removal crashed (a segmentation fault in the resizer). Setup
  repair there is now sizing, threshold swaps and pin swaps only.
- Its detailed route rerouted every net that has a guide over the
  existing wires: 2.0 million violations in the first iteration with a
  full global route before the repair, and 2.3 million with an
  incremental one. The run was stopped.

The stage is therefore off by default (``TOP_ECO=1`` runs it), and the
routed database goes to the finish stage unchanged, as in run c.

checks-4: flat timing with the corrected stitcher
-------------------------------------------------

The flat timing check stitches the top's extraction to each lane copy's.
Its stitcher matched lane pins by name, but OpenROAD's extractions name
instances through a name map (``*68634:frq_frame[3]``), so on routed data
it extended no net, and sta kept each lane edge net without the top's
wiring. The worst flat hold of checks-3 (-57.4 ps at FF,
``u_lane5`` to ``u_arm_east.frq_frame[12]``) was such a net: flat, the
lane's output buffer drove 0.6 fF; stitched, it drives 20.2 fF, and the
path has +18.6 ps against +14.0 ps through the views. The stitcher now
resolves both name maps (6,436 nets extended on run c) and fails when
it extends none (``bad-flat-stitch-none``, seen to fail on the lane's
extraction in the top's place).

Port budgets are set against the register nearest the clock's mean
arrival, taken over every register in the netlist. Flat, the lanes'
registers count, and the reference moved from a top register (348.7 ps at
FF) to a lane register (326.0 ps), which gave up to 26 ps of hold at the
network and core inputs that the levels themselves don't have. Port paths
are now a class of their own, reported and not judged flat.

On run c's routed netlists (``make flat-timing-SS flat-timing-FF
LAYOUT_DIR=... TOP_DIR=build/t_c``, lane views of the routed lane):

====== ================== ========= ========== ===========
Corner Paths              Flat      Through    Difference
                                    the views
====== ================== ========= ========== ===========
SS     setup, in a lane   +33.9     +38.7      -4.8
SS     setup, top only    -83.1     -83.1      0.0
SS     setup, lane edge   -23.8     +211.5     -235.3
SS     hold, in a lane    +8.8      +13.6      -4.8
SS     hold, lane edge    +28.3     +34.0      -5.7
FF     hold, in a lane    -3.4      +1.9       -5.3
FF     hold, top only     -8.4      -8.4       0.0
FF     hold, lane edge    -7.9      -11.1      +3.2
====== ================== ========= ========== ===========

So the views did not hide 47 ps of hold, as checks-3 read, but they hid
235 ps of setup at the lane inputs (the slow edges above), and a lane's
registers read 5 ps less slack inside the top than alone.

Run f: detailed route with the reserve
--------------------------------------

To see whether the reserve cures the detailed route before the global
route stage's repair was mended, run f took run e's tree stage (views with
the slew budget) through global route without that repair
(``TOP_GRT_REPAIR=0``), then through four detailed route iterations on 12
threads, the finish stage (no ECO) and the stream. Global route ended with
no overflow and no guide above M7 (840,231 um of wire, 44,111 nets).

========= ============= ============= ===========
Iteration Run f         Run c         Run f time
========= ============= ============= ===========
0         24,226        33,741        14.9 min
1         7,709         16,740        14.4 min
2         7,319         16,077        9.6 min
3         913           9,208         5.3 min
========= ============= ============= ===========

After four iterations run f has a tenth of run c's violations at the same
point, in less time. The 913 left still lie around the same strip (x 190
to 210 um, y 80 to 140 um), end-of-line rules on M2 to M4 and shorts on M2
and M3 first. The iteration count was set so that a sign-off run could
follow in this session; the trend asks for more iterations, not for
another change. The antenna check found no violation. The picture is
``top-route-f.png``.

Without the repair on the router's parasitics its timing is no figure to
close on: the flow's extraction gives -408.6 ps setup at SS (TNS -93.6 ns)
and -50.2 ps hold at FF. The worst setup path is the frame store's write
address into ``u_frame_bank1_low``: its register is clocked through a
clock gate at 757 ps, far later than the macro, and a 349 ps OA211 drives
the address across the bank. Run c had the same path at -159.5 ps after
its tree. The top has 37,237 cells of its own (5,036 um2, 4.6% SLVT).

checks-5: own checks on run f
-----------------------------

Flat timing on run f's routed netlists, with the views of the slew budget,
against each level alone (``make flat-timing-SS flat-timing-FF``):

====== ================== ========= ========== ===========
Corner Paths              Flat      Through    Difference
                                    the views
====== ================== ========= ========== ===========
SS     setup, in a lane   +35.8     +38.7      -2.9
SS     setup, top only    -408.6    -408.6     0.0
SS     setup, lane edge   +107.3    +82.5      +24.8
SS     hold, lane edge    +18.4     +17.4      +1.0
FF     hold, in a lane    -1.9      +1.9       -3.8
FF     hold, top only     -50.1     -50.1      0.0
FF     hold, lane edge    -17.5     -19.4      +1.9
====== ================== ========= ========== ===========

Across the lane edges the views now read 25 ps less setup than flat timing
at SS, and 2 ps less hold at FF, so they bound both checks. Inside a lane,
a register has 3 to 4 ps less slack in the top than alone (hold -1.9 ps at
FF, four endpoints), which the lane's own margin doesn't cover.

Run e's global route stage, mended
----------------------------------

Run e's global route stage ran again from its tree stage with the two
fixes (legalization retry, incremental routes that allow congestion), on
2 threads beside run f. It ended with no overflow and no guide above M7.
On the router's parasitics its worst path is -134.4 ps (TNS -5.52 ns), a
scan enable path into the ring node, which the flow times with the scan
enable free, and hold is -2.6 ps. It was not taken further in this
session: detailed route of this stage is the next step.

top-signoff-2: whole sign-off run of run f
------------------------------------------

``signoff run signoff/csu_top.toml --record -j 8`` ran whole on run f's
database and GDS, with run f's lane views (slew budget) and the routed
lane's GDS, in 56 minutes. It wrote the top's 20 figures to
``runs/signoff.csv``. Verdict SIGNOFF FAIL: 21 checks pass (among them
structure, equiv, crossings, bench, coverage, gatesim 24 of 24, power,
placement, corners, constrained, sdc, levels and goals), and routing, ir,
drc, lvs, slack, clocks and electrical are open under their pending rows
(figures there). Two checks failed only on stale pending rows: macros now
passes with the routed lane's abstract, and record with the written
figures, so both rows were removed. The scan shift check passed all 20
chains on run f (``make scan-shift-top``, 49,363 scan flops).
