#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Stimulus and expected frames for the testbench
# ----------------------------------------------------------------------------

import os
import random
import sys
from collections import deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.dont_write_bytecode = True

import sce_model as sce  # noqa: E402

CASES = os.path.join(HERE, "cases")

# ----------------------------------------------------------------------------
# Stimulus operations, {op[47:40], arg[39:32], data[31:0]}
# ----------------------------------------------------------------------------

OP_WORD = 0x00       # arg: idle rclk cycles before the word
OP_WAIT = 0x01       # data: clk cycles
OP_FRAMES = 0x02     # data: frames finished before going on
OP_READY = 0x03      # data: 0 high, 1 random stretches
OP_MEASURE = 0x04    # arg 0: open window at the first feature word plus data cycles, arg 1: close
OP_RESET = 0x05      # arg 0 rst_n, 1 rrst_n, 2 both; data: clk cycles held
OP_IDLE = 0x06       # data: clk cycles after the last accepted word, without words
OP_LIMIT = 0x07      # data: longest allowed clk cycles between accepted words
OP_MARK = 0x08       # start of a timed section
OP_UNTIL = 0x09      # data: clk cycles after the mark
OP_TAP = 0x0A        # arg 0: trst_n pulse and IDCODE, 1: TAP and MBIST suite, 2: tdo_en walk
OP_WATCHDOG = 0x0B   # data: clk cycles for the whole run
OP_SEEN = 0x0C       # arg: frame, data: its words delivered before going on
OP_STRETCH = 0x0D    # arg 0: watch readout, data {bank, partition}; arg 1: count events; arg 2: rate check
OP_BEHIND = 0x0E     # data: frame that must start late, behind the frame in progress
OP_END = 0x0F
OP_EDGE = 0x10       # arg: clk cycles held; data {delay[23:16], offset_ps[15:0]}: rrst_n near a clk edge
OP_PROBE = 0x11      # arg: frame; data {channel[26:24], value[23:16], site[13:0]}: one channel read directly
OP_RATE = 0x12       # data: frame whose transfers must come exactly two cycles apart

# Expected records, {value[47:0], value[63:48], cause[31:18], site[17:4], type[3:0]}.
# The stamp is rotated to the bottom so that zero channels cost no digits.
REC_PATCH = 1
REC_HISTORY = 2
REC_TAINT = 3
REC_DENSE = 4
REC_FRAME = 5
REC_END = 6
REC_ZERO = 7
REC_ORDER = 8

FRAME_CYCLES = 2 * sce.SITES + 200
CLEAR_CYCLES = 2100
DENSE_LIMIT = 9000

# Keep a stall between two accepted words well inside one idle period.
IDLE_MARGIN = 0.6

# Largest step between successive stream stamps, which issues at most 1,024
# refreshes
STAMP_SPREAD = 16384

# The FIFO's 512 words and the partition queue lie between the port and the
# issue stage, so the rate is counted from the stretch's 600th word.
STRETCH_EVENTS = 1100
STRETCH_RATE_FROM = 600

# Words of the frame ahead still to come when the burst starts, tuned so that
# the second FRAME reaches the router about 40 cycles before that frame ends.
BURST_LEAD = 72
BURST_EVENTS = 20
BURST_CENTRES = ((7, 1), (8, 0), (8, 1), (7, 0))


def rotate(value):
    return ((value & 0xFFFFFFFFFFFF) << 16) | (value >> 48)


