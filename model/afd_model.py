# Jabiru-AFD reference model

import math
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

# Block constants
PORTS = 4
KEY_MASK = (1 << 104) - 1
LEN_LSB = 104
LEN_MASK = (1 << 14) - 1
CLASS_LSB = 118
RATE_MAX = (1 << 24) - 1
COUNTER_MASK = (1 << 48) - 1
WORD_MASK = 0xFFFF_FFFF
EPOCH_MASK = 0xFFFF
BUCKET_RESET = 16384
INC_MIN = -(1 << 17)
INC_MAX = (1 << 17) - 1
SEED_BASE = 0xACE1_0001
ACCEPT_EDGE = 136
LATENCY = 10
RETURN_EDGE = 12
UNDEFINED_VERDICT_CYCLES = 8
ERROR_FIRST_EDGE = 3

# Case timing rules
APB_SLOT = 80
CLK_NS = 0.833
PCLK_NS = 10.0
EFFECT_OFFSETS = (0, 4, 8, 12, 40, 79)

# Register map
ID = 0x000
STATUS = 0x004
EPOCH_CTRL = 0x008
EPOCH = 0x00C
PI_GAIN = 0x200
LEVEL_REF = 0x204
REFILL, BURST, SHARE_MIN, SHARE_MAX = range(4)
ADMITTED_PACKETS, ADMITTED_BYTES, DROPPED_PACKETS, DROPPED_BYTES = range(4)


def share_addr(klass):
    return 0x280 + 4 * klass


def class_config_addr(klass, field):
    return 0x300 + 16 * klass + 4 * field


def lane_base(port):
    return 0x400 + 0x200 * port


def counter_addr(port, klass, counter, high=False):
    return lane_base(port) + 32 * klass + 8 * counter + (4 if high else 0)


def ctrl_addr(port):
    return lane_base(port) + 0x1F0


def seed_addr(port):
    return lane_base(port) + 0x1F4


def errors_addr(port):
    return lane_base(port) + 0x1F8


def counter_word(addr, num_classes):
    """Return (port, class, counter, high) for a lane counter word, else None."""
    addr &= 0xFFC
    if not 0x400 <= addr < 0x400 + 0x200 * PORTS:
        return None
    local = addr & 0x1FC
    if local >= 0x1F0 or local >> 5 >= num_classes:
        return None
    return (addr - 0x400) >> 9, local >> 5, (local >> 3) & 3, bool(local & 4)


class RuleError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise RuleError(message)


def read_num_classes(package=None):
    path = Path(package) if package else Path(__file__).resolve().parent.parent / "rtl" / "afd_pkg.sv"
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+NUM_CLASSES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise SystemExit(f"{path}: no 'localparam int NUM_CLASSES = N;' found")
    value = int(match.group(1))
    if not 4 <= value <= 12:
        raise SystemExit(f"{path}: NUM_CLASSES = {value} is outside 4..12")
    return value


def class_field_width(num_classes):
    return 4 if num_classes > 8 else 3


def record_index(key):
    return zlib.crc32((key & KEY_MASK).to_bytes(13, "little")) & 0x1FF


def descriptor(key, length, klass, num_classes, spare=0):
    width = class_field_width(num_classes)
    value = (key & KEY_MASK) | ((length & LEN_MASK) << LEN_LSB) | ((klass & ((1 << width) - 1)) << CLASS_LSB)
    return value | ((spare << (CLASS_LSB + width)) & ((1 << 128) - 1))


def lfsr_advance(state):
    for _ in range(16):
        bit = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) | bit) & WORD_MASK
    return state


def pclk_to_clk(pclk_cycles):
    return math.ceil(pclk_cycles * PCLK_NS / CLK_NS)


class Packet:
    __slots__ = ("cycle", "port", "key", "length", "klass", "valid_class", "epoch", "share",
                 "rate", "shadow", "draw", "over", "persistent", "drop", "verdict")

    def __init__(self, cycle, port, value, num_classes):
        width = class_field_width(num_classes)
        self.cycle = cycle
        self.port = port
        self.key = value & KEY_MASK
        self.length = (value >> LEN_LSB) & LEN_MASK
        self.klass = (value >> CLASS_LSB) & ((1 << width) - 1)
        self.valid_class = self.klass < num_classes
        self.epoch = None
        self.share = None
        self.rate = self.shadow = self.draw = None
        self.over = self.persistent = self.drop = False
        self.verdict = None


