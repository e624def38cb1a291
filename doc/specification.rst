Blesbok-CSU specification
=========================

Blesbok-CSU is the continuation scheduler that sits between the eight cores of
a cluster and the cluster's network router. Spawn flits from the router are
stored as frames and become tasks. Tasks are queued, distributed to eight
lanes and dispatched to the cores. The spawn that ends a task is hashed to its
home cluster and sent back to the router. The block is hardened in ASAP7 at
900 MHz as one top level that contains eight copies of one hardened lane
partition and 13 SRAM macros.

The ports, word layouts, handshakes and registers are given in the
*Blesbok-CSU interface* document, which is binding for everything seen at the
pins. This document gives the structure, the pipeline, the sizes and the
budgets, and it derives them.

Levels and names
----------------

========================= ============== ===================== ========== ============ ========== =======
Level                     Module         Instances             Planned    Synthesized  Routed     Macros
                                                               cells      cells        cells
========================= ============== ===================== ========== ============ ========== =======
top                       ``csu_top``    one                   15,000     26,670       38,095     13
lane partition            ``csu_lane``   ``u_lane0`` to        25,000     14,822       20,154     none
                                         ``u_lane7``           each       each         each
whole block                                                    215,000    145,246      199,327    13
========================= ============== ===================== ========== ============ ========== =======

Cells are standard cells, taps and fillers aside. The planned column is the
original estimate, and the other two are measured on the frozen RTL (commit
b2cf4ad). The lane's figures are its synthesis (lane-route-1, and sign-off's
count in lane-signoff-8) and lane c of lane-route-2, the lane of record. The
top's are its synthesis as sign-off counted it (top-signoff-5) and the routed
top of run j (top-route-5). The whole block's figures are the top's own cells
plus eight lanes, because no top on the new outline has been routed and the
routed block has not been counted as one database.

The lane is logic only. Its size is set mainly by ``LOCAL_QUEUE_DEPTH``, the
depth of its local ready queue, which is defined in ``rtl/csu_pkg.sv`` (16 to
28 allowed). The depth is the allowed setting that brings the lane nearest
25,000 cells at the first synthesis, which is 28. Figures below that depend
on it are given for 28.

===== ======= ======
Depth Cells   Flops
===== ======= ======
16    12,043  4,684
20    12,889  4,999
24    13,855  5,329
28    15,089  5,675
===== ======= ======

Every depth stays far below the estimate (run lane-synth-1). The estimate
assumed an enable multiplexer in front of every data flip-flop, but 42 clock
gates load the queue entries, the staging entries and the flit registers, so
about 4,600 data flip-flops need no multiplexer. No logic was added to reach a
size. With the two-beat lane boundary the lane synthesizes to 14,822 cells,
5,553 flip-flops and 44 clock gates at depth 28 (run lane-route-1). Routing
adds 36% to that count, chiefly hold delay cells (2,284 in lane-route-1,
mostly on the scan links between neighbouring flip-flops), port buffers from
placement (1,196 in lane-place-1) and the clock tree. Lane c holds 482 cells
more than lane-route-1's 19,672, from the hold budget at the core ports (see
`Clock skew at the lane ports`_), the 20% slew margin of electrical repair
and the 7 cells of the hold ECO stage (lane-route-2).

The top's own logic synthesizes to 26,670 cells with 4,939 flip-flops (the
49,363 scan flip-flops of checks-3 less eight lanes of 5,553), 1.8 times the
estimate and inside the top's limit of 30,000 cells. No breakdown of the
estimate by unit was kept, so the excess cannot be assigned to one unit.
The flow adds 43% after synthesis, among it the 3,317 hold buffers of run j's
tree repair (top-route-4), the clock tree and the buffers of placement
repair.

Library cells are reached only through wrappers: ``csu_sram_frame``,
``csu_sram_rf64`` and ``csu_sram_rf128`` for the macros, ``csu_clock_gate``
for the clock gate cell ``ICGx1_ASAP7_75t_R`` and ``csu_sync`` for the
two-flop synchronizer.

Clocks, modes and corners
-------------------------

======== ==================== ================= ==================================
Clock    Period               Domain            Source
======== ==================== ================= ==================================
core_clk 1.111 ns (10 ns in   all but the ring  port ``core_clk``, south edge
         shift)               node
ring_clk 8.0 ns (10 ns in     ring node         port ``ring_clk``, north edge of
         shift)                                 the west arm
======== ==================== ================= ==================================

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold in every mode, and every corner carries a 5% on-chip variation derate on
cells and nets. Setup is signed off at SS, 0.63 V, 100 C. Hold is signed off
at SS and at FF, 0.77 V, 0 C. The macros have typical timing views only and
take a 10% derate, so any timing figure that rests on a macro arc is an
estimate.

======== ============ ============= ===========================================
Mode     scan_mode    scan_en       Use
======== ============ ============= ===========================================
func     0            0             normal operation
shift    1            1             scan shift at 100 MHz on both clocks
capture  1            0             at-speed capture
bist     0            0             memory BIST, started from the ring
======== ============ ============= ===========================================

Every path between the clock domains goes through the ring crossing (see
`Control ring and crossing`_). Its data and control wires are held to a
maximum delay of one ``core_clk`` period (1.111 ns) and are otherwise not
timed.

Scan is full scan on muxed flip-flops in 20 chains. Chain ``2k + j`` is chain
``j`` of lane ``k``, chains 16 to 18 hold the top's ``core_clk`` flip-flops and
chain 19 the ring node. Under ``scan_mode`` the wrappers hold every macro idle.
``scan_en`` changes only between shift and capture and must settle within one
shift period (10 ns), so the flow gives its tree that budget.

Data flow
---------

A spawn passes these units in order:

#. Receive port. ``rx_valid`` and ``rx_flit`` are registered at the port. The
   flit goes into the spawn-in buffer (64 x 256 bits) or, when the buffer is
   empty, straight from the port register to the allocator.
#. Frame allocator. The flit at the head of the spawn-in buffer gets a free
   frame. The flit is written into the frame store as that frame, and its
   task descriptor (continuation PC, priority, frame index and check bits)
   goes into the central ready queue (128 x 64 bits).
#. Distribution. One descriptor a cycle leaves the central ready queue for a
   lane (see `Lane choice`_).
#. Lane. The descriptor enters the local ready queue. The lane picks the task
   of highest priority, oldest first, into one of two prefetch staging entries
   and sends a frame request to the top. The frame returns on the arm's frame
   bus in two beats of 128 bits, tagged with the staging entry.
#. Dispatch. The complete task moves, against a spawn reservation, into the
   dispatch register and leaves on the 320-bit dispatch port.
#. Task end. The core ends the task on its end port. The lane releases the
   frame to the top. If the task has a spawn, the lane's spawn builder fills
   in the home cluster id from its copy of the hash table and requests the
   egress.
#. Egress. The top grants one spawn a cycle over all eight lanes, round
   robin, and never to one arm in consecutive cycles. The granted lane drives
   the flit onto its arm's spawn bus in two beats of 128 bits, and the flit is
   written into the spawn-out buffer (64 x 256 bits), which feeds the send
   port as ``tx_credit`` allows.

Every signal between a lane and the top is registered in the lane and again on
the top side in the arm register, so no valid/ready handshake crosses the
boundary. Lane and top exchange pulses against counted credits, or a request
and a grant with a fixed latency.

Spawn-to-dispatch latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The path of a spawn that finds the spawn-in buffer and the central ready queue
empty, a free frame and an idle lane is given below. Edge ``e`` is the rising
edge at which ``rx_valid`` is sampled, and the table names the register that
each edge loads.

====== ===================================================================
Edge   Register loaded
====== ===================================================================
e      receive port register
e+1    frame store write register with the descriptor, which the allocator
       took from the port register past the empty spawn-in buffer
e+2    descriptor output register, which distribution took past the empty
       central ready queue to the lane chosen in the cycle before, and the
       store writes the frame
e+3    arm register
e+4    lane descriptor input register
e+5    staging entry, ``frq_*`` and ``desc_credit`` output registers
e+6    arm register
e+7    frame request slot at the top
e+8    macro read data (the read was granted in the cycle before)
e+9    read data register with frame bits 127:0, and ``frd_valid``
e+10   arm register, first beat, and read data register with bits 255:128
e+11   lane frame input register, first beat, and arm register, second beat
e+12   lane frame input register, second beat, and the staging entry holds
       bits 127:0
