"""Bit-exact reference of the phasemeters and the loop engine."""

import math
import sys

import numpy as np

SLOTS = 32
SLOT_CYCLES = 8
SWEEP_CYCLES = SLOTS * SLOT_CYCLES
LOAD_CYCLE = 17
LOAD_OFFSET = SLOT_CYCLES + LOAD_CYCLE
LOCK_SWEEPS = 16
HALF_TABLE = (31, 30, 27, 24, 20, 15, 9, 3)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
FIFO_SET = 0x8000
DAC_LOAD_CYCLES = 385


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clog2(count):
    return (count - 1).bit_length()


# phasemeter

def window_length(window_slots):
    slots = window_slots & 0x3F
    return slots if 1 <= slots <= 32 else 32


def reference(phase):
    """Cosine and sine table entries for 24-bit NCO phases (array or int)."""
    phase = np.asarray(phase, dtype=np.int64)
    index = (phase >> 19) & 31
    quadrant = index >> 3
    low = index & 7
    half = np.array(HALF_TABLE, dtype=np.int64)
    straight = half[low]
    mirrored = half[7 - low]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                    [straight, -mirrored, -straight], mirrored)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                    [mirrored, straight, -mirrored], -straight)
    return cos, sin


def correlate(beat, phase):
    """I and Q sums of one window: beat bits and NCO phases, one per cycle."""
    beat = np.asarray(beat, dtype=np.int64)
    sign = 2 * beat - 1
    cos, sin = reference(phase)
    in_phase = int(np.sum(sign * cos))
    quadrature = int(np.sum(-sign * sin))
    return in_phase, quadrature


def nco_phases(start, first_word, second_word, split, cycles):
    """Phases of `cycles` cycles from `start`: `split` cycles on the first word."""
    steps = np.arange(cycles, dtype=np.int64)
    early = np.minimum(steps, split)
    late = np.maximum(steps - split, 0)
    return (start + early * first_word + late * second_word) & 0xFFFFFF


def snapshot_word(in_phase, quadrature):
    return (wrap(in_phase, 14) << 14) | wrap(quadrature, 14)


# cordic

def cordic(in_phase, quadrature):
    """Vectoring CORDIC: angle of (I, Q) in 2^-16 turn, two iterations per step.

    The second iteration of a pair shifts the pair's inputs instead of the first
    iteration's results, which keeps every shifter ahead of the adders.
    """
    x = 4 * in_phase
    y = 4 * quadrature
    z = 0
    if in_phase < 0:
        x, y, z = -x, -y, 0x8000
    for pair in range(6):
        first = 2 * pair
        second = first + 1
        up = 1 if y >= 0 else -1
        x_middle = signed(x + up * (y >> first), 18)
        y_middle = signed(y - up * (x >> first), 18)
        down = 1 if y_middle >= 0 else -1
        x_estimate = signed((x >> second) + up * (y >> (first + second)), 18)
        y_estimate = signed((y >> second) - up * (x >> (first + second)), 18)
        x = signed(x_middle + down * y_estimate, 18)
        y = signed(y_middle - down * x_estimate, 18)
        z += up * CORDIC_ANGLES[first] + down * CORDIC_ANGLES[second]
    return signed(z, 16)


# dpll

def dpll(residual, integrator, kp, ki, ref_freq):
    """New frequency word and integrator from the residual."""
    integrator = saturate(integrator + ((ki * residual) >> 8), 32)
    base = (ref_freq << 8) + ((kp * residual) >> 8) + 128
    word = wrap(base + integrator, 32) >> 8
    return word, integrator


def residual_far(residual):
    """Beyond 3/8 turn: the top three bits of the 16-bit residual are 011 or 100."""
    return residual >= 0x6000 or residual < -0x6000


def residual_unwrap(residual, side):
    """Residual for the DPLL and the side to store, from the side stored in the previous slot.

    `side` is 0, or +1 or -1 when the previous residual as used lay beyond 3/8 turn on that side.
    A far residual on the other side is taken one turn further, on the previous side.
    """
    far = residual_far(residual)
    if far and side and (residual < 0) != (side < 0):
        residual += side << 16
    return residual, (-1 if residual < 0 else 1) if far else 0


def lock_update(count, residual, threshold):
    return min(count + 1, LOCK_SWEEPS) if abs(residual) <= threshold else 0


