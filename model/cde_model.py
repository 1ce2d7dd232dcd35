#!/usr/bin/env python3
import argparse
import json
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

MASK32 = 0xFFFFFFFF
BLOCK_BEATS = 128
BLOCK_BINS = 1024
BEAT_BINS = 8
WINDOW = 256
OFFSETS = 16
SLOT_SPACING = 256
FFT_SIZE = 256
FFT_STAGES = 8
PATTERNS = ("random", "full", "bins")
FULL_SCALE_WORD = 0x80808080
INPUT_MIN = -(1 << 15)
INPUT_MAX = (1 << 15) - 1
MAX_BLOCKS = 1 << 22


@dataclass
class Config:
    band_edge: int
    spacing: int
    offset_first: int
    block_count: int
    shift: int


@dataclass
class Stream:
    seed: int = 1
    amplitude_shift: int = 0
    pattern: str = "random"
    idle_cycles: int = 0
    gap_interval: int = 0
    odd_block_length: int = 0
    short_blocks: dict = field(default_factory=dict)
    bins: dict = field(default_factory=dict)

    def block_length(self, number):
        if number in self.short_blocks:
            return self.short_blocks[number]
        if self.odd_block_length and number % 2 == 1:
            return self.odd_block_length
        return BLOCK_BEATS


@dataclass
class Case:
    name: str
    config: Config
    stream: Stream
    description: str = ""


@dataclass
class BlockTiming:
    number: int
    sob: int
    length: int
    last_beat: int


@dataclass
class BlockEvent:
    number: int
    sob: int
    length: int
    role: str
    slot: int = -1
    offset_index: int = -1
    reasons: tuple = ()


@dataclass
class SlotPlan:
    events: list
    captures: list
    skipped: int
    dropped: int
    idle: int
    interval_max: int
    blocks_to_send: int


@dataclass
class Result:
    index: int
    offset: int
    lag: int
    peak: int
    mean: int
    peak_field: int
    mean_field: int
    word: int
    clipped: bool = False


@dataclass
class Outcome:
    case: Case
    lanes: int
    plan: SlotPlan
    sums: list
    results: list
    clipped: int = 0


def config_error(config):
    if config.band_edge % BEAT_BINS != 0:
        return "band edge is not a multiple of 8"
    if config.band_edge < WINDOW:
        return "band edge is below 256"
    if config.spacing < 0 or config.band_edge + config.spacing > BLOCK_BINS:
        return "high window ends outside the block"
    if config.block_count < 1:
        return "block count is 0"
    if not 0 <= config.shift <= 16:
        return "shift is above 16"
    return None


def register_error(config):
    if not 0 <= config.band_edge < 1 << 11:
        return "band edge does not fit BAND_EDGE"
    if not 0 <= config.spacing < 1 << 10:
        return "spacing does not fit SPACING"
    if not -256 <= config.offset_first <= 255:
        return "first offset does not fit OFFSET_FIRST"
    if not 0 <= config.block_count < 1 << 16:
        return "block count does not fit BLOCK_COUNT"
    if not 0 <= config.shift < 1 << 5:
        return "shift does not fit SHIFT"
    return None


def stream_error(stream):
    if not 0 < stream.seed <= MASK32:
        return "seed must be a nonzero 32-bit value"
    if not 0 <= stream.amplitude_shift <= 7:
        return "amplitude shift must be 0 to 7"
    if stream.pattern not in PATTERNS:
        return f"unknown pattern {stream.pattern}"
    if stream.pattern != "random" and stream.amplitude_shift != 0:
        return "amplitude shift applies to the random pattern only"
    if stream.idle_cycles < 0 or stream.gap_interval < 0:
        return "idle cycles and gap interval must not be negative"
    if not 0 <= stream.odd_block_length <= BLOCK_BEATS:
        return "odd-block length must be 0 to 128"
    if len(stream.short_blocks) > 8:
        return "at most 8 short blocks"
    for number, length in stream.short_blocks.items():
        if number < 0 or not 1 <= length <= BLOCK_BEATS:
            return f"short block {number} has length {length}"
    if len(stream.bins) > 20:
        return "at most 20 bin entries"
    for number, word in stream.bins.items():
        if not 0 <= number < BLOCK_BINS or not 0 <= word <= MASK32:
            return f"bad bin entry {number}"
    if stream.pattern != "bins" and stream.bins:
        return "bin entries need the bins pattern"
    return None


def pack_bin(xi, xq, yi, yq):
    word = 0
    for position, value in enumerate((xi, xq, yi, yq)):
        if not -128 <= value <= 127:
            raise ValueError(f"bin component {value} is outside 8 bits")
        word |= (value & 0xFF) << (8 * position)
    return word


