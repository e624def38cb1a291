Runs
====

Every figure in the documents names one of these runs. Timing is at SS with
5% derates and 30 ps uncertainty, with ideal clocks before a clock tree and
extracted parasitics after routing. Hold is at FF.

=============== ============== ============== ========= ========== ========= ========= ========== =====================
Run             Level          Stage          WNS (ps)  TNS (ps)   Hold (ps) Overflow  DRC count  Area
=============== ============== ============== ========= ========== ========= ========= ========== =====================
lane-synth-1    lane           synthesis      --        --         --        --        --         2,560 um2, 14,988
lane-place-1    lane           placement      +109.7    0          not run   --        not run    3,183 um2, 54%
top-place-1     top            placement      +27.3     0          not run   --        not run    28,431 cells
top-place-1     top            global route   -105.4    -1,160.6   not run   63,865    not run
lane-route-1    lane           GDS, views     +31.2     0          +1.9      0         0 (router) 3,593 um2, 61%
top-cts-1       top            clock tree     -129      --         -38       1,592     not run    28,515 cells placed
top-place-2     top            placement      +1.9      0          not run   --        not run    28,761 cells
top-place-2     top            global route   record    --         --        398       not run
bench-1         top with lanes RTL bench      --        --         --        --        --         --
bench-2         top with lanes RTL bench      --        --         --        --        --         99.8% lines covered
mutants-1       top with lanes mutants        --        --         --        --        --         24 of 30 caught
mutants-2       top with lanes mutants        --        --         --        --        --         28 of 30 caught
lane-signoff-1  lane           sign-off       +31.2     0          +1.9      --        0          3,564 um2 cells
lane-signoff-2  lane           sign-off       +31.2     0          +1.9      --        0          SIGNOFF OPEN (mutants)
checks-1        both           own checks     -6.9 flat --         -14.7     --        --         IR top 3.03%
lane-signoff-3  lane           sign-off       +31.2     0          +1.9      --        0          SIGNOFF PASS
bench-3         top with lanes RTL bench      --        --         --        --        --         99.8% lines covered
top-grt-1 f     top            global route   -6.9      --         -179      794       not run    415 hold buffers
top-grt-1 g1    top            global route   -152.2    -3,424     +8.1      8,537     not run    10,437 hold buffers
top-grt-1 g2    top            global route   -140.1    -2,195     +9.4      2,789     not run    6,664 hold buffers
lane-signoff-4  lane           sign-off       +31.2     0          +1.9      --        0          SIGNOFF PASS
top-grt-2 h     top            global route   -764.8    -243,791   -291.5    545       not run    10,009 hold buffers
top-grt-2 c     top            global route   -865.6    -69,834    -196.7    809       not run    4,588 hold buffers
top-grt-2 e     top            global route   -666.6    -30,297    -56.6     101       not run    4,588 hold buffers
top-grt-2 f     top            global route   -301.2    -64,056    -57.0     932       not run    6,987 hold buffers
top-grt-2 e3    top            detailed route -832.2    -97,193    -68.3     --        10,614     streamed, no sign-off
checks-2        top            own IR, placed --        --         --        --        --         IR top 2.03% VDD
lane-signoff-5  lane           sign-off       +31.2     0          +1.9      --        0          SIGNOFF PASS
top-route-1 b   top            global route   -530.0    --         -218.6    0         not run    11 hold buffers, stopped
top-route-1 c   top            global route   -63.6     -133.3     -1.8      0         not run    4,398 hold buffers
top-route-1 c   top            detailed route -83.1     -4,342.8   -19.4     --        7,490      36,121 cells, GDS
top-signoff-1   top            sign-off       -83.1     -4,343     -16.8     --        17 rules   SIGNOFF FAIL
checks-3        both           own, routed    -83.1     --         -57.4     --        --         flat; IR top 2.60% VSS
top-route-2 d   top            global route   -394.5    --         -116.9    0         not run    stage lost (DPL-0036)
top-route-2 e   top            tree           -0.15     -0.15      +8.1      --        not run    4,311 hold buffers
top-route-2 f   top            detailed route -408.6    -93,600    -50.2     0         913        37,237 cells, GDS
checks-4        both           own, routed    -83.1     --         -7.9      --        --         flat, run c, stitched
checks-5        both           own, routed    -408.6    --         -17.5     --        --         flat, run f; scan 20/20
top-route-3 e   top            detailed route --        --         --        --        193        stopped in iteration 20
top-route-3 g   top            tree           +0.28     0          +6.66     --        not run    3,638 hold buffers
top-route-3 g   top            global route   -32.4     -258.5     -131.3    0         not run    hold before its repair, stopped
top-route-3 h   top            tree           -0.41     --         +3.89     --        not run    3,281 hold buffers
top-route-3 h   top            global route   +0.14     0          -5.45     182       not run    one net over the notch
top-route-3 h   top            global route   -123.6    -2,115.8   -5.45     0         not run    again, notch split kept
top-route-4 h   top            detailed route -193.5    -8,933     -47.3     --        1,739      37,291 cells, GDS
top-signoff-3   top            sign-off       -193.5    -8,933     -47.3     --        10 rules   not finished (clocks)
top-route-4 j   top            tree           -5.27     -10.44     -2.76     --        not run    3,317 hold buffers
top-route-4 j   top            global route   -2.97     -2.98      -13.89    0         not run    2 hold buffers
top-route-5 j   top            detailed route -82.1     --         -21.3     --        55         13 iterations
top-route-5 j   top            ECO, GDS       -49.8     -163.3     -21.3     --        55         38,095 cells, 6.4% SLVT
top-signoff-4   top            sign-off       -49.8     -159.5     -25.1     --        7 rules    first ECO pass, no patches
top-signoff-5   top            sign-off       -49.8     -159.5     -25.1     --        1 rule     SIGNOFF OPEN
top-route-6 m   top            detailed route --        --         --        --        459        M6 kept off the lanes
top-route-6 n   top            global route   +1.39     0          -7.20     0         not run    clocks balanced first
top-route-6 jb  top            ECO, GDS       -48.99    -167.1     -21.52    --        34         buffer ECO, 38,308 cells
mutants-3       top with lanes mutants        --        --         --        --        --         27 of 30 caught
mutants-4       top with lanes mutants        --        --         --        --        --         30 of 30 caught
mutants-5       top with lanes mutants        --        --         --        --        --         30 of 30, 99.8% lines
lane-route-2 a  lane           GDS, views     +9.4      0          +0.03     0         0 (router) 58.4%, DR 66 min
lane-signoff-6  lane           sign-off       +9.4      0          +0.03     --        0          FAIL: 38 slew pins, record
lane-route-2 b  lane           GDS, views     +14.2     0          -1.11     0         0 (router) 58.5%, DR 59 min
lane-signoff-7  lane           sign-off       +14.2     0          -1.11     --        0          FAIL: hold, 1 endpoint
lane-route-2 c  lane           hold ECO, GDS  +13.4     0          +1.83     0         0 (router) 20,154 cells, ECO 40 min
lane-signoff-8  lane           sign-off       +13.4     0          +1.83     --        0          SIGNOFF PASS
top-route-7 p   top            placement      -82.36    -131.1     not run   --        not run    fitted RC, 21 min
top-route-7 p   top            tree           -254.99   --         -116.29   --        not run    9,359 hold buffers, 47 min
top-route-7 p   top            global route   --        --         --        276       not run    no repair, 24 min
top-route-7 q   top            tree           -224.37   --         -5.01     --        not run    2,917 hold buf., 13+11 min
top-route-7 q   top            global route   -445.75   -24,712    -90.53    36        not run    no repair, 17 min
bist-netlist-1  top with lanes gate netlist    --        --         --        --        --         BIST passes; stuck bit found
ir-maps-1       both           IR maps        --        --         --        --        --         sums 1.947% VDD, 1.871% VSS
top-route-8 r   top            placement      -172.01   -216.8     not run   --        not run    from synthesis, 8.5 min
top-route-8 r   top            tree           +0.05     0          -4.19     --        not run    2,957 hold buf., 13 min
top-route-8 r   top            global route   -0.16     -0.16      -56.53    11        not run    lanes 6, 7 late; 1 h 18 min
top-route-8 r   top            detailed route --        --         --        --        40,938     3 iterations, stopped
top-route-8 s   top            tree           +0.01     0          -5.56     --        not run    2,869 hold buf., 17 min
top-route-8 s   top            global route   +0.60     0          -4.51     16        not run    lane 6 inputs; 33 min
top-route-9 e1  top            global route   --        --         --        0         not run    grid 5.4 um, no repairs
top-route-9 e1  top            detailed route --        --         --        --        10,855     4 iterations, stopped
top-route-9 t   top            tree           +0.04     0          -7.41     --        not run    2,750 hold buf., 12.5 min
top-route-9 t   top            global route   --        --         -109.94   --        not run    lane 6 late, stopped
top-route-9 v   top            tree           +0.01     0          -17.29    --        not run    3,046 hold buf., 17 min
top-route-9 v   top            global route   -36.29    -73.5      +6.18     0         not run    lanes within 4.3 ps; 28 min
top-route-9 v   top            detailed route --        --         --        --        6,757      7 iterations, stopped
bench-4         top with lanes RTL bench      --        --         --        --        --         99.8% lines, 17 of 20 control
lane-signoff-9  lane           sign-off       +13.4     0          +1.83     --        0          SIGNOFF PASS, lane rebuilt
top-route-10 w  top            placement      +2.74     0          not run   --        not run    26,910 synth. cells, phi 1.02
top-route-10 w  top            tree           -37.51    -61.5      -13.88    --        not run    2,124 hold buf., 23 min
top-route-10 w  top            global route   +1.11     0          +2.55     0         not run    lanes within 3.1 ps; 12.5 min
top-route-10 w  top            detailed route --        --         --        --        315        first pass, 10 iterations, 60 min
top-route-10 w  top            detailed route --        --         --        --        53         second pass, 12 iterations, 42 min
top-route-10 w  top            ECO, finish    +0.54     0          -3.75     --        53         139 swaps, 4.4% SLVT
top-signoff-6   top            sign-off       met       0          -3.7      --        313        SIGNOFF FAIL, first pass
top-signoff-7   top            sign-off       met       0          -3.7      --        54         SIGNOFF FAIL (macros)
ir-maps-2       both           IR maps        --        --         --        --        --         sums 2.279% VDD, 2.672% VSS
bench-5         top with lanes RTL bench      --        --         --        --        --         99.8% lines, 18 of 20 control
lane-signoff-10 lane           sign-off       +13.4     0          +1.83     --        0          SIGNOFF PASS, lane c again
top-route-11 x  top            placement      +8.47     0          not run   --        not run    26,840 synth. cells; 6 min
top-route-11 x  top            tree           -3.99     -4.0       -18.12    --        not run    1,443 hold buf., 17 min
top-route-11 x  top            global route   +0.54     0          +10.00    0         not run    lane windows +56 ps; 27 min
top-route-11 x  top            detailed route --        --         --        --        594        first pass, 10 iterations, 75 min
top-route-11 x  top            detailed route --        --         --        --        213        second pass, 12 iterations, 47 min
top-route-11 x  top            ECO, finish    +0.02     0          -4.32     --        213        386 swaps, 4.9% SLVT
top-signoff-8   top            sign-off       +12.4     0          -33.9     --        213        SIGNOFF FAIL (stale macros row)
bench-6         top with lanes RTL bench      --        --         --        --        --         99.8% lines, 18 of 20 control
lane-signoff-11 lane           sign-off       +13.4     0          +1.83     --        0          SIGNOFF PASS, lane c again
top-route-12 y  top            placement      +4.36     0          not run   --        not run    27,079 synth. cells; 6 min
top-route-12 y  top            tree           -0.10     -0.1       -26.71    --        not run    1,410 hold buf., 19 min
top-route-12 y  top            global route   -56.43    -56.4      +5.68     0         not run    lane windows -17 ps; 15 min
top-route-12 y  top            detailed route --        --         --        --        449        first pass, 10 iterations, 66 min
top-route-12 y  top            detailed route --        --         --        --        --         second pass stopped, DRT-1231
top-route-12 y  top            ECO, finish    +3.94     0          -5.14     --        449        167 swaps, 4.8% SLVT
top-signoff-9   top            sign-off       +3.9      0          +0.32     --        444        SIGNOFF FAIL (stale slack row)
top-route-12 y2 top            detailed route --        --         --        --        48         second pass on a copy, 40 min
bench-7         top with lanes RTL bench      --        --         --        --        --         99.8% lines, 18 of 20 control
=============== ============== ============== ========= ========== ========= ========= ========== =====================

