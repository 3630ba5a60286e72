# Laurel-HRX core model

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from .arith import element_phase, fraction_of_peak, saturate, solve, wrap
from .vectors import REPORT_LAST, REPORT_WORD, split_epochs

PERIOD = 600
FRAME = 512
PARTITIONS = 4
LANES = 3
USERS = PARTITIONS * LANES
ELEMENTS = 8
CHIPS = 32
PAGES = 8
LAST_DELAY = 447
QUEUE_DEPTH = 16
WRITE_LATENCY = 4

# Cycles from the drain of a word to the write of its first chip
CHIP_WRITE_LATENCY = 5

DETECT, CANCEL, CONTROL, SOLVE_G, SOLVE_H_REAL, SOLVE_H_IMAG = range(6)
FIELD_BITS = (16, 16, 5, 16, 16, 16)

IDLE, REGISTER, REFERENCE, RESERVED, DISCARD = range(5)

HEADER_CYCLE = 570
USER_CYCLE = 580
STATUS_CYCLE = 590

# Cuts of the status counts: status 0 counts what is taken up to cycle 587 of
# the last readout period and status 1 up to cycle 588. A count covers the
# events after the previous report's cut of that count and stops at 65,535.
STATUS_CUTS = ((587, ("received", "flagged")), (588, ("dropped_sets", "dropped_packets")))
COUNT_LIMIT = 0xFFFF
COUNT_NAMES = ("received", "flagged", "dropped_sets", "dropped_packets")
USER_WORDS = 6
FRAME_WORDS = 1 + USER_WORDS * USERS + 2

# Frame periods of the readout, user u in the first one plus u
READOUT_FIRST = FRAME + 16
READOUT_LAST = READOUT_FIRST + USERS - 1

# Register addresses and reference users of the users above this build's
# last, up to user 15, which the 16-user part has. Their packets are
# discarded without a count. A 16-user build has none.
ABSENT_ADDRESSES = range(0x100 + 0x10 * USERS, 0x200)
ABSENT_USERS = range(USERS, 16)


def partition_of(user):
    return user // LANES


def lane_of(user):
    return user % LANES


def register_address(user, field_index):
    return 0x100 + 16 * user + field_index


def decode_address(address):
    """Register selected by an address: 'page', (user, field) or None."""
    if address == 0:
        return "page"
    if 0x100 <= address <= 0x1FF and (address & 0xF) < 6 and ((address >> 4) & 0xF) < USERS:
        return ((address >> 4) & 0xF, address & 0xF)
    return None


