# Stream building for test cases

from .arith import solve_coefficients
from .core import (CANCEL, CONTROL, DETECT, PERIOD, SOLVE_G, SOLVE_H_IMAG, SOLVE_H_REAL,
                   register_address)
from .vectors import BYPASS_CORE_LAG, CORE_LAG, CORE_RESET, END, STREAM_RESET, STREAM_WORD, TEST_MODE

SLOTS = PERIOD // 3
SAMPLE_SLOTS = range(10, 18)


def header_word(kind, field_value):
    return 0xC0000000 | (kind << 28) | (field_value & 0xFFFFFF)


def payload_word(value):
    return 0x80000000 | (value & 0xFFFFFF)


def register_packet(address, value):
    return [header_word(0, address), payload_word(value)]


def reference_packet(page, user, chips):
    words = [header_word(1, (page << 8) | user)]
    for index in range(16):
        pair = 0
        for offset in range(2):
            real, imag = chips[2 * index + offset]
            pair |= (((real & 0xF) << 4) | (imag & 0xF)) << (8 * offset)
        words.append(payload_word(pair))
    return words


def sample_word(element, real, imag, mark=False):
    return (int(mark) << 27) | (element << 24) | ((real & 0xFFF) << 12) | (imag & 0xFFF)


def control_value(symbols, enable=True, near=False):
    return (symbols - 1) | (int(enable) << 3) | (int(near) << 4)


def user_packets(user, chips=None, detect=0, cancel=0xFFFF, symbols=1, enable=True, near=False):
    """Register writes of one user, with solve coefficients from its code."""
    words = register_packet(register_address(user, DETECT), detect)
    words += register_packet(register_address(user, CANCEL), cancel)
    words += register_packet(register_address(user, CONTROL), control_value(symbols, enable, near))
    if chips is not None:
        g, h_real, h_imag = solve_coefficients(chips)
        words += register_packet(register_address(user, SOLVE_G), g & 0xFFFF)
        words += register_packet(register_address(user, SOLVE_H_REAL), h_real & 0xFFFF)
        words += register_packet(register_address(user, SOLVE_H_IMAG), h_imag & 0xFFFF)
    return words


class Stream:
    """Stream words and reset events of one case, placed on stream edges."""

    def __init__(self, release=12):
        self.events = [(CORE_RESET, 0, release), (STREAM_RESET, 0, release)]
        self.words = {}
        self.release = release
        self.lag = CORE_LAG
        self.bypass = False
        self.end_edge = None
        self.edge_pairs = []

    # Map cycles to edges
    def cycle_edge(self, cycle):
        """Stream edge whose word the core takes in this cycle of the current epoch."""
        edge = self.release + self.lag - 1 + cycle
        if edge % 3:
            raise ValueError(f"cycle {cycle} takes no stream word after release {self.release}")
        return edge

    def cycle_end_edge(self, cycle):
        """Core edge at the end of this cycle of the current epoch."""
        return self.release + self.lag + cycle

    @property
    def phase(self):
        return (1 - self.release - self.lag) % 3

    def slot_edge(self, period, slot):
        return self.cycle_edge(period * PERIOD + 3 * slot + self.phase)

    def edge_cycle(self, edge):
        return edge + 1 - self.release - self.lag

    # Place words
    def put_edge(self, edge, data):
        if edge in self.words:
            raise ValueError(f"two words at edge {edge}")
        if edge % 3:
            raise ValueError(f"edge {edge} is not a stream edge")
        self.words[edge] = data

    def put(self, period, slot, data):
        self.put_edge(self.slot_edge(period, slot), data)

    def free(self, period, slot):
        return self.slot_edge(period, slot) not in self.words

    def send(self, period, slot, words, last_slot=SLOTS - 1):
        """Place words in the free slots from (period, slot) on; returns the next position."""
        for word in words:
            while slot > last_slot or not self.free(period, slot) or slot in SAMPLE_SLOTS:
                slot += 1
                if slot > last_slot:
                    period, slot = period + 1, 0
            self.put(period, slot, word)
            slot += 1
        return period, slot

    def sample_set(self, period, values, mark=False, slots=SAMPLE_SLOTS):
        real, imag = values
        for element, slot in zip(range(8), slots):
            self.put(period, slot, sample_word(element, int(real[element]), int(imag[element]),
                                               mark and element == 0))

    def frame(self, first_period, samples, count=512, mark=True, skip=()):
        """Sample sets of one frame, mark on its period 0."""
        real, imag = samples
        for position in range(count):
            if position in skip:
                continue
            self.sample_set(first_period + position, (real[:, position], imag[:, position]),
                            mark=mark and position == 0)

    # Add resets and the end
    def core_reset(self, edge, length=12):
        self.events.append((CORE_RESET, edge, length))
        self.release = edge + length
        self.lag = BYPASS_CORE_LAG if self.bypass else CORE_LAG

    def stream_reset(self, edge, length=12):
        self.events.append((STREAM_RESET, edge, length))

    def test_mode(self, edge, level):
        self.events.append((TEST_MODE, edge, int(level)))
        self.bypass = bool(level)

    def end_after(self, edge, margin=6):
        self.end_edge = edge + margin

    def all_events(self):
        events = list(self.events)
        events += [(STREAM_WORD, edge, data) for edge, data in self.words.items()]
        if self.end_edge is None:
            raise ValueError("stream has no end")
        events = [event for event in events if event[1] < self.end_edge]
        events.append((END, self.end_edge, 0))
        order = {STREAM_WORD: 0, CORE_RESET: 1, STREAM_RESET: 2, TEST_MODE: 3, END: 4}
        return sorted(events, key=lambda event: (event[1], order[event[0]]))
