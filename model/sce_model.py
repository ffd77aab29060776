#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sce_model.py  Bit-exact reference model of the engine
# ----------------------------------------------------------------------------

LUT = (1024, 981, 939, 899, 861, 825, 790, 756, 724, 693, 664, 636, 609, 583, 558, 535)

ARRAY = 128
HALF = 64
SITES = ARRAY * ARRAY
NAMES = ("NW", "NE", "SW", "SE")

CMD_TIME = 0
CMD_WEIGHT = 1
CMD_DECAY = 2
CMD_CLEAR = 3
CMD_FRAME = 4
CMD_TICK = 5

IDLE_PERIOD_US = 1024
REFRESH_STEP_US = 16
BLOCKS = 1024


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Word helpers
# ----------------------------------------------------------------------------

def event_word(x, y, polarity, stamp):
    return ((x & 127) << 24) | ((y & 127) << 17) | ((polarity & 1) << 16) | (stamp & 0xFFFF)


def packet_word(command, index=0, value=0):
    return (1 << 31) | ((command & 15) << 27) | ((index & 0x7FF) << 16) | (value & 0xFFFF)


def weight_packet(polarity, offset, channel, weight, index_junk=0, value_junk=0):
    index = (index_junk << 8) | ((polarity & 1) << 7) | ((offset & 15) << 3) | (channel & 7)
    return packet_word(CMD_WEIGHT, index, (value_junk << 8) | (weight & 0xFF))


def decay_packet(channel, code, index_junk=0, value_junk=0):
    return packet_word(CMD_DECAY, (index_junk << 3) | (channel & 7), (value_junk << 4) | (code & 15))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def pack_site(channels, stamp):
    word = stamp & 0xFFFF
    for channel in range(5, -1, -1):
        word = (word << 8) | (channels[channel] & 0xFF)
    return word


def unpack_site(word):
    channels = [signed8(word >> (8 * channel)) for channel in range(6)]
    return channels, (word >> 48) & 0xFFFF


def bitreverse10(value):
    result = 0
    for bit in range(10):
        if value & (1 << bit):
            result |= 1 << (9 - bit)
    return result


# ----------------------------------------------------------------------------
# Update arithmetic
# ----------------------------------------------------------------------------

def elapsed(target, stamp):
    difference = signed16(target - stamp)
    return difference if difference > 0 else 0


def decay_factor(dt, code):
    whole = dt >> code
    fraction = ((dt << 4) >> code) & 15
    if whole >= 11:
        return 0
    return LUT[fraction] >> whole


def decay_channel(value, factor, rounding):
    magnitude = (abs(value) * factor + rounding) >> 10
    return -magnitude if value < 0 else magnitude


def saturate(value):
    return max(-128, min(127, value))


