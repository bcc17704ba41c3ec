#!/usr/bin/env python3
# Yaupon-PKT testbench cases

import argparse
import math
import os
import random
import sys

from yaupon_model import (
    COUNT_MAX,
    LANES,
    OPCODE_CONFIG,
    OPCODE_MARK,
    OPCODE_NOP,
    OPCODE_ZONE_END,
    PIXELS,
    REGISTER_ADDRESS,
    SLOTS,
    PeakTrackerModel,
    arrival_update,
    control_beat,
    readout_word,
    sweep_update,
    timestamp_beat,
    word_center,
    word_count,
    Config,
    EMPTY_SET,
)

GENERATOR = "model/make_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
BEAT_DIGITS = 23
WORD_DIGITS = 9
BIN_LIMIT = 2048


class CaseBuilder:
    """Collects the beats of one case, with content in the fields the block ignores."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.beats = []
        self.meta = {}

    def filler(self, lane):
        return self.rng.randrange(PIXELS), self.rng.randrange(BIN_LIMIT)

    def arrivals(self, arrivals, gap=0):
        self.beats.append(timestamp_beat(arrivals, gap=gap, filler=self.filler))

    def lane_arrival(self, lane, pixel, bin_value, gap=0):
        arrivals = [None] * LANES
        arrivals[lane] = (pixel, bin_value)
        self.arrivals(arrivals, gap=gap)

    def control(self, opcode, address=0, value=0, gap=0):
        self.beats.append(
            control_beat(
                opcode,
                address=address,
                value=value,
                gap=gap,
                junk_valid=self.rng.randrange(16),
                junk_pixels=self.rng.getrandbits(32),
                junk_bins=self.rng.getrandbits(44),
            )
        )

    def config(self, name, value, gap=0):
        self.control(OPCODE_CONFIG, REGISTER_ADDRESS[name], value, gap=gap)

    def inject(self, lane, slot, gap=0):
        self.config("parity_inject", 0x10 | (lane << 2) | slot, gap=gap)

    def mark(self, gap=0):
        self.control(OPCODE_MARK, gap=gap)

    def zone_end(self, gap=0):
        self.control(OPCODE_ZONE_END, gap=gap)

    def nop(self, gap=0):
        self.control(OPCODE_NOP, gap=gap)


def noise_bin(rng, avoid=(), distance=12):
    """Draw a uniform background bin away from the given signal bins."""
    while True:
        value = rng.randrange(BIN_LIMIT)
        if all(abs(value - signal) > distance for signal in avoid):
            return value


def interleave(rng, queues):
    """Merge per-pixel arrival queues in a uniformly random order that keeps each queue's order."""
    order = [pixel for pixel, queue in queues.items() for _ in queue]
    rng.shuffle(order)
    position = dict.fromkeys(queues, 0)
    merged = []
    for pixel in order:
        merged.append((pixel, queues[pixel][position[pixel]]))
        position[pixel] += 1
    return merged


def lanes_to_beats(builder, lane_streams, gap=0):
    """Send four lane streams side by side, one arrival per lane and beat."""
    length = max(len(stream) for stream in lane_streams)
    for index in range(length):
        arrivals = [stream[index] if index < len(stream) else None for stream in lane_streams]
        builder.arrivals(arrivals, gap=gap)


# workload