class Case:
    def __init__(self, name, seed, either=False):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = sce.Engine()
        # Words tagged "either" reach the engine and skip the shadow, so a site
        # that one of them touches may show either engine's value.
        self.shadow = sce.Engine() if either else None
        self.either_sites = set()
        self.either_groups = []
        self.ops = []
        self.count = 0
        self.stamp = None
        self.tick = 100
        self.recent = [deque(maxlen=4) for _ in range(4)]
        self.cycles = 2000
        self.clears = 0
        self.drained = [(0, 0)] * 4
        self.limit()

    # ------------------------------------------------------------------
    # Port operations
    # ------------------------------------------------------------------
    def op(self, code, arg=0, data=0):
        self.ops.append((code, arg, data))

    def word(self, value, tag="certain", gap=0):
        cause = self.count
        self.count += 1
        self.op(OP_WORD, gap, value)
        sweeps = sum(partition.catchups for partition in self.engine.partitions)
        if tag == "either":
            if self.shadow is None:
                raise sce.ModelError("an either word in a case without a shadow engine")
            self.engine.take(value, cause, "certain")
        elif tag != "lost":
            self.engine.take(value, cause, tag)
            if self.shadow is not None:
                self.shadow.take(value, cause, tag)
        if sum(partition.catchups for partition in self.engine.partitions) > sweeps:
            self.cycles += 2 * sce.BLOCKS
        self.cycles += 2 + gap
        return cause

    def check_stamp(self, stamp, tag):
        if tag not in ("certain", "either") or self.stamp is None:
            return
        if abs(sce.signed16(stamp - self.stamp)) > STAMP_SPREAD:
            raise sce.ModelError("stream stamps too far apart")

    def event(self, x, y, stamp, polarity=None, tag="certain", gap=0):
        if polarity is None:
            polarity = self.rng.randint(0, 1)
        self.check_stamp(stamp, tag)
        if tag == "certain":
            self.stamp = stamp
        elif tag == "either":
            if stamp != self.stamp:
                raise sce.ModelError("an either event must carry the stream time")
            window = {(x + dx, y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)}
            if window & self.either_sites:
                raise sce.ModelError("two either events share a site")
            self.either_sites |= window
            self.either_groups[-1].append(y * sce.ARRAY + x)
        self.cycles += 8
        return self.word(sce.event_word(x, y, polarity, stamp), tag, gap)

    def time(self, stamp, tag="certain", gap=0, junk=0):
        self.check_stamp(stamp, tag)
        if tag == "certain":
            self.stamp = stamp
        return self.word(sce.packet_word(sce.CMD_TIME, junk, stamp), tag, gap)

    def clear(self, tag="certain", gap=0, index=0, value=0):
        self.cycles += CLEAR_CYCLES
        self.clears += 1
        return self.word(sce.packet_word(sce.CMD_CLEAR, index, value), tag, gap)

    def frame(self, gap=0, index=0, value=0):
        self.cycles += FRAME_CYCLES
        return self.word(sce.packet_word(sce.CMD_FRAME, index, value), "certain", gap)

    def set_tick(self, value, gap=0):
        self.word(sce.packet_word(sce.CMD_TICK, 0, value & 0xFF), "certain", gap)
        self.tick = value & 0xFF
        self.limit()

    def weight(self, polarity, offset, channel, value, gap=0, index_junk=0, value_junk=0, tag="certain"):
        return self.word(sce.weight_packet(polarity, offset, channel, value, index_junk, value_junk), tag, gap)

    def decay(self, channel, code, gap=0, index_junk=0, value_junk=0, tag="certain"):
        return self.word(sce.decay_packet(channel, code, index_junk, value_junk), tag, gap)

    def reserved(self, gap=0, tag="certain"):
        command = self.rng.randint(6, 15)
        return self.word(sce.packet_word(command, self.rng.getrandbits(11), self.rng.getrandbits(16)), tag, gap)

    def limit(self):
        cycles = 256 if self.tick == 0 else self.tick
        self.op(OP_LIMIT, 0, int(sce.IDLE_PERIOD_US * cycles * IDLE_MARGIN))

    def wait(self, cycles):
        self.op(OP_WAIT, 0, cycles)
        self.cycles += cycles

    def drain(self):
        # Wait until the partitions have certainly worked off every word sent,
        # counting 30 cycles for an event, 2.2 for a refresh and a whole clear.
        work = []
        for index, partition in enumerate(self.engine.partitions):
            events = sum(1 for item in partition.received[self.drained[index][0]:] if item[0] == "event")
            refreshes = self.refresh_count(partition) - self.drained[index][1]
            work.append(30 * events + 2.2 * refreshes)
        self.wait(int(max(work)) + CLEAR_CYCLES * self.clears + 300)
        self.clears = 0
        self.drained = [(len(partition.received), self.refresh_count(partition))
                        for partition in self.engine.partitions]

    @staticmethod
    def refresh_count(partition):
        return partition.refreshes + sce.BLOCKS * partition.catchups

    def either_group(self):
        """Either events from here on up to the next group are taken oldest
        first, so those taken form a prefix of the group."""
        self.either_groups.append([])

    def wait_frames(self):
        self.engine.close_frames()
        if self.shadow is not None:
            self.shadow.close_frames()
        self.op(OP_FRAMES, 0, len(self.engine.frames))

    def seen(self, words):
        self.op(OP_SEEN, len(self.engine.frames) - 1, words)

    def probe(self, site, channel, value):
        """Checks one channel of a site in the next frame against a value of its own."""
        self.op(OP_PROBE, len(self.engine.frames), (channel << 24) | ((value & 0xFF) << 16) | site)

    def ready(self, mode):
        self.op(OP_READY, 0, mode)

    def idle(self, microseconds):
        cycles = microseconds * (256 if self.tick == 0 else self.tick)
        words = self.engine.idle(microseconds, self.count - 1)
        self.op(OP_IDLE, 0, cycles)
        self.cycles += cycles
        self.stamp = self.engine.stream_time
        return words

    def reset(self, kind, cycles):
        self.op(OP_RESET, kind, cycles)
        if kind != 1:
            self.engine.reset_core()
            self.tick = 100
            self.stamp = None
            self.limit()
        self.cycles += cycles

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------
    def random_weights(self, low, high, nonzero=True, count=None):
        slots = [(p, o, c) for p in range(2) for o in range(9) for c in range(6)]
        if count is not None:
            slots = self.rng.sample(slots, count)
        for polarity, offset, channel in slots:
            value = self.rng.randint(low, high)
            if nonzero and value == 0:
                value = 1
            self.weight(polarity, offset, channel, value)

    def interior(self, partition, pool=None):
        """A centre whose window lies inside the partition and misses the recent ones."""
        while True:
            if pool is not None:
                local_x, local_y = self.rng.choice(pool)
            else:
                local_x = self.rng.randint(1, 62)
                local_y = self.rng.randint(1, 62)
            if all(abs(local_x - rx) > 2 or abs(local_y - ry) > 2 for rx, ry in self.recent[partition]):
                self.recent[partition].append((local_x, local_y))
                return local_x + 64 * (partition & 1), local_y + 64 * (partition >> 1)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------
    def write(self):
        self.op(OP_END)
        os.makedirs(CASES, exist_ok=True)
        self.ops.insert(0, (OP_WATCHDOG, 0, int(self.cycles * 2 + 20000)))
        stimulus = os.path.join(CASES, self.name + "_stim.hex")
        with open(stimulus, "w") as handle:
            handle.write("// generated by tests/gen_cases.py from model/sce_model.py: %s stimulus\n" % self.name)
            for code, arg, data in self.ops:
                handle.write("%x\n" % ((code << 40) | (arg << 32) | (data & 0xFFFFFFFF)))

        records = []
        image = [0] * sce.SITES
        taint = set()
        dense = 0
        for frame in self.engine.frames:
            changed = [site for site in range(sce.SITES)
                       if frame.image[site] != image[site] or (site in taint and site not in frame.taint)]
            nonzero = [site for site in range(sce.SITES) if frame.image[site] != 0]
            if len(nonzero) < len(changed):
                records.append((REC_ZERO, 0, 0, 0))
                image = [0] * sce.SITES
                taint = set()
                changed = nonzero
            if len(changed) > DENSE_LIMIT:
                name = os.path.join(CASES, "%s_image%d.hex" % (self.name, dense))
                with open(name, "w") as handle:
                    handle.write("// generated by tests/gen_cases.py from model/sce_model.py: "
                                 "%s frame %d image\n" % (self.name, frame.number))
                    for value in frame.image:
                        if value == (1 << 64) - 1:
                            raise sce.ModelError("an image word equals the bench's end mark")
                        handle.write("%x\n" % rotate(value))
                records.append((REC_DENSE, 0, 0, dense))
                dense += 1
                taint = set()
            else:
                for site in changed:
                    records.append((REC_PATCH, site, 0, frame.image[site]))
                    taint.discard(site)
            for site in sorted(frame.taint - taint):
                records.append((REC_TAINT, site, 0, 0))
            taint = set(frame.taint)
            image = list(frame.image)

            earliest = {}
            for site, value, cause in frame.history:
                if site in frame.taint or value == frame.image[site]:
                    continue
                key = (site, value)
                if key not in earliest or cause < earliest[key]:
                    earliest[key] = cause
            for (site, value), cause in sorted(earliest.items()):
                records.append((REC_HISTORY, site, cause, value))
            if self.shadow is not None:
                other = self.shadow.frames[frame.number]
                if other.history or frame.history or other.taint:
                    raise sce.ModelError("a frame with either words needs a quiet map")
                for site in range(sce.SITES):
                    if other.image[site] != frame.image[site] and site not in frame.taint:
                        records.append((REC_HISTORY, site, 0, other.image[site]))
                for group, centres in enumerate(self.either_groups):
                    for position, site in enumerate(centres):
                        if other.image[site] == frame.image[site]:
                            raise sce.ModelError("an either event leaves its centre unchanged")
                        records.append((REC_ORDER, site, group, position))
            records.append((REC_FRAME, 1 if frame.abandonable else 0, frame.cause, frame.number))
        records.append((REC_END, 0, 0, 0))

        if len(self.ops) >= 1 << 14:
            raise sce.ModelError("too many stimulus operations")
        if self.count >= 1 << 14:
            raise sce.ModelError("too many words for the cause field")
        if len(self.either_groups) > 64 or any(len(group) > 16 for group in self.either_groups):
            raise sce.ModelError("more either groups or words than the bench keeps")
        if len(records) >= 1 << 16:
            raise sce.ModelError("too many expected records")
        check = os.path.join(CASES, self.name + "_check.hex")
        with open(check, "w") as handle:
            handle.write("// generated by tests/gen_cases.py from model/sce_model.py: %s expected frames\n"
                         % self.name)
            for kind, site, cause, value in records:
                handle.write("%x\n" % ((rotate(value) << 32) | (cause << 18) | (site << 4) | kind))
        history = sum(1 for record in records if record[0] == REC_HISTORY)
        refreshes = [partition.refreshes for partition in self.engine.partitions]
        print("%-12s %5d words %3d frames %6d records (%6d history, %d dense)  refreshes %s  ~%d cycles"
              % (self.name, self.count, len(self.engine.frames), len(records), history, dense,
                 refreshes, self.cycles))


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", 11)
    rng = case.rng
    case.clear()
    stamp = 1000
    case.time(stamp)
    case.random_weights(-60, 60)
    for channel in range(6):
        case.decay(channel, rng.randint(8, 13))

    pools = []
    for _ in range(4):
        pools.append([(rng.randint(1, 62), rng.randint(1, 62)) for _ in range(160)])

    # Fill the FIFO while the clear runs, with stamps that move on.
    for number in range(640):
        partition = number % 4
        x, y = case.interior(partition, pools[partition])
        stamp += rng.choice((0, 0, 1, 1, 2))
        case.event(x, y, stamp)

    # Measured stretch: inside one refresh interval
    start = max(partition.due for partition in case.engine.partitions)
    case.time(start)
    before = [partition.refreshes for partition in case.engine.partitions]
    case.frame()
    case.op(OP_MEASURE, 0, 200)
    count = 1150
    for number in range(count):
        partition = number % 4
        x, y = case.interior(partition, pools[partition])
        case.event(x, y, start + (16 * number) // count)
    case.op(OP_MEASURE, 1, 0)
    after = [partition.refreshes for partition in case.engine.partitions]
    if before != after:
        raise sce.ModelError("refresh inside the measured stretch")

    # Readout beside a blocked bank. NW takes back-to-back interior events,
    # all centred on an even column and row, so every event reads bank 3 (odd
    # column, odd row) in all four slots while the same frame reads NW's rows.
    partition, bank = 0, 3
    centres = [(x, y) for y in range(2, 63, 2) for x in range(2, 63, 2)]
    case.op(OP_STRETCH, 0, (bank << 2) | partition)
    for number in range(STRETCH_EVENTS):
        if number == STRETCH_RATE_FROM:
            case.op(OP_STRETCH, 1, 0)
        x, y = case.interior(partition, centres)
        case.event(x, y, case.stamp)
    case.op(OP_STRETCH, 2, 0)
    if after != [partition.refreshes for partition in case.engine.partitions]:
        raise sce.ModelError("refresh inside the blocked-bank stretch")
    case.wait_frames()
    return case


# ----------------------------------------------------------------------------
# Ordering: configuration and clear in mid-traffic, edge copies, overlapping
# windows, issue gaps and reads between events
# ----------------------------------------------------------------------------

def ordering():
    case = Case("ordering", 14)
    rng = case.rng
    case.clear()
    stamp = 500
    case.time(stamp, junk=0x5A5)
    # Two frames and a clear wait behind each other in the router, so the idle
    # time keeper is slowed down to keep it out of that stretch.
    case.set_tick(0)
    case.random_weights(-40, 40, count=60)
    for channel in range(6):
        case.decay(channel, rng.randint(6, 10))

    # traffic, then a clear right behind an event and an event right behind it
    for _ in range(120):
        stamp += rng.randint(0, 2)
        case.event(rng.randint(0, 127), rng.randint(0, 127), stamp)
    case.event(30, 30, stamp)
    case.clear(index=rng.getrandbits(11), value=rng.getrandbits(16))
    case.event(30, 30, stamp)
    case.event(31, 30, stamp)
    for _ in range(40):
        stamp += rng.randint(0, 3)
        case.event(rng.randint(0, 127), rng.randint(0, 127), stamp)

    # weight writes between events on one window
    for number in range(24):
        stamp += rng.randint(0, 4)
        case.event(45, 50, stamp, polarity=number & 1)
        case.weight(number & 1, rng.randint(0, 8), rng.randint(0, 5), rng.randint(-128, 127))
        case.event(46, 50, stamp, polarity=number & 1)

    # decay writes between events on one site
    for number in range(18):
        stamp += rng.randint(50, 400)
        case.event(90, 20, stamp, polarity=1)
        case.decay(rng.randint(0, 5), rng.randint(0, 15))
        case.event(90, 20, stamp + rng.randint(0, 40), polarity=1)

    # writes that change nothing, ignored fields and reserved commands
    for _ in range(20):
        case.weight(rng.randint(0, 1), rng.randint(9, 15), rng.randint(0, 5), rng.randint(-128, 127),
                    index_junk=rng.getrandbits(3), value_junk=rng.getrandbits(8))
        case.weight(rng.randint(0, 1), rng.randint(0, 8), rng.randint(6, 7), rng.randint(-128, 127))
        case.decay(rng.randint(6, 7), rng.randint(0, 15), index_junk=rng.getrandbits(8))
        case.reserved()
        stamp += 2
        case.event(rng.randint(0, 127), rng.randint(0, 127), stamp)
    for _ in range(12):
        case.weight(rng.randint(0, 1), rng.randint(0, 8), rng.randint(0, 5), rng.randint(-128, 127),
                    index_junk=rng.getrandbits(3), value_junk=rng.getrandbits(8))
        case.decay(rng.randint(0, 5), rng.randint(4, 12), index_junk=rng.getrandbits(8),
                   value_junk=rng.getrandbits(12))
        stamp += 3
        case.event(rng.randint(0, 127), rng.randint(0, 127), stamp)

    # the same weight written twice, the later one used
    for _ in range(6):
        polarity, offset, channel = rng.randint(0, 1), rng.randint(0, 8), rng.randint(0, 5)
        case.weight(polarity, offset, channel, rng.randint(-128, 127))
        case.weight(polarity, offset, channel, rng.randint(-128, 127))
        stamp += 1
        x, y = rng.randint(1, 126), rng.randint(1, 126)
        case.event(x - (offset % 3) + 1, y - (offset // 3) + 1, stamp, polarity=polarity)

    stamp += 200
    case.time(stamp)
    case.random_weights(-70, 70)

    # partition edges, the centre corner, array edges and corners
    edges = (0, 1, 2, 62, 63, 64, 65, 125, 126, 127)
    points = []
    for a in (0, 63, 64, 127):
        for b in (0, 63, 64, 127):
            points.append((a, b))
    for value in edges:
        points.append((value, rng.randint(0, 127)))
        points.append((rng.randint(0, 127), value))
    for _ in range(40):
        points.append((rng.choice(edges), rng.choice(edges)))
    rng.shuffle(points)
    for repeat in range(2):
        for number, (x, y) in enumerate(points):
            stamp += rng.randint(0, 6)
            gap = 0 if number % 5 else rng.randint(0, 12)
            case.event(x, y, stamp, gap=gap)
        stamp += 300
        case.time(stamp)

    # one site again and again
    for x, y in ((20, 20), (63, 63), (64, 30), (100, 64)):
        for _ in range(4):
            case.event(x, y, stamp)
        for _ in range(3):
            stamp += 3
            case.event(x, y, stamp)

    # every displacement of a second window
    centres = [(cx, cy) for cy in range(8, 124, 9) for cx in range(8, 124, 9)]
    rng.shuffle(centres)
    displacement = [(dx, dy) for dy in range(-3, 4) for dx in range(-3, 4)]
    for (dx, dy), (cx, cy) in zip(displacement * 2, centres):
        stamp += rng.randint(0, 2)
        case.event(cx, cy, stamp)
        case.event(cx + dx, cy + dy, stamp + rng.randint(0, 1))

    # sliding windows along both partition edges
    for x in range(40, 90):
        case.event(x, 63 + (x % 3) - 1, stamp)
    stamp += 5
    for y in range(40, 90):
        case.event(64 + (y % 2), y, stamp)

    # Odd and even issue gaps on one bank, far apart and overlapping.
    for gap in range(4, 14):
        for repeat in range(3):
            stamp += 1
            x = 10 + 20 * repeat
            case.event(x, 20, stamp, gap=gap)
            case.event(x + 40, 20, stamp, gap=gap)
            case.event(x + 1, 21, stamp, gap=gap)

    # Reads between events: a frame while events of one parity load one bank.
    case.frame()
    for number in range(120):
        if number % 40 == 0:
            stamp += 1
        cx = 2 * rng.randint(1, 30)
        cy = 2 * rng.randint(1, 30)
        case.event(cx, cy, stamp, gap=0 if number % 8 else rng.randint(4, 13))
    for gap in (7, 9, 11, 13):
        for repeat in range(5):
            case.event(2 * rng.randint(33, 62), 2 * rng.randint(1, 30), stamp, gap=gap)

    # Frame then clear shows the old map, clear then frame shows zeros. The
    # second frame is cut short by rst_n and rrst_n once its first rows are
    # checked, and rrst_n is released last.
    case.clear()
    case.frame()
    case.seen(6 * 128)
    case.reset(2, 20)
    return case


# ----------------------------------------------------------------------------
# Back-pressure
# ----------------------------------------------------------------------------

def backpressure():
    case = Case("backpressure", 15)
    rng = case.rng
    case.clear()
    stamp = 3000
    case.time(stamp)
    case.set_tick(0)
    case.random_weights(-30, 30)
    for channel in range(6):
        case.decay(channel, rng.randint(7, 12))

    def burst(count):
        nonlocal stamp
        for _ in range(count):
            choice = rng.random()
            if choice < 0.03:
                case.weight(rng.randint(0, 1), rng.randint(0, 8), rng.randint(0, 5), rng.randint(-30, 30))
            elif choice < 0.04:
                case.decay(rng.randint(0, 5), rng.randint(7, 12))
            elif choice < 0.05:
                stamp += rng.randint(10, 40)
                case.time(stamp)
            elif choice < 0.055:
                case.reserved()
            else:
                stamp += rng.choice((0, 0, 0, 1))
                case.event(rng.randint(4, 30), rng.randint(4, 30), stamp)

    case.ready(1)
    burst(500)
    case.frame()
    burst(240)
    case.wait_frames()
    return case


# ----------------------------------------------------------------------------
# Stream time, refresh and the idle time keeper
# ----------------------------------------------------------------------------

def time_case():
    case = Case("time", 16)
    rng = case.rng
    case.clear()
    stamp = 100
    case.time(stamp)
    for channel, code in enumerate((3, 6, 9, 12, 14, 15)):
        case.decay(channel, code)
    for polarity in range(2):
        for offset in range(9):
            for channel in range(6):
                value = rng.randint(60, 127) * (1 if polarity else -1)
                case.weight(polarity, offset, channel, value)

    sites = [(rng.randint(0, 127), rng.randint(0, 127)) for _ in range(40)]
    sites += [(63, 63), (64, 64), (0, 0), (127, 127), (1, 66), (66, 1)]
    for x, y in sites:
        stamp += rng.randint(0, 10)
        case.event(x, y, stamp)
        case.event(x, y, stamp)

    # A gap of 70 ms carried by time packets alone
    for _ in range(9):
        stamp += 7800
        case.time(stamp)
    for x, y in sites[:24]:
        stamp += rng.randint(0, 5)
        case.event(x, y, stamp)

    # A long half-life through many sweeps, with saturated channels
    case.decay(5, 15)
    case.decay(4, 14)
    case.decay(3, 13)
    for x, y in sites[12:30]:
        stamp += 1
        case.event(x, y, stamp, polarity=1)
        case.event(x, y, stamp, polarity=1)
    for _ in range(4):
        stamp += 8000
        case.time(stamp)

    # Quiet gap: the idle time keeper decays the map on its own.
    case.drain()
    case.set_tick(50)
    case.set_tick(1)
    words = case.idle(5 * 1024 + 512)
    assert words == 5
    stamp = case.engine.stream_time + 100
    for x, y in sites[:12]:
        stamp += 1
        case.event(x, y, stamp)
    case.set_tick(100)

    # Time packets and events older than what is already queued
    for x, y in sites[24:36]:
        stamp += 40
        case.event(x, y, stamp)
        case.time((stamp - 7) & 0xFFFF)
        case.event(x + 1 if x < 127 else x - 1, y, (stamp - 4) & 0xFFFF)
        case.event(x, y, (stamp - 2) & 0xFFFF)
    stamp += 200
    case.time(stamp)
    for x, y in sites[36:]:
        case.event(x, y, (stamp - 9) & 0xFFFF)

    # Events right behind the refresh of their own block
    for trial in range(8):
        stamp += rng.randint(20, 40)
        case.time(stamp)
        refresh_behind_event(case, trial % 4, stamp)
        stamp = case.stamp

    # A gap of 700 us is shorter than one idle period and sends no time word.
    # A word sent early would refresh blocks beyond the stream time.
    case.set_tick(4)
    assert case.idle(700) == 0
    case.set_tick(100)
    case.frame()
    case.wait_frames()
    return case


def refresh_behind_event(case, index, stamp):
    """An event on the next refresh block, then one whose stamp refreshes it"""
    partition = case.engine.partitions[index]
    block_x = 2 * (partition.pointer % 32)
    block_y = 2 * (partition.pointer // 32)
    centre_x = partition.x0 + block_x + 1
    centre_y = partition.y0 + block_y + 1
    case.event(centre_x, centre_y, stamp, polarity=1)

    # Pick a stamp and polarity for which a read of the block ahead of the
    # refresh's write would give another word, so that the frame shows it.
    due = partition.due
    rounding = sce.bitreverse10(partition.sweep)
    for delay in range(16):
        target = (due + delay) & 0xFFFF
        for polarity in (0, 1):
            for dy in (0, 1):
                for dx in (0, 1):
                    local = (block_y + dy) * sce.HALF + block_x + dx
                    word = partition.sites[local]
                    weights = partition.weight[polarity][dy * 3 + dx]
                    refreshed = sce.update_site(word, due, partition.half_life, rounding)
                    ordered = sce.update_site(refreshed, target, partition.half_life, 512, weights)
                    early = sce.update_site(word, target, partition.half_life, 512, weights)
                    if ordered != early:
                        case.event(centre_x, centre_y, target, polarity=polarity)
                        assert partition.pointer == ((block_y // 2) * 32 + block_x // 2 + 1) % 1024
                        return
    raise sce.ModelError("no event tells the refresh of %s block apart" % sce.NAMES[index])


# ----------------------------------------------------------------------------
# Resets in mid-traffic
# ----------------------------------------------------------------------------

def disjoint_centres(rng, count, x_range, y_range, taken):
    result = []
    while len(result) < count:
        x = rng.randint(*x_range)
        y = rng.randint(*y_range)
        if all(abs(x - a) > 2 or abs(y - b) > 2 for a, b in taken + result):
            result.append((x, y))
    return result


def reset_case():
    case = Case("reset", 17)
    rng = case.rng
    case.clear()
    stamp = 2000
    case.time(stamp)
    case.random_weights(-50, 50)
    for channel in range(6):
        case.decay(channel, rng.randint(8, 12))
    for _ in range(50):
        stamp += rng.randint(0, 3)
        case.event(rng.randint(0, 127), rng.randint(0, 127), stamp)

    # trst_n alone, events flowing
    case.op(OP_TAP, 0, 0)
    for _ in range(100):
        stamp += rng.randint(0, 1)
        case.event(rng.randint(0, 127), rng.randint(0, 127), stamp, gap=rng.randint(0, 3))

    # rrst_n alone while a clear holds the queued words in the partitions.
    stamp += 40
    case.time(stamp)
    case.drain()
    case.set_tick(3)
    case.clear()
    case.op(OP_MARK)
    taken = []
    certain = disjoint_centres(rng, 6, (2, 61), (2, 61), taken)
    taken += certain
    maybe = disjoint_centres(rng, 18, (2, 61), (2, 61), taken)
    taken += maybe
    for x, y in certain:
        case.event(x, y, stamp)
    for x, y in maybe:
        case.event(x, y, stamp, tag="maybe")
    for number in range(100):
        kind = number % 10
        if kind == 3:
            case.weight(rng.randint(0, 1), rng.randint(0, 8), rng.randint(0, 5), 100, tag="lost")
        elif kind == 7:
            case.reserved(tag="lost")
        else:
            case.event(rng.randint(66, 126), rng.randint(0, 127), stamp, tag="lost")
    case.op(OP_UNTIL, 0, 600)
    case.reset(1, 3600)
    # The router took its last word between the mark and the reset, so exactly one
    # idle time word falls inside the reset whichever word that was, and it comes
    # after the clear and the queued events.
    case.engine.idle(4200 // 3 - 100, case.count - 1)
    stamp = case.engine.stream_time + 60
    case.event(100, 100, stamp)
    case.set_tick(100)

    # rst_n alone: a frame in progress, events flowing and words waiting in the FIFO
    stamp += 30
    case.time(stamp)
    for _ in range(20):
        case.event(rng.randint(66, 126), rng.randint(66, 126), stamp)
    case.ready(1)
    case.frame()
    for _ in range(200):
        case.event(rng.randint(4, 40), rng.randint(4, 40), stamp, tag="maybe")
    for number in range(100):
        kind = number % 20
        if kind == 1:
            case.weight(rng.randint(0, 1), rng.randint(0, 8), rng.randint(0, 5), 77, tag="lost")
        elif kind == 5:
            case.decay(rng.randint(0, 5), 1, tag="lost")
        elif kind == 9:
            case.time(stamp + 500, tag="lost")
        elif kind == 13:
            case.word(sce.packet_word(sce.CMD_FRAME), tag="lost")
        elif kind == 17:
            case.clear(tag="lost")
        else:
            case.event(rng.randint(66, 126), rng.randint(0, 127), stamp + 3, tag="lost")
    case.wait(40)
    case.reset(0, 40)
    case.frame()
    case.ready(0)

    # The first stamp after rst_n sets the catch-up sweep going and the second
    # runs it in every partition, so that the burst below meets a settled
    # sweep. They wait for the frame's first word, because the sweep holds the
    # reads back and the next frame's start is judged against this one's.
    case.seen(1)
    case.time((stamp + 200) & 0xFFFF)
    case.time((stamp + 200) & 0xFFFF)

    # A second FRAME right behind that frame, cut short by rst_n once the
    # region of the burst between the two has been read
    frame_behind_frame(case, (stamp + 200) & 0xFFFF)
    return case


def frame_behind_frame(case, stamp):
    """A FRAME that waits in the router while the frame ahead finishes"""
    # rst_n has cleared every weight, so one channel per offset gets a small
    # positive weight and each event of the burst adds to every site it reaches.
    for offset in range(9):
        case.weight(1, offset, offset % 6, 1 + offset % 3)

    # The burst is timed to fill NW's queue just before the frame ahead ends,
    # so the second FRAME waits in the router and is let through with NW
    # still busy. An early start then reads the region before its last write.
    case.seen(sce.SITES - BURST_LEAD)
    region = sorted({(y + dy) * sce.ARRAY + x + dx for x, y in BURST_CENTRES
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1) if x + dx >= 0 and y + dy >= 0})
    refreshes = [partition.refreshes for partition in case.engine.partitions]
    images = [[case.engine.site(site) for site in region]]
    for number in range(BURST_EVENTS):
        centre_x, centre_y = BURST_CENTRES[number % len(BURST_CENTRES)]
        case.event(centre_x, centre_y, (stamp + (number * 15) // BURST_EVENTS) & 0xFFFF, polarity=1)
        images.append([case.engine.site(site) for site in region])
    if images[-1] in images[:-1]:
        raise sce.ModelError("the burst ends on a region image that an earlier point shows")
    if refreshes != [partition.refreshes for partition in case.engine.partitions]:
        raise sce.ModelError("a refresh inside the burst")

    case.op(OP_BEHIND, 0, len(case.engine.frames))
    case.frame()
    frame = case.engine.frames[-1]
    if frame.taint & set(region):
        raise sce.ModelError("the burst region is tainted")
    case.seen(4 * sce.ARRAY)
    case.reset(0, 20)
    if any(site in region for site, _, _ in frame.history):
        raise sce.ModelError("a word behind the second FRAME changes the burst region")


# ----------------------------------------------------------------------------
# rrst_n alone, asserted and released near a clk edge
# ----------------------------------------------------------------------------

# Offsets from the clk edge in ps, and clk edges from the release of the port
# to the edge, which the bench moves on while the point lies within 1 ns of an
# rclk edge. The burst's last words are still on their way through the FIFO
# then, so the router is taking words at those edges.
EDGE_OFFSETS_PS = (-500, -250, -100, -20, 0, 20, 100, 250, 500, 4300)
EDGE_DELAYS = (1, 2, 3, 4)
EDGE_HOLD = 8

# Six words per partition stay inside its 8 credits, so the router never waits
# for credit. The last 14 words, 17.5 cycles of the port, may still be in the
# FIFO at the edge, and may be lost or taken.
EDGE_BURST = 24
EDGE_UNSURE = 14
EDGE_AFTER = 4


def readout_reset():
    """rrst_n alone. The Bracciano-SCE Interface and Register Map, section
    Resets: it empties the FIFO, whose words are lost, and holds event_ready
    low, and words that the router has already taken are processed. So each
    word of the burst's tail is processed once or not at all, the FIFO's
    oldest first, every earlier word once, and no word from before the release
    is taken again."""
    case = Case("readout_reset", 19, either=True)
    rng = case.rng
    case.clear()
    stamp = 4000
    case.time(stamp)

    # Every site is updated once at most, so a word taken twice, or an old
    # word read again from the FIFO, shows twice the weight.
    case.random_weights(4, 40)
    case.drain()

    blocks = []
    for partition in range(4):
        centres = [(64 * (partition & 1) + 1 + 3 * column, 64 * (partition >> 1) + 1 + 3 * row)
                   for row in range(21) for column in range(21)]
        rng.shuffle(centres)
        blocks.append(centres)

    for delay in EDGE_DELAYS:
        for offset in EDGE_OFFSETS_PS:
            case.either_group()
            for number in range(EDGE_BURST):
                x, y = blocks[number % 4].pop()
                tag = "either" if number >= EDGE_BURST - EDGE_UNSURE else "certain"
                case.event(x, y, stamp, tag=tag)
            case.op(OP_EDGE, EDGE_HOLD, (delay << 16) | (offset & 0xFFFF))
            case.cycles += EDGE_HOLD + 20

            # The first of these waits at the port through the reset.
            for number in range(EDGE_AFTER):
                x, y = blocks[number % 4].pop()
                case.event(x, y, stamp)
            case.wait(200)

    case.frame()
    case.wait_frames()
    return case


# ----------------------------------------------------------------------------
# Isolated events, each into an idle partition
# ----------------------------------------------------------------------------

# Wide enough for the partition to write back and for its queue to empty, so
# that every event meets an idle partition. The spread moves the arrival over
# both phases.
ISOLATED_GAP = (48, 57)


def latency():
    """Single events of every window shape and bank parity into idle
    partitions, for the latency measurement"""
    case = Case("latency", 20)
    rng = case.rng
    case.clear()
    stamp = 6000
    case.time(stamp)
    case.random_weights(-60, 60)
    for channel in range(6):
        case.decay(channel, rng.randint(6, 12))
    case.drain()

    centres = []
    for y in (10, 11, 40, 41, 74, 75, 100, 101):
        for x in (20, 21, 50, 51, 80, 81, 110, 111):
            centres.append((x, y))
    edges = (0, 1, 62, 63, 64, 65, 126, 127)
    for a in edges:
        for b in (0, 1, 30, 63, 64, 97, 126, 127):
            centres.append((a, b))
            centres.append((b, a))
    rng.shuffle(centres)

    for number, (x, y) in enumerate(centres):
        if number % 40 == 39:
            stamp += 20
            case.time(stamp)
        case.event(x, y, stamp)
        case.wait(rng.randint(*ISOLATED_GAP))

    case.frame()
    case.wait_frames()
    return case


# ----------------------------------------------------------------------------
# TAP and MBIST, then functional use again
# ----------------------------------------------------------------------------

def mbist():
    case = Case("mbist", 18)
    rng = case.rng
    case.random_weights(-100, 100, count=30)
    case.op(OP_TAP, 1, 0)
    case.cycles += 120000

    # rst_n has set every weight back to zero.
    case.reset(0, 30)
    case.clear()
    stamp = 9000
    case.time(stamp)
    for _ in range(30):
        stamp += rng.randint(0, 5)
        case.event(rng.randint(0, 127), rng.randint(0, 3), stamp)
    case.random_weights(-100, 100, count=40)
    for _ in range(40):
        stamp += rng.randint(0, 5)
        case.event(rng.randint(0, 127), rng.randint(0, 5), stamp)

    # The first rows show that the banks are back on their functional ports.
    case.frame()
    case.seen(8 * 128)
    case.reset(0, 20)
    return case


# ----------------------------------------------------------------------------
# Refresh across rst_n
# ----------------------------------------------------------------------------

DECAY_START = 1000
DECAY_SITE = 63 * sce.ARRAY + 63


def replay(case, resets=True, catch_up=True, clear_counts=True):
    """The case's words through a fresh engine under another refresh rule"""
    engine = sce.Engine()
    for code, arg, data in case.ops:
        if code == OP_WORD:
            engine.take(data, 0)
            if not clear_counts:
                for partition in engine.partitions:
                    partition.cleared = False
        elif code == OP_RESET and arg != 1 and resets:
            engine.reset_core()
            if not catch_up:
                for partition in engine.partitions:
                    partition.cleared = True
    return engine


def channel_of(word, channel):
    return sce.unpack_site(word)[0][channel]


def reset_decay():
    """A site kept through rst_n decays again, through the catch-up sweep or,
    after a CLEAR, without it"""
    case = Case("reset_decay", 21)
    rng = case.rng
    start = DECAY_START

    # Channel 0 of the NW corner site is set to 100 and must decay to 0 across
    # rst_n, as it does without the reset. The regular sweep alone would reach
    # the site 32,784 us after its update, which the 16-bit age reads as 0.
    case.reset(0, 2)
    case.clear()
    case.weight(0, 0, 0, 100)
    for channel in range(6):
        case.decay(channel, 12)
    case.time(start)
    case.time(start + 16384)
    case.event(64, 64, start + 16384, polarity=0)
    case.time(start + 32752)
    case.drain()
    case.reset(0, 2)
    case.weight(0, 0, 0, 100)
    for channel in range(6):
        case.decay(channel, 12)
    case.time(start + 32784)
    case.time(start + 49168)
    case.probe(DECAY_SITE, 0, 0)
    case.frame()
    case.wait_frames()

    # CLEAR after rst_n: no catch-up, so the sweep starts at block 0 with
    # rounding 0, and blocks that it has not reached keep the clear's stamp 0.
    # Rows 0 to 3 of every partition are read.
    stamp = start + 49168 + 200
    case.reset(0, 2)
    case.random_weights(-60, 60)
    for channel, code in enumerate((4, 5, 6, 7, 8, 9)):
        case.decay(channel, code)
    case.clear()
    case.time(stamp)
    taken = []
    for partition in range(4):
        x0 = sce.HALF * (partition & 1)
        y0 = sce.HALF * (partition >> 1)
        centres = disjoint_centres(rng, 6, (x0 + 1, x0 + 62), (y0 + 1, y0 + 2), taken)
        taken += centres
    taken += disjoint_centres(rng, 30, (0, 127), (0, 127), taken)
    for x, y in taken:
        case.event(x, y, stamp + rng.randint(0, 10))
    case.time(stamp + 16 * 20 + 5)
    case.drain()
    case.frame()
    case.seen((sce.HALF + 4) * sce.ARRAY)

    # rst_n with the sweep at block 20 and those sites holding values: every
    # block decays to the first stamp, then the sweep goes on from block 0
    # with the next rounding constant.
    case.reset(0, 2)
    for channel, code in enumerate((6, 7, 8, 9, 10, 11)):
        case.decay(channel, code)
    stamp += 16 * 20 + 5 + 700
    case.time(stamp)
    case.time(stamp)
    case.time(stamp + 16 * 24 + 3)
    case.frame()
    case.wait_frames()

    # Each part must tell its rule from the others.
    frames = case.engine.frames
    if channel_of(frames[0].image[DECAY_SITE], 0) != 0:
        raise sce.ModelError("the NW corner site does not decay to 0")
    if channel_of(replay(case, resets=False).frames[0].image[DECAY_SITE], 0) != 0:
        raise sce.ModelError("without rst_n the NW corner site does not decay to 0")
    rival = replay(case, catch_up=False)
    if channel_of(rival.frames[0].image[DECAY_SITE], 0) != 100:
        raise sce.ModelError("without the catch-up the NW corner site does not keep 100")
    if rival.frames[2].image == frames[2].image:
        raise sce.ModelError("the mid-sweep reset reads the same without the catch-up")
    rows = slice(0, 4 * sce.ARRAY)
    low = slice(sce.HALF * sce.ARRAY, (sce.HALF + 4) * sce.ARRAY)
    for part in (rows, low):
        if replay(case, clear_counts=False).frames[1].image[part] == frames[1].image[part]:
            raise sce.ModelError("the rows read after the CLEAR are the same with a catch-up")
    return case


# ----------------------------------------------------------------------------
# Feature port rate
# ----------------------------------------------------------------------------

def frame_rate():
    case = Case("frame_rate", 22)
    case.reset(0, 20)
    case.clear()
    case.op(OP_RATE, 0, len(case.engine.frames))
    case.frame()
    case.wait_frames()
    return case


# ----------------------------------------------------------------------------
# TDO enable through every TAP state
# ----------------------------------------------------------------------------

def tdo_enable():
    case = Case("tdo_enable", 23)
    case.op(OP_TAP, 2, 0)
    case.cycles += 5000
    return case


# ----------------------------------------------------------------------------
# North-west reads held back at the west half's turn to the south
# ----------------------------------------------------------------------------

# NW's events start once the frame has read this many rows, and last past the
# turn from row 63 to row 64 of the west half.
TURN_START_ROW = 44
TURN_EVENTS = 3000


def half_turn():
    """NW answers its last reads of rows 62 and 63 late while SW answers at
    once, so a west half that turns to SW before every NW response is back
    writes SW's words into NW's entries"""
    case = Case("half_turn", 24)
    case.clear()
    stamp = 7000
    case.time(stamp)

    # Positive weights saturate NW's sites within a few events, which keeps
    # the frame's list of later values short.
    case.random_weights(16, 64)

    # values on both sides of the turn
    for y in (59, 62):
        for x in range(1, 63, 3):
            case.event(x, y, stamp)
    for x in range(1, 63, 3):
        case.event(x, 65, stamp)

    # Every event is centred on an even column and row inside NW, so its
    # window stays off SW and reads bank 3 in every slot, holding back each
    # read of an odd column of row 63.
    centres = [(x, y) for y in range(40, 63, 2) for x in range(2, 63, 2)]
    case.frame()
    case.seen(TURN_START_ROW * sce.ARRAY)
    for _ in range(TURN_EVENTS):
        x, y = case.interior(0, centres)
        case.event(x, y, stamp)
    if any(partition.refreshes for partition in case.engine.partitions):
        raise sce.ModelError("a refresh inside the turn case")
    case.wait_frames()
    return case


BUILDERS = {
    "workload": workload,
    "ordering": ordering,
    "backpressure": backpressure,
    "time": time_case,
    "reset": reset_case,
    "readout_reset": readout_reset,
    "latency": latency,
    "mbist": mbist,
    "reset_decay": reset_decay,
    "frame_rate": frame_rate,
    "tdo_enable": tdo_enable,
    "half_turn": half_turn,
}


def main():
    sce.selftest()
    names = sys.argv[1:] or list(BUILDERS)
    for name in names:
        BUILDERS[name]().write()


if __name__ == "__main__":
    main()
