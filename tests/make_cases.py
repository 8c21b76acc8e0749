#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases/ from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.dont_write_bytecode = True

from model.dcr_model import (  # noqa: E402
    FRAME_PAIRS,
    FRAME_SAMPLES,
    ChannelModel,
    Settings,
    envelope,
    find_peaks,
    profile_sum,
    with_channel,
)

CASES = ROOT / "tests" / "cases"

MAGIC = 0x44435243
NO_RECORD = 0xFFFFFFFF
HEADER_WORDS = 40

# Run kinds
WORKLOAD, ACCEPTANCE, RESET, REGISTERS, TEMPLATES, STALLS, TRACKING, RESTARTS, SEARCH, MAXIMA, ABORTS, READOUT, FRAMES = range(1, 14)

# Flags
STRICT = 1
FIGURES = 2
HIGH_FRAMES = 4

# Events
EV_TEMPLATE = 1
EV_STOP = 2
EV_SETTINGS = 3
EV_RESTART = 4
EV_TEMPLATE_RACE = 5
EV_STATUS = 6
EV_WAIT = 7
EV_STOP_SWEEP = 8
EV_STOP_HELD = 9
EV_RESET_TEMPLATE = 10
EV_RESET_STOP = 11
EV_RESET_STREAM = 12
EV_RESET_AT = 13
EV_REGISTERS = 20
EV_RESTART_RACE = 21
GLOBAL = 15

OKAY = 0
SLVERR = 2

# Planning figures in core cycles, measured on the RTL with some margin
TAP_WRITE = 22
REGISTER_ACCESS = 12
IDLE_STOP = 200
BUSY_STOP = 1700
CONFIRM = 90
RESTART_WINDOW = 300
LATEST_RESTART_PAIR = 1000

# Frames of the long run after its restart, so that every group sends records past frame 255
FRAME_COUNT_END = 264

# Stream back-pressure of one ready cycle in this many, which holds every channel's result
# FIFO full and makes the formatter wait before each word in turn
TRICKLE_PERIOD = 6

# Stop sweep, first offset in cfg cycles and pairs of the restart and of the lead-in
SWEEP_FIRST = 162
SWEEP_RESTART_PAIR = 700
SWEEP_LEAD_PAIR = 1200

RESET_ECHO, RESET_GAIN, RESET_ACCUM, RESET_SEARCH, RESET_THRESHOLD = 0x820, 0x410, 4, 0x801, 64


# Stimulus formula (the testbench computes the same)

def lowbias32(value):
    x = value & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def narrow_shape():
    return [round(1024 * math.exp(-((k - 31.5) / 6.0) ** 2)) for k in range(64)]


def flat_shape():
    shape = []
    for k in range(64):
        distance = abs(k - 31.5)
        shape.append(1024 if distance < 20 else round(1024 * math.exp(-((distance - 20) / 4.0) ** 2)))
    return shape


class Stimulus:
    def __init__(self, seed, noise_shift, shapes, scene):
        self.seed = seed
        self.noise_shift = noise_shift
        self.shapes = shapes
        self.scene = scene
        self.cache = {}

    def frame(self, channel, frame):
        key = (channel, frame)
        if key in self.cache:
            return self.cache[key]
        shift = self.noise_shift[channel]
        samples = []
        for n in range(FRAME_SAMPLES):
            hashed = lowbias32(self.seed ^ ((channel & 3) << 30 | (frame & 0x3FFFF) << 12 | n & 0xFFF))
            samples.append(0 if shift >= 12 else signed(hashed >> 20, 12) >> shift)
        for pulse_channel, first, last, position, amplitude, shape in self.scene:
            if pulse_channel != channel or not first <= frame < last:
                continue
            for offset in range(64):
                n = position - 32 + offset
                if 0 <= n < FRAME_SAMPLES:
                    samples[n] += (amplitude * self.shapes[shape][offset]) >> 10
        samples = [max(-2048, min(2047, x)) for x in samples]
        self.cache[key] = samples
        return samples


# Case description

def settings_words(echo_en=3, dither=2, err_shift=8, kp=16, ki=4, accum=4, search_frames=1, distance=8, threshold=64):
    return [
        (echo_en & 3) | (dither & 7) << 4 | (err_shift & 15) << 8,
        (kp & 0xFF) | (ki & 0xFF) << 8,
        accum,
        (search_frames & 0x3F) | (distance & 0xFF) << 8,
        threshold,
    ]


RESET_SETTINGS = [RESET_ECHO, RESET_GAIN, RESET_ACCUM, RESET_SEARCH, RESET_THRESHOLD]