def model_advance(model, previous_word, word):
    late = SWEEP_CYCLES - LOAD_OFFSET
    return wrap(model + LOAD_OFFSET * previous_word + late * word, 24)


# piston

def piston_phase(model, residual, reference_phase):
    return wrap((model >> 8) + residual - (reference_phase >> 16), 16)


def unwrap(unwrapped, phase):
    return signed(unwrapped + signed(phase - unwrapped, 16), 24)


def target(setpoint, offset):
    return signed(setpoint, 16) + signed(offset, 16)


def raw_error(unwrapped, setpoint, offset):
    return target(setpoint, offset) - unwrapped


def piston_error(raw, amplitude=0, minus=False, active=False):
    if active:
        raw = raw - amplitude if minus else raw + amplitude
    return saturate(raw, 18)


def piston_pi(error, integrator, kp, ki):
    """Actuator word and integrator from the piston error."""
    integrator = saturate(integrator + ki * error, 32)
    output = saturate(((kp * error) >> 12) + (integrator >> 16), 16)
    return wrap(output + 0x8000, 16), integrator


# common reference

def slot_step(ref_freq, common):
    return wrap((ref_freq << 11) + common, 32)


def common_mean(total, count):
    return total >> clog2(count) if count else 0


def common_update(reference_phase, common, mean):
    reference_phase = wrap(reference_phase - (mean << 14), 32)
    common = saturate(common - (mean << 5), 24)
    return reference_phase, common


def setpoint_add(setpoint, step):
    return wrap(setpoint + step, 16)


def fifo_entries(actuators):
    """Four 128-bit DAC FIFO entries: entry j holds channels 8j to 8j+7."""
    entries = []
    for j in range(4):
        word = 0
        for lane in range(8):
            word |= actuators[8 * j + lane] << (16 * lane)
        entries.append(word)
    return entries


# engine

class Registers:
    def __init__(self, ref_freq, dpll_kp=0x4000, dpll_ki=0x0400,
                 lock_threshold=0x0200, window_slots=32):
        self.ref_freq = ref_freq
        self.dpll_kp = dpll_kp
        self.dpll_ki = dpll_ki
        self.lock_threshold = lock_threshold
        self.window_slots = window_slots


class ChannelState:
    def __init__(self):
        self.model = 0
        self.unwrapped = 0
        self.dpll_integrator = 0
        self.word = 0
        self.lock_count = 0
        self.side = 0
        self.piston_integrator = 0
        self.actuator = FIFO_SET
        self.error = 0
        self.was_locked = False
        self.acquired = False
        self.started = False

    def words(self):
        """Loop-state words 0 to 2 as the engine writes them."""
        return [
            (self.model << 40) | (wrap(self.unwrapped, 24) << 16) | (2 if self.side else 0) | (self.side < 0),
            (wrap(self.dpll_integrator, 32) << 32) | (self.word << 8) | self.lock_count,
            (wrap(self.piston_integrator, 32) << 32) | (self.actuator << 16)
            | wrap(saturate(self.error, 16), 16),
        ]


class Profile:
    def __init__(self, setpoint=0, offset=0, kp=0, ki=0):
        self.setpoint = setpoint
        self.offset = offset
        self.kp = kp
        self.ki = ki