e+13   dispatch register, ``core<k>_dsp_valid`` high
e+14   the core samples ``dsp_valid``
====== ===================================================================

The limit is 14 cycles, counted as in the interface document, so the path
has no spare cycle. The second beat of the frame bus takes the cycle that the
single-beat bus left spare. Three rules keep the path at 14. The lane's pick
takes the descriptor straight from its input register when the local queue
holds nothing better, the read arbiter leaves out only the bank that holds a
registered write and the arm that was granted in the cycle before, and an
idle lane holds unused reservations granted ahead of need. After a core reset
the allocator grants one reservation a cycle, round robin, so every lane holds
one about 11 cycles after the reset ends and its full allowance after about
67.

The read at e+7 must also find its arm and its bank free. The top knows at
e+2, from the descriptor register, that the chosen lane holds no other task,
so its request will be in the arm register at e+6. In that cycle the arm
grants no read to another lane, so it does not sit out e+7 for the upper half
of a frame read ahead by a busy lane. The request then goes first on its arm,
wins its bank against a read of the other arm, and the write that owns a bank
at e+7 is steered to the other bank (see `Bank rules`_). While both arms have
idle lanes, a burst of spawns alternates between the arms (see
`Lane choice`_), so two spawns on one arm are at least two cycles apart,
which is the rate of its frame bus. A spawn therefore takes 14 cycles in
every phase of a busy lane's reads, also in bursts of two to four and with
gaps between the spawns, as long as each arm has an idle lane with a free
reservation for every second spawn.

The limit is missed in two cases. When only one arm has idle lanes that
hold a free reservation, spawns in consecutive cycles all go to that arm,
and the later ones wait for its frame bus, which carries one frame every two
cycles. Bursts of four spawns into one arm's idle lanes while the other arm's
lanes read ahead were offered within 19 cycles, and bursts of two within 15
(bench-6). Where the other arm's only idle lane has just ended its last task
with a spawn and none can be granted, its reservation is bound to that spawn,
and two spawns in consecutive cycles went to the arm whose idle lanes hold
free reservations, in 14 and 15 cycles, a single spawn in 14 (bench-6). The second case is an idle lane that
holds no free reservation and can get none: every idle enabled lane holds
none, and reservations granted is at ``RESERVE_SIZE`` or reservations granted
plus occupied spawn-out slots is 64 (see `Spawn reservations`_), with the
reservations held by busy lanes or bound to spawns, or the slots by spawns
waiting for the network. A lane comes to hold none after it has returned its
reservations while disabled and empty, after its spawns have consumed them,
or while its spawns are bound to them. The lane choice sends a spawn to an
idle lane that holds a free reservation while one exists (see
`Lane choice`_), and a spawn sent to an idle lane without one is offered only
after a reservation comes back or, at the 64 limit, the network takes a
spawn. With seven lanes each running a task and holding 56 reservations, 8
spawns waiting for a stalled network and the eighth lane enabled again
without reservations, a spawn was offered 211 cycles after it arrived, 11
cycles after the running tasks were let end (bench-6). The testbench does not
measure the case at the ``RESERVE_SIZE`` limit. With all 64 slots occupied no
reservation exists, and every task is held back by design.

Release-to-credit latency
~~~~~~~~~~~~~~~~~~~~~~~~~

====== ===================================================================
Edge   Register loaded
====== ===================================================================
e      lane end input register (``end_valid`` sampled)
e+1    ``rel_valid``, ``rel_frame`` output register
e+2    arm register
e+3    free list bitmap, frames-in-use count and tasks-held count
e+4    credit decision register, credits-outstanding count
e+5    ``rx_credit`` port register
e+6    the router samples ``rx_credit``
====== ===================================================================

The limit is 6 cycles, and this path meets it exactly. It holds whenever the
frame count is what stops the credits, which is the case with every queue full
(see `Admission limit`_).

Other loops
~~~~~~~~~~~

============================================== ===========================
Loop                                           Cycles, decision to effect
============================================== ===========================
descriptor sent to descriptor in the lane      3
pick to ``desc_credit`` counted at the top     3
reservation granted to usable in the lane      3
``rsv_return`` to counted at the top           3
egress grant to ``spn_grant`` at the lane pin  2
egress grant to the lane's grant register      3
``spn_grant`` at the lane pin to first beat    2
second beat on ``spn_flit`` to spawn-out write 2
task end sampled to ``spn_req`` at the pin     2
============================================== ===========================

If a task end is sampled at edge e, the router samples its spawn on
``tx_valid`` at edge e + 13 at the earliest, when the egress grants it at once
and a send credit is held.

Frame allocator
---------------

The frame store holds 512 frames of 256 bits in two banks by frame parity.
Bank 0 holds the even frames and bank 1 the odd ones, each as two
``fakeram_256x128`` macros side by side (low and high 128 bits). Frame ``f``
is word ``f / 2`` of bank ``f mod 2``.

The task descriptor is formed from the frame store's write register in the
cycle in which it is written into the central ready queue, and its four check
bits are computed there (the rule is in the interface document). The central
queue, the lane and the dispatch register carry all 64 bits unchanged. The
check bits give the 32 descriptor outputs at the core ports a timing path, so
no constant output is left in the netlist.

Free lists
~~~~~~~~~~

Each bank keeps its free frames as a 256-bit bitmap. A priority encoder pair
per bank keeps the two lowest free frames in registers, so the allocator can
take a frame from the same bank in consecutive cycles. A released frame
becomes a candidate one cycle after its bit is set. Up to eight releases are
accepted in one cycle (one per lane), and each sets its bit and lowers the
frames-in-use count in the same edge.

Bank rules
~~~~~~~~~~

Each bank does one read or one write a cycle. The write register, loaded by
the allocator, drives its bank in the cycle after the allocation, and it owns
that bank in that cycle. The read arbiter grants at most one read per bank a
cycle, round robin over each arm's requests, and leaves out the bank of a
registered write. The bank of the registered write is held in a register of
its own (``bank_busy``), loaded from the allocation in the same edge as the
write register, so that the read arbiter starts from a register of the
ungated clock, and an assertion checks that it always equals the write
register's valid bit and frame parity. An arm (lanes 0 to 3, lanes 4 to 7)
gets at most one read in two cycles, because the whole 256-bit frame is read
at once and its frame bus carries the upper half in the cycle after the lower
half. The read data register holds that half for the second beat. A lane's
two requests can be answered in either order.

Each lane has a lone-task flag, which marks a lane whose core waits for a
frame. The flag is set while the lane holds one task whose frame is still to
be read, from the cycle in which the descriptor goes to a lane that holds no
other task, and it stays set until the lane's next read is granted, also when
more descriptors follow to that lane. While a lane with its flag set has a
request in its arm's slots or arm register, the arm is urgent and its other
lanes are left out. Four cycles after a descriptor goes to a lane that then
holds only that task, its arm grants no other lane, because the lane's request
arrives in the arm register in that cycle. When both arms want the same bank
and only one of them is urgent, that arm gets the bank. These rules cost a
busy lane at most one read slot for each spawn that lands on an idle lane,
which does not show in the throughput.

The allocator steers each write to the bank that the next read does not
need. The write owns its bank in the next cycle, when the arm that sits out
the current cycle is the one that can read, so the allocator looks at that
arm's requests, in the request slots and in its arm register. An arm held back
for an arriving request of a lane that holds only that task can read in the
next cycle as well. Requests of lanes with their lone-task flag set come
first. When an arm that can read next has any, the allocator looks only at
the flagged requests of the arms that can read next. Otherwise it looks only
at an arm's flagged requests whenever the arm has any. When the requests
want one bank only, the write takes the other. Otherwise the banks alternate,
and a bank with no free frame passes the write to the other. At full load
the store does one write and one read in almost every cycle, and the reads
alternate between the arms.

Admission limit
~~~~~~~~~~~~~~~

A frame is in use from the cycle in which its flit leaves the spawn-in buffer
until the task's end is accepted at the core port. The allocator returns a
receive credit only while both of these hold after the return:

* credits outstanding + occupied spawn-in slots <= 64,
* credits outstanding + occupied spawn-in slots + frames in use <=
  128 + ``LOCAL_QUEUE_DEPTH`` x (enabled lanes), which is 352 with all lanes
  enabled.

