"""Directed checks of the reference model. Run from the top: python3 -m unittest model.test_dcr_model"""

import random
import time
import unittest

from model.dcr_model import (
    BINS,
    DECERR,
    FRAME_SAMPLES,
    GROUPS,
    OKAY,
    STAGGER,
    SLVERR,
    ChannelModel,
    LoopFilter,
    Placement,
    RegisterModel,
    Settings,
    bin_record,
    correlate,
    envelope,
    find_peaks,
    local_maxima,
    sample_pair,
    search,
    span_start,
    tracking_record,
    window,
    with_channel,
)

PULSE = [1800, 1500, 1000, 600, 300, 120, 40, 10]
TEMPLATE = [8 * (k + 1) for k in range(32)] + [8 * (64 - k) for k in range(32, 64)]


def settings(**fields):
    value = Settings.reset()
    for name, field_value in fields.items():
        setattr(value, name, field_value)
    return value


def pulse_frame(position, shift=0, noise=0, seed=0):
    """Pulse symmetric about the point between samples position - 1 + shift and position + shift."""
    generator = random.Random(seed)
    samples = [generator.randint(-noise, noise) for _ in range(FRAME_SAMPLES)]
    for j, height in enumerate(PULSE):
        samples[position + shift + j] += height
        samples[position + shift - 1 - j] += height
    return samples


def brute_correlation(samples, template, start, dither):
    """Early and late sums written out sample by sample from the window definition."""
    early = late = 0
    for k in range(64):
        index = 2 * start + k + (-2 * dither if k < 32 else 2 * dither)
        assert 0 <= index < FRAME_SAMPLES, index
        if k < 32:
            early += template[k] * samples[index]
        else:
            late += template[k] * samples[index]
    return early, late


def profile_with(peaks, floor=0):
    profile = [floor] * BINS
    for b, value in peaks.items():
        profile[b] = value
    return profile


class EnvelopeTest(unittest.TestCase):
    def test_full_scale_negative_saturates(self):
        self.assertEqual(envelope([-2048] * FRAME_SAMPLES), [2047] * BINS)

    def test_mean_magnitude_rounds_down(self):
        samples = [0] * FRAME_SAMPLES
        samples[16:32] = [-7] * 15 + [8]
        samples[32:48] = [2047, -2047] + [0] * 14
        values = envelope(samples)
        self.assertEqual(values[:4], [0, 7, 255, 0])


class SearchTest(unittest.TestCase):
    def test_flat_top_takes_right_bin(self):
        profile = profile_with({40: 500, 41: 500}, floor=10)
        self.assertEqual(find_peaks(profile, 64, 8), [41])
        placement = search([profile], settings(echo_en=3))
        self.assertEqual((placement.enabled, placement.position), (1, [41 * 16 + 8, 0]))

    def test_equal_peaks(self):
        profile = profile_with({30: 400, 90: 400})
        self.assertEqual(find_peaks(profile, 64, 8), [30, 90])
        both = search([profile], settings(echo_en=3))
        self.assertEqual((both.enabled, both.position), (3, [488, 1448]))
        echo1 = search([profile], settings(echo_en=2))
        self.assertEqual((echo1.enabled, echo1.position), (2, [0, 488]))

    def test_earlier_weaker_peak_is_echo0(self):
        profile = profile_with({20: 300, 100: 900})
        placement = search([profile], settings(echo_en=3))
        self.assertEqual(placement.position, [20 * 16 + 8, 100 * 16 + 8])
        single = search([profile], settings(echo_en=1))
        self.assertEqual((single.enabled, single.position), (1, [100 * 16 + 8, 0]))

    def test_strong_echo_with_noise_below_threshold(self):
        frames = [pulse_frame(70 * 16 + 8, noise=40, seed=seed) for seed in range(2)]
        profiles = [envelope(samples) for samples in frames]
        summed = [a + b for a, b in zip(*profiles)]
        others = [v for b, v in enumerate(summed) if abs(b - 70) > 1]
        self.assertLess(max(others), 64)
        self.assertGreater(len(local_maxima(summed)), 10)
        self.assertEqual(len(find_peaks(summed, 0, 8)), 2)
        placement = search(profiles, settings(echo_en=3, search_frames=2))
        self.assertEqual((placement.enabled, placement.position), (1, [70 * 16 + 8, 0]))

    def test_distance_and_threshold(self):
        profile = profile_with({50: 900, 55: 800, 80: 700, 120: 63})
        self.assertEqual(find_peaks(profile, 64, 8), [50, 80])
        self.assertEqual(find_peaks(profile, 64, 5), [50, 55])
        self.assertEqual(find_peaks(profile, 63, 70), [50, 120])
        self.assertEqual(find_peaks(profile, 63, 71), [50])
        self.assertEqual(find_peaks(profile, 901, 0), [])

    def test_edge_bins_are_maxima(self):
        rising = list(range(BINS))
        self.assertEqual(find_peaks(rising, 64, 8), [166])
        falling = list(range(BINS, 0, -1))
        self.assertEqual(find_peaks(falling, 64, 8), [0])

    def test_nothing_enabled_places_nothing(self):
        placement = search([profile_with({60: 900})], settings(echo_en=0))
        self.assertEqual((placement.enabled, placement.position), (0, [0, 0]))


