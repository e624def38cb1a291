top-route-12: run y, the lane choice's count of free reservations, from synthesis to sign-off
=============================================================================================

Run y takes the RTL of commit fa70795 (the lane choice reads each lane's
reservations not bound to a spawn, bench-6) through the top's flow with make
from synthesis, on the flow of run x (commit 9621841) up to the detailed
route and the lane of run w (lane c, whose RTL did not change), with::

   make top-gds top-picture signoff/csu_top.power.toml NUM_THREADS=8 TOP_ROUTE_THREADS=14

It started at 01:02 and stopped at 03:01 in the detailed route's second
pass, on ``[ERROR DRT-1231] Pin u_arm_west.frq_frame\[21\]$_DFF_P_/SE does
not have access point``, about two minutes into its first iteration. Pin
access before it had found access points for every pin. The first pass's
database (449 violations) was then taken as the route with the flow's new
setting ``DRT_SECOND_ITERATIONS=0`` (commit eb7db81), and make went
on from the ECO stage at four threads::

   DRT_SECOND_ITERATIONS=0 make top-gds top-picture signoff/csu_top.power.toml NUM_THREADS=4 TOP_ROUTE_THREADS=4

after one run of ``flow/top/route_detail.tcl`` with ``DRT_PASS=second``
and that setting, which the make rule runs after the first pass. The GDS was
written at 03:30. A function-only sign-off run (bench-6) and the lane's
sign-off (lane-signoff-11) shared the machine during synthesis, placement
and the tree.

Stages
------

=========================== ============================= ============================= ==========
Stage                       Run y                         Run x (top-route-11)          Run y time
=========================== ============================= ============================= ==========
synthesis                   27,079 cells, 4,981           26,840 cells, 4,949           1 min
                            registers, 109 clock gates    registers
global placement            converged                     converged                     6 min
placement repair            +4.36 ps setup, 755 buffers   +8.47 ps, 795 buffers         1 min
tree                        lanes +21.4 ps of the         lanes +8.7 ps                 19 min
                            registers' mean at SS
repair after the tree       -0.10 ps setup                -3.99, -18.12; 1,443 hold     3 min
                            (``u_lane3/scan_in[0]``),     buffers
                            -26.71 ps hold (lane 3's
                            ``core_dsp_ready``), 1,410
                            hold buffers
global route stage          -56.43 ps setup at            +0.54, +10.00; 0              15 min
                            ``scan_out[14]``, one
                            endpoint; +5.68 ps hold; 0
                            overflow
detailed route, first pass  31,343 -> 449 in 10           32,079 -> 594                 66 min
                            iterations and the final one
detailed route, second pass stopped on DRT-1231; not      594 -> 213                    5 min
                            used
ECO (threshold swaps)       167 swaps, setup -27.26 ->    386 swaps, +0.02, -4.32       3 min
                            +3.94 ps, hold -5.14 ps on 8
                            endpoints
=========================== ============================= ============================= ==========

The global route stage's lane windows moved every lane's clock by about
-17 ps, one delay stage fewer, in their first round (port inputs +6 ps,
outputs +40 ps of margin), where run x's moved them by +44 ps. The stage's setup
repair took the worst path from -156.3 ps (lane 4's ``rsv_grant``) to
-88.1 ps, and after its incremental route the worst was -56.8 ps at
``scan_out[14]``: lane 7's ``scan_out[0]`` reaches that port on the north
edge through four buffers placed where run x placed them, and the global
route's parasitics read the second buffer's stage at 190 ps against 99 ps
from the placement's estimate (and +94.8 ps of slack there). Why the global
route took that net the long way was not looked into.

.. image:: top-grt-y.png

The first pass ended at 449 violations (run x: 594): 217 end-of-line
keep-outs, 96 shorts, 55 spacing, 55 end-of-line spacing and 19 cut spacing
items. About 300 lie in one patch at x 180 to 200 um, y 100 to 130 um, and
about 120 in run x's patch at x 180 to 192 um, y 60 to 72 um; both are
dense with the frame allocator's logic (``u_alloc.g_bank``; 894 cells in
the 12 by 22 um box at x 188 um, y 108 um).

The ECO stage's 8 hold endpoints are again the lanes' ``core_dsp_ready``
inputs, -1.75 to -5.14 ps.

A second pass with the net on that pin stripped of its wires
(``DRT_REROUTE_PINS``, commit eb7db81) ran beside the sign-off on a
copy of the first pass's database, at ten threads, and was not used for run
y.
It took 40 minutes and reached 48 router items after 12 iterations (466 at
the start, 168 after the first), 23 in the patch at x 180 to 190 um, y 60 to
70 um, and 17 at x 190 to 200 um, y 120 to 130 um. Make's ECO and finish
stages then ran on that copy at eight threads (setup -26.29 ps routed, +3.94
ps after 167 swaps, hold -5.14 ps on the same 8 endpoints). That layout was
not signed off. The setting is kept in the flow for the top's next run.