The credit decision returns min(8, room under both limits) credits in a cycle,
so ``rx_credit`` is a 4-bit count. Occupied spawn-in slots count the flit in
the receive port register, the buffer and its head register.

The second limit is the block's queue capacity, the central ready queue plus
the local queues of the enabled lanes. It makes frames, not spawn-in slots,
the first resource to run out. A flit in the spawn-in buffer implies frames in
use below the capacity, so either the central queue has room or some enabled
lane's local queue has room and the central queue drains toward it. The
spawn-in buffer therefore always moves, and with every queue full it is empty
and holds no credit back. A released frame then returns its credit through the
6-cycle path above. Frames in use never exceed 128 + 28 x 8 = 352, so 160 of
the 512 frames are always free and allocation never waits on a frame. When a
lane is disabled while the block is full, the sum can stay above the new
limit, and no credit is returned until tasks end.

In normal operation the allocator takes a frame for a flit in the cycle after
the port samples it. Frames never run out (352 < 512), and the central ready
queue never fills while a lane is enabled. The allocator takes a frame only
while the queue counts fewer than 127 entries, and this count trails the
allocation by two cycles. An enabled lane that has no descriptor credit
already holds 28 tasks and moves two of them into staging within a few
cycles, which returns credits. The spawn-in buffer thus holds no more than its
head register, and its macros are exercised by BIST only. Two cases differ.
With every lane disabled the limit is 128. The 128th flit gets a frame only
when it follows the 127th in the next cycle. Otherwise it waits in the head
register until a lane is enabled. The other case is a cycle in which neither
bank holds a ready frame. A bank's pick skips one cycle after it takes the
last free frame of a group of 16, and the other bank covers that cycle unless
all 256 of its frames are in use. The write steering does not balance the
banks by their free frames, so this case is not ruled out. While flits arrive
in every cycle, the buffer then gains one flit at each skipped cycle and its
macros are written. A third case is a quick change of the lane enables. With
every lane disabled the block fills to its limit of 128 spawns. Enabling the
lanes raises the limit to 352 and returns up to 64 credits. If the lanes are
disabled again before the queue has drained 64 entries, the flits of those
credits wait in the spawn-in buffer, which is then written. The testbench run
``lane_control`` makes this case (run mutants-2).

Credits
~~~~~~~

The count of credits outstanding covers credits in the decision and port
registers, credits held by the router and flits on their way. It rises at the
credit decision and falls when a flit is sampled. ``rx_link`` gates the
decision. When ``rx_link`` falls, flits in the four-cycle drain window are
still taken (each against its credit) and the count is then set to zero.

Spawn reservations
~~~~~~~~~~~~~~~~~~

A reservation is one spawn-out slot set aside for the spawn of one task. It
is granted to a lane ahead of need and bound to a task when the task enters
the dispatch register. It ends in one of two ways. A spawn consumes it when the
top writes the flit into the spawn-out buffer, and a task that ends without a
spawn returns it with ``rsv_return``.

The allocator grants one reservation a cycle, round robin over the lanes that
are enabled or still hold a task, to a lane that holds fewer than
``RESERVE_SIZE`` / 8 (its allowance), and only while

* reservations granted < ``RESERVE_SIZE``, and
* reservations granted + occupied spawn-out slots < 64.

The second condition is what keeps the spawn-out invariant while the network
is stalled, because spawn-out slots stay occupied after their reservations are
consumed. The top counts a lane's reservations from the grant until a return
arrives or one of its spawns is written into the spawn-out buffer. A
reservation is bound to its spawn from the cycle the lane's spawn request
reaches the top until that write, and the top keeps a second count per lane
of the reservations not so bound, which are free for the lane choice (see
`Lane choice`_).

A lane returns an unused reservation, one a cycle, while its unused and bound
reservations together exceed its allowance, and returns all unused ones while
it is disabled and holds no task. Lowering ``RESERVE_SIZE`` from 64 to 8 thus
brings every lane down to one reservation, and dispatch continues at the lower
rate. The model's dispatch rates at 8 and at 64 are
``reserve8_dispatch_permille`` and ``reserve64_dispatch_permille`` in the
table of `Reference model`_.
Without the return, a lane with no work could keep all the reservations that
the register allows, and dispatch on the other lanes would stop for good.

Invariants
~~~~~~~~~~

These hold at every cycle. The testbench and the reference model check them.

#. Free frames + frames in use = 512, and a frame in use belongs to exactly
   one task.
#. Credits outstanding + occupied spawn-in slots <= 64.
#. Credits outstanding + occupied spawn-in slots + frames in use <= 352. At
   each credit decision the sum after the decision is within the limit for the
   enabled lanes.
#. Occupied spawn-out slots + reservations granted <= 64.
#. Per lane, descriptor credits at the top + descriptors on their way + local
   queue entries + ``desc_credit`` pulses on their way = ``LOCAL_QUEUE_DEPTH``.
#. Per lane, tasks from the dispatch register to the egress grant of their
   spawn (or their end without a spawn) <= the lane's reservations <= its
   allowance, except while excess reservations drain after a lowering write.
#. Per bank, at most one access a cycle. Per arm, at most one frame read a
   cycle.
#. Every accepted spawn is dispatched exactly once, every dispatched task ends
   exactly once, and every spawn of an ended task is sent exactly once.

Lane partition
--------------

A lane serves one core. Its units are the descriptor intake and local ready
queue, the two prefetch staging entries, the dispatch register with its skid
buffer, the end intake, the spawn builder with its hash table copy and a
four-entry spawn queue, the reservation counters and the configuration
decoder. Its ports are listed in the interface document.

Storage
~~~~~~~

========================================= ====================
Item                                      Bits
========================================= ====================
local ready queue, 28 descriptors          1,792
age matrix and valid bits                  406
descriptor input register                  65
staging entries, 2 x (64 + 256 + 1)        642
frame input register, one beat            131
dispatch register and skid, 2 x 320        640
end input register                         267
spawn queue, 4 x 256                       1,024
``spn_flit`` output register, one beat     128
hash table copy, 64 x 6                    384
counters and pulses                        about 60
total                                      about 5,550
========================================= ====================

Local queue and staging
~~~~~~~~~~~~~~~~~~~~~~~

A descriptor in the input register and the queue entries are candidates
together, and the input register counts as the youngest. When a staging entry
is free (as registered), the pick takes the highest priority and, within it,
the oldest. The pick sends ``frq_valid`` with the entry and ``desc_credit`` in
the next cycle. Staging entries dispatch in the order they were filled, so a
task of higher priority that arrives later overtakes only the tasks still in
the local queue.

Dispatch register and skid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch stage holds up to two tasks, the dispatch register that drives
the port and a skid entry behind it. The oldest staging entry moves into the
stage when its frame has arrived, the stage held fewer than two tasks at the
start of the cycle and the lane holds an unused reservation. ``dsp_ready``
drives only the load enables of the dispatch register and the skid entry, to
avoid offering a task again in the cycle after it was taken. This is the one
place where an input acts before it is registered, and it is timed as a
390 ps core input.

End intake and spawn queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The end input register takes one task end a cycle. In the next cycle the lane
sends ``rel_valid``. A spawn is hashed in the same cycle and enters the spawn
queue, and ``spn_req`` rises in the same cycle as ``rel_valid``. A task without a
spawn sends ``rsv_return`` instead. When ``spn_grant`` arrives, bits 127:0 of
the oldest spawn move to the ``spn_flit`` output register and the lane's
reservation count falls. Bits 255:128 follow in the next cycle, which frees
the queue entry.

``end_ready`` is a register, so it allows for an end that may arrive in the
current cycle. It is high in the next cycle when (spawns in the queue after
this cycle) + (1 if ``end_ready`` is high now) + 1 <= 4, and the lane holds a
task in its dispatch stage or at the core. A full spawn queue holds the core's
end port for a few cycles but never the network, because the egress needs no
credit to take a spawn that holds a reservation.

Lane choice
~~~~~~~~~~~

The top holds ``LOCAL_QUEUE_DEPTH`` descriptor credits per lane after reset.
A descriptor goes only to an enabled lane with a credit, and the credit comes
back with ``desc_credit`` when the task leaves the local queue for staging.
The local queue therefore never overflows, whatever the cores or the network
do.