class LoopEngine:
    """One slot at a time, in the engine's order; a round ends after channel 31."""

    def __init__(self, registers, channels=SLOTS):
        self.registers = registers
        self.channels = channels
        self.state = [ChannelState() for _ in range(SLOTS)]
        self.reference_phase = 0
        self.common = 0
        self.total = 0
        self.count = 0
        self.locked = [False] * SLOTS

    def slot(self, channel, in_phase, quadrature, profile, amplitude=0,
             minus=False, active=False):
        registers = self.registers
        state = self.state[channel]
        reference_phase = self.reference_phase
        self.reference_phase = wrap(reference_phase + slot_step(registers.ref_freq, self.common), 32)
        if channel >= self.channels:
            return None
        if not state.started:
            state.model = 0
            state.word = 0
            state.unwrapped = 0
            state.lock_count = 0
            state.side = 0
            state.was_locked = False
            state.acquired = False
            state.started = True
        residual = cordic(in_phase, quadrature)
        used, state.side = residual_unwrap(residual, state.side)
        word, state.dpll_integrator = dpll(used, state.dpll_integrator, registers.dpll_kp,
                                           registers.dpll_ki, registers.ref_freq)
        state.lock_count = lock_update(state.lock_count, residual, registers.lock_threshold)
        locked = state.lock_count == LOCK_SWEEPS
        self.locked[channel] = locked
        # the piston filter joins in the slot after the first lock of a start
        # U restarts there on the branch of w nearest the target, so the first error is within half a turn.
        joining = state.was_locked and not state.acquired
        phase = piston_phase(state.model, residual, reference_phase)
        if joining:
            state.unwrapped = target(profile.setpoint, profile.offset)
        state.unwrapped = unwrap(state.unwrapped, phase)
        raw = raw_error(state.unwrapped, profile.setpoint, profile.offset)
        state.error = piston_error(raw, amplitude, minus, active)
        state.acquired = state.acquired or state.was_locked
        state.was_locked = locked
        filter_input = state.error if state.acquired else 0
        state.actuator, state.piston_integrator = piston_pi(filter_input, state.piston_integrator,
                                                           profile.kp, profile.ki)
        # the common mean takes only channels whose filter runs
        if locked and state.acquired:
            self.total += raw
            self.count += 1
        previous_word = state.word
        model = state.model
        state.model = model_advance(model, previous_word, word)
        state.word = word
        return {"residual": residual, "word": word, "previous_word": previous_word,
                "model": model,
                "actuator": state.actuator, "error": state.error, "raw": raw,
                "locked": locked, "reference_phase": reference_phase}

    def stop(self):
        """Effects of a clear run bit: the next slot of every channel is a start."""
        for state in self.state:
            state.started = False
        self.reference_phase = 0
        self.common = 0
        self.total = 0
        self.count = 0
        self.locked = [False] * SLOTS

    def end_round(self):
        mean = common_mean(self.total, self.count)
        self.reference_phase, self.common = common_update(self.reference_phase, self.common, mean)
        self.total = 0
        self.count = 0
        return mean

    def actuators(self):
        return [self.state[k].actuator if k < self.channels else FIFO_SET for k in range(SLOTS)]


class Phasemeter:
    """One channel's NCO between window closes, with the load split."""

    def __init__(self):
        self.phase = 0
        self.word = 0
        self.next_word = 0

    def window(self, beat, length):
        """Phases of the last `length` cycles before the close, then advance to it."""
        phases = nco_phases(self.phase, self.word, self.next_word, LOAD_OFFSET, SWEEP_CYCLES + 1)
        self.phase = int(phases[-1])
        self.word = self.next_word
        return correlate(beat, phases[-1 - length:-1]), self.phase


class LoopSimulation:
    """Closes the loops on synthetic beats; beat(k, cycles) gives phases in turns.

    The actuators move as the chip's DAC outputs do: a set is taken from every second
    round, starting with the first, and loads `load_cycles` core cycles after the start
    of the round that computed it.
    """

    def __init__(self, registers, beat_phase, profiles, actuator_gain=1 / 8192,
                 channels=SLOTS, load_cycles=DAC_LOAD_CYCLES):
        self.engine = LoopEngine(registers, channels)
        self.meters = [Phasemeter() for _ in range(SLOTS)]
        self.beat_phase = beat_phase
        self.profiles = profiles
        self.actuator_gain = actuator_gain
        self.load_cycles = load_cycles
        self.loads = []
        self.sweep = 0

    def actuator(self, k, cycles):
        """Actuator word of channel k at the DAC output in each of `cycles`."""
        words = np.full(len(cycles), FIFO_SET, dtype=np.int64)
        for when, actuators in self.loads:
            words[cycles >= when] = actuators[k]
        return words

    def run_sweep(self):
        records = []
        length = SLOT_CYCLES * window_length(self.engine.registers.window_slots)
        for k in range(SLOTS):
            close = SWEEP_CYCLES * self.sweep + SLOT_CYCLES * k
            cycles = np.arange(close - length, close, dtype=np.int64)
            actuator = self.actuator(k, cycles) - FIFO_SET
            phase = self.beat_phase(k, cycles) + self.actuator_gain * actuator
            beat = (np.cos(2 * np.pi * phase) >= 0).astype(np.int64)
            if self.sweep == 0:
                # the NCO holds zero until the first load
                (in_phase, quadrature), model = correlate(beat, np.zeros(length, dtype=np.int64)), 0
                self.meters[k].phase = 0
            else:
                (in_phase, quadrature), model = self.meters[k].window(beat, length)
            record = self.engine.slot(k, in_phase, quadrature, self.profiles[k])
            if record is not None:
                self.meters[k].next_word = record["word"]
                record["true_model"] = model
                record["snapshot"] = snapshot_word(in_phase, quadrature)
            records.append(record)
        self.engine.end_round()
        if self.sweep % 2 == 0:
            # a window reaches back one sweep, so the last three sets are enough
            self.loads = self.loads[-2:] + [(SWEEP_CYCLES * self.sweep + self.load_cycles,
                                             self.engine.actuators())]
        self.sweep += 1
        return records


