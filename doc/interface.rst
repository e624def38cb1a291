Blesbok-CSU interface
=====================

This document gives everything that is seen at the ports of ``csu_top`` and of
the lane partition ``csu_lane``: the signals, the word layouts, the handshakes,
the configuration registers and the outcome wherever two requests can meet on
one address or resource. A testbench that drives and checks only the ports
can be written from it. The block's structure, sizes and timing budgets are in
the specification.

Conventions
-----------

All signals are active high unless the name ends in ``_n``. A cycle is one
period of the clock that the port belongs to. "Sampled at edge e" means the
value present just before rising edge e. Every output is driven from a
register, and every input is sampled into a register before any decision is
made on it, with one exception: ``core<k>_dsp_ready`` drives only the load
enables of the dispatch register and its skid entry, because a registered
ready would either duplicate tasks or halve the dispatch rate.

``LOCAL_QUEUE_DEPTH`` is the depth of a lane's local ready queue (16 to 28,
set from the cell count at the first synthesis, 28 at present). Figures below
that depend on it are given for 28.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ====== ===== =========== ==================================================
Port            Dir    Width Clock       Function
=============== ====== ===== =========== ==================================================
``core_clk``    in     1     --          900 MHz clock of everything but the ring node
``core_rst_n``  in     1     core_clk    synchronous reset of the core domain, active low
``ring_clk``    in     1     --          125 MHz clock of the ring node
``ring_rst_n``  in     1     ring_clk    synchronous reset of the ring node, active low
``scan_en``     in     1     --          scan shift enable
``scan_mode``   in     1     --          held high in the shift and capture modes
``scan_in``     in     20    --          scan chain inputs
``scan_out``    out    20    --          scan chain outputs
=============== ====== ===== =========== ==================================================

Chains 0 to 15 are the lanes' chains (chain ``2k + j`` is chain ``j`` of lane
``k``), chains 16 to 18 are the top's ``core_clk`` chains and chain 19 is the
top's ``ring_clk`` chain. Under ``scan_mode`` the SRAM macros are held idle.

Network receive port
~~~~~~~~~~~~~~~~~~~~

=============== ====== ===== ========================================================
Port            Dir    Width Function
=============== ====== ===== ========================================================
``rx_valid``    in     1     a flit is on ``rx_flit`` in this cycle
``rx_flit``     in     256   the spawn flit
``rx_credit``   out    4     number of credits returned in this cycle, 0 to 8
``rx_link``     out    1     the receive side is out of reset and enabled
=============== ====== ===== ========================================================

Network send port
~~~~~~~~~~~~~~~~~

=============== ====== ===== ========================================================
Port            Dir    Width Function
=============== ====== ===== ========================================================
``tx_valid``    out    1     a flit is on ``tx_flit`` in this cycle
``tx_flit``     out    256   the outgoing spawn flit, home id filled in
``tx_credit``   in     1     the router returns one credit in this cycle
``tx_link``     out    1     the send side is out of reset and enabled
=============== ====== ===== ========================================================

Both network ports are on ``core_clk``.

Core ports
~~~~~~~~~~

Each core ``k`` (0 to 7) has its own copy, named ``core<k>_...`` (for example
``core5_dsp_valid``). All are on ``core_clk``.

===================== ====== ===== ===================================================
Port                  Dir    Width Function
===================== ====== ===== ===================================================
``core<k>_dsp_valid`` out    1     a task is offered on ``core<k>_dsp_data``
``core<k>_dsp_ready`` in     1     the core takes the task in this cycle
``core<k>_dsp_data``  out    320   descriptor and frame of the task
``core<k>_end_valid`` in     1     the core ends a task in this cycle
``core<k>_end_ready`` out    1     the block accepts a task end in this cycle
``core<k>_end_frame`` in     9     frame index of the task that ends
``core<k>_end_spawn`` in     1     the task ends with an outgoing spawn
``core<k>_end_flit``  in     256   the outgoing spawn, home id ignored
===================== ====== ===== ===================================================

Control ring
~~~~~~~~~~~~