CASE_KEYS = {
    "description", "band_edge", "spacing", "offset_first", "block_count", "shift", "seed", "amplitude_shift",
    "pattern", "idle_cycles", "gap_interval", "odd_block_length", "short_blocks", "bins",
}
REQUIRED_KEYS = ("band_edge", "spacing", "offset_first", "block_count", "shift")


def load_case(path):
    path = Path(path)
    raw = json.loads(path.read_text())
    unknown = sorted(set(raw) - CASE_KEYS)
    missing = [key for key in REQUIRED_KEYS if key not in raw]
    if unknown:
        raise ValueError(f"{path.name}: unknown keys {', '.join(unknown)}")
    if missing:
        raise ValueError(f"{path.name}: missing keys {', '.join(missing)}")
    config = Config(
        band_edge=raw["band_edge"],
        spacing=raw["spacing"],
        offset_first=raw["offset_first"],
        block_count=raw["block_count"],
        shift=raw["shift"],
    )
    short_blocks = {}
    for entry in raw.get("short_blocks", []):
        short_blocks[entry["block"]] = entry["length"]
    bins = {}
    for entry in raw.get("bins", []):
        bins[entry["bin"]] = pack_bin(entry["xi"], entry["xq"], entry["yi"], entry["yq"])
    stream = Stream(
        seed=raw.get("seed", 1),
        amplitude_shift=raw.get("amplitude_shift", 0),
        pattern=raw.get("pattern", "random"),
        idle_cycles=raw.get("idle_cycles", 0),
        gap_interval=raw.get("gap_interval", 0),
        odd_block_length=raw.get("odd_block_length", 0),
        short_blocks=short_blocks,
        bins=bins,
    )
    case = Case(path.stem, config, stream, raw.get("description", ""))
    check_case(case)
    return case


def check_case(case):
    for error in (register_error(case.config), config_error(case.config), stream_error(case.stream)):
        if error:
            raise ValueError(f"{case.name}: {error}")


# stream generator

def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def block_timings(stream):
    start = 0
    for number in range(MAX_BLOCKS):
        length = stream.block_length(number)
        sob = start + stream.idle_cycles
        gaps = (length - 1) // stream.gap_interval if stream.gap_interval else 0
        last_beat = sob + length - 1 + gaps
        yield BlockTiming(number, sob, length, last_beat)
        start = last_beat + 1
    raise ValueError("stream never reached the last slot")


def beat_cycles(stream, number_of_blocks):
    cycles = []
    for timing in block_timings(stream):
        if timing.number == number_of_blocks:
            break
        for beat in range(timing.length):
            gaps = beat // stream.gap_interval if stream.gap_interval else 0
            cycles.append((timing.number, beat, timing.sob + beat + gaps))
    return cycles


def decode_words(words, amplitude_shift=0):
    words = np.asarray(words, dtype=np.uint32)
    components = np.empty((len(words), 4), dtype=np.int64)
    for position in range(4):
        byte = ((words >> np.uint32(8 * position)) & np.uint32(0xFF)).astype(np.int64)
        components[:, position] = np.where(byte >= 128, byte - 256, byte)
    return components >> amplitude_shift


def block_spectra(stream, wanted, last_block):
    spectra = {}
    if stream.pattern == "full":
        full = decode_words(np.full(BLOCK_BINS, FULL_SCALE_WORD))
        return {number: full for number in wanted}
    if stream.pattern == "bins":
        words = np.zeros(BLOCK_BINS, dtype=np.uint32)
        for number, word in stream.bins.items():
            words[number] = word
        pattern = decode_words(words)
        return {number: pattern for number in wanted}

    state = stream.seed
    for number in range(last_block + 1):
        steps = stream.block_length(number) * BEAT_BINS
        if number in wanted:
            words = []
            for _ in range(steps):
                state = xorshift32(state)
                words.append(state)
            spectra[number] = decode_words(words, stream.amplitude_shift)
        else:
            for _ in range(steps):
                state = xorshift32(state)
    return spectra


# slot rules

def last_slot(block_count):
    if block_count >= 6:
        return OFFSETS * block_count - 1
    return 6 * (OFFSETS - 1) + block_count - 1


def slot_owner(slot, block_count):
    if block_count >= 6:
        return slot // block_count, True
    return slot // 6, slot % 6 < block_count


def pass_read_limit(config, lanes):
    return WINDOW // lanes - (config.band_edge - WINDOW) // BEAT_BINS