Sign-off
--------

The lane's RTL did not change, but its sign-off runs the top's bench, so
``signoff run signoff/csu_lane.toml --record -j 4`` ran again on lane c
during the top's synthesis and placement (22 minutes): SIGNOFF PASS with 27
checks passed; its record check is not applicable in a recording run, and
its figures did not change (lane-signoff-11). ``signoff run
signoff/csu_top.toml --record -j 5`` on run y took 74 minutes beside the
second pass on the copy and the project's checks (top-signoff-9).
``runs/signoff.csv`` holds its figures.

========================== ========================= =========================
Check                      top-signoff-9 (run y)     top-signoff-8 (run x)
========================== ========================= =========================
verdict                    SIGNOFF FAIL (slack),     SIGNOFF FAIL (macros),
                           22 passed                 21 passed
slack                      setup and hold met in     setup met (+12.4 ps);
                           every mode and corner:    hold -33.9 ps at FF, 207
                           +3.9 ps setup at SS,      endpoints
                           +0.32 ps hold at FF;
                           nothing fails under its
                           open row
macros                     passes                    nothing fails under its
                                                     open row
routing                    444 items (97 shorts)     213 items (64 shorts)
drc                        3 rules, 33 markers       3 rules, 10 markers
                           (M4.S.2 26, M5.S.2 4,
                           V4.S 3), all in the
                           patches
lvs                        36 shorts                 26 shorts
electrical                 115, 6 and 4 slew pins    117, 9 and 9 (673.5 ps)
                           (SS, TT, FF), worst
                           566.3 ps
clocks                     clock slew 87.8 ps at TT  clock slew 85.6 ps (6
                           (8 pins); port skew 74.4  pins); port skew 43.1
                           ps at SS (2 of 528)       ps, passes
ir                         2.070% VDD, 2.152% VSS    2.074%, 2.153%
========================== ========================= =========================

The passed checks are top-signoff-8's 21 and macros: lock, size,
structure, placement, design, crossings, equiv, grid, bench, gatesim,
coverage, parasitics, corners, power, rtl, mutants, exceptions,
constrained, sdc, levels, goals and macros.

The slack check failed only on its open row in ``signoff/pending``, which
named run x's hold misses: "nothing fails under the pending row
csu_top:slack: remove the row". The row is removed, and ``signoff run
signoff/csu_top.toml --only slack --out build/signoff_slack`` on run y then
passes (72 of 72 items, 259 s).

Setup is worst at SS from the frame store's ``bank_busy[1]`` register to
frame bank 1's address pin (+3.9 ps), and ``scan_out[14]``, -56.4 ps at the
global route stage, reads +89.5 ps at SS after extraction. Hold is worst at
FF at lane 1's ``core_dsp_ready`` (+0.32 ps), the pins where run x missed by
33.9 ps; the lane windows' shift of -17 ps instead of +44 ps is the
difference that the records show, not traced further.

The project's checks on run y: ``make checks-function`` passes (scan shift
through the top's 20 chains, 49,405 scan flops with the lanes', and the
lane's 2 chains; the four-state reset with 33 control signals known from
edge 4 on). ``make -k layout-checks`` fails on flat timing: at SS flat setup
reads -19.2 ps at the top's ports against +28.5 ps through the views and
flat hold -4.8 ps across a lane edge against +3.4 ps; at FF flat hold reads
-5.2 ps at the top's ports (TNS -39.1 ps) against +0.9 ps and -0.1 ps across
a lane edge against +4.1 ps. The IR check at 1.25 times the peak passes
(lane 0.202% and 0.229%, top 2.081% and 2.206%, sums 2.283% and 2.435%, VDD
and VSS). ``make bist-netlist bist-netlist-stuck`` passes: March C+ on all
13 macros in 28,776 cycles from three starts, and with a bit stuck in
u_spawn_in_ram2 BIST reports that macro alone. ``make handoff`` passes on
run y (40 minutes): its SDC check, which failed on run x on the rounding of
a sum over 207 failing hold endpoints, finds no failing endpoint to sum.

.. image:: top-route-y.png

Not run
-------

``make signoff`` was not run as one command. The IR maps were not drawn
again for run y. Nothing else was changed in the flow for this run, so the
slew on lane 6's scan inputs, the allocator's patches and the lane windows'
offset stand as the flow left them.