class Lane:
    def __init__(self, port, num_classes):
        self.port = port
        self.num_classes = num_classes
        self.reset()

    def reset(self):
        self.records = {}
        self.lfsr = (SEED_BASE + (self.port << 28)) & WORD_MASK
        self.police = 1
        self.share_shift = 0
        self.counters = [[0, 0, 0, 0] for _ in range(self.num_classes)]
        self.errors = 0
        self.hold = 0
        self.blocked = set()
        self.updates = []

    def decide(self, packet):
        if not packet.valid_class:
            self.errors = (self.errors + 1) & WORD_MASK
            packet.verdict = 0x80 | packet.klass
            return

        # Update the flow record
        index = record_index(packet.key)
        rate, shadow, stamp = self.records.get(index, (0, 0, 0))
        epoch = packet.epoch
        elapsed = (epoch - stamp) & EPOCH_MASK
        elapsed_long = ((epoch >> 2) - (stamp >> 2)) & 0x3FFF
        rate = min(RATE_MAX, (0 if elapsed >= 24 else rate >> elapsed) + packet.length)
        shadow = min(RATE_MAX, (0 if elapsed_long >= 24 else shadow >> elapsed_long) + packet.length)
        self.records[index] = (rate, shadow, epoch)

        # Draw and compare
        self.lfsr = lfsr_advance(self.lfsr)
        draw = self.lfsr & 0xFFFF
        fair = packet.share << self.share_shift
        over = rate > fair
        persistent = shadow > (fair << 2)
        drop = bool(self.police) and over and draw * rate >= (fair << 16)
        packet.rate, packet.shadow, packet.draw = rate, shadow, draw
        packet.over, packet.persistent, packet.drop = over, persistent, drop
        packet.verdict = 0x80 | (drop << 6) | (over << 5) | (persistent << 4) | packet.klass

        # Count, unless a register write to the counter wins at this edge
        counters = self.counters[packet.klass]
        base = DROPPED_PACKETS if drop else ADMITTED_PACKETS
        for counter, amount in ((base, 1), (base + 1, packet.length)):
            self.updates.append((packet.klass, counter, amount))
            if (packet.klass, counter) not in self.blocked:
                counters[counter] = (counters[counter] + amount) & COUNTER_MASK

    def read(self, local, peek=False):
        if local == 0x1F0:
            return (self.share_shift << 4) | self.police
        if local == 0x1F4:
            return self.lfsr
        if local == 0x1F8:
            return self.errors
        klass, word = local >> 5, (local >> 2) & 7
        if local >= 0x1F0 or klass >= self.num_classes:
            return 0
        value = self.counters[klass][word >> 1]
        if word & 1:
            return self.hold
        if not peek:
            self.hold = value >> 32
        return value & WORD_MASK

    def write(self, local, data):
        if local == 0x1F0:
            self.share_shift = (data >> 4) & 0xF
            self.police = data & 1
            return
        if local == 0x1F4:
            self.lfsr = data | 1
            return
        klass, word = local >> 5, (local >> 2) & 7
        if local >= 0x1F0 or klass >= self.num_classes:
            return
        counters = self.counters[klass]
        if word & 1:
            counters[word >> 1] = ((data & 0xFFFF) << 32) | (counters[word >> 1] & WORD_MASK)
        else:
            counters[word >> 1] = (counters[word >> 1] & ~WORD_MASK & COUNTER_MASK) | data