================== ====== ===== =====================================================
Port               Dir    Width Function
================== ====== ===== =====================================================
``ring_in_valid``  in     1     a ring word is on ``ring_in_data``
``ring_in_data``   in     48    the ring word from the previous node
``ring_out_valid`` out    1     a ring word is on ``ring_out_data``
``ring_out_data``  out    48    the ring word to the next node
================== ====== ===== =====================================================

The ring ports are on ``ring_clk``.

Word layouts
------------

Spawn flit
~~~~~~~~~~

The same layout is used on ``rx_flit``, ``tx_flit``, ``core<k>_end_flit``, in
the frame store and in the frame part of the dispatch word.

========= =============================================================
Bits      Field
========= =============================================================
47:0      continuation PC
53:48     home cluster id
56:54     priority, 7 is the highest
63:57     reserved, carried unchanged
127:64    argument 0; bits 111:64 are the 48-bit target address
191:128   argument 1
255:192   argument 2
========= =============================================================

Task descriptor
~~~~~~~~~~~~~~~

========= =============================================================
Bits      Field
========= =============================================================
47:0      continuation PC, from the flit
50:48     priority, from the flit
59:51     frame index
63:60     check bits
========= =============================================================

Bit 60 + i is the even parity of bits 15i + 14 to 15i (i = 0 to 3), so
the four check bits together cover bits 59:0.

Dispatch word
~~~~~~~~~~~~~

``core<k>_dsp_data[255:0]`` is the frame, which is the flit exactly as it was
received. ``core<k>_dsp_data[319:256]`` is the task descriptor.

Home cluster hash
~~~~~~~~~~~~~~~~~

For an outgoing spawn the block replaces bits 53:48 of the flit by
``hash_table[index]``, where ``a`` is the target address (flit bits 111:64)
and

.. code-block:: none

   index = a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ a[35:30] ^ a[41:36] ^ a[47:42]

Every other bit of the flit is sent as the core gave it. The table is the one
in force when the block accepts the task end.

Network protocol
----------------

Receive
~~~~~~~

The router sends a flit only while it holds a credit, and each flit uses one.
``rx_credit`` gives the number of credits returned in the cycle, so up to
eight come back at once. The block returns a credit only for a spawn-in slot
that is free and not yet promised, and only while the admission limit allows
it:

* credits outstanding + occupied spawn-in slots <= 64,
* credits outstanding + occupied spawn-in slots + frames in use <=
  128 + ``LOCAL_QUEUE_DEPTH`` x (number of enabled lanes), which is 352 with
  every lane enabled at a depth of 28.

A frame is in use from the cycle in which its flit leaves the spawn-in buffer
until the task's end is accepted at the core port. When the second limit is
what holds credits back (for example with every queue full and the router
waiting for credits), a released frame returns a credit within 6 cycles: if a
task end is sampled at edge e, the credit is counted on ``rx_credit`` at edge
e + 6 at the latest. Eight task ends in one cycle return eight credits
together.

``rx_link`` is high while the core domain is out of reset and the receive
enable (``LINK_CTRL.rx_enable``) is set. ``rx_credit`` is zero while
``rx_link`` is low, and the router then holds no credits and sends nothing.
When it rises, the block returns credits up to its limit, at most eight a
cycle. When it falls, the router stops sending within two cycles and voids the
credits that it still holds, and the block voids its count of them. Flits that
arrive in the first four cycles in which ``rx_link`` is low (the drain window)
are accepted as usual. A flit that arrives while ``rx_link`` is low after the
window is dropped and sets ``ERROR_FLAGS.rx_dropped``. Once low, ``rx_link``
stays low for at least five cycles, so the credit count is void before the
link comes back. While a BIST run is active no credit is returned, even with
the receive enable set.

Send
~~~~

The block sends a flit (``tx_valid`` high for one cycle) only while it holds
a send credit. ``tx_link`` is high while the core domain is out of reset and
``LINK_CTRL.tx_enable`` is set. When ``tx_link`` rises the block's send credit
count is zero, and the router then returns one credit for each free slot that
it has, at most one a cycle. The router may have at most 127 slots. While
``tx_link`` is low the block sends nothing and the router returns nothing.

