"""Record-level reference model of the Dezful-FCE chip.

The model follows each channel's fail beats, the ring configuration, drains
and resets, and predicts what does not depend on timing: the chain of every
bucket, the lines that leave the spill port with their reasons, the pool
occupancy and the ring counters. Where the outcome does depend on timing
(which record takes the last pool line when several could, or which record a
full queue drops), the model still picks one outcome but marks its line-level
prediction as inexact, and only the per-address totals remain binding.
"""

from dataclasses import dataclass, field

CHANNELS = 4
POOL_LINES = 1024
COUNT_MAX = 255

SEED_RESET = 0xFFFF
LIMIT_RESET = 4

REASON_CHAIN_FULL = 0
REASON_POOL_EMPTY = 1
REASON_DRAIN = 2

# counter widths in the ring segment
ACCEPTED_BITS = 16
REFUSED_BITS = 8
FRAME_ERROR_BITS = 6

# ring position of each partition segment; position 0 leaves first on ring_out
SEGMENT_BASE = {3: 0, 2: 104, 0: 208, 1: 312}


def crc16(seed, row, col):
    """CRC-16 with polynomial 0x1021 over {row, col}, MSB first, no final inversion."""
    crc = seed & 0xFFFF
    value = ((row & 0x3FFF) << 10) | (col & 0x3FF)
    for i in range(23, -1, -1):
        bit = (value >> i) & 1
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(seed, data):
    crc = seed & 0xFFFF
    for byte in data:
        for i in range(7, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((byte >> i) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def bucket_of(seed, row, col):
    crc = crc16(seed, row, col)
    return (crc & 0x1FF) ^ (crc >> 9)


def record_value(row, col, mask):
    return ((row & 0x3FFF) << 26) | ((col & 0x3FF) << 16) | (mask & 0xFFFF)


def record_beats(row, col, mask):
    """Four (frame, data) beats of one record, most significant first."""
    value = record_value(row, col, mask)
    return [(1 if i == 0 else 0, (value >> (30 - 10 * i)) & 0x3FF) for i in range(4)]


def spill_word(chan, reason, count, row, col, mask):
    return ((chan & 3) << 62) | ((reason & 3) << 60) | ((count & 0xFF) << 40) \
        | record_value(row, col, mask)


@dataclass
class Config:
    seed: int = SEED_RESET
    enable: int = 1
    drain: int = 0
    limit: int = LIMIT_RESET

    def ring_bits(self):
        return (self.seed & 0xFFFF) | (self.enable & 1) << 16 | (self.drain & 1) << 17 \
            | ((self.limit - 1) & 3) << 18

    def copy(self):
        return Config(self.seed, self.enable, self.drain, self.limit)


@dataclass
class Line:
    row: int
    col: int
    mask: int
    count: int = 1
    optional: bool = False

    def key(self):
        return (self.row, self.col)


@dataclass
class Spill:
    chan: int
    reason: int
    line: Line
    bucket: int
    drain_epoch: int
    head: bool = False

    def word(self):
        return spill_word(self.chan, self.reason, self.line.count,
                          self.line.row, self.line.col, self.line.mask)


@dataclass
class Channel:
    index: int
    working: Config = field(default_factory=Config)
    held: Config = field(default_factory=Config)
    chains: dict = field(default_factory=dict)
    rx_pos: int = 0
    rx_value: int = 0
    accepted: int = 0
    refused: int = 0
    frame_errors: int = 0
    optional_sent: int = 0
    drain_done: int = 0
    # buckets of records whose acceptance is open; nothing else may touch them
    optional_buckets: set = field(default_factory=set)

    def reset_core(self):
        self.working = Config()
        self.chains = {}
        self.rx_pos = 0
        self.rx_value = 0
        self.accepted = 0
        self.refused = 0
        self.frame_errors = 0
        self.optional_sent = 0
        self.drain_done = 0
        self.optional_buckets = set()

    def stored_lines(self):
        for bucket in sorted(self.chains):
            for line in self.chains[bucket]:
                yield bucket, line


class ModelError(Exception):
    pass


class Chip:
    """The four channels, the shared pool occupancy and the spill output."""

    def __init__(self):
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.pool_in_use = 0
        self.pool_empty_seen = False
        self.pool_full_at_segment = False
        self.spills = []
        self.window_start = 0
        self.drain_epoch = 0
        self.exact = True
        self.spill_lines_since_reset = 0

    # resets and configuration

    def core_reset(self):
        for chan in self.channels:
            chan.reset_core()
        self.pool_in_use = 0
        self.pool_empty_seen = False
        self.pool_full_at_segment = False
        self.exact = True
        self.spill_lines_since_reset = 0

    def ring_reset(self):
        for chan in self.channels:
            chan.held = Config()

    def ring_load(self, configs):
        for chan, config in zip(self.channels, configs):
            chan.held = config.copy()

    def ring_update(self):
        draining = [chan for chan in self.channels if chan.held.drain]
        if draining:
            self.drain_epoch += 1
        for chan in self.channels:
            chan.working = chan.held.copy()
        for chan in draining:
            self.drain(chan)

    def drain(self, chan):
        for bucket in sorted(chan.chains):
            chain = chan.chains[bucket]
            for position, line in enumerate(chain):
                self.spill(chan, REASON_DRAIN, line, bucket, head=position == 0)
            self.pool_in_use -= len(chain) - 1
        chan.chains = {}
        chan.optional_buckets = set()
        chan.drain_done = 1
        if all(not c.chains for c in self.channels):
            self.exact = True

    def begin_segment(self):
        """Start of traffic that runs concurrently on all channels."""
        self.pool_full_at_segment = self.pool_in_use >= POOL_LINES

    # fail port

    def beat(self, c, frame, data, status="normal"):
        """One clk_d4 beat of channel c; status says what happens to a record it completes."""
        chan = self.channels[c]
        if frame:
            if chan.rx_pos:
                chan.frame_errors += 1
            chan.rx_pos = 1
            chan.rx_value = data & 0x3FF
            return
        if not chan.rx_pos:
            return
        chan.rx_value = (chan.rx_value << 10) | (data & 0x3FF)
        chan.rx_pos += 1
        if chan.rx_pos < 4:
            return
        chan.rx_pos = 0
        value = chan.rx_value
        row = (value >> 26) & 0x3FFF
        col = (value >> 16) & 0x3FF
        mask = value & 0xFFFF
        self.record(c, row, col, mask, status)

    def record(self, c, row, col, mask, status="normal"):
        chan = self.channels[c]
        if status == "refused" or (status == "normal" and not chan.working.enable):
            chan.refused += 1
            return
        bucket = bucket_of(chan.working.seed, row, col)
        if status == "optional":
            chan.optional_sent += 1
            if bucket in chan.chains:
                # the record meets stored lines, so what follows depends on its fate
                self.exact = False
            else:
                chan.optional_buckets.add(bucket)
        else:
            if bucket in chan.optional_buckets:
                raise ModelError(f"channel {c}: record in bucket {bucket} of an open record")
            chan.accepted += 1
        self.lookup(chan, bucket, Line(row, col, mask, 1, status == "optional"))

    def lookup(self, chan, bucket, record):
        chain = chan.chains.setdefault(bucket, [])
        for line in chain:
            if line.key() == record.key():
                if line.optional != record.optional:
                    raise ModelError("an address takes both open and certain records")
                line.mask |= record.mask
                line.count = min(COUNT_MAX, line.count + 1)
                return
        if not chain:
            chain.append(record)
            return
        limit = chan.working.limit
        if len(chain) < limit and self.pool_in_use < POOL_LINES:
            self.pool_in_use += 1
            if self.pool_in_use >= POOL_LINES:
                self.pool_empty_seen = True
            chain.append(record)
            return
        if len(chain) < limit and not self.pool_full_at_segment:
            # the pool ran empty during concurrent traffic; which record met it first is open
            self.exact = False
        reason = REASON_CHAIN_FULL if len(chain) >= limit else REASON_POOL_EMPTY
        self.spill(chan, reason, chain.pop(0), bucket)
        chain.append(record)

    def spill(self, chan, reason, line, bucket, head=False):
        self.spills.append(Spill(chan.index, reason, line, bucket, self.drain_epoch, head))
        self.spill_lines_since_reset += 1

    # windows of spilled lines

    def mark(self):
        self.window_start = len(self.spills)

    def window(self):
        return self.spills[self.window_start:]

    def window_aggregate(self):
        """Per (chan, row, col): OR of masks, sum of counts, optional flag, bucket."""
        totals = {}
        for spill in self.window():
            key = (spill.chan, spill.line.row, spill.line.col)
            entry = totals.setdefault(key, {"mask": 0, "count": 0,
                                            "optional": spill.line.optional,
                                            "bucket": spill.bucket})
            entry["mask"] |= spill.line.mask
            entry["count"] += spill.line.count
            if entry["bucket"] != spill.bucket:
                entry["bucket"] = None
        return totals

    def window_count_offset(self, c):
        """Certain records accepted since reset whose count is not in this window's lines."""
        chan = self.channels[c]
        in_window = sum(s.line.count for s in self.window()
                        if s.chan == c and not s.line.optional)
        return chan.accepted - in_window

    # status

    def counters(self, c):
        chan = self.channels[c]
        return {
            "accepted": chan.accepted % (1 << ACCEPTED_BITS),
            "refused": chan.refused % (1 << REFUSED_BITS),
            "frame_errors": chan.frame_errors % (1 << FRAME_ERROR_BITS),
            "drain_done": chan.drain_done,
        }


def ring_image(configs):
    """448-bit ring contents with the given partition configurations and zero status."""
    image = 0
    for c, config in enumerate(configs):
        image |= config.ring_bits() << SEGMENT_BASE[c]
    return image


def self_test():
    # the byte-wise form must give the standard check value of this CRC
    assert crc16_bytes(0xFFFF, b"123456789") == 0x29B1
    for seed, row, col in ((0xFFFF, 0, 0), (0x1234, 0x2ABC, 0x155), (0, 0x3FFF, 0x3FF)):
        data = ((row << 10) | col).to_bytes(3, "big")
        assert crc16(seed, row, col) == crc16_bytes(seed, data)
    assert Config().ring_bits() == 0xDFFFF
    assert record_beats(0x3FFF, 0, 0)[0] == (1, 0x3FF)


if __name__ == "__main__":
    self_test()
    print("fce_ref self test passed")
