top-route-11: run x, the lane choice's reservation rank, from synthesis to sign-off
===================================================================================

Run x takes the RTL of commit fa74110 (the lane choice ranks a lane that
holds a spawn reservation before one that holds none, bench-5) through the
top's flow with make from synthesis, on the flow of commit 9621841 and the
lane of run w (lane c, whose RTL did not change), in one command::

   make top-gds top-picture signoff/csu_top.power.toml NUM_THREADS=8 TOP_ROUTE_THREADS=14

It started on an empty top stage list at 19:12 and wrote the GDS at 22:17
(3 hours 5 minutes). The floorplan read the routed lane's views from the
start. A function-only sign-off run (bench-5) shared the machine during the
placement and the first detailed route pass, and nothing else ran beside it.

Stages
------

=========================== ============================= ============================= ==========
Stage                       Run x                         Run w (top-route-10)          Run x time
=========================== ============================= ============================= ==========
synthesis                   26,840 cells, 4,949           26,910 cells                  1 min
                            registers, 109 clock gates
global placement            converged (phi 1.02)          converged (phi 1.02)          6 min
placement repair            +8.47 ps setup, 795 buffers   +2.74 ps, 817 buffers         2 min
tree                        lanes +8.7 ps of the          lanes +13.6 ps                17 min
                            registers' mean at SS
repair after the tree       -3.99 ps setup                -37.51, -13.88; 2,124 hold    2 min
                            (``u_lane7/scan_in[0]``),     buffers
                            -18.12 ps hold (lane 3's
                            ``core_dsp_ready``), 1,443
                            hold buffers
global route stage          +0.54 ps setup, +10.00 ps     +1.11, +2.55; 0               27 min
                            hold before its sizing pass;
                            0 overflow
detailed route, first pass  32,079 -> 594 in 10           32,475 -> 315                 75 min
                            iterations and the final one
detailed route, second pass 594 -> 213 in 12 iterations   315 -> 53                     47 min
ECO (threshold swaps)       386 swaps, setup +0.02 ps,    139 swaps, +0.54, -3.75       3 min
                            hold -4.32 ps on 8 endpoints
finish                      64,272 um2 of cells, 67%      64,317 um2, 67%               1 min
=========================== ============================= ============================= ==========

The global route stage's lane windows moved every lane by about +44 ps in
its first round (port inputs 66 ps, outputs -21 ps of margin) and +12 ps in
its second, where run w's first round moved them by -0.7 to -3.1 ps. Run w's
tree stage had used the lane's tree-stage views and an insertion delay
measured on its tree database; run x's used the routed views and
insertion (228.3 ps at SS) from the start. Why the windows then sit 44 ps
off was not traced. The stage's hold repair took 14 of its 27 minutes.

.. image:: top-grt-x.png

The detailed route left more than run w's at each point: 908 against 813
after the first pass's tenth iteration, 594 against 315 at its end, and 213
against 53 after the second pass. 209 of
the 213 items lie in one patch of 6 by 9 um (x 184 to 190 um, y 61 to 71
um) east of the spawn-out buffer column: 90 end-of-line keep-outs, 63
shorts, 22 spacing and 22 end-of-line spacing items, on M2 (85), M3 (75)
and M4 (25). The patch holds about 350 cells, 33 of them registers of the
frame allocator's bank free maps (``u_alloc.g_bank``); through nets of up to
12 pins the patch's cells reach ``u_alloc.g_bank`` registers 309 times and
one other register once. Why the
placer packed the allocator's logic there was not looked into.

The ECO stage's 8 hold endpoints are the lanes' ``core_dsp_ready`` inputs,
-2.16 to -4.32 ps, top ports that reach the lane pins without a buffer.

Sign-off
--------

The lane's RTL did not change, but its sign-off runs the top's bench, so
``signoff run signoff/csu_lane.toml -j 1`` ran again on lane c (beside the
detailed route, 73 minutes): SIGNOFF PASS with 28 checks, its record check
among them, since its figures are those of lane-signoff-9
(lane-signoff-10). ``signoff run signoff/csu_top.toml --record -j 6`` on run
x took 56 minutes with the lane's sign-off's end, a CI run and the project's
checks beside it (top-signoff-8). ``runs/signoff.csv`` holds its figures.