Core protocol
-------------

Dispatch is a valid/ready handshake: a task moves when ``dsp_valid`` and
``dsp_ready`` are both high at an edge. ``dsp_valid`` stays high until the
task is taken, and ``dsp_data`` stays unchanged while ``dsp_valid`` is high
and ``dsp_ready`` is low. The core must end every task it has taken exactly
once, on its own end port, naming the task's frame index. A task end moves
when ``end_valid`` and ``end_ready`` are both high; with ``end_spawn`` high it
carries an outgoing spawn in ``end_flit``.

Order. A lane offers the tasks that it holds in order of priority, highest
first, and of arrival within one priority. The lane commits to a task up to
four places ahead of the port (two prefetch staging entries, the dispatch
register and its skid buffer), so a task of higher priority that arrives later
overtakes only the tasks that are not yet committed. Between lanes the order
is free.

Lane choice. Each descriptor goes to an enabled lane that has room in its
local queue. Among those, it goes to the lane with the fewest tasks held (in
its local queue, staging, dispatch stage or running at the core), then to a
lane that holds a free spawn reservation before one that holds none, and ties
go round robin. A reservation is bound to its spawn from the task's end with
a spawn until the spawn is written into the spawn-out buffer, and is free
otherwise. A descriptor sent in one cycle already counts for the choice of
the next. A task that arrives with a free frame and an idle enabled lane (one
that holds no task) is offered on the dispatch port of an idle lane within 14
cycles (if ``rx_valid`` is sampled at edge e, ``core<k>_dsp_valid`` is high
at edge e + 14 at the latest), except when tasks arrive in consecutive
cycles for the idle lanes of one arm, and while no idle enabled lane holds a
free spawn reservation and none can be granted. The two misses are:

* Tasks in consecutive cycles for the idle lanes of one arm. An arm's frame
  bus carries one frame every two cycles, so the later tasks of such a burst
  wait for it. With ``RESERVE_SIZE`` at 64, every lane enabled, the lanes of
  one arm holding queued tasks and reading frames and those of the other arm
  holding none, bursts of four tasks in consecutive cycles were offered
  within 19 cycles (14, 19, 18 and 17 cycles at worst for the first to the
  fourth task) and bursts of two within 15 (bench-6). The same holds where
  the other arm's only idle lane holds no free reservation: with lanes 2 and
  4 to 7 enabled and idle, lane 2's last task just ended with a spawn and
  none can be granted, two tasks in consecutive cycles both went to lanes 4
  to 7 and were offered after 14 and 15 cycles, and a single task after 14
  (bench-6).
* No idle lane holds a free reservation. A lane holds none after it has
  returned its reservations while disabled and empty, after its spawns have
  consumed them, or while its spawns are bound to them, and it gets one only
  while reservations granted is below ``RESERVE_SIZE`` and reservations
  granted plus occupied spawn-out slots is below 64 (see ``RESERVE_SIZE``).
  When every idle enabled lane holds none, and reservations granted is at
  ``RESERVE_SIZE`` or that sum is 64, the reservations are held by busy
  lanes or bound to spawns, or the slots by spawns waiting for the network.
  A task sent to an idle lane is then offered only after a task ends
  without a spawn or a lane returns an unused reservation, after a spawn is
  written into the spawn-out buffer where the ``RESERVE_SIZE`` limit holds,
  or after the network takes a spawn where the 64 limit holds. With ``RESERVE_SIZE`` at 64, seven lanes each
  running a task and holding 56 reservations between them, 8 spawns waiting
  for a stalled network and the eighth lane enabled again without
  reservations, a task was offered 211 cycles after it arrived, 11 cycles
  after the running tasks were let end (bench-6). The testbench does not
  measure the case at the ``RESERVE_SIZE`` limit. With all 64 slots occupied
  no reservation exists, and the spawn reservation holds every task back by
  design. No task is lost.

