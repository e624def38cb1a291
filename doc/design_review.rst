Blesbok-CSU design review
=========================

The plan was reviewed twice by reading it against the requirements and
working concrete cases through it. The first review was made before design
work, the second while the first RTL was written. The change to two-beat
frame and spawn buses was later reviewed in the same way, and the findings
of physical closure that changed the plan are listed after the reviews.

Each case gives the finding, the fix now in the specification or the flow,
and the test or run that covers it. Tests are the testbench's runs by their
``+test`` name, assertions by the module that holds them, the project's own
checks by their script, and runs by the names of their run records. The
testbench results are those of bench-3 and mutants-4 on the RTL of commit
b2cf4ad, in which all twelve runs pass with the RTL assertions on. A case is
closed when its covering test or run passes in a recorded run, and open
while a miss remains or the fix has not yet been through the run that would
show it. Where no test or run covers a case, the status says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 18 12

   * - Case
     - Finding
     - Fix
     - Covered by
     - Status
   * - Ring handshake under reset (high)
     - With a toggle handshake on the ring crossing, a ring reset reloads the
       request from the synchronized acknowledge before the acknowledge has
       arrived. The core sees a new toggle and repeats the write, and the
       request and acknowledge keep circulating for as long as the reset is
       held.
     - Four-phase handshake of level signals. Each reset drives its own side
       low, the core acts only on a rising request, and a request already
       high when the core leaves reset gets an aborted response with no
       register access. Minimum reset lengths are derived from the crossing.
     - reset_ring, reset_core, reset_both, and the four-state reset check
       (``scripts/reset_x/reset_x.py``, checks-1)
     - closed
   * - Core reset while the router holds credits (high)
     - ``core_rst_n`` alone while the router holds 40 credits. Flits sent
       during the reset are lost though counted, a flit just after the reset
       has no credit on the block's books, and the block then returns 64
       more, so up to 104 flits can arrive for 64 slots. The send credit
       count restarts wrong as well.
     - Link signals ``rx_link`` and ``tx_link``. While a link is low the
       router holds no credit and sends nothing, and the send credit count
       starts at zero when ``tx_link`` rises. The specification lists what a
       core reset drops.
     - reset_core (mid-traffic, and a flit in the first cycle after the
       reset), random
     - closed
   * - Valid/ready across the lane boundary (high)
     - The boundary is registered on both sides. The egress takes a lane's
       spawn, but the ready reaches the lane three cycles later and the
       dropped valid comes back two cycles after that, so the same spawn is
       taken again in every cycle between. Each copy uses a spawn-out slot
       without a reservation. Frame requests have the same fault.
     - No handshake crosses the lane boundary. Frame requests are pulses, at
       most two outstanding per lane, and spawns use a request and a grant
       with the flit driven two cycles after the grant.
     - workload and random with per-task conservation, assertions in
       ``csu_arm_channel``, ``csu_lane_spawn`` and ``csu_egress``
     - closed
   * - Arm buses against the routing tracks (high)
     - The channel beside lane 1 carries about 680 wires against 770
       vertical tracks before straps and pin access. Over a lane only M7 is
       free to the top, and an M7 wire can turn only where the top has a
       horizontal layer.
     - Lanes 10 um apart, shared buses per arm, a narrow configuration
       interface, the frame bus on M7 over the lanes into pins on each
       lane's north edge, top M7 straps that leave 60% of M7 free, and a
       per-layer recount at the first floorplan. The first global route
       overflowed in the middle column and beside lanes 1 and 5, so the
       frame and spawn buses became two beats of 128 bits, the plan's
       fallback.
     - top-place-1 (63,865 overflow with 256-bit buses), run f and run j
       routed globally without overflow (top-route-2, top-route-4), run q's
       wire count beside lane 1 (top-route-7)
     - closed on the old outline. On the new outline run q left 36
       overflow before the stage's repairs, and no global route with the
       repairs has run there.
   * - Lane choice toward a busy lane (high)
     - Lane 0's core runs a task, one task waits in its dispatch register
       and two in staging, while its local queue is empty. Idle lanes report
       the same free local queue, and a tie-break toward lane 0 leaves a new
       spawn behind four tasks, far past 14 cycles, with seven cores idle.
     - Lane choice by the fewest tasks held (descriptors sent minus frames
       released), ties round robin.
     - idle_latency
     - closed
   * - Credit return not governed by frames (medium)
     - Frames never ran out, so credits followed spawn-in slots, which free
       only as the central queue makes room. With every queue full a
       dispatch freed a credit only after a pick, a descriptor credit, a
       central queue read and an allocation, 7 to 9 cycles.
     - A frame stays in use until the task ends, and an admission limit
       makes frames the first resource to run out, so a release returns a
       credit through a 6-cycle path.
     - credit_return
     - closed
   * - ``RESERVE_SIZE`` below 8 (medium)
     - ``RESERVE_SIZE`` = 4 gives every lane an allowance of 0, so nothing
       is dispatched, the queues fill, receive credits stop and the network
       deadlocks.
     - The register takes 8 to 64, and other writes are refused and
       flagged. A reservation is granted only while the total granted is
       below the register.
     - reserve_size (writes of 4, 8 and 64 under traffic), random
     - closed
   * - BIST started after traffic (medium)
     - Clearing the receive enable did not recall the router's credits, so
       a spawn could arrive in a spawn-in macro that March C+ owns, and a
       running task could end into the spawn-out macros during the run.
     - A start is accepted only while ``rx_link`` is low, its drain window
       is over and the block holds no task and no spawn. The dispatch and
       end ports stay idle during the run.
     - bist
     - closed
   * - Lane outline sized from synthesis (medium)
     - About 4,350 flip-flops, the scan flip-flop swap and 8 to 24% growth
       to routing turn 3,900 um2 into 4,550 to 5,230 um2, 68 to 78% of the
       first 81 x 83 um outline.
     - 58% is the final standard-cell area, taps included, over the core
       area, and a routed lane must land between 57% and 59%. The outline is
       now sized from the frozen lane's routed cells (see Closure findings).
     - ``scripts/check_floorplan.tcl`` on the placed lane in CI and on the
       routed lane, lane-route-2
     - closed
   * - Write steering a cycle out of phase (low)
     - A write registered in cycle 2 for odd frame 37 enters bank 1 in
       cycle 3, while a read of odd frame 91 can be granted bank 1 in that
       same cycle.
     - The registered write owns its bank in the next cycle, and the read
       arbiter leaves that bank out.
     - assertion in ``csu_frame_store`` (at most one access per bank per
       cycle), workload
     - closed
   * - Lane boundary split (low)
     - 300 ps in the lane, 750 ps in the top and 30 ps of uncertainty leave
       31 ps of the period for about 90 ps of clock-to-output, 20 ps of
       setup, 52 ps of derate and 20 ps of skew.
     - 300 ps in the lane and 600 ps in the top, each counting its own
       flip-flop, and 211 ps for uncertainty, derate and skew.
     - flat timing across the hierarchy (``scripts/flat_timing.tcl``,
       checks-4 and checks-5 in top-route-2)
     - closed on the old outline. Flat timing has not run on the new
       outline, which has no routed top.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 18 12

   * - Case
     - Finding
     - Fix
     - Covered by
     - Status
   * - Descriptor credits beyond the local queue (high)
     - Descriptor credits covered every task place of a lane (36) and came
       back at task end. With the network stalled and the lane out of
       reservations, nothing leaves staging, so the top sends 36 descriptors
       into a local queue of 24 plus two staging entries.
     - The top holds ``LOCAL_QUEUE_DEPTH`` credits per lane, returned when a
       task leaves the local queue for staging. Lane choice uses its own
       count of tasks held.
     - order_stall (network stall), assertion in ``csu_lane_queue`` (no
       insert into a full queue)
     - closed
   * - Two spawns at the spawn-out buffer in one cycle (high)
     - The egress granted one lane per arm in a cycle, so two spawns could
       arrive together at the spawn-out buffer, which takes one write a
       cycle.
     - One grant a cycle over all eight lanes, round robin.
     - workload, assertions in ``csu_egress`` (one grant a cycle, never two
       captures)
     - closed
   * - ``RESERVE_SIZE`` lowered with idle lanes (high)
     - ``RESERVE_SIZE`` is lowered from 64 to 8 while lanes 0 to 3 are idle
       with 8 unused reservations each. The 32 they keep hold the total
       above 8, so no reservation is ever granted again and lanes 4 to 7
       stop dispatching for good.
     - A lane returns unused reservations above its allowance, and all of
       them while it is disabled and empty.
     - reserve_size (8 under traffic, and 8 with an empty lane disabled),
       random
     - closed for the disabled lane. No test lowers the size while enabled
       lanes sit idle with unused reservations, which is the case as found.
   * - Receive enable cleared in traffic (high)
     - The router still sends for up to two cycles after ``rx_link`` falls,
       and those flits were dropped, losing their tasks.
     - Flits in the first four cycles with ``rx_link`` low are taken, the
       block's credit count is voided after them, and BIST may start only
       after the window.
     - lane_control, bist
     - closed
   * - Credit held behind a full spawn-in buffer (medium)
     - With every queue full the spawn-in buffer was full too, because the
       old task capacity counted it. A release freed a frame, but its credit
       waited for a spawn-in slot, which freed only after the central queue
       moved, later than 6 cycles.
     - Admission limit: credits + occupied spawn-in slots + frames in use
       <= 128 + ``LOCAL_QUEUE_DEPTH`` x enabled lanes, so with every queue
       full the spawn-in buffer is empty.
     - credit_return, assertions in ``csu_rx_credit`` (the admission limit)
     - closed
   * - Eight task ends in one cycle (medium)
     - A one-bit ``rx_credit`` returns one credit a cycle, so the eighth
       arrives 13 cycles after the ends.
     - ``rx_credit`` is a 4-bit count of credits returned in the cycle, 0 to
       8.
     - credit_return (eight ends in one cycle return 8 together)
     - closed

