top-cts-1: first clock tree of the top
======================================

This run used the two-beat RTL before the lane-choice change of commit
1b0afe9, and lane views made from the placed lane with the upper 128 bits of
``frd_data`` and ``spn_flit`` removed, so the lanes had no real insertion
delay and a 491 fF clock pin.

========================= ============================================ ========
Stage                     Result                                       Run time
========================= ============================================ ========
placement                 +8.9 ps, 28,515 cells, SLVT 5.2%             6.5 min
clock tree                -589.5 ps setup, -466 ps hold, core_clk      6 min
                          setup skew 291 ps
repair after the tree     setup -229 to -129 ps (6 endpoints, lane 0   25 min
                          to 3 scan inputs), hold -191 to -38 ps with
                          17,182 hold buffers; stopped, no database
global route (tree, no    1,592 overflow after 15 rounds               14 min
repair)
========================= ============================================ ========

SRAM clock pins were taken off before the tree and hung on the nearest
register leaf after it. Gated branches came out about 150 ps late, so each
clock gate was moved to an earlier tree net, and each lane got a BUFx24 from
its own root buffer with 8 delay buffers ahead of the registers' root.

Repair stopped because legalizing 13 hold buffers failed, so no repaired
database was written. The 17,182 hold buffers show that the register skew is
still too large, and the lane scan inputs miss their 500 ps budget because
every scan port stands on the east arm's north edge, so the chains of lanes 0
to 3 cross the die. Next: the routed lane's views (done in top-place-2), scan
ports of lanes 0 to 3 on the west arm's north edge, a register tree with less
skew, then repair, global route without overflow and detailed route.