========================== ========================= =========================
Check                      top-signoff-8 (run x)     top-signoff-7 (run w)
========================== ========================= =========================
verdict                    SIGNOFF FAIL (macros),    SIGNOFF FAIL (macros),
                           21 passed                 21 passed
macros                     nothing fails under its   lef/csu_lane, 11
                           open row                  differences
routing                    213 items (64 shorts),    54 items, 19 shorts
                           209 in one patch
drc                        3 rules, 10 markers       3 rules, 7 markers
                           (M4.S.2 6, V5.S 3, V6.S
                           1), all in the patch
lvs                        26 shorts                 76 shorts
slack                      setup met (+12.4 ps at    setup met; hold -3.7 ps
                           SS); hold -33.9 ps at     at FF, one endpoint
                           FF, 207 endpoints
electrical                 117, 9 and 9 slew pins    104, 6 and 5 (443 ps)
                           (SS, TT, FF), worst
                           673.5 ps
clocks                     clock slew 85.6 ps at TT  port skew 66.4 ps (3 of
                           (6 pins); port skew 43.1  528); clock slew 100.3
                           ps, passes                ps (11 pins)
ir                         2.074% VDD, 2.153% VSS    2.069%, 2.317%
========================== ========================= =========================

The passed checks are the same 21 as top-signoff-7's: lock, size,
structure, placement, design, crossings, equiv, grid, bench, gatesim,
coverage, parasitics, corners, power, rtl, mutants, exceptions,
constrained, sdc, levels and goals.

The macros check failed only on its open row in ``signoff/pending``, which
named the tree-stage abstract that run w's floorplan had read: "nothing fails
under the pending row csu_top:macros: remove the row". The row is removed,
and ``signoff run signoff/csu_top.toml --only macros --out
build/signoff_macros`` on run x then passes (19 of 19 items, 208 s).

The hold misses sit at the lanes' inputs. The worst path starts at the
``core3_dsp_ready`` port, whose input delay is referred to a top register's
clock pin (0.449 ns at FF), and ends at lane 3's ``core_dsp_ready`` pin,
whose clock arrives at 0.406 ns through the three window buffers that the
global route stage added (about 45 ps), with the lane FF view's hold time of
70 ps. The flow's window step had read the lanes' inputs at +66.7 ps and
their outputs at -21.1 ps of margin before it moved them, and the flow's
ECO stage read -4.32 ps at these pins; sign-off reads -33.9 ps. Why the
flow's margins differ from sign-off's by this much in run x, and not in run
w, was not traced.

The project's checks on run x: ``make checks-function`` passes (scan shift
through the top's 20 chains, 49,373 scan flops with the lanes', and the
lane's 2 chains; the four-state reset with 33 control signals known from
edge 4 on). ``make layout-checks`` fails on flat timing: at SS flat setup
reads -22.1 ps at the top's ports (TNS -46.5 ps) against +34.0 ps through
the views, and at FF flat hold reads -16.4 ps there (TNS -330.6 ps) against
-34.1 ps, and -1.4 ps across a lane edge against +9.0 ps; make stopped
there, and ``make -k ir-drop level-figures`` ran the rest: the IR check at
1.25 times the peak passes (lane 0.202% and 0.229%, top 2.079% and 2.222%,
sums 2.281% and 2.451%, VDD and VSS). ``make bist-netlist
bist-netlist-stuck`` passes: March C+ on all 13 macros in 28,776 cycles
from three starts, and with a bit stuck in u_spawn_in_ram2 BIST reports that
macro alone. ``make handoff`` fails on run x after 20 minutes: its SDC check
reads the func mode's FF sum of negative hold slack from the written SDC at
-1,140.548 ps against -1,140.559 ps from the original constraints. The
check allows one unit in the last printed place of a figure (0.001 ps), and
a sum over 207 failing endpoints, each written to 0.001 ps, can drift by
more; in run w the sums were 0. The views before that step were written, the
later ones were not. The check was not changed.

.. image:: top-route-x.png

Not run
-------

``make signoff`` was not run as one command: the top ran as one make
command from synthesis to GDS, then the lane's and the top's sign-offs and
the project's checks ran one by one. The IR maps were not drawn again for
run x. Nothing was changed in the flow for this run, so the hold at the
lanes' inputs, the slew on lane 6's scan inputs, the allocator's patch and
the lane windows' offset stand as run x left them.
