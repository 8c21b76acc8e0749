"""Bit-exact reference model of a Pitcairn-DCR channel, its records and registers."""

import math
import random
from dataclasses import dataclass, field

from .registers import (
    DECERR,
    OKAY,
    SLVERR,
    RegisterModel,
    Settings,
    decode,
    to_signed,
)

__all__ = [
    "FRAME_PAIRS", "FRAME_SAMPLES", "TAPS", "BINS", "GROUPS", "SPAN_BINS", "GROUP_BINS",
    "FRAME_MODULUS", "PHASE_RESET", "STAGGER", "OKAY", "SLVERR", "DECERR",
    "Settings", "Placement", "LoopFilter", "FrameResult", "ChannelModel", "RegisterModel",
    "decode", "envelope", "profile_sum", "local_maxima", "find_peaks", "search",
    "window", "span_start", "correlate", "tracking_record", "with_channel",
    "bin_record", "sample_pair", "frame_words",
]

FRAME_PAIRS = 1336
FRAME_SAMPLES = 2672
TAPS = 64
BINS = 167
GROUPS = 32
SPAN_BINS = 512
GROUP_BINS = 16
STAGGER = 4
ENVELOPE_SAMPLES = 16
FRAME_MODULUS = 65536
PHASE_RESET = 512
WORD_MASK = 0xFFFFFFFF


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Coarse search

def envelope(samples):
    magnitudes = [min(abs(x), 2047) for x in samples]
    return [sum(magnitudes[start:start + ENVELOPE_SAMPLES]) >> 4
            for start in range(0, FRAME_SAMPLES, ENVELOPE_SAMPLES)]


def profile_sum(profiles):
    return [sum(column) & 0xFFFF for column in zip(*profiles)]


def local_maxima(profile):
    last = len(profile) - 1
    return [b for b, value in enumerate(profile)
            if (b == 0 or value >= profile[b - 1]) and (b == last or value > profile[b + 1])]


def strongest(profile, candidates):
    return max(candidates, key=lambda b: (profile[b], -b))


def find_peaks(profile, threshold, distance):
    """First and second peak bins of a summed profile, strongest first."""
    candidates = [b for b in local_maxima(profile) if profile[b] >= threshold]
    if not candidates:
        return []
    first = strongest(profile, candidates)

    # A distance of 0 or 1 still asks for a second, different maximum
    others = [b for b in candidates if b != first and abs(b - first) >= distance]
    if not others:
        return [first]
    return [first, strongest(profile, others)]


@dataclass
class Placement:
    enabled: int = 0
    position: list = field(default_factory=lambda: [0, 0])

    def placed(self, echo):
        return bool(self.enabled >> echo & 1)


def search(profiles, settings):
    peaks = find_peaks(profile_sum(profiles), settings.threshold, settings.distance)
    positions = [b * ENVELOPE_SAMPLES + 8 for b in peaks]
    enables = settings.echo_en & 3
    if not positions or not enables:
        return Placement()

    if enables == 3 and len(positions) == 2:
        return Placement(3, sorted(positions))

    echo = 0 if enables & 1 else 1
    position = [0, 0]
    position[echo] = positions[0]
    return Placement(1 << echo, position)


# Window tracker and steer loop