Among those lanes the top picks the one with the fewest tasks held, which is a
separate count per lane of descriptors sent minus frames released. It covers
the local queue, staging, the dispatch stage and the tasks running at the
core. The choice is registered in the cycle before the send that uses it, and
it compares the counts after that cycle's send and releases, so a descriptor
sent in one cycle counts for the choice of the next. Among lanes with the
fewest tasks, one that holds a free spawn reservation goes before one that
holds none, so an idle lane that has returned its reservations, whose spawns
have consumed them, or whose last spawn is bound to its last reservation,
takes a task only when no idle lane holds a free one. The top reads this from
its own count of each lane's free reservations after the cycle's returns and
spawn requests (see `Spawn reservations`_). Remaining ties go to
a lane of the arm that did not take the last descriptor, and round robin
among the lanes of an arm. Tied lanes thus alternate between the two frame
buses, also when a busy lane is passed over. An idle lane holds no task, so a
new task never waits behind a busy lane while another lane is idle.

Egress
------

The top keeps a count of requested spawns per lane and grants one spawn a
cycle over all eight lanes. Within an arm the grant goes round robin, and the
arms take turns when both have spawns waiting. An arm that was granted in the
last cycle is left out, so with spawns waiting in one arm only the egress
grants every other cycle. One grant a cycle matches the one write a cycle that
the spawn-out buffer takes, so two spawns never meet on the buffer. A lane's
spawns are granted in the order they were requested.

The granted lane drives bits 127:0 on ``spn_flit`` two cycles after
``spn_grant`` reaches its pin and bits 255:128 in the next cycle. The arm's
spawn bus is a chain of stages (``csu_spawn_stage``), one beside each lane,
each kept as its own instance. A stage ORs its lane's flit, gated by a
registered select, onto the bus from the stage before. The chains run from the
arm's ends toward the join beside lane 2 (lane 6 in the east arm), where the
middle column takes the bus: lane 0 to lane 1 to lane 2, and lane 3 to lane 2.
The arm register at the join captures the two halves in consecutive cycles,
and the whole flit is then written into the spawn-out buffer. The write
consumes the spawn's reservation in the same edge that raises the spawn-out
count.

The send port sends the head of the spawn-out buffer in any cycle in which it
holds a send credit and ``tx_link`` is high. When ``tx_link`` rises its credit
count is zero.

With the network stalled, spawns collect in the spawn-out buffer, grants stop
as the buffer fills, lanes dispatch until their reservations are used and the
block receives until its queues are full. The block resumes with no outside
action when credits return. The model fills all 64 spawn-out slots in this
case and returns to full rate afterwards.

Control ring and crossing
-------------------------

The ring node is the only logic on ``ring_clk``. It registers the incoming
word, forwards it in the next cycle and takes a request whose hop count is
zero. It has one access outstanding, and sends its response in the first later
cycle with no word to forward. The word format and the node's rules are in
the interface document.

An access crosses to ``core_clk`` by a four-phase handshake of two level
signals, each through a ``csu_sync``:

#. The ring side loads the operation, address and data into its hold
   register and raises ``req``. It raises ``req`` only while its synchronized
   ``ack`` is low.
#. The core side acts on a rising synchronized ``req``. It performs the
   register access, loads the response (done or aborted, and 32 bits of data)
   into its response register and raises ``ack`` in the same edge.
#. The ring side captures the response on the edge at which its synchronized
   ``ack`` is first seen high, and lowers ``req``.
#. The core side lowers ``ack`` when it sees ``req`` low. The ring side sends
   the response word once it sees ``ack`` low.

The hold register is stable while ``req`` is high, and the response register
is stable while ``ack`` is high, so every data wire of the crossing is
qualified by its handshake signal. The response register has no reset, and
neither have the two synchronizers of the handshake, so each keeps sampling
the other side's signal while its own domain is in reset.

The registers (``LINK_CTRL``, ``LANE_ENABLE``, ``RESERVE_SIZE``,
``ERROR_FLAGS``, ``BIST_CTRL``, ``BIST_STATUS``, ``OCCUPANCY`` and the 64
``HASH_ENTRY`` words) are in the ``core_clk`` domain and are listed in the
interface document. Hash entries reach the eight lane copies as configuration
bytes (pointer, then entry). A lane-control byte with the lane enable and the
allowance goes to every lane whenever ``LANE_ENABLE`` or ``RESERVE_SIZE``
changes. Each lane's byte passes the same arm registers as its other inputs.

Resets
------

Each reset port passes a ``csu_sync`` and two more registers, and the last
register drives the synchronous reset of its domain. With the first edge that
samples the port low counted as edge 0, the domain's registers take their
reset values at edge 4 and are held in reset up to and including edge
``L + 3``, where ``L`` is the number of edges that sample the port low. The
first edge at which the logic works normally is the fourth after the port is
first sampled high. In the lanes the third register sits in the top and the
fourth in the lane, so lanes and top enter and leave reset on the same edge.
Every clock gate enable includes its domain's reset, so gated registers see
the reset edges.

A port takes no transfer while the logic behind it is in reset. The first
input that can be taken is the one sampled at the fourth edge after the reset
port is first sampled high. Where a transfer needs the block's permission
(``end_ready``, receive credits), the permission is first given by a register
loaded at that edge.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone clears the core domain. Every task, frame, credit,
reservation and queued flit is dropped, all frames become free, the registers
take their reset values (so ``rx_link`` and ``tx_link`` fall and stay low
until ``LINK_CTRL`` is written again) and ``ack`` falls. The cores share this
reset. The request synchronizer keeps sampling during reset, and the core side
loads its previous-request register from it, so a request that is high when
the reset ends shows no rising edge. It is answered with an aborted response
and no register access. The ring node is not touched.

``ring_rst_n`` alone clears the ring node. Words in its registers and the
access in flight are dropped, and ``req`` falls. The core side completes or
never starts the access and then lowers ``ack``, so a register changes once or
not at all, and no response is sent. No core register changes.

Minimum lengths
~~~~~~~~~~~~~~~

========== ===================== ===============================================
Reset      Minimum               Set by
========== ===================== ===============================================
core_rst_n 8 ``core_clk`` cycles ``ack`` must stay low for longer than one
                                 ``ring_clk`` period
ring_rst_n 4 ``ring_clk`` cycles the ring side must see ``ack`` low before it
                                 leaves reset
========== ===================== ===============================================