Records: lane-synth-1, lane-place-1, top-place-1, bench-1, mutants-1 and
mutants-2 (in ``mutants-1.rst``), lane-route-1, top-cts-1, top-place-2,
bench-2 and bench-3 (with their coverage and mutants), top-grt-1 (runs cts-2, a, f, g1 and g2), checks-1, lane-signoff-1 to lane-signoff-4 (in ``lane-signoff-1.rst``), top-grt-2 (runs h, b, c, d, e, e3 and f, with checks-2), top-route-1 (runs b
and c, with lane-signoff-5, top-signoff-1 and checks-3), top-route-2 (runs d,
d2, e and f, with checks-4, checks-5 and top-signoff-2), top-route-3 (run e's
detailed route, the grid variants and run g), top-route-4 (run h's detailed
route and top-signoff-3, the lane-gap mouth, clock edges, runs i and j), top-route-5 (run j's
detailed route, the threshold-swap ECO stage, top-signoff-4 and top-signoff-5, lane clock windows,
run k), top-route-6 (runs m, n and jb, the port register balance, the grid study), mutants-3 to
mutants-5 (one record, with the CI timing), lane-route-2 (lanes a to c and
lane-signoff-6 to lane-signoff-8), top-route-7 (runs p and q on the new
outline), bist-netlist-1, ir-maps-1, top-route-8 (run r and its trials, run
s), top-route-9 (trials e1 and e1d, the placement trials, runs t, u and v), bench-4 (with its coverage and mutants), top-route-10 (run w and its trials, with lane-signoff-9, top-signoff-6, top-signoff-7 and ir-maps-2), bench-5 (with its coverage and mutants), top-route-11 (run x, with lane-signoff-10 and top-signoff-8), bench-6 (with its coverage and mutants), top-route-12 (run y and its second pass on a copy, y2, with lane-signoff-11 and top-signoff-9), bench-7 (with its coverage and mutants). Wall times in the last column are of the stage named, at the
thread counts of the records. Run d's global route
figures are before its lost repair; run f's detailed route skipped the repair
on global-route parasitics. The top-cts-1 figures are
after an unfinished repair; top-place-2's slack after global route is
explained in its record.