class WindowTest(unittest.TestCase):
    # bin: (W for dither 2, W for dither 7, S)
    CLAMPS = {1: (2, 7, 0), 15: (108, 108, 0), 151: (1196, 1196, 1080), 166: (1302, 1297, 1080)}

    def test_clamps(self):
        for b, (w2, w7, start) in self.CLAMPS.items():
            position = b * 16 + 8
            self.assertEqual((window(position, 2), window(position, 7), span_start(position)),
                             (w2, w7, start), f"bin {b}")

    def test_edge_correlations(self):
        generator = random.Random(5)
        samples = [generator.randint(-2048, 2047) for _ in range(FRAME_SAMPLES)]
        template = [generator.randint(-2048, 2047) for _ in range(64)]
        for b, (w2, w7, _) in self.CLAMPS.items():
            for dither, start in ((2, w2), (7, w7)):
                self.assertEqual(correlate(samples, template, b * 16 + 8, dither),
                                 brute_correlation(samples, template, start, dither), f"bin {b}")


class SteerLoopTest(unittest.TestCase):
    GAINS = dict(echo_en=1, err_shift=4, kp=64, ki=16, threshold=64)

    def run_channel(self, shift, frames=5):
        channel = ChannelModel(settings(**self.GAINS), [TEMPLATE, TEMPLATE])
        results = [channel.step(pulse_frame(60 * 16 + 8, shift=shift)) for _ in range(frames)]
        return [r for r in results if r.tracking]

    def test_centred_pulse_holds_phase(self):
        samples = pulse_frame(968)
        for dither in range(8):
            early, late = correlate(samples, TEMPLATE, 968, dither)
            self.assertEqual(early, late)
            if dither < 4:
                self.assertGreater(early, 0)
        records = self.run_channel(0)
        self.assertEqual(len(records), 3)
        for result in records:
            self.assertEqual(result.phases, [512, 512])
            self.assertEqual(result.tracking[2], result.tracking[3])

    def test_late_pulse_raises_phase(self):
        samples = pulse_frame(968, shift=1)
        early, late = correlate(samples, TEMPLATE, 968, 2)
        self.assertEqual((early, late), brute_correlation(samples, TEMPLATE, window(968, 2), 2))
        self.assertGreater(late, early)
        phases = [r.phases[0] for r in self.run_channel(1)]
        self.assertGreater(phases[0], 512)
        self.assertEqual(phases, sorted(set(phases)))

    def test_filter_arithmetic(self):
        gains = settings(err_shift=8, kp=16, ki=4)
        loop = LoopFilter()
        self.assertEqual([loop.step(0, 1 << 20, gains), loop.step(0, 1 << 20, gains)], [517, 518])
        self.assertEqual(loop.integ, 32768)

        # The shift floors, so a difference of -1 still moves the command
        loop = LoopFilter()
        self.assertEqual(loop.step(1, 0, gains), 511)
        self.assertEqual(loop.integ, -4)

    def test_filter_saturation(self):
        gains = settings(err_shift=0, kp=255, ki=255)
        loop = LoopFilter()
        for _ in range(2000):
            loop.step(0, 1 << 27, gains)
        self.assertEqual((loop.integ, loop.phase), (8388607, 1023))
        for _ in range(2000):
            loop.step(1 << 27, 0, gains)
        self.assertEqual((loop.integ, loop.phase), (-8388608, 0))
        loop = LoopFilter()
        self.assertEqual(loop.step(0, 1 << 27, settings(err_shift=0, kp=1, ki=0)), 513)