Running allowance. A task is offered only against a spawn reservation, so a
lane has at most ``RESERVE_SIZE`` / 8 (rounded down) reservations, counting
those held by tasks between its dispatch register and either the egress grant
of their spawn or an end without a spawn. A running task can always end and place
its spawn, whatever the network does.

A core reset (``core_rst_n``) resets the cores too, since they share it. The
tasks held in the block and at the cores are lost.

Ring protocol
-------------

Ring word
~~~~~~~~~

========= ============================================================
Bits      Field
========= ============================================================
47:46     operation: 0 read request, 1 write request, 2 response done,
          3 response aborted
45:40     hop count
39:32     register address
31:0      write data, or the register value in a response
========= ============================================================

Every node forwards each word in the next ``ring_clk`` cycle: a word sampled
at edge e leaves on ``ring_out_data`` from edge e + 1. A request whose
hop count is not zero is forwarded with the count less one. A request whose
hop count is zero is taken by the node, and its slot leaves empty. The node
sends its response in the first later cycle with no word to forward; the
response has hop count zero and the request's address. A response from
another node is forwarded unchanged. A node sends its response only after
the core side has dropped its acknowledge, so it can take the next request at
once.

A node has at most one access outstanding. The node is busy from taking a
request until the edge at which its response leaves, and a request sampled
at that edge is taken. A request for a node that is still busy leaves in its
own slot as an aborted response. An access to an unassigned address is
aborted without effect. An aborted response carries data zero.

A write response carries the register's value after the write, and a read
response its value. A write to ``BIST_CTRL`` or ``RESERVE_SIZE`` that is
refused still completes with a done response; the refusal is seen in
``ERROR_FLAGS`` and in the returned value (for ``BIST_CTRL`` bit 0 of a write
response is 1 for an accepted start and 0 for a refused one). Legality of a
``RESERVE_SIZE`` write is judged on the whole 32-bit value. A write to a
read-only register gets a done response with the register's value and has no
effect. A start while a run is active is refused.

A write takes effect in the core domain, the lanes' copies included, after
the node takes the request and before its response leaves the node.

Registers
---------

The registers are in the ``core_clk`` domain and reach the ring node through
a four-phase handshake.

======= ================ ====== ======== =======================================================
Address Name             Access Reset    Fields
======= ================ ====== ======== =======================================================
0x00    ``LINK_CTRL``    RW     0x0      [0] rx_enable, [1] tx_enable
0x01    ``LANE_ENABLE``  RW     0xFF     [7:0] one bit a lane
0x02    ``RESERVE_SIZE`` RW     64       [6:0] spawn-out slots that may be reserved, 8 to 64
0x03    ``ERROR_FLAGS``  RW1C   0x0      [0] reserve_refused, [1] bist_refused, [2] rx_dropped
0x04    ``BIST_CTRL``    W      --       [0] start; reads as zero
0x05    ``BIST_STATUS``  R      0x0      [0] busy, [1] done, [14:2] fail, one bit a macro
0x06    ``OCCUPANCY``    R      0x0      [9:0] frames in use, [22:16] reservations granted
0x40+i  ``HASH_ENTRY``   RW     i        [5:0] home cluster for hash index i (i = 0 to 63)
======= ================ ====== ======== =======================================================

Bits outside the listed fields read as zero and ignore writes, except that
they count in the legality of a ``RESERVE_SIZE`` write.

``RESERVE_SIZE``. A write of a value below 8 or above 64 is refused: the
register keeps its value and ``reserve_refused`` is set. A reservation is
granted only while the total granted is below the register and the total
granted plus the occupied spawn-out slots is below 64, and a lane holds
at most the register / 8 (rounded down). A lane returns unused reservations
above its allowance, and all of them while it is disabled and empty, so a
lower value takes effect as reservations come back and dispatch continues.
At every cycle, occupied spawn-out slots + reservations granted <= 64.

``LANE_ENABLE``. A disabled lane gets no new descriptor from the cycle after
the write takes effect. The tasks it already holds are dispatched and run as
usual, and it keeps receiving reservations while it holds tasks, so it can
drain.