def plan_slots(config, stream, lanes):
    read_limit = pass_read_limit(config, lanes)
    final_slot = last_slot(config.block_count)
    events = []
    captures = []
    skipped = 0
    dropped = 0
    idle = 0
    candidate = True
    slot_sob = None
    pass_end = None
    slot = 0

    for block in block_timings(stream):
        if not candidate:
            events.append(BlockEvent(block.number, block.sob, block.length, "odd"))
            candidate = True
            continue

        reasons = []
        if slot_sob is not None and block.sob - slot_sob < SLOT_SPACING:
            reasons.append("spacing")
        if pass_end is not None and block.sob - pass_end <= read_limit:
            reasons.append("pass")
        if reasons:
            events.append(BlockEvent(block.number, block.sob, block.length, "skipped", reasons=tuple(reasons)))
            skipped += 1
            candidate = False
            continue

        # a dropped slot still sets the spacing reference and restarts the parity
        slot_sob = block.sob
        if block.length < BLOCK_BEATS:
            events.append(BlockEvent(block.number, block.sob, block.length, "dropped", slot=slot))
            dropped += 1
            candidate = True
            continue

        index, active = slot_owner(slot, config.block_count)
        if active:
            events.append(BlockEvent(block.number, block.sob, block.length, "slot", slot, index))
            captures.append((block.number, index))
            pass_end = block.last_beat
        else:
            events.append(BlockEvent(block.number, block.sob, block.length, "idle", slot))
            idle += 1
        if slot == final_slot:
            break
        slot += 1
        candidate = False

    numbers = [number for number, _ in captures]
    interval_max = max((b - a for a, b in zip(numbers, numbers[1:])), default=0)
    return SlotPlan(events, captures, skipped, dropped, idle, interval_max, numbers[-1] + 2)


# lanes and accumulation