``core_rst_n``. The synchronous logic needs one edge in reset, so the
pipelines set no length. The handshake does. When the core domain enters
reset, ``ack`` falls. The ring side may be waiting for
``ack`` and may capture the response on the ring edge after the last one that
saw ``ack`` high. The response register may change again only at the first
normal edge, where the aborted answer to a request still high is loaded. That
edge comes ``L`` core cycles after ``ack`` fell, and ``ack`` must stay low long
enough for at least one ring edge to sample the low level cleanly, so the ring
side never merges the answer before the reset with the one after it. This
needs ``L`` x 1.111 ns > 8.0 ns, so ``L`` >= 8 (8.9 ns, 0.9 ns to spare for
the synchronizer's sampling window and the uncertainty).

``ring_rst_n``. ``req`` falls at the first edge in reset. The core side sees
it through its synchronizer and lowers ``ack`` within four ``core_clk`` cycles
(4.4 ns), which is before the next ring edge even if the core had just raised
``ack`` for a request made in the cycle before the reset. The ring's ``ack``
synchronizer samples the low level at the second edge in reset and passes it
at the third, so the ring side reads it at its first normal edge when
``L`` >= 3. The minimum is set to 4, which leaves one ring cycle to spare.

Both resets together need both lengths. At power-up both must be applied,
because each domain's synchronizers need the other domain's handshake signal
known, and ``core_rst_n`` must stay low until the ring node has taken its
reset values, at the fifth ``ring_clk`` edge counted from the first that
samples ``ring_rst_n`` low (edge 0 to edge 4). At the nominal ``ring_clk``
period that edge comes at most 40 ns after ``ring_rst_n`` is asserted. The
four-state reset check found that a core domain released at its own minimum
length reads the ring node's unknown request.

Link signals and the drain window
---------------------------------

``rx_link`` is a register, high while the core domain is out of reset and
``LINK_CTRL.rx_enable`` is set. ``tx_link`` is the same for ``tx_enable``.

When ``rx_link`` rises, the credit decision returns up to eight credits a
cycle until the admission limit is reached, so the router holds 64 credits
after eight cycles at an idle block. When it falls, the router stops sending
within two cycles and voids its credits. Flits sampled in the first four
cycles in which ``rx_link`` is low (the drain window) are taken as usual, each
against a credit, and the block then sets its count of credits outstanding to
zero. The window is two cycles longer than the router needs, so no flit in
flight is lost. A flit sampled later while ``rx_link`` is low is dropped and
sets ``ERROR_FLAGS.rx_dropped``.

Clearing the receive enable stops new spawns but not the tasks already held.
They are dispatched, run and send their spawns as usual, so the block empties
only if the cores end their tasks and ``tx_link`` stays up.

Memory BIST
-----------

One controller tests all 13 macros in parallel through the BIST inputs of the
wrappers. It runs March C+ with word data backgrounds, as in *BIST Circuit
Design for Network-on-Chip Memory* (Xu, Tao and Wu), section 3:

.. code-block:: none

   up(w0); up(r0,w1,r1); up(r1,w0,r0); down(r0,w1,r1); down(r1,w0,r0); down(r0)

That is 14 operations per word. Data 0 is the background and data 1 its
complement. A word of width ``w`` gets ``log2(w) + 1`` backgrounds, all-zero
and ``log2(w)`` alternating patterns, in which bit ``i`` of background ``j``
(1 to ``log2(w)``) is bit ``j - 1`` of ``i``. That gives 8 backgrounds for the
128-bit frame macros and 7 for the 64-bit register files. One operation is
issued every cycle, and every read is compared one cycle later against the
expected word. A miscompare sets the macro's sticky fail bit.

==================== ======= ====== =========== ===========================
Macros               Words   Width  Backgrounds Operation cycles
==================== ======= ====== =========== ===========================
frame store (4)      256     128    8           14 x 256 x 8 = 28,672
central queue (1)    128     64     7           14 x 128 x 7 = 12,544
spawn buffers (8)    64      64     7           14 x 64 x 7 = 6,272
==================== ======= ====== =========== ===========================

The run ends with the frame macros. ``BIST_STATUS.done`` is set within four
cycles after their last operation, so a run takes 28,672 to 28,676 cycles from
the accepted start, about 29,000.

A start is accepted only while ``rx_link`` is low and its drain window is
over, no frame is in use, both spawn buffers are empty, no spawn waits in a
lane or in the egress, and no spawn is on a spawn bus. Then no flit can arrive,
and no task can end into the spawn-out buffer. During the run the dispatch and
end ports stay idle and ``rx_credit`` and ``tx_valid`` stay zero. BIST leaves
the macro contents undefined. This does no harm because every buffer is empty
by the start condition.

Memories
--------

================== ======================== ===== =============== ==================
Use                Macro                    Count Size (um)       Power, full
                                                                  activity (mW)
================== ======================== ===== =============== ==================
frame store        ``fakeram_256x128``      4     16.72 x 84.00   4.0 each
central ready      ``fakeregfile_128x64``   1     8.36 x 33.60    1.2
queue
spawn-in buffer    ``fakeregfile_64x64``    4     8.36 x 28.00    1.2 each
spawn-out buffer   ``fakeregfile_64x64``    4     8.36 x 28.00    1.2 each
================== ======================== ===== =============== ==================

Both ports of every register file run on ``core_clk``. A read in the same
cycle as a write to the same address returns the old word. The shipped models
of the register files have the wrong ports, so the project uses its own models
with the pins of the kit's LEF files. The power figures are estimates used for
the IR analysis.

Floorplan
---------

The lane outline is sized from the frozen lane's routed cells, and the top's
outline from the lanes, the channels and the notch.

Lane outline
~~~~~~~~~~~~

The lane's 58% is its final standard-cell area, taps included, over its core
area, and the routed lane must land between 57% and 59%. The routed lane of
run lane-route-1 holds 3,595 um2 of cells (60.8% of a 76.842 x 76.950 um
core, checks-3). The hold budget at the lane's core ports (see Budgets) adds
delay cells on the port paths, estimated at 70 um2. So the core must hold
about 3,665 um2 at 58%:

   3,665 um2 / 0.58 = 6,319 um2

The core is 79.002 x 78.840 um (1,463 sites by 292 rows, 6,228.5 um2). With
a 0.54 um inset on each side for the vias of the edge rails, the lane is
80.082 x 79.920 um, 6,400.2 um2. The lane is rectangular and never rotated.
The routed lane of run lane-route-2 fills 58.5% of the core, about 3,640 um2
of cells against the 3,665 um2 planned.

The first outline, 77.922 x 78.030 um, was sized from the synthesized area
with an allowance of 1.15 for repair and the clock tree (lane-place-1). The
routed lane came out at 60.8% of that core, above the 59% limit, so the
outline was derived again from the routed cells as above.

Die and arms
~~~~~~~~~~~~

The notch is exactly the middle third of the north edge and half the height
deep, so the arms and the middle column have one width. An arm holds the
2.16 um edge, a lane and a channel of at most 12 um, which gives 94.242 um.
The notch walls stand on a 1.728 um grid, a common multiple of the site width
and the M3 to M7 pitches, so the arm is 93.312 um and the channel 11.070 um.
The die is three arms wide, 279.936 um.

Lanes in an arm are 89.952 um apart, the lane height plus a 10 um gap rounded
up to the M4 pitch, so every lane's pins fall on the top's M4 tracks. The
height of the edges, four lanes and three gaps, 354.096 um, is rounded up so
that half of it lies on a 2.16 um grid (rows and M4), which gives 354.240 um
and a notch floor at 177.120 um.

=================== ======================== ================================
Region              x (um)                   y (um)
=================== ======================== ================================
west arm lanes      2.160 to 82.242          lanes 0 to 3 from north to south
west channel        82.242 to 93.312         0 to 354.240
middle column       93.312 to 186.624        0 to 177.120
router notch        93.312 to 186.624        177.120 to 354.240 (outside the
                                             die)
east channel        186.624 to 197.694       0 to 354.240
east arm lanes      197.694 to 277.776       lanes 4 to 7 from north to south
=================== ======================== ================================

Lanes 0 and 4 sit at y = 272.016 to 351.936, lanes 1 and 5 at 182.064 to
261.984, lanes 2 and 6 at 92.112 to 172.032 and lanes 3 and 7 at 2.160 to
82.080. West lanes are placed R0 with their core ports on the die's west edge,
and east lanes MY with their core ports on the east edge. The bounding box is
99,165 um2, and the die area less the 16,527 um2 notch is 82,637 um2.

The outline of run j, the top of record for sign-off, was 288.144 x 346.680
um with the notch at x = 92.070 to 196.074 um (36.1% of the north edge) and
a bounding box of 99,894 um2 (top-route-7). Both stay under the 101,000 um2
ceiling for the bounding box.

The middle column holds the top logic and the macros. The frame store sits
12 um under the notch floor, where the network ports are. The two macros of
a bank face each other, MY on the left and R0 on the right, across a gap that
holds the bank's address and data logic, and bank 0 is on the west side. The
banks stand back to back at twice the macro halo (2.16 um) and 1.62 um from
the column's sides, which leaves 10.476 um for each bank's gap. The spawn-in
buffer macros stand below the store on the west side, the spawn-out buffer
macros on the east side and the central queue macro between them.

=================== ======== ====== ===================== =====================
Macro               Count    Orient x (um)                y (um)
=================== ======== ====== ===================== =====================
frame bank 0, high  1        MY     94.972 to 111.692     81.120 to 165.120
frame bank 0, low   1        R0     122.168 to 138.888    81.120 to 165.120
frame bank 1, high  1        MY     141.048 to 157.768    81.120 to 165.120
frame bank 1, low   1        R0     168.244 to 184.964    81.120 to 165.120
central ready queue 1        R0     135.788 to 144.148    43.536 to 77.136
spawn-in 0 and 2    2        MY     95.812 to 104.172     2.160 to 30.160 and
                                                          33.168 to 61.168
spawn-in 1 and 3    2        R0     112.172 to 120.532    the same
spawn-out 0 and 2   2        MY     159.404 to 167.764    the same
spawn-out 1 and 3   2        R0     175.764 to 184.124    the same
=================== ======== ====== ===================== =====================

The macros take 7,772 um2 of the column's 16,527 um2 and leave 8,755 um2.
The top's own cells were planned at about 2,900 um2 after scan and repair,
and the routed cells of run j take 5,114 um2 (top-signoff-5), in the middle
column and the channels.

Arm buses and tracks
~~~~~~~~~~~~~~~~~~~~

Each arm has one broadcast frame bus (128 bits), one shared spawn bus (128
bits) and one shared descriptor bus (64 bits). A frame or a spawn takes two
beats on its bus, and only one frame per arm, one spawn and one descriptor
start in a cycle, so the lanes of an arm share the buses and have their own
valid, entry, credit and pulse wires. Each bus has one arm register per
direction, placed where the bus enters the arm at mid-height, so every lane
sees the same latency and no top path crosses more than half an arm (about
175 um) in one cycle.

The busiest section is the channel beside lanes 1 and 5, which carries the
signals of lanes 0 and 1 (or 4 and 5).

============================================== ========
Wires in the section beside lane 1             Count
============================================== ========
frame bus with ``frd_valid`` and ``frd_entry``  132
spawn bus                                      128
descriptor bus                                 64
other per-lane wires, 2 x 41                   82
total                                          406
============================================== ========

The 41 other per-lane wires are ``desc_valid``, ``desc_credit``, ``frq_*``
(11), ``rel_*`` (10), ``rsv_*`` (2), ``spn_req``, ``spn_grant``, ``cfg_*`` (9),
the reset and the four scan wires.

=========================== ======== ======= ====== ============ ====================
Vertical tracks at lane 1   Layer    Pitch   Tracks Free after   Wires at global
                                                    straps       route (run q)
=========================== ======== ======= ====== ============ ====================
channel, 11.070 um          M3       0.036   307    307          239
channel, 11.070 um          M5       0.048   230    198          153
channel, 11.070 um          M7       0.064   173    126          79
over the lane, 80.082 um    M7       0.064   1,251  918          2
=========================== ======== ======= ====== ============ ====================

The buses were first planned at 256 bits each, 662 wires in this section. The
first global route of the top (run top-place-1) overflowed by 63,865, chiefly
in the middle column, where the frame and spawn buses leave it, and in the
channels beside lanes 1 and 5. It put no wire on M7 across the middle of a
lane and 555 wires across the channel beside lane 1 (586 beside lane 5). The
frame and spawn buses were therefore made two beats of 128 bits, which is the
plan's fallback for overflow in an arm.

The plan ran the frame bus on M7 over the lanes, on 132 of the 918 free M7
tracks over a lane (14%), and kept the spawn bus, the descriptor bus and the
other per-lane wires in the channel, 274 wires on 631 tracks (43%). Every
top-facing pin, ``frd_*`` among them, is on the lane's inner edge on M4 (see
`Pins`_), so the router keeps the buses in the channel. In run q's global
route 471 wires run in the channel beside lane 1, on 631 free tracks (75%),
and 2 cross the lane on M7. Between two adjacent stages of the spawn chain
only the 128 bus wires run. Over the lanes the top's M7 straps must leave at
least 60% of M7 free, and they leave 73%. M7 keeps 1 um off each lane's west
and east edges, so that no top wire drops a via onto the end of a lane's M6
supply strap.

