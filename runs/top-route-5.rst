top-route-5: run j routed in detail, the threshold-swap ECO stage, top-signoff-4 and -5
=======================================================================================

Run j's global route stage (top-route-4) was routed in detail at 13
threads, passed through a new ECO stage of threshold swaps, finished,
streamed and signed off whole (top-signoff-4); a fault in that ECO pass
was fixed, and the pass, finish, stream and a whole sign-off (top-signoff-5)
were run again. Beside it, at 2 threads,
the buffer-based ECO stage was tried again on run h's routed database, the
swap stage was tried first on run h's, and run j's hold misses and lane
clock arrivals were read. The netlist, lane and lane views are those of
top-route-2 to top-route-4 (RTL of commit b2cf4ad); run j's detailed route
used the flow of commit 6e7bd28; its first ECO pass and finish used
``flow/top/eco_swap.tcl`` of commit a6f0605, the second pass, finish and
stream the flow of commit 55ad809 (``eco_apply.tcl``, the stream's stub
fix).

Run j: detailed route
---------------------

``DRT_ITERATIONS=12`` (iterations 0 to 12), 13 threads. Violations after
each iteration and its elapsed minutes (``DRT-0199`` and ``DRT-0267`` in
the router's log), with run h's (top-route-4) beside them:

========= ========== ======= ========== ========= ========== =======
Iteration Violations Minutes Run h      Iteration Violations Minutes
========= ========== ======= ========== ========= ========== =======
0         30,355     15.3    38,053     7         452        4.5
1         11,069     15.6    16,041     8         381        5.3
2         11,338     8.0     15,736     9         339        4.7
3         2,627      8.8     5,238      10        173        3.4
4         983        6.8     3,480      11        93         4.6
5         681        5.5     2,643      12        55         1.5
6         523        4.1     2,242
========= ========== ======= ========== ========= ========== =======

The stage took 1 h 28 min (10 h 24 min of CPU); run h had 1,739 left after
nine iterations and 1 h 52 min. ``check_antennas`` found no net or pin
violation. Of the 55 left (``reports/route_drc.rpt``): 18 M6 shorts, 16
M3 spacing items (most to VDD or VSS), 10 M3 shorts and 11 others; 11 in
the 20 um square at x 200 to 220 um, y 80 to 100 um (the lane 6 and 7 gap
mouth, 1,367 in run h), 7 at x 100 to 120 um, y 60 to 80 um, and 6 in x
200 to 220 um, y 120 to 140 um. The placer's mouth boxes (run j's fix)
have taken the hotspot away.

The lane-edge M6 shorts
~~~~~~~~~~~~~~~~~~~~~~~

The M6 items sit just inside a lane's edge, where the top's wires meet the
lane's M6 supply straps (x 79.2 to 79.5 um beside the west lanes, x 208.4
to 208.7 um beside the east ones): 50 of run h's last 1,739 items (59 in
top-signoff-3) and 19 of run j's 55, each place counted about twice (once
against the strap's net, once against the lane). Read on run h's
``final.def`` (net ``net13001`` to ``u_lane3/frd_data[86]``): the net runs
on M7 at x 79.376 um over the lane from y 84.9 um, drops through V6 onto M6
at y 52.112 um and runs east on M6 to x 79.932 um, where V5 and M5 take it
down to the lane's M4 pin at the edge. The lane's LEF gives its VDD straps
on M6 from x 0.54 to 77.382 um of the lane (79.542 um at the top), 0.288 um
wide every 5.4 um; the V6 landing and the M6 wire at y 52.112 um overlap
the end of the strap at y 52.053 to 52.341 um by 0.19 um. The router keeps
them as shorts with VDD and with the lane's obstruction through all its
iterations. Not fixed in run j; a fix needs either a lane abstract whose M6
obstruction covers the strip at the edge, or the top's own obstruction on
M6 and V6 over each lane's outer 1 um, from the global route on.

ECO stage: threshold swaps
--------------------------

The buffer-based ECO stage (``flow/top/eco.tcl``, ``TOP_ECO=1``) was tried
again on run h's routed database at 2 threads: its repairs took setup from
-193.5 to +0.94 ps by sizing (77 cells) and pin swaps (26), and hold from
-47.3 to -6.05 ps with 441 buffers (``RSZ-0064`` at
``u_lane0/core_end_valid``); 934 nets lost their wires, but the detailed
route then read 780,692 violations at 20% of its first iteration and 1.7
million at 60%, as run c's had, and was stopped. A second try put back the
saved guides of the untouched nets whose guides the incremental global
route had changed (8 of 44,169) before the detailed route: 780,936 at 20%,
so the guides are not the cause. The stage stays off.