class FairShare:
    def __init__(self, num_classes):
        self.num_classes = num_classes
        self.reset()

    def reset(self):
        classes = range(self.num_classes)
        self.refill = [16 for _ in classes]
        self.burst = [16384 for _ in classes]
        self.share_min = [16 for _ in classes]
        self.share_max = [0xFFFF for _ in classes]
        self.kp = 4
        self.ki = 10
        self.level_ref = 0
        self.bucket = [[BUCKET_RESET for _ in classes] for _ in range(PORTS)]
        self.error_prev = [[BUCKET_RESET for _ in classes] for _ in range(PORTS)]
        self.share = [0xFFFF for _ in classes]
        self.pending = {}
        self.settled = True
        self.share_log = []

    def clamp_bucket(self, value, klass):
        limit = self.burst[klass]
        return limit if value > limit else (-limit if value < -limit else value)

    def check_settled(self):
        self.settled = all(self.clamp_bucket(self.bucket[p][c] + self.refill[c], c) == self.bucket[p][c]
                           for p in range(PORTS) for c in range(self.num_classes))

    def step(self, edge, requests, returns):
        due = self.pending.pop(edge, None)
        if not requests and not returns and self.settled and due is None:
            return

        # Flag classes with a port below the reference level
        under = [any(self.bucket[p][c] < self.level_ref for p in range(PORTS)) for c in range(self.num_classes)]

        # Read the share before this edge
        for port, klass, length, packet in requests:
            packet.share = self.share[klass]

        # Update every bucket
        delta = defaultdict(int)
        for port, klass, length, packet in requests:
            delta[port, klass] -= length
        for port, klass, length in returns:
            delta[port, klass] += length
        for p in range(PORTS):
            row = self.bucket[p]
            for c in range(self.num_classes):
                row[c] = self.clamp_bucket(row[c] + self.refill[c] + delta.get((p, c), 0), c)

        # Run the controller for each request
        sums = {}
        for port, klass, length, packet in requests:
            error = self.bucket[port][klass]
            proportional = (error - self.error_prev[port][klass]) >> self.kp
            integral = (error - self.level_ref) >> self.ki
            if integral > 0 and under[klass]:
                integral = 0
            increment = max(INC_MIN, min(INC_MAX, proportional + integral))
            self.error_prev[port][klass] = error
            sums[klass] = sums.get(klass, 0) + increment
        if sums:
            self.pending[edge + 2] = sums

        # Write the shares updated two edges ago
        if due:
            for klass, total in due.items():
                value = self.share[klass] + total
                if value > self.share_max[klass]:
                    value = self.share_max[klass]
                elif value < self.share_min[klass]:
                    value = self.share_min[klass]
                self.share[klass] = value
                self.share_log.append((edge, klass, value))
        self.check_settled()

    def read(self, local):
        if local == 0x000:
            return (self.ki << 8) | self.kp
        if local == 0x004:
            return self.level_ref & 0xFFFF_FFFF
        if 0x080 <= local < 0x100:
            klass = (local - 0x080) >> 2
            return self.share[klass] if klass < self.num_classes else 0
        if local >= 0x100:
            klass, field = (local - 0x100) >> 4, (local >> 2) & 3
            if klass >= self.num_classes:
                return 0
            return (self.refill, self.burst, self.share_min, self.share_max)[field][klass]
        return 0

    def write(self, local, data):
        if local == 0x000:
            self.kp = data & 0x1F
            self.ki = (data >> 8) & 0x1F
        elif local == 0x004:
            value = data & 0x1F_FFFF
            self.level_ref = value - (1 << 21) if value & (1 << 20) else value
        elif local >= 0x100:
            klass, field = (local - 0x100) >> 4, (local >> 2) & 3
            if klass >= self.num_classes:
                return
            if field == BURST:
                self.burst[klass] = data & 0xF_FFFF
            else:
                (self.refill, self.burst, self.share_min, self.share_max)[field][klass] = data & 0xFFFF
        self.check_settled()


class Top:
    def __init__(self):
        self.reset(0)

    def reset(self, prescaler_start):
        self.epoch_shift = 10
        self.epoch = 0
        self.prescaler = 0
        self.prescaler_start = prescaler_start

    def mask(self):
        return (1 << max(2, self.epoch_shift)) - 1

    def step(self, edge):
        if edge <= self.prescaler_start:
            return
        if (self.prescaler & self.mask()) == self.mask():
            self.epoch = (self.epoch + 1) & EPOCH_MASK
        self.prescaler = (self.prescaler + 1) & 0xFFFF

    def ticks_between(self, first, last):
        mask = self.mask()
        count = 0
        for edge in range(first, last + 1):
            if edge <= self.prescaler_start:
                continue
            value = (self.prescaler + edge - max(first, self.prescaler_start + 1)) & 0xFFFF
            count += (value & mask) == mask
        return count


class Access:
    __slots__ = ("index", "kind", "addr", "data", "low", "high", "maybe", "stream", "edge", "result")

    def __init__(self, index, kind, addr, data, low, high):
        self.index = index
        self.kind = kind
        self.addr = addr & 0xFFF
        self.data = data
        self.low = low
        self.high = high
        self.maybe = False
        self.stream = False
        self.edge = None
        self.result = None


