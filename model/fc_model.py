#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from operator import mul

# SIZES
BANDS = 4
LAGS = 32
SAMPLES = 256
FIRST_PRODUCT = 31
SEGMENTS = 8
BINS = 32
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
FFT_W = 18
TWIDDLE_ONE = 16384
ATTEN_MAX = 63
SPECTRUM_MAX = (1 << 32) - 1
ENERGY_LIMIT = 1 << 68

# RESET VALUES
CAPTURE_TIMEOUT_RESET = 2048
AVG_SHIFT_RESET = 3
MARGIN_RESET = 0x8000
ALARM_RATIO_RESET = 0x80
RELEASE_COUNT_RESET = 8
ATTEN_RESET = 63


def update_period_reset(mac_count):
    return 28800 // mac_count + 3200


def saturate_sample(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def to_word(value, bits=32):
    return value & ((1 << bits) - 1)


def bitrev5(index):
    return int(f"{index:05b}"[::-1], 2)


def make_twiddles():
    table = []
    for w in range(16):
        angle = 2 * math.pi * w / 32
        real = TWIDDLE_ONE * math.cos(angle) + 0.5
        imag = -TWIDDLE_ONE * math.sin(angle) + 0.5

        # A value within a hair of an integer would make floor() depend on the libm rounding.
        for value in (real, imag):
            assert abs(value - round(value)) > 1e-6
        table.append((math.floor(real), math.floor(imag)))
    return table


TWIDDLES = make_twiddles()


# CORRELATION
def correlation(x, y):
    xi = [sample[0] for sample in x]
    xq = [sample[1] for sample in x]
    yi = [sample[0] for sample in y]
    yq = [sample[1] for sample in y]
    now = slice(FIRST_PRODUCT, SAMPLES)
    lags = []
    for k in range(LAGS):
        before = slice(FIRST_PRODUCT - k, SAMPLES - k)
        real = sum(map(mul, xi[now], yi[before])) + sum(map(mul, xq[now], yq[before]))
        imag = sum(map(mul, xq[now], yi[before])) - sum(map(mul, xi[now], yq[before]))
        lags.append((real, imag))
    return lags


def tap_power(samples):
    return sum(i * i + q * q for i, q in samples[FIRST_PRODUCT:])


def output_power(samples):
    return sum(i * i + q * q for i, q in samples)


def running_average(average, value, shift):
    return average + ((value - average) >> shift)


def correlation_energy(lags):
    return sum(real * real + imag * imag for real, imag in lags)


def margin_violation(energy, margin, px_average, py_average):
    return (energy << 16) > margin * px_average * py_average


# RINGING DETECTOR
def fft32(segment):
    work = [None] * BINS
    for j, sample in enumerate(segment):
        work[bitrev5(j)] = sample

    limit = 1 << (FFT_W - 1)
    for stage in range(5):
        half = 1 << stage
        for t in range(16):
            group = t >> stage
            position = t % half
            i0 = 2 * half * group + position
            i1 = i0 + half
            wr, wi = TWIDDLES[position * 16 // half]
            br, bi = work[i1]
            tr = (br * wr - bi * wi + 8192) >> 14
            ti = (br * wi + bi * wr + 8192) >> 14
            ar, ai = work[i0]
            work[i0] = (ar + tr, ai + ti)
            work[i1] = (ar - tr, ai - ti)
            for value in work[i0] + work[i1]:
                if not -limit <= value < limit:
                    raise OverflowError(f"FFT word {value} exceeds {FFT_W} bits")
    return work


def bin_sums(y):
    sums = [0] * BINS
    for segment in range(SEGMENTS):
        bins = fft32(y[32 * segment:32 * segment + 32])
        for k, (real, imag) in enumerate(bins):
            sums[k] += real * real + imag * imag
    return sums


def alarm(sums, q, alarm_ratio):
    return any(value * 16 > alarm_ratio * q for value in sums)


def spectrum_last(sums):
    return [min(value >> 4, SPECTRUM_MAX) for value in sums]


# CONTROLLER STATE
class Registers:
    def __init__(self, update_period, capture_timeout=CAPTURE_TIMEOUT_RESET, avg_shift=AVG_SHIFT_RESET,
                 margin=MARGIN_RESET, alarm_ratio=ALARM_RATIO_RESET, release_count=RELEASE_COUNT_RESET):
        self.update_period = update_period
        self.capture_timeout = capture_timeout
        self.avg_shift = avg_shift & 7
        self.margin = margin & 0xFFFF
        self.alarm_ratio = alarm_ratio & 0xFF
        self.release_count = release_count & 0xFF


class BandState:
    def __init__(self):
        # Memory words are None until written, because the SRAMs are not reset.
        self.history_average = [None] * 64
        self.history_last = [None] * 64
        self.spectrum = [None] * 64
        self.px = 0
        self.py = 0
        self.q = 0
        self.energy = 0
        self.reset()

    def reset(self):
        self.attenuation = ATTEN_RESET
        self.clean_count = 0
        self.primed = False
        self.px_average = 0
        self.py_average = 0
        self.alarm = False
        self.violation = False

    def forget_memories(self):
        self.history_average = [None] * 64
        self.history_last = [None] * 64
        self.spectrum = [None] * 64


class BandResult:
    def __init__(self, band, skipped, primed_before):
        self.skipped = skipped
        self.primed_before = primed_before
        self.attenuation = band.attenuation
        self.violation = band.violation
        self.alarm = band.alarm
        self.history_average = list(band.history_average)
        self.history_last = list(band.history_last)
        self.spectrum = list(band.spectrum)
        self.px_average = band.px_average
        self.py_average = band.py_average
        self.px = band.px
        self.py = band.py
        self.q = band.q
        self.energy = band.energy
        self.clean_count = band.clean_count
        self.stepped = False
        self.released = False

    def flags(self):
        return (self.attenuation | self.violation << 6 | self.alarm << 7 | self.skipped << 8
                | self.primed_before << 9)


class FeedbackController:
    def __init__(self, registers):
        self.registers = registers
        self.bands = [BandState() for _ in range(BANDS)]

    def reset(self, memories_touched=False):
        # A reset in the middle of an update can leave any history or spectrum word half written,
        # so those words count as undefined until the band's next evaluation rewrites them.
        for band in self.bands:
            band.reset()
            if memories_touched:
                band.forget_memories()

    def write_attenuation(self, index, value):
        band = self.bands[index]
        band.attenuation = value & 0x3F
        band.clean_count = 0

    def update(self, windows, withheld=0):
        results = []
        for index in range(BANDS):
            band = self.bands[index]
            if withheld >> index & 1:
                results.append(BandResult(band, True, band.primed))
                continue
            results.append(self.evaluate(band, windows[index]))
        return results

    def evaluate(self, band, window):
        registers = self.registers
        shift = registers.avg_shift
        primed = band.primed
        x = [(xi, xq) for xi, xq, _, _ in window]
        y = [(yi, yq) for _, _, yi, yq in window]

        # correlation and averages
        lags = correlation(x, y)
        last = [part for lag in lags for part in lag]
        if primed:
            average = [running_average(old, new, shift) for old, new in zip(band.history_average, last)]
        else:
            average = last
        assert all(-(1 << 31) <= part < 1 << 31 for part in average + last)
        band.history_last = last
        band.history_average = average
        band.energy = correlation_energy(zip(average[0::2], average[1::2]))
        assert band.energy < ENERGY_LIMIT

        # margin check
        band.px = tap_power(x)
        band.py = tap_power(y)
        if primed:
            band.px_average = running_average(band.px_average, band.px, shift)
            band.py_average = running_average(band.py_average, band.py, shift)
        else:
            band.px_average = band.px
            band.py_average = band.py
        violation = primed and margin_violation(band.energy, registers.margin, band.px_average, band.py_average)

        # ringing detector
        sums = bin_sums(y)
        band.q = output_power(y)
        raised = alarm(sums, band.q, registers.alarm_ratio)
        spectrum_new = spectrum_last(sums)
        if primed:
            spectrum_average = [running_average(old, new, shift)
                                for old, new in zip(band.spectrum[32:], spectrum_new)]
        else:
            spectrum_average = spectrum_new
        band.spectrum = spectrum_new + spectrum_average

        # gain decision
        stepped = violation or raised
        released = False
        if stepped:
            band.attenuation = min(band.attenuation + 1, ATTEN_MAX)
            band.clean_count = 0
        else:
            count = band.clean_count + 1
            if count >= max(registers.release_count, 1):
                released = True
                band.attenuation = max(band.attenuation - 1, 0)
                band.clean_count = 0
            else:
                band.clean_count = count
        band.primed = True
        band.alarm = raised
        band.violation = violation

        result = BandResult(band, False, primed)
        result.stepped = stepped
        result.released = released
        result.lags = lags
        result.sums = sums
        return result


# SELF-TEST
def dft(samples):
    size = len(samples)
    return [sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * k * n / size) for n in range(size))
            for k in range(size)]