def run_open_loop(beat_bits, registers, profiles, first_sweep, sweeps, channels=SLOTS,
                  perturbation=None, setpoint_step=None, engine=None):
    """Slot records for given beat bits, indexed [cycle, channel] from cycle 0.

    The run bit is taken to rise just before channel 0's slot of `first_sweep`, so
    the NCOs hold zero until then. Returns one list of 32 records per sweep and the
    DAC FIFO sets written (every second round, starting with the first).
    `perturbation` is (sign bits, amplitude), held for the whole run, and
    `setpoint_step` is the step of every setpoint update, made in every sweep.
    An `engine` from an earlier call continues with its stored integrators after
    a stop; the engine's last round must have finished before the stop.
    """
    if engine is None:
        engine = LoopEngine(registers, channels)
    else:
        engine.stop()
    meters = [Phasemeter() for _ in range(SLOTS)]
    length = SLOT_CYCLES * window_length(registers.window_slots)
    rounds = []
    fifo_sets = []
    for sweep in range(first_sweep, first_sweep + sweeps):
        records = []
        for k in range(SLOTS):
            close = SWEEP_CYCLES * sweep + SLOT_CYCLES * k
            beat = beat_bits[close - length:close, k]
            if sweep == first_sweep:
                (in_phase, quadrature), model = correlate(beat, np.zeros(length, dtype=np.int64)), 0
            else:
                (in_phase, quadrature), model = meters[k].window(beat, length)
            if setpoint_step is not None and k < channels:
                profiles[k].setpoint = setpoint_add(profiles[k].setpoint, setpoint_step)
            if perturbation is None:
                record = engine.slot(k, in_phase, quadrature, profiles[k])
            else:
                signs, amplitude = perturbation
                record = engine.slot(k, in_phase, quadrature, profiles[k], amplitude,
                                     bool(signs >> k & 1), True)
            if record is not None:
                meters[k].next_word = record["word"]
                record["true_model"] = model
                record["snapshot"] = snapshot_word(in_phase, quadrature)
            records.append(record)
        engine.end_round()
        rounds.append(records)
        if (sweep - first_sweep) % 2 == 0:
            fifo_sets.append(fifo_entries(engine.actuators()))
    return rounds, fifo_sets, engine


def lock_report(records, settle):
    """Failures of a settled loop: model mismatch, unlocked channels, large errors, drift."""
    failures = []
    for k, record in enumerate(records):
        if record is None:
            continue
        if record["model"] != record["true_model"]:
            failures.append(f"channel {k} model {record['model']:#08x} against NCO {record['true_model']:#08x}")
        if not record["locked"]:
            failures.append(f"channel {k} not locked")
        if abs(record["error"]) > 2048:
            failures.append(f"channel {k} piston error {record['error']}")
        if abs(record["actuator"] - settle[k]) > 64:
            failures.append(f"channel {k} actuator moved {settle[k]:#06x} -> {record['actuator']:#06x}")
    return failures


def run_case(offset_hz=100.0, sweeps=600, settle_sweeps=200, seed=1):
    """All 32 channels at the programmed frequency plus `offset_hz`, random phases and setpoints."""
    clock_hz = 140e6
    ref_freq = round(10.37e6 / clock_hz * (1 << 24))
    registers = Registers(ref_freq, lock_threshold=0x1000)
    rng = np.random.default_rng(seed)
    start = rng.random(SLOTS)
    frequency = ref_freq / (1 << 24) + offset_hz / clock_hz

    def beat_phase(k, cycles):
        return start[k] + frequency * cycles

    profiles = [Profile(setpoint=int(rng.integers(-8000, 8000)), kp=128, ki=512)
                for _ in range(SLOTS)]
    simulation = LoopSimulation(registers, beat_phase, profiles)
    settle = None
    records = None
    for sweep in range(sweeps):
        records = simulation.run_sweep()
        if sweep == sweeps - settle_sweeps:
            settle = [r["actuator"] if r else 0 for r in records]
    return simulation, records, settle