def window(position, dither):
    return clamp(position // 2 - 16, dither, FRAME_PAIRS - 32 - dither)


def span_start(position):
    return clamp(position // 2 - SPAN_BINS // 4, 0, FRAME_PAIRS - SPAN_BINS // 2)


def correlate(samples, template, position, dither):
    start = window(position, dither)
    early_base = 2 * start - 2 * dither
    late_base = 2 * start + 2 * dither + TAPS // 2
    half = TAPS // 2
    early = sum(t * x for t, x in zip(template[:half], samples[early_base:early_base + half]))
    late = sum(t * x for t, x in zip(template[half:], samples[late_base:late_base + half]))
    return early, late


class LoopFilter:
    def __init__(self):
        self.integ = 0
        self.phase = PHASE_RESET

    def step(self, early, late, settings):
        error = clamp((late - early) >> settings.err_shift, -32768, 32767)
        self.integ = clamp(self.integ + error * settings.ki, -8388608, 8388607)
        self.phase = clamp(PHASE_RESET + ((self.integ + error * settings.kp) >> 14), 0, 1023)
        return self.phase


# Records

def tracking_record(frame_number, placement, phases, correlations, dropped):
    words = [(placement.enabled & 3) << 26 | frame_number & 0xFFFF]
    for echo in range(2):
        if placement.placed(echo):
            early, late = correlations[echo]
            words += [
                (phases[echo] & 0x3FF) << 16 | placement.position[echo] & 0xFFF,
                to_signed(early, 29) & WORD_MASK,
                to_signed(late, 29) & WORD_MASK,
            ]
        else:
            words += [PHASE_RESET << 16, 0, 0]
    words.append(min(dropped, 0xFFFF))
    return words


def with_channel(words, channel):
    return [words[0] & ~(3 << 28) & WORD_MASK | (channel & 3) << 28] + list(words[1:])


def bin_header(echo, group, last_frame):
    return 1 << 30 | (echo & 1) << 27 | (group & 31) << 22 | last_frame & 0xFFFF


def bin_words(sums):
    return [to_signed(total, 24) & WORD_MASK for total in sums]


def bin_record(frames, echo, position, group, last_frame, accum):
    first = 2 * span_start(position) + GROUP_BINS * group
    sums = [0] * GROUP_BINS
    for offset in range(accum):
        samples = frames[(last_frame - accum + 1 + offset) % FRAME_MODULUS]
        sums = [total + x for total, x in zip(sums, samples[first:first + GROUP_BINS])]
    return [bin_header(echo, group, last_frame)] + bin_words(sums)


# Sample port

def sample_pair(samples, pair):
    return (samples[2 * pair + 1] & 0xFFF) << 12 | samples[2 * pair] & 0xFFF


def frame_words(samples):
    return [sample_pair(samples, pair) for pair in range(FRAME_PAIRS)]


# One run of a channel

@dataclass
class FrameResult:
    index: int
    frame_number: int
    searched: bool
    search_result: Placement | None
    placement: Placement | None
    tracking: list | None
    phases: list
    complete: list


class ChannelModel:
    """One run of a channel, stepped once per frame from its first full frame.

    Search k covers frames k * (N + 1) to k * (N + 1) + N - 1. Its placement
    applies from frame k * (N + 1) + N + 1, and with nothing placed search k + 1
    follows, so frame k * (N + 1) + N is never searched.
    """

    def __init__(self, settings, templates, history=None):
        if len(templates) != 2 or any(len(taps) != TAPS for taps in templates):
            raise ValueError("templates must be two lists of 64 taps")
        self.settings = settings
        self.templates = [list(taps) for taps in templates]
        self.history = history if history is not None else 2 * settings.accum + 256
        self.filters = [LoopFilter(), LoopFilter()]
        self.index = -1
        self.profiles = []
        self.search_start = 0
        self.pending = None
        self.placement = None
        self.placement_index = None
        self.spans = [{}, {}]

    @property
    def phases(self):
        return [self.filters[0].phase, self.filters[1].phase]

    @property
    def placed(self):
        return self.placement.enabled if self.placement else 0

    def step(self, samples):
        if len(samples) != FRAME_SAMPLES or min(samples) < -2048 or max(samples) > 2047:
            raise ValueError("a frame is 2,672 samples of 12 bits")
        self.index += 1
        index = self.index
        settings = self.settings

        # Coarse search
        searched = False
        search_result = None
        if self.placement is None and self.pending is None and index >= self.search_start:
            self.profiles.append(envelope(samples))
            searched = True
            if len(self.profiles) == settings.search_frames:
                search_result = search(self.profiles, settings)
                self.profiles = []
                if search_result.enabled:
                    self.pending = (search_result, index + 2)
                else:
                    self.search_start = index + 2

        # Placement
        applied = None
        if self.pending and self.pending[1] == index:
            applied = self.placement = self.pending[0]
            self.placement_index = index
            self.pending = None

        # Window passes, spans and tracking record
        tracking = None
        if self.placement:
            correlations = [(0, 0), (0, 0)]
            for echo in range(2):
                if not self.placement.placed(echo):
                    continue
                position = self.placement.position[echo]
                early, late = correlate(samples, self.templates[echo], position, settings.dither)
                self.filters[echo].step(early, late, settings)
                correlations[echo] = (early, late)
                start = 2 * span_start(position)
                self.spans[echo][index] = samples[start:start + SPAN_BINS]
                self.spans[echo].pop(index - self.history, None)
            tracking = tracking_record(index, self.placement, self.phases, correlations, 0)

        return FrameResult(
            index=index,
            frame_number=index % FRAME_MODULUS,
            searched=searched,
            search_result=search_result,
            placement=applied,
            tracking=tracking,
            phases=self.phases,
            complete=self.complete_groups(index),
        )

    def resolve(self, frame_number):
        """Latest frame index so far that carries this 16-bit frame number."""
        return self.index - (self.index - frame_number) % FRAME_MODULUS

    def first_record_end(self, group):
        """Index of the last frame of a group's first record after the placement."""
        return self.placement_index + self.settings.accum - 1 - group % STAGGER

    def complete_groups(self, frame_number):
        """(echo, group) pairs complete at the end of a frame when every record
        leaves before its group's next span. Group g first completes after
        A - (g mod 4) frames and then every A frames."""
        if self.placement_index is None:
            return []
        index = self.resolve(frame_number)
        accum = self.settings.accum
        groups = [group for group in range(GROUPS)
                  if index >= self.first_record_end(group)
                  and (index - self.first_record_end(group)) % accum == 0]
        return [(echo, group) for echo in range(2) if self.placement.placed(echo) for group in groups]

    def record_frames(self, group, last):
        """First and last frame index of a group's record ending with frame index last."""
        first_end = self.first_record_end(group)
        if last < first_end:
            raise ValueError(f"group {group} has no record ending before frame {first_end}")
        if last == first_end:
            return self.placement_index, last
        if last < first_end + self.settings.accum:
            raise ValueError(f"a record of group {group} ending with frame {last} overlaps its first one")
        return last - self.settings.accum + 1, last

    def expected_bin_record(self, echo, group, last_frame):
        if not self.placement or not self.placement.placed(echo):
            raise ValueError(f"echo {echo} is not placed")
        first, last = self.record_frames(group, self.resolve(last_frame))
        if first <= self.index - self.history:
            raise ValueError(f"frame {first} is no longer held, raise history")

        offset = GROUP_BINS * group
        sums = [0] * GROUP_BINS
        for index in range(first, last + 1):
            span = self.spans[echo][index]
            sums = [total + x for total, x in zip(sums, span[offset:offset + GROUP_BINS])]
        return [bin_header(echo, group, last)] + bin_words(sums)


# Built-in example

def pulse_frame(centres, amplitudes, width, noise, generator):
    """Gaussian pulses, each symmetric about the point half a sample before its centre."""
    samples = []
    for n in range(FRAME_SAMPLES):
        value = sum(a * math.exp(-((n + 0.5 - c) / width) ** 2 / 2)
                    for c, a in zip(centres, amplitudes))
        value += generator.randint(-noise, noise) if noise else 0
        samples.append(clamp(round(value), -2048, 2047))
    return samples


def symmetric_template(width, amplitude=1000):
    return [round(amplitude * math.exp(-((k - 31.5) / width) ** 2 / 2)) for k in range(TAPS)]


def main():
    generator = random.Random(1)
    settings = Settings.from_registers(0x0823, 0x0410, 4, 0x0801, 64)
    template = symmetric_template(8.0)
    channel = ChannelModel(settings, [template, template])

    # Surface one sample late, so its phase command climbs
    frames = [pulse_frame([969, 1608], [1500, 700], 6.0, 20, generator) for _ in range(4)]
    for samples in frames * 2:
        result = channel.step(samples)
        if result.placement:
            print(f"frame {result.frame_number}: placed {result.placement.enabled:02b} "
                  f"at {result.placement.position}")
        if result.tracking:
            words = with_channel(result.tracking, 0)
            print(f"frame {result.frame_number}: tracking " + " ".join(f"{w:08x}" for w in words))
        for echo, group in result.complete[:1]:
            record = channel.expected_bin_record(echo, group, result.frame_number)
            print(f"frame {result.frame_number}: bin record echo {echo} group {group} "
                  + " ".join(f"{w:08x}" for w in record))


if __name__ == "__main__":
    main()