def update_site(word, target, half_life, rounding, weights=None):
    channels, stamp = unpack_site(word)
    dt = elapsed(target, stamp)
    result = []
    for channel in range(6):
        value = decay_channel(channels[channel], decay_factor(dt, half_life[channel]), rounding)
        if weights is not None:
            value = saturate(value + weights[channel])
        result.append(value)
    return pack_site(result, target)


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self, engine, index):
        self.engine = engine
        self.index = index
        self.x0 = HALF * (index & 1)
        self.y0 = HALF * (index >> 1)
        self.sites = [0] * (HALF * HALF)
        self.received = []
        self.refreshes = 0
        self.catchups = 0
        self.reset()

    def reset(self):
        self.weight = [[[0] * 6 for _ in range(9)] for _ in range(2)]
        self.half_life = [12] * 6
        self.pointer = 0
        self.sweep = 0
        self.due = None
        self.cleared = False
        self.catchup_target = None
        self.catchup_cause = None

    def global_site(self, local_x, local_y):
        return (self.y0 + local_y) * ARRAY + self.x0 + local_x

    def write(self, local_x, local_y, word, cause, tag):
        self.sites[local_y * HALF + local_x] = word
        self.engine.site_written(self.global_site(local_x, local_y), word, cause, tag)

    def advance_time(self, stamp, cause, tag):
        if self.catchup_target is not None:
            self.catch_up(tag)
        if self.due is None:
            if tag != "certain":
                raise ModelError("an uncertain word would set the first due time")
            if self.cleared:
                self.due = (stamp + REFRESH_STEP_US) & 0xFFFF
            else:
                self.catchup_target = stamp
                self.catchup_cause = cause
            return
        for _ in range(BLOCKS):
            if signed16(stamp - self.due) < 0:
                break
            if tag != "certain":
                raise ModelError("an uncertain word would trigger a refresh")
            self.refresh(self.due, cause, tag)
            self.refreshes += 1
            self.due = (self.due + REFRESH_STEP_US) & 0xFFFF

    # The first timestamp after rst_n issues before the catch-up, which runs
    # ahead of the next word with a timestamp. Its writes carry the first
    # word's cause, because a frame may show them as soon as that word is in.
    def catch_up(self, tag):
        if tag != "certain":
            raise ModelError("an uncertain word would run the catch-up sweep")
        target = self.catchup_target
        for _ in range(BLOCKS):
            self.refresh(target, self.catchup_cause, tag)
        self.catchups += 1
        self.catchup_target = None
        self.due = (target + REFRESH_STEP_US) & 0xFFFF

    def refresh(self, target, cause, tag):
        rounding = bitreverse10(self.sweep)
        base_x = 2 * (self.pointer % 32)
        base_y = 2 * (self.pointer // 32)
        for dy in range(2):
            for dx in range(2):
                local = (base_y + dy) * HALF + base_x + dx
                word = update_site(self.sites[local], target, self.half_life, rounding)
                self.write(base_x + dx, base_y + dy, word, cause, tag)
        self.pointer = (self.pointer + 1) % BLOCKS
        if self.pointer == 0:
            self.sweep = (self.sweep + 1) % 1024

    def take_event(self, local_x, local_y, polarity, stamp, cause, tag):
        self.received.append(("event", local_x, local_y, polarity, stamp))
        self.advance_time(stamp, cause, tag)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                site_x = local_x + dx
                site_y = local_y + dy
                if not (0 <= site_x < HALF and 0 <= site_y < HALF):
                    continue
                offset = (dy + 1) * 3 + (dx + 1)
                local = site_y * HALF + site_x
                word = update_site(self.sites[local], stamp, self.half_life, 512,
                                   self.weight[polarity][offset])
                self.write(site_x, site_y, word, cause, tag)

    def take_time(self, stamp, cause, tag):
        self.received.append(("time", stamp))
        self.advance_time(stamp, cause, tag)

    def take_command(self, word, cause, tag):
        self.received.append(("command", word))
        command = (word >> 27) & 15
        index = (word >> 16) & 0x7FF
        value = word & 0xFFFF
        if command in (CMD_WEIGHT, CMD_DECAY) and tag != "certain":
            raise ModelError("an uncertain configuration write")
        # Their order against a pending catch-up sweep is not specified, so a
        # case must not depend on it.
        if command in (CMD_DECAY, CMD_CLEAR, CMD_FRAME) and self.catchup_target is not None:
            raise ModelError("command %d while %s waits for its catch-up sweep" % (command, NAMES[self.index]))
        if command == CMD_WEIGHT:
            polarity = (index >> 7) & 1
            offset = (index >> 3) & 15
            channel = index & 7
            if offset <= 8 and channel <= 5:
                self.weight[polarity][offset][channel] = signed8(value)
        elif command == CMD_DECAY:
            channel = index & 7
            if channel <= 5:
                self.half_life[channel] = value & 15
        elif command == CMD_CLEAR:
            if tag != "certain":
                raise ModelError("an uncertain clear")
            for local_y in range(HALF):
                for local_x in range(HALF):
                    self.write(local_x, local_y, 0, cause, tag)
            self.cleared = True


# ----------------------------------------------------------------------------
# Engine: router, top registers, idle time keeper, frames
# ----------------------------------------------------------------------------

class Frame:
    def __init__(self, number, image, taint, cause):
        self.number = number
        self.image = image
        self.taint = taint
        self.cause = cause
        self.history = []
        self.open = True
        self.abandonable = False


class Engine:
    def __init__(self):
        self.partitions = [Partition(self, index) for index in range(4)]
        self.taint = set()
        self.frames = []
        self.reset_core()

    def reset_core(self):
        for partition in self.partitions:
            partition.reset()
        for frame in self.frames:
            if frame.open:
                frame.abandonable = True
                frame.open = False
        self.last_stamp = [None] * 4
        self.stamp_uncertain = [False] * 4
        self.stream_time = None
        self.stream_time_uncertain = False
        self.tick = 100

    # map access
    def site(self, global_index):
        partition = self.partitions[((global_index // ARRAY) // HALF) * 2 + (global_index % ARRAY) // HALF]
        local_x = (global_index % ARRAY) % HALF
        local_y = (global_index // ARRAY) % HALF
        return partition.sites[local_y * HALF + local_x]

    def image(self):
        return [self.site(index) for index in range(SITES)]

    def site_written(self, global_index, word, cause, tag):
        if tag == "maybe":
            self.taint.add(global_index)
        for frame in self.frames:
            if frame.open:
                frame.history.append((global_index, word, cause))

    def close_frames(self):
        for frame in self.frames:
            frame.open = False

    # router
    def send_time(self, partition_index, stamp, cause, tag):
        self.partitions[partition_index].take_time(stamp, cause, tag)
        self.last_stamp[partition_index] = stamp
        self.stamp_uncertain[partition_index] = tag != "certain"

    def set_stream_time(self, stamp, tag):
        if tag != "certain":
            if self.stream_time != stamp:
                self.stream_time_uncertain = True
        else:
            self.stream_time = stamp
            self.stream_time_uncertain = False

    def take(self, word, cause, tag="certain"):
        if word >> 31:
            self.take_packet(word, cause, tag)
        else:
            self.take_event(word, cause, tag)

    def take_event(self, word, cause, tag):
        x = (word >> 24) & 127
        y = (word >> 17) & 127
        polarity = (word >> 16) & 1
        stamp = word & 0xFFFF
        targets = set()
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                site_x = x + dx
                site_y = y + dy
                if 0 <= site_x < ARRAY and 0 <= site_y < ARRAY:
                    targets.add((site_y // HALF) * 2 + site_x // HALF)
        for index in range(4):
            partition = self.partitions[index]
            if index in targets:
                partition.take_event(x - partition.x0, y - partition.y0, polarity, stamp, cause, tag)
                self.last_stamp[index] = stamp
                self.stamp_uncertain[index] = tag != "certain"
                continue
            if self.last_stamp[index] is None:
                send = True
            else:
                send = signed16(stamp - self.last_stamp[index]) >= REFRESH_STEP_US
            if self.stamp_uncertain[index] or tag != "certain":
                # Either outcome must leave the partition unchanged.
                due = partition.due
                if partition.catchup_target is not None or (due is not None and signed16(stamp - due) >= 0):
                    raise ModelError("uncertain time word would refresh %s" % NAMES[index])
                if send:
                    partition.take_time(stamp, cause, "maybe")
                    self.last_stamp[index] = stamp
                    self.stamp_uncertain[index] = True
                continue
            if send:
                self.send_time(index, stamp, cause, tag)
        self.set_stream_time(stamp, tag)

    def take_packet(self, word, cause, tag):
        command = (word >> 27) & 15
        value = word & 0xFFFF
        if command == CMD_TIME:
            for index in range(4):
                self.send_time(index, value, cause, tag)
            self.set_stream_time(value, tag)
        elif command in (CMD_WEIGHT, CMD_DECAY, CMD_CLEAR, CMD_FRAME):
            if command == CMD_CLEAR or command == CMD_FRAME:
                # A clear waits for the frame's last read and a frame waits for the one before.
                self.close_frames()
            for partition in self.partitions:
                partition.take_command(word, cause, tag)
            if command == CMD_CLEAR:
                self.taint = set()
            if command == CMD_FRAME:
                if tag != "certain":
                    raise ModelError("an uncertain frame request")
                self.frames.append(Frame(len(self.frames), self.image(), set(self.taint), cause))
        elif command == CMD_TICK:
            if tag != "certain":
                raise ModelError("an uncertain tick write")
            self.tick = value & 0xFF
        # commands 6 to 15 are dropped

    def idle(self, microseconds, cause):
        """Real time without any word: returns the number of idle time words sent."""
        words = microseconds // IDLE_PERIOD_US
        remainder = microseconds % IDLE_PERIOD_US
        if remainder < 256 or remainder > 768:
            raise ModelError("idle gap of %d us is too close to an idle period boundary" % microseconds)
        if self.stream_time is None:
            # After rst_n the keeper waits for the first timestamp.
            return 0
        for _ in range(words):
            if self.stream_time_uncertain:
                raise ModelError("idle time word from an unknown stream time")
            stamp = (self.stream_time + IDLE_PERIOD_US) & 0xFFFF
            for index in range(4):
                self.send_time(index, stamp, cause, "certain")
            self.stream_time = stamp
        return words


# ----------------------------------------------------------------------------
# Self-check of the arithmetic
# ----------------------------------------------------------------------------

def selftest():
    for fraction in range(16):
        assert LUT[fraction] == int(1024 * 2 ** (-fraction / 16) + 0.5)
    assert bitreverse10(1) == 512 and bitreverse10(3) == 768
    assert decay_factor(0, 12) == 1024
    assert decay_factor(4096, 12) == 512
    assert decay_factor(4096 * 11, 12) == 0
    assert decay_factor(4096 * 10, 12) == 1
    assert decay_channel(-128, 1024, 1023) == -128
    assert decay_channel(100, 512, 512) == 50
    assert decay_channel(-3, 512, 512) == -2
    assert elapsed(5, 10) == 0 and elapsed(3, 0xFFFF) == 4
    word = pack_site([1, -1, 127, -128, 0, 5], 0xBEEF)
    assert unpack_site(word) == ([1, -1, 127, -128, 0, 5], 0xBEEF)
    assert update_site(word, 0xBEEF, [12] * 6, 512, [1] * 6) == pack_site([2, 0, 127, -127, 1, 6], 0xBEEF)
    return True


if __name__ == "__main__":
    selftest()
    print("sce_model self-check passed")
