#!/usr/bin/env python3
import argparse
import collections
import random
import sys
import time

LANES = 8
FRAMES = 512
CENTRAL_SLOTS = 128
SPAWN_IN_SLOTS = 64
SPAWN_OUT_SLOTS = 64
STAGING_ENTRIES = 2
DISPATCH_SLOTS = 2
SPAWN_ENTRIES = 4
CREDITS_PER_CYCLE = 8
DRAIN_WINDOW = 4
ROUTER_STOP_CYCLES = 2
ROUTER_TX_SLOTS = 16
ROUTER_TX_LATENCY = 2
HOP = 3
FRAME_BEATS = 2
SPAWN_BEATS = 2


class CheckError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckError(message)


def home_index(address):
    index = 0
    for low in range(6, 48, 6):
        index ^= (address >> low) & 0x3F
    return index


class Wire:
    def __init__(self, latency):
        self.latency = latency
        self.slots = collections.defaultdict(list)

    def send(self, now, item):
        self.slots[now + self.latency].append(item)

    def take(self, now):
        return self.slots.pop(now, [])

    def peek(self, now):
        return self.slots.get(now, [])

    def items(self):
        for batch in self.slots.values():
            yield from batch

    def count(self):
        return sum(len(batch) for batch in self.slots.values())


class Fifo:
    # head register in front of a 1R1W macro, refilled in the cycle after a pop
    # the caller takes a push into an empty buffer straight from its source
    def __init__(self):
        self.head = None
        self.memory = collections.deque()

    def __len__(self):
        return len(self.memory) + (self.head is not None)

    def step(self, pop, push):
        if pop:
            check(self.head is not None, "pop from an empty buffer")
            self.head = None
        if self.head is None and self.memory:
            self.head = self.memory.popleft()
            if push is not None:
                self.memory.append(push)
        elif self.head is None:
            self.head = push
        elif push is not None:
            self.memory.append(push)

    def items(self):
        if self.head is not None:
            yield self.head
        yield from self.memory


class Task:
    __slots__ = ("ident", "priority", "address", "frame", "order", "rx_cycle", "spawn", "home")

    def __init__(self, ident, priority, address, rx_cycle):
        self.ident = ident
        self.priority = priority
        self.address = address
        self.frame = None
        self.order = 0
        self.rx_cycle = rx_cycle
        self.spawn = True
        self.home = None


class Lane:
    def __init__(self, index):
        self.index = index
        self.arm = 0 if index < 4 else 1
        self.enabled = True
        self.allowance = 8
        self.hash_table = list(range(64))
        self.local = []
        self.staging = [None, None]
        self.staging_order = collections.deque()
        self.dispatch = collections.deque()
        self.unused = 0
        self.bound = 0
        self.pending_returns = 0
        self.end_register = None
        self.spawns = collections.deque()
        self.end_ready = True
        self.arrivals = 0

    def holds_task(self):
        return bool(self.local or self.staging_order or self.dispatch)


class Core:
    def __init__(self, rng, run_low, run_high):
        self.rng = rng
        self.run_low = run_low
        self.run_high = run_high
        self.running = []
        self.ready = True
        self.hold = False
        self.forced_ends = 0

    def take(self, now, task):
        self.running.append((now + 1 + self.rng.randint(self.run_low, self.run_high), task))

    def finished(self, now):
        if self.forced_ends and self.running:
            return 0
        if self.hold:
            return None
        best = None
        for position, (end, task) in enumerate(self.running):
            if end <= now and (best is None or end < self.running[best][0]):
                best = position
        return best