class Case:
    def __init__(self, name, kind, seed, flags):
        self.name = name
        self.kind = kind
        self.seed = seed
        self.random = random.Random(seed)
        self.flags = flags
        self.end = 0
        self.duty = 256
        self.duty_from = 0
        self.stalls = []
        self.period_delta = [-1, 0, 1, 0]
        self.phase_ps = [self.random.randrange(0, 7000) for _ in range(4)]
        self.offset = [self.random.randrange(0, FRAME_PAIRS) for _ in range(4)]
        self.noise_shift = [8, 8, 8, 8]
        self.shapes = [narrow_shape(), flat_shape()]
        self.templates = standard_templates(self.random)
        self.scene = []
        self.events = []
        self.segments = []
        # Template sets held by each channel and echo, as the schedule leaves them
        self.loaded = [[None, None] for _ in range(4)]

    # Positions and times

    def core_time(self, channel, frame, pair=0):
        return frame * FRAME_PAIRS + pair - self.offset[channel]

    def position(self, channel, time):
        index = self.offset[channel] + time
        return index // FRAME_PAIRS, index % FRAME_PAIRS

    def event(self, kind, channel, frame=0, first=0, last=0, a0=0, a1=0, a2=0):
        self.events.append([kind, channel, frame, first, last, a0, a1, a2])

    def template(self, channel, echo, template_set, expect=OKAY, frame=0, pair=0):
        self.event(EV_TEMPLATE, channel, frame, pair, pair, echo, template_set, expect)
        if expect == OKAY:
            self.loaded[channel][echo] = template_set

    def segment(self, channel, first_frame, frames, settings, second_frame=None, flags=0):
        tmpl = [self.templates[s] if s is not None else [0] * 64 for s in self.loaded[channel]]
        enables = settings[0] & 3
        for echo in range(2):
            if enables >> echo & 1 and self.loaded[channel][echo] is None:
                raise ValueError(f"{self.name}: ch{channel} echo {echo} enabled without a template")
        self.segments.append(dict(channel=channel, g0=first_frame, g0b=second_frame, frames=frames,
                                  settings=list(settings), templates=tmpl, flags=flags))
        return len(self.segments) - 1

    def restart_point(self, channel, ready_time, earliest_pair=100, latest_pair=None):
        """Frame and pair at which a restart issued after ready_time leaves room before the marker."""
        latest_pair = latest_pair if latest_pair is not None else LATEST_RESTART_PAIR - RESTART_WINDOW
        frame, pair = self.position(channel, ready_time)
        choice = self.random.randrange(earliest_pair, latest_pair)
        if pair > choice:
            frame += 1
        return frame, choice

    # One run of a channel: settings, restart and the stop that ends it

    def cycle(self, channel, ready_time, settings, run_frames, stop_pair=None, write_settings=True,
              flags=0, scene=(), busy=True):
        """Returns the time at which the channel is stopped again, and the run's index."""
        if write_settings:
            self.event(EV_SETTINGS, channel, a0=len(self.segments))
            ready_time += 7 * REGISTER_ACCESS
        frame, pair = self.restart_point(channel, ready_time)
        first_frame = frame + 1
        stop_frame = first_frame + run_frames
        stop_pair = self.random.randrange(0, FRAME_PAIRS) if stop_pair is None else stop_pair
        frames = run_frames + 2
        for position, amplitude, shape in scene:
            self.scene.append([channel, first_frame, first_frame + frames, position, amplitude, shape])
        segment = self.segment(channel, first_frame, frames, settings, flags=flags)
        self.event(EV_RESTART, channel, frame, pair, pair + RESTART_WINDOW, segment)
        self.event(EV_STOP, channel, stop_frame, stop_pair, stop_pair)
        return self.core_time(channel, stop_frame, stop_pair) + (BUSY_STOP if busy else IDLE_STOP), segment

    def final_segment(self, channel, ready_time, settings, end_time, write_settings=True, flags=0, scene=()):
        if write_settings:
            self.event(EV_SETTINGS, channel, a0=len(self.segments))
            ready_time += 7 * REGISTER_ACCESS
        frame, pair = self.restart_point(channel, ready_time)
        first_frame = frame + 1
        last_frame, _ = self.position(channel, end_time)
        frames = last_frame - first_frame + 3
        for position, amplitude, shape in scene:
            self.scene.append([channel, first_frame, first_frame + frames, position, amplitude, shape])
        segment = self.segment(channel, first_frame, frames, settings, flags=flags)
        self.event(EV_RESTART, channel, frame, pair, pair + RESTART_WINDOW, segment)
        return segment

    # Expected results

    def build(self):
        stimulus = Stimulus(self.seed, self.noise_shift, self.shapes, self.scene)
        expected = []
        for segment in self.segments:
            blocks = []
            starts = [segment["g0"]] + ([segment["g0b"]] if segment["g0b"] is not None else [])
            for g0 in starts:
                model = ChannelModel(Settings.from_registers(*segment["settings"]), segment["templates"])
                words = []
                results = []
                for f in range(segment["frames"]):
                    result = model.step(stimulus.frame(segment["channel"], g0 + f))
                    results.append(result)
                    if result.tracking is None:
                        words += [NO_RECORD] + [0] * 7
                    else:
                        words += [w & 0xFFFFFFFF for w in with_channel(result.tracking, segment["channel"])]
                blocks.append(words)
                segment.setdefault("results", []).append(results)
            expected.append(blocks)
        return stimulus, expected

    def words(self):
        stimulus, expected = self.build()
        body = []

        def place(words):
            offset = HEADER_WORDS + len(body)
            body.extend(words)
            return offset

        stall_offset = place([w for window in self.stalls for w in window])
        shape_offset = place([s & 0xFFFFFFFF for shape in self.shapes for s in shape])
        template_offset = place([t & 0xFFFFFFFF for taps in self.templates for t in taps])
        scene_offset = place([v & 0xFFFFFFFF for entry in self.scene for v in entry])
        event_offset = place([v & 0xFFFFFFFF for entry in self.events for v in entry])

        segment_words = []
        block_offsets = []
        for blocks in expected:
            block_offsets.append([place(block) for block in blocks])
        for segment, offsets in zip(self.segments, block_offsets):
            entry = [segment["channel"], segment["g0"],
                     NO_RECORD if segment["g0b"] is None else segment["g0b"], segment["frames"]]
            entry += segment["settings"]
            entry += [offsets[0], offsets[1] if len(offsets) > 1 else NO_RECORD, segment["flags"]]
            entry += [0] * (16 - len(entry))
            segment_words += entry
        segment_offset = place(segment_words)

        header = [0] * HEADER_WORDS
        header[0] = MAGIC
        header[1] = self.kind
        header[2] = self.seed & 0xFFFFFFFF
        header[3] = self.end
        header[4] = self.flags
        header[5] = self.duty
        header[6] = stall_offset
        header[7] = len(self.stalls)
        header[8:12] = [d & 0xFFFFFFFF for d in self.period_delta]
        header[12:16] = self.phase_ps
        header[16:20] = self.offset
        header[20:24] = self.noise_shift
        header[24] = shape_offset
        header[25] = template_offset
        header[26] = len(self.templates)
        header[27] = scene_offset
        header[28] = len(self.scene)
        header[29] = event_offset
        header[30] = len(self.events)
        header[31] = segment_offset
        header[32] = len(self.segments)
        header[33] = HEADER_WORDS + len(body)
        header[34] = self.duty_from
        return header + body

    def write(self):
        words = self.words()
        lines = ["// Generated by tests/make_cases.py from the reference model, do not edit."]
        lines.append(f"// {self.name}: {len(self.events)} events, {len(self.segments)} channel runs, "
                     f"{self.end} core cycles")
        for start in range(0, len(words), 8):
            lines.append(" ".join(f"{w:08x}" for w in words[start:start + 8]))
        path = CASES / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path, len(words)


