"""Bit-exact reference of the gradient search engine (cbc_spgd).

The model works per iteration. Metric samples are given as (cycle, value) pairs, with cycles counted from
sweep position 0 of the iteration's first sweep, so a bench can replay what it drove into the design.
Run ``python3 -m model.cbc_spgd`` for the self-test.
"""

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field

CHANNELS = 32
SWEEP_CYCLES = 256
LFSR_MASK = 0x80200003
LFSR_SEED = 0x6A09E667
THIRD = 21846
WINDOW_OFFSET = 224
STEP_MIN = -32768
STEP_MAX = 32767
PHASE_FLOOR = 5
SETTLE_FLOOR = 4

# A sample converted at edge t of the core clock (the rise of adc_cnv) is counted in cycle t + 242. A DAC
# set loads at the fall of dac_ldac_n, at the latest in cycle 130 of the round after the one that computed
# it, with the write pointer's synchronizer a clk_dac cycle late and the output pad's delay. The engine
# computes a set every second round.
ADC_LATENCY = 242
LOAD_LATEST = 131


def lfsr_step(state):
    if state & 1:
        return (state >> 1) ^ LFSR_MASK
    return state >> 1


def lfsr_advance(state, steps):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def gain_third(gain):
    return (gain * THIRD) >> 16


def multiplier_and_shift(gain, shift, valid):
    if valid == 3:
        return gain_third(gain), shift
    extra = {1: 0, 2: 1, 4: 2}[valid]
    return gain, shift + extra


def setpoint_step(total, gain, shift, valid):
    multiplier, exponent = multiplier_and_shift(gain, shift, valid)
    product = total * multiplier
    result = product >> exponent
    return max(STEP_MIN, min(STEP_MAX, result))


@dataclass
class Settings:
    gain: int = 0
    shift: int = 0
    amplitude: int = 0
    phase_sweeps: int = 8
    settle_sweeps: int = 4
    samples: int = 0

    def effective(self):
        phase = max(self.phase_sweeps & 0xFF, PHASE_FLOOR)
        settle = max(self.settle_sweeps & 0xFF, SETTLE_FLOOR)
        return phase, settle, self.samples & 3


def windows(settings):
    """Plus and minus metric windows as half-open cycle ranges from the iteration's start."""
    phase, settle, _ = settings.effective()
    result = []
    for base in (0, phase * SWEEP_CYCLES):
        opening = base + (settle - 1) * SWEEP_CYCLES + WINDOW_OFFSET
        closing = base + (phase - 1) * SWEEP_CYCLES + WINDOW_OFFSET
        if settle >= phase:
            opening = closing
        result.append((opening, closing))
    return result


def settle_margin(settle, sweep0_writes):
    """Cycles from the load of a phase's first DAC set to the conversion of the earliest sample that a
    window opened after `settle` sweeps can count. The set is computed in sweep 0 when that round writes,
    else in sweep 1."""
    load = (1 if sweep0_writes else 2) * SWEEP_CYCLES + LOAD_LATEST
    conversion = (settle - 1) * SWEEP_CYCLES + WINDOW_OFFSET - ADC_LATENCY
    return conversion - load


def phase_metric(samples, window, count_log2):
    opening, closing = window
    wanted = 1 << count_log2
    taken = [value & 0xFFFF for cycle, value in sorted(samples) if opening <= cycle < closing][:wanted]
    if len(taken) < wanted:
        return None
    return sum(taken) >> count_log2


@dataclass
class Iteration:
    signs: int
    complete: bool
    metric_plus: int = None
    metric_minus: int = None
    difference: int = None
    number: int = None
    valid: int = None
    steps: list = field(default_factory=list)


