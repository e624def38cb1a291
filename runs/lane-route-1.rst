lane-route-1: lane from the two-beat RTL to GDS and views
========================================================

``make lane-views lane-gds lane-reports`` rebuilt the lane from synthesis on
4 threads in 132 minutes, 119 of them in detailed routing. The RTL is the
two-beat lane boundary (128-bit ``frd_data`` and ``spn_flit``, descriptor
check bits). Timing after routing is from OpenRCX parasitics with 5% derates,
30 ps setup and 8 ps hold uncertainty and propagated clocks.

=========================== ============================ ==========
Stage                       Result                       Run time
=========================== ============================ ==========
synthesis                   14,822 cells, 5,553 flops,   31 s
                            44 clock gates
placement                   +76.0 ps, 3,112 um2, 53%     157 s
clock tree                  latency 220 to 307 ps,       29 s
                            skew 87 ps
repair after the tree       setup -72 to +9.3 ps, hold   102 s
                            -40 to +4.4 ps, 2,284 delay
                            cells
global route                overflow 0, +5.1 ps setup,   116 s
                            +5.0 ps hold
detailed route              7,087, 1,106, then 0         119 min
                            violations
=========================== ============================ ==========

============ =========== ========== ===== ===========
Corner       Setup WNS   Hold WNS   TNS   Clock skew
============ =========== ========== ===== ===========
SS           +31.2 ps    +12.0 ps   0     87 ps
TT           +105.4 ps   +7.0 ps    0     63 ps
FF           +152.0 ps   +1.9 ps    0     52 ps
============ =========== ========== ===== ===========

Area is 3,593 um2 at 61% utilization with 19,672 cells (taps and fill
aside) and an SLVT share of 4.9% (955 cells). The 2,284 delay cells come
from hold repair, mostly on the scan links between neighbouring flops. The
views in ``build/lane/views`` replace the placement-stage views: abstract
with ``SYMMETRY X Y``, Liberty for SS, TT and FF, each written in a session
with one corner and no port drivers, the netlist, SPEF, SDC and the port order.

A whole ``signoff run`` on this lane was stopped after 15 minutes to end the
session's runs. By then lock, placement, size, design, lvs, equiv, grid,
bench, crossings, parasitics, electrical, slack (45 of 45 items, every mode
and corner), corners and rtl had passed. Structure failed on seven unread
inputs (``core_end_flit[53:48]``, whose home id the hash table replaces, and
``scan_mode``); both now have an allowance with its reason, and the structure
check passes alone. A function run earlier on the same RTL failed mutants
(14 of 30 and 12 of 20 lane mutants caught through the top's bench). DRC,
clocks, power, IR and gate simulation did not report, so the GDS is clean
only by the router's own check.

Open: detailed routing takes two hours, and its first iteration alone 27
minutes, which the next run should bring down; the lane's output
constraints assume 3 fF while flat timing shows up to 8.7 fF of top wire.