def standard_templates(generator):
    gaussian = [round(1000 * math.exp(-((k - 31.5) / 8.0) ** 2 / 2)) for k in range(64)]
    slope = [round(900 * (k - 31.5) / 32 * math.exp(-((k - 31.5) / 10.0) ** 2 / 2) * 3) for k in range(64)]
    noisy = [generator.randrange(-2048, 2048) for _ in range(64)]
    wrong = [2047 if k % 2 else -2048 for k in range(64)]
    return [gaussian, slope, noisy, wrong]


GAUSSIAN, SLOPE, NOISY, WRONG = range(4)


def two_echo_scene(case, channel, first, last):
    """Surface and sub-surface pulses at least 11 bins apart, more than any search distance used."""
    generator = case.random
    surface = generator.randrange(200, 1500)
    sub = surface + generator.randrange(11 * 16, 1000)
    case.scene.append([channel, first, last, surface, generator.randrange(900, 1500), 0])
    case.scene.append([channel, first, last, sub, generator.randrange(500, 850), 0])


def random_settings(generator, **fixed):
    values = dict(echo_en=3, dither=generator.randrange(0, 8), err_shift=generator.randrange(6, 11),
                  kp=generator.randrange(4, 64), ki=generator.randrange(1, 12), accum=4, search_frames=1,
                  distance=generator.randrange(2, 10), threshold=generator.randrange(80, 200))
    values.update(fixed)
    return settings_words(**values)


def load_all_templates(case, channels):
    """Both echoes of every channel, returns the time by which all taps are in."""
    for channel in channels:
        for echo in range(2):
            case.template(channel, echo, NOISY if (channel + echo) % 2 else GAUSSIAN)
    return 100 + 2 * 64 * TAP_WRITE * len(channels)


# Runs