def phase_resolution(ref_freq, length=SWEEP_CYCLES):
    """Widest gap, in turns, between the beat phases at which one window samples a beat at ref_freq.

    A phase shift inside that gap changes no sample, so the piston phase is resolved no finer.
    """
    phases = np.sort((np.arange(length) * ref_freq % (1 << 24)) / (1 << 24))
    return float(max(np.max(np.diff(phases)), 1 - phases[-1] + phases[0]))


def piston_case(kp, ki, ref_freq, sweeps=200, channels=24, seed=1, dpll_kp=0x8000, dpll_ki=0x1000,
                extremes=False):
    """Worst phase error between built channels against their targets, in turns, over the last 40 sweeps.

    Beats at the programmed frequency, random start phases and setpoints, the actuator
    moving the beat's phase by 2^-13 turn per step through the chip's DAC path. With
    `extremes` the setpoints and offsets are all +8000 on odd channels and -8000 on even ones.
    """
    registers = Registers(ref_freq, dpll_kp, dpll_ki, lock_threshold=0x2000)
    rng = np.random.default_rng(seed)
    start = rng.random(SLOTS)
    frequency = ref_freq / (1 << 24)

    def beat_phase(k, cycles):
        return start[k] + frequency * cycles

    if extremes:
        profiles = [Profile(setpoint=8000 if k % 2 else -8000, offset=8000 if k % 2 else -8000, kp=kp, ki=ki)
                    for k in range(SLOTS)]
    else:
        profiles = [Profile(setpoint=int(rng.integers(-8000, 8000)), kp=kp, ki=ki) for _ in range(SLOTS)]
    simulation = LoopSimulation(registers, beat_phase, profiles, channels=channels)
    worst = 0.0
    for sweep in range(sweeps):
        simulation.run_sweep()
        if sweep < sweeps - 40:
            continue
        now = np.array([SWEEP_CYCLES * simulation.sweep])
        optical = [start[k] + simulation.actuator_gain * (int(simulation.actuator(k, now)[0]) - FIFO_SET)
                   - target(profiles[k].setpoint, profiles[k].offset) / 65536 for k in range(channels)]
        for k in range(1, channels):
            error = optical[k] - optical[0]
            worst = max(worst, abs(error - math.floor(error + 0.5)))
    return worst


def dpll_start(start, ref_freq=1193409, dpll_kp=0x8000, dpll_ki=0x1000, sweeps=60, channel=15):
    """Sweep of the first lock of one channel from a start, or None; the beat is at ref_freq with
    phase `start` in turns at cycle 0, and the piston filter is held, so the beat does not move."""
    registers = Registers(ref_freq, dpll_kp, dpll_ki, lock_threshold=0x2000)
    engine = LoopEngine(registers)
    meter = Phasemeter()
    length = SLOT_CYCLES * window_length(registers.window_slots)
    for sweep in range(sweeps):
        close = SWEEP_CYCLES * sweep + SLOT_CYCLES * channel
        cycles = np.arange(close - length, close, dtype=np.int64)
        beat = (np.cos(2 * np.pi * (start + ref_freq / (1 << 24) * cycles)) >= 0).astype(np.int64)
        if sweep == 0:
            in_phase, quadrature = correlate(beat, np.zeros(length, dtype=np.int64))
        else:
            (in_phase, quadrature), _ = meter.window(beat, length)
        record = engine.slot(channel, in_phase, quadrature, Profile())
        meter.next_word = record["word"]
        if record["locked"]:
            return sweep
    return None