Pins
~~~~

================================ ================================================ =====
Pins                             Side                                             Layer
================================ ================================================ =====
``rx_*``                         west half of the notch floor                     M5
``tx_*``                         east half of the notch floor                     M5
``ring_*``, ``ring_clk``,        north edge of the west arm                       M7
``ring_rst_n``
``scan_*[7:0]``, ``scan_*[19]``  north edge of the west arm, east of the ring     M7
                                 pins
``scan_*[18:8]``, ``scan_en``,   north edge of the east arm                       M7
``scan_mode``
``core_clk``, ``core_rst_n``     middle of the south edge                         M5
``core<k>_*``                    west edge (k = 0 to 3) or east edge (k = 4 to    M4
                                 7) beside lane k, in lane order and a fixed bit
                                 order
================================ ================================================ =====

Chains 0 to 7 run through lanes 0 to 3 and chain 19 through the ring node, so
their scan ports sit on the west arm. With every scan port on the east arm, the
chains of lanes 0 to 3 crossed the die and missed the 500 ps port budget by
129 ps after the clock tree (top-cts-1), and the ring_clk tree reached across
the notch to the last flop of chain 19.

A lane has 590 core pins on its outer edge and 366 top-facing pins on its
inner edge, all on M4 tracks, the core pins at about 0.13 um pitch and the
top-facing pins at 0.19 to 0.23 um. From south to north the inner edge holds
the scan and reset pins, ``spn_*``, ``desc_*``, ``core_clk`` at mid-height,
``frd_*``, ``frq_*``, ``rel_*``, ``rsv_*`` and ``cfg_*``. The top's
``core<k>_*`` pins lie opposite the lane's pins, so each connects by a short
stub.

Layers
~~~~~~

Lanes route signals and supply on M1 to M6. The top routes signals on M2 to
M7 and its clock nets on M4 to M7. M8 and M9 carry supply only.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the south edge. A BUFx16f 2 um inside
the core is the only load of the port, and it drives two trees, the lane
trunk and the tree of the top's own registers.

The lane trunk is an H of BUFx16f buffers, built so that every lane's clock
pin sees the same cells and nearly the same wire. A centre buffer stands
midway between the channels at the lanes' mean pin height. It drives one
buffer in each channel, 7 um off the lanes' inner edges, and each of these
drives one buffer at the middle of each pair of lanes (lanes 0 and 1, lanes
2 and 3, and their mirror images in the east arm). A BUFx12 0.5 um beside
each lane's clock pin ends the trunk, so that a detour of the router stays
behind a buffer and away from the lane pin. Every segment longer than 20 um
gets evenly spaced BUFx16f repeaters. With 40 um segments the global router
sent the branch to lanes 6 and 7 round detours of up to 260 um through the
strip beside the frame banks, whose vertical layers run near capacity, and
lane 6's clock came 117 ps late (run t); with 20 um segments the longest
detour was 25 um, for about 120 ps more insertion delay (top-route-9).

The tree builder makes the tree of the top's registers and clock gates with
BUFx4 to BUFx12 buffers at most 40 um apart. Before it runs, the lanes' and
the macros' clock pins are taken off the net, and its tree is then reworked
in four steps.

#. Edges. A clock buffer whose loads see more than 40 ps at SS on placement
   parasitics takes the next size up (BUFx2 to BUFx24), and loads still slow
   behind the largest size get a BUFx12 of their own at their centre.
   Sign-off allows 60 ps at TT.
#. Balance. Each group of registers behind one clock gate, or behind one
   leaf buffer, is brought to the registers' mean arrival at SS. An early
   group gets BUFx4 delay stages at its pin, and a late one moves up past the
   buffer ahead of it. A move is measured with its wire and taken back unless
   its registers come nearer the mean without a slower edge. Groups that hold
   port registers are held within 12 ps of the mean and the others within
   25 ps.
#. Memories. Each macro gets a BUFx8 beside its clock pins, fed from the tree
   net (within 100 um, with at most 24 pins) whose arrival brings the macro
   80 ps at SS ahead of the registers' mean. That is about 50 ps at FF,
   which covers the macros' 50 ps hold time and costs the write paths 80 ps
   of the period. A clock net with sinks at the north ends of both arms gets
   a BUFx12 at the foot of the far channel, because the router overflows the
   notch rather than go round it. The edges and the balance are run again
   after these buffers.
#. Lanes. A lane's registers arrive at its clock pin's arrival plus the
   lane's own insertion delay, which the lane's views give per corner
   (228.3, 169.3 and 135.8 ps at SS, TT and FF for lane c, lane-route-2).
   BUFx16f delay stages go ahead of the lane trunk when the lanes lead the
   registers' mean, or ahead of the registers' tree when they lag, until the
   mean of the SS and FF errors is within half a stage. The mean of the two
   is taken because the lane's own tree scales with the corner more than the
   top's wires do, so no one alignment suits both.

The global route stage balances the clocks once more on the router's
parasitics, ahead of its repairs. A lane whose port hold window calls for a
later clock gets BUFx4 stages at its pin, and the port registers are brought
within 22.5 ps of the registers' mean.

``ring_clk`` has its own tree from the tree builder. Its pin, the ring ports
and the ports of chain 19 are on the north edge of the west arm, so that this
tree need not cross the notch.