def workload_scene(rng):
    """Give each zone pixel its returns and signal fraction."""
    scene = []
    for zone_pixel in range(LANES * PIXELS):
        row, column = divmod(zone_pixel, 32)
        wall = 1400 + 3 * column + row
        returns = [wall]
        fraction = 0.25 + 0.1 * rng.random()
        if 5 <= row <= 20 and 4 <= column <= 13:
            returns = [420 + row // 2]
            fraction = 0.5 + 0.1 * rng.random()
            if column == 13:
                returns.append(wall)
        elif 14 <= row <= 29 and 18 <= column <= 27:
            returns = [880 + 2 * (column - 18)]
            fraction = 0.4 + 0.1 * rng.random()
            if row == 14:
                returns.append(wall)
        scene.append((returns, fraction))
    return scene


def build_workload(seed=1001):
    builder = CaseBuilder("workload", seed)
    rng = builder.rng
    scene = workload_scene(rng)
    timestamp_beats = 24000
    peak_range = (12000, 16000)
    marks_after = {3000, 7000, 11000, 19000, 22000}
    configs_after = {5000: ("confidence", 12), 9000: ("merge", 6), 17000: ("window", 10), 20500: ("aging", 3)}

    # draw one photon of a zone pixel
    def photon(zone_pixel, burst):
        returns, fraction = scene[zone_pixel]
        if burst:
            fraction = 0.85
        if rng.random() < fraction:
            center = rng.choice(returns)
            return min(max(center + round(rng.gauss(0.0, 1.0)), 0), BIN_LIMIT - 1)
        return rng.randrange(BIN_LIMIT)

    current = [0] * LANES
    remaining = [0] * LANES
    for index in range(timestamp_beats):
        in_peak = peak_range[0] <= index < peak_range[1]
        if index == peak_range[0]:
            builder.meta["peak_first_beat"] = len(builder.beats) + 1
        arrivals = []
        for lane in range(LANES):

            # pick the next pixel, repeating it through a burst
            if remaining[lane] == 0:
                current[lane] = rng.randrange(PIXELS)
                if in_peak:
                    remaining[lane] = rng.randint(4, 12)
                elif rng.random() < 0.1:
                    remaining[lane] = rng.randint(2, 4)
                else:
                    remaining[lane] = 1
            remaining[lane] -= 1
            burst = in_peak and remaining[lane] > 0
            arrivals.append((current[lane], photon(lane * PIXELS + current[lane], burst)))
        builder.arrivals(arrivals)
        if index == peak_range[1] - 1:
            builder.meta["peak_last_beat"] = len(builder.beats)
        if index + 1 in marks_after:
            builder.mark()
        if index + 1 in configs_after:
            name, value = configs_after[index + 1]
            builder.config(name, value)
    builder.zone_end()
    builder.scene = scene
    return builder


def report_workload(builder, words):
    hits = 0
    for zone_pixel, word in enumerate(words):
        returns, _ = builder.scene[zone_pixel]
        depth = word.data & 0xFFF
        if any(abs(depth - 2 * center) <= 6 for center in returns):
            hits += 1
    print(f"  workload: {hits} of {len(words)} pixels within 3 bins of a true return")


# hazard

def build_hazard(seed=1002):
    builder = CaseBuilder("hazard", seed)
    rng = builder.rng
    pools = [rng.sample(range(PIXELS), 12) for _ in range(LANES)]
    palettes = {}
    for lane in range(LANES):
        for pixel in pools[lane]:
            base = rng.randrange(100, 1900)
            palettes[lane, pixel] = [base, base + rng.randint(3, 6), base + rng.randint(12, 20)]

    # draw a bin from a pixel's palette or the background
    def draw(lane, pixel):
        if rng.random() < 0.15:
            return rng.randrange(BIN_LIMIT)
        return rng.choice(palettes[lane, pixel])

    # mix same-pixel arrivals one to four cycles apart
    history = [[] for _ in range(LANES)]
    for _ in range(1600):
        arrivals = []
        for lane in range(LANES):
            if rng.random() < 0.1:
                arrivals.append(None)
                history[lane].append(None)
                continue
            distance = rng.randint(1, 4)
            if rng.random() < 0.6 and len(history[lane]) >= distance and history[lane][-distance] is not None:
                pixel = history[lane][-distance]
            else:
                pixel = rng.choice(pools[lane])
            arrivals.append((pixel, draw(lane, pixel)))
            history[lane].append(pixel)
        if all(arrival is None for arrival in arrivals):
            arrivals[0] = (pools[0][0], draw(0, pools[0][0]))
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 4)
        builder.arrivals(arrivals, gap=gap)

    # repeat one pixel per lane at each distance, by gaps and by other beats
    for distance in range(1, 5):
        targets = [(lane, 200 + distance) for lane in range(LANES)]
        for repeat in range(6):
            builder.arrivals([(pixel, 300 + 50 * distance + (repeat % 3) * 3) for _, pixel in targets], gap=distance - 1)
        for repeat in range(6):
            builder.arrivals([(pixel, 700 + 40 * distance + (repeat % 2) * 4) for _, pixel in targets])
            for other in range(distance - 1):
                builder.arrivals([(210 + other, rng.randrange(BIN_LIMIT)) for _ in range(LANES)])

    # put the same pixels right before and after marks
    for pixel_order, after_order, gap_before, gap_after in (
        ((0,), (255, 0, 1), 0, 0),
        ((2, 1, 0), (254, 255, 255, 0), 0, 0),
        ((3, 0), (0, 3), 2, 5),
        ((255,), (255, 1, 0), 1, 1),
    ):
        for position, pixel in enumerate(pixel_order):
            builder.arrivals([(pixel, 1000 + 3 * lane + position) for lane in range(LANES)])
        builder.mark(gap=gap_before)
        for position, pixel in enumerate(after_order):
            builder.arrivals(
                [(pixel, 1000 + 3 * lane + (position % 2)) for lane in range(LANES)],
                gap=gap_after if position == 0 else 0,
            )

    # change a register between two beats of one pixel
    for pixel, name, value, first_bin, second_bin in (
        (220, "window", 2, 500, 502),
        (221, "window", 8, 500, 502),
        (222, "recenter", 0, 600, 603),
        (223, "recenter", 2, 600, 603),
        (224, "window", 3, 800, 801),
    ):
        builder.arrivals([(pixel, first_bin + lane) for lane in range(LANES)])
        builder.config(name, value)
        builder.arrivals([(pixel, second_bin + lane) for lane in range(LANES)])
    builder.config("window", 8)
    builder.arrivals([(225, 900) for _ in range(LANES)])
    builder.config("recenter", 1, gap=2)
    builder.arrivals([(225, 903) for _ in range(LANES)], gap=1)

    # prepare candidates for the merge and aging controls below
    for lane in range(LANES):
        for pixel, bins in ((230, (1200, 1210, 1200)), (231, (1300, 1320, 1300, 1320)), (232, (1500,) * 5)):
            for bin_value in bins:
                builder.lane_arrival(lane, pixel, bin_value + lane)

    # send control beats back to back
    builder.config("merge", 12)
    builder.mark()
    builder.mark()
    builder.control(OPCODE_NOP)
    builder.control(9)
    builder.config("aging", 1)
    builder.config("aging", 2)
    builder.config("merge", 4)
    builder.mark()
    builder.arrivals([(pixel, 1200 + lane) for lane, pixel in enumerate((230, 231, 232, 230))])
    builder.control(15)
    builder.config("confidence", 2)
    builder.mark()
    builder.zone_end()
    return builder


def report_hazard(builder):
    distances = [[0] * 5 for _ in range(LANES)]
    last_seen = [dict() for _ in range(LANES)]
    cycle = 0
    for beat in builder.beats:
        cycle += 1 + beat.gap
        if beat.ctrl:
            if beat.opcode() in (OPCODE_MARK, OPCODE_ZONE_END):
                last_seen = [dict() for _ in range(LANES)]
            continue
        for lane in range(LANES):
            if beat.valid >> lane & 1:
                pixel = beat.lane_pixel(lane)
                if pixel in last_seen[lane] and cycle - last_seen[lane][pixel] <= 4:
                    distances[lane][cycle - last_seen[lane][pixel]] += 1
                last_seen[lane][pixel] = cycle
    for lane in range(LANES):
        counts = ", ".join(f"{distance}: {distances[lane][distance]}" for distance in range(1, 5))
        print(f"  hazard: lane {lane} same-pixel distances in cycles {counts}")
        if min(distances[lane][1:]) < 20:
            raise SystemExit(f"hazard case covers too few same-pixel distances in lane {lane}")


# readout

def single_pixel_word(bins):
    config = Config()
    words = EMPTY_SET
    for bin_value in bins:
        words, _ = arrival_update(words, bin_value, config)
    return readout_word(words)[0]