def workload():
    case = Case("workload", WORKLOAD, 0x1001, STRICT | FIGURES)
    case.noise_shift = [7, 8, 7, 8]
    for channel in range(4):
        two_echo_scene(case, channel, 0, 1000)
    ready = load_all_templates(case, range(4)) + 400
    end = ready + 13 * FRAME_PAIRS
    for channel in range(4):
        case.event(EV_STOP, channel)
        settings = random_settings(case.random, kp=case.random.randrange(24, 64), ki=case.random.randrange(1, 4))
        case.final_segment(channel, ready + BUSY_STOP // 4, settings, end)
    case.end = end
    return case


def acceptance():
    case = Case("acceptance", ACCEPTANCE, 0x2002, STRICT)
    for channel in range(4):
        two_echo_scene(case, channel, 0, 1000)
    case.noise_shift = [8, 7, 9, 8]
    end = 39000
    load_span = 128 * TAP_WRITE
    for channel in range(4):
        generator = case.random
        time = 100
        load_at = 100 + channel * load_span
        restarts = 0
        running = None

        # Stops and restarts with the echoes disabled while earlier channels load their templates
        while time + 2 * FRAME_PAIRS < load_at:
            stop_time = time + generator.randrange(0, 600)
            frame, pair = case.position(channel, stop_time)
            case.event(EV_STOP, channel, frame, pair, pair)
            if running is not None:
                case.segments[running]["frames"] = frame - case.segments[running]["g0"] + 2
            restart_frame, restart_pair = case.restart_point(channel, stop_time + IDLE_STOP)
            running = case.segment(channel, restart_frame + 1, 3, RESET_SETTINGS)
            case.event(EV_RESTART, channel, restart_frame, restart_pair, restart_pair + RESTART_WINDOW, running)
            restarts += 1
            time = case.core_time(channel, restart_frame, restart_pair) + CONFIRM

        # Templates, then runs with both echoes until the end
        time = max(time, load_at)
        frame, pair = case.position(channel, time)
        for echo in range(2):
            case.template(channel, echo, NOISY if (channel + echo) % 2 else GAUSSIAN, frame=frame, pair=pair)
        time += load_span + 200
        frame, pair = case.position(channel, time)
        case.event(EV_STOP, channel, frame, pair, pair)
        if running is not None:
            case.segments[running]["frames"] = frame - case.segments[running]["g0"] + 2
        time += IDLE_STOP
        full = max(5 - restarts, 3)
        budget = (end - time - 4 * FRAME_PAIRS) / (full - 1)
        longest = max(2, min(6, int(budget / FRAME_PAIRS - 2.6)))
        for index in range(full - 1):
            run_frames = generator.randrange(2, longest + 1)
            settings = random_settings(generator)
            time, _ = case.cycle(channel, time, settings, run_frames, busy=run_frames >= 5)
        case.final_segment(channel, time, random_settings(generator), end)
        if time > end - 3 * FRAME_PAIRS:
            raise ValueError(f"acceptance: ch{channel} does not fit")
    case.end = end
    return case


def stalls():
    case = Case("stalls", STALLS, 0x6006, 0)
    case.offset = [500] * 4
    case.phase_ps = [100, 900, 1700, 2500]
    for channel in range(4):
        two_echo_scene(case, channel, 0, 1000)
    ready = load_all_templates(case, range(4)) + 600
    frame, pair = case.position(0, ready)
    restart_frame = frame + 1
    end = case.core_time(0, restart_frame + 15, 0)
    segments = []
    for channel in range(4):
        case.event(EV_STOP, channel)
        case.event(EV_SETTINGS, channel, a0=len(case.segments))
        settings = random_settings(case.random, accum=4)
        last_frame = case.position(channel, end)[0]
        if channel == 3:
            # Stop during the long stall, then run again
            stop_frame = restart_frame + 1 + 9
            segment = case.segment(channel, restart_frame + 1, 11, settings)
            case.event(EV_RESTART, channel, restart_frame, 100, 100 + RESTART_WINDOW, segment)
            case.event(EV_STOP, channel, stop_frame, 300, 300)
            second = case.segment(channel, stop_frame + 3, last_frame - stop_frame, settings)
            case.event(EV_RESTART, channel, stop_frame + 2, 150, 150 + RESTART_WINDOW, second)
        else:
            segment = case.segment(channel, restart_frame + 1, last_frame - restart_frame + 2, settings)
            case.event(EV_RESTART, channel, restart_frame, 100, 100 + RESTART_WINDOW, segment)
        segments.append(segment)
    # First readout round with a free stream, then a long stall, a short one that leaves every
    # FIFO full, trickling back-pressure and random back-pressure
    placement = restart_frame + 1 + 2
    stall_start = case.core_time(0, placement + 5, 200)
    case.stalls = [[stall_start, 3 * FRAME_PAIRS], [case.core_time(0, placement + 9, 0), 400]]
    trickle = case.core_time(0, placement + 9, 400)
    while trickle + TRICKLE_PERIOD < case.core_time(0, placement + 10, 0):
        case.stalls.append([trickle + 1, TRICKLE_PERIOD - 1])
        trickle += TRICKLE_PERIOD
    case.duty = 150
    case.duty_from = case.core_time(0, placement + 10, 0)
    case.end = end
    return case


def tracking():
    case = Case("tracking", TRACKING, 0x7007, STRICT)
    generator = case.random
    case.noise_shift = [12, 8, 8, 6]
    case.template(0, 0, GAUSSIAN)
    for channel in (1, 2, 3):
        case.template(channel, 0, GAUSSIAN)
        case.template(channel, 1, NOISY)
    ready = 100 + 7 * 64 * TAP_WRITE + 300

    # Channel 0: centred symmetric pulse without noise, then moved by one sample either way
    centre = 16 * 61 + 8
    time = ready
    case.event(EV_STOP, 0)
    for shift, sign in ((0, 0), (1, 1), (-1, 2)):
        settings = settings_words(echo_en=1, dither=3, err_shift=6, kp=40, ki=2, distance=4, threshold=64)
        time, _ = case.cycle(0, time + IDLE_STOP, settings, 4, flags=1 | sign << 1,
                             scene=[(centre + shift, 1200, 0)])

    # Channel 1: echoes at the frame's ends
    time = ready
    case.event(EV_STOP, 1)
    for bins in ((1, 166), (15, 151)):
        settings = settings_words(echo_en=3, dither=generator.randrange(1, 8), err_shift=8, kp=20, ki=3,
                                  distance=20, threshold=100)
        scene = [(16 * b + 8 + generator.randrange(-3, 4), amplitude, 0) for b, amplitude in zip(bins, (1400, 900))]
        time, _ = case.cycle(1, time + IDLE_STOP, settings, 4, scene=scene)

    # Two clipped peaks of equal height with one echo enabled: the lower bin wins
    settings = settings_words(echo_en=1, dither=3, err_shift=8, kp=20, ki=3, distance=20, threshold=100)
    time, _ = case.cycle(1, time + IDLE_STOP, settings, 4, scene=[(488, 30000, 1), (1928, 30000, 1)])

    # Channel 2: full-scale negative burst, flat-topped peak, two peaks of equal height
    time = ready
    case.event(EV_STOP, 2)
    for scene in ([(900, -40000, 1), (2000, 700, 0)],
                  [(700, 30000, 1), (1900, 800, 0)],
                  [(808, 30000, 1), (2104, 30000, 1)]):
        settings = settings_words(echo_en=3, dither=2, err_shift=9, kp=12, ki=2, search_frames=2,
                                  distance=10, threshold=120)
        time, _ = case.cycle(2, time + IDLE_STOP, settings, 4, scene=scene)

    # Channel 3: one surface echo over noise whose maxima stay below the threshold, then no echo at all
    time = ready
    case.event(EV_STOP, 3)
    settings = settings_words(echo_en=3, dither=4, err_shift=8, kp=16, ki=4, distance=6, threshold=64)
    time, segment = case.cycle(3, time + IDLE_STOP, settings, 5, scene=[(1234, 1100, 0)])
    stop = case.events.pop()
    case.event(EV_STATUS, 3, case.segments[segment]["g0"] + 4, 600, 600, 0b010, 0b111)
    case.events.append(stop)
    frame, pair = case.restart_point(3, time + IDLE_STOP + 7 * REGISTER_ACCESS)
    case.event(EV_SETTINGS, 3, a0=len(case.segments))
    segment = case.segment(3, frame + 1, 6, settings)
    case.event(EV_RESTART, 3, frame, pair, pair + RESTART_WINDOW, segment)
    case.event(EV_STATUS, 3, frame + 5, 600, 600, 0, 0b111)

    case.end = max(case.core_time(channel, s["g0"] + s["frames"] - 2, 0)
                   for channel, s in ((s["channel"], s) for s in case.segments))
    if case.end > 39500:
        raise ValueError(f"tracking: {case.end} core cycles")
    return case


def restarts():
    case = Case("restarts", RESTARTS, 0x8008, STRICT)
    for channel in range(4):
        case.scene.append([channel, 0, 1000, case.random.randrange(300, 2400), 1300, 0])
        case.template(channel, 0, GAUSSIAN if channel % 2 else NOISY)
    ready = 100 + 4 * 64 * TAP_WRITE + 300
    # Pairs from the start of the run write to the next marker. The write takes about 8 cycles
    # and the release follows its response by about as many, so the marker falls from just
    # before the release to some 200 cycles after it
    distances = [12, 13, 14, 15, 16, 17, 18, 19, 20, 22, 24, 27, 30, 40, 60, 90, 120, 160, 200, 230]
    case.random.shuffle(distances)
    end = 39500
    for channel in range(4):
        time = ready
        settings = settings_words(echo_en=1, dither=case.random.randrange(0, 8), err_shift=8, kp=16, ki=4,
                                  distance=4, threshold=100)
        case.event(EV_STOP, channel)
        case.event(EV_SETTINGS, channel, a0=len(case.segments))
        time += IDLE_STOP + 7 * REGISTER_ACCESS
        for index in range(5):
            distance = distances[channel * 5 + index]
            frame, _ = case.position(channel, time)
            if case.core_time(channel, frame, FRAME_PAIRS - distance) < time:
                frame += 1
            run_frames = 3
            frames = run_frames + 2 if index < 4 else case.position(channel, end)[0] - frame + 2
            segment = case.segment(channel, frame + 1, frames, settings, second_frame=frame + 2)
            case.event(EV_RESTART, channel, frame, FRAME_PAIRS - distance, FRAME_PAIRS - 1, segment)
            stop_frame = frame + 1 + run_frames
            stop_pair = case.random.randrange(0, 700)
            if index < 4:
                case.event(EV_STOP, channel, stop_frame, stop_pair, stop_pair)
            time = case.core_time(channel, stop_frame, stop_pair) + IDLE_STOP
        if time > end:
            raise ValueError(f"restarts: ch{channel} ends at {time}")
    case.end = end
    return case


def templates():
    case = Case("templates", TEMPLATES, 0x5005, STRICT)
    for channel in range(2):
        two_echo_scene(case, channel, 0, 1000)
    case.template(0, 0, GAUSSIAN)
    case.template(1, 0, NOISY)
    ready = 100 + 2 * 64 * TAP_WRITE + 300

    # Channel 0: the enabled echo refuses taps before and after placement, the disabled one takes them
    case.event(EV_STOP, 0)
    case.event(EV_SETTINGS, 0, a0=len(case.segments))
    settings = settings_words(echo_en=1, dither=2, err_shift=8, kp=20, ki=3, distance=6, threshold=100)
    frame, pair = case.restart_point(0, ready + IDLE_STOP + 7 * REGISTER_ACCESS)
    segment = case.segment(0, frame + 1, 8, settings)
    case.event(EV_RESTART, 0, frame, pair, pair + RESTART_WINDOW, segment)
    case.event(EV_TEMPLATE, 0, frame + 1, 50, 50, 0, WRONG, SLVERR)
    case.event(EV_TEMPLATE, 0, frame + 4, 50, 50, 0, WRONG, SLVERR)
    case.template(0, 1, SLOPE, frame=frame + 4, pair=50)
    case.event(EV_STOP, 0, frame + 6, 900, 900)
    both = settings_words(echo_en=3, dither=2, err_shift=8, kp=20, ki=3, distance=6, threshold=100)
    time = case.core_time(0, frame + 6, 900) + BUSY_STOP
    time, _ = case.cycle(0, time, both, 5)
    case.events.pop()
    first = case.segments[-1]["g0"]
    case.event(EV_TEMPLATE, 0, first + 3, 100, 100, 1, WRONG, SLVERR)
    end = case.core_time(0, first + 5, 600)

    # Channel 1: template writes right after a restart go to the disabled echo
    case.event(EV_STOP, 1)
    case.event(EV_SETTINGS, 1, a0=len(case.segments))
    settings = settings_words(echo_en=1, dither=5, err_shift=7, kp=10, ki=5, distance=6, threshold=100)
    frame, pair = case.restart_point(1, ready + IDLE_STOP + 7 * REGISTER_ACCESS)
    segment = case.segment(1, frame + 1, 5, settings)
    case.event(EV_RESTART_RACE, 1, frame, pair, pair + RESTART_WINDOW, segment)
    case.event(EV_TEMPLATE_RACE, 1, 0, 0, 0, 1, SLOPE)
    case.loaded[1][1] = SLOPE
    case.event(EV_STOP, 1, frame + 3, 400, 400)
    both = settings_words(echo_en=3, dither=5, err_shift=7, kp=10, ki=5, distance=6, threshold=100)
    time = case.core_time(1, frame + 3, 400) + BUSY_STOP
    case.final_segment(1, time, both, end)
    case.end = end
    return case


def search_profile(case, channel, segment):
    """Profile of a run's first search, from the stimulus as the case stands."""
    stimulus = Stimulus(case.seed, case.noise_shift, case.shapes, case.scene)
    run = case.segments[segment]
    frames = run["settings"][3] & 0x3F
    return profile_sum([envelope(stimulus.frame(channel, run["g0"] + f)) for f in range(frames)])


def search():
    case = Case("search", SEARCH, 0x9009, STRICT)
    generator = case.random
    if case.templates[NOISY][0] == 0:
        raise ValueError("search: echo 0 needs a template with a non-zero tap 0")

    # Templates on every channel, then a chip reset that they must survive
    for channel in range(4):
        case.template(channel, 0, NOISY)
        case.template(channel, 1, GAUSSIAN)
    reset_time = 100 + 8 * 64 * TAP_WRITE + 600
    frame, pair = case.position(0, reset_time)
    case.event(EV_RESET_AT, GLOBAL, frame, pair, pair, 0, 2500)

    # A weak peak in bin 1 whose two-frame profile is exactly the threshold, so it is placed, with the
    # window at pair 0 and no dither. With the threshold one higher only the strong peak is placed.
    for channel in range(4):
        time = reset_time + 400
        frame, pair = case.position(channel, time)
        case.event(EV_STOP, channel, frame, pair, pair)
        strong = 16 * generator.randrange(40, 150) + 8 + generator.randrange(-3, 4)
        weak = [channel, 0, 1000, 24, 0, 0]
        case.scene.append([channel, 0, 1000, strong, 1300, 0])
        case.scene.append(weak)
        settings = settings_words(echo_en=3, dither=0, err_shift=8, kp=16, ki=4, search_frames=2, distance=4)
        time, at_threshold = case.cycle(channel, time + IDLE_STOP, settings, 5, busy=False)
        time, above = case.cycle(channel, time, list(settings), 5, busy=False)

        for amplitude in range(600, 1600, 3):
            weak[4] = amplitude
            profile = search_profile(case, channel, at_threshold)
            value = profile[1]
            if not value & 0x20 or find_peaks(profile, value, 4) != [strong // 16, 1]:
                continue
            profile = search_profile(case, channel, above)
            if find_peaks(profile, profile[1] + 1, 4) == [strong // 16]:
                break
        else:
            raise ValueError(f"search: no weak pulse fits on ch{channel}")
        case.segments[at_threshold]["settings"][4] = value
        case.segments[above]["settings"][4] = profile[1] + 1

    case.end = max(case.core_time(s["channel"], s["g0"] + s["frames"] - 2, 0) for s in case.segments)
    if case.end > 39500:
        raise ValueError(f"search: {case.end} core cycles")
    return case


def peaks_without_left(profile, threshold, distance):
    """The search with the left-neighbour rule left out, which a peak's falling edge must expose."""
    last = len(profile) - 1
    candidates = [b for b, value in enumerate(profile)
                  if (b == last or value > profile[b + 1]) and value >= threshold]
    if not candidates:
        return []
    first = max(candidates, key=lambda b: (profile[b], -b))
    others = [b for b in candidates if b != first and abs(b - first) >= distance]
    return [first] + ([max(others, key=lambda b: (profile[b], -b))] if others else [])


def maxima():
    case = Case("maxima", MAXIMA, 0xA00A, STRICT)
    generator = case.random
    load_span = 128 * TAP_WRITE
    falling = []
    for channel in range(4):
        load_at = 100 + channel * load_span
        frame, pair = case.position(channel, load_at)
        case.template(channel, 0, GAUSSIAN if channel % 2 else NOISY, frame=frame, pair=pair)
        case.template(channel, 1, NOISY if channel % 2 else GAUSSIAN, frame=frame, pair=pair)
        time = load_at + load_span + 200
        frame, pair = case.position(channel, time)
        case.event(EV_STOP, channel, frame, pair, pair)
        time += IDLE_STOP

        # Clipped flat top, then a small peak a few bins later with a search distance of 1. The bin on the
        # flat top's falling edge is above its right neighbour but below its left one, so it is no maximum.
        top = 16 * generator.randrange(20, 80) + 14
        scene = [(top, 30000, 1), (top + 16 * generator.randrange(4, 9), 500, 0)]
        settings = settings_words(echo_en=3, dither=generator.randrange(0, 8), err_shift=9, kp=12, ki=2,
                                  distance=1, threshold=60)
        time, segment = case.cycle(channel, time, settings, 4, scene=scene, busy=False)
        falling.append((channel, segment))

        # Two clipped peaks of equal height with one echo: the lower bin wins
        first = 16 * generator.randrange(20, 70) + 8
        scene = [(first, 30000, 1), (first + 16 * generator.randrange(30, 80), 30000, 1)]
        settings = settings_words(echo_en=1, dither=generator.randrange(0, 8), err_shift=8, kp=20, ki=3,
                                  distance=20, threshold=100)
        time, _ = case.cycle(channel, time, settings, 4, scene=scene, busy=False)

        # Peaks in the first and the last bin, echo 0 with its window at pair 0
        scene = [(24 + generator.randrange(-3, 4), 1400, 0), (16 * 166 + 8 + generator.randrange(-3, 4), 900, 0)]
        settings = settings_words(echo_en=3, dither=0, err_shift=8, kp=20, ki=3, distance=20, threshold=100)
        time, _ = case.cycle(channel, time, settings, 4, scene=scene, busy=False)

    for channel, segment in falling:
        profile = search_profile(case, channel, segment)
        if find_peaks(profile, 60, 1) == peaks_without_left(profile, 60, 1):
            raise ValueError(f"maxima: the falling edge on ch{channel} decides nothing")

    case.end = max(case.core_time(s["channel"], s["g0"] + s["frames"] - 2, 0) for s in case.segments)
    if case.end > 39500:
        raise ValueError(f"maxima: {case.end} core cycles")
    return case


# Core cycles that the register test takes, with some margin
REGISTER_TEST = 11000

# Stops drained by a held stream, each with the last word taken between two cfg edges and the
# first STATUS read in another of the five cfg cycles of the back-to-back read cadence
HELD_OFFSETS = range(5)
# Pulse of the held-stop runs, early in the frame so that the stop is over by the restart pair
HELD_PULSE = 560
HELD_RESTART_PAIR = 700


def held_stops(case, channel, start):
    """Tracking runs of one echo, each ended by a stop that a held stream drains."""
    # ch_clkN rises 2.2 ns after core_clk, at the core period
    case.phase_ps[channel] = 3750 + 2200
    case.period_delta[channel] = 0
    case.scene.append([channel, 0, 1000, HELD_PULSE, 1300, 0])
    frame, _ = case.position(channel, start)
    case.template(channel, 0, GAUSSIAN, frame=frame + 1, pair=0)
    time = case.core_time(channel, frame + 1, 0) + 64 * TAP_WRITE + 100
    frame, pair = case.position(channel, time)
    case.event(EV_STOP, channel, frame, pair, pair)
    case.event(EV_SETTINGS, channel, frame, pair, pair, a0=len(case.segments))
    time += IDLE_STOP + 7 * REGISTER_ACCESS
    # No bin record completes within a run, so the waiting record is the frame's tracking record
    settings = settings_words(echo_en=1, dither=case.random.randrange(0, 8), err_shift=8, kp=16, ki=4, accum=4096,
                              distance=4, threshold=100)
    for offset in HELD_OFFSETS:
        frame, pair = case.restart_point(channel, time, HELD_RESTART_PAIR, HELD_RESTART_PAIR + 100)
        first_frame = frame + 1
        # Searched in the first frame, placed from the third, and stopped in it behind its record
        stop_frame = first_frame + 2
        segment = case.segment(channel, first_frame, stop_frame - first_frame + 2, settings)
        case.event(EV_RESTART, channel, frame, pair, pair + RESTART_WINDOW, segment)
        case.event(EV_STOP_HELD, channel, stop_frame, 0, 0, 1, offset)
        time = case.core_time(channel, stop_frame, HELD_RESTART_PAIR)
    return time


def registers():
    case = Case("registers", REGISTERS, 0x4004, STRICT)
    case.event(EV_REGISTERS, GLOBAL, 0, 100, 100)
    case.end = held_stops(case, 3, REGISTER_TEST)
    return case


def reset():
    case = Case("reset", RESET, 0x3003, 0)
    for channel in (0, 3):
        two_echo_scene(case, channel, 0, 1000)
    # Template handshake and stop handshake cut by a reset in each cycle
    for cycles in range(12):
        case.event(EV_RESET_TEMPLATE, GLOBAL, 0, 0, 0, 1, cycles, cycles)
    for cycles in range(12):
        case.event(EV_RESET_STOP, GLOBAL, 0, 0, 0, 2, cycles)
    sweeps_end = 24 * 260 + 600
    frame, pair = case.position(0, sweeps_end)
    case.event(EV_RESET_AT, GLOBAL, frame + 1, 517, 517, 0, 3313)

    # Traffic on channels 0 and 3, cut by a reset inside a bin record
    start = case.core_time(0, frame + 1, 517) + 600
    case.template(0, 0, GAUSSIAN, frame=case.position(0, start)[0] + 1)
    case.template(3, 0, NOISY, frame=case.position(3, start)[0] + 1)
    settings = settings_words(echo_en=1, dither=3, err_shift=8, kp=20, ki=3, accum=4, distance=6, threshold=100)
    ready = case.core_time(0, case.position(0, start)[0] + 1) + 2 * 64 * TAP_WRITE + 400
    stream_cut = {}
    for channel in (0, 3):
        case.event(EV_STOP, channel)
        case.event(EV_SETTINGS, channel, a0=len(case.segments))
        frame, pair = case.restart_point(channel, ready + IDLE_STOP + 70)
        segment = case.segment(channel, frame + 1, 9, settings)
        case.event(EV_RESTART, channel, frame, pair, pair + RESTART_WINDOW, segment)
        stream_cut[channel] = case.core_time(channel, frame + 1 + 6, 0)
    case.event(EV_RESET_STREAM, GLOBAL, frame + 1 + 4, 0, 0, 5)

    # After the last reset: reload, restart and compare with the model
    after = max(stream_cut.values()) + 800
    frame, _ = case.position(0, after)
    case.template(0, 0, GAUSSIAN, frame=frame)
    case.event(EV_STOP, 0)
    case.event(EV_SETTINGS, 0, a0=len(case.segments))
    ready = after + 64 * TAP_WRITE + IDLE_STOP + 200
    frame, pair = case.restart_point(0, ready)
    segment = case.segment(0, frame + 1, 9, settings)
    case.event(EV_RESTART, 0, frame, pair, pair + RESTART_WINDOW, segment)
    case.end = case.core_time(0, frame + 8, 0)
    return case


def aborts():
    case = Case("aborts", ABORTS, 0xB00B, STRICT)
    # Markers half a frame apart and sweeps in alternate frames, so that no other channel holds
    # the port when a stop is due
    case.offset = [0, FRAME_PAIRS // 2, 0, FRAME_PAIRS // 2]
    for channel in range(4):
        case.scene.append([channel, 0, 1000, 16 * case.random.randrange(20, 150) + 8, 1300, 0])
        case.template(channel, 0, GAUSSIAN if channel % 2 else NOISY)
    ready = 100 + 4 * 64 * TAP_WRITE + 300

    # Stop writes in cfg cycles after the marker that ends the searched frame. The placement is
    # written about 178 cfg cycles after that marker, and the sweep spans it on both sides.
    sweeps = 8
    offsets = list(range(SWEEP_FIRST, SWEEP_FIRST + 4 * sweeps))
    case.random.shuffle(offsets)
    end = 39500
    for channel in range(4):
        settings = settings_words(echo_en=1, dither=case.random.randrange(0, 8), err_shift=8, kp=16, ki=4,
                                  distance=4, threshold=100)
        case.event(EV_STOP, channel)
        case.event(EV_SETTINGS, channel, a0=len(case.segments))
        frame, _ = case.position(channel, ready + IDLE_STOP + 7 * REGISTER_ACCESS)
        frame += 1
        if frame % 2 != channel // 2:
            frame += 1
        for index in range(sweeps):
            segment = case.segment(channel, frame + 1, 2, settings)
            case.event(EV_RESTART, channel, frame, SWEEP_RESTART_PAIR, SWEEP_RESTART_PAIR + RESTART_WINDOW, segment)
            case.event(EV_STOP_SWEEP, channel, frame + 1, SWEEP_LEAD_PAIR, SWEEP_LEAD_PAIR,
                       offsets[channel * sweeps + index], frame + 2)
            frame += 2

        # A full run after the last stop, compared with the model from its first frame
        frames = case.position(channel, end)[0] - frame + 2
        if frames < 5:
            raise ValueError(f"aborts: ch{channel} has {frames} frames after the sweep")
        segment = case.segment(channel, frame + 1, frames, settings)
        case.event(EV_RESTART, channel, frame, SWEEP_RESTART_PAIR, SWEEP_RESTART_PAIR + RESTART_WINDOW, segment)
    case.end = end
    return case


def readout():
    case = Case("readout", READOUT, 0xC00C, STRICT)
    case.offset = [400] * 4
    case.phase_ps = [300, 1100, 1900, 2700]
    for channel in range(3):
        two_echo_scene(case, channel, 0, 1000)

    # Channel 3 alone after the chip reset, with two pulses that the search places at 616 and 792
    case.template(3, 0, GAUSSIAN)
    case.template(3, 1, NOISY)
    case.event(EV_STOP, 3)
    alone = settings_words(echo_en=3, dither=5, err_shift=9, kp=16, ki=4, accum=4, search_frames=1, distance=8,
                           threshold=64)
    ready = 100 + 2 * 64 * TAP_WRITE + IDLE_STOP
    placement = case.position(3, ready + 7 * REGISTER_ACCESS)[0] + 1 + 3

    # The other channels load their templates after channel 3's restart, with both echoes still disabled
    for channel in range(3):
        for echo in range(2):
            case.template(channel, echo, NOISY if (channel + echo) % 2 else GAUSSIAN, frame=placement - 2, pair=100)

    # Channels 0 and 2 join five frames after channel 3's placement, once its first records are out,
    # so that they are placed when channel 1 is restarted among the three running channels eight
    # frames after it. The run ends ten frames after channel 1's placement, when every group's second
    # record is past its overdue check.
    join_time = case.core_time(3, placement + 5, 100)
    late_time = case.core_time(3, placement + 8, 100)
    late_frame = case.position(1, late_time + IDLE_STOP + 7 * REGISTER_ACCESS)[0] + 1
    end = case.core_time(1, late_frame + 3 + 10, 200)

    segment = case.final_segment(3, ready, alone, end, scene=[(616, 1200, 0), (792, 800, 0)])
    peaks = find_peaks(search_profile(case, 3, segment), 64, 8)
    if peaks != [38, 49]:
        raise ValueError(f"readout: channel 3 places bins {peaks}, not 38 and 49")
    if case.segments[segment]["g0"] + 2 > placement:
        raise ValueError("readout: channel 3's restart moved")
    for channel in (0, 2):
        case.event(EV_STOP, channel, *case.position(channel, join_time), case.position(channel, join_time)[1])
        case.final_segment(channel, join_time + IDLE_STOP, random_settings(case.random, accum=4), end)
    case.event(EV_STOP, 1, *case.position(1, late_time), case.position(1, late_time)[1])
    late = case.final_segment(1, late_time + IDLE_STOP, random_settings(case.random, accum=4), end)
    if case.segments[late]["g0"] > late_frame + 1:
        raise ValueError("readout: channel 1's restart moved")
    case.end = end
    return case

def frames():
    case = Case("frames", FRAMES, 0xD00D, STRICT | HIGH_FRAMES)
    case.offset = [700] * 4
    case.phase_ps = [500, 1300, 2100, 2900]

    # Channel 0 alone, long enough for its frame number to pass 255
    for channel in (1, 2, 3):
        case.event(EV_STOP, channel)
    two_echo_scene(case, 0, 0, FRAME_COUNT_END + 10)
    case.template(0, 0, GAUSSIAN)
    case.template(0, 1, NOISY)
    case.event(EV_STOP, 0)
    ready = 100 + 2 * 64 * TAP_WRITE + IDLE_STOP
    settings = settings_words(echo_en=3, dither=4, err_shift=8, kp=24, ki=3, accum=4, search_frames=1, distance=8,
                              threshold=96)
    case.event(EV_SETTINGS, 0, a0=len(case.segments))
    frame, pair = case.restart_point(0, ready + 7 * REGISTER_ACCESS)
    segment = case.segment(0, frame + 1, FRAME_COUNT_END + 3, settings)
    case.event(EV_RESTART, 0, frame, pair, pair + RESTART_WINDOW, segment)
    case.end = case.core_time(0, frame + 1 + FRAME_COUNT_END, 200)
    return case


RUNS = {
    "workload": workload,
    "acceptance": acceptance,
    "reset": reset,
    "registers": registers,
    "templates": templates,
    "stalls": stalls,
    "tracking": tracking,
    "restarts": restarts,
    "search": search,
    "maxima": maxima,
    "aborts": aborts,
    "readout": readout,
    "frames": frames,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        case = RUNS[name]()
        path, count = case.write()
        print(f"{path.relative_to(ROOT)}: {count} words, {case.end} core cycles")


if __name__ == "__main__":
    main()