``BIST_CTRL``. A start is accepted only while ``rx_link`` is low and its drain
window is over, and the block holds no task: no frame in use, the spawn-in and
spawn-out buffers empty and no spawn waiting in a lane. Any other start is
refused, ``bist_refused`` is set and nothing else changes. A write with bit 0
clear has no effect. During the run every ``core<k>_dsp_valid`` and
``core<k>_end_ready`` stays low and ``rx_credit`` and ``tx_valid`` stay zero.
``BIST_STATUS`` clears at the start and gives done and the fail bits at the
end, about 29,000 cycles later. The macro order of the fail bits is: frame
store bank 0 low and high half (2, 3), bank 1 low and high half (4, 5),
central ready queue (6), spawn-in slices 0 to 3 (7 to 10), spawn-out slices 0
to 3 (11 to 14), given as the bit number in the register.

Resets
------

Each domain's reset passes a two-stage synchronizer and a balanced register
tree. Counting the edge that first samples the reset low as edge 0, the
domain's registers take their reset values at edge 4. Likewise the first input
that the domain takes after reset is the one sampled at the fourth edge after
the reset is first sampled high. At power-up both resets must be asserted
together, each for at least its minimum length, and ``core_rst_n`` must stay
low until the ring node has taken its reset values, at the fifth ``ring_clk``
edge counted from the first that samples ``ring_rst_n`` low (edge 0 to
edge 4). Otherwise the core side can leave reset while the ring node still
holds its power-up state, and act on a request that was never made.

============== ============================ ================================================
Reset          Minimum length               What it does
============== ============================ ================================================
``core_rst_n`` 8 ``core_clk`` cycles        every task, credit, reservation, flit and
                                            register of the core domain is dropped; all
                                            frames are free; ``rx_link`` and ``tx_link``
                                            fall; the core side of the ring handshake falls
``ring_rst_n`` 4 ``ring_clk`` cycles        the ring node's words and its access in flight
                                            are dropped; the ring side of the handshake
                                            falls; no register changes
============== ============================ ================================================

No port accepts a transfer while the logic behind it is in reset: during a
core reset every ``core<k>_end_ready`` and ``core<k>_dsp_valid`` is low,
``rx_credit`` is zero and ``rx_link``, ``tx_valid`` and ``tx_link`` are low.
During a ring reset ``ring_out_valid`` is low and incoming words are dropped.

A reset of one domain alone drops an access in flight and never creates one.
The core side acts only on a rising request. A request that is already high
when the core domain leaves reset gets an aborted response and no register
access. A ring reset during an access drops its response; the register write
has then taken place once or not at all.

Lane partition ports
--------------------

The lane's ``core_*`` ports connect to the top's ``core<k>_*`` ports and behave
as given above. The other ports face the top. Each is registered on both
sides of the boundary, and no valid/ready handshake crosses it.

===================== ====== ===== ==========================================================
Port                  Dir    Width Function
===================== ====== ===== ==========================================================
``desc_valid``        in     1     a task descriptor arrives
``desc_data``         in     64    the descriptor
``desc_credit``       out    1     a task left the local queue for staging
``frq_valid``         out    1     frame read request pulse
``frq_frame``         out    9     frame index to read
``frq_entry``         out    1     staging entry that waits for it
``frd_valid``         in     1     frame read data for this lane
``frd_entry``         in     1     staging entry that the data belongs to
``frd_data``          in     128   one half of the frame
``rel_valid``         out    1     frame release pulse at task end
``rel_frame``         out    9     the frame released
``rsv_grant``         in     1     one spawn reservation granted
``rsv_return``        out    1     one unused reservation returned
``spn_req``           out    1     one spawn is ready (pulse a spawn)
``spn_grant``         in     1     the oldest requested spawn is granted
``spn_flit``          out    128   one half of the granted spawn, home id filled in
``cfg_valid``         in     1     a configuration byte arrives
``cfg_data``          in     8     the byte
``core_clk``          in     1     clock
``core_rst_n``        in     1     synchronous reset from the top's reset tree
``scan_en``           in     1     scan shift enable
``scan_mode``         in     1     test mode
``scan_in``           in     2     scan chain inputs
``scan_out``          out    2     scan chain outputs
===================== ====== ===== ==========================================================