def fft_error_bounds(segment):
    # Follows the butterflies with a bound on each word's distance from the exact DFT stage:
    # the rounding of Tr and Ti, the twiddle's own rounding times |B|, and the error already in B.
    exact = [cmath.exp(-2j * math.pi * w / 32) for w in range(16)]
    work = [None] * BINS
    error = [0.0] * BINS
    for j, sample in enumerate(segment):
        work[bitrev5(j)] = complex(*sample)
    for stage in range(5):
        half = 1 << stage
        for t in range(16):
            i0 = 2 * half * (t >> stage) + t % half
            i1 = i0 + half
            w = (t % half) * 16 // half
            twiddle_error = abs(complex(*TWIDDLES[w]) / TWIDDLE_ONE - exact[w])
            rounding = 0.0 if w in (0, 8) else math.sqrt(2) / 2
            product = work[i1] * exact[w]
            spread = error[i1] + rounding + twiddle_error * (abs(work[i1]) + error[i1])
            work[i0], work[i1] = work[i0] + product, work[i0] - product
            error[i0] = error[i1] = error[i0] + spread
    return error


def self_test_segments(rng):
    segments = []
    segments.append([(-2048, -2048)] * 32)
    segments.append([(2047, 2047)] * 32)
    segments.append([((-2048, 2047)[n & 1], (2047, -2048)[n & 1]) for n in range(32)])
    for k in (1, 5, 16, 27):
        segments.append([(saturate_sample(round(2047.4 * math.cos(2 * math.pi * k * n / 32))),
                          saturate_sample(round(2047.4 * math.sin(2 * math.pi * k * n / 32)))) for n in range(32)])
    for _ in range(200):
        segments.append([(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX))
                         for _ in range(32)])
    for _ in range(40):
        segments.append([(rng.choice((SAMPLE_MIN, SAMPLE_MAX)), rng.choice((SAMPLE_MIN, SAMPLE_MAX)))
                         for _ in range(32)])
    return segments