class RecordTest(unittest.TestCase):
    def test_tracking_layout(self):
        placement = Placement(1, [1000, 0])
        words = tracking_record(0x12345, placement, [700, 512], [(-3, 70000), (0, 0)], 70000)
        self.assertEqual(words, [0x04002345, 0x02BC03E8, 0xFFFFFFFD, 70000,
                                 0x02000000, 0, 0, 0xFFFF])
        both = tracking_record(7, Placement(3, [24, 2664]), [0, 1023], [(1, 2), (-1, -2)], 3)
        self.assertEqual(both, [0x0C000007, 0x00000018, 1, 2, 0x03FF0A68,
                                0xFFFFFFFF, 0xFFFFFFFE, 3])
        self.assertEqual(with_channel(both, 2)[0], 0x2C000007)
        self.assertEqual(with_channel(with_channel(both, 3), 1)[0], 0x1C000007)
        self.assertEqual(with_channel(both, 3)[1:], both[1:])

    def test_bin_record_against_direct_sum(self):
        generator = random.Random(9)
        frames = {n: [generator.randint(-2048, 2047) for _ in range(FRAME_SAMPLES)]
                  for n in (65533, 65534, 65535, 0, 1)}
        for position, group in ((24, 0), (968, 5), (2664, 31)):
            record = bin_record(frames, 1, position, group, 1, 4)
            self.assertEqual(record[0], 0x40000001 | 1 << 27 | group << 22)
            for i in range(16):
                sample = 2 * span_start(position) + 16 * group + i
                total = sum(frames[n][sample] for n in (65534, 65535, 0, 1))
                self.assertEqual(record[1 + i], total & 0xFFFFFFFF, (position, group, i))

    def test_bin_sign_extension(self):
        frames = {n: [-2048] * FRAME_SAMPLES for n in range(4)}
        self.assertEqual(bin_record(frames, 0, 968, 0, 3, 4)[1:], [0xFFFFE000] * 16)