Rules at the lane boundary:

* The top holds ``LOCAL_QUEUE_DEPTH`` descriptor credits per lane after reset,
  sends a descriptor only against one, and gets it back with ``desc_credit``.
  The local queue therefore never overflows, whatever the cores or the network
  do.
* A lane has at most two frame requests outstanding, one per staging entry.
  Data returns with the entry's index, in any order.
* A frame arrives in two consecutive cycles. In the cycle in which
  ``frd_valid`` is high at the lane's pin, ``frd_data`` holds frame bits
  127:0 and ``frd_entry`` the staging entry. In the next cycle ``frd_data``
  holds bits 255:128, and ``frd_valid`` and ``frd_entry`` are don't care for
  this delivery.
* The frame bus is shared by the four lanes of an arm (lanes 0 to 3, lanes 4
  to 7), and the top never starts frame deliveries on one arm in consecutive
  cycles.
* A task that ends sends ``rel_valid`` once and, if it has a spawn, one
  ``spn_req`` in the same cycle or later. A task that ends without a spawn sends ``rsv_return`` once.
* After ``spn_grant`` is high at the lane's pin in cycle g, the lane drives
  flit bits 127:0 of the granted spawn on ``spn_flit`` in cycle g + 2 and
  bits 255:128 in cycle g + 3. Grants serve a lane's requests in order.
* The top grants at most one spawn in a cycle over all lanes and never grants
  to lanes of the same arm in consecutive cycles, so each arm's spawn bus
  carries at most one spawn every two cycles.
* The reservation used by a spawn is consumed when the top writes the spawn
  into the spawn-out buffer.

* ``core_end_ready`` is low while the lane holds no task in its dispatch
  stage or at the core, from edge e + 3 when the last one ends at edge e,
  which covers reset and BIST.

Configuration bytes (``cfg_data``):

====== ==================================================================
[7:6]  Meaning of [5:0]
====== ==================================================================
00     set the hash pointer to [5:0]
01     write [5:0] into the hash entry at the pointer, then increment it
10     [4] lane enable, [3:0] running allowance (1 to 8)
11     ignored
====== ==================================================================

After reset a lane is enabled, its allowance is 8 and its hash entry ``i``
holds ``i``, which matches the registers' reset values.

Where requests meet
-------------------

======================================= ==========================================================
Case                                    Outcome
======================================= ==========================================================
A frame write and a frame read on one   The write owns the bank in the cycle after it is
bank                                    registered, and the read waits. Reads are granted at most
                                        one a bank in a cycle and one an arm (lanes 0 to 3, lanes
                                        4 to 7) in two cycles.
Two lanes request a frame read in one   Order is free between lanes; each lane's two requests are
cycle                                   answered in any order, tagged by entry.
Two or more lanes have a spawn ready    One grant a cycle over all eight lanes, round robin, and
                                        never to the same arm in consecutive cycles.
Two or more lanes release frames in     All releases are accepted in that cycle, and each returns
one cycle                               its credit as the admission limit allows.
Two lanes could take the next           The lane with the fewest tasks held, counting a descriptor
descriptor                              sent in the cycle before, then one that holds a spawn
                                        reservation; ties round robin.
A ring access meets a core reset        Completed once, or aborted; after an aborted one the
                                        registers hold their reset values.
A ring access meets a ring reset        No response; the register changed once or not at all.
A second ring request for a busy node   Aborted response in its own slot.
BIST start during traffic               Refused and flagged; nothing else changes.
An ``ERROR_FLAGS`` event meets a        An event in the cycle of a clearing write leaves its bit
clearing write                          set.
A ``RESERVE_SIZE`` write under traffic  Takes effect as reservations come back; dispatch goes on.
Receive enable cleared in traffic       Flits in the four-cycle drain window are kept; none lost.
======================================= ==========================================================