class Result:
    def __init__(self):
        self.verdicts = {}
        self.reads = {}
        self.packets = []
        self.end_cycle = 0
        self.share_log = []
        self.stream_writes = []


class Model:
    """Cycle model of jabiru_afd at its ports, run over one case's operation list."""

    def __init__(self, num_classes):
        self.num_classes = num_classes
        self.lanes = [Lane(p, num_classes) for p in range(PORTS)]
        self.fairshare = FairShare(num_classes)
        self.top = Top()
        self.accept_edge = ACCEPT_EDGE
        self.resets = []
        self.apb_resets = []

    # Registers
    def register_read(self, addr, peek=False):
        addr &= 0xFFC
        if addr < 0x200:
            if addr == ID:
                return (0x4AFD << 16) | (self.num_classes << 8) | 0x01
            if addr == STATUS:
                return 1
            if addr == EPOCH_CTRL:
                return self.top.epoch_shift
            if addr == EPOCH:
                return self.top.epoch
            return 0
        if addr < 0x400:
            return self.fairshare.read(addr & 0x1FC)
        if addr < 0xC00:
            return self.lanes[(addr - 0x400) >> 9].read(addr & 0x1FC, peek)
        return 0

    def register_write(self, addr, data):
        addr &= 0xFFC
        if addr < 0x200:
            if addr == EPOCH_CTRL:
                self.top.epoch_shift = data & 0xF
            elif addr == EPOCH:
                self.top.epoch = data & EPOCH_MASK
        elif addr < 0x400:
            self.fairshare.write(addr & 0x1FC, data)
        elif addr < 0xC00:
            self.lanes[(addr - 0x400) >> 9].write(addr & 0x1FC, data)

    # Reset zones
    def zone(self, edge):
        """Return 'normal', 'transition' or 'error' for a register access that takes effect at edge."""
        state = "normal"
        for start, length in self.resets:
            if edge <= start:
                break
            if edge < start + ERROR_FIRST_EDGE:
                state = "transition"
            elif edge < start + length + ACCEPT_EDGE:
                state = "error"
            else:
                state = "normal"
        return state

    def in_apb_reset(self, first, last):
        """Tell whether an access issued in cycle first and ending by cycle last meets an APB reset."""
        for start, length in self.apb_resets:
            if first <= start + pclk_to_clk(length) and last >= start:
                return True
        return False

    def core_reset(self, start, length):
        for lane in self.lanes:
            lane.reset()
        share_log = self.fairshare.share_log
        self.fairshare.reset()
        self.fairshare.share_log = share_log
        self.top.reset(start + length + 3)
        self.accept_edge = start + length + ACCEPT_EDGE