class Model:
    def __init__(self, seed, depth, run_low=4, run_high=40):
        self.rng = random.Random(seed)
        self.depth = depth
        self.now = 0
        self.lanes = [Lane(k) for k in range(LANES)]
        self.cores = [Core(self.rng, run_low, run_high) for _ in range(LANES)]

        # registers
        self.rx_enable = False
        self.tx_enable = False
        self.lane_enable = [True] * LANES
        self.reserve_size = 64
        self.reserve_refused = False
        self.rx_dropped = 0

        # links
        self.rx_link = False
        self.rx_link_history = collections.deque([False] * 8, maxlen=8)
        self.rx_low_cycles = DRAIN_WINDOW
        self.rx_accepting = False
        self.tx_link = False
        self.tx_link_was = False

        # receive side
        self.credits = 0
        self.spawn_in = Fifo()
        self.spawn_in_count = 0

        # allocator
        self.free = [set(range(0, FRAMES, 2)), set(range(1, FRAMES, 2))]
        self.owned = set()
        self.frames_in_use = 0
        self.write_register = Wire(1)
        self.descriptor_register = Wire(1)
        self.bank_toggle = 0

        # central queue and distribution
        self.central = Fifo()
        self.central_count = 0
        self.desc_credits = [depth] * LANES
        self.tasks_held = [0] * LANES
        self.distribution_pointer = 0

        # frame reads
        self.read_queue = []
        self.read_age = 0
        self.frame_bus_free = [0, 0]

        # reservations and egress
        self.granted = 0
        self.held = [0] * LANES
        self.grant_pointer = 0
        self.spawn_pending = [0] * LANES
        self.egress_pointer = 0
        self.spawn_bus_free = [0, 0]
        self.spawn_out = Fifo()
        self.spawn_out_count = 0
        self.send_credits = 0

        # lane boundary wires, each through the arm register
        self.desc_wire = Wire(HOP)
        self.frq_wire = Wire(HOP)
        self.credit_back_wire = Wire(HOP)
        self.frd_wire = Wire(HOP + FRAME_BEATS)
        self.release_wire = Wire(HOP)
        self.rsv_grant_wire = Wire(HOP)
        self.rsv_return_wire = Wire(HOP)
        self.spn_req_wire = Wire(HOP + 1)
        self.spn_grant_wire = Wire(HOP)
        self.spawn_bus = Wire(1 + SPAWN_BEATS)
        self.cfg_wire = Wire(HOP + 1)
        self.end_wire = Wire(1)

        # network wires
        self.rx_wire = Wire(1)
        self.rx_credit_wire = Wire(HOP)
        self.tx_wire = Wire(2)
        self.tx_credit_wire = Wire(2)

        # router model
        self.router_credits = 0
        self.router_offer = True
        self.router_link = collections.deque([False] * (ROUTER_STOP_CYCLES + 1), maxlen=ROUTER_STOP_CYCLES + 1)
        self.router_tx_buffer = collections.deque()
        self.router_tx_returns = 0
        self.router_tx_stall = False
        self.next_ident = 0

        # records
        self.accepted = 0
        self.dispatched = 0
        self.ended = 0
        self.sent = 0
        self.seen_accept = set()
        self.seen_dispatch = set()
        self.seen_end = set()
        self.rx_log = []
        self.dispatch_log = []
        self.release_log = []
        self.credit_log = []
        self.descriptors_to_lane = [0] * LANES

    # register writes as they take effect

    def write_link(self, rx_enable, tx_enable):
        self.rx_enable = rx_enable
        self.tx_enable = tx_enable

    def write_lane_enable(self, mask):
        self.lane_enable = [bool(mask >> k & 1) for k in range(LANES)]
        self.send_lane_control()

    def write_reserve_size(self, value):
        if value < 8 or value > 64:
            self.reserve_refused = True
            return False
        self.reserve_size = value
        self.send_lane_control()
        return True

    def send_lane_control(self):
        for k in range(LANES):
            self.cfg_wire.send(self.now, (k, self.lane_enable[k], self.reserve_size // 8))

    def bist_allowed(self):
        lanes_clear = all(not lane.spawns and lane.end_register is None for lane in self.lanes)
        return (not self.rx_link and self.rx_low_cycles >= DRAIN_WINDOW and self.frames_in_use == 0
                and self.spawn_in_count == 0 and self.spawn_out_count == 0 and lanes_clear
                and self.spawn_bus.count() == 0 and sum(self.spawn_pending) == 0)

    def admission_limit(self):
        return CENTRAL_SLOTS + self.depth * sum(self.lane_enable)

    # one core_clk cycle

    def step(self):
        now = self.now

        # registers load at the edge
        self.edge_receive(now)
        self.edge_lanes(now)

        # snapshot of registered counts for this cycle's decisions
        credits_q = self.credits
        spawn_in_q = self.spawn_in_count
        frames_q = self.frames_in_use
        central_q = self.central_count
        granted_q = self.granted
        spawn_out_q = self.spawn_out_count
        held_q = list(self.held)
        # a reservation whose lane has requested its spawn is bound to it, and free otherwise
        free_q = [self.held[k] - self.spawn_pending[k] for k in range(LANES)]
        tasks_held_q = list(self.tasks_held)
        desc_credits_q = list(self.desc_credits)

        self.decide_credits(now, credits_q, spawn_in_q, frames_q)
        self.decide_reservations(now, granted_q, spawn_out_q, held_q, tasks_held_q)
        self.decide_egress(now)
        self.decide_send(now)
        write = self.write_register.take(now)
        write_bank = write[0][0] if write else None
        self.decide_reads(now, write_bank)
        allocated = self.decide_allocation(now, central_q, write_bank)
        self.decide_distribution(now, tasks_held_q, desc_credits_q, free_q)
        for lane in self.lanes:
            self.decide_lane(now, lane)
        self.decide_router(now)

        # buffer writes and reads of this cycle
        self.spawn_in.step(allocated, self.rx_push)
        self.central.step(self.central_popped, self.descriptor_push)
        self.spawn_out.step(self.spawn_out_popped, self.spawn_push)
        if self.spawn_push is not None:
            self.spawn_out_count += 1
            self.granted -= 1
        self.update_links(now)
        self.check_invariants()
        self.now += 1

    def edge_receive(self, now):
        self.rx_push = None
        for flit in self.rx_wire.take(now):
            if self.rx_accepting:
                check(self.credits > 0, "flit without a credit")
                self.credits -= 1
                self.spawn_in_count += 1
                self.rx_push = flit
                check(flit.ident not in self.seen_accept, "flit accepted twice")
                self.seen_accept.add(flit.ident)
                self.accepted += 1
                self.rx_log.append((now, flit))
            else:
                self.rx_dropped += 1
        if not self.rx_link and self.rx_low_cycles >= DRAIN_WINDOW:
            self.credits = 0
        for count in self.rx_credit_wire.take(now):
            if self.router_link[-1]:
                self.router_credits += count
        for lane_index, frame in self.release_wire.take(now):
            bank = frame & 1
            check(frame in self.owned, "release of a free frame")
            self.owned.discard(frame)
            self.free[bank].add(frame)
            self.frames_in_use -= 1
            self.tasks_held[lane_index] -= 1
        for lane_index in self.credit_back_wire.take(now):
            self.desc_credits[lane_index] += 1
        for lane_index, entry, task in self.frq_wire.take(now):
            self.read_queue.append((self.read_age, lane_index, entry, task))
            self.read_age += 1
        for lane_index in self.rsv_return_wire.take(now):
            self.held[lane_index] -= 1
            self.granted -= 1
        for lane_index in self.spn_req_wire.take(now):
            self.spawn_pending[lane_index] += 1
        for flit in self.tx_wire.take(now):
            self.router_tx_buffer.append((now + ROUTER_TX_LATENCY, flit))
            self.sent += 1
        for _ in self.tx_credit_wire.take(now):
            self.send_credits += 1
        spawns = self.spawn_bus.take(now)
        check(len(spawns) <= 1, "two spawns on the spawn buses in one cycle")
        self.spawn_push = spawns[0] if spawns else None
        self.spawn_out_popped = False
        descriptors = self.descriptor_register.take(now)
        self.descriptor_push = descriptors[0] if descriptors else None
        self.central_popped = False

    def edge_lanes(self, now):
        for lane_index, task in self.desc_wire.take(now):
            lane = self.lanes[lane_index]
            task.order = lane.arrivals
            lane.arrivals += 1
            lane.local.append(task)
            check(len(lane.local) <= self.depth, "local queue overflow")
        for lane_index, entry in self.frd_wire.take(now):
            lane = self.lanes[lane_index]
            check(lane.staging[entry] is not None and not lane.staging[entry][1], "frame for an idle entry")
            lane.staging[entry][1] = True
        for lane_index in self.rsv_grant_wire.take(now):
            self.lanes[lane_index].unused += 1
        for lane_index in self.spn_grant_wire.take(now):
            lane = self.lanes[lane_index]
            check(bool(lane.spawns), "spawn grant without a spawn")
            flit = lane.spawns.popleft()
            lane.bound -= 1
            self.spawn_bus.send(now, flit)
        for lane_index, enabled, allowance in self.cfg_wire.take(now):
            lane = self.lanes[lane_index]
            lane.enabled = enabled
            lane.allowance = allowance
        for lane_index, task, spawn in self.end_wire.take(now):
            self.lanes[lane_index].end_register = (task, spawn)

    def decide_credits(self, now, credits_q, spawn_in_q, frames_q):
        if not self.rx_link:
            return
        slot_room = SPAWN_IN_SLOTS - credits_q - spawn_in_q
        limit_room = self.admission_limit() - credits_q - spawn_in_q - frames_q
        count = max(0, min(CREDITS_PER_CYCLE, slot_room, limit_room))
        if count:
            self.credits += count
            self.rx_credit_wire.send(now, count)
            # decision register, then the rx_credit port register
            self.credit_log.append((now + 2, count))

    def decide_reservations(self, now, granted_q, spawn_out_q, held_q, tasks_held_q):
        allowance = self.reserve_size // 8
        if granted_q >= self.reserve_size or granted_q + spawn_out_q >= SPAWN_OUT_SLOTS:
            return
        for offset in range(LANES):
            k = (self.grant_pointer + offset) % LANES
            wanted = self.lane_enable[k] or tasks_held_q[k] > 0
            if wanted and held_q[k] < allowance:
                self.held[k] += 1
                self.granted += 1
                self.rsv_grant_wire.send(now, k)
                self.grant_pointer = (k + 1) % LANES
                return

    def decide_egress(self, now):
        for offset in range(LANES):
            k = (self.egress_pointer + offset) % LANES
            arm = self.lanes[k].arm
            if self.spawn_pending[k] > 0 and now >= self.spawn_bus_free[arm]:
                self.spawn_pending[k] -= 1
                self.held[k] -= 1
                self.spn_grant_wire.send(now, k)
                self.egress_pointer = (k + 1) % LANES
                self.spawn_bus_free[arm] = now + SPAWN_BEATS
                return

    def decide_send(self, now):
        if self.tx_link and self.spawn_out.head is not None and self.send_credits > 0:
            self.tx_wire.send(now, self.spawn_out.head)
            self.send_credits -= 1
            self.spawn_out_count -= 1
            self.spawn_out_popped = True

    def decide_reads(self, now, write_bank):
        busy_banks = set() if write_bank is None else {write_bank}
        busy_arms = {arm for arm in range(2) if now < self.frame_bus_free[arm]}
        remaining = []
        for request in self.read_queue:
            age, lane_index, entry, task = request
            bank = task.frame & 1
            arm = self.lanes[lane_index].arm
            if bank in busy_banks or arm in busy_arms:
                remaining.append(request)
                continue
            busy_banks.add(bank)
            busy_arms.add(arm)
            self.frame_bus_free[arm] = now + FRAME_BEATS
            self.frd_wire.send(now, (lane_index, entry))
        self.read_queue = remaining

    def decide_allocation(self, now, central_q, write_bank):
        # a flit that arrives at an empty buffer is taken from the port register
        flit = self.spawn_in.head
        bypass = flit is None and len(self.spawn_in) == 0 and self.rx_push is not None
        if bypass:
            flit = self.rx_push
        if flit is None or central_q >= CENTRAL_SLOTS:
            return False

        # steer the write away from the bank wanted by the arms that can read while it is written
        readers = {arm for arm in range(2) if self.frame_bus_free[arm] <= now + 1}
        demand = [False, False]
        for _, lane_index, _, task in self.read_queue:
            if self.lanes[lane_index].arm in readers:
                demand[task.frame & 1] = True
        for lane_index, _, task in self.frq_wire.peek(now + 1):
            if self.lanes[lane_index].arm in readers:
                demand[task.frame & 1] = True
        if demand[0] != demand[1]:
            bank = 1 if demand[0] else 0
        else:
            bank = self.bank_toggle
        if not self.free[bank]:
            bank ^= 1
        check(bool(self.free[bank]), "no free frame below the admission limit")
        self.bank_toggle = bank ^ 1

        frame = min(self.free[bank])
        self.free[bank].discard(frame)
        check(frame not in self.owned, "frame allocated twice")
        self.owned.add(frame)
        flit.frame = frame
        self.frames_in_use += 1
        self.spawn_in_count -= 1
        self.central_count += 1
        self.write_register.send(now, (bank, frame))
        self.descriptor_register.send(now, flit)
        if bypass:
            self.rx_push = None
            return False
        return True

    def decide_distribution(self, now, tasks_held_q, desc_credits_q, free_q):
        task = self.central.head
        bypass = task is None and len(self.central) == 0 and self.descriptor_push is not None
        if bypass:
            task = self.descriptor_push
        if task is None:
            return
        best = None
        for offset in range(LANES):
            k = (self.distribution_pointer + offset) % LANES
            if not self.lane_enable[k] or desc_credits_q[k] == 0:
                continue
            # fewest tasks held, then a lane that holds a free reservation, then round robin
            key = (tasks_held_q[k], free_q[k] == 0)
            if best is None or key < best_key:
                best = k
                best_key = key
        if best is None:
            return
        self.desc_credits[best] -= 1
        self.tasks_held[best] += 1
        self.central_count -= 1
        if bypass:
            self.descriptor_push = None
        else:
            self.central_popped = True
        self.distribution_pointer = (best + 1) % LANES
        self.descriptors_to_lane[best] += 1
        self.desc_wire.send(now, (best, task))

    def decide_lane(self, now, lane):
        core = self.cores[lane.index]
        dispatch_q = len(lane.dispatch)
        staging_free_q = [entry for entry in range(STAGING_ENTRIES) if lane.staging[entry] is None]

        # core takes the offered task
        if lane.dispatch and core.ready:
            task = lane.dispatch.popleft()
            check(task.ident not in self.seen_dispatch, "task dispatched twice")
            self.seen_dispatch.add(task.ident)
            self.dispatched += 1
            self.dispatch_log.append((now, lane.index, task))
            core.take(now, task)

        # staging to dispatch
        if lane.staging_order:
            entry = lane.staging_order[0]
            task, complete = lane.staging[entry]
            if complete and dispatch_q < DISPATCH_SLOTS and lane.unused > 0:
                lane.staging_order.popleft()
                lane.staging[entry] = None
                lane.dispatch.append(task)
                lane.unused -= 1
                lane.bound += 1

        # pick into staging
        if staging_free_q and lane.local:
            task = min(lane.local, key=lambda t: (-t.priority, t.order))
            lane.local.remove(task)
            entry = staging_free_q[0]
            lane.staging[entry] = [task, False]
            lane.staging_order.append(entry)
            self.frq_wire.send(now, (lane.index, entry, task))
            self.credit_back_wire.send(now, lane.index)

        # task end
        if lane.end_register is not None:
            task, spawn = lane.end_register
            lane.end_register = None
            self.release_wire.send(now, (lane.index, task.frame))
            self.release_log.append(now)
            if spawn is not None:
                spawn.home = lane.hash_table[home_index(spawn.address)]
                lane.spawns.append(spawn)
                check(len(lane.spawns) <= SPAWN_ENTRIES, "lane spawn queue overflow")
                self.spn_req_wire.send(now, lane.index)
            else:
                lane.bound -= 1
                lane.pending_returns += 1

        # unused reservations back
        idle = not lane.enabled and not lane.holds_task() and lane.bound == 0
        if lane.unused > 0 and (lane.unused + lane.bound > lane.allowance or idle):
            lane.unused -= 1
            lane.pending_returns += 1
        if lane.pending_returns:
            lane.pending_returns -= 1
            self.rsv_return_wire.send(now, lane.index)

        # core ends one task a cycle while end_ready is high
        if lane.end_ready:
            position = core.finished(now)
            if position is not None:
                _, task = core.running.pop(position)
                if core.forced_ends:
                    core.forced_ends -= 1
                check(task.ident not in self.seen_end, "task ended twice")
                self.seen_end.add(task.ident)
                self.ended += 1
                spawn = None
                if task.spawn:
                    spawn = Task(self.new_ident(), self.rng.randrange(8), self.rng.getrandbits(48), None)
                self.end_wire.send(now, (lane.index, task, spawn))

        # end_ready is a register, so it counts an end that may arrive this cycle
        incoming = 1 if lane.end_ready else 0
        lane.end_ready = len(lane.spawns) + incoming + 1 <= SPAWN_ENTRIES

    def decide_router(self, now):
        # router receive side, as late on rx_link as it may be
        if self.router_link[0] and self.router_offer and self.router_credits > 0:
            self.router_credits -= 1
            flit = Task(self.new_ident(), self.rng.randrange(8), self.rng.getrandbits(48), now)
            self.rx_wire.send(now, flit)
        if not self.router_link[0]:
            self.router_credits = 0

        # router send side
        if self.tx_link and not self.tx_link_was:
            self.router_tx_returns += ROUTER_TX_SLOTS - len(self.router_tx_buffer)
        self.tx_link_was = self.tx_link
        if (not self.router_tx_stall and self.router_tx_buffer
                and self.router_tx_buffer[0][0] <= now):
            self.router_tx_buffer.popleft()
            self.router_tx_returns += 1
        if self.router_tx_returns and self.tx_link and not self.router_tx_stall:
            self.router_tx_returns -= 1
            self.tx_credit_wire.send(now, 1)

    def update_links(self, now):
        self.rx_accepting = self.rx_link or self.rx_low_cycles < DRAIN_WINDOW
        link = self.rx_enable
        if self.rx_link and not link:
            self.rx_low_cycles = 0
        elif not self.rx_link and self.rx_low_cycles < DRAIN_WINDOW:
            self.rx_low_cycles += 1
        self.rx_link = link
        self.router_link.append(link)
        self.tx_link = self.tx_enable

    def new_ident(self):
        self.next_ident += 1
        return self.next_ident

    def check_invariants(self):
        # frames
        check(self.frames_in_use == len(self.owned), "frame count")
        check(len(self.free[0]) + len(self.free[1]) + len(self.owned) == FRAMES, "frame conservation")
        holders = (self.descriptor_register.count() + len(self.central) + self.desc_wire.count()
                   + self.release_wire.count())
        for lane in self.lanes:
            holders += (len(lane.local) + len(lane.staging_order) + len(lane.dispatch)
                        + (lane.end_register is not None))
        for core in self.cores:
            holders += len(core.running)
        holders += self.end_wire.count()
        check(holders == self.frames_in_use, "tasks holding frames %d, frames in use %d"
              % (holders, self.frames_in_use))

        # receive credits and admission
        check(self.spawn_in_count == len(self.spawn_in), "spawn-in count")
        check(self.credits + self.spawn_in_count <= SPAWN_IN_SLOTS, "spawn-in slots")
        total = self.credits + self.spawn_in_count + self.frames_in_use
        check(total <= CENTRAL_SLOTS + self.depth * LANES, "admission limit")
        if self.rx_link and all(self.router_link):
            in_flight = self.router_credits + self.rx_wire.count() + sum(self.rx_credit_wire.items())
            check(in_flight == self.credits, "receive credits %d against %d" % (in_flight, self.credits))

        # central queue
        check(self.central_count == len(self.central) + self.descriptor_register.count(), "central count")
        check(self.central_count <= CENTRAL_SLOTS, "central queue overflow")

        # descriptor credits
        for lane in self.lanes:
            k = lane.index
            in_flight = sum(1 for item in self.desc_wire.items() if item[0] == k)
            back = sum(1 for item in self.credit_back_wire.items() if item == k)
            check(self.desc_credits[k] + in_flight + len(lane.local) + back == self.depth,
                  "descriptor credits of lane %d" % k)

        # reservations and spawn-out slots
        tokens = (self.rsv_grant_wire.count() + self.rsv_return_wire.count() + self.spawn_bus.count())
        ending = collections.Counter(item[0] for item in self.end_wire.items())
        for lane in self.lanes:
            tokens += lane.unused + lane.bound + lane.pending_returns
            running = (len(lane.dispatch) + len(self.cores[lane.index].running) + len(lane.spawns)
                       + (lane.end_register is not None) + ending[lane.index])
            check(lane.bound == running, "lane %d reservations in use %d, tasks %d"
                  % (lane.index, lane.bound, running))
            check(len(lane.dispatch) <= DISPATCH_SLOTS, "dispatch stage overflow")
        check(tokens == self.granted, "reservations %d against %d granted" % (tokens, self.granted))
        check(self.spawn_out_count == len(self.spawn_out), "spawn-out count")
        check(self.spawn_out_count + self.granted <= SPAWN_OUT_SLOTS, "spawn-out occupancy")
        if self.tx_link and self.tx_link_was:
            slots = (self.send_credits + self.tx_wire.count() + len(self.router_tx_buffer)
                     + self.router_tx_returns + self.tx_credit_wire.count())
            check(slots == ROUTER_TX_SLOTS, "send credits")

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def bring_up(model):
    model.write_link(True, True)
    model.run(100)


def uniform(seed, depth, cycles, warmup, run_low, run_high):
    model = Model(seed, depth, run_low, run_high)
    bring_up(model)
    model.run(warmup)
    accepted = model.accepted
    dispatched = model.dispatched
    model.run(cycles)
    accept = 1000 * (model.accepted - accepted) // cycles
    dispatch = 1000 * (model.dispatched - dispatched) // cycles
    return model, accept, dispatch


def idle_latency(seed, depth):
    model = Model(seed, depth, run_low=6, run_high=12)
    model.router_offer = False
    bring_up(model)

    # lane 5 busy: its core keeps every task it takes
    model.cores[5].hold = True
    model.write_lane_enable(1 << 5)
    model.run(10)
    model.router_offer = True
    model.run(6)
    model.router_offer = False
    model.run(60)
    model.write_lane_enable(0xFF)
    model.run(20)
    check(model.tasks_held[5] == 6, "lane 5 is not busy")

    latencies = []
    for _ in range(40):
        start = len(model.rx_log)
        dispatched = len(model.dispatch_log)
        model.router_offer = True
        model.run(1)
        model.router_offer = False
        model.run(40)
        check(len(model.rx_log) == start + 1, "one spawn expected")
        rx_cycle, flit = model.rx_log[start]
        for cycle, lane_index, task in model.dispatch_log[dispatched:]:
            if task is flit:
                check(lane_index != 5, "task sent to the busy lane")
                # rx_valid sampled at the edge that loads the port register
                latencies.append(cycle - rx_cycle + 1)
                break
        else:
            raise CheckError("spawn not dispatched")
    return max(latencies), min(latencies)


def credit_return(seed, depth):
    model = Model(seed, depth)
    for core in model.cores:
        core.hold = True
    bring_up(model)
    model.run(1500)
    full = (model.frames_in_use, model.credits, model.spawn_in_count)
    limit = model.admission_limit()
    check(model.frames_in_use == limit and model.credits == 0 and model.spawn_in_count == 0,
          "block not full: frames %d credits %d spawn-in %d" % full)
    for lane in model.lanes:
        check(len(lane.local) == model.depth and len(lane.staging_order) == STAGING_ENTRIES,
              "lane %d queues not full" % lane.index)

    worst = 0
    eight_at_once = 0
    patterns = [[2], list(range(LANES))] + [[model.rng.randrange(LANES)] for _ in range(20)]
    for pattern in patterns:
        released = len(model.release_log)
        credited = len(model.credit_log)
        for k in pattern:
            model.cores[k].forced_ends += 1
        model.run(31)
        ends = model.release_log[released:]
        credits = []
        for cycle, count in model.credit_log[credited:]:
            credits.extend([cycle] * count)
        check(len(credits) >= len(pattern), "credit not returned")
        for end_cycle, credit_cycle in zip(ends, credits):
            # end sampled at the edge that loads the end register
            worst = max(worst, credit_cycle - end_cycle + 1)
        if len(pattern) == LANES:
            eight_at_once = max(count for _, count in model.credit_log[credited:])
        model.run(300)
        check(model.frames_in_use == limit, "block did not refill")
    return worst, eight_at_once


def reserve_change(seed, depth):
    model = Model(seed, depth)
    bring_up(model)
    model.run(2000)
    refused = not model.write_reserve_size(4)
    model.write_reserve_size(8)
    model.run(1000)
    before = model.dispatched
    model.run(2000)
    low = 1000 * (model.dispatched - before) // 2000
    held = max(lane.unused + lane.bound for lane in model.lanes)
    model.write_reserve_size(64)
    model.run(1000)
    before = model.dispatched
    model.run(2000)
    high = 1000 * (model.dispatched - before) // 2000
    return refused, low, held, high


def lane_control(seed, depth):
    model = Model(seed, depth)
    bring_up(model)
    model.run(2000)
    model.write_lane_enable(0xF0)
    model.run(1)
    sent = list(model.descriptors_to_lane)
    model.run(3000)
    check(all(model.descriptors_to_lane[k] == sent[k] for k in range(4)), "descriptor to a disabled lane")
    returned = all(model.lanes[k].unused == 0 and model.held[k] == 0 for k in range(4))
    before = model.dispatched
    model.run(2000)
    half = 1000 * (model.dispatched - before) // 2000
    model.write_lane_enable(0xFF)
    model.run(2000)
    return returned, half


def link_drain(seed, depth):
    model = Model(seed, depth)
    bring_up(model)
    model.run(2000)
    model.write_link(False, True)
    model.run(DRAIN_WINDOW + 4)
    dropped = model.rx_dropped
    voided = model.credits == 0
    allowed_early = model.bist_allowed()
    model.run(3000)
    allowed = model.bist_allowed()
    model.write_link(True, True)
    model.run(1000)
    before = model.accepted
    model.run(2000)
    resumed = 1000 * (model.accepted - before) // 2000
    return dropped, voided, allowed_early, allowed, resumed


def network_stall(seed, depth):
    model = Model(seed, depth)
    bring_up(model)
    model.run(2000)
    model.router_tx_stall = True
    model.run(3000)
    stalled = (model.spawn_out_count, model.granted)
    model.router_tx_stall = False
    model.run(1000)
    before = model.dispatched
    model.run(2000)
    resumed = 1000 * (model.dispatched - before) // 2000
    return stalled, resumed


def bist_cycles():
    elements = [1, 3, 3, 3, 3, 1]
    operations = sum(elements)
    macros = {"frame store 256 x 128": (256, 128), "central queue 128 x 64": (128, 64),
              "spawn buffers 64 x 64": (64, 64)}
    result = {}
    for name, (words, width) in macros.items():
        backgrounds = 1 + (width.bit_length() - 1)
        result[name] = operations * words * backgrounds
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--queue-depth", type=int, default=28, choices=range(16, 29), metavar="16..28")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--run-min", type=int, default=4)
    parser.add_argument("--run-max", type=int, default=40)
    arguments = parser.parse_args()
    started = time.time()
    depth = arguments.queue_depth
    print("local queue depth %d, admission limit %d" % (depth, CENTRAL_SLOTS + depth * LANES))

    try:
        model, accept, dispatch = uniform(arguments.seed, depth, arguments.cycles, arguments.warmup,
                                          arguments.run_min, arguments.run_max)
        print("FIGURE accept_permille %d" % accept)
        print("FIGURE dispatch_permille %d" % dispatch)
        print("FIGURE send_permille %d" % (1000 * model.sent // (model.now - 100)))

        worst, best = idle_latency(arguments.seed, depth)
        print("FIGURE idle_latency_cycles %d" % worst)
        print("FIGURE idle_latency_min_cycles %d" % best)

        worst_credit, eight = credit_return(arguments.seed, depth)
        print("FIGURE release_to_credit_cycles %d" % worst_credit)
        print("FIGURE credits_in_one_cycle %d" % eight)

        refused, low, held, high = reserve_change(arguments.seed, depth)
        print("FIGURE reserve8_dispatch_permille %d" % low)
        print("FIGURE reserve64_dispatch_permille %d" % high)

        returned, half = lane_control(arguments.seed, depth)
        print("FIGURE four_lanes_dispatch_permille %d" % half)

        dropped, voided, allowed_early, allowed, resumed = link_drain(arguments.seed, depth)
        print("FIGURE relink_accept_permille %d" % resumed)

        stalled, stall_resumed = network_stall(arguments.seed, depth)
        print("FIGURE stall_spawn_out_slots %d" % stalled[0])
        print("FIGURE unstall_dispatch_permille %d" % stall_resumed)

        for name, cycles in bist_cycles().items():
            print("FIGURE bist_operations %s %d" % (name.replace(" ", "_"), cycles))
    except CheckError as error:
        print("MODEL FAIL %s" % error)
        return 1

    failures = []
    if accept < 900 or dispatch < 900:
        failures.append("throughput below 900 permille")
    if worst > 14:
        failures.append("idle latency above 14 cycles")
    if worst_credit > 6:
        failures.append("release to credit above 6 cycles")
    if eight != LANES:
        failures.append("eight releases did not return eight credits together")
    if not refused:
        failures.append("reserve size 4 accepted")
    if held > 1:
        failures.append("a lane kept reservations above its allowance")
    if low == 0:
        failures.append("dispatch stopped at reserve size 8")
    if not returned:
        failures.append("disabled lanes kept reservations")
    if dropped:
        failures.append("flits lost in the drain window")
    if not voided:
        failures.append("receive credits not voided after the drain window")
    if allowed_early or not allowed:
        failures.append("BIST start condition")
    if stalled[0] + stalled[1] > SPAWN_OUT_SLOTS or stall_resumed < 900:
        failures.append("no recovery after a network stall")
    print("model run %.1f s" % (time.time() - started))
    for failure in failures:
        print("MODEL FAIL %s" % failure)
    if not failures:
        print("MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