def step_case(turns, channel=1, seed=3, at=120, sweeps=1500, channels=24, kp=256, ki=1024):
    """A beat phase step of `turns` on one locked and acquired channel at cycle 0 of sweep `at`.

    Returns the step channel's error and the worst error between the other built channels, in
    turns, at the end, and the channels whose actuator words stand at an end of their range.
    """
    registers = Registers(1193409, 0x8000, 0x1000, lock_threshold=0x2000)
    rng = np.random.default_rng(seed)
    start = rng.random(SLOTS)
    frequency = registers.ref_freq / (1 << 24)
    step_cycle = SWEEP_CYCLES * at

    def beat_phase(k, cycles):
        phase = start[k] + frequency * cycles
        return phase + turns * (cycles >= step_cycle) if k == channel else phase

    profiles = [Profile(setpoint=int(rng.integers(-8000, 8000)), kp=kp, ki=ki) for _ in range(SLOTS)]
    simulation = LoopSimulation(registers, beat_phase, profiles, channels=channels)
    for _ in range(sweeps):
        simulation.run_sweep()
    now = np.array([SWEEP_CYCLES * simulation.sweep])
    optical = [float(beat_phase(k, now)[0]) + simulation.actuator_gain * (int(simulation.actuator(k, now)[0]) - FIFO_SET)
               - target(profiles[k].setpoint, profiles[k].offset) / 65536 for k in range(channels)]

    def apart(first, second):
        error = optical[first] - optical[second]
        return abs(error - math.floor(error + 0.5))

    others = [k for k in range(channels) if k != channel]
    worst = max(apart(k, j) for k in others for j in others)
    stepped = max(apart(channel, k) for k in others)
    ends = [k for k in range(channels) if simulation.engine.state[k].actuator in (0, 0xFFFF)]
    return stepped, worst, ends


def misses():
    """Cases that fail today, kept as the design review's open findings."""
    failures = 0

    # A half-turn step of an acquired channel's beat: the piston filter runs through the loss of
    # lock and its integrator runs to the end, the DPLL relocks with the unwrap, and the saturated
    # error enters the common mean.
    stepped, worst, ends = step_case(0.48)
    print(f"beat step 0.48 turn on channel 1 at sweep 120, seed 3: channel 1 {stepped:.3f} turn off, "
          f"others within {worst:.3f} turn, actuators at an end {ends}")
    if stepped > 0.03 or worst > 0.03 or ends:
        failures += 1

    # DPLL ki 0x4000: a cycle of three sweeps across the half turn with one far residual, which
    # the unwrap does not catch; this start locks without the unwrap.
    first = dpll_start(0.346125, dpll_kp=0x8000, dpll_ki=0x4000, sweeps=150)
    print(f"dpll start at 0.346125 turn, kp 0x8000 ki 0x4000: locked at sweep {first}")
    if first is None:
        failures += 1
    print(f"MISSES {failures} of 2 cases fail")
    return failures


def gain_table(ref_freq=1193633):
    """Piston settling over a grid of gains, printed as worst error in turns."""
    gains = (0, 128, 256, 384, 512, 1024, 2048, 4096)
    print("kp \\ ki " + "".join("%8d" % ki for ki in gains))
    for kp in (64, 128, 192, 256, 320, 384, 448):
        print("%8d " % kp + "".join("%8.4f" % piston_case(kp, ki, ref_freq) for ki in gains), flush=True)


def start_case(gains):
    kp, ki, seed, extremes = gains
    return piston_case(kp, ki, 1193409, seed=seed, extremes=extremes)


def start_table(seeds=30):
    """Piston settling from 30 random starts for a few gain pairs, at the bench's beat word.

    Each pair runs with random setpoints and again with setpoints and offsets at the extremes.
    """
    from multiprocessing import Pool
    pairs = ((256, 1024), (256, 512), (192, 1024), (128, 1024), (128, 512), (64, 1024))
    cases = [(kp, ki, seed, extremes) for extremes in (False, True) for kp, ki in pairs
             for seed in range(1, seeds + 1)]
    with Pool(2) as pool:
        worst = pool.map(start_case, cases)
    for index, (kp, ki, _, extremes) in enumerate(cases[::seeds]):
        errors = worst[index * seeds:(index + 1) * seeds]
        failing = [seed + 1 for seed, error in enumerate(errors) if error > 0.03]
        profiles = "setpoints and offsets +/-8000" if extremes else "random setpoints"
        print(f"kp {kp:3d} ki {ki:4d}, {profiles}: median {sorted(errors)[seeds // 2]:.4f} "
              f"worst {max(errors):.4f} turn, seeds above 0.03 turn {failing}", flush=True)