def pack_value(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack_value(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def pack_amplitudes(a0, a1):
    return (((a0[0] & 0xFF) << 24) | ((a0[1] & 0xFF) << 16)
            | ((a1[0] & 0xFF) << 8) | (a1[1] & 0xFF))


def unpack_amplitudes(word):
    return ((wrap(word >> 24, 8), wrap(word >> 16, 8)),
            (wrap(word >> 8, 8), wrap(word, 8)))


def chip_value(nibbles):
    return wrap(nibbles >> 4, 4), wrap(nibbles, 4)


class Memories:
    """SRAM contents, kept through core reset."""

    def __init__(self):
        self.reference = np.zeros((PAGES, USERS, CHIPS, 2), np.int64)
        self.reference_written = np.zeros((PAGES, USERS, CHIPS), bool)
        self.buffer = np.zeros((ELEMENTS, FRAME, 2), np.int64)
        self.peak = [[[0] * ELEMENTS for _ in range(2)] for _ in range(USERS)]


@dataclass
class UserSettings:
    detect: int = 0
    cancel: int = 0
    enable: bool = False
    near_enable: bool = False
    symbols: int = 1
    limit: int = LAST_DELAY
    g: int = 0
    h_real: int = 0
    h_imag: int = 0


class Tracker:
    __slots__ = ("open", "d0", "has_best", "best_t", "best_m", "best_mm1", "best_mp1",
                 "cand", "cand_t", "cand_m", "cand_mm1", "m_prev", "pair")

    def __init__(self):
        self.open = False
        self.d0 = 0
        self.has_best = False
        self.best_t = self.best_m = self.best_mm1 = self.best_mp1 = 0
        self.cand = False
        self.cand_t = self.cand_m = self.cand_mm1 = 0
        self.m_prev = 0
        self.pair = 1


@dataclass
class Rebuild:
    tau0: int
    pair: int


@dataclass
class FrameState:
    frame: int
    page: int
    users: list
    trackers: list = field(default_factory=lambda: [[Tracker() for _ in range(USERS)] for _ in range(2)])
    near: list = field(default_factory=lambda: [False] * USERS)
    previous: list = field(default_factory=lambda: [[(0, 0)] * ELEMENTS for _ in range(USERS)])
    rebuild: list = field(default_factory=lambda: [None] * USERS)
    history: list = field(default_factory=lambda: [[(0, 0)] * ELEMENTS for _ in range(USERS)])
    bits: list = field(default_factory=lambda: [0] * USERS)
    symbol0: list = field(default_factory=list)


@dataclass
class UserReport:
    user: int
    found: bool
    near: bool
    reported_pass: int
    best_t: int
    range_value: int
    magnitude: int
    bits: int
    phases: tuple
    words: tuple


@dataclass
class FrameReport:
    epoch: int
    frame: int
    header_edge: int
    first_period: int
    state: object
    users: list = field(default_factory=list)
    status: tuple = ()
    complete: bool = False


class Core:
    """One run of the core from a core reset release to the next assertion."""

    def __init__(self, memories, epoch, epoch_index, hooks=None):
        self.memories = memories
        self.epoch = epoch
        self.epoch_index = epoch_index
        self.hooks = hooks or {}
        self.output = []
        self.frames = []
        self.guards = []
        self.sets = []

        # Reset registers and decoder
        self.registers = {"page": 0}
        for user in range(USERS):
            for field_index in range(6):
                self.registers[(user, field_index)] = 0
        self.pending_writes = deque()
        self.decoder = IDLE
        self.packet_address = 0
        self.packet_page = 0
        self.packet_user = 0
        self.packet_count = 0
        self.discard_left = 0
        self.queue = deque()
        self.drain = []
        self.drain_size = 0

        # Clear counts and frame timing
        # A count runs from core reset to the first cut, then from cut to cut.
        self.received = self.flagged = self.dropped_sets = self.dropped_packets = 0
        self.count_events = []
        self.last_cut = {name: -1 for name in COUNT_NAMES}
        self.reported = {name: 0 for name in COUNT_NAMES}
        self.cuts = []
        self.cut_events = []
        self.status = (0, 0)
        self.set_words = []
        self.framed = False
        self.first_period = 0
        self.state = None
        self.pending_rebuild = None
        self.report_words = []

    # Run one epoch
    def run(self):
        words = deque(self.epoch.words)
        resets = deque(sorted(self.epoch.stream_resets))
        last_cycle = self.epoch.last_cycle
        period = 0
        while period * PERIOD <= last_cycle:
            base = period * PERIOD
            self.report_words = []
            self.cut_events = []
            self.pending_rebuild = None
            self.period_work(period)

            # Order the cycle events
            events = []
            while words and words[0][0] < base + PERIOD:
                cycle, data = words.popleft()
                events.append((cycle, 3, "word", data))
            while resets and resets[0] < base + PERIOD:
                events.append((resets.popleft(), 2, "stream_reset", None))
            events.append((base + 512, 1, "set", None))
            events.append((base + 520, 1, "batch", None))
            for cycle, last, data in self.report_words:
                events.append((cycle, 0, "report", (last, data)))
            # A cut comes after every event of its cycle
            for cycle, names in self.cut_events:
                events.append((cycle, 5, "cut", names))
            events.sort(key=lambda item: (item[0], item[1]))

            index = 0
            while index < len(events):
                cycle, _, kind, payload = events[index]
                index += 1
                if cycle > last_cycle:
                    break
                if kind == "word":
                    self.take_word(cycle, payload)
                elif kind == "stream_reset":
                    self.close_packet(cycle)
                elif kind == "set":
                    self.close_set(period, cycle)
                    self.write_back()
                elif kind == "batch":
                    self.start_drain(base, events, index)
                elif kind == "pop":
                    self.pop_word(cycle)
                elif kind == "report":
                    self.emit(cycle, *payload)
                elif kind == "cut":
                    self.cut(cycle, payload)
            self.drain_size = 0
            if "period" in self.hooks:
                self.hooks["period"](self, period)
            period += 1
        self.check_cuts()
        return self.output

    def emit(self, cycle, last, data):
        if data is None and not last:
            counts = tuple(self.reported[name] for name in COUNT_NAMES)
            self.status = ((counts[0] << 16) | counts[1], (counts[2] << 16) | counts[3])
            self.frames[-1].status = counts
        if data is None:
            data = self.status[1] if last else self.status[0]
        if last:
            self.frames[-1].complete = True
        self.output.append((self.epoch.edge_of_cycle(cycle), last, data))

    # Count events and cut the counts
    def count(self, name, cycle):
        """Count one event taken in this cycle; a count stops at 65,535."""
        setattr(self, name, min(getattr(self, name) + 1, COUNT_LIMIT))
        self.count_events.append((cycle, name))

    def cut(self, cycle, names):
        """Hand the counts to the status words and restart them after this cycle."""
        for name in names:
            self.reported[name] = getattr(self, name)
            self.cuts.append((name, self.last_cut[name], cycle, self.reported[name]))
            self.last_cut[name] = cycle
            setattr(self, name, 0)

    def check_cuts(self):
        """Flag a reported count that differs from the events taken between its cuts.

        The running counts follow the order of the events within a cycle; this check
        counts again by cycle number alone, so an event in a cut cycle must belong to
        that report and one in the cycle after it to the next.
        """
        for name, start, end, value in self.cuts:
            events = sum(1 for cycle, kind in self.count_events if kind == name and start < cycle <= end)
            if value != min(events, COUNT_LIMIT):
                self.guards.append(f"{name} count {value} at the cut in cycle {end}, but "
                                   f"{events} events from cycle {start + 1}")

    # Decode stream words
    def take_word(self, cycle, data):
        if not data >> 31:
            self.set_words.append(((data >> 24) & 7, (data >> 27) & 1,
                                   wrap(data >> 12, 12), wrap(data, 12)))
        elif (data >> 30) & 1:
            self.take_header(cycle, data)
        else:
            self.take_payload(cycle, data)

    def count_packet(self, cycle):
        self.count("dropped_packets", cycle)

    def take_header(self, cycle, data):
        if self.decoder in (REGISTER, REFERENCE):
            self.count_packet(cycle)
        kind = (data >> 28) & 3
        if kind == 0:
            self.decoder = REGISTER
            self.packet_address = data & 0xFFF
        elif kind == 1:
            self.decoder = REFERENCE
            self.packet_page = (data >> 8) & 7
            self.packet_user = data & 0xF
            self.packet_count = 0
        else:
            self.decoder = RESERVED
            self.count_packet(cycle)

    def take_payload(self, cycle, data):
        if self.decoder == IDLE:
            self.count_packet(cycle)
        elif self.decoder == REGISTER:
            target = decode_address(self.packet_address)
            if target is None:
                if self.packet_address not in ABSENT_ADDRESSES:
                    self.count_packet(cycle)
            else:
                self.pending_writes.append((cycle, target, data & 0xFFFFFF))
            self.decoder = IDLE
        elif self.decoder == REFERENCE:
            # Take the 16 payload words of a packet for users 12 to 15 without queueing them
            if self.packet_user in ABSENT_USERS:
                self.packet_count += 1
                if self.packet_count == 16:
                    self.decoder = IDLE
                return
            self.check_queue_timing(cycle)
            if len(self.queue) >= QUEUE_DEPTH:
                self.count_packet(cycle)
                self.discard_left = 15 - self.packet_count
                self.decoder = DISCARD if self.discard_left else IDLE
                return
            self.queue.append((cycle, self.packet_page, self.packet_user, self.packet_count, data & 0xFFFF))
            self.packet_count += 1
            if self.packet_count == 16:
                self.decoder = IDLE
        elif self.decoder == DISCARD:
            self.discard_left -= 1
            if not self.discard_left:
                self.decoder = IDLE

    def close_packet(self, cycle):
        if self.decoder in (REGISTER, REFERENCE):
            self.count_packet(cycle)
        self.decoder = IDLE

    # Drain the reference queue
    def start_drain(self, base, events, index):
        batch = 0
        for entry in self.queue:
            if entry[0] > base + 519 or batch == 16:
                break
            batch += 1
        self.drain = [base + 531 + 2 * i for i in range(batch)]
        self.drain_size = batch
        for pop_cycle in self.drain:
            events.append((pop_cycle, 4, "pop", None))
        events[index:] = sorted(events[index:], key=lambda item: (item[0], item[1]))

    def pop_word(self, cycle):
        _, page, user, index, chips = self.queue.popleft()
        self.drain.pop(0)
        for offset in range(2):
            # Lose a chip that has not reached the memory when the core reset comes
            if cycle + CHIP_WRITE_LATENCY + offset > self.epoch.last_cycle:
                continue
            chip = 2 * index + offset
            self.memories.reference[page, user, chip] = chip_value((chips >> (8 * offset)) & 0xFF)
            self.memories.reference_written[page, user, chip] = True

    def check_queue_timing(self, cycle):
        """Flag a push whose outcome depends on when the drain frees entries."""
        if not 520 <= cycle % PERIOD <= 561 or not self.drain_size:
            return
        remaining = len(self.drain)
        occupancy = len(self.queue)
        all_freed = occupancy - remaining
        none_freed = occupancy + self.drain_size - remaining
        outcomes = {count < QUEUE_DEPTH for count in (occupancy, all_freed, none_freed)}
        if len(outcomes) > 1:
            self.guards.append(f"reference payload at cycle {cycle} meets a draining queue")

    # Apply register writes
    def live_registers(self, cycle):
        """Apply the writes that reach the live registers before this cycle."""
        while self.pending_writes and self.pending_writes[0][0] + WRITE_LATENCY < cycle:
            _, target, value = self.pending_writes.popleft()
            if target == "page":
                self.registers["page"] = value & 7
            else:
                self.registers[target] = value & ((1 << FIELD_BITS[target[1]]) - 1)
        return self.registers

    def capture(self, frame, cycle):
        registers = self.live_registers(cycle)
        users = []
        for user in range(USERS):
            control = registers[(user, CONTROL)]
            symbols = (control & 7) + 1
            users.append(UserSettings(
                detect=registers[(user, DETECT)] * 256,
                cancel=registers[(user, CANCEL)] * 256,
                enable=bool(control & 8),
                near_enable=bool(control & 16),
                symbols=symbols,
                limit=LAST_DELAY - 32 * (symbols - 1),
                g=wrap(registers[(user, SOLVE_G)], 16),
                h_real=wrap(registers[(user, SOLVE_H_REAL)], 16),
                h_imag=wrap(registers[(user, SOLVE_H_IMAG)], 16)))
        self.state = FrameState(frame=frame, page=registers["page"], users=users)

    # Close sample sets
    def close_set(self, period, cycle):
        words, self.set_words = self.set_words, []
        was_framed = self.framed
        values = np.zeros((ELEMENTS, 2), np.int64)
        if not words:
            outcome = "dropped" if was_framed else "none"
        else:
            mark0 = any(element == 0 and mark for element, mark, _, _ in words)
            mark_other = any(element != 0 and mark for element, mark, _, _ in words)
            if not was_framed and mark0:
                self.framed = True
                self.first_period = period
            if self.framed:
                expected = (period - self.first_period) % FRAME == 0
                mark_good = not mark_other and mark0 == expected
            else:
                mark_good = not mark_other
            order_good = [element for element, _, _, _ in words] == list(range(ELEMENTS))
            outcome = "received" if order_good and mark_good else "flagged"
            for element, _, real, imag in words:
                values[element] = (real, imag)
        if outcome != "none":
            self.count({"dropped": "dropped_sets"}.get(outcome, outcome), cycle)
        address = (period - self.first_period) % FRAME if self.framed else period % FRAME
        self.memories.buffer[:, address] = values
        self.sets.append((period, outcome, self.frame_position(period)))

    def frame_position(self, period):
        if not self.framed:
            return None
        return divmod(period - self.first_period, FRAME)

    def write_back(self):
        if self.pending_rebuild is None:
            return
        sample, rebuild = self.pending_rebuild
        buffer = self.memories.buffer
        for element in range(ELEMENTS):
            for part in range(2):
                value = int(buffer[element, sample, part]) - rebuild[element][part]
                buffer[element, sample, part] = saturate(value, 12)

    # Run the units of a period
    def period_work(self, period):
        if not self.framed or period <= self.first_period:
            return
        frame, position = divmod(period - self.first_period, FRAME)
        if position == 32:
            self.capture(frame, period * PERIOD)
        state = self.state
        if state is None:
            return
        current = state.frame == frame
        previous = state.frame == frame - 1

        if current and 32 <= position <= 479:
            self.pass_one(position - 32)
        sample = None
        if current and position >= 40:
            sample = position - 40
        elif previous and position <= 31:
            sample = position + 472
        if sample is not None:
            self.rebuild(sample)
        if state.symbol0:
            self.solve_first_symbol()
        if current and 80 <= position:
            self.pass_two(position - 80)
        elif previous and position <= 15:
            self.pass_two(position + 432)
        if previous and READOUT_FIRST - FRAME <= position <= READOUT_LAST - FRAME:
            self.readout(position - (READOUT_FIRST - FRAME), period)

    def correlate(self, pass_index, delay):
        state = self.state
        written = self.memories.reference_written[state.page]
        if not written.all():
            missing = [user for user in range(USERS) if not written[user].all()]
            self.guards.append(f"pass reads unwritten chips of page {state.page}, users {missing}")
        chips = self.memories.reference[state.page]
        samples = self.memories.buffer[:, delay:delay + CHIPS]
        chip_real, chip_imag = chips[:, :, 0], chips[:, :, 1]
        real, imag = samples[:, :, 0], samples[:, :, 1]
        y_real = chip_real @ real.T + chip_imag @ imag.T
        y_imag = chip_real @ imag.T - chip_imag @ real.T
        big = np.maximum(np.abs(y_real), np.abs(y_imag))
        small = np.minimum(np.abs(y_real), np.abs(y_imag))
        combined = (big + (small >> 1)).sum(axis=1)
        stored_real = (y_real >> 6).tolist()
        stored_imag = (y_imag >> 6).tolist()
        stored = [list(zip(stored_real[user], stored_imag[user])) for user in range(USERS)]
        if "correlation" in self.hooks:
            self.hooks["correlation"](self, pass_index, delay, y_real, y_imag, combined)
        return combined.tolist(), stored

    def pass_one(self, delay):
        state = self.state
        combined, stored = self.correlate(0, delay)
        for user in range(USERS):
            current = stored[user]
            if state.users[user].enable:
                self.track(0, user, delay, combined[user], current)
                rebuild = state.rebuild[user]
                if rebuild is not None:
                    self.solve_later_symbol(user, delay, rebuild, current)
            state.previous[user] = current
        if delay == LAST_DELAY:
            self.end_pass(0)

    def pass_two(self, delay):
        state = self.state
        combined, stored = self.correlate(1, delay)
        for user in range(USERS):
            if state.users[user].enable and not state.near[user]:
                self.track(1, user, delay, combined[user], stored[user])
        if delay == LAST_DELAY:
            self.end_pass(1)

    # Track peaks
    def track(self, pass_index, user, delay, value, current):
        state = self.state
        settings = state.users[user]
        tracker = state.trackers[pass_index][user]

        # Despread with the state from before this delay
        if tracker.has_best and not tracker.cand and (pass_index == 0) == state.near[user]:
            offset = delay - tracker.best_t
            if offset > 0 and offset % 32 == 0 and offset // 32 < settings.symbols:
                history = state.history[user]
                total = sum(y[0] * h[0] + y[1] * h[1] for y, h in zip(current, history))
                if "despread" in self.hooks:
                    self.hooks["despread"](self, pass_index, user, delay, current, history)
                if total < 0:
                    state.bits[user] |= 1 << (offset // 32)
                state.history[user] = current

        eligible = delay <= settings.limit and (not tracker.open or delay <= tracker.d0 + 31)
        candidate = (eligible and value >= settings.detect and value > tracker.m_prev
                     and (not tracker.has_best or value > tracker.best_m))

        if tracker.cand and not candidate:
            self.confirm(pass_index, user, value, current)

        if candidate:
            if not tracker.open:
                tracker.open = True
                tracker.d0 = delay
            tracker.cand = True
            tracker.cand_t = delay
            tracker.cand_m = value
            tracker.cand_mm1 = tracker.m_prev
            entries = self.memories.peak[user][pass_index]
            if pass_index == 0:
                previous = state.previous[user]
                for element in range(ELEMENTS):
                    entries[element] = (pack_value(previous[element]) << 32) | pack_value(current[element])
                if settings.near_enable and value >= settings.cancel:
                    state.near[user] = True
            else:
                for element in range(ELEMENTS):
                    entries[element] = (entries[element] & ~0xFFFFFFFF) | pack_value(current[element])
            if (pass_index == 0) == state.near[user]:
                state.history[user] = current

        tracker.m_prev = value

    def confirm(self, pass_index, user, following, current):
        state = self.state
        settings = state.users[user]
        tracker = state.trackers[pass_index][user]
        tracker.has_best = True
        tracker.best_t = tracker.cand_t
        tracker.best_m = tracker.cand_m
        tracker.best_mm1 = tracker.cand_mm1
        tracker.best_mp1 = following
        tracker.cand = False
        limit_reached = tracker.best_t == settings.limit
        tracker.pair = -1 if (tracker.best_mm1 > tracker.best_mp1 or limit_reached) else 1
        if pass_index == 0 and tracker.pair == 1:
            entries = self.memories.peak[user][0]
            for element in range(ELEMENTS):
                entries[element] = (pack_value(current[element]) << 32) | (entries[element] & 0xFFFFFFFF)
        if pass_index == 0 and state.near[user]:
            state.rebuild[user] = Rebuild(tau0=tracker.best_t + min(tracker.pair, 0), pair=tracker.pair)
            if user not in state.symbol0:
                state.symbol0.append(user)

    def end_pass(self, pass_index):
        state = self.state
        for user in range(USERS):
            if not state.users[user].enable or (pass_index == 1 and state.near[user]):
                continue
            tracker = state.trackers[pass_index][user]
            if tracker.cand:
                if tracker.cand_t != state.users[user].limit:
                    raise AssertionError("pending candidate at the pass end below the limit")
                self.confirm(pass_index, user, 0, None)

    # Solve and rebuild
    def solve_first_symbol(self):
        state = self.state
        for user in state.symbol0:
            settings = state.users[user]
            rebuild = state.rebuild[user]
            entries = self.memories.peak[user]
            for element in range(ELEMENTS):
                entry = entries[0][element]
                low, high = unpack_value(entry & 0xFFFFFFFF), unpack_value(entry >> 32)
                y0, y1 = (high, low) if rebuild.pair < 0 else (low, high)
                a0, a1 = solve(settings.g, settings.h_real, settings.h_imag, y0, y1)
                entries[1][element] = (entries[1][element] & ~0xFFFFFFFF) | pack_amplitudes(a0, a1)
        state.symbol0 = []

    def solve_later_symbol(self, user, delay, rebuild, current):
        state = self.state
        settings = state.users[user]
        offset = delay - 1 - rebuild.tau0
        if offset <= 0 or offset % 32:
            return
        symbol = offset // 32
        if symbol >= settings.symbols:
            return
        previous = state.previous[user]
        entries = self.memories.peak[user][1]
        for element in range(ELEMENTS):
            a0, a1 = solve(settings.g, settings.h_real, settings.h_imag, previous[element], current[element])
            word = pack_amplitudes(a0, a1)
            if symbol % 2:
                entries[element] = (word << 32) | (entries[element] & 0xFFFFFFFF)
            else:
                entries[element] = (entries[element] & ~0xFFFFFFFF) | word

    def rebuild(self, sample):
        state = self.state
        active = [user for user in range(USERS) if state.rebuild[user] is not None]
        if not active:
            return
        total = [[0, 0] for _ in range(ELEMENTS)]
        for user in active:
            settings = state.users[user]
            offset = sample - state.rebuild[user].tau0
            symbol, chip = offset // 32, offset % 32
            symbol_before = (offset - 1) // 32
            use_now = 0 <= symbol < settings.symbols
            use_before = 0 <= symbol_before < settings.symbols
            if not (use_now or use_before):
                continue
            if not self.memories.reference_written[state.page, user].all():
                self.guards.append(f"rebuild reads unwritten chips of page {state.page}, user {user}")
            chips = self.memories.reference[state.page, user]
            chip_now = (int(chips[chip, 0]), int(chips[chip, 1]))
            chip_before = (int(chips[(chip - 1) % 32, 0]), int(chips[(chip - 1) % 32, 1]))
            for element in range(ELEMENTS):
                entry = self.memories.peak[user][1][element]
                sets = (unpack_amplitudes(entry & 0xFFFFFFFF), unpack_amplitudes(entry >> 32))
                if use_now:
                    amplitude = sets[symbol % 2][0]
                    total[element][0] += amplitude[0] * chip_now[0] - amplitude[1] * chip_now[1]
                    total[element][1] += amplitude[0] * chip_now[1] + amplitude[1] * chip_now[0]
                if use_before:
                    amplitude = sets[symbol_before % 2][1]
                    total[element][0] += amplitude[0] * chip_before[0] - amplitude[1] * chip_before[1]
                    total[element][1] += amplitude[0] * chip_before[1] + amplitude[1] * chip_before[0]
        self.pending_rebuild = (sample, total)

    # Read out and report
    def readout(self, user, period):
        state = self.state
        base = period * PERIOD
        near = state.near[user]
        pass_index = 0 if near else 1
        tracker = state.trackers[pass_index][user]
        if user == 0:
            header = ((state.frame & 0xFFFF) << 16) | (USERS << 8) | USER_WORDS
            self.report_words.append((base + HEADER_CYCLE, False, header))
            self.frames.append(FrameReport(self.epoch_index, state.frame,
                                           self.epoch.edge_of_cycle(base + HEADER_CYCLE),
                                           self.first_period, state))
        if tracker.has_best:
            fraction = fraction_of_peak(tracker.best_mm1, tracker.best_m, tracker.best_mp1)
            range_value = tracker.best_t * 256 + fraction
            entries = self.memories.peak[user][pass_index]
            values = [unpack_value(entry & 0xFFFFFFFF) for entry in entries]
            phases = tuple(element_phase(values[k], values[0]) for k in range(1, ELEMENTS))
            bits = state.bits[user] >> 1
            word0 = ((1 << 31) | ((0 if near else 1) << 30) | (int(near) << 29) | (bits << 22)
                     | (user << 18) | (range_value & 0x3FFFF))
            words = (word0, tracker.best_m & 0xFFFFFF,
                     (phases[1] << 16) | phases[0], (phases[3] << 16) | phases[2],
                     (phases[5] << 16) | phases[4], phases[6])
            report = UserReport(user, True, near, pass_index + 1, tracker.best_t, range_value,
                                tracker.best_m, bits, phases, words)
        else:
            words = (user << 18, 0, 0, 0, 0, 0)
            report = UserReport(user, False, False, 0, 0, 0, 0, 0, (), words)
        for index, word in enumerate(words):
            self.report_words.append((base + USER_CYCLE + index, False, word))
        self.frames[-1].users.append(report)
        if user == USERS - 1:
            for cut_cycle, names in STATUS_CUTS:
                self.cut_events.append((base + cut_cycle, names))
            self.report_words.append((base + STATUS_CYCLE, False, None))
            self.report_words.append((base + STATUS_CYCLE + 1, True, None))


class Model:
    """The block: memories plus one core run for each core reset release."""

    def __init__(self, hooks=None):
        self.memories = Memories()
        self.hooks = hooks or {}
        self.frames = []
        self.guards = []
        self.cores = []

    def run(self, events):
        epochs, end_edge = split_epochs(events)
        words = []
        for index, epoch in enumerate(epochs):
            core = Core(self.memories, epoch, index, self.hooks)
            words.extend(core.run())
            self.frames.extend(core.frames)
            self.guards.extend(core.guards)
            self.cores.append(core)
        return [(REPORT_LAST if last else REPORT_WORD, edge, data)
                for edge, last, data in words if edge <= end_edge]