class Spgd:
    def __init__(self, banks=None):
        if banks is None:
            banks = [[0] * 256 for _ in range(4)]
        self.banks = banks
        self.start()

    def start(self):
        self.lfsr = LFSR_SEED
        self.iteration = 0
        self.valid_count = 0
        self.shortfall = False

    def run_iteration(self, samples, settings):
        signs = self.lfsr
        self.lfsr = lfsr_advance(self.lfsr, 32)
        _, _, count_log2 = settings.effective()
        plus_window, minus_window = windows(settings)
        metric_plus = phase_metric(samples, plus_window, count_log2)
        metric_minus = phase_metric(samples, minus_window, count_log2)
        if metric_plus is None or metric_minus is None:
            self.shortfall = True
            return Iteration(signs, False, metric_plus, metric_minus)

        difference = metric_plus - metric_minus
        number = self.iteration
        bank = number % 4
        row = (number // 4) % 8
        valid = min(self.valid_count + 1, 4)
        steps = []
        for channel in range(CHANNELS):
            gradient = -difference if (signs >> channel) & 1 else difference
            self.banks[bank][channel * 8 + row] = gradient & 0xFFFFFFFF
            total = 0
            for j in range(4):
                back = (bank - j) % 4
                if back < valid:
                    row_j = ((number - back) // 4) % 8
                    total += to_signed(self.banks[j][channel * 8 + row_j], 32)
            steps.append(setpoint_step(total, settings.gain, settings.shift & 15, valid))
        self.iteration = number + 1
        self.valid_count = valid
        return Iteration(signs, True, metric_plus, metric_minus, difference, number & 0xFFFF, valid, steps)


class Beam:
    """Far-field power of 32 equal beams with unknown phase errors, seen as a 16-bit metric."""

    def __init__(self, rng, inverted=False):
        self.errors = [rng.randrange(65536) for _ in range(CHANNELS)]
        self.inverted = inverted

    def power(self, setpoints, offsets):
        field_sum = 0
        for channel in range(CHANNELS):
            phase = (setpoints[channel] + offsets[channel] + self.errors[channel]) % 65536
            field_sum += cmath.exp(2j * math.pi * phase / 65536)
        return abs(field_sum) ** 2 / CHANNELS ** 2

    def metric(self, setpoints, offsets):
        power = self.power(setpoints, offsets)
        if self.inverted:
            power = 1.0 - power
        return min(65535, int(power * 65535))


def climb(inverted=False, iterations=200, seed=5, sweep0_writes=False, conversion_position=0):
    """Search from the reset counts under the chip's delays, returning the bucket power before and after.

    The engine computes a DAC set from the setpoints and perturbations in every second round, and the set
    moves the beams LOAD_LATEST cycles into the next round. Channels 30 and 31 take their signs a sweep
    later than the others. One sample per sweep is converted at conversion_position and counted
    ADC_LATENCY cycles later.
    """
    rng = random.Random(seed)
    beam = Beam(rng, inverted)
    settings = Settings(gain=2048, shift=12, amplitude=1200)
    engine = Spgd()
    phase, _, _ = settings.effective()
    sweeps = 2 * phase
    length = sweeps * SWEEP_CYCLES
    signs = [LFSR_SEED]
    for _ in range(iterations):
        signs.append(lfsr_advance(signs[-1], 32))
    setpoints = [[0] * CHANNELS]
    writing = 0 if sweep0_writes else 1

    def round_phases(number):
        if number < 0:
            return [0] * CHANNELS
        result = []
        for channel in range(CHANNELS):
            iteration, local = divmod(number + (channel >= 30), sweeps)
            lowered = ((signs[iteration] >> channel) & 1) ^ (local >= phase)
            offset = -settings.amplitude if lowered else settings.amplitude
            result.append(setpoints[number // sweeps][channel] + offset)
        return result

    def actuators(cycle):
        number = (cycle - LOAD_LATEST) // SWEEP_CYCLES - 1
        if (number - writing) % 2:
            number -= 1
        return round_phases(number)

    for i in range(iterations):
        samples = []
        for sweep in range(i * sweeps - 1, (i + 1) * sweeps):
            conversion = sweep * SWEEP_CYCLES + conversion_position
            counted = conversion + ADC_LATENCY - i * length
            if 0 <= counted < length:
                samples.append((counted, beam.metric(actuators(conversion), [0] * CHANNELS)))
        result = engine.run_iteration(samples, settings)
        steps = result.steps if result.complete else [0] * CHANNELS
        setpoints.append([(setpoints[-1][c] + steps[c]) % 65536 for c in range(CHANNELS)])
    return beam.power([0] * CHANNELS, [0] * CHANNELS), beam.power(setpoints[-1], [0] * CHANNELS)


def check(condition, message, failures):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def self_test(inverted=False):
    failures = []

    state = LFSR_SEED
    check(lfsr_step(1) == LFSR_MASK, "lfsr feedback of a set bit 0", failures)
    check(lfsr_step(2) == 1, "lfsr plain shift", failures)
    words = set()
    for _ in range(1000):
        words.add(state)
        state = lfsr_advance(state, 32)
    check(len(words) == 1000 and 0 not in words, "lfsr words distinct and nonzero", failures)

    check(gain_third(3) == 1 and gain_third(65535) == 21845, "gain third", failures)
    check(setpoint_step(-(1 << 33), 65535, 0, 1) == STEP_MIN, "step limited low", failures)
    check(setpoint_step(7, 5, 1, 1) == 17, "step floor", failures)
    check(setpoint_step(-7, 5, 1, 1) == -18, "step floor of a negative product", failures)

    check(Settings().effective() == (8, SETTLE_FLOOR, 0), "reset counts", failures)
    check(Settings(phase_sweeps=1, settle_sweeps=3).effective() == (PHASE_FLOOR, SETTLE_FLOOR, 0), "floors", failures)
    empty = [count for count in range(256) if len(set(windows(Settings(phase_sweeps=count))[0])) < 2]
    check(not empty, "every phase count gives a window at the reset settle count", failures)
    margins = [settle_margin(SETTLE_FLOOR, sweep0_writes) for sweep0_writes in (False, True)]
    print(f"settle floor {SETTLE_FLOOR}: first counted sample converted {margins[0]} cycles after the load when "
          f"sweep 0 writes no set, {margins[1]} when it writes")
    check(min(margins) > 0, "the settle floor counts only samples converted after the load", failures)
    check(settle_margin(SETTLE_FLOOR - 1, False) <= 0, "a lower settle floor counts a sample from before the load",
          failures)

    rng = random.Random(1)
    stale = [[rng.randrange(1 << 32) for _ in range(256)] for _ in range(4)]
    engine = Spgd(stale)
    settings = Settings(gain=30, shift=3, phase_sweeps=10, settle_sweeps=4, samples=2)
    plus_window, minus_window = windows(settings)
    samples = [(plus_window[0] + SWEEP_CYCLES * k, 40000 + k) for k in range(6)]
    samples += [(minus_window[0] + SWEEP_CYCLES * k, 39000) for k in range(6)]
    samples += [(plus_window[0] - 1, 0), (minus_window[1], 0)]
    first = engine.run_iteration(samples, settings)
    expected_plus = (40000 + 40001 + 40002 + 40003) >> 2
    check(first.complete and first.metric_plus == expected_plus, "first four samples of the window", failures)
    check(first.difference == expected_plus - 39000, "difference", failures)
    for channel in range(CHANNELS):
        sign = (LFSR_SEED >> channel) & 1
        gradient = -first.difference if sign else first.difference
        check(first.steps[channel] == (gradient * 30) >> 3, f"first update channel {channel}", failures)

    second = engine.run_iteration(samples, settings)
    third = engine.run_iteration(samples, settings)
    check(third.valid == 3 and second.valid == 2, "valid count", failures)
    total = sum(-third.difference if (s >> 5) & 1 else third.difference
                for s in (first.signs, second.signs, third.signs))
    check(third.steps[5] == (total * gain_third(30)) >> 3, "average of three", failures)

    short = engine.run_iteration(samples[:6], settings)
    check(not short.complete and engine.shortfall and engine.iteration == 3, "short iteration", failures)

    for sweep0_writes in (False, True):
        for position in (100, 238):
            first_power, last_power = climb(inverted, sweep0_writes=sweep0_writes, conversion_position=position)
            case = f"sweep 0 {'writes' if sweep0_writes else 'writes no set'}, conversions at position {position}"
            print(f"climb, {case}: combined power {first_power:.3f} at start, {last_power:.3f} after 200 iterations")
            check(last_power > 0.9, f"combined power climbs above 0.9 of full scale, {case}", failures)

    if failures:
        print(f"SELF-TEST FAIL ({len(failures)} failures)")
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--inverted-metric", action="store_true",
                        help="feed the climb a metric that falls as the beams align")
    arguments = parser.parse_args()
    return self_test(arguments.inverted_metric)


if __name__ == "__main__":
    sys.exit(main())
