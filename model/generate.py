#!/usr/bin/env python3

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import quadrille_model as qm  # noqa: E402

CHANNELS = 5
MAGIC = 0x5148434153453031  # "QHCASE01"
HEADER_WORDS = 16
FRAME_WORDS = 16
VARIANT_WORDS = 8
CASE_WORDS = 1 << 16
QUEUE_RECORDS = 64

WRITE_OFFSETS = 1
STOP_UNDER_TRAFFIC = 2
ABORTED = 4
OVERFLOW = 8

RUNS = [
    ("traffic", 1),
    ("traffic", 2),
    ("hits", 1),
    ("forward", 1),
    ("review", 1),
    ("bus", 1),
    ("backpressure", 1),
    ("reset_alone", 1),
    ("reset_together", 3),
    ("reset_together", 4),
    ("reset_handshake", 1),
    ("workload", 1),
    ("gating", 1),
]


def phase_code(text):
    assert len(text) == 4
    return int.from_bytes(text.encode("ascii"), "big")


def pack_offsets(offsets):
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(offsets))


# STIMULUS HELPERS

def random_config(rng, bin_shift=None, range_start=None, sorted_boundaries=None):
    if bin_shift is None:
        bin_shift = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12, 13, 15])
    span = 256 << bin_shift
    if range_start is None:
        top = max(1, (1 << 24) - span)
        range_start = rng.randrange(top) if rng.random() < 0.8 else rng.randrange(1 << 24)
    weights = tuple(rng.randint(1, 255) for _ in range(4))
    most = sum(63 * weight for weight in weights)
    cuts = sorted(rng.sample(range(most // 20, most * 17 // 20), 3))
    if sorted_boundaries is None:
        sorted_boundaries = rng.random() < 0.7
    if not sorted_boundaries:
        rng.shuffle(cuts)
    return qm.Config(range_start, bin_shift, weights, tuple(cuts))


def class_limits(config, photon_class):
    ordered = sorted(config.boundaries)
    most = config.photons([63] * 4)
    low = 0 if photon_class == 0 else ordered[photon_class - 1] + 1
    high = most if photon_class == 3 else ordered[photon_class]
    return low, min(high, most)


def tots_for_class(config, photon_class, rng, tot3=None):
    low, high = class_limits(config, photon_class)
    if low > high:
        return None
    for _ in range(400):
        target = rng.randint(low, high)
        tots = [0, 0, 0, 0]
        order = rng.sample(range(4), 4)
        if tot3 is not None:
            tots[3] = tot3
            order.remove(3)
        remaining = target - config.photons(tots)
        for position, index in enumerate(order):
            weight = config.weights[index]
            most = min(63, max(0, remaining) // weight) if weight else 0
            if position == len(order) - 1:
                tots[index] = most
            else:
                tots[index] = rng.randint(most // 2, most)
            remaining -= weight * tots[index]
        if config.photon_class(tots) == photon_class:
            return tots
    return None


def rise_for_bin(config, bin_number, rng):
    rise = config.range_start + (bin_number << config.bin_shift) + rng.randrange(1 << config.bin_shift)
    return rise if rise <= 0xFFFFFF else None


def event_in_bin(config, bin_number, photon_class, rng, tot3=None):
    rise = rise_for_bin(config, bin_number, rng)
    tots = tots_for_class(config, photon_class, rng, tot3)
    if rise is None or tots is None:
        return None
    return qm.pack_event(rise, tots)


def out_of_range_event(config, rng):
    candidates = []
    if config.range_start > 0:
        candidates.append(rng.randrange(config.range_start))
    above = config.range_start + (256 << config.bin_shift)
    if above <= 0xFFFFFF:
        candidates.append(rng.randint(above, 0xFFFFFF))
    if not candidates:
        return None
    tots = [rng.randrange(64) for _ in range(4)]
    return qm.pack_event(rng.choice(candidates), tots)


def return_events(config, rng, center, photon_class, count, spread):
    events = []
    for _ in range(count * 3):
        if len(events) == count:
            break
        bin_number = min(255, max(0, round(rng.gauss(center, spread))))
        word = event_in_bin(config, bin_number, photon_class, rng)
        if word is not None:
            events.append(word)
    return events


def reachable_top_bin(config):
    return min(255, (0xFFFFFF - config.range_start) >> config.bin_shift)


def traffic_events(config, rng, returns=None, noise=None, out_of_range=None):
    top = reachable_top_bin(config)
    events = []
    if returns is None:
        returns = rng.randint(1, 5)
    for _ in range(returns):
        photon_class = rng.randrange(4)
        center = rng.randint(0, top)
        events += return_events(config, rng, center, photon_class, rng.randint(5, 90),
                                rng.choice([0.4, 0.8, 1.2, 2.0]))
    if noise is None:
        noise = rng.randint(0, 30)
    for _ in range(noise):
        word = event_in_bin(config, rng.randint(0, top), rng.randrange(4), rng)
        if word is not None:
            events.append(word)
    if out_of_range is None:
        out_of_range = rng.randint(0, 8)
    for _ in range(out_of_range):
        word = out_of_range_event(config, rng)
        if word is not None:
            events.append(word)
    rng.shuffle(events)
    return events


def gaps_for(events, rng, pattern=None):
    if pattern is None:
        pattern = rng.choice(["full", "short", "long", "bursts"])
    gaps = []
    for index in range(len(events)):
        if pattern == "full":
            gaps.append(0)
        elif pattern == "short":
            gaps.append(rng.randint(0, 3))
        elif pattern == "long":
            gaps.append(rng.randint(0, 12))
        else:
            gaps.append(0 if index % 8 else rng.randint(4, 30))
    return list(zip(events, gaps))


def bursts(events, burst, gap):
    return [(word, gap if index % burst == 0 and index else 0) for index, word in enumerate(events)]


def random_table(rng):
    table = []
    value = rng.randrange(600)
    for index in range(qm.TABLE_ENTRIES):
        value = max(0, value + rng.randint(-40, 90))
        entry = value
        if rng.random() < 0.04:
            entry = rng.randrange(1 << 28)
        table.append(entry & qm.TABLE_MASK)
    return table


def random_offsets(rng, wide=False):
    if wide:
        return [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(3)]
    return [rng.randint(-400, 400) for _ in range(3)]


def saturating_offsets(plan, config, events, channel, rng):
    """Offsets next to the limits, chosen so that the update of this frame saturates."""
    frame = qm.Frame(config)
    for word in events:
        frame.take(word)
    step = plan.walk_step
    for _ in range(400):
        offsets = [rng.choice([-32768 + rng.randrange(step), 32767 - rng.randrange(step), rng.randint(-500, 500)])
                   for _ in range(3)]
        after = qm.read_out(frame, channel, offsets, step, plan.table).offsets
        if any(new != old and abs(new - old) != step for old, new in zip(offsets, after)):
            return offsets
    return random_offsets(rng, wide=True)


# PLAN

class Plan:
    """Frames of one run, in the order in which the testbench takes them."""

    def __init__(self, name, seed, walk_step):
        self.name = name
        self.seed = seed
        self.rng = random.Random(f"{name}:{seed}")
        self.walk_step = walk_step
        self.table = random_table(random.Random(f"{name}:{seed}:table"))
        self.frames = []
        self.variants = []
        self.events = []
        self.records = []
        self.params = []
        self.table_used = set()
        self.offsets = [[0, 0, 0] for _ in range(CHANNELS)]

    def reset_core(self):
        self.offsets = [[0, 0, 0] for _ in range(CHANNELS)]

    def variant(self, frame, channel, offsets):
        readout = qm.read_out(frame, channel, offsets, self.walk_step, self.table)
        if readout.peaks[3] is not None:
            index = ((frame.sat_sum * 16) // frame.sat_count) >> 3
            self.table_used |= {index, index + 1}
        self.variants.append([frame.event_count, len(self.records), len(readout.records),
                              frame.out_of_range, frame.sat_tot3_register, 0,
                              pack_offsets(readout.offsets), 0])
        self.records += readout.records
        return readout

    def frame(self, phase, channel, config, timed_events, write_offsets=None,
              stop_after=None, aborted=False, repeats=1, overflow_from=None):
        if write_offsets is not None:
            self.offsets[channel] = list(write_offsets)
        before = self.offsets[channel]
        assert before is not None, "offsets unknown: the frame must write them"
        assert repeats == 1 or stop_after is None
        assert all(0 <= gap < 256 for _, gap in timed_events)
        events = [word for word, _ in timed_events] * repeats
        flags = (WRITE_OFFSETS if write_offsets is not None else 0)
        variant_first = len(self.variants)
        kmin = len(events)
        if aborted:
            flags |= ABORTED
        elif stop_after is None:
            frame = qm.Frame(config)
            for word in events:
                frame.take(word)
            readout = self.variant(frame, channel, before)
            self.offsets[channel] = readout.offsets
        else:
            flags |= STOP_UNDER_TRAFFIC if overflow_from is None else OVERFLOW
            kmin = stop_after
            frame = qm.Frame(config)
            for count, word in enumerate(events, start=1):
                frame.take(word)
                if count >= stop_after:
                    self.variant(frame, channel, before)
            self.offsets[channel] = None
        self.frames.append([phase_code(phase), channel, config.range_start, config.bin_shift,
                            config.weights_register, config.boundary01_register,
                            config.boundary2_register, pack_offsets(before), flags,
                            len(self.events), len(timed_events), variant_first,
                            len(self.variants) - variant_first, kmin, stop_after or 0, repeats])
        self.events += [(word & ((1 << 48) - 1)) | (gap << 48) for word, gap in timed_events]
        return len(self.frames) - 1

    def words(self):
        frame_base = HEADER_WORDS
        variant_base = frame_base + FRAME_WORDS * len(self.frames)
        event_base = variant_base + VARIANT_WORDS * len(self.variants)
        record_base = event_base + len(self.events)
        table_base = record_base + len(self.records)
        total = table_base + qm.TABLE_ENTRIES
        assert total <= CASE_WORDS, f"{self.name}: {total} words"
        assert len(self.params) <= 5
        mask = sum(1 << index for index in self.table_used)
        header = [MAGIC, len(self.frames), frame_base, variant_base, event_base, record_base,
                  table_base, self.walk_step, total, mask & ((1 << 64) - 1), mask >> 64]
        header += (self.params + [0] * 5)[:5]
        body = [word for frame in self.frames for word in frame]
        body += [word for variant in self.variants for word in variant]
        body += self.events + self.records + self.table
        return header + body


# RUNS

def plan_traffic(seed):
    plan = Plan("traffic", seed, random.Random(f"traffic-step:{seed}").randint(1, 60))
    rng = plan.rng
    empty = (rng.randrange(1, 3), rng.randrange(CHANNELS))
    for round_number in range(3):
        for channel in range(CHANNELS):
            bin_shift = None
            offsets = None
            if round_number == 0:
                offsets = random_offsets(rng)
            if (round_number, channel) == (1, 1):
                bin_shift = 15
            config = random_config(rng, bin_shift=bin_shift)
            if (round_number, channel) == empty:
                events = []
            elif (round_number, channel) == (2, 0):
                events = traffic_events(config, rng)
                top = reachable_top_bin(config)
                for _ in range(40):
                    word = event_in_bin(config, rng.randint(0, top), 3, rng, tot3=63)
                    if word is not None:
                        events.append(word)
            else:
                events = traffic_events(config, rng)
            if (round_number, channel) == (0, 3):
                offsets = saturating_offsets(plan, config, events, channel, rng)
            plan.frame("TRAF", channel, config, gaps_for(events, rng), write_offsets=offsets)
    return plan


def hits_config():
    return qm.Config(range_start=0x1000, bin_shift=0, weights=(1, 2, 4, 8), boundaries=(20, 100, 400))


def hit_patterns(config, rng, count):
    def events_of(bins_and_classes):
        words = []
        for bin_number, photon_class in itertools.islice(itertools.cycle(bins_and_classes), count):
            words.append(event_in_bin(config, bin_number, photon_class, rng))
        return words

    return [
        events_of([(100, 1)]),
        events_of([(120, 2), (121, 2)]),
        events_of([(61, 0), (62, 0)]) + events_of([(0, 0)])[: count // 4] + events_of([(255, 3)])[: count // 4],
        events_of([(200, 0), (200, 3)]),
        events_of([(40, 1), (41, 3), (40, 3), (41, 1)]),
        events_of([(77, 3)]),
        events_of([(254, 2), (255, 2)]),
        events_of([(20, 0), (20, 0), (21, 0), (18, 2), (19, 2), (19, 2)]),
    ]


def plan_hits(seed):
    plan = Plan("hits", seed, 7)
    config = hits_config()
    for index, events in enumerate(hit_patterns(config, plan.rng, 600)):
        channel = index % CHANNELS
        offsets = [index * 5, -index * 3, index] if index < CHANNELS else None
        plan.frame("HITS", channel, config, [(word, 0) for word in events], write_offsets=offsets)
    plan_saturation(plan)
    plan_ramp(plan)
    return plan


def plan_saturation(plan):
    """Frames of 65,600 events, beyond every 16-bit counter."""
    rng = plan.rng
    config = hits_config()
    plan.frame("HSAT", 0, config, [(event_in_bin(config, 100, 1, rng), 0)], repeats=65600)
    plan.frame("HSAT", 1, config, [(qm.pack_event(0x0800, [5, 0, 0, 0]), 0)], repeats=65600)
    block = [event_in_bin(config, 200, 2, rng) for _ in range(1024)] + [event_in_bin(config, 201, 2, rng)]
    plan.frame("HSAT", 2, config, [(word, 0) for word in block], repeats=64)
    block = [event_in_bin(config, 128, photon_class, rng) for photon_class in range(4)]
    plan.frame("HSAT", 3, config, [(word, 0) for word in block], repeats=16400)


# one bin per class, with the boundaries unsorted on channels 1 and 4
RAMP_CONFIGS = [
    qm.Config(range_start=0x1000, bin_shift=0, weights=(1, 2, 4, 8), boundaries=(20, 100, 400)),
    qm.Config(range_start=0x23456, bin_shift=3, weights=(3, 5, 7, 9), boundaries=(300, 60, 700)),
    qm.Config(range_start=0xFF0000, bin_shift=8, weights=(255, 255, 255, 255), boundaries=(1000, 20000, 40000)),
    qm.Config(range_start=0, bin_shift=1, weights=(1, 1, 1, 1), boundaries=(0, 1, 2)),
    qm.Config(range_start=0x7FF00, bin_shift=0, weights=(0, 16, 0, 200), boundaries=(4000, 150, 9000)),
]
RAMP_BINS = [
    (0, 255, 128, 1),
    (64, 64, 64, 64),
    (15, 16, 255, 0),
    (200, 201, 202, 203),
    (90, 170, 3, 254),
]
RAMP_RUNS = [1, 2, 3, 4, 4, 3, 2, 1, 5, 5, 5, 5]
RAMP_REPEATS = 411


def plan_ramp(plan):
    """Every channel takes one bin of each class from 0 past 4,100 counts, all channels at once."""
    rng = plan.rng
    for channel, (config, bins) in enumerate(zip(RAMP_CONFIGS, RAMP_BINS)):
        block = []
        for index, length in enumerate(RAMP_RUNS):
            photon_class = (index + channel) % 4
            for _ in range(length):
                word = event_in_bin(config, bins[photon_class], photon_class, rng)
                assert word is not None, f"no event for channel {channel} class {photon_class}"
                block.append(word)
        frame = qm.Frame(config)
        for word in block * RAMP_REPEATS:
            frame.take(word)
        for photon_class, bin_number in enumerate(bins):
            counters = frame.histogram[photon_class]
            assert counters[bin_number] == sum(counters) > 4100
        plan.frame("HRMP", channel, config, [(word, 0) for word in block], repeats=RAMP_REPEATS)


def plan_forward(seed):
    plan = Plan("forward", seed, 9)
    config = hits_config()
    patterns = hit_patterns(config, plan.rng, 240)
    for index, events in enumerate(patterns):
        channel = index % CHANNELS
        offsets = [3, -3, 0] if index < CHANNELS else None
        plan.frame("FWRD", channel, config, bursts(events, 6, 24), write_offsets=offsets)

    # one long burst of one event overflows the FIFO; any set of taken events gives the same records
    for channel in range(CHANNELS):
        word = event_in_bin(config, 33 + channel, 2, plan.rng)
        plan.frame("FOVF", channel, config, [(word, 0)] * 300, stop_after=100, overflow_from=100)

    # saturated frames, one after another, each with a walk lookup
    config = qm.Config(range_start=0x1000, bin_shift=4, weights=(1, 2, 4, 8), boundaries=(20, 100, 400))
    for index in range(40):
        events = [event_in_bin(config, 150 + index, 3, plan.rng) for _ in range(6)]
        plan.frame("FTAB", index % CHANNELS, config, [(word, 1) for word in events],
                   write_offsets=[0, 0, 0] if index < CHANNELS else None)
    return plan


def plan_review(seed):
    plan = Plan("review", seed, 11)
    plan.table_used = set(range(qm.TABLE_ENTRIES))
    rng = plan.rng

    # empty and single-class frames
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=2, sorted_boundaries=True)
        if channel == 0:
            events = []
        elif channel == 1:
            events = return_events(config, rng, 90, 0, 60, 1.0)
        elif channel == 2:
            events = return_events(config, rng, 30, 3, 50, 1.0)
        else:
            events = return_events(config, rng, 50, 0, 40, 1.0) + return_events(config, rng, 140, 2, 70, 1.5)
            rng.shuffle(events)
        plan.frame("DR6 ", channel, config, gaps_for(events, rng, "short"),
                   write_offsets=random_offsets(rng))

    # one return, stream ready
    config = random_config(rng, bin_shift=3)
    plan.frame("DR2A", 0, config, [(event_in_bin(config, 17, 1, rng), 0)])

    # bin 255 in one frame only
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=0, range_start=0x2000)
        bins = [[255], [254, 255], [255, 10], [0, 255], [253, 255]][channel]
        events = [event_in_bin(config, rng.choice(bins), rng.randrange(4), rng) for _ in range(30)]
        plan.frame("DR2B", channel, config, gaps_for(events, rng, "full"))
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=0, range_start=0x2000)
        events = [[], [event_in_bin(config, 50, 1, rng)] * 3,
                  [event_in_bin(config, 200, 2, rng) for _ in range(2)],
                  [event_in_bin(config, 254, 0, rng)],
                  [event_in_bin(config, 1, 3, rng) for _ in range(2)]][channel]
        plan.frame("DR2C", channel, config, gaps_for(events, rng, "full"))

    # stopped under full traffic, then re-armed
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=rng.choice([0, 4, 9]))
        events = []
        while len(events) < 700:
            events += traffic_events(config, rng, returns=4, noise=40, out_of_range=4)
        events = events[:700]
        plan.frame("DR5S", channel, config, [(word, 0) for word in events], stop_after=250)
    for channel in range(CHANNELS):
        config = random_config(rng)
        events = traffic_events(config, rng)
        plan.frame("DR5R", channel, config, gaps_for(events, rng, "full"),
                   write_offsets=random_offsets(rng))

    # stopped under traffic into bin 0, which the readout reads first
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=0)
        events = [event_in_bin(config, 0, 0, rng) for _ in range(400)]
        plan.frame("DR5Z", channel, config, [(word, 0) for word in events], stop_after=250)
    return plan


def plan_bus(seed):
    plan = Plan("bus", seed, 3)
    rng = plan.rng
    for channel in range(CHANNELS):
        config = random_config(rng)
        events = traffic_events(config, rng, returns=2, noise=5, out_of_range=2)
        plan.frame("BUS ", channel, config, gaps_for(events, rng, "short"),
                   write_offsets=random_offsets(rng))
    return plan


def four_class_events(config, rng):
    events = []
    centers = rng.sample(range(5, reachable_top_bin(config) - 5), 4)
    for photon_class, center in enumerate(centers):
        events += return_events(config, rng, center, photon_class, rng.randint(8, 25), 1.0)
    rng.shuffle(events)
    return events


def plan_backpressure(seed):
    plan = Plan("backpressure", seed, 5)
    rng = plan.rng
    # 16 frames of 4 records fill the 64-entry return queue exactly
    for index in range(QUEUE_RECORDS // 4):
        channel = index % CHANNELS
        config = random_config(rng, bin_shift=rng.choice([0, 2, 5]))
        offsets = random_offsets(rng) if index < CHANNELS else None
        plan.frame("BPRS", channel, config, gaps_for(four_class_events(config, rng), rng, "short"),
                   write_offsets=offsets)
    assert len(plan.records) == QUEUE_RECORDS
    plan_table_lookups(plan)
    for channel in range(CHANNELS - 1):
        config = random_config(rng, bin_shift=1)
        plan.frame("BPST", channel, config, gaps_for(four_class_events(config, rng), rng, "full"))
    config = random_config(rng, bin_shift=4)
    events = []
    while len(events) < 500:
        events += traffic_events(config, rng, returns=3, noise=20)
    plan.frame("BPEV", CHANNELS - 1, config, [(word, 0) for word in events[:500]])
    for channel in range(CHANNELS):
        config = random_config(rng)
        plan.frame("BPFL", channel, config, gaps_for(traffic_events(config, rng), rng, "full"))
    return plan


TABLE_SWEEP_FRAMES = 17
RELEASE_EDGES = 24


def plan_table_lookups(plan):
    """Frames of classes 0, 1 and 3, each with one walk lookup that the testbench moves against a table access.

    The first frame fills the two places that the full queue leaves in the output buffer. Their own random
    stream keeps the later frames of the run unchanged. Every saturated event of a frame has the same tot3
    (20 to 30), so its lookup reads two entries from 40 to 61. The testbench reads entry 2 k + 1 and writes
    entry 64 + k around the lookup of the k-th frame, and those entries are never looked up."""
    rng = random.Random(f"{plan.name}:{plan.seed}:table-lookups")
    config = qm.Config(range_start=0x4000, bin_shift=2, weights=(2, 3, 5, 9), boundaries=(150, 400, 700))
    for index in range(TABLE_SWEEP_FRAMES):
        channel = index % CHANNELS
        tot3 = rng.randint(20, 30)
        events = return_events(config, rng, rng.randint(20, 60), 0, 12, 0.8)
        events += return_events(config, rng, rng.randint(70, 110), 1, 12, 0.8)
        events += [event_in_bin(config, rng.randint(120, 200), 3, rng, tot3=tot3) for _ in range(10)]
        rng.shuffle(events)
        events = [word for word in events if word is not None]
        plan.frame("BPTB", channel, config, gaps_for(events, rng, "short"))
        plan.table_used |= {2 * tot3, 2 * tot3 + 1, 2 * index + 1, 64 + index}


def edge_events(config, rng, count):
    """Events that fill bins 254 and 255 first, then spread over the range."""
    events = [event_in_bin(config, rng.choice([254, 255]), rng.randrange(4), rng) for _ in range(60)]
    events = [word for word in events if word is not None]
    while len(events) < count:
        events += traffic_events(config, rng, returns=2, noise=10, out_of_range=1)
    return events[:count]


def small_frame(config, rng):
    """A few low counts away from bins 254 and 255, so that old counts there would win."""
    events = []
    for photon_class in range(4):
        events += return_events(config, rng, rng.randint(20, 200), photon_class, rng.randint(2, 6), 0.6)
    rng.shuffle(events)
    return events


def plan_reset_alone(seed):
    plan = Plan("reset_alone", seed, 13)
    rng = plan.rng
    index = rng.randrange(qm.TABLE_ENTRIES)
    plan.params = [index, plan.table[index] ^ 0x5A5A5A5]
    plan.table_used.add(index)

    def edge_config():
        return random_config(rng, bin_shift=0, range_start=rng.randrange(1 << 20))

    def small_round(phase, offsets=False):
        for channel in range(CHANNELS):
            config = edge_config()
            plan.frame(phase, channel, config, gaps_for(small_frame(config, rng), rng, "short"),
                       write_offsets=random_offsets(rng) if offsets else None)

    # rst_fe_n under traffic on channels 0 to 2
    for channel in range(3):
        config = edge_config()
        plan.frame("RA_F", channel, config, gaps_for(edge_events(config, rng, 300), rng, "short"),
                   write_offsets=random_offsets(rng), aborted=True)
    small_round("RA_G", offsets=True)

    # rst_core_n under traffic
    for channel in range(CHANNELS):
        config = edge_config()
        plan.frame("RA_C", channel, config, gaps_for(edge_events(config, rng, 500), rng, "short"),
                   aborted=True)
    plan.reset_core()
    small_round("RA_H")

    # rst_ahb_n under traffic
    for channel in range(CHANNELS):
        config = random_config(rng)
        events = traffic_events(config, rng, returns=4, noise=20)
        plan.frame("RA_A", channel, config, gaps_for(events, rng, "short"))

    # each reset after a completed frame
    small_round("RA_D")
    small_round("RA_D")
    plan.reset_core()
    small_round("RA_D", offsets=True)

    # commands during resets, then a last frame
    plan.reset_core()
    small_round("RA_E")
    return plan


def plan_reset_together(seed):
    plan = Plan("reset_together", seed, 17)
    rng = plan.rng
    iterations = 3
    plan.params = [iterations]
    for _ in range(iterations):
        for channel in range(CHANNELS):
            config = random_config(rng)
            events = traffic_events(config, rng, returns=rng.randint(2, 5), noise=40)
            plan.frame("RT_R", channel, config, gaps_for(events, rng), write_offsets=random_offsets(rng))
        plan.reset_core()
        for channel in range(CHANNELS):
            config = random_config(rng)
            plan.frame("RT_C", channel, config, gaps_for(small_frame(config, rng), rng, "short"))
    return plan


def zeroed_variants(config):
    """Every configuration that mixes reset registers into the captured one."""
    fields = {
        "range_start": 0,
        "bin_shift": 0,
        "weights": (0, 0, 0, 0),
        "boundaries": (0, 0, 0),
    }
    single = []
    for index in range(4):
        weights = list(config.weights)
        weights[index] = 0
        single.append({"weights": tuple(weights)})
    for index in range(3):
        boundaries = list(config.boundaries)
        boundaries[index] = 0
        single.append({"boundaries": tuple(boundaries)})
    whole = [dict(zip(names, [fields[name] for name in names]))
             for size in range(1, 5) for names in itertools.combinations(fields, size)]
    for change in single + whole:
        values = dict(config.__dict__)
        values.update(change)
        yield qm.Config(**values)


def plan_reset_handshake(seed):
    plan = Plan("reset_handshake", seed, 19)
    rng = plan.rng
    for channel in range(CHANNELS):
        while True:
            config = random_config(rng, bin_shift=rng.choice([1, 2, 3]), sorted_boundaries=True)
            config.range_start = rng.randint(1 << 16, 1 << 20)
            events = four_class_events(config, rng)
            offsets = random_offsets(rng)
            _, reference = qm.run_frame(config, events, channel, offsets, plan.walk_step, plan.table)
            if all(qm.run_frame(other, events, channel, offsets, plan.walk_step, plan.table)[1].records
                   != reference.records for other in zeroed_variants(config)):
                break
        plan.frame("RH_S", channel, config, gaps_for(events, rng, "short"), write_offsets=offsets)
        plan.offsets[channel] = None

    # one event repeated on every clk_fe edge from the release of rst_fe_n, so that EVENT_COUNT gives
    # the first edge at which one was taken
    rng = random.Random(f"{plan.name}:{plan.seed}:release")
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=2, sorted_boundaries=True)
        word = event_in_bin(config, rng.randint(10, 240), rng.randrange(3), rng)
        plan.frame("RH_F", channel, config, [(word, 0)] * RELEASE_EDGES, stop_after=1,
                   write_offsets=random_offsets(rng))
    return plan


def plan_workload(seed):
    plan = Plan("workload", seed, 23)
    rng = plan.rng
    cycles = 4200
    plan.params = [cycles]
    for channel in range(CHANNELS):
        config = random_config(rng, bin_shift=rng.choice([2, 5, 8]), sorted_boundaries=True)
        events = []
        top = reachable_top_bin(config)
        while len(events) < cycles:
            if channel == 0:
                # enough saturated events to stop the 12-bit saturated count
                word = event_in_bin(config, rng.randint(0, top), 3, rng, tot3=rng.randint(0, 12))
                events += [word] if word is not None else []
            elif channel == 1:
                # tot3 of 63 stops the 16-bit saturated sum first, and the small ones would still fit after it
                if rng.random() < 0.6:
                    tot3 = 63 if rng.random() < 0.8 else rng.randint(0, 3)
                    word = event_in_bin(config, rng.randint(0, top), 3, rng, tot3=tot3)
                else:
                    word = event_in_bin(config, rng.randint(0, top), rng.randrange(3), rng)
                events += [word] if word is not None else []
            else:
                events += traffic_events(config, rng, returns=6, noise=60, out_of_range=10)
        plan.frame("WORK", channel, config, [(word, 0) for word in events[:cycles]],
                   write_offsets=random_offsets(rng))
    return plan


def plan_gating(seed):
    plan = Plan("gating", seed, 29)
    rng = plan.rng
    for phase in ("GATE", "GATA"):
        for channel in range(CHANNELS):
            config = random_config(rng)
            events = traffic_events(config, rng, returns=2, noise=10, out_of_range=2)
            plan.frame(phase, channel, config, gaps_for(events, rng, "short"),
                       write_offsets=random_offsets(rng) if phase == "GATE" else None)
    return plan


PLANS = {
    "traffic": plan_traffic,
    "hits": plan_hits,
    "forward": plan_forward,
    "review": plan_review,
    "bus": plan_bus,
    "backpressure": plan_backpressure,
    "reset_alone": plan_reset_alone,
    "reset_together": plan_reset_together,
    "reset_handshake": plan_reset_handshake,
    "workload": plan_workload,
    "gating": plan_gating,
}


def write_case(plan, folder):
    path = folder / f"{plan.name}_{plan.seed}.hex"
    lines = [f"// Generated by 'python3 model/generate.py' from seed {plan.seed}; do not edit."]
    lines += [f"{word & ((1 << 64) - 1):016x}" for word in plan.words()]
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases/.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, seed in RUNS:
        plan = PLANS[name](seed)
        path = write_case(plan, folder)
        print(f"{path.name}: {len(plan.frames)} frames, {len(plan.events)} events, "
              f"{len(plan.records)} records")


if __name__ == "__main__":
    main()
