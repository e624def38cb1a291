top-route-4: run h routed in detail, the lane-gap mouth, clock edges and run j
=============================================================================

Run h's global route stage (top-route-3) was routed in detail again at 13
threads (the route started in the session before had ended with that
session in its fourth iteration), signed off (top-signoff-3), and its
paths and maps read. Beside the route, at 2 threads, the fixes that run h calls for were written
and tried on its databases, and run j started from run h's floorplan with
them. The netlist, lane and lane views are those of
top-route-2 and top-route-3 (RTL of commit b2cf4ad); run h's detailed route
and finish used the flow of commit 52df3c0, run j that of commit 6e7bd28.

Run h: detailed route
---------------------

Started with up to 64 iterations, the route came to 1,739 violations after
its ninth iteration, about 2 h in, falling by about 12% an iteration, too
slow to end within the session, and was stopped; it was started again with
``DRT_ITERATIONS=8`` (iterations 0 to 8, the same figures, since the router
repeats itself at a fixed thread count), so that the stage writes its
database. Violations after each iteration, with its elapsed time (from the
router's log, ``DRT-0199`` and ``DRT-0267``; the second run's times, beside
run j's stages at 2 threads):

========= =========== ========= ========= =========== =========
Iteration Violations  Minutes   Iteration Violations  Minutes
========= =========== ========= ========= =========== =========
0         38,053      17.2      5         2,643       9.7
1         16,041      14.7      6         2,242       7.7
2         15,736      12.3      7         1,989       11.3
3         5,238       16.0      8         1,739       12.4
4         3,480       11.0
========= =========== ========= ========= =========== =========

The stage took 1 h 52 min (12 h 18 min of CPU). Run e, from its own global
route stage, had 891 after its eighth iteration. The finish stage (fillers,
port order, the flow's extraction) then read -193.5 ps setup (TNS -8,933
ps) and -47.3 ps hold (TNS -1,363 ps) on the flow's own extraction, with
37,291 cells of the top's own (5.0% SLVT), and the stream stage wrote the
GDS; the layout picture is ``top-route-h.png``.

top-signoff-3: sign-off of run h
--------------------------------

``signoff run signoff/csu_top.toml --record -j 8`` ran on run h's finished
files (netlist, database and GDS copied to ``build/top``, run f's kept
aside) with the bump feed points of the present grid. Results read from
its output:

- ir: 1.8651% VDD (13.1 mV at ``u_spawn_out_ram0``, 173.0 um, 16.1 um) and
  1.8006% VSS (12.6 mV at ``u_spawn_in_ram1``, 115.1 um, 16.1 um) against
  1.8%; run f's grid read 2.82% and 2.33% (top-signoff-2). The own model
  had read 1.36% and 1.28% on run g's tree stage, so sign-off reads about
  1.37 and 1.41 times it here.
- routing: 1,748 rule items in ``routing/violations.txt`` (end-of-line and
  cut spacing on M2 to V6, cut shorts on V2 to V4, and 59 M6 shorts
  to VDD at x 79.4 to 79.5 um, just inside the west lanes' edge at 80.08 um,
  on the spawn flit chain and buffer nets, not yet read further), 1,652 of them at x 190 to 212 um, y 70 to
  110 um.
- lvs: 47 shorts (53 in run f), one group joining VDD and VSS.
- electrical: 462 pins over their slew limit at SS, 143 at TT and at FF
  (633, 249 and 184 in run f); worst ``place13697/A`` at 949 ps (320 ps) and
  ``u_lane6/frd_data[76]`` at 631 ps (the lane view's 80 ps).
- slack: setup -193.5 ps at SS in func, capture and bist
  (``u_frame_store.write_frame[0]`` to ``u_frame_bank0_high`` ``addr_in[4]``,
  223 endpoints, -8.93 ns in all; run f -408.6 ps), hold -47.3 ps at FF
  (``u_control.u_regs.occupancy_frames[8]`` to ``response_data[8]``, 144
  endpoints; -8.6 ps at TT, -0.6 ps at SS), output hold -1.7 ps at
  ``core6_dsp_data[231]``.
- passed: lock, size, structure, design, equiv, crossings, placement,
  bench, coverage, gatesim, grid, parasitics, power, corners, macros.

- drc: 10 rules fail (run f 11): M4 and M6 bends, spacing on M4 to M7 and
  V4 to V6, all but the M6 bends at x 202 to 209 um, y 85 to 91 um; the 39
  M6 bends at x 79.5 um, beside the west lanes' edge (the deck ran on 203 of
  the die's 1,015 windows).
- mutants and rtl passed.

The run was still in its clocks, sdc, constrained and exceptions checks
after 1 h 32 min, when the work landed, so the verdict, those checks and
the record of figures are not known; a stop ends the run. With routing,
drc, lvs, electrical, slack and ir open, it cannot pass.

Where the violations stand
--------------------------

From the router's report after each iteration (``route_drc.rpt-N``),
binned in 20 um squares: after the fourth iteration (3) 2,706 of its 5,238
violations lay in x 193 to 212 um, y 76 to 102 um, and after the sixth (5)
1,529 of 2,643 in the square x 200 to 220 um, y 80 to 100 um; after the
last (8), 1,367 of 1,739 lay in that square and 1,643 in x 190 to 212 um, y
70 to 110 um, and the rest of the die held 96. That is where
the 10 um gap between lanes 6 and 7 (y 80.19 to 90.19 um) opens into the
strip between frame bank 1's low macro (right edge 193.51 um) and the east
lanes (left edge 208.06 um), at the strip's south end, where it meets the
channel under frame bank 1 (y 61.2 to 77.4 um). They are end-of-line
keep-outs on M2 to M5, shorts and spacing on M2 and M3; their nets are
repair buffers' nets, gate outputs, the east arm's stages
(``u_arm_east.u_stage*``) and the spawn flit chain (``lane_spn_flit``).
In run f (top-signoff-2) the violations left after four iterations lay in
the same strip, x 190 to 210 um, y 80 to 140 um.

Read from run h's global route stage: the strip beside lane 6 is crossed by
285 wires on M3, 188 on M5 and 100 on M7 (``reports/tracks.rpt``; 333, 214
and 137 free tracks), against 222, 149 and 80 in the strip beside lane 2,
so the east strip carries about a quarter more vertical traffic than the
west one, near the stage's 10% reserve on M3 and M5. The cells in the mouth
(x 193.6 to 208 um, y 78 to 100 um) fill 55% of it (1,353 cells: 786 gates,
228 of the east arm, 139 repair and 41 hold buffers); the west mouth fills
69% and has few violations, so the cells alone are not the cause: at the
east mouth the cells' pins come on top of the strip's through traffic.

Fix for run j: the placer sees a 15 um wide box beside each gap between
the south lanes, reaching 10 um above and below the gap, as 40% full
(``TOP_MOUTH_DENSITY``), for the global placement only, as the channels
beside the north lanes already are. Run j's placement fills the same boxes
to 20% (east) and 23% (west), against 46% and 56% in run h's.

Reading ``flow/top/place_global.tcl`` for this showed that the channel
mouths' soft blockages at the notch floor had used the lanes' outer edges
where the inner ones were meant (the names were swapped): the two boxes
together covered the core across, from x 2.16 to 285.98 um, y 163.34 to
199.34 um, so the gaps between lanes 1 and 2 and lanes 5 and 6 and the
middle column's 10 um below the notch floor were kept free as well, in
every run so far. The code now names the edges as they are and draws the
same boxes, so run h's placement is what it makes.

Frame bank 1's address setup
----------------------------

Run h's global route stage read -123.6 ps at frame bank 1's ``addr_in[7]``
(both macros) in the functional constraints on the router's parasitics,
after its setup pass had ended at +0.14 ps. The path (read on the stage's
database): from ``u_frame_store.write_frame[0]`` (clocked through the frame
store's write gate at 670.9 ps) through 13 gates to ``rebuffer19555``, a
BUFx2 of the setup repair at (197.5, 81.0 um) that drives 34.7 fF to four
OA222 inputs at (200.5 to 201.3, 154.7 to 156.3 um), 75 um north, with a
169 ps edge; the first of them then takes 263 ps. The memory's clock
arrives at 476.8 ps (the memory lead), so the path also loses 194 ps to
the gated launch. The hold pass and its legalization (cells moved up to
37.2 um) came between the setup pass and this reading. The stage now
repairs setup once more after the hold pass, by sizing and threshold swaps
alone, which move no cell far, and routes again
(``flow/top/route_global.tcl``).

Clock edges
-----------

On run h's global route stage, 62 register and gate clock pins see edges
over the 60 ps limit at TT (worst 111.4 ps), and 63 at SS (worst 136.4 ps),
behind five drivers: BUFx8 leaves of 17 to 25 pins and a BUFx12 of 12.
With placement parasitics at SS on run h's tree stage, 60 pins are over
60 ps (worst 126.6 ps).

Fix (``flow/top/cts.tcl``, at the end of the tree stage): a tree buffer
whose loads see more than 50 ps at SS on placement parasitics
(``TOP_CLOCK_SLEW_TARGET``) takes the next size up (BUFx4 to BUFx24) until
none does; a buffer still over at BUFx24 drives a long wire, so its slow
loads get a BUFx12 of their own at their centre, split in two along the
longer side of their box when that is over 20 um, and the sizes are taken
again, up to three times. Tried on run h's tree stage (SS, placement
parasitics): 83 steps up in size and 77 new buffers; register and gate
clock pins over 60 ps from 60 to 23, the worst from 126.6 to 68.6 ps. The
last ones sit on two leaves that carry 22 of the 64 hash clock gates
(``u_control.u_regs.g_hash[*].u_hash_gate``) each, in two rows 20 um apart:
44 ps at the BUFx24's output with 53 fF and 68 ps at the far row. In run
j's tree stage the same code took 74 steps up and added 61 buffers.

ECO on a routed database
------------------------

The ECO stage (``flow/top/eco.tcl``) is off since run c, whose detailed
route after the repairs read 2.3 million violations in its first
iteration. A probe on the routed lane (``5_2_route_detail.odb``, 1 thread):
ten buffers inserted, legalized, the wires of the ten nets they split
destroyed, then ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route``. Before detailed route 19,558
of 19,585 nets kept their wires; the first iteration had 0 violations at
20% of its work after 15 minutes, when the probe was stopped, so in this
probe the router did not route the untouched nets over their wires. Not
run on the top. The ECO stage now also locks the cells that the repairs
left unchanged while the new and resized ones are legalized, and counts a
threshold swap as no change (the kit's three flavours have the same
shapes: checked for OA222x2, BUFx2 and AO21x1).

Run i and run j
---------------

Run i started from run h's placement with the clock edge fix and the
setup pass after the hold pass; it was stopped in its tree repair to start
again from placement with the mouths, as run j. Run j (``build/t_j``):
run h's floorplan and grid, then placement (setup +1.0 ps after its repair
on placement parasitics), the tree (memory clocks 20 to 114 ps ahead of
the registers' mean), the tree repair (setup -5.27 ps, hold -2.76 ps
estimated, 3,317 hold buffers).

Run j's global route stage: no overflow, before its repair -336.9 ps setup
and -50.6 ps hold on the router's parasitics (run h: -439.8 and -42.9). The
setup pass ended at -1.74 ps; the hold pass inserted only 2 buffers and
stopped at -13.9 ps (``RSZ-0064``, at ``core0_dsp_data[231]``, an output to
lane 0's port); its legalization moved cells up to 61.3 um, and setup read
-260.8 ps after it; the new sizing pass brought that back. Read afterwards
in the functional constraints on the router's parasitics (the way run h's
-123.6 ps was read): setup -2.97 ps at frame bank 0's ``addr_in[2]`` (two
endpoints miss, the other by 0.01 ps at ``u_lane7/scan_in[1]``), hold
-13.89 ps. The stage's own report reads -149.2 ps from ``scan_en`` to the
ring node's registers under the ``max_delay`` between the clocks; that path
exists only in the repair's constraints, where the scan controls are left
free with an input delay, since sign-off's modes hold ``scan_en`` by case
analysis; its tree crosses the notch twice (307 ps on one buffer's wire). The strip beside lane 6
is crossed by 277 wires on M3, 191 on M5 and 121 on M7 (run h: 285, 188
and 100). The congestion map is ``top-grt-j.png``. Run j has not been
routed in detail.

Clock edges on run j's global route stage at TT (the same measure as run
h's above): 5 register and gate clock pins over 60 ps, against 62 in run
h, behind three drivers (a BUFx12 of 7 pins, a BUFx24 leaf of 7 pins and a
new BUFx12 of 9), but the worst pin reads 139.5 ps (run h 111.4 ps); which
pin that is was not read.