The kit's three threshold flavours of each cell have the same outline,
pins and metal obstructions: all 212 cells of the three cell LEFs were
compared, and only the threshold implant layers (``LVTN``, ``SLVTN`` and
the like) differ. A swap therefore needs no new placement or wire. The new
stage ``flow/top/eco_swap.tcl`` (now the default, ``TOP_ECO=swap``) reads
the routed database at both corners with the flow's extraction, then
(1) swaps logic cells and data flops on the worst path to each setup miss
to SLVT, where the cell's hold slack is at least 10 ps
(``ECO_HOLD_GUARD``), while the SLVT share stays under 20%; (2) swaps cells
on the worst path to each hold miss one flavour slower (SLVT to LVT, LVT to
RVT) where the cell's setup slack is at least 25 ps (``ECO_SETUP_GUARD``),
and undoes a swap that leaves its cell with a setup miss. Clock buffers,
clock gates, the lanes and the memories keep their masters.

Tried on run h's routed database first (2 threads): setup -193.5 to -89.8
ps (606 cells to SLVT), hold -47.3 to -36.5 ps (311 cells slower). In that
session ``sta::worst_slack`` read -1701 ps after the swaps, while its
worst paths and a new session on the written database read -89.8 ps; the
stage reads its worst slack from the paths themselves since.

On run j's routed database (8 threads; ``reports/eco.rpt``):

- routed: setup -82.12 ps on 151 endpoints, hold -21.27 ps on 725;
- setup: 438 cells to SLVT in the first round, 1 in the second, then none
  eligible: setup -49.77 ps on 11 endpoints;
- hold: 148 cells and then 4 one flavour slower, none undone; hold
  unchanged at -21.27 ps, 640 endpoints;
- left: frame bank 0's ``addr_in`` (-49.77 ps at ``u_frame_bank0_high``
  ``addr_in[0]``, 10 of the 11), ``u_lane7/scan_in[1]`` -3.79 ps; the hold
  misses are the port paths below.

Finish: -49.77 ps setup (TNS -163.3 ps) and -21.27 ps hold (TNS -2,078.6
ps) on the flow's extraction; 38,095 cells of the top's own (run h 37,291),
6.4% SLVT (5.0%); design area 61,788 um2, 64% of the core. GDS streamed;
the layout picture is ``top-route-j.png``.

Where the hold misses are
~~~~~~~~~~~~~~~~~~~~~~~~~

On run j's finished database, with its SPEF at both corners, the hold
misses by endpoint and startpoint (buses counted once per bit): 410 from
lanes 2, 3 and 6 to their ``coreN_dsp_data`` outputs (248, 86 and 76), 224
from ``core4_*`` inputs into lane 4 (213 of them ``core4_end_flit``), and 6
others. Core ports join lane pins by bare stubs across the 2 um strip
without rows, so no buffer can go on them (the nets are ``dont_touch`` in
every repair), and no cell lies on these paths that a swap could slow. The
lanes' clock arrival decides them. Worst slacks per lane (ps, FF for hold,
SS for setup) and the lane clock pin's arrival at FF:

==== ======= ======== ============ ============ ============== ==========
Lane Port in Port out Top to lane  Lane to top  Top to lane    Clock pin
     hold    hold     hold         hold         setup          arrival FF
==== ======= ======== ============ ============ ============== ==========
0    32.2    1.6      32.2         1.6          67.3           215.4
1    1.0     29.4     1.0          29.4         149.3          243.1
2    42.1    -7.5     42.1         -7.5         32.9           206.3
3    38.9    -3.8     38.9         -3.8         64.8           210.0
4    -21.3   49.0     -21.3        19.4         180.4          262.8
5    0.9     29.9     0.9          13.5         119.2          243.6
6    38.0    -3.5     38.0         -3.5         24.6           210.2
7    32.8    0.9      32.8         0.9          -3.8           214.7
==== ======= ======== ============ ============ ============== ==========

Each lane has 28 to 35 ps between its port-in and port-out hold, and the
middle of that window lies near 230 ps of clock arrival at FF for every
lane; the routed arrivals spread from 206 to 263 ps. Lane 4's clock comes
through two buffers that the tree stage's load splitting added
(``clkbuf_split1_116152``, ``clkbuf_split2_1416175``); at the tree repair's
balance on placement parasitics the lanes led the registers' mean by 31.0
to 54.6 ps (lane 4 by 31.0), a 24 ps spread, and routing widened it. The
global route stage now balances the lanes against their port windows on
the router's parasitics, where the routed pattern already shows (the last
section).

