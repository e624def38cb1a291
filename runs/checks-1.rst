checks-1: the project's own scan, reset, timing and IR checks
============================================================

Each check was also run on its bad input and failed there for the expected
reason (``make scan-shift-lane-bad reset-x-bad layout-bad-inputs``).

============================ ============================== ===================================
Check                        Data                           Result
============================ ============================== ===================================
scan shift, lane             placed lane, two-beat RTL      pass, chains of 2,777 and 2,776
scan shift, top              synthesized top and 8 lanes    lane chains 0 to 15 pass; 16 to 19
                                                            fail (not stitched in that netlist)
four-state reset             synthesized top and lanes      pass, 33 control signals known from
                                                            edge 4 after reset
flat timing SS               placed lane and top, 256-bit   -6.9 ps setup across a lane edge
                             buses, estimated parasitics    (+45.3 ps with the lane view)
flat timing FF               same                           hold -14.7 ps in the top, +0.3 ps
                                                            across a lane edge
IR drop at 1.25 x power      same, workload activity        lane 0.18% VDD, 0.21% VSS; top
                                                            3.03% VDD, 2.63% VSS (budgets 0.75%
                                                            and 2.25%)
level figures                placed lane and top            pass: SLVT 6.2% and 4.4%, channels
                                                            11.988 um, gaps 10 um
============================ ============================== ===================================

The reset check first failed with both resets at their minimum lengths: the
core domain left reset before the ring node and read its unknown request.
The power-up order in the interface now holds ``core_rst_n`` until the ring
node is in reset, and the check runs that order.

The top's drop is worst at the spawn register files in the south of the
middle column. Top power was about 95 mW, 61 mW of it macros, each register
file at its Liberty figure of about 5 mW, against 1.2 mW in the
specification. Flat timing showed that the lane's outputs drive up to 8.7 fF
of top wire, against the 3 fF load in the lane's constraints, which leaves
the boundary 50 to 130 ps worse than the lane views show. Neither has a fix
in this run. These checks have not yet run on routed data.