class ChannelTest(unittest.TestCase):
    def test_schedule_n1(self):
        channel = ChannelModel(settings(echo_en=3), [TEMPLATE, TEMPLATE])
        results = [channel.step(pulse_frame(968)) for _ in range(10)]
        self.assertEqual([r.searched for r in results[:3]], [True, False, False])
        self.assertEqual([r.index for r in results if r.placement], [2])
        self.assertEqual([r.frame_number for r in results if r.tracking], list(range(2, 10)))
        self.assertEqual([r.index for r in results if r.complete], list(range(2, 10)))
        self.assertEqual(results[2].complete, [(0, g) for g in range(3, GROUPS, 4)])
        self.assertEqual(results[5].complete, [(0, g) for g in range(0, GROUPS, 4)])
        self.assertEqual(results[9].complete, results[5].complete)

    def test_staggered_groups(self):
        for accum in (4, 5, 7):
            channel = ChannelModel(settings(echo_en=3, accum=accum), [TEMPLATE, TEMPLATE])
            samples = pulse_frame(968)
            results = [channel.step(samples) for _ in range(3 + 4 * accum)]
            ends = {g: [r.index for r in results if (0, g) in r.complete] for g in range(GROUPS)}
            for group in range(GROUPS):
                first = 2 + accum - 1 - group % STAGGER
                self.assertEqual(ends[group][0], first, (accum, group))
                self.assertEqual(ends[group], list(range(first, len(results), accum)), (accum, group))
            if accum == 4:
                for result in results[2:]:
                    self.assertEqual(len(result.complete), GROUPS // 4)

    def test_search_repeats_after_gap(self):
        channel = ChannelModel(settings(echo_en=1, search_frames=3), [TEMPLATE, TEMPLATE])
        frames = [[0] * FRAME_SAMPLES] * 3 + [pulse_frame(968)] * 7
        results = [channel.step(samples) for samples in frames]
        self.assertEqual([r.index for r in results if r.searched], [0, 1, 2, 4, 5, 6])
        self.assertEqual([r.index for r in results if r.search_result], [2, 6])
        self.assertEqual([r.index for r in results if r.placement], [8])
        self.assertEqual(results[8].placement.position, [968, 0])

    def test_edge_echoes_end_to_end(self):
        chosen = settings(echo_en=3, dither=7)
        channel = ChannelModel(chosen, [TEMPLATE, TEMPLATE])
        generator = random.Random(3)
        frames = []
        for _ in range(8):
            samples = [generator.randint(-30, 30) for _ in range(FRAME_SAMPLES)]
            samples[16:32] = [1500] * 16
            samples[2656:] = [-1500] * 16
            frames.append(samples)
        results = [channel.step(samples) for samples in frames]
        self.assertEqual(results[2].placement.position, [24, 2664])
        record = results[3].tracking
        for start, words in ((7, record[2:4]), (1297, record[5:7])):
            expected = brute_correlation(frames[3], TEMPLATE, start, 7)
            self.assertEqual(words, [value & 0xFFFFFFFF for value in expected])
        numbered = dict(enumerate(frames))
        for echo, position in ((0, 24), (1, 2664)):
            for group in (0, 1, 30, 31):
                held = 4 - group % 4
                last = 2 + held - 1
                self.assertEqual(channel.expected_bin_record(echo, group, last),
                                 bin_record(numbered, echo, position, group, last, held))
            self.assertEqual(channel.expected_bin_record(echo, 31, 6),
                             bin_record(numbered, echo, position, 31, 6, 4))
            self.assertEqual(channel.expected_bin_record(echo, 30, 7),
                             bin_record(numbered, echo, position, 30, 7, 4))
            for group, last in ((0, 4), (0, 7), (31, 5), (1, 5)):
                with self.assertRaises(ValueError):
                    channel.expected_bin_record(echo, group, last)

    def test_frame_time(self):
        generator = random.Random(4)
        frames = [pulse_frame(968 + 32 * n, noise=200, seed=n) for n in range(4)]
        channel = ChannelModel(settings(echo_en=3, search_frames=2), [TEMPLATE, TEMPLATE])
        begin = time.perf_counter()
        for n in range(40):
            channel.step(frames[generator.randrange(4)])
        self.assertLess((time.perf_counter() - begin) / 40, 0.010)
        begin = time.perf_counter()
        envelope(frames[0])
        self.assertLess(time.perf_counter() - begin, 0.010)


class PortTest(unittest.TestCase):
    def test_sample_pair(self):
        samples = [-1, 5, -2048, 2047]
        self.assertEqual(sample_pair(samples, 0), 0x005FFF)
        self.assertEqual(sample_pair(samples, 1), 0x7FF800)


class SettingsTest(unittest.TestCase):
    def test_reset(self):
        self.assertEqual(Settings.reset(), Settings(echo_en=0, dither=2, err_shift=8, kp=16, ki=4,
                                                    accum=4, search_frames=1, distance=8,
                                                    threshold=64))

    def test_decode(self):
        decoded = Settings.from_registers(0xFFFFF5F6, 0xFFFF3A5C, 0xFFFFF000, 0xFFFF9B20, 0xFFFF1234)
        self.assertEqual(decoded, Settings(echo_en=2, dither=7, err_shift=5, kp=0x5C, ki=0x3A,
                                           accum=4096, search_frames=32, distance=0x9B,
                                           threshold=0x1234))
        self.assertEqual(Settings.from_registers(*decoded.registers()), decoded)
        with self.assertRaises(ValueError):
            Settings.from_registers(0, 0, 3, 1, 0)
        with self.assertRaises(ValueError):
            Settings.from_registers(0, 0, 4, 33, 0)


class RegisterTest(unittest.TestCase):
    RUNNING = [0, 0, 0, 0]

    def stopped_channel(self, channel=1):
        registers = RegisterModel()
        stopped = [0, 0, 0, 0]
        self.assertEqual(registers.write(0x100 + 0x20 * channel, 1, 0xF, stopped), OKAY)
        stopped[channel] = 1
        return registers, stopped

    def test_reads_after_reset(self):
        registers = RegisterModel()
        expected = {0x000: 0x44435231, 0x004: 0xF, 0x160: 0, 0x164: 1, 0x168: 0x820,
                    0x16C: 0x410, 0x170: 4, 0x174: 0x801, 0x178: 64}
        for address, value in expected.items():
            self.assertEqual(registers.read(address, [1, 1, 1, 1]), (value, OKAY), hex(address))
        self.assertEqual(registers.read(0x003, self.RUNNING), (0x44435231, OKAY))
        self.assertEqual(registers.read(0x124, [0, 1, 0, 0], placed=[0, 2, 0, 0]), (5, OKAY))

    def test_decode_errors(self):
        registers = RegisterModel()
        for address in (0x008, 0x0FC, 0x11C, 0x180, 0x7FC):
            self.assertEqual(registers.read(address, self.RUNNING), (0, DECERR), hex(address))
            self.assertEqual(registers.write(address, 0, 0xF, self.RUNNING), DECERR, hex(address))
        self.assertEqual(registers.read(0x800, self.RUNNING), (0, SLVERR))
        self.assertEqual(registers.read(0xFFC, self.RUNNING), (0, SLVERR))

    def test_read_only_and_strobes(self):
        registers, stopped = self.stopped_channel()
        for address in (0x000, 0x004, 0x124):
            self.assertEqual(registers.write(address, 0, 0xF, stopped), SLVERR, hex(address))
        self.assertEqual(registers.write(0x128, 0x823, 0x7, stopped), SLVERR)
        self.assertEqual(registers.read(0x128, stopped), (0x820, OKAY))
        self.assertEqual(registers.write(0x128, 0xFFFFFFFF, 0xF, stopped), OKAY)
        self.assertEqual(registers.read(0x128, stopped), (0xF73, OKAY))

    def test_settings_need_stop(self):
        registers = RegisterModel()
        self.assertEqual(registers.write(0x130, 8, 0xF, self.RUNNING), SLVERR)
        self.assertEqual(registers.write(0x120, 1, 0xF, self.RUNNING), OKAY)
        self.assertEqual(registers.write(0x130, 8, 0xF, self.RUNNING), SLVERR)
        stopped = [0, 1, 0, 0]
        for value, answer in ((3, SLVERR), (4097, SLVERR), (4, OKAY), (4096, OKAY), (0x2008, OKAY)):
            self.assertEqual(registers.write(0x130, value, 0xF, stopped), answer, value)
        self.assertEqual(registers.settings(1).accum, 8)
        for value, answer in ((0x0800, SLVERR), (0x0821, SLVERR), (0x0A20, OKAY)):
            self.assertEqual(registers.write(0x134, value, 0xF, stopped), answer, value)
        self.assertEqual((registers.settings(1).search_frames, registers.settings(1).distance),
                         (32, 10))
        self.assertEqual(registers.settings(0), Settings.reset())

    def test_stop_handshake(self):
        registers = RegisterModel()
        draining, stopped = [0, 0, 0, 0], [0, 1, 0, 0]
        self.assertEqual(registers.write(0x120, 1, 0xF, draining), OKAY)
        self.assertEqual(registers.write(0x120, 0, 0xF, draining), SLVERR)
        self.assertEqual(registers.write(0x120, 1, 0xF, draining), OKAY)
        self.assertEqual(registers.read(0x120, draining), (1, OKAY))
        self.assertEqual(registers.write(0x120, 0, 0xF, stopped), OKAY)
        self.assertEqual(registers.write(0x120, 1, 0xF, stopped), SLVERR)
        self.assertEqual(registers.write(0x120, 0, 0xF, stopped), OKAY)
        self.assertEqual(registers.read(0x120, stopped), (0, OKAY))
        self.assertEqual(registers.write(0x120, 1, 0xF, draining), OKAY)

    def test_template_writes(self):
        registers = RegisterModel()
        address = 0x800 + 0x200 * 2 + 0x100 * 1 + 4 * 63
        self.assertEqual(registers.write(address, 0xFFFFF800, 0xF, self.RUNNING), OKAY)
        self.assertEqual(registers.template(2, 1)[63], -2048)
        self.assertEqual(registers.write(address, 5, 0xF, [0, 0, 1, 0]), SLVERR)
        self.assertEqual(registers.write(0x140, 1, 0xF, self.RUNNING), OKAY)
        self.assertEqual(registers.write(address, 5, 0xF, self.RUNNING), SLVERR)
        stopped = [0, 0, 1, 0]
        self.assertEqual(registers.write(0x148, 0x822, 0xF, stopped), OKAY)
        self.assertEqual(registers.write(0x140, 0, 0xF, stopped), OKAY)
        self.assertEqual(registers.write(address, 5, 0xF, self.RUNNING), SLVERR)
        self.assertEqual(registers.write(address - 0x100, 5, 0xF, self.RUNNING), OKAY)
        self.assertEqual(registers.template(2, 1)[63], -2048)
        self.assertEqual(registers.template(2, 0)[63], 5)


if __name__ == "__main__":
    unittest.main()