def self_test():
    checks = 0
    for in_phase, quadrature in ((7000, 0), (0, 7000), (-7000, 1), (-5000, -5000), (300, -40)):
        angle = cordic(in_phase, quadrature) / 65536
        exact = math.atan2(quadrature, in_phase) / (2 * math.pi)
        assert abs((angle - exact + 0.5) % 1 - 0.5) < 2e-4, (in_phase, quadrature, angle, exact)
        checks += 1
    rng = np.random.default_rng(2)
    worst = 0.0
    for in_phase, quadrature in rng.integers(-8192, 8192, size=(2000, 2)):
        exact = math.atan2(quadrature, in_phase) / (2 * math.pi) * 65536
        worst = max(worst, abs((cordic(int(in_phase), int(quadrature)) - exact + 32768) % 65536 - 32768))
    print(f"cordic: worst angle error {worst:.1f} (2^-16 turn) over 2000 full-scale vectors")
    assert worst <= 25, worst
    checks += 1
    cos, sin = reference(0)
    assert (cos, sin) == (31, 3), (cos, sin)
    cos, sin = reference(0x800000)
    assert (cos, sin) == (-31, -3), (cos, sin)
    checks += 1

    simulation, records, settle = run_case()
    failures = lock_report(records, settle)
    common_hz = simulation.engine.common / (1 << 32) / SLOT_CYCLES * 140e6
    print(f"100 Hz common offset: {sum(r['locked'] for r in records)} of {SLOTS} locked, "
          f"worst residual {max(abs(r['residual']) for r in records)} LSB, "
          f"worst piston error {max(abs(r['error']) for r in records)} LSB, "
          f"common frequency {common_hz:.1f} Hz, {len(failures)} failures")
    assert not failures, failures
    checks += 1

    # Channel 15's start in the bench's piston run at seed 29. Without the unwrap across the half
    # turn its residual alternates near +0.48 and -0.48 turn in every sweep and never locks.
    first = dpll_start(0.31343)
    print(f"dpll start at 0.31343 turn: locked at sweep {first}")
    assert first is not None and first < 40, first
    checks += 1

    simulation, records, settle = run_case(offset_hz=1.5e6, sweeps=300)
    failures = lock_report(records, settle)
    print(f"beat 1.5 MHz off the programmed frequency: {len(failures)} failures, first {failures[:1]}")
    assert failures, "the lock check passed on a beat outside the pull-in range"
    checks += 1

    # piston loops closed through the DAC path, at a beat that the samples resolve finely
    # and at clk_core / 14, whose samples resolve 1/14 turn
    fine = 1193633
    coarse = 1198373
    worst = piston_case(256, 1024, fine)
    print(f"piston kp 256 ki 1024 at {fine * 140 / (1 << 24):.4f} MHz (resolution {phase_resolution(fine):.4f} turn): "
          f"worst error {worst:.4f} turn")
    assert worst < 0.01, worst
    checks += 1
    worst = piston_case(256, 256, coarse)
    print(f"piston kp 256 ki 256 at {coarse * 140 / (1 << 24):.4f} MHz (resolution {phase_resolution(coarse):.4f} turn): "
          f"worst error {worst:.4f} turn")
    assert worst > 0.02, "a beat at clk_core / 14 resolved finer than its samples allow"
    checks += 1
    worst = piston_case(512, 256, fine)
    print(f"piston kp 512 ki 256: worst error {worst:.4f} turn")
    assert worst > 0.1, "the piston loop settled with kp at its stability limit"
    checks += 1

    # setpoints and offsets at +/-8000, from the starts whose first update once passed half a turn
    seeds = (3, 10, 11, 17, 18, 24)
    errors = [piston_case(256, 1024, 1193409, seed=seed, extremes=True) for seed in seeds]
    print(f"piston kp 256 ki 1024, setpoints and offsets +/-8000, seeds {seeds}: "
          f"worst error {max(errors):.4f} turn")
    assert max(errors) < 0.03, errors
    checks += 1
    print(f"SELF-TEST PASS ({checks} checks)")


if __name__ == "__main__":
    if sys.argv[1:] == ["gains"]:
        gain_table()
    elif sys.argv[1:] == ["starts"]:
        start_table()
    elif sys.argv[1:] == ["misses"]:
        sys.exit(1 if misses() else 0)
    else:
        self_test()