Run q (top-route-7) took run p's placement through this tree and a global
route without the stage's repairs or its balance.

============================================== ============== =============== ======
Figure                                         After the tree At global route Budget
============================================== ============== =============== ======
lane clock pin spread, SS / FF                 3.1 / 2.7 ps   12.4 / 10.0 ps  15 ps
port registers more than 22.5 ps from the mean 7              19              0
register clock pins over 60 ps at TT           1              7               0
lanes' registers from the registers' mean, SS  -17.6 ps       -68.1 ps        30 ps
============================================== ============== =============== ======

The lane pins stay within their budget. After the global route the lanes'
registers lead the top's mean by 68 ps against the 30 ps skew budget at the
lane ports (see `Clock skew at the lane ports`_), and no run has yet taken
this tree through the global route stage's balance.

Power
-----

Supply comes only from bumps. VDD and VSS bumps alternate in a checkerboard on
a 50 um pitch, each feeding the M9 straps under a 16 um pad. The grid is
centred on the die (x = 14.968 to 264.968, y = 27.120 to 327.120), which gives
42 sites, of which the 8 over the notch are left out. That leaves 34 bumps,
17 per rail, and bumps of one rail are 71 um apart on the diagonal.

===== ========== ========================================================
Level Layer      Straps
===== ========== ========================================================
lane  M1, M2     rails on the rows, 0.018 um
lane  M5         vertical, 0.12 um, a VDD and VSS pair every 5.4 um
lane  M6         horizontal, 0.288 um, a pair every 5.4 um, which are the
                 lane's supply pins
top   M1, M2     rails on the rows, 0.018 um
top   M5         vertical, 0.12 um, a pair every 5.4 um, outside the
                 lanes and macros
top   M5, macros vertical, 0.408 um, a pair every 2.4 um (1.2 um over the
                 spawn buffers), on the macros' M4 rails
top   M6         horizontal, 0.544 um, a pair every 8.64 um, outside the
                 lanes
top   M7         vertical, 0.544 um, a pair every 4.8 um over the whole
                 die, lanes included
top   M8, M9     horizontal (M8) and vertical (M9), 2.0 um, a pair every
                 6.0 um, two thirds of each layer
===== ========== ========================================================

The straps of one net are a pitch apart, and VDD and VSS alternate within the
pitch. The top's M7 straps reach the lanes' M6 supply pins through V6. These
feed points and the bumps are the only sources given to the IR analysis. The
V6 and V8 cut arrays of the top are drawn at 0.078 um and 0.114 um pitch,
since the default arrays break the deck's V6 and V8 spacing rules, and the
vias from the macros' M4 rails to M5 have at most two cuts, since a wider
array draws its M4 too tall for the M4 width rule (M4.W.3). The spawn buffers
take their M5 straps at half the pitch of the other macros. The worst drop
is at these macros, where most of what the mesh leaves lies in their M4
rails and those vias, and in the project's IR model on run j's tree stage
the closer straps took it from 1.37% to 1.26% on VDD and from 1.29% to
1.17% on VSS (top-route-6). No routed top has this grid yet.

The top's M5 straps outside the macros stood at 2.7 um from run h to run s.
Each strap takes the rails up through a via stack at every row, and at that
pitch the stacks held one M3 column in every 1.35 um, where the detailed
router's shorts and end-of-line items to VDD and VSS gathered. At 5.4 um,
as in the lane, run s's tree stage left no global route overflow (20 at 2.7
um) and 42,929 violations after the first detailed route iteration (59,839),
at the price of drop: the project's IR model at 1.25 times the peak read
2.085% VDD and 2.213% VSS on the top against 1.707% and 1.614% (top-route-9),
within the top's 2.25%, now worst at the spawn memories' clock buffers and
in the frame bank 0 gap.

Peak power is estimated at 150 mW at the typical corner (1.82 W/mm2 over the
die less the notch), with the macros at 26.8 mW at full activity. Spread by
routed cell count, a lane takes about 12.5 mW (14 mW with the planned
counts). The static IR drop limit is 3% per rail at 1.25 times peak power. Drop
is linear in current, so this is 2.4% at peak power. Lane and top drops add,
so the limit is shared as 0.6% inside the lane and 1.8% from the bumps to the
lane pins, which is 4.2 mV and 12.6 mV at 0.70 V. At 1.25 times peak power
they become 0.75% and 2.25%.

Budgets
-------

Lane boundary
~~~~~~~~~~~~~

A path between a lane flip-flop and a top flip-flop takes at most 300 ps
inside the lane and 600 ps in the top, each counting its own flip-flop's
setup or clock-to-output. The remaining 211 ps of the 1,111 ps period covers
the rest.

=========================================== ========
Item                                         ps
=========================================== ========
uncertainty                                  30
5% derate on a 900 ps data path              45
5% derate, early and late, on about 200 ps   20
of clock path not shared by lane and top
clock skew between lane and top flip-flops   60
margin                                       56
total                                        211
=========================================== ========

The lane's constraints set the external delay of every top-facing port to
0.781 ns (1.111 - 0.300 - 0.030), so that a lane path fits in 300 ps with the
uncertainty.

Clock skew at the lane ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold across a lane port depends on the clock arrivals on both sides, so the
skew is budgeted and the lane holds its side of the core ports for it. The
lanes' registers and the top's registers share one mean arrival, and the
eight lane clock pins arrive within 15 ps of each other. Within the budget
the clock tree must keep the following.

=============================================== ========
Item                                            ps
=============================================== ========
a lane's clock pin from the pins' mean           7.5
top's port registers from the registers' mean    22.5
skew budget at a lane port                       30
=============================================== ========

The core ports connect to the top's own core ports by bare stubs that take
no buffer, so the lane holds its side of them. Every lane core input
(``core_dsp_ready`` and ``core_end_*``) has a minimum external delay of
-30 ps and every lane core output (``core_dsp_*`` and ``core_end_ready``) a
minimum external delay of -30 ps, both from the lane's registers' mean. The
lane's hold repair therefore keeps a core input's data 30 ps past its
registers' edge and a core output's data 30 ps past the edge at the pin, and
the lane's timing views carry this in their hold times and minimum delays.

The top-facing ports keep a minimum external delay of 0, and the top's hold
repair covers their nets with the lane views' hold times. The budget there
would cost more setup than the 300 ps inside the lane leaves. The staging
registers, which the lane's tree clocks about 34 ps after its mean at FF,
would need about 64 ps of delay at FF from ``frd_data``, about 160 ps at SS,
where those paths have 108 ps.

Sign-off's limit for the port registers (55.6 ps from the mean) is wider than
the budget, and the difference is the top's hold margin.

Ports
~~~~~

=================== ============== ========== ===============================
Ports               External delay Clock      Left inside, after uncertainty
=================== ============== ========== ===============================
``core<k>_*``       0.390 ns       core_clk   0.691 ns
``rx_*``, ``tx_*``  0.500 ns       core_clk   0.581 ns
``ring_*``          4.0 ns         ring_clk   3.97 ns
=================== ============== ========== ===============================

Delays are measured from the mean clock arrival. The core ports go straight to
the lanes' core ports, so the lane sees the same 390 ps budget. The drivers
are ``BUFx2_ASAP7_75t_L`` and the loads 3 fF (5 fF on the ring ports).

Level limits
~~~~~~~~~~~~

=========================== =================== ============================
Item                        Lane                Top
=========================== =================== ============================
cells (twice the estimate)  50,000              30,000
SLVT share of cells         at most 28%         at most 28%
static IR drop per rail     0.6%                1.8%
at peak power
signal layers               M1 to M6            M1 to M7
supply layers               M1 to M6            up to M9
utilization                 58%, rectangular    channels at most 12 um wide
=========================== =================== ============================

Reference model
---------------

``model/csu_model.py`` is a cycle-level model of the top pipeline in Python
(standard library only). It contains the receive port with the 4-bit credit
count, the spawn-in buffer, the allocator with both limits and both banks,
the bank and arm rules, the two-beat frame and spawn buses, the central queue,
lane choice, the lanes (local queue, staging, dispatch stage, end intake and
spawn queue), reservations with the allowance and its returns, the egress, the
spawn-out buffer and the send port, and a router and eight cores around them.
Every latency in the tables above is modelled by the register it names, and
both bypasses of an empty buffer are modelled. It checks the invariants in
every cycle and stops on the first failure. It leaves out the control ring,
BIST, resets and flit data other than the hash.