Review of the two-beat buses
----------------------------

The change was reviewed against the requirements and the plan with the
change only.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 18 12

   * - Case
     - Finding
     - Fix
     - Covered by
     - Status
   * - Three spawns into one arm (high)
     - Three spawns arrive in consecutive cycles at an idle block. Ties in
       the lane choice go to the lowest index, so all three land in the west
       arm, whose frame bus starts one frame every two cycles. The spawns
       reach dispatch after 14, 15 and 17 cycles. A busy lane reading ahead
       on the same arm gives 15.
     - Ties go to the arm that did not take the last descriptor, round
       robin within an arm. The frame request of a task sent to a lane that
       held no other task goes first on its arm until it is granted, wins its
       bank against the other arm, and the next store write is steered off
       its bank. In the cycle such a request arrives, its arm grants no other
       lane, and the write steering counts that arm as the one that reads
       next. Spawns in consecutive cycles still miss the limit when only one
       arm has idle lanes (interface, Lane choice).
     - idle_latency (bursts swept over the phases of the busy lanes' reads,
       bursts of three, single tasks), with the steering and lane-choice
       mutants caught in mutants-4
     - closed
   * - Write steering by the bank with no read (medium)
     - Steering the write to the bank with no read in the cycle leaves the
       next cycle's only free arm with requests of the other parity, so read
       slots are lost in runs, 0.90 to 0.94 dispatched per cycle at
       saturation.
     - The write is steered by the requests of the arm that reads next.
     - workload (999 dispatched per 1000 cycles in bench-3)
     - closed
   * - One round robin pointer for both arms (medium)
     - One pointer that skips the arm granted last cycle serves only lanes 0
       and 4 when every lane holds spawns.
     - Round robin within each arm, the arms taking turns.
     - workload, random, idle_latency (single tasks must alternate between
       the arms and go round robin within each)
     - closed
   * - Stale flit on the OR chain (low)
     - A lane's flit register holds its last flit outside its granted beats,
       and the OR chain would merge it into another lane's spawn.
     - Each chain stage gates its lane's flit with the top's own registered
       grant, under reset.
     - workload, random (every sent flit compared)
     - closed
   * - BIST start while a spawn is in flight (low)
     - A BIST start in the cycles between a lane's last spawn request and
       the spawn-out write.
     - None needed, because the start condition already counts requested,
       granted, travelling and captured spawns.
     - bist (start swept over the last spawn's way out), assertion in
       ``csu_top`` (no spawn in flight when a start is allowed)
     - closed. The mutant that drops requested spawns from the egress idle
       term is argued equivalent, not proved (mutants-2).
   * - Per-arm cap not stated (low)
     - The cap of one frame and one spawn per arm every two cycles is stated
       nowhere. With lanes 4 to 7 disabled, dispatch is 0.5 per cycle.
     - The specification states the cap (specification, section Reference
       model).
     - reference model, ``four_lanes_dispatch_permille`` 500 with lanes 0
       to 3 disabled
     - no test. No testbench run measures dispatch with four lanes
       disabled.
   * - Arm wire count without ring and scan (low)
     - The wire count of the arms leaves out the ring and scan wires that
       come down from the north edge past lanes 0, 1, 4 and 5.
     - The per-layer count of the top's global route includes every net.
     - per-layer usage of run p's global route and run q's wire count beside
       lane 1 (top-route-7)
     - closed

Closure findings
----------------

The lane outline, the notch and the clock distribution were reworked after
run j (top-route-5) and lane-route-1. The frame store change below is an RTL
change after the freeze at commit b2cf4ad, with top-route-7 as its reason.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 18 12

   * - Case
     - Finding
     - Fix
     - Covered by
     - Status
   * - Lane outline at 58%
     - The routed lane of lane-route-1 held 3,595 um2 of cells over a
       5,913 um2 core, 60.8% (checks-3), above the 59% allowed.
     - The outline is sized from those routed cells and about 70 um2 of
       delay cells for the core-port hold budget. The core is 79.002 x
       78.840 um and the lane 80.082 x 79.920 um (specification, section
       Lane outline).
     - lane-route-2 (lane c at 58.5%, no router violations),
       ``scripts/check_floorplan.tcl`` (fails on lane-route-1, passes on
       lane c), lane-signoff-8 (SIGNOFF PASS, 27 checks)
     - closed
   * - Notch on the north edge
     - Run j's notch ran from x 92.070 to 196.074 um, 36.1% of the north
       edge, not the middle third.
     - The notch is exactly the middle third of the north edge and half the
       height deep, derived with the die from the lane. The die is 279.936 x
       354.240 um (99,165 um2) with 11.070 um channels (specification,
       section Die and arms). Global placement targets 0.65, since at 0.60
       it diverged (``GPL-0305``) in the narrower middle column.
     - ``scripts/check_floorplan.tcl``, exact to the database unit (fails on
       run j, passes on run p, top-route-7)
     - closed at placement. No top on this outline is routed in detail.
   * - Clock distribution of the top
     - With the patched tree stage on the new outline (run p) the lane clock
       pins were 59.5 ps apart at global route, 525 port registers were over
       22.5 ps, and the tree repair ended at -116.29 ps of hold with 9,359
       hold buffers.
     - A designed ``core_clk`` distribution (``flow/top/clock_tree.tcl``)
       with an H trunk to the mirrored lane pairs, a BUFx12 at each lane
       clock pin, the tree builder for the top's own sinks, a measured
       register balance, and the lanes aligned to the registers' mean from
       the lane's insertion delay. ``TOP_TREE=patched`` runs the earlier
       stage.
     - run q (top-route-7), lane pins within 12.4 ps at global route, tree
       repair at -5.01 ps of hold with 2,917 hold buffers
     - open. After global route 19 port registers are over 22.5 ps, 7
       register clock pins over 60 ps at TT, and the lanes' registers 68 ps
       ahead of the mean at SS. Not through the stage's repairs, detailed
       route or sign-off's clocks group.
   * - Skew budget at the lane ports
     - Core ports join the lane pins by bare stubs that take no buffer, so
       the lanes' clock arrivals decide their hold. Run j's routed lane
       clock pins spread from 206 to 263 ps at FF (top-route-5), and
       top-signoff-5 read -25.1 ps of hold into lane 4 and -3.7 ps at the
       outputs of lanes 2, 3 and 6.
     - A skew budget of 30 ps at a lane port (specification, section Clock
       skew at the lane ports). The lane holds its side of the core ports
       with minimum external delays of -30 ps, and its top-facing ports are
       left to the top's hold repair.
     - lane-route-2 (lane c +1.83 ps of hold at FF after its hold ECO
       stage), lane-signoff-8, run q's tree (top-route-7)
     - closed in the lane. Open in the top, since no routed top holds the
       budget and sign-off's slack and clocks groups have not run on one.
   * - Estimated wire values
     - Run j's global route stage read frame bank 0's address at +1.6 ps
       and the flow's extraction of the routed top at -49.8 ps. Long nets
       were estimated at 0.824 of their extracted capacitance.
     - Per-layer wire values fitted to run j's extraction
       (``flow/top/rc_fit.tcl`` and ``flow/top/rc_fit.py``) are written to
       ``flow/top/layer_rc.tcl``, which the top's ``load_design`` reads from
       run p on (``TOP_FITTED_RC``).
     - top-rc-fit (long nets at 0.992 of the extracted capacitance, frame
       bank 0 at -29.18 ps at global route against -49.77 ps extracted)
     - open. One database at SS and setup only. Hold and the fast corner
       were not compared, and the clock tree reads about 40 ps slow with the
       fitted values, which is not mended.
   * - Lane-edge M6 shorts
     - A top wire's V6 lands on the end of a lane's M6 supply strap just
       inside the lane's edge. These are 19 of run j's 55 router items
       (top-route-5), and top-signoff-5 read one DRC rule (M6.AUX.3, 16
       bends) and 7 LVS shorts. An M6 obstruction over the lanes in detailed
       route alone left 459 violations (run m, top-route-6) and was not
       kept.
     - M7 keeps 1 um off each lane's west and east edges from global route
       on (specification, section Arm buses and tracks).
     - run q's global route (top-route-7) only
     - no run. The keep-off has not been routed in detail, and sign-off's
       routing, drc and lvs groups have not run on it.
   * - Frame bank 0 address path
     - Run j's worst setup, -49.8 ps at SS (top-signoff-5). With the
       designed tree (run q) it is a logic-depth path from
       ``u_frame_store.write_frame[0]``, launched 85 ps after the registers'
       mean, through about 17 gate levels and 1,059 ps of data path. It
       reads -224.37 ps after the tree repair and -445.75 ps at global route
       before any repair (top-route-7).
     - No repair of the placement, tree or route stages removes the depth.
       The cone must be placed at the bank or given a register stage. The
       ``bank_busy`` register below was made for this path, and its effect
       has not been measured.
     - none
     - open, no covering run
   * - Bank of the registered write
     - The read arbiter took the bank owned by the registered write from
       ``write_valid`` and ``write_frame[0]``. ``write_frame`` is loaded on
       the write register's gated clock beside bank 1, and the worst path to
       bank 0's address started there.
     - ``csu_frame_store`` registers ``bank_busy`` on its ungated clock from the
       allocation (``take`` and ``take_frame[0]``), and ``bank_free`` is its
       inverse. It is exactly equivalent to ``write_valid`` and
       ``write_frame[0]``.
     - assertion in ``csu_frame_store`` (``bank_busy`` equals the write
       register's bank in every cycle out of reset)
     - no run. No run record includes the change, and it has not been
       synthesized, placed or routed, so its effect on the path is not
       measured.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 18 12

   * - Case
     - Finding
     - Fix
     - Covered by
     - Status
   * - Idle lane without a reservation (high)
     - Lane 1 is disabled while idle and returns its 8 reservations, 29
       spawns then leave 13 waiting for a stalled network, and lane 1 is
       enabled again. Reservations granted plus occupied spawn-out slots is
       64, so lane 1 gets none back, while the other seven idle lanes hold
       51. The lane choice looked at tasks held alone, so a single task
       could go to lane 1 and wait for the network, with seven idle lanes
       holding reservations.
     - Among lanes with the fewest tasks, one that holds a reservation goes
       first (specification, section Lane choice). The miss stays where no
       idle lane holds a reservation and none can be granted (interface,
       Lane choice).
     - order_stall (starved lanes 1, 4 and 3 with 13 to 15 spawns waiting,
       each task within 14 cycles; fails on the RTL before with 14
       waiting), bench-5
     - closed for the case; the remaining miss is measured and printed
       (``starved_lane_cycles``)
   * - Lane whose last spawn is bound to its last reservation (high)
     - Lanes 2 and 4 to 7 enabled with ``RESERVE_SIZE`` at 64, reservations
       granted plus occupied spawn-out slots at 64, lane 2 holding one
       reservation and lanes 4 to 7 seven each. Lane 2's last task ends with
       a spawn. The allocator counted that reservation for the lane choice
       until the spawn was written into the spawn-out buffer, about five
       cycles after the release, so lane 2 ranked as an idle lane with a
       reservation, and a task sent there in those cycles waited for the
       network beside idle lanes 4 and 5. The stated condition of the
       remaining miss also left out the ``RESERVE_SIZE`` limit on grants.
     - The top counts per lane the reservations not bound to a spawn, lowered
       by the spawn request, and the lane choice reads that count
       (specification, sections Spawn reservations and Lane choice). The
       miss's condition names both limits (interface, Lane choice).
     - order_stall (bound_spawn: lanes 2 and 4 with their spawn bound, pairs
       and single tasks 0 to 8 cycles after the end; fails on the RTL before
       with a task not offered in 300 cycles), bench-6
     - closed for the case; a pair into the one arm whose idle lanes hold
       free reservations takes 15 cycles, the listed one-arm burst miss