Slew
~~~~

The worst slew pins are lane 6's frame read inputs (``frd_data[83]`` 539 ps
at SS against the lane view's 80 ps). Read on ``final.def``: net
``net12396`` from ``place12443`` (x 204.8 um, y 156.8 um) to
``place12442`` and ``u_lane6/frd_data[83]`` (y 83.5 um) is routed from the
lane pin south to y 64.3 um, west to x 150.8 um, north on M5 and M7 to y
164.3 um and back east, over 300 um, a detour of the detailed router around
the lane 6 and 7 mouth; these nets need a buffer, or the room at the mouth
that run j's placement gave the cells but not the through wires.

The stream's wire stubs
-----------------------

Sign-off's lvs (below) found 3 M2 wire ends of the database missing from
the GDS. The router ends some wires with a stub shorter than the wire's
half width and no extension, as in ``( 70680 * ) ( 70677 * 0 )`` of net
``_00845_``; klayout's DEF reader joins such a stub to the segment before
it (its warning "Joining path ... because of short-edged begin or end
segments", 3 times in ``logs/gds.log``), and the joined path takes the
stub's zero extension, so the segment loses its own 9 nm end. The stream
stage (``flow/top/gds.py``) now leaves out a stub that lies inside the
extension before it (the same metal), writes the DEF it reads as
``final.stream.def``, and says how many it left out. On the DEF of run j's
first ECO pass (below): 3 stubs left out, and klayout's joining warning was
gone; that pass's sign-off (top-signoff-4) read the stream from before the
fix. The DEF of the second pass, with the router's patches kept, has no
such stub (0 left out, no joining warning).

top-signoff-4: sign-off of run j's first ECO pass
-------------------------------------------------

``signoff run signoff/csu_top.toml --record -j 8`` on run j's finished
files (copied to ``build/top``; run h's moved aside) with the present
grid's bump points; it finished in 4,245 s: SIGNOFF OPEN, 22 checks passed
(lock, size, design, structure, crossings, equiv, bench, coverage,
placement, gatesim, grid, power, parasitics, corners, macros, mutants,
rtl, exceptions, constrained, sdc, levels, goals), 7 open:

- routing: 36,534 items, 28,323 of them Min Area (M2 to M6) and 8,149
  Corner Spacing (M2 to M7), about 60 others (18 M6 shorts at the lane
  edges, M3 shorts and spacing);
- drc: 7 rules, V1.M2.EN.2 (23,326), M3.S.6 (2,826), M2.S.6 (761),
  V1.S.3 (13), M4.S.2 (4) and M2.S.2 (1), spread over the die, and
  M6.AUX.3 (16 M6 bends at the lanes' edges), besides the 3 wire ends
  missing from the GDS;
- lvs: 7 shorts (47 in run h) and the same 3 missing wire ends;
- slack: setup -49.8 ps at SS (``u_frame_store.write_valid`` to
  ``u_frame_bank0_high`` ``addr_in[0]``, 10 endpoints), hold -25.1 ps at FF
  (``core4_end_valid`` to ``u_lane4``, 330 endpoints), output hold -3.7 ps
  (``core2_dsp_data[231]``, 81 endpoints), in every mode;
- electrical: 283 pins over their slew limit at SS, 47 at TT, 52 at FF
  (run h 462, 143, 143), worst ``u_lane6/frd_data[83]`` at 539 ps (80 ps);
- ir: 1.869% VDD at ``u_spawn_out_ram0`` and 1.8127% VSS at
  ``u_spawn_in_ram1`` against 1.8%;
- clocks: port skew 119.8 ps at SS against 55.6 ps, 264 of 528 port
  registers over (worst ``u_control.u_regs.access_address[7]``, 120 ps
  ahead of the mean), 82.5 ps at TT and 62.4 ps at FF; clock slew 329.1 ps
  at TT at ``u_frame_store.slot_frame[99]`` (62 of 4,939 pins over 60 ps).

The Min Area and Corner Spacing items and the new DRC rules came from the
ECO stage: it wrote its database after ``extract_parasitics``, which drops
the router's patches (the finish stage writes its database before
extracting for that reason). Run j's finished DEF has no ``RECT`` patch
left, against 72,280 in run h's. The stage now writes only its list of
swaps (``eco_swaps.tsv``, 591 cells: the same choices), and
``flow/top/eco_apply.tcl`` makes them on the routed database in a session
without extraction. Run j was taken through the stage again that way
(below); these figures are kept as a record of the fault.

Second ECO pass and top-signoff-5
---------------------------------

The stage was run again on run j's routed database with the flow of commit
55ad809 (4 threads): the same figures in ``reports/eco.rpt`` (routed
-82.12 / -21.27 ps, after the swaps -49.77 / -21.27 ps), 591 swaps in
``eco_swaps.tsv``, made by ``eco_apply.tcl`` on ``5_2_route.odb``. The
finish stage then read -49.77 ps setup (TNS -163.3 ps) and -21.27 ps hold
(TNS -2,078.6 ps), 38,095 cells, 6.4% SLVT, and its DEF keeps 71,808
patches.

``signoff run signoff/csu_top.toml --record -j 8`` on these files (copied
to ``build/top``), whole, in 4,305 s: SIGNOFF OPEN, the same 22 checks
passed, 7 open, and the figures of ``runs/signoff.csv`` are this run's:

- routing: 55 items, the router's 55 (18 M6 shorts at the lanes' edges, 16
  M3 spacing items to the supplies, 10 M3 shorts, 11 others);
- drc: one rule, M6.AUX.3 (16 M6 bends, 14 at x 79.54 um and 2 at x 208.60
  um, at the lanes' edges); the 3 missing wire ends are gone;
- lvs: 7 shorts, among them groups with VSS and with VDD;
- slack, electrical, ir and clocks: as in top-signoff-4 (setup -49.8 ps,
  hold -25.1 ps, output hold -3.7 ps; 283 slew pins at SS; 1.869% and
  1.813%; port skew 119.8 ps at SS on 264 of 528 port registers, clock
  slew 329.1 ps at TT on 62 pins).

Port skew reads the port registers' clock arrival against their mean: the
earliest, ``u_control.u_regs.access_address[7]``, comes 120 ps ahead at SS.
Half the port registers are over the 55.6 ps limit, against 3 in run f, so
run j's tree (memory and clock gate hanging, load splitting) spread the
control registers' leaves; the slowest clock edge, 329 ps at TT, is behind
the frame store's clock gates (``slot_frame``), as in run f. Neither was
read further.

Lane clock windows on run j's global route stage
------------------------------------------------

A probe on run j's ``5_1_route_global.odb`` (2 threads, both corners, the
router's parasitics, the stage's routing layers with M8 closed) of the new
``balance_lane_windows`` (``flow/top/clock_balance.tcl``). Port hold
slack at FF before, in ps (port in / port out): lane 0 45.7 / -13.9, lane 1
13.3 / 18.6, lane 2 43.1 / -8.0, lane 3 48.3 / -11.9, lane 4 -7.2 / 36.6,
lane 5 12.6 / 19.6, lane 6 47.6 / -11.9, lane 7 42.9 / -7.7; the clock pins
arrive at 200 to 249 ps at FF (routed: 206 to 263 ps).

- First form: a lane that should come earlier moved the registers' root
  later (a BUFx12 above ``clkbuf_regs_0_core_clk``), with a tolerance of
  4 ps. Lane 4 swung between the two sides in 13 ps steps, 25 buffers went
  in, and setup fell from -2.97 to -74.0 ps at frame bank 0's address
  (which reads as the memories' clocks not coming through that root; not
  traced) and hold to -39.3 ps. Dropped.
- Second form (committed): only lanes that should come later get BUFx4
  stages at their clock pin, round(shift / 21 ps) at once (one stage moved
  lane 0's port-in hold by -14.5 ps and its port-out hold by +27.9 ps), up
  to three rounds, each routed incrementally. 9 buffers (lanes 0, 3, 6 and
  7 two, lane 2 one): lane 0 16.1 / 16.1, lane 1 21.7 / 11.2, lane 2 26.3 /
  6.8, lane 3 19.2 / 14.1, lane 5 12.6 / 19.6, lane 6 13.9 / 18.0, lane 7
  12.6 / 19.4; lane 4 stays at -7.2 / 36.6. Setup stayed at -2.97 ps and
  hold went from -13.89 to -7.20 ps, in 150 s.

The global route stage now runs it after its last sizing pass
(``TOP_LANE_WINDOWS=1``). Run k (``build/t_k``) starts from run j's tree
repair stage with it; its global route had not ended when this work landed.
Lane 4 still comes late: its clock pin sits behind two of the tree stage's
split buffers; a later run needs it on a shorter branch.