The model takes the local queue depth from its option ``--queue-depth`` (16 to
28, default 28) and does not read ``rtl/csu_pkg.sv``. The figures below are at
depth 28, with an admission limit of 352 for eight lanes.

The workload is uniform traffic. The router offers a flit in every cycle in
which it holds a credit and takes back one sent flit a cycle, returning its
credit after two cycles (16 slots). Every core keeps ``dsp_ready`` high, runs
each task for a uniformly random 4 to 40 cycles (options ``--run-min`` and
``--run-max``), ends at most one task a cycle and ends every task with a
spawn. Throughput is measured over 20,000 cycles after 2,000 cycles of
warm-up.

The figures below were made from the project's root by:

.. code-block:: none

   python3 model/csu_model.py --seed 1 --queue-depth 28

It takes about 10 seconds and prints:

================================= ========== =====================================
Figure                            Value      Case
================================= ========== =====================================
``accept_permille``               1000       uniform traffic (target 900)
``dispatch_permille``             997        uniform traffic (target 900)
``send_permille``                 998        uniform traffic, whole run
``idle_latency_cycles``           14         one lane busy, others idle, 40
                                             spawns (limit 14)
``idle_latency_min_cycles``       14         the same, shortest
``release_to_credit_cycles``      6          every queue full, 22 patterns of
                                             task ends (limit 6)
``credits_in_one_cycle``          8          eight ends in one cycle
``reserve8_dispatch_permille``    204        ``RESERVE_SIZE`` lowered to 8 under
                                             traffic (4 refused)
``reserve64_dispatch_permille``   999        raised back to 64
``four_lanes_dispatch_permille``  500        lanes 0 to 3 disabled under traffic
``relink_accept_permille``        1000       receive enable cleared and set again
``stall_spawn_out_slots``         64         ``tx_credit`` withheld for 3,000
                                             cycles
``unstall_dispatch_permille``     998        after the stall
================================= ========== =====================================

It also prints the BIST operation counts of the table above, and ends with
``MODEL PASS`` when every figure meets its limit and no invariant failed. In
the link case no flit was dropped, the credits were void after the window,
and the BIST start condition stayed false until the block had emptied.

The block takes a flit in almost every cycle under this workload. Each arm
takes one frame delivery every two cycles, so the two arms together deliver
at most one frame a cycle, which is exactly the router's rate. This rate is
nearly reached because the reads alternate between the arms and the write
steering keeps the bank of the next read free. With lanes 0 to 3 disabled,
one arm carries every frame and every spawn, so dispatch is at most 500 per
1,000 cycles.

The cores' task length can limit throughput as well. A lane has at most 8
tasks between its dispatch register and the egress grant of their spawns, so
at 0.9 tasks a cycle a reservation must be free again within about 64 / 0.9 =
71 cycles. With mean runs of 50 cycles and more, the model shows a
reservation bound to a task for about 13 to 14 cycles more than the task's
run, with two to three reservations on their way at any time. With runs of 1
to 100 cycles (mean 50.5) the model gives 877, and with 30 to 90 cycles (mean
60) 792.

Testbench runs
--------------

The self-checking testbench drives and checks the ports only, from the
interface document and the figures above. Every run checks each task that a
core takes against the flit it came from, including the descriptor's check
bits. The runs workload, order_stall, reserve_size, lane_control, reset_ring
and random end with a frame order check. In the empty block 160 spawns
arrive while the cores hold the tasks they take, so no frame is freed until
all have their frames, and every task is then dispatched. Each bank must have
handed out its lowest free frames, apart from the two already held in its
pick registers, so a frame that a release failed to free shows up there. The
runs are:

================ ================================================================
Run              Checks
================ ================================================================
workload         The model's workload with per-task conservation. It prints
                 ``FIGURE accept_permille`` and ``FIGURE dispatch_permille`` (at
                 least 900) and gives the activity for power. Then every core
                 ends spawns to all 64 hash entries, once after lane-control
                 bytes and once after the table is rewritten from entry 63 down.
idle_latency     Lanes held busy and the others idle. ``dsp_valid`` is high at
                 ``e + 14`` at the latest and never on a busy lane. Then lanes
                 that read ahead while bursts of one to four spawns reach idle
                 lanes, swept over 12 phases of the busy lanes' reads (288
                 bursts). Bursts come in consecutive cycles with lane 1, lane 6
                 or both busy, and with gaps of 1 to 6 cycles with lanes 0 and
                 3, 1 and 6 or 2 and 7 busy. Bursts of three follow, whose
                 third spawn comes 6 cycles after the first, with the second
                 swept between them (60 bursts, lanes 2 and 7 busy). Every
                 spawn takes at most 14 cycles. Then every lane but one is
                 busy (lane 3, then lane 6), and bursts at 0 and 1, 0 and 2,
                 or 0, 1 and 2 cycles all go to the idle lane, swept over the
                 same 12 phases (72 bursts). Only the first spawn of such a
                 burst is held to 14 cycles, because the others reach a lane
                 that already holds a task. Next, 16 single tasks reach an
                 idle block, each ended before the next arrives, and they
                 must alternate between the arms and go round robin within
                 each arm. Last, 16 flits arrive in consecutive cycles while
                 every core holds ``dsp_ready`` low. Each descriptor must go
                 to a lane with the fewest tasks held, with ties broken as for
                 the single tasks, so every lane takes two. Bursts of four and
                 of two spawns into the idle lanes of one arm are measured and
                 printed (``one_arm_burst_cycles``, ``one_arm_pair_cycles``),
                 not checked.
credit_return    Every queue full. Release to ``rx_credit`` within 6 cycles, and
                 eight releases in one cycle return 8 together.
order_stall      Priority and age order at each dispatch port, and ``tx_credit``
                 held low under traffic, then released, with no deadlock. Two
                 lanes of different arms end a task each in one cycle after
                 one of them had the last egress grant, and the other arm's
                 spawn must leave first, for four pairs of lanes. Spawns into
                 the idle block with 57, 62, 63 and 64 spawns waiting for the
                 stalled network are measured and printed
                 (``stalled_network_cycles`` for 62), not checked. Then an
                 idle lane (1, 4, 4 and 3) is disabled so that it returns its
                 reservations, 13, 14, 15 and 14 spawns are left waiting for
                 the stalled network, the lane is enabled again, and eight
                 single tasks must each be offered within 14 cycles. An idle
                 lane enabled again beside seven lanes holding a task each,
                 with the block's room left, and a task 0 to 117 cycles after
                 the write began: a task that goes to that lane is offered
                 within 14 cycles. Lane 2 (lanes 2 and 4 to 7 enabled) and
                 lane 4 (lanes 0 to 4) end their last task with a spawn
                 while the other enabled lanes are idle with seven
                 reservations each and none can be granted; a pair of tasks
                 in consecutive cycles, and a single task, 0 to 8 cycles
                 after the end: the single task and the pair's first must be
                 offered within 14 cycles, and the pair's second within 14,
                 or 15 where both went to one arm. Last, lane 1 beside seven busy
                 lanes holding 56 reservations with 8 spawns waiting, where
                 a task waits until the busy tasks end: measured and printed
                 (``starved_lane_cycles``), not checked.
reserve_size     Writes of 4, 8 and 64 under traffic, with refusal, progress and
                 the invariants.
lane_control     Lane enables under traffic, and the receive enable cleared in
                 traffic with flits in the drain window.
reset_core       ``core_rst_n`` alone at 8 cycles in mid-traffic and in each
                 cycle of a ring access, and an access in the first cycle after.
                 Then cores whose registers take the shared reset at a clock
                 edge each end a held task at the first edge that samples
                 ``core_rst_n`` low, where the lanes still take the ends; after
                 the reset ``OCCUPANCY`` must give no frame in use, and the
                 block fills with no credit above the admission limit.
reset_ring       ``ring_rst_n`` alone at 4 cycles in each cycle of a ring access,
                 and a word in the first cycle after.
reset_both       Both resets together at their minimum lengths from a random
                 state.
bist             A start refused during traffic and accepted after draining,
                 then done with no fail bit on all 13 macros.
random           Random phases of traffic, register writes, link changes and
                 resets, with a quiet check every six phases (seeds 1 and 2).
================ ================================================================