def plan(ops, model):
    """Check the case-building rules and place every timed operation."""
    cursor = 0
    slot_base = 0
    slots = 0
    descriptors = defaultdict(list)
    listed = defaultdict(list)
    streamed = defaultdict(set)
    accesses = []
    last_descriptor_cycle = -100
    for index, op in enumerate(ops):
        kind = op[0]
        if kind == "#":
            continue
        if kind in ("A", "D"):
            cycle = op[1]
            require(cycle >= slot_base + APB_SLOT * slots,
                    f"op {index} {op[:2]}: earlier than {slot_base + APB_SLOT * slots}, the end of {slots} APB slots from {slot_base}")
            require(cycle >= cursor, f"op {index} {op[:2]}: cycle goes backwards from {cursor}")
            if kind == "D":
                port = op[2]
                require(0 <= port < PORTS, f"op {index}: bad port")
                require(all(p != port for p, _ in descriptors[cycle]), f"op {index}: two descriptors on port {port} in cycle {cycle}")
                require(cycle == cursor or not listed[cycle], f"op {index}: D lines of cycle {cycle} are not consecutive")
                descriptors[cycle].append((port, op[3]))
                listed[cycle].append(port)
                last_descriptor_cycle = max(last_descriptor_cycle, cycle)
            if cycle != slot_base or slots:
                slot_base, slots = cycle, 0
            cursor = cycle
        elif kind in ("X", "P"):
            start, length = op[1], op[2]
            require(start >= slot_base + APB_SLOT * slots, f"op {index} {op}: reached only after cycle {start}")
            if kind == "X":
                require(length >= 16, f"op {index}: core reset shorter than 16 cycles")
                require(not model.resets or start > model.resets[-1][0] + model.resets[-1][1],
                        f"op {index}: core resets overlap")
                model.resets.append((start, length))
            else:
                require(length >= 4, f"op {index}: APB reset shorter than 4 pclk cycles")
                model.apb_resets.append((start, length))
        elif kind == "S":
            start, port, count, value = op[1:]
            require(start >= slot_base + APB_SLOT * slots, f"op {index} S {start}: reached only after cycle {start}")
            require(0 <= port < PORTS and count >= 1, f"op {index}: bad port or length of a stream")
            for cycle in range(start, start + count):
                require(all(p != port for p, _ in descriptors[cycle]), f"op {index}: two descriptors on port {port} in cycle {cycle}")
                descriptors[cycle].append((port, value))
                streamed[cycle].add(port)
            last_descriptor_cycle = max(last_descriptor_cycle, start + count - 1)
        elif kind in ("W", "C", "E", "WQ", "CQ"):
            slots += 1
            low = slot_base + 1 + APB_SLOT * (slots - 1)
            high = slot_base + APB_SLOT * slots
            if model.in_apb_reset(low - 1, high):
                stretch = -(-(pclk_to_clk(max(n for _, n in model.apb_resets)) + 24) // APB_SLOT)
                slots += stretch
                high = slot_base + APB_SLOT * slots
            data = op[2] if kind in ("W", "WQ") else None
            accesses.append(Access(index, kind, op[1], data, low, high))
        elif kind == "M":
            pass
        else:
            raise RuleError(f"op {index}: unknown operation {kind}")
    end = max(cursor + APB_SLOT * slots, last_descriptor_cycle + LATENCY + 4)
    for start, length in model.resets:
        end = max(end, start + UNDEFINED_VERDICT_CYCLES + 1)

    # Check each access against resets and traffic
    for access in accesses:
        zones = {model.zone(edge) for edge in range(access.low, access.high + 1)}
        apb_reset = model.in_apb_reset(access.low - 1, access.high)
        where = f"op {access.index} {access.kind} {access.addr:03x} in cycles {access.low}..{access.high}"
        if access.kind in ("W", "C"):
            require(zones == {"normal"}, f"{where}: meets a core reset ({sorted(zones)})")
            require(not apb_reset, f"{where}: meets an APB reset")
        elif access.kind == "E":
            require(zones == {"error"}, f"{where}: not entirely inside a core reset ({sorted(zones)})")
            require(not apb_reset, f"{where}: meets an APB reset")
        else:
            access.maybe = apb_reset
        if access.kind == "W":
            busy = [(c, p) for c in descriptors if c + 1 <= access.high and c + RETURN_EDGE >= access.low
                    for p, _ in descriptors[c]]
            # Allow a counter word of a lane to be written while only a stream on that lane is in flight
            target = counter_word(access.addr, model.num_classes)
            access.stream = bool(busy) and target is not None and all(p == target[0] and p in streamed[c] for c, p in busy)
            require(not busy or access.stream,
                    f"{where}: configuration write while descriptors of cycles {sorted(c for c, _ in busy)[:4]} are in flight")
    return descriptors, accesses, end


def run(ops, num_classes, variant=0):
    """Simulate one case. variant selects where in its window each register access takes effect."""
    model = Model(num_classes)
    descriptors, accesses, end = plan(ops, model)
    offset = EFFECT_OFFSETS[variant % len(EFFECT_OFFSETS)]
    by_edge = defaultdict(list)
    starts = defaultdict(list)
    for access in accesses:
        access.edge = min(access.low + offset, access.high)
        by_edge[access.edge].append(access)
        starts[access.low].append(access)
    reset_edges = {start + 1: (start, length) for start, length in model.resets}
    streams = [access for access in accesses if access.stream]
    watched = {}

    result = Result()
    verdicts = result.verdicts
    requests = defaultdict(list)
    returns = defaultdict(list)
    decisions = defaultdict(list)
    top = model.top
    fairshare = model.fairshare

    for edge in range(1, end + 1):
        # Start a core reset
        if edge in reset_edges:
            start, length = reset_edges[edge]
            model.core_reset(start, length)
            requests.clear()
            returns.clear()
            decisions.clear()
            for cycle in list(verdicts):
                if cycle >= start:
                    del verdicts[cycle]
            for cycle in range(start, start + UNDEFINED_VERDICT_CYCLES):
                verdicts[cycle] = "X"

        # Check epoch-sensitive accesses against prescaler ticks
        for access in starts.get(edge, ()):
            result.reads[access.index] = (None, model.register_read(access.addr, peek=True))
            word = access.addr & 0xFFC
            sensitive = (word == EPOCH and access.kind in ("W", "C")) or (word == EPOCH_CTRL and access.kind == "W")
            if sensitive and model.zone(access.low) == "normal":
                ticks = top.ticks_between(access.low, access.high)
                require(ticks == 0, f"op {access.index} {access.kind} {access.addr:03x}: {ticks} epoch ticks in cycles {access.low}..{access.high}")

        # Advance the epoch
        top.step(edge)

        # Sample descriptors driven in the previous cycle
        for port, value in descriptors.get(edge - 1, ()):
            if edge < model.accept_edge:
                continue
            packet = Packet(edge - 1, port, value, num_classes)
            packet.epoch = top.epoch
            result.packets.append(packet)
            if packet.valid_class:
                requests[packet.cycle + 5].append((port, packet.klass, packet.length, packet))
            decisions[packet.cycle + 9].append(packet)

        # Fair-share partition
        fairshare.step(edge, requests.pop(edge, ()), returns.pop(edge, ()))

        # Let a counter write at this edge win over the packet update
        for access in by_edge.get(edge, ()):
            target = counter_word(access.addr, num_classes)
            performed = model.zone(edge) == "normal" and not (access.maybe and variant % 2)
            if access.kind in ("W", "WQ") and target is not None and performed:
                model.lanes[target[0]].blocked.add(target[1:3])

        # Note the counter value before a write that meets a stream
        for access in streams:
            if access.low == edge:
                port, klass, counter, high = counter_word(access.addr, num_classes)
                watched[access.index] = (model.lanes[port].counters[klass][counter], {})

        # Lane decisions
        for lane in model.lanes:
            lane.updates.clear()
        for packet in decisions.pop(edge, ()):
            model.lanes[packet.port].decide(packet)
            verdict_cycle = packet.cycle + LATENCY
            if verdicts.get(verdict_cycle) != "X":
                verdicts[verdict_cycle] = verdicts.get(verdict_cycle, 0) | (packet.verdict << (8 * packet.port))
            if packet.drop:
                returns[packet.cycle + RETURN_EDGE].append((packet.port, packet.klass, packet.length))
        for lane in model.lanes:
            lane.blocked.clear()
        for access in streams:
            if access.low <= edge <= access.high:
                port, klass, counter, high = counter_word(access.addr, num_classes)
                amounts = watched[access.index][1]
                for update in model.lanes[port].updates:
                    if update[:2] == (klass, counter):
                        amounts[edge] = amounts.get(edge, 0) + update[2]

        # Register accesses
        for access in by_edge.get(edge, ()):
            # Answer from the state before the reset while the reset is still crossing into the register block
            zone = model.zone(edge)
            performed = zone != "error" and not (access.maybe and variant % 2)
            if access.kind in ("C", "CQ"):
                if performed and zone == "transition":
                    access.result = result.reads[access.index][1]
                elif performed:
                    access.result = model.register_read(access.addr)
                result.reads[access.index] = (access.result, result.reads[access.index][1])
            elif access.kind in ("W", "WQ") and performed and zone == "normal":
                model.register_write(access.addr, access.data)

        # Require the same counter value whichever edge of its window a write met the stream at
        for access in streams:
            if access.high == edge:
                check_stream_write(model, access, *watched.pop(access.index), result)

    for cycle in list(verdicts):
        if cycle > end:
            raise RuleError(f"verdict in cycle {cycle} after the end of the case ({end})")
    result.end_cycle = end
    result.share_log = fairshare.share_log
    return result


def check_stream_write(model, access, before, amounts, result):
    port, klass, counter, high = counter_word(access.addr, model.num_classes)
    outcomes = set()
    for written in range(access.low, access.high + 1):
        value = before
        for edge in range(access.low, access.high + 1):
            if edge != written:
                value = (value + amounts.get(edge, 0)) & COUNTER_MASK
            elif high:
                value = ((access.data & 0xFFFF) << 32) | (value & WORD_MASK)
            else:
                value = (value & ~WORD_MASK & COUNTER_MASK) | access.data
        outcomes.add(value)
    actual = model.lanes[port].counters[klass][counter]
    require(outcomes == {actual},
            f"op {access.index} W {access.addr:03x}: counter after the write depends on its edge in cycles "
            f"{access.low}..{access.high}: {sorted(outcomes)[:4]}")
    result.stream_writes.append((access.index, access.high - access.low + 1, len(amounts)))


def expected(ops, num_classes, variants=len(EFFECT_OFFSETS)):
    """Run every access-timing variant, check that they agree and return the first run with read data."""
    runs = [run(ops, num_classes, v) for v in range(variants)]
    first = runs[0]
    for v, other in enumerate(runs[1:], 1):
        if other.verdicts != first.verdicts:
            cycles = sorted(c for c in set(first.verdicts) | set(other.verdicts)
                            if first.verdicts.get(c) != other.verdicts.get(c))
            raise RuleError(f"verdicts depend on register access timing (variant {v}), first at cycle {cycles[0]}")
    reads = {}
    for index in first.reads:
        if ops[index][0] not in ("C", "CQ"):
            continue
        seen = {run_.reads[index][0] for run_ in runs if run_.reads[index][0] is not None}
        require(len(seen) <= 1, f"op {index}: read data depends on access timing: {sorted(seen)}")
        kind = ops[index][0]
        if kind == "C":
            require(len(seen) == 1, f"op {index}: read gets no answer")
        if seen:
            value = seen.pop()
            if kind == "CQ":
                peek = first.reads[index][1]
                require(value == peek, f"op {index}: CQ answer {value:08x} differs from the value before the reset {peek:08x}")
        else:
            value = first.reads[index][1]
        reads[index] = value
    first.reads = reads
    return first


# Case files
def format_op(op):
    kind = op[0]
    if kind == "#":
        return f"# {op[1]}"
    if kind in ("X", "P"):
        return f"{kind} {op[1]} {op[2]}"
    if kind == "A":
        return f"A {op[1]}"
    if kind == "D":
        return f"D {op[1]} {op[2]} {op[3]:032x}"
    if kind == "S":
        return f"S {op[1]} {op[2]} {op[3]} {op[4]:032x}"
    if kind in ("W", "WQ", "C", "CQ"):
        return f"{kind} {op[1]:03x} {op[2]:08x}"
    if kind == "E":
        return f"E {op[1]:03x}"
    if kind == "M":
        return f"M {op[1]}"
    raise RuleError(f"cannot format {op}")


def parse_ops(lines):
    ops = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if kind in ("X", "P"):
                ops.append((kind, int(fields[1]), int(fields[2])))
            elif kind == "A":
                ops.append(("A", int(fields[1])))
            elif kind == "D":
                ops.append(("D", int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif kind == "S":
                ops.append(("S", int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
            elif kind in ("W", "WQ", "C", "CQ"):
                ops.append((kind, int(fields[1], 16), int(fields[2], 16)))
            elif kind == "E":
                ops.append(("E", int(fields[1], 16)))
            elif kind == "M":
                ops.append(("M", fields[1]))
            else:
                raise ValueError(kind)
        except (IndexError, ValueError) as error:
            raise SystemExit(f"line {number}: cannot parse '{line.rstrip()}' ({error})")
    return ops


def format_expected(verdicts):
    lines = []
    for cycle in sorted(verdicts):
        value = verdicts[cycle]
        lines.append(f"{cycle} X" if value == "X" else f"{cycle} {value:08x}")
    return lines


def main(argv):
    if len(argv) != 2:
        raise SystemExit("usage: afd_model.py CASE.in   (compares against CASE.exp)")
    case = Path(argv[1])
    num_classes = read_num_classes()
    ops = parse_ops(case.read_text().splitlines())
    result = expected(ops, num_classes)
    mismatches = 0
    for index, value in result.reads.items():
        if ops[index][0] in ("C", "CQ") and ops[index][2] != value:
            print(f"read op {index}: file has {ops[index][2]:08x}, model gives {value:08x}")
            mismatches += 1
    exp_path = case.with_suffix(".exp")
    lines = [line for line in exp_path.read_text().splitlines() if line and not line.startswith("#")]
    if lines != format_expected(result.verdicts):
        print(f"{exp_path}: verdicts differ from the model")
        mismatches += 1
    print(f"{case.name}: {len(result.packets)} packets, {result.end_cycle} cycles, {'FAIL' if mismatches else 'PASS'}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