def self_test():
    rng = random.Random(20240601)
    failures = []

    # FFT against the floating-point DFT
    worst = 0.0
    for segment in self_test_segments(rng):
        fixed = fft32(segment)
        exact = dft(segment)
        bounds = fft_error_bounds(segment)
        for k in range(BINS):
            # 1e-6 covers the floating-point DFT itself where the fixed-point path is exact
            worst = max(worst, abs(complex(*fixed[k]) - exact[k]) / (bounds[k] + 1e-6))
    print(f"fft: worst |X - DFT| is {worst:.3f} of the rounding bound")
    if worst > 1:
        failures.append("fft")

    # correlation against a direct sum
    mismatches = 0
    for trial in range(6):
        if trial == 0:
            x = y = [(-2048, -2048)] * SAMPLES
        else:
            x = [(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(SAMPLES)]
            y = [(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(SAMPLES)]
        lags = correlation(x, y)
        for k in range(LAGS):
            direct = sum(complex(*x[n]) * complex(*y[n - k]).conjugate() for n in range(FIRST_PRODUCT, SAMPLES))
            if complex(*lags[k]) != direct or max(abs(part) for part in lags[k]) >= 1 << 31:
                mismatches += 1
    print(f"correlation: {mismatches} lags differ from the direct sum")
    if mismatches:
        failures.append("correlation")

    # Parseval of the bin sums against Q
    worst_ratio = 0.0
    for trial in range(20):
        y = [(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(SAMPLES)]
        if trial == 0:
            y = [(-2048, -2048)] * SAMPLES
        sums = bin_sums(y)
        q = output_power(y)
        allowed = 0.0
        for segment in range(SEGMENTS):
            samples = y[32 * segment:32 * segment + 32]
            for value, bound in zip(fft32(samples), fft_error_bounds(samples)):
                allowed += 2 * (abs(complex(*value)) + bound) * bound + bound * bound
        worst_ratio = max(worst_ratio, abs(sum(sums) - BINS * q) / allowed if allowed else 0.0)
        if q >= (1 << 31) + 1 or max(sums) >= 1 << 37:
            failures.append("widths")
    print(f"parseval: worst |sum S - 32 Q| is {worst_ratio:.3f} of the rounding bound")
    if worst_ratio > 1:
        failures.append("parseval")

    # full-scale energy, margin and spectrum saturation
    controller = FeedbackController(Registers(update_period_reset(4)))
    window = [(-2048, -2048, -2048, -2048)] * SAMPLES
    first = controller.update([window] * BANDS)[0]
    second = controller.update([window] * BANDS)[0]
    print(f"full scale: E = {second.energy:#x} < 2^68, last bin 0 {second.spectrum[0]:#x}, "
          f"alarm {int(second.alarm)}, violation {int(second.violation)}")
    if not (second.energy < ENERGY_LIMIT and second.spectrum[0] == SPECTRUM_MAX and second.alarm
            and second.violation and not first.violation and first.alarm):
        failures.append("full scale")

    if failures:
        print("SELF-TEST FAIL: " + ", ".join(failures))
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