def sat(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


def lane_products(high, low, offset):
    product_i = np.zeros(WINDOW, dtype=np.int64)
    product_q = np.zeros(WINDOW, dtype=np.int64)
    high_bins = np.arange(WINDOW)
    partners = high_bins - offset
    valid = (partners >= 0) & (partners < WINDOW)
    xhi, xhq, yhi, yhq = high[high_bins[valid]].T
    xli, xlq, yli, ylq = low[partners[valid]].T
    product_i[valid] = xhi * xli + xhq * xlq + yhi * yli + yhq * ylq
    product_q[valid] = xhq * xli - xhi * xlq + yhq * yli - yhi * ylq
    return product_i, product_q


def windows(config, spectrum):
    low_start = config.band_edge - WINDOW
    high_start = low_start + config.spacing
    return spectrum[high_start:high_start + WINDOW], spectrum[low_start:low_start + WINDOW]


def accumulate(config, captures, spectra):
    sums = [None] * OFFSETS
    for number, index in captures:
        high, low = windows(config, spectra[number])
        product_i, product_q = lane_products(high, low, config.offset_first + index)
        if sums[index] is None:
            sums[index] = (product_i, product_q)
        else:
            sum_i, sum_q = sums[index]
            sums[index] = (sat(sum_i + product_i, 32), sat(sum_q + product_q, 32))
    return sums


# inverse fft

def twiddle_table():
    table = []
    for k in range(FFT_SIZE // 2):
        angle = 2 * math.pi * k / FFT_SIZE
        real = min(max(round(32768 * math.cos(angle)), -32767), 32767)
        imag = min(max(round(32768 * math.sin(angle)), -32767), 32767)
        table.append((real, imag))
    return table


TWIDDLES = twiddle_table()


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def input_scale(values, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return (np.asarray(values, dtype=np.int64) + rounding) >> shift


def fft_input(sum_i, sum_q, shift):
    return sat(input_scale(sum_i, shift), 16), sat(input_scale(sum_q, shift), 16)


# a component clips when the 16-bit saturation of the scaled sum changes it; the stages' own saturation never counts
def input_clipped(sum_i, sum_q, shift):
    for values in (sum_i, sum_q):
        scaled = input_scale(values, shift)
        if np.any((scaled < INPUT_MIN) | (scaled > INPUT_MAX)):
            return True
    return False


def clipped_mask(results):
    return sum(1 << result.index for result in results if result.clipped)


def round15(x):
    return (x + (1 << 14)) >> 15


def half(x):
    return sat((x + 1) >> 1, 16)


def ifft256(a_i, a_q):
    a_i = np.array(a_i, dtype=np.int64)
    a_q = np.array(a_q, dtype=np.int64)
    for s in range(FFT_STAGES):
        span = FFT_SIZE // 2 >> s
        groups = 1 << s
        w = np.array([TWIDDLES[bit_reverse(g, s) << (FFT_STAGES - 1 - s)] for g in range(groups)], dtype=np.int64)
        w_i = w[:, 0:1]
        w_q = w[:, 1:2]
        re = a_i.reshape(groups, 2, span)
        im = a_q.reshape(groups, 2, span)
        top_i, top_q = re[:, 0, :], im[:, 0, :]
        bottom_i, bottom_q = re[:, 1, :], im[:, 1, :]
        t_i = round15(bottom_i * w_i - bottom_q * w_q)
        t_q = round15(bottom_i * w_q + bottom_q * w_i)
        new_i = np.stack((half(top_i + t_i), half(top_i - t_i)), axis=1)
        new_q = np.stack((half(top_q + t_q), half(top_q - t_q)), axis=1)
        a_i = new_i.reshape(FFT_SIZE)
        a_q = new_q.reshape(FFT_SIZE)
    order = np.array([bit_reverse(n, FFT_STAGES) for n in range(FFT_SIZE)])
    return a_i[order], a_q[order]


# peak search

def peak_search(y_i, y_q):
    magnitude = np.asarray(y_i, dtype=np.int64) ** 2 + np.asarray(y_q, dtype=np.int64) ** 2
    lag = int(np.argmax(magnitude))
    peak = int(magnitude[lag])
    mean = (int(magnitude.sum()) + 128) >> 8
    return lag, peak, mean


def field26(value):
    return min((value + 32) >> 6, (1 << 26) - 1)


def result_word(index, lag, peak_field, mean_field):
    return (index << 60) | (lag << 52) | (peak_field << 26) | mean_field


def offset_result(index, offset, sums, shift):
    a_i, a_q = fft_input(sums[0], sums[1], shift)
    y_i, y_q = ifft256(a_i, a_q)
    lag, peak, mean = peak_search(y_i, y_q)
    peak_field = field26(peak)
    mean_field = field26(mean)
    return Result(index, offset, lag, peak, mean, peak_field, mean_field,
                  result_word(index, lag, peak_field, mean_field), input_clipped(sums[0], sums[1], shift))


# whole sweep

def run(case, lanes):
    if lanes not in (2, 4):
        raise ValueError("lane count must be 2 or 4")
    check_case(case)
    config = case.config
    plan = plan_slots(config, case.stream, lanes)
    wanted = {number for number, _ in plan.captures}
    spectra = block_spectra(case.stream, wanted, max(wanted))
    sums = accumulate(config, plan.captures, spectra)
    results = []
    for index in range(OFFSETS):
        results.append(offset_result(index, config.offset_first + index, sums[index], config.shift))
    return Outcome(case, lanes, plan, sums, results, clipped_mask(results))


def report(outcome, all_blocks=False, out=sys.stdout):
    case = outcome.case
    config = case.config
    plan = outcome.plan
    print(f"case {case.name}, {outcome.lanes} lanes, {plan.blocks_to_send} blocks to send", file=out)
    print(f"E {config.band_edge}  S {config.spacing}  OFFSET_FIRST {config.offset_first}  "
          f"N {config.block_count}  SHIFT {config.shift}", file=out)
    print(file=out)
    print(f"{'block':>6} {'sob':>8} {'beats':>5}  {'role':<8} {'slot':>4} {'k':>3}  note", file=out)
    for event in plan.events:
        if event.role == "odd" and not all_blocks:
            continue
        slot = str(event.slot) if event.slot >= 0 else ""
        index = str(event.offset_index) if event.offset_index >= 0 else ""
        note = " ".join(event.reasons)
        line = f"{event.number:>6} {event.sob:>8} {event.length:>5}  {event.role:<8} {slot:>4} {index:>3}  {note}"
        print(line.rstrip(), file=out)
    print(file=out)
    print(f"SKIPPED {plan.skipped}  DROPPED {plan.dropped}  IDLE {plan.idle}  "
          f"capture interval max {plan.interval_max}", file=out)
    print(file=out)
    print(f"{'k':>2} {'offset':>6} {'lag':>4} {'peak':>11} {'mean':>11} {'peak field':>10} "
          f"{'mean field':>10}  {'word':<16}  clipped", file=out)
    for result in outcome.results:
        print(f"{result.index:>2} {result.offset:>6} {result.lag:>4} {result.peak:>11} {result.mean:>11} "
              f"{result.peak_field:>10} {result.mean_field:>10}  {result.word:016x}  {'yes' if result.clipped else ''}"
              .rstrip(), file=out)
    print(file=out)
    print(f"CLIPPED 0x{outcome.clipped:04x}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sokoto-CDE reference model")
    parser.add_argument("case", help="case file (tests/cases/NAME.json)")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    parser.add_argument("--all-blocks", action="store_true", help="list the odd blocks too")
    args = parser.parse_args(argv)
    try:
        outcome = run(load_case(args.case), args.lanes)
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    report(outcome, args.all_blocks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
