top-place-2: top placement and global route on the two-beat RTL
==============================================================

The top was synthesized from the RTL of commit 1b0afe9 (two-beat lane buses,
lane choice alternating arms), its own flops swapped to scan flops and
stitched, and placed with the routed lane's views (lane-route-1) on 4 threads
in 11 minutes. Global route then ran on the placed database with
``ROUTE_FROM=build/top/3_3_place_dp.odb`` in 15 minutes.

================================== ============================ ==========================
Figure                             top-place-1 (256-bit buses)  top-place-2 (two beats)
================================== ============================ ==========================
placed worst setup slack at SS     +27.3 ps                     +1.9 ps
placed total negative slack        0                            0
top cells                          28,431                       28,761
SLVT share                         4.4%                         5.3%
nets that join both arms           routed across the notch      32 buffered on the notch
                                                                floor
global route overflow              63,865                       398
guides above M7                    0                            0
================================== ============================ ==========================

.. code-block:: none

   M3              985470        441322           44.78%             0 /  4 / 117
   M5              834383        324667           38.91%             0 /  2 / 69
   M6              669823        114424           17.08%             3 /  0 / 163
   M7              910693        123374           13.55%             1 /  2 / 46
   Total          4978479       1366615           27.45%             6 /  8 / 398

The congestion map (``top-place-2.png``) shows the notch and the arms clear.
What remains is one spot at the mouth of the east channel beside the notch
floor (x 186 to 200 um, y 162 to 200 um), where the east arm's buses, the
buffered north nets and the spawn chain's join meet. The worst setup slack
read after global route (-1,162 ps) was not examined in this run, since the
placed database has no clock tree while the lane views carry their insertion
delay; the clock tree run (top-cts-1) is where timing is judged.

The scan swap puts the top's 4,921 flops into three ``core_clk`` chains of
1,583, 1,584 and 1,584 flops and one ``ring_clk`` chain of 170, on
``scan_in[19:16]``.
