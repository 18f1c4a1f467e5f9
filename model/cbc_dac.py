"""DAC framing and FIFO set rule of Cordonbleu-CBC, bit-exact at the chip's ports."""

import sys

CHANNELS = 32
LANES = 8
ENTRIES = 4
FRAME_BITS = 24
GAP_CYCLES = 2


def frame(command, index, word):
    return ((command & 0xF) << 20) | ((index & 0x3) << 16) | (word & 0xFFFF)


def fifo_entry(words, index):
    data = 0
    for lane in range(LANES):
        data |= (words[LANES * index + lane] & 0xFFFF) << (16 * lane)
    return data


def set_frames(words, command):
    """Frames of one set: frames[index][lane], lane l of index j carries channel 8j + l."""
    if len(words) != CHANNELS:
        raise ValueError("a set holds exactly 32 actuator words")
    return [[frame(command, index, words[LANES * index + lane]) for lane in range(LANES)]
            for index in range(ENTRIES)]


def frame_cycles(frames_of_index, load):
    """Port values for one frame, one tuple (dac_data, dac_sync_n, dac_ldac_n) per clk_dac cycle."""
    cycles = []
    for bit in range(FRAME_BITS - 1, -1, -1):
        data = 0
        for lane, value in enumerate(frames_of_index):
            data |= ((value >> bit) & 1) << lane
        cycles.append((data, 0, 1))
    cycles.append((0, 1, 1))
    cycles.append((0, 1, 0 if load else 1))
    return cycles


def set_cycles(words, command):
    """Port values of a complete set sent back to back, 104 cycles, ending with the load pulse."""
    cycles = []
    frames = set_frames(words, command)
    for index in range(ENTRIES):
        cycles.extend(frame_cycles(frames[index], index == ENTRIES - 1))
    return cycles


class LoadTracker:
    """Lane-side rule: load only after indices 0, 1, 2, 3 were sent in that order."""

    def __init__(self):
        self.expected = 0

    def reset(self):
        self.expected = 0

    def send(self, index):
        load = index == 3 and self.expected == 3
        if index == 0:
            self.expected = 1
        elif index == self.expected:
            self.expected = (index + 1) % ENTRIES
        else:
            self.expected = 0
        return load


class FifoSetRule:
    """Write-side rule: a set is accepted whole at index 0 only if all four entries are free."""

    def __init__(self):
        self.accepting = False
        self.next_index = 0
        self.overflow = False

    def reset(self):
        self.accepting = False
        self.next_index = 0

    def write(self, index, free_entries, read_side_ready=True):
        """Returns True if the entry is stored. free_entries is the count seen by the write side."""
        if not read_side_ready:
            self.accepting = False
            return False
        if index == 0:
            if free_entries >= ENTRIES:
                self.accepting = True
                self.next_index = 1
                return True
            self.accepting = False
            self.overflow = True
            return False
        if self.accepting and index == self.next_index:
            self.next_index = (index + 1) % ENTRIES
            if self.next_index == 0:
                self.accepting = False
            return True
        self.accepting = False
        return False


def self_test(bad=False):
    failures = []

    # frame layout and lane order
    words = [0x8000 + 0x101 * channel for channel in range(CHANNELS)]
    if bad:
        words[9] ^= 0x0004
    frames = set_frames(words, 0x3)
    for index in range(ENTRIES):
        for lane in range(LANES):
            channel = LANES * index + lane
            expected = (0x3 << 20) | (index << 16) | (0x8000 + 0x101 * channel)
            if frames[index][lane] != expected:
                failures.append("frame of channel %d is %06x, not %06x" % (channel, frames[index][lane], expected))
    if len(set_cycles(words, 0x3)) != ENTRIES * (FRAME_BITS + GAP_CYCLES):
        failures.append("a set does not take 104 clk_dac cycles")

    # load only after 0, 1, 2, 3 in order
    tracker = LoadTracker()
    loads = [tracker.send(index) for index in (2, 3, 0, 1, 2, 3, 0, 1, 3)]
    if loads != [False, False, False, False, False, True, False, False, False]:
        failures.append("load pattern %s" % loads)

    # whole sets only
    rule = FifoSetRule()
    stored = [rule.write(0, 3), rule.write(1, 3), rule.write(0, 4), rule.write(1, 3)]
    if stored != [False, False, True, True] or not rule.overflow:
        failures.append("set rule stored %s" % stored)

    for line in failures:
        print("FAIL " + line)
    print("SELF-TEST %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


def main(arguments):
    if not arguments or arguments == ["--bad"]:
        return self_test(bad=bool(arguments))
    if len(arguments) != CHANNELS + 1:
        sys.stderr.write("usage: cbc_dac.py [--bad] | COMMAND WORD0 ... WORD31 (hexadecimal)\n")
        return 2
    command = int(arguments[0], 16)
    words = [int(value, 16) for value in arguments[1:]]
    frames = set_frames(words, command)
    for index in range(ENTRIES):
        print(" ".join("%06x" % value for value in frames[index]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