def readout_pixel(rng, main_bin, used_words):
    """Choose arrivals for one pixel whose result word is new."""
    templates = (
        lambda peak: [peak],
        lambda peak: [peak, peak // 2],
        lambda peak: [peak, peak // 2 + 1],
        lambda peak: [peak, peak - 1, peak // 2 + 1],
        lambda peak: [peak, peak // 2 + 1, peak // 2 + 1, peak // 2 + 1],
        lambda peak: [peak, peak, peak - 1, 1],
        lambda peak: [peak, peak - 1, peak - 2, peak - 2],
    )
    while True:
        peak = rng.randint(3, 14)
        counts = rng.choice(templates)(peak)
        bins = [main_bin]
        while len(bins) < len(counts):
            candidate = rng.randrange(BIN_LIMIT)
            if all(abs(candidate - other) > 12 for other in bins):
                bins.append(candidate)
        arrivals = [bin_value for bin_value, count in zip(bins, counts) for _ in range(count)]
        rng.shuffle(arrivals)
        word = single_pixel_word(arrivals)
        if word not in used_words:
            used_words.add(word)
            return arrivals


def build_readout(seed=1003):
    builder = CaseBuilder("readout", seed)
    rng = builder.rng
    main_bins = list(range(BIN_LIMIT))
    rng.shuffle(main_bins)
    empty_pixels = ((1, 77), (2, 200))
    used_words = {0}
    for zone in range(2):

        # give every pixel its own result word
        lane_streams = []
        for lane in range(LANES):
            queues = {}
            for pixel in range(PIXELS):
                if (lane, pixel) == empty_pixels[zone]:
                    continue
                main_bin = main_bins[zone * LANES * PIXELS + lane * PIXELS + pixel]
                queues[pixel] = readout_pixel(rng, main_bin, used_words)
            stream = interleave(rng, queues)

            # end the zone with an arrival to the lane's first pixel
            if 0 in queues:
                last = [index for index, (pixel, _) in enumerate(stream) if pixel == 0][-1]
                stream.append(stream.pop(last))
            lane_streams.append(stream)
        lanes_to_beats(builder, lane_streams)
        builder.zone_end()
    return builder


# parity

def build_parity(seed=1004):
    builder = CaseBuilder("parity", seed)
    rng = builder.rng

    # build a set with the given counts at bins spaced beyond the window
    def prepare(pixel, base, counts):
        streams = []
        for lane in range(LANES):
            stream = []
            for index, count in enumerate(counts):
                stream.extend([(pixel, base + 20 * index + lane)] * count)
            streams.append(stream)
        lanes_to_beats(builder, streams)

    # poison each lane and slot, then read four or more cycles later
    for slot in range(4):
        prepare(10 + slot, 300 + 100 * slot, (6, 4, 3, 2))
        prepare(20 + slot, 320 + 100 * slot, (5, 2))
    builder.nop(gap=4)
    for lane in range(LANES):
        for slot in range(4):
            for pixel, base in ((10 + slot, 300 + 100 * slot), (20 + slot, 320 + 100 * slot)):
                builder.inject(lane, slot)
                builder.lane_arrival(lane, pixel, base + lane)
                builder.lane_arrival(lane, pixel, 1800 + slot, gap=3)
                builder.lane_arrival(lane, pixel, 1850 + slot)
                builder.lane_arrival(lane, pixel, 1900 + slot)
                builder.lane_arrival(lane, pixel, base + lane)

    # hide an injection behind the bypass at one to three cycles
    for distance in range(1, 5):
        prepare(40 + distance, 600 + 30 * distance, (5, 3, 2, 1))
        prepare(50 + distance, 900 + 30 * distance, (5, 3, 2, 1))
        builder.nop(gap=4)
        for lane in range(LANES):
            slot = (distance + lane) % 4
            base = 600 + 30 * distance
            builder.inject(lane, slot)
            builder.lane_arrival(lane, 40 + distance, base + lane)
            builder.lane_arrival(lane, 40 + distance, base + lane, gap=distance - 1)
            builder.nop(gap=4)
            base = 900 + 30 * distance
            builder.inject(lane, slot)
            builder.lane_arrival(lane, 50 + distance, base + lane)
            for _ in range(distance - 1):
                builder.lane_arrival((lane + 1) % LANES, 99, rng.randrange(BIN_LIMIT))
            builder.lane_arrival(lane, 50 + distance, base + lane)
            builder.nop(gap=4)

    # poison all four slots of one pixel, then drop its arrivals
    prepare(60, 1200, (7, 5, 3, 2))
    builder.nop(gap=4)
    for slot in (3, 2, 1, 0):
        for lane in range(LANES):
            builder.inject(lane, slot)
            builder.lane_arrival(lane, 60, 1200 + lane)
            builder.nop(gap=4)
    for repeat in range(3):
        builder.arrivals([(60, 1200 + lane + 20 * repeat) for lane in range(LANES)], gap=4)

    # invert parity of an empty slot and of a poisoned slot
    prepare(70, 1400, (3,))
    prepare(71, 1450, (4, 3, 2, 1))
    builder.nop(gap=4)
    for lane in range(LANES):
        builder.inject(lane, 2)
        builder.lane_arrival(lane, 70, 1400 + lane)
        builder.lane_arrival(lane, 70, 1600, gap=4)
        builder.lane_arrival(lane, 70, 1650)
        builder.inject(lane, 1)
        builder.lane_arrival(lane, 71, 1450 + lane)
        builder.lane_arrival(lane, 71, 1700, gap=4)
        builder.nop(gap=4)
        builder.inject(lane, 3)
        builder.lane_arrival(lane, 71, 1450 + lane)
        builder.lane_arrival(lane, 71, 1750, gap=4)
        builder.lane_arrival(lane, 71, 1760)
        builder.nop(gap=4)

    # poison slots from the last one up, then inject once more into slot 2 or 3
    # An injection into a poisoned slot writes the empty word, so these sets hold an empty slot after two or
    # three poisoned ones. Pixels 90 and 91 are read by the next sweep, pixels 92 and 93 by an arrival.
    layouts = {90: ((3, 2, 1), 3), 91: ((3, 2, 1, 0), 3), 92: ((3, 2, 1, 0), 3), 93: ((3, 2, 1, 0), 2)}
    for pixel in layouts:
        prepare(pixel, 1300 + 100 * (pixel - 90), (6, 4, 3, 2))
    builder.nop(gap=4)
    for lane in range(LANES):
        for pixel, (poisoned_slots, cleared_slot) in layouts.items():
            base = 1300 + 100 * (pixel - 90)
            for slot in poisoned_slots + (cleared_slot,):
                builder.inject(lane, slot)
                builder.lane_arrival(lane, pixel, base + lane, gap=4)

            # compact the set, then refill it with two candidates
            if pixel >= 92:
                builder.lane_arrival(lane, pixel, base + lane, gap=4)
                for bin_value in (base + 30, base + 30, base + 30, base + 80, base + 80):
                    builder.lane_arrival(lane, pixel, bin_value + lane)

    # let sweeps read poisoned slots from the macro and through the bypass
    prepare(0, 200, (4, 3))
    prepare(1, 240, (4, 3))
    prepare(80, 260, (6, 2, 1))
    builder.nop(gap=4)
    for lane in range(LANES):
        builder.inject(lane, 0)
        builder.lane_arrival(lane, 80, 260 + lane)
        builder.nop(gap=4)
    builder.inject(0, 1)
    builder.lane_arrival(0, 1, 240)
    builder.mark()
    builder.arrivals([(1, 240 + lane) for lane in range(LANES)], gap=4)

    # refill the swept pixel 91 with two candidates
    for bin_value in (1430, 1430, 1430, 1480, 1480):
        builder.arrivals([(91, bin_value + lane) for lane in range(LANES)])

    # let a sweep write carry the injection, one lane and slot per mark
    for victim_lane, slot in ((1, 0), (2, 1), (3, 3), (0, 2)):
        builder.nop(gap=4)
        builder.inject(victim_lane, slot)
        builder.mark()
        builder.arrivals([(0, 200 + lane) for lane in range(LANES)], gap=4)
        builder.arrivals([(0, 1111) for _ in range(LANES)], gap=4)

    # let the readout write carry the injection into the next zone
    builder.nop(gap=4)
    builder.inject(1, 0)
    builder.nop()
    builder.nop()
    builder.nop()
    builder.nop()
    builder.zone_end()
    builder.arrivals([(0, 500 + lane) for lane in range(LANES)], gap=4)
    for repeat in range(3):
        builder.arrivals([(0, 500 + lane) for lane in range(LANES)], gap=4)
    builder.zone_end()
    return builder


def report_parity(model):
    statistics = model.statistics
    keys = sorted(key for key in statistics if key.startswith("injected_read") or key.startswith("injection"))
    print("  parity: " + ", ".join(f"{key} {statistics[key]}" for key in keys))
    injected = {(lane, slot) for lane, _, slot, operation, _ in model.injections if operation == "arrival"}
    for lane in range(LANES):
        for slot in range(4):
            if (lane, slot) not in injected:
                raise SystemExit(f"parity case misses an injection in lane {lane} slot {slot}")
    for key in ("injected_read_bypass_1", "injected_read_bypass_2", "injected_read_bypass_3",
                "injected_read_macro_4", "injection_sweep", "injection_readout", "arrival_dropped",
                "arrival_compacted"):
        if not statistics[key]:
            raise SystemExit(f"parity case never reaches {key}")


# configuration

def build_configuration(seed=1005):
    builder = CaseBuilder("configuration", seed)
    rng = builder.rng
    next_pixel = [0]

    # take a fresh pixel in every lane, below the background pixels of lane 3
    def fresh():
        pixel = next_pixel[0]
        next_pixel[0] += 1
        if pixel >= 128:
            raise SystemExit("configuration case needs more than 128 fresh pixels")
        return pixel

    # send each lane's bins to one fresh pixel
    def scenario(bins_by_lane):
        pixel = fresh()
        lanes_to_beats(builder, [[(pixel, bin_value) for bin_value in bins] for bins in bins_by_lane])
        return pixel

    # aging, one sweep for each value
    for value in (1, 7, 0, 3, 4):
        builder.config("aging", value)
        for count in (1, 3, 17, 130):
            base = rng.randrange(200, 1800)
            scenario([[base + 5 * lane] * (count + lane) for lane in range(LANES)])

        # fill slots 0 to j with counts of 16 or more, one probe pixel for each slot j
        # Every slot keeps its own copy of the aging shift, so each slot's aged count is lifted to the peak
        # after the sweep, where the result word shows it.
        probes = []
        for slot in range(SLOTS):
            base = rng.randrange(200, 1800 - 50 * slot)
            counts = [16 + 3 * (slot - rank) for rank in range(slot + 1)]
            pixel = scenario([
                [base + 50 * rank + lane for rank, count in enumerate(counts) for _ in range(count)]
                for lane in range(LANES)
            ])
            aged = [count - (count >> value) if value else count for count in counts]
            probes.append((pixel, base + 50 * slot, aged[0] - aged[slot] + 1))
        builder.mark()

        # raise each probed slot one count above the aged peak
        for pixel, bin_value, lifts in probes:
            lanes_to_beats(builder, [[(pixel, bin_value + lane)] * lifts for lane in range(LANES)])

    # saturate a count and a merged sum
    builder.config("aging", 0)
    builder.config("window", 0)
    saturation = 16390
    pixel = fresh()
    streams = [
        [(pixel, 700)] * saturation,
        [(pixel, 1000 + 15 * (index % 2)) for index in range(saturation)],
        [(pixel, 1200 + (index % 3) * 15) for index in range(saturation)],
        [(rng.randrange(128, PIXELS), rng.randrange(BIN_LIMIT)) for _ in range(saturation)],
    ]
    lanes_to_beats(builder, streams)

    # merge, one sweep for each value, largest first so that later sweeps merge less
    for value, distances in ((63, (40, 62, 64, 66)), (10, (2, 4, 6, 8, 10, 12, 40)), (6, (4, 6, 8)), (2, (2, 4)), (0, (2,))):
        for distance in distances:
            base = rng.randrange(200, 1700)
            step = distance // 2
            scenario([
                [base] * 3 + [base + step] * 2 + ([base + 2 * step] if lane % 2 else [])
                for lane in range(LANES)
            ])
        builder.config("merge", value)
        builder.mark()

    # confidence, stepping up to 15 and down to 0
    builder.config("confidence", 20)
    for count in (15, 17, 19, 20, 25):
        base = rng.randrange(200, 1800)
        scenario([[base + 5 * lane] * (count - lane) for lane in range(LANES)])
    for _ in range(17):
        builder.mark()
    builder.config("confidence", 0)
    builder.mark()
    builder.mark()
    builder.config("confidence", 2047)
    builder.mark()
    builder.config("confidence", 3)
    builder.mark()

    # window, with probes at even and odd distances prepared under the reset window
    builder.config("window", 8, gap=4)
    values = (0, 1, 0x7C3, 12, 63, 8)
    probes = []
    previous = 8
    for value in values:
        window = value & 0x3F
        for distance in sorted({window, window + 1, max(window, previous)}):
            base = rng.randrange(300, 1700)
            bins = [[base, base + 3] if distance % 2 else [base] for _ in range(LANES)]
            center = 2 * base + 1 if distance % 2 else 2 * base
            probes.append((value, distance, scenario(bins), center))
        previous = window
    for value in values:
        builder.config("window", value)
        for probe_value, distance, pixel, center in probes:
            if probe_value == value:
                builder.arrivals([
                    (pixel, (center + distance) // 2 if lane % 2 == 0 else (center - distance) // 2)
                    for lane in range(LANES)
                ])

    # recenter, with a window wide enough to tell every shift apart
    builder.config("window", 63)
    for value in (0, 1, 7, 5, 2):
        builder.config("recenter", value)
        for offset in (20, -25, 31):
            base = rng.randrange(300, 1700)
            scenario([[base, base + offset] for _ in range(LANES)])

    # parity injection, disarmed before use and then armed
    victims = [scenario([[1500 + lane] * 3 for lane in range(LANES)]) for _ in range(3)]
    builder.config("parity_inject", 0x19)
    builder.config("parity_inject", 0x09)
    lanes_to_beats(builder, [[(victims[0], 1500 + lane)] for lane in range(LANES)])
    builder.config("parity_inject", 0x1E)
    lanes_to_beats(builder, [[(victims[1], 1500 + lane)] for lane in range(LANES)])
    lanes_to_beats(builder, [[(victims[1], 1500 + lane)] for lane in range(LANES)], gap=4)

    # write unlisted addresses, which alias listed ones if address bit 3 is lost
    for address, value in ((6, 0x3F), (8, 0), (13, 0x1F), (15, 0x7FF), (12, 0x7FF)):
        builder.control(OPCODE_CONFIG, address, value)
        base = rng.randrange(300, 1700)
        scenario([[base, base + 3, base + 3, base + 1] for _ in range(LANES)])
    lanes_to_beats(builder, [[(victims[2], 1500 + lane)] * 2 for lane in range(LANES)], gap=4)
    builder.nop(gap=4)
    builder.mark()
    builder.zone_end()
    return builder


# ranking

def ranking_patterns(rng):
    """Return two 128-arrival patterns for each lane."""
    length = 128
    patterns = []

    # lane 0: the R2 fill, signal at 400 and 1200 with background between
    first = [400, noise_bin(rng, (400, 1200)), 1200, noise_bin(rng, (400, 1200)), 400]
    while len(first) < length:
        draw = rng.random()
        first.append(400 if draw < 0.35 else 1200 if draw < 0.6 else noise_bin(rng, (400, 1200)))
    second = [400, 1200, 400]
    while len(second) < length:
        draw = rng.random()
        if draw < 0.3:
            second.append(400 + rng.randint(-1, 1))
        elif draw < 0.5:
            second.append(1200 + rng.randint(-1, 1))
        elif draw < 0.65:
            second.append(1700)
        else:
            second.append(noise_bin(rng, (400, 1200, 1700)))
    patterns.append((first, second))

    # lane 1: equal counts moving past each other
    signals = [500, 900, 1300]
    first = []
    while len(first) < length:
        for signal in signals:
            first.append(signal)
            if rng.random() < 0.2:
                first.append(noise_bin(rng, signals))
    signals = [300, 700, 1100, 1500]
    second = []
    while len(second) < length:
        for signal in rng.sample(signals, 4):
            second.append(signal)
        if rng.random() < 0.3:
            second.append(1900)
    patterns.append((first[:length], second[:length]))

    # lane 2: heavy background and two racing signals
    first = [800 if rng.random() < 0.25 else noise_bin(rng, (800,)) for _ in range(length)]
    second = []
    while len(second) < length:
        draw = rng.random()
        second.append(1000 if draw < 0.35 else 1050 if draw < 0.7 else noise_bin(rng, (1000, 1050)))
    patterns.append((first, second))

    # lane 3: signals at the window edge and a drifting signal
    first = [rng.choice((600, 604, 605, 609)) if rng.random() < 0.8 else noise_bin(rng, (600, 609)) for _ in range(length)]
    second = []
    for index in range(length):
        if rng.random() < 0.7:
            second.append(900 + index // 4)
        else:
            second.append(noise_bin(rng, (900 + index // 4,)))
    patterns.append((first, second))
    return patterns


def build_ranking(seed=1006):
    builder = CaseBuilder("ranking", seed)
    rng = builder.rng
    patterns = ranking_patterns(rng)

    # give pixel p the first p + 1 arrivals of a pattern
    lane_streams = []
    for lane in range(LANES):
        first, second = patterns[lane]
        queues = {}
        for pixel in range(PIXELS):
            pattern, length = (first, pixel + 1) if pixel < 128 else (second, pixel - 127)
            queues[pixel] = pattern[:length]
        lane_streams.append(interleave(rng, queues))
    lanes_to_beats(builder, lane_streams)
    builder.zone_end()
    return builder


# merging

MERGE_GROUPS = (63, 62, 41, 40, 17, 16, 9, 8, 5, 4, 3, 2, 1, 0)
CENTER_LIMIT = 2 * BIN_LIMIT
SPREAD = 80
PARTNER_SETS = (
    (0, (1,)), (0, (2,)), (0, (3,)), (0, (1, 2)), (0, (1, 3)), (0, (2, 3)), (0, (1, 2, 3)),
    (1, (2,)), (1, (3,)), (1, (2, 3)),
    (2, (3,)),
)
CHAIN_STEPS = ((1, 2, 3), (1, 2), (1,))


def spread_centers(rng, taken, number):
    """Draw even centers that no merge or window reaches from the taken ones or from each other."""
    centers = []
    while len(centers) < number:
        center = 2 * rng.randrange(BIN_LIMIT)
        if all(abs(center - other) >= SPREAD for other in list(taken) + centers):
            centers.append(center)
    return centers


def fill_counts(rng, counts, ceiling):
    """Fill the free slots (None) so that the counts strictly decrease, or return None."""
    counts = list(counts)
    for slot, count in enumerate(counts):
        if count is not None:
            continue
        upper = counts[slot - 1] - 1 if slot else ceiling
        lower = 1
        for below, value in enumerate(counts[slot + 1:], start=1):
            if value is not None:
                lower = value + below
                break
        else:
            lower = len(counts) - slot
        if lower > upper:
            return None
        counts[slot] = rng.randint(lower, upper)
    return counts


def merge_partners(words, merge):
    """Return the slots that each slot absorbs in a sweep, as the model merges them."""
    centers = [word_center(word) for word in words]
    live = [word_count(word) > 0 for word in words]
    partners = {}
    for source in range(1, SLOTS):
        if not live[source]:
            continue
        for target in range(source):
            if live[target] and abs(centers[target] - centers[source]) <= merge:
                partners.setdefault(target, []).append(source)
                live[source] = False
                break
    return {target: tuple(sources) for target, sources in partners.items()}


def pair_pixel(rng, pair, high_first, low, distance, merge):
    """Put two slots at centers low and low + distance, and every other slot beyond the merge distance."""
    first, second = pair
    high = low + distance
    slots = second + 1 + rng.randint(0, SLOTS - 1 - second)

    # keep every count above half the peak, so that any two merged slots make a new peak
    peak = rng.randint(8, 20)
    counts = [peak] + sorted(rng.sample(range(peak // 2 + 1, peak), slots - 1), reverse=True)
    others = spread_centers(rng, (low, high), slots - 2)
    centers = []
    for slot in range(slots):
        if slot == first:
            centers.append(high if high_first else low)
        elif slot == second:
            centers.append(low if high_first else high)
        else:
            centers.append(others.pop())
    merges = {first: (second,)} if distance <= merge else {}
    return [(merge, list(zip(centers, counts)), merges)]


def straddle_pixel(rng, pair, high_first, boundary, merge, inside):
    """Put two slots on both sides of a power-of-two center, at the merge distance or one beyond it."""
    distance = merge if inside else merge + 1

    # keep both centers even for an even distance, because two odd centers of one pixel must lie far apart
    below = rng.randint(1, min(distance, boundary))
    if distance % 2 == 0:
        below += below % 2
    return pair_pixel(rng, pair, high_first, boundary - below, distance, merge)


def near_pixel(rng, pair, merge):
    """Put two slots at a random place, up to eight centers inside or outside the merge distance."""
    distance = max(merge + rng.randint(-8, 8), 1)
    low = rng.randrange(CENTER_LIMIT - distance)
    if distance % 2 == 0:
        low -= low % 2
    return pair_pixel(rng, pair, rng.random() < 0.5, low, distance, merge)


def cluster_values(rng, size, kind):
    """Draw the counts of a target and its partners, largest first."""
    if kind == "disjoint":

        # share out the bits of an 8-bit count, so that no bit of the sum carries
        values = [0] * size
        for bit in range(8):
            owner = rng.randrange(size + 1)
            if owner < size:
                values[owner] |= 1 << bit
    elif kind == "ripple":

        # split a power of two with the two largest parts odd, so that the carry runs up from bit 0
        total = 1 << rng.randint(8, 10)
        cuts = sorted(rng.sample(range(1, total), size - 1))
        values = sorted((high - low for low, high in zip([0] + cuts, cuts + [total])), reverse=True)
        if size > 1 and values[1] % 2 == 0:
            values[0] -= 1
            values[1] += 1
    else:
        scale = round(math.exp(rng.uniform(math.log(8), math.log(160))))
        values = [rng.randint(1, scale) for _ in range(size)]
    return sorted(values, reverse=True)


def cluster_pixel(rng, target, partners, merge, kind):
    """Place a target slot with its partners within the merge distance and every other slot beyond it."""
    members = (target,) + partners
    slots = members[-1] + 1 + rng.randint(0, SLOTS - 1 - members[-1])
    while True:
        values = cluster_values(rng, len(members), kind)
        if len(set(values)) < len(values) or values[-1] < 1:
            continue
        counts = [None] * slots
        for slot, value in zip(members, values):
            counts[slot] = value
        counts = fill_counts(rng, counts, sum(values) - 1)
        if counts is not None:
            break
    center = 2 * rng.randrange(40, BIN_LIMIT - 40)
    reach = merge - merge % 2
    offsets = [offset for offset in range(-reach, reach + 1, 2) if offset and 0 <= center + offset < CENTER_LIMIT]
    cluster = [center] + [center + offset for offset in rng.sample(offsets, len(partners))]
    others = spread_centers(rng, cluster, slots - len(members))
    centers = [cluster[members.index(slot)] if slot in members else others.pop() for slot in range(slots)]
    return [(merge, list(zip(centers, counts)), {target: partners})]


def chain_plan(rng, groups, total, last_step):
    """Choose the sweeps, partner sets and running totals that grow one candidate to a merged total."""
    steps = [step for step in CHAIN_STEPS if step != last_step]
    rng.shuffle(steps)
    steps.append(last_step)
    merges = sorted(rng.sample(groups, len(steps)), reverse=True)
    totals = [rng.randint(total * 4 // 10, total * 5 // 10), rng.randint(total * 6 // 10, total * 7 // 10), total]

    # end a last sum of two with 4095, so that its carry runs up from bit 0
    if last_step == (1,):
        totals[1] = total - 4095
    return list(zip(merges, steps, totals))


def chain_pixel(rng, plan):
    """Split each step of a chain plan into partner counts around one center."""
    center = 2 * rng.randrange(100, BIN_LIMIT - 100)
    design = []
    previous = 0
    for merge, partners, running in plan:
        size = len(partners) + (0 if previous else 1)
        while True:
            cuts = sorted(rng.sample(range(1, running - previous), size - 1))
            values = sorted((high - low for low, high in zip([0] + cuts, cuts + [running - previous])), reverse=True)
            if len(set(values)) == size and (not previous or values[0] < previous):
                break
        reach = merge - merge % 2
        offsets = [offset for offset in range(-reach, reach + 1, 2) if offset]
        added = list(zip((center + offset for offset in rng.sample(offsets, len(partners))), values[-len(partners):]))
        if not previous:
            added.insert(0, (center, values[0]))
        design.append((merge, added, {0: partners}))
        previous = running
    return design


def build_merging(seed=1007):
    builder = CaseBuilder("merging", seed)
    rng = builder.rng
    boundaries = [1 << bit for bit in range(1, 12)]
    pairs = [(first, second) for first in range(SLOTS) for second in range(first + 1, SLOTS)]
    inside_groups = [merge for merge in MERGE_GROUPS if merge >= 1]
    cluster_groups = [merge for merge in MERGE_GROUPS if merge >= 4]
    chain_groups = [merge for merge in MERGE_GROUPS if merge >= 8]
    builder.merges = {lane: [] for lane in range(LANES)}
    builder.config("aging", 0)
    builder.config("window", 0)
    builder.config("recenter", 1)

    # draw each pixel's merge distance once for all lanes
    # Every lane gets the same designs in the same sweeps, with its own centers and counts, so that the lanes
    # stay about equally busy between marks.
    straddles = [
        (pair, high_first, boundary, inside, rng.choice(inside_groups if inside else MERGE_GROUPS))
        for high_first in (False, True) for pair in pairs for boundary in boundaries for inside in (True, False)
    ]
    nears = [(pair, rng.choice(MERGE_GROUPS)) for pair in pairs for _ in range(20)]
    clusters = [
        (target, partners, kind, rng.choice(cluster_groups))
        for target, partners in PARTNER_SETS for kind in ("random",) * 6 + ("disjoint", "ripple")
    ]
    rng.shuffle(clusters)
    totals = (16382, 16383, 16384 + rng.randrange(256))
    chains = [chain_plan(rng, chain_groups, total, last) for total, last in zip(totals, rng.sample(CHAIN_STEPS, 3))]

    # split the straddles by side over two zones and share out the rest
    zones = [[[] for _ in range(LANES)] for _ in range(2)]
    for lane in range(LANES):
        for pair, high_first, boundary, inside, merge in straddles:
            design = straddle_pixel(rng, pair, high_first, boundary, merge, inside)
            zones[int(high_first)][lane].append(("straddle", (pair, high_first, boundary, inside), design))
        for index, (pair, merge) in enumerate(nears):
            zones[index % 2][lane].append(("near", (pair,), near_pixel(rng, pair, merge)))
        for index, (target, partners, kind, merge) in enumerate(clusters):
            design = cluster_pixel(rng, target, partners, merge, kind)
            zones[index % 2][lane].append(("sum", (target, partners, kind), design))
        for index, plan in enumerate(chains):
            zones[index % 2][lane].append(("chain", (totals[index],), chain_pixel(rng, plan)))

    narrow = Config()
    narrow.window = 0
    narrow.aging = 0
    wide = Config()
    wide.window = 2
    wide.recenter = 1
    for lanes in zones:

        # give each design a pixel of its own
        placed = [list(zip(rng.sample(range(PIXELS), len(entries)), entries)) for entries in lanes]
        sets = [{pixel: EMPTY_SET for pixel, _ in lane_entries} for lane_entries in placed]

        for merge in MERGE_GROUPS:
            narrow.merge = merge

            # queue the arrivals of this group's steps, odd centers apart
            # An odd center 2b + 1 is made by one arrival at bin b and the rest at bin b + 1 under a window of
            # 2 and a recenter shift of 1. The window then returns to 0, where every arrival hits its center.
            odd_streams = []
            even_streams = []
            steps = []
            for lane, lane_entries in enumerate(placed):
                odd_queues = {}
                even_queues = {}
                for pixel, (kind, label, design) in lane_entries:
                    for step in design:
                        if step[0] != merge:
                            continue
                        odd_queue = []
                        even_queue = []
                        for center, count in step[1]:
                            if center % 2:
                                odd_queue += [center // 2] + [center // 2 + 1] * (count - 1)
                            else:
                                even_queue += [center // 2] * count
                        rng.shuffle(odd_queue)
                        rng.shuffle(even_queue)
                        odd_queues[pixel] = odd_queue
                        even_queues[pixel] = even_queue
                        steps.append((lane, pixel, kind, label, step, odd_queue, even_queue))
                odd_streams.append(interleave(rng, odd_queues))
                even_streams.append(interleave(rng, even_queues))

            # build the group's candidates, then sweep with its merge distance
            if any(odd_streams):
                builder.config("window", 2)
                lanes_to_beats(builder, odd_streams)
                builder.config("window", 0)
            if any(even_streams):
                lanes_to_beats(builder, even_streams)
            builder.config("merge", merge)
            builder.mark()

            # check the set built, its merges and the peak they leave
            for lane, pixel, kind, label, (_, added, merges), odd_queue, even_queue in steps:
                words = sets[lane][pixel]
                kept = [(word_center(word), word_count(word)) for word in words if word_count(word)]
                for bin_value in odd_queue:
                    words, _ = arrival_update(words, bin_value, wide)
                for bin_value in even_queue:
                    words, _ = arrival_update(words, bin_value, narrow)
                built = [(word_center(word), word_count(word)) for word in words if word_count(word)]
                where = f"merging case: lane {lane} pixel {pixel} {kind} {label}"
                if sorted(built) != sorted(kept + added):
                    raise SystemExit(f"{where} builds {built}, not {kept + added}")
                if merge_partners(words, merge) != merges:
                    raise SystemExit(f"{where} merges {merge_partners(words, merge)}, not {merges}")
                swept, _ = sweep_update(words, narrow)
                counts = [word_count(word) for word in swept if word_count(word)]
                if merges:
                    target, partners = next(iter(merges.items()))
                    merged = min(sum(built[slot][1] for slot in (target,) + partners), COUNT_MAX)
                    if counts[0] != merged or counts[1:2] >= [merged]:
                        raise SystemExit(f"{where} leaves {counts}, not {merged} on top")
                    builder.merges[lane].append((kind, label, target, partners, merged))
                sets[lane][pixel] = words

            # sweep every set, and let no earlier set merge again
            stepped = {(lane, pixel) for lane, pixel, *_ in steps}
            for lane in range(LANES):
                for pixel, words in sets[lane].items():
                    if (lane, pixel) not in stepped and merge_partners(words, merge):
                        raise SystemExit(f"merging case: lane {lane} pixel {pixel} merges again at {merge}")
                    sets[lane][pixel], _ = sweep_update(words, narrow)
        builder.zone_end()
    return builder


def report_merging(builder):
    for lane in range(LANES):
        merges = builder.merges[lane]
        straddles = sum(1 for kind, *_ in merges if kind == "straddle")
        nears = sum(1 for kind, *_ in merges if kind == "near")
        partner_sets = {(target, partners) for kind, _, target, partners, _ in merges if kind == "sum"}
        chain_ends = sorted(
            (label[0], merged) for kind, label, _, _, merged in merges if kind == "chain" and merged >= 16382
        )
        ends = ", ".join(f"{total} ({merged})" for total, merged in chain_ends)
        print(f"  merging: lane {lane} {straddles} straddling and {nears} near merges, "
              f"{len(partner_sets)} partner sets, chains to {ends}")
        if straddles < 132 or len(partner_sets) < len(PARTNER_SETS) or len(chain_ends) < 3:
            raise SystemExit(f"merging case misses a merge in lane {lane}")


# files

CASES = (
    ("workload", build_workload),
    ("hazard", build_hazard),
    ("readout", build_readout),
    ("parity", build_parity),
    ("configuration", build_configuration),
    ("ranking", build_ranking),
    ("merging", build_merging),
)


def case_meta(builder, words):
    beats = builder.beats
    controls = [beat for beat in beats if beat.ctrl]
    meta = {
        "generator": GENERATOR,
        "seed": builder.seed,
        "beats": len(beats),
        "timestamps": sum(bin(beat.valid).count("1") for beat in beats if not beat.ctrl),
        "marks": sum(1 for beat in controls if beat.opcode() == OPCODE_MARK),
        "zones": sum(1 for beat in controls if beat.opcode() == OPCODE_ZONE_END),
        "configs": sum(1 for beat in controls if beat.opcode() == OPCODE_CONFIG),
        "controls": len(controls),
        "idle_cycles": sum(beat.gap for beat in beats),
        "words": len(words),
    }
    meta.update(builder.meta)
    return meta


def render_case(name, builder, words):
    header = f"// generated by {GENERATOR} (case {name}, seed {builder.seed}); do not edit"
    beat_lines = [header, f"{len(builder.beats):0{BEAT_DIGITS}x}"]
    beat_lines += [f"{beat.pack():0{BEAT_DIGITS}x}" for beat in builder.beats]
    word_lines = [header, f"{len(words):0{WORD_DIGITS}x}"]
    word_lines += [f"{word.pack():0{WORD_DIGITS}x}" for word in words]
    meta_lines = [f"# generated by {GENERATOR} (case {name}); do not edit"]
    meta_lines += [f"{key} {value}" for key, value in case_meta(builder, words).items()]
    return {
        f"{name}.beats.hex": "\n".join(beat_lines) + "\n",
        f"{name}.words.hex": "\n".join(word_lines) + "\n",
        f"{name}.meta": "\n".join(meta_lines) + "\n",
    }


def generate(name, build):
    builder = build()
    model = PeakTrackerModel()
    words = model.run(builder.beats)
    return builder, model, words


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected words.")
    parser.add_argument("--out", default=DEFAULT_OUTPUT, help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    selected = [(name, build) for name, build in CASES if not arguments.cases or name in arguments.cases]
    unknown = set(arguments.cases) - {name for name, _ in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)

    mismatches = 0
    for name, build in selected:
        print(f"case {name}: building")
        builder, model, words = generate(name, build)
        print(
            f"case {name}: {len(builder.beats)} beats, {len(words)} words, "
            f"{sum(word.error for word in words)} with tuser[1]"
        )
        if name == "workload":
            report_workload(builder, words)
        elif name == "hazard":
            report_hazard(builder)
        elif name == "parity":
            report_parity(model)
        elif name == "merging":
            report_merging(builder)
        for file_name, text in render_case(name, builder, words).items():
            path = os.path.join(arguments.out, file_name)
            if arguments.check:
                try:
                    with open(path) as handle:
                        current = handle.read()
                except FileNotFoundError:
                    current = None
                if current != text:
                    print(f"  MISMATCH {path}")
                    mismatches += 1
                else:
                    print(f"  same {path}")
            else:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"  wrote {path} ({len(text)} bytes)")

    if arguments.check:
        print(f"check: {len(selected) * 3 - mismatches} same, {mismatches} differ")
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
