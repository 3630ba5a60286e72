# Test case generator

import argparse
from collections import Counter
import pathlib
import sys
import time

import numpy as np

from .arith import fraction_of_peak
from .core import CANCEL
from .core import (CONTROL, DETECT, FRAME, FRAME_WORDS, LAST_DELAY, PERIOD, READOUT_LAST, STATUS_CYCLE,
                   USER_CYCLE, USERS, Model, lane_of, partition_of, register_address)
from .scenario import (SLOTS, Stream, header_word, payload_word, reference_packet,
                       register_packet, sample_word, user_packets)
from .signals import (Arrival, combined_magnitude, frame_samples, make_codes, peak_magnitude,
                      random_bits, burst)
from .vectors import (CORE_RESET, END, STREAM_RESET, STREAM_WORD, bypassed, first_core_edge,
                      first_stream_edge, read_entries, test_mode_levels, write_entries)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
COMMAND = "make cases"
CODE_SEED = 7

# Sets after a frame up to the last report word of that frame
TAIL_SETS = READOUT_LAST - FRAME + 1


class Frame:
    """Arrivals of one frame and the report the case expects for them."""

    def __init__(self, epoch, number, arrivals, page=0):
        self.epoch = epoch
        self.number = number
        self.arrivals = arrivals
        self.page = page
        self.expect = {}
        self.users_reported = USERS


class Magnitudes:
    """M of every user at every delay of both passes, kept by epoch and frame."""

    def __init__(self):
        self.values = {}

    def __call__(self, core, pass_index, delay, y_real, y_imag, combined):
        self.values[(core.epoch_index, core.state.frame, pass_index, delay)] = combined.copy()

    def ratio(self, frame, user, delay):
        first = self.values[(frame.epoch, frame.number, 0, delay)][user]
        second = self.values[(frame.epoch, frame.number, 1, delay)][user]
        return second / max(first, 1)


class Despreads:
    """Products of every despread symbol, kept by epoch, frame, pass and delay."""

    def __init__(self):
        self.values = {}
        self.scales = {}

    def __call__(self, core, pass_index, user, delay, current, history):
        products = [(y[0] * h[0], y[1] * h[1]) for y, h in zip(current, history)]
        key = (core.epoch_index, core.state.frame, pass_index, delay)
        self.values.setdefault(key, {})[user] = products
        scale = sum(np.hypot(*y) * np.hypot(*h) for y, h in zip(current, history))
        self.scales.setdefault(key, {})[user] = scale

    def margins(self, frame, user):
        """Despread sum over its largest possible value, for each symbol of a user."""
        return [sum(map(sum, products[user])) / self.scales[key][user]
                for key, products in sorted(self.values.items())
                if key[:2] == (frame.epoch, frame.number) and user in products]


def merged_bit(products, lane):
    """Bit of one lane when its accumulator also takes the products of the other lanes.

    The lanes are stepped in order, I then Q of each element, and the lane decides right
    after its own last product.
    """
    totals = {}
    for element in range(8):
        for other in sorted(products):
            for part in range(2):
                held = totals.get(lane if other == lane else other, 0)
                total = (0 if element == 0 and part == 0 else held) + products[other][element][part]
                totals[other] = total
                totals[lane] = total
            if other == lane and element == 7:
                return int(totals[lane] < 0)
    raise ValueError(f"lane {lane} has no products")


class Case:
    def __init__(self, name, seed, text):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.stream = Stream()
        self.text = text
        self.frames = []
        self.checks = []
        self.facts = []
        self.range_tolerance = 0
        self.magnitudes = Magnitudes()
        self.despreads = Despreads()

    # Check reports
    def expect(self, frame, user, found=True, delay=None, near=False, bits=None, position=None):
        frame.expect[user] = dict(found=found, delay=delay, near=near, bits=bits, position=position)

    def expect_arrivals(self, frame):
        for arrival in frame.arrivals:
            if arrival.user in frame.expect:
                continue
            whole = int(np.floor(arrival.delay))
            delays = (whole,) if arrival.delay == whole else (whole, whole + 1)
            self.expect(frame, arrival.user, True, delays, arrival.near, arrival.bits,
                        arrival.delay if self.range_tolerance else None)

    def pass_peak(self, frame, pass_index, user, delays):
        return int(max(self.magnitudes.values[(frame.epoch, frame.number, pass_index, delay)][user]
                       for delay in delays))

    def report(self, model, frame):
        reports = [report for report in model.frames
                   if report.epoch == frame.epoch and report.frame == frame.number]
        return reports[0] if len(reports) == 1 else None

    def verify(self, model):
        problems = []
        for frame in self.frames:
            report = self.report(model, frame)
            if report is None or not (report.complete or frame.users_reported < USERS):
                problems.append(f"epoch {frame.epoch} frame {frame.number}: no complete report")
                continue
            if report.complete == (frame.users_reported < USERS):
                problems.append(f"epoch {frame.epoch} frame {frame.number}: report complete {report.complete}")
            print(f"  epoch {frame.epoch} frame {frame.number} page {frame.page}: status {report.status}")
            print("    user found near pass best_t    range      M/256  bits     expected")
            for user_report in report.users[:frame.users_reported]:
                user = user_report.user
                wanted = frame.expect.get(user, dict(found=False))
                arrival = next((a for a in frame.arrivals if a.user == user), None)
                line = (f"    {user:4d} {int(user_report.found):5d} {int(user_report.near):4d} "
                        f"{user_report.reported_pass:4d} {user_report.best_t:6d} "
                        f"{user_report.range_value / 256:8.3f} {user_report.magnitude // 256:10d}  "
                        f"{format(user_report.bits, '07b')[::-1][:max(0, (arrival.symbols if arrival else 1) - 1)]:7s}")
                if arrival is not None:
                    line += (f"  t={arrival.delay - arrival.start:g} S={arrival.symbols} "
                             f"bits={''.join(map(str, arrival.bits))} {'near' if arrival.near else ''}")
                print(line)
                problems += self.compare(frame, user_report, wanted, self.range_tolerance)
        for check in self.checks:
            problems += check(model)
        return problems

    @staticmethod
    def compare(frame, report, wanted, tolerance):
        where = f"epoch {frame.epoch} frame {frame.number} user {report.user}"
        if report.found != wanted["found"]:
            return [f"{where}: found {report.found}, expected {wanted['found']}"]
        if not wanted["found"]:
            return []
        problems = []
        if wanted["delay"] is not None and report.best_t not in wanted["delay"]:
            problems.append(f"{where}: arrival {report.best_t}, expected {wanted['delay']}")
        if wanted.get("position") is not None:
            error = report.range_value / 256 - wanted["position"]
            if abs(error) > tolerance:
                problems.append(f"{where}: range {report.range_value / 256:.3f}, expected "
                                f"{wanted['position']} within {tolerance}")
        if report.near != wanted["near"]:
            problems.append(f"{where}: near {report.near}, expected {wanted['near']}")
        if wanted["bits"] is not None:
            expected_bits = sum(bit << index for index, bit in enumerate(wanted["bits"]))
            if report.bits != expected_bits:
                problems.append(f"{where}: telemetry {report.bits:07b}, expected {expected_bits:07b}")
        return problems

    # Add checks on the model state
    def check_counts(self, frame, wanted):
        def counts(model):
            report = self.report(model, frame)
            status = report.status if report else None
            print(f"  status counts of epoch {frame.epoch} frame {frame.number}: {status}")
            return [] if status == wanted else [f"status counts {status}, expected {wanted}"]
        self.checks.append(counts)

    def check_pair(self, frame, user, wanted):
        def pair(model):
            got = self.report(model, frame).state.trackers[0][user].pair
            print(f"  epoch {frame.epoch} frame {frame.number} user {user}: pass-1 pair offset {got:+d}")
            return [] if got == wanted else [f"frame {frame.number} user {user}: pair {got:+d}, expected {wanted:+d}"]
        self.checks.append(pair)

    def check_cancelled(self, frame, user, symbols, limit=0.1):
        """Pass 2 must see at most a tenth of the pass-1 M of a near user at each symbol."""
        def cancelled(model):
            arrival = self.report(model, frame).users[user].best_t
            ratios = [self.magnitudes.ratio(frame, user, arrival + 32 * symbol) for symbol in range(symbols)]
            print(f"  epoch {frame.epoch} frame {frame.number} user {user}: pass-2 M over pass-1 M "
                  + " ".join(f"{ratio:.3f}" for ratio in ratios))
            worst = max(ratios)
            return [] if worst < limit else [f"frame {frame.number} user {user}: {worst:.3f} of M left "
                                             f"after cancellation"]
        self.checks.append(cancelled)

    def check_resolution(self, frame, user, bit=3):
        """The range of a user must change when one bit of its M(t - 1) is lost."""
        def resolution(model):
            report = self.report(model, frame)
            tracker = report.state.trackers[0 if report.users[user].near else 1][user]
            kept = fraction_of_peak(tracker.best_mm1, tracker.best_m, tracker.best_mp1)
            lost = fraction_of_peak(tracker.best_mm1 & ~(1 << bit), tracker.best_m, tracker.best_mp1)
            print(f"  epoch {frame.epoch} frame {frame.number} user {user}: M(t - 1) {tracker.best_mm1}, "
                  f"range fraction {kept}, {lost} without bit {bit} of M(t - 1)")
            return [] if kept != lost else [f"user {user}: range does not depend on bit {bit} of M(t - 1)"]
        self.checks.append(resolution)

    def check_merged(self, frame, users):
        """Lanes of a partition that despread one delay must give bits that a shared accumulator gets wrong."""
        def merged(model):
            problems = []
            differences = {user: 0 for user in users}
            shared = {user: 0 for user in users}
            for (epoch, number, pass_index, _), products in sorted(self.despreads.values.items()):
                if (epoch, number) != (frame.epoch, frame.number):
                    continue
                for partition in {partition_of(user) for user in users}:
                    lanes = {lane_of(user): values for user, values in products.items()
                             if user in users and partition_of(user) == partition}
                    if len(lanes) < 2:
                        continue
                    for user in users:
                        if partition_of(user) != partition or lane_of(user) not in lanes:
                            continue
                        total = sum(sum(pair) for pair in lanes[lane_of(user)])
                        shared[user] += 1
                        differences[user] += int(total < 0) != merged_bit(lanes, lane_of(user))
            for user in users:
                print(f"  epoch {frame.epoch} frame {frame.number} user {user}: {shared[user]} symbols "
                      f"despread beside another lane, {differences[user]} bits changed by a shared "
                      f"accumulator")
                if not differences[user]:
                    problems.append(f"user {user}: a shared accumulator gives the same bits")
            return problems
        self.checks.append(merged)

    def check_bypass(self, kind, frame, counts=False):
        """Resets asserted with test_mode set must change the report if the bypass loses them."""
        name = "core" if kind == CORE_RESET else "stream"

        def bypass(model):
            events = self.stream.all_events()
            changes = test_mode_levels(events)
            kept = [event for event in events if event[0] != kind or not bypassed(changes, event[1])]
            if len(kept) == len(events):
                return [f"no {name} reset with test_mode set"]
            other = Model()
            other.run(kept)
            ours = self.report(model, frame)
            theirs = other.frames[-1] if other.frames else None
            if theirs is None:
                return [f"no report when the {name} resets with test_mode set are lost"]
            if counts:
                print(f"  status counts {ours.status}, {theirs.status} if the {name} resets with "
                      f"test_mode set were lost")
                changed = ours.status != theirs.status
            else:
                users = [report.user for report, lost in zip(ours.users, theirs.users)
                         if report.words != lost.words]
                print(f"  users whose report changes if the {name} resets with test_mode set were "
                      f"lost: {users}")
                changed = bool(users)
            return [] if changed else [f"losing the {name} resets with test_mode set changes no report word"]
        self.checks.append(bypass)

    def check_code(self, page, user, chips, label):
        def code(model):
            written = model.memories.reference[page, user].tolist()
            same = written == [list(chip) for chip in chips]
            print(f"  page {page} user {user} holds {label}: {same}")
            return [] if same else [f"page {page} user {user} does not hold {label}"]
        self.checks.append(code)

    # Write case files
    def write(self, expected):
        events = self.stream.all_events()
        folder = CASE_DIR / self.name
        folder.mkdir(parents=True, exist_ok=True)
        write_entries(folder / "events.hex", events)
        write_entries(folder / "expect.hex", expected)
        end_edge = events[-1][1]
        lines = [self.name, "=" * len(self.name), ""]
        lines += wrap_text(f"Generated by ``{COMMAND}`` (``python3 -m model.gen_cases {self.name}``) "
                           "from the reference model. Do not edit the files of this folder by hand.")
        lines.append("")
        for paragraph in self.text + self.facts:
            lines += wrap_text(paragraph) + [""]
        lines += self.arrival_table()
        lines += wrap_text(f"The run is {end_edge} core edges long ({end_edge / PERIOD:.1f} sample "
                           f"periods), with {sum(1 for e in events if e[0] == 1)} stream words and "
                           f"{len(expected)} expected report words.") + [""]
        (folder / "README.rst").write_text("\n".join(lines))
        return end_edge

    def arrival_table(self):
        rows = []
        for frame in self.frames:
            for arrival in sorted(frame.arrivals, key=lambda item: item.user):
                wanted = frame.expect.get(arrival.user, dict(found=False))
                result = "not found"
                if wanted["found"]:
                    result = "pass 1, near" if wanted["near"] else "pass 2"
                rows.append((str(frame.epoch), str(frame.number), str(arrival.user),
                             f"{arrival.delay - arrival.start:g}", str(arrival.symbols),
                             f"{arrival.amplitude:g}", "".join(map(str, arrival.bits)) or "-", result))
        if not rows:
            return []
        if len(rows) > 24:
            lines = []
            for frame in self.frames:
                near = sum(1 for arrival in frame.arrivals if arrival.near)
                lines += wrap_text(f"Frame {frame.number} (epoch {frame.epoch}) holds {len(frame.arrivals)} "
                                   f"replies, {near} of them near, all expected at their own delays.") + [""]
            return lines
        header = ("epoch", "frame", "user", "delay", "symbols", "amplitude", "bits", "expected")
        lines = [".. list-table:: Replies in the samples", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return lines + [""]


def check_edges(stream, model):
    """The word before each first edge must be lost and the word at it taken."""
    taken = {core.epoch.edge_of_cycle(cycle) - 1 for core in model.cores for cycle, _ in core.epoch.words}
    problems = []
    for before, first in stream.edge_pairs:
        if before in taken or first not in taken:
            problems.append(f"edges {before} and {first}: taken {before in taken} and {first in taken}")
        else:
            print(f"  stream edge {before} lost, {first} taken")
    return problems


def wrap_text(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


# Build shared stimulus
CODES = {}


def codes_of(page):
    if page not in CODES:
        CODES[page] = make_codes(np.random.default_rng(CODE_SEED + page))
    return CODES[page]


def load_page(stream, page, codes, first_period, slot=20, users=range(USERS)):
    """One reference packet a period, all inside the drain window."""
    for index, user in enumerate(users):
        stream.send(first_period + index, slot, reference_packet(page, user, codes[user]), last_slot=160)


def threshold(value, fraction):
    return max(1, min(0xFFFF, int(fraction * value / 256)))


def first_delay(arrival):
    return int(np.floor(arrival.delay - arrival.start))


def user_settings(frame, codes, samples_float=None, detect_fraction=0.65, near_detect_fraction=0.6,
                  cancel_fraction=0.5, absent_margin=1.5, enabled=range(USERS), symbols=None,
                  window=False, detect=None, cancel=None, near_enabled=()):
    """Register words of every user of a frame, thresholds from the expected peaks.

    A threshold also clears, by a quarter, the largest M that the other replies leave in
    the user's code: all of them for a near user in pass 1, the far ones for pass 2. With
    window set, only the delays up to the end of the user's own search window count,
    because a crossing after the window has closed starts nothing.
    """
    detect = detect or {}
    cancel = cancel or {}
    words = []
    present = {arrival.user: arrival for arrival in frame.arrivals}
    everything = float_signal(frame.arrivals, codes)
    far_only = float_signal([arrival for arrival in frame.arrivals if not arrival.near], codes)
    for user in range(USERS):
        arrival = present.get(user)
        enable = user in enabled
        if arrival is not None:
            peak = peak_magnitude(arrival, codes[user])
            own = burst(arrival, codes[user])
            others = (everything if arrival.near else far_only) - own
            level = combined_magnitude(others, codes[user])
            if window:
                level = level[:first_delay(arrival) + 32]
            floor = level.max()
            if user in detect:
                value = detect[user]
                if value < 1.25 * floor:
                    raise ValueError(f"user {user}: other replies reach {floor / value:.2f} of its threshold")
            else:
                fraction = near_detect_fraction if arrival.near else detect_fraction
                value = max(fraction * peak, 1.25 * floor)
                if value > 0.9 * peak:
                    raise ValueError(f"user {user}: other replies reach {floor / peak:.2f} of its peak")
            if user in cancel:
                cancel_value = threshold(cancel[user], 1.0)
            else:
                cancel_value = threshold(peak, cancel_fraction) if arrival.near else 0xFFFF
            words += user_packets(user, codes[user], threshold(value, 1.0), cancel_value, arrival.symbols,
                                  enable, arrival.near or user in near_enabled)
        else:
            source = samples_float if samples_float is not None else everything
            floor = combined_magnitude(source, codes[user]).max()
            value = threshold(max(floor * absent_margin, 60 * 256), 1.0)
            words += user_packets(user, codes[user], value, 0xFFFF, symbols or 1, enable, False)
    return words


def float_signal(arrivals, codes):
    signal = np.zeros((8, 512), complex)
    for arrival in arrivals:
        signal += burst(arrival, codes[arrival.user])
    return signal


def report_end_edge(stream, last_frame_period):
    """Edge of the last status word of the frame that starts at this period."""
    return stream.cycle_end_edge((last_frame_period + READOUT_LAST) * PERIOD + STATUS_CYCLE + 1)


def noise_sets(stream, rng, first_period, count, mark_first=False):
    samples = frame_samples([], None, rng)
    real, imag = samples
    for position in range(count):
        stream.sample_set(first_period + position, (real[:, position % 512], imag[:, position % 512]),
                          mark=mark_first and position == 0)


def busy_frame(rng, near_count=4, far_count=USERS - 4, users=None):
    """Near replies one after another, far replies spread over the searched delays."""
    users = list(rng.permutation(USERS)) if users is None else list(users)
    arrivals = []
    position = int(rng.integers(4, 16))
    for user in users[:near_count]:
        symbols = int(rng.integers(2, 4))
        arrivals.append(Arrival(user, position, float(rng.uniform(44, 52)), symbols,
                                random_bits(rng, symbols), float(rng.uniform(-1.2, 1.2)),
                                float(rng.uniform(0, 2 * np.pi)), near=True))
        position += 32 * symbols + int(rng.integers(6, 14))
    occupied = []
    for user in users[near_count:near_count + far_count]:
        for _ in range(500):
            symbols = int(rng.integers(1, 4))
            limit = 447 - 32 * (symbols - 1)
            delay = int(rng.integers(0, limit + 1))
            span = (delay - 31, delay + 32 * symbols)
            overlaps = sum(1 for low, high in occupied if low < span[1] and span[0] < high)
            if overlaps <= 1:
                break
        occupied.append(span)
        arrivals.append(Arrival(user, delay, float(rng.uniform(5.0, 6.0)), symbols,
                                random_bits(rng, symbols), float(rng.uniform(-1.2, 1.2)),
                                float(rng.uniform(0, 2 * np.pi))))
    return arrivals


def standard_start(case, page=0, first_period=0):
    """Codes of a page, one packet a period from the given period of the current epoch."""
    load_page(case.stream, page, codes_of(page), first_period)


def noise_values(rng):
    real, imag = frame_samples([], None, rng)
    return real[:, 0], imag[:, 0]


def put_words(stream, period, slots, words):
    for slot, word in zip(slots, words):
        stream.put(period, slot, word)


def case_workload():
    case = Case("workload", 101, [
        "Two frames of sustained traffic with a sample set in every period, each frame "
        "with all 12 users: four near users of two or three symbols, cancelled after "
        "pass 1, and eight far users about 20 dB weaker, of one to three symbols, some of "
        "them inside a near reply. At most two far replies overlap. Every reply carries "
        "DPSK telemetry. The samples of each set are sent at stream cycles 10 to 17 of "
        "the period.",
        "The testbench takes its figure of core cycles for each sample set from this case."])
    stream = case.stream
    codes = codes_of(0)
    standard_start(case)
    frames = 2
    for number in range(frames):
        arrivals = busy_frame(case.rng)
        frame = Frame(0, number, arrivals)
        case.frames.append(frame)
        case.expect_arrivals(frame)
        samples = frame_samples(arrivals, codes, case.rng)
        stream.frame(number * FRAME, samples)
        words = user_settings(frame, codes)
        if number == 0:
            words += register_packet(0, 0)
            stream.send(0, 40, words)
        else:
            stream.send(number * FRAME - 200, 40, words)
    noise_sets(stream, case.rng, frames * FRAME, TAIL_SETS, mark_first=True)
    stream.end_after(report_end_edge(stream, (frames - 1) * FRAME))
    return case


def case_frames():
    case = Case("frames", 202, [
        "Two frames back to back. Frame 0 uses code page 0 and frame 1 code page 1, "
        "written while frame 0 runs, with its own solve coefficients and thresholds. In "
        "both frames a far user arrives at delay 440 and a near user at delay 447, the "
        "last delay searched, so that pass 2 and the cancellation of frame 0 run on into "
        "frame 1. A threshold write whose payload the core takes in cycle 598 of period "
        "31 of frame 1 comes too late for that frame and must not be used.",
        "User 7 sends 8 symbols at delay 223, its search limit, and is found. User 10 also "
        "sends 8 symbols, at delay 300, beyond its limit, so frame 0 does not find it. Its "
        "last two symbols run on into the samples of frame 1 (delays -20 and 12), and "
        "page 1 holds the same code for user 10, so frame 1 reports user 10 at delay 12, "
        "the start of its last symbol. The block cannot tell this tail from a new reply, "
        "which is why a reply must start its last symbol by delay 447.",
        "User 2 is near-enabled and replies at delay 9.75 in both frames. In frame 0 it is "
        "weak (amplitude 10) and stays below its cancellation threshold, so it is reported "
        "from pass 2 with the telemetry that pass 2 decodes. In frame 1 it is strong "
        "(amplitude 48), is marked near in pass 1 and is reported from pass 1. The "
        "amplitudes of frame 1 overwrite its pass-2 entries in period 43 of frame 1, after "
        "the readout of frame 0 in period 18.",
        "Near user 0 and far user 6 move 3 samples later from frame 0 to frame 1 and send "
        "other telemetry bits. Near users 0 and 2 arrive 0.4 and 0.25 sample before an "
        "integer delay t, so the tap pair (t - 1, t) must be chosen. Far users 11 and 8 "
        "lie inside their replies in frame 1 and are found in pass 2.",
        "Period 0 of frame 2 carries no sample words, so that frame starts without a mark "
        "and its set is dropped."])
    case.range_tolerance = 0.35
    stream = case.stream
    rng = case.rng
    pages = (0, 1)
    standard_start(case, 0)
    page0 = codes_of(0)
    page1 = list(codes_of(1))
    page1[10] = page0[10]
    codes_by_page = (page0, page1)

    beyond = Arrival(10, 300, 5.5, 8, [0, 1, 1, 0, 1, 0, 1], 0.3, 4.7)
    tail = Arrival(10, 300, 5.5, 8, [0, 1, 1, 0, 1, 0, 1], 0.3, 4.7, start=FRAME)
    layouts = [
        [Arrival(3, 447, 48.0, 1, [], 0.35, 0.4, near=True),
         Arrival(9, 440, 5.0, 1, [], -0.6, 1.9),
         Arrival(2, 9.75, 10.0, 3, [1, 0], 0.5, 2.8),
         Arrival(0, 147.6, 48.0, 3, [1, 1], 0.1, 1.2, near=True),
         Arrival(6, 210, 5.2, 4, [1, 0, 1], 1.0, 4.0),
         Arrival(1, 110, 5.5, 2, [0], 0.2, 0.1),
         Arrival(11, 330, 6.0, 1, [], -0.3, 5.5),
         Arrival(7, 223, 5.5, 8, [1, 1, 0, 1, 0, 0, 1], -0.8, 3.3),
         beyond],
        [Arrival(5, 447, 50.0, 1, [], -0.75, 3.1, near=True),
         Arrival(4, 440, 5.2, 1, [], 0.5, 0.7),
         Arrival(2, 9.75, 48.0, 3, [0, 1], 0.5, 2.2, near=True),
         Arrival(0, 150.6, 48.0, 3, [0, 1], 0.1, 0.6, near=True),
         Arrival(6, 213, 5.2, 4, [0, 1, 1], 1.0, 1.5),
         Arrival(11, 20, 5.6, 2, [1], 0.8, 5.9),
         Arrival(8, 170, 5.0, 3, [0, 1], -0.2, 2.6),
         Arrival(1, 330, 5.4, 1, [], 0.0, 0.3),
         tail]]
    frames = []
    for number, (page, arrivals) in enumerate(zip(pages, layouts)):
        codes = codes_by_page[page]
        frame = Frame(0, number, arrivals, page)
        case.frames.append(frame)
        frames.append(frame)
        if number == 0:
            case.expect(frame, 10, found=False)
        else:
            case.expect(frame, 10, True, (12,))
        case.expect_arrivals(frame)
        samples = frame_samples(arrivals, codes, rng)
        stream.frame(number * FRAME, samples)
        signal = float_signal(arrivals, codes)
        if number == 0:
            strong = Arrival(2, 9.75, 48.0, 3, [1, 0], 0.5, 2.8)
            settings = user_settings(frame, codes, signal, near_enabled=(2,),
                                     cancel={2: 0.5 * peak_magnitude(strong, codes[2])})
            stream.send(0, 40, settings + register_packet(0, page))
            rewrite_far_cancel(case, frame, settings)
        else:
            load_page(stream, page, codes, 100)
            stream.send(200, 40, user_settings(frame, codes, signal) + register_packet(0, page))

    # Write too late for frame 1
    late_period = FRAME + 31
    late_user = 4
    late_cycle = 598
    payload_edge = stream.cycle_edge(late_period * PERIOD + late_cycle)
    stream.put_edge(payload_edge - 3, header_word(0, register_address(late_user, 0)))
    stream.put_edge(payload_edge, payload_word(0xFFFF))
    noise_sets(stream, rng, 2 * FRAME + 1, TAIL_SETS - 1)
    stream.end_after(report_end_edge(stream, FRAME))

    # Check pairs, cancellation and counts
    for frame, user in ((frames[0], 0), (frames[1], 0), (frames[1], 2)):
        case.check_pair(frame, user, -1)
        case.check_cancelled(frame, user, 3)
    case.check_counts(frames[0], (540, 0, 0, 0))
    case.check_counts(frames[1], (511, 0, 1, 0))
    case.facts.append("The status words must show 540 sets received in frame 0, and 511 "
                      "received and 1 dropped in frame 1, each report counting the sets "
                      "after the cut of the report before.")
    return case


def single_frame(case, arrivals, page=0, **settings):
    """Codes, registers and the sample sets of one frame."""
    stream = case.stream
    codes = codes_of(page)
    standard_start(case, page)
    frame = Frame(0, 0, arrivals, page)
    case.frames.append(frame)
    stream.frame(0, frame_samples(arrivals, codes, case.rng))
    words = user_settings(frame, codes, float_signal(arrivals, codes), **settings)
    stream.send(0, 40, words + register_packet(0, page))
    return frame


def finish_single(case):
    """Sets of the periods that the report of frame 0 needs, then the end."""
    noise_sets(case.stream, case.rng, FRAME, TAIL_SETS, mark_first=True)
    case.stream.end_after(report_end_edge(case.stream, 0))


def case_replies():
    case = Case("replies", 303, [
        "One frame with replies of one to eight symbols, each with DPSK telemetry, three "
        "of them near. Near user 7 sends 4 symbols at delay 24 with every telemetry bit "
        "at 1, so each symbol has the opposite sign of the one before. Its detection "
        "threshold is 0.8 of its largest correlation sidelobe before the arrival, so a "
        "sidelobe opens the search window. The arrival must still be found at delay 24, "
        "marked near and cancelled.",
        "Near user 5 sends 2 symbols at delay 152.5, half a sample between two delays, and "
        "near user 6 sends 8 symbols at 217.25. Both are made by linear interpolation of "
        "the chip sequence and are stronger (amplitudes 76 and 56 against 50) so that "
        "their lower peaks still clear the correlation of the others. Nine far users "
        "about 20 dB below them lie inside the near replies and are found in pass 2 after "
        "the near replies are cancelled. Far users 1 and 2, at 230.75 and 400.25, give "
        "pass-2 ranges between samples.",
        "Far user 9 replies at 62.45, where the interpolation quotient lies just below a "
        "step, so its range moves by one LSB if bit 3 of its M(t - 1) is lost."])
    case.range_tolerance = 0.35
    codes = codes_of(0)
    sidelobe_user = Arrival(7, 24.0, 50.0, 4, [1, 1, 1], 0.45, 0.3, near=True)
    arrivals = [
        sidelobe_user,
        Arrival(5, 152.5, 76.0, 2, [0], -0.5, 1.7, near=True),
        Arrival(6, 217.25, 56.0, 8, [1, 0, 1, 1, 1, 0, 1], -0.7, 2.0, near=True),
        Arrival(9, 62.45, 5.0, 2, [1], -0.2, 1.1),
        Arrival(3, 0, 5.3, 7, [1, 0, 0, 1, 1, 0], 0.6, 0.9),
        Arrival(8, 205, 5.0, 3, [1, 1], 0.9, 4.4),
        Arrival(1, 230.75, 5.5, 1, [], 1.1, 1.3),
        Arrival(0, 286, 5.5, 5, [0, 1, 0, 0], -1.0, 5.1),
        Arrival(10, 330, 5.2, 1, [], 0.1, 2.9),
        Arrival(4, 350, 5.4, 2, [1], -0.6, 3.6),
        Arrival(2, 400.25, 5.5, 1, [], -1.2, 5.6),
        Arrival(11, 420, 5.8, 1, [], -0.4, 3.3)]

    # Set the threshold under the sidelobes
    own = combined_magnitude(burst(sidelobe_user, codes[7]), codes[7])
    arrival = first_delay(sidelobe_user)
    sidelobe = own[max(0, arrival - 31):arrival - 1].max()
    detect = 0.8 * sidelobe
    opening = int(np.argmax(own >= detect))
    case.facts.append(f"The largest sidelobe of user 7 before its arrival is {sidelobe / own[arrival]:.2f} "
                      f"of the peak and its detection threshold {detect / own[arrival]:.2f}, so its "
                      f"M first reaches the threshold at delay {opening}, {arrival - opening} samples "
                      f"early, when the reply is alone.")
    frame = single_frame(case, arrivals, window=True, detect={7: detect})
    case.expect_arrivals(frame)
    finish_single(case)

    def window_start(model):
        tracker = case.report(model, frame).state.trackers[0][7]
        print(f"  user 7: pass-1 window opened at delay {tracker.d0}, arrival {tracker.best_t}, "
              f"sidelobe {sidelobe / own[arrival]:.3f} of the peak")
        if tracker.d0 > arrival - 3:
            return [f"user 7: window opened at {tracker.d0}, not on a sidelobe before {arrival}"]
        return []
    case.checks.append(window_start)
    case.check_cancelled(frame, 7, 4)
    case.check_cancelled(frame, 5, 2)
    case.check_cancelled(frame, 6, 8)
    case.check_resolution(frame, 9)
    return case


def case_sets():
    case = Case("sets", 606, [
        "Sample sets with every fault that the interface specification lists. Before the "
        "first mark, period 0 carries a good set without a mark (received), period 1 "
        "nothing (not counted) and period 2 three element words (flagged). The first "
        "mark is in period 3, which becomes period 0 of frame 0.",
        "Within frame 0 (frame periods): 50 lacks element 5, 60 repeats element 2 with a "
        "new value, 70 sends elements 3 and 4 swapped, 80 sends nothing (dropped), 90 "
        "sends element 3 a second time at the end, 200 carries a mark on element 0 and "
        "210 a mark on element 4. Set 100 takes its element 7 in cycle 511 and set 101 "
        "its element 0 in cycle 514 of the period before, both good. From period 400 to "
        "the end of the frame the stream carries no sample words, so those sets are "
        "dropped. Period 0 of frame 1 has a set without a mark, and sets follow again. A "
        "near reply (delay 40, 3 symbols) and a far one (delay 65) cover the faulty sets "
        "50 to 101, so the values written for them reach the reports.",
        "Only users 2, 8 and 9 are found. User 8 is near-enabled, but its cancellation "
        "threshold is half as much again as any M in its code, so it is reported from "
        "pass 2. The page write, with the value 0, is the last register write of every "
        "partition. User 4 replies strongly at delay 300 but is disabled (its near enable "
        "is set, its enable is not), so it is neither tracked nor cancelled. User 5 is disabled too and replies "
        "at delay 230 above its detection threshold. User 10 is enabled and replies at "
        "delay 150, below its detection threshold. Every other user is enabled with a "
        "threshold above the correlation that the replies leave in its code. The report "
        "blocks of these 9 users are zero except the user number.",
        "Four of the silent users (0, 1, 6 and 11), which together take every lane and "
        "every symbol count from 1 to 4, have thresholds only 1 to 4 above the largest "
        "M / 256 that pass 2 finds in their codes up to their search limits. Each threshold is the lowest such value with bit 2 set, so a "
        "threshold that loses a low bit finds the user. The generator takes these peaks "
        "from a first run of the model."])
    stream = case.stream
    rng = case.rng
    codes = codes_of(0)
    start = 3
    disabled = Arrival(4, 300, 50.0, 2, [1], 0.4, 1.0)
    idle = Arrival(5, 230, 5.5, 1, [], -0.7, 4.4)
    weak = Arrival(10, 150, 2.0, 1, [], -0.3, 2.0)
    restrained = Arrival(8, 190, 5.5, 2, [0], 0.9, 4.0)
    arrivals = [Arrival(2, 40, 48.0, 3, [1, 0], 0.5, 0.7, near=True),
                Arrival(9, 65, 5.5, 2, [1], -0.4, 2.1),
                restrained, disabled, idle, weak]
    frame = Frame(0, 0, arrivals)
    case.frames.append(frame)
    for user in (4, 5, 10):
        case.expect(frame, user, found=False)
    case.expect_arrivals(frame)
    standard_start(case)
    signal = float_signal(arrivals, codes)

    # Set the thresholds of the users that stay silent
    disabled_peak = peak_magnitude(disabled, codes[4])
    weak_floor = combined_magnitude(signal - burst(weak, codes[10]), codes[10]).max()
    weak_detect = max(2.0 * peak_magnitude(weak, codes[10]), 1.5 * weak_floor)
    words = user_settings(frame, codes, signal, window=True, enabled=set(range(USERS)) - {4, 5},
                          detect={4: 0.6 * disabled_peak, 5: 0.65 * peak_magnitude(idle, codes[5]),
                                  10: weak_detect},
                          cancel={4: 0.5 * disabled_peak,
                                  8: 1.5 * combined_magnitude(signal, codes[8]).max()},
                          near_enabled=(4, 8))
    pairs = register_pairs(words)
    silent = set(range(USERS)) - {arrival.user for arrival in arrivals}
    for user in silent:
        floor = combined_magnitude(signal, codes[user]).max()
        settings = register_pairs(user_packets(user, codes[user], threshold(floor, 1.5), threshold(floor, 2.0),
                                               1 + user % 4, True, user % 3 == 0))
        pairs = [pair for pair in pairs if pair[0] not in dict(settings)] + settings
    stream.send(0, 40, register_words(pairs + [(0, 0)]))

    # Send sets before the first mark
    stream.sample_set(0, noise_values(rng))
    real, imag = noise_values(rng)
    for element in range(3):
        stream.put(2, 10 + element, sample_word(element, real[element], imag[element]))

    # Send frame 0 with faulty sets
    samples = frame_samples(arrivals, codes, rng)
    real, imag = samples
    faulty = {50, 60, 70, 80, 90, 100, 101, 200, 210}
    stream.frame(start, samples, count=400, skip=faulty)

    def word(position, element, mark=False, offset=0):
        return sample_word(element, int(real[element, position]) + offset, int(imag[element, position]), mark)

    put_words(stream, start + 50, range(10, 17), [word(50, e) for e in (0, 1, 2, 3, 4, 6, 7)])
    put_words(stream, start + 60, range(10, 19),
              [word(60, e) for e in (0, 1, 2)] + [word(60, 2, offset=300)] + [word(60, e) for e in range(3, 8)])
    put_words(stream, start + 70, range(10, 18), [word(70, e) for e in (0, 1, 2, 4, 3, 5, 6, 7)])
    put_words(stream, start + 90, range(10, 19), [word(90, e) for e in range(8)] + [word(90, 3)])
    put_words(stream, start + 100, range(10, 17), [word(100, e) for e in range(7)])
    stream.put(start + 100, 170, word(100, 7))
    stream.put(start + 100, 171, word(101, 0))
    put_words(stream, start + 101, range(11, 18), [word(101, e) for e in range(1, 8)])
    put_words(stream, start + 200, range(10, 18), [word(200, e, mark=e == 0) for e in range(8)])
    put_words(stream, start + 210, range(10, 18), [word(210, e, mark=e == 4) for e in range(8)])

    # Start frame 1 without a mark
    noise_sets(stream, rng, start + FRAME, TAIL_SETS, mark_first=False)
    stream.end_after(report_end_edge(stream, start))

    # Set thresholds just above the peaks of a first run
    tight = (0, 1, 6, 11)
    first = Magnitudes()
    Model(hooks={"correlation": first}).run(stream.all_events())
    thresholds = {}
    for user in tight:
        limit = LAST_DELAY - 32 * (user % 4)
        peak = int(max(first.values[(0, 0, 1, delay)][user] for delay in range(limit + 1))) >> 8
        value = next((value for value in range(peak + 1, peak + 5) if value & 4), None)
        if value is None:
            raise ValueError(f"user {user}: no threshold with bit 2 set within 4 of its peak {peak}")
        thresholds[user] = value
        rewrite_register(stream, register_address(user, 0), value)

    def just_above(model):
        problems = []
        for user, value in thresholds.items():
            settings = case.report(model, frame).state.users[user]
            peak = case.pass_peak(frame, 1, user, range(settings.limit + 1)) >> 8
            print(f"  user {user}: largest pass-2 M/256 up to delay {settings.limit} is {peak}, "
                  f"threshold {settings.detect >> 8}")
            if not 0 < value - peak <= 4 or not value & 4 or settings.detect != value << 8:
                problems.append(f"user {user}: threshold {settings.detect >> 8} is not just above {peak}")
        return problems

    def below_cancel(model):
        state = case.report(model, frame).state
        user = restrained.user
        settings = state.users[user]
        best = state.trackers[0][user].best_m
        print(f"  user {user}: near enable {settings.near_enable}, pass-1 M/256 {best >> 8} against "
              f"cancellation threshold {settings.cancel >> 8}, near {state.near[user]}")
        if not settings.near_enable or state.near[user] or best >= settings.cancel:
            return [f"user {user} is not a near-enabled user below its cancellation threshold"]
        return []

    def disabled_reply(model):
        settings = case.report(model, frame).state.users[5]
        peak = case.pass_peak(frame, 1, 5, range(settings.limit + 1))
        print(f"  user 5: enable {settings.enable}, pass-2 M/256 {peak >> 8} against detection "
              f"threshold {settings.detect >> 8}")
        if settings.enable or peak < settings.detect:
            return ["user 5 is not a disabled user whose reply reaches its threshold"]
        return []
    case.checks += [just_above, below_cancel, disabled_reply]
    case.check_counts(frame, (421, 8, 113, 0))
    case.facts.append("The status words of frame 0 must show 421 sets received, 8 flagged, 113 "
                      "dropped and no packet dropped.")
    return case


def rewrite_register(stream, address, value):
    """Give the last register write to an address another value, at the same edges."""
    edges = sorted(stream.words)
    header = max(index for index, edge in enumerate(edges) if stream.words[edge] == header_word(0, address))
    payload = next(edge for edge in edges[header + 1:] if stream.words[edge] >> 30 == 2)
    stream.words[payload] = payload_word(value)


def register_pairs(words):
    return [(words[i] & 0xFFF, words[i + 1] & 0xFFFFFF) for i in range(0, len(words), 2)]


def register_words(pairs):
    words = []
    for address, value in pairs:
        words += register_packet(address, value)
    return words


def case_config():
    case = Case("config", 707, [
        "Configuration traffic. In periods 0 to 59 the stream is full: eight sample "
        "words, one reference packet and 87 register writes every period (the 200th "
        "stream cycle stays empty). Reference packets load page 0 in periods 0 to 11 "
        "and then other pages. Register writes carry random values up to period 29, the "
        "final settings in periods 30 and 31, and random values again from period 32, "
        "which frame 0 must not use. The last write of period 31 sets the threshold of "
        "user 1, whose payload the core takes in cycle 595, after an unusable value "
        "written earlier in that period.",
        "Beyond the sustained rate, period 18 sends a reference packet for user 4 that "
        "ends after 8 payload words with the header of a packet for user 7, whose 9th "
        "payload word finds the queue full. Chips 0 to 15 of both users take new values "
        "and chips 16 to 31 keep the old ones. A stray payload word follows. Period 20 "
        "sends malformed packets: a stray payload word, reserved kinds 2 (with payload) "
        "and 3, register writes to the undefined addresses 0x106, 0x200, 0x001 and 0x1f6, "
        "a register header followed by another header, and a reference packet cut short "
        "by a header.",
        "Two packets name users past the last one, and both must be dropped. Period 20 "
        "also sends a complete reference packet for user 13 with a wrong code for user 1, "
        "and period 31 writes 0x08 to the CONTROL address of user 12 (0x1c2) just before "
        "the threshold writes of user 1. The generator checks that the report changes if "
        "the packet reaches user 1 or the write reaches user 0, which would then search "
        "one symbol up to delay 447.",
        "While frame 0 runs, periods 150 and 151 rewrite the codes of users 11 and 10 on "
        "page 0, the page in use. User 11 replied at delay 100 with its old code, which "
        "pass 2 no longer sees, so it is not found. User 10 replies at delay 300 with its "
        "new code and is found.",
        "Near user 6 arrives at delay 446.58, so M crosses its detection threshold at "
        "delay 446 and rises to 447, the last delay. The arrival is confirmed at the pass "
        "end with its search window still open and must be reported at 447. Far user 2 "
        "arrives at delay 446 inside that reply and is confirmed by the lower M of delay "
        "447, the last update of pass 2. User 0 "
        "sends 2 symbols at delay 424, beyond its limit of 415, and is not found. Far "
        "users 8 and 3 send 3 symbols whose carrier phase turns by 85 degrees from one "
        "symbol to the next, as a Doppler shift would, so each despread sum is at most a "
        "fifth of its largest value and keeps the sign of the telemetry bit only by that "
        "margin."])
    stream = case.stream
    rng = case.rng
    page0 = codes_of(0)
    other = codes_of(2)
    newer = codes_of(3)

    # Derive codes that frame 0 sees
    codes = [list(code) for code in page0]
    codes[4] = other[4][:16] + page0[4][16:]
    codes[7] = other[7][:16] + page0[7][16:]
    codes[10] = newer[10]
    arrivals = [Arrival(4, 60, 5.5, 1, [], 0.3, 1.0),
                Arrival(7, 120, 48.0, 2, [1], -0.6, 2.5, near=True),
                Arrival(1, 250, 5.5, 1, [], 0.7, 0.4),
                Arrival(10, 300, 5.5, 1, [], -0.2, 5.0)]
    closing = Arrival(6, 446.58, 70.0, 1, [], 0.6, 2.9, near=True)
    last = Arrival(2, 446, 5.5, 1, [], -0.2, 0.8)
    beyond = Arrival(0, 424, 5.5, 2, [1], -0.4, 1.7)
    turning = Arrival(8, 330, 6.0, 3, [0, 1], 0.0, 1.22, turn=np.radians(85))
    late_turning = Arrival(3, 360, 6.0, 3, [1, 0], 0.5, 0.3, turn=np.radians(-85))
    arrivals += [closing, last, beyond, turning, late_turning]
    w_arrival = Arrival(11, 100, 5.5, 1, [], 0.1, 3.3)
    frame = Frame(0, 0, arrivals + [w_arrival])
    case.frames.append(frame)
    case.expect(frame, 11, found=False)
    case.expect(frame, beyond.user, found=False)
    case.expect_arrivals(frame)
    signal_codes = dict(enumerate(codes))
    signal_codes[11] = page0[11]
    samples = frame_samples(frame.arrivals, signal_codes, rng)
    stream.frame(0, samples)
    signal = float_signal(frame.arrivals, signal_codes)

    # Order final settings, user 1 last
    final = register_pairs(user_settings(Frame(0, 0, frame.arrivals), signal_codes, signal))
    final.append((0, 0))
    user1_detect = next(pair for pair in final if pair[0] == 0x110)
    final = [pair for pair in final if pair[0] != 0x110]
    defined = [0] + [register_address(user, field) for user in range(USERS) for field in range(6)]
    absent_write = (register_address(USERS, CONTROL), 0x08)
    absent_header = header_word(1, USERS + 1)

    def garbage(count):
        return [(int(rng.choice(defined)), int(rng.integers(0, 1 << 24))) for _ in range(count)]

    def fill(period, words_before, packet, words_after):
        """Five register writes, a packet at stream cycle 18, then register writes to 198."""
        put_words(stream, period, range(0, 10), register_words(words_before))
        put_words(stream, period, range(18, 18 + len(packet)), packet)
        slots = range(18 + len(packet), 18 + len(packet) + 2 * len(words_after))
        put_words(stream, period, slots, register_words(words_after))

    final_sequence = final * 3
    for period in range(60):
        if period < USERS:
            packet = reference_packet(0, period, page0[period])
        else:
            packet = reference_packet(2 + period % 6, period % USERS, codes_of(2 + period % 6)[period % USERS])
        if period == 18:
            packet = (reference_packet(0, 4, other[4])[:9] + reference_packet(0, 7, other[7])
                      + [payload_word(0x5A5A)])
        if period == 20:
            packet = ([payload_word(0x1234), header_word(2, 0x55), payload_word(1), payload_word(2),
                       payload_word(3), header_word(3, 0)]
                      + register_packet(0x106, 1) + register_packet(0x200, 2)
                      + register_packet(0x001, 3) + register_packet(0x1F6, 4)
                      + [absent_header] + reference_packet(0, USERS + 1, other[1])[1:]
                      + [header_word(0, 0x103)]
                      + reference_packet(6, 2, other[2])[:6])
        room = (SLOTS - 1 - 18 - len(packet)) // 2
        if period in (30, 31):
            before, after = final_sequence[:5], final_sequence[5:5 + room]
            del final_sequence[:5 + room]
            if period == 31:
                after = after[:room - 3] + [absent_write, (0x110, 0xFFFF), user1_detect]
        else:
            before, after = garbage(5), garbage(room)
        fill(period, before, packet, after)

    # Rewrite codes of the page in use
    for period, user in ((150, 11), (151, 10)):
        stream.send(period, 40, reference_packet(0, user, newer[user]))
    noise_sets(stream, rng, FRAME, TAIL_SETS, mark_first=True)
    stream.end_after(report_end_edge(stream, 0))

    def counts(model):
        status = model.frames[0].status
        wanted = (540, 0, 0, 11)
        return [] if status == wanted else [f"status counts {status}, expected {wanted}"]

    def settings(model):
        captured = model.frames[0].state
        problems = []
        for address, value in final + [user1_detect]:
            if address == 0:
                if captured.page != value:
                    problems.append(f"captured page {captured.page}, expected {value}")
                continue
            user, field_index = (address >> 4) & 0xF, address & 0xF
            got = captured.users[user]
            value_now = (got.detect // 256, got.cancel // 256,
                         (got.symbols - 1) | (got.enable << 3) | (got.near_enable << 4),
                         got.g & 0xFFFF, got.h_real & 0xFFFF, got.h_imag & 0xFFFF)[field_index]
            if value_now != value:
                problems.append(f"captured register {address:#05x} is {value_now:#x}, expected {value:#x}")
        return problems

    def open_window(model):
        tracker = case.report(model, frame).state.trackers[0][closing.user]
        print(f"  user {closing.user}: pass-1 window opened at delay {tracker.d0}, arrival {tracker.best_t}")
        if tracker.d0 >= LAST_DELAY or tracker.best_t != LAST_DELAY:
            return [f"user {closing.user}: not confirmed at delay {LAST_DELAY} with an open window"]
        return []

    def last_update(model):
        tracker = case.report(model, frame).state.trackers[1][last.user]
        print(f"  user {last.user}: pass-2 arrival {tracker.best_t}, M/256 {tracker.best_m >> 8} there and "
              f"{tracker.best_mp1 >> 8} at delay {tracker.best_t + 1}")
        if tracker.best_t != LAST_DELAY - 1 or not 0 < tracker.best_mp1 < tracker.best_m:
            return [f"user {last.user}: not confirmed by the M of delay {LAST_DELAY}"]
        return []

    def past_limit(model):
        settings = case.report(model, frame).state.users[beyond.user]
        inside = case.pass_peak(frame, 1, beyond.user, range(settings.limit + 1))
        outside = case.pass_peak(frame, 1, beyond.user, range(settings.limit + 1, LAST_DELAY + 1))
        print(f"  user {beyond.user}: pass-2 M/256 {inside >> 8} up to its limit {settings.limit} and "
              f"{outside >> 8} beyond, detection threshold {settings.detect >> 8}")
        if inside >= settings.detect or outside < settings.detect:
            return [f"user {beyond.user}: M does not reach its threshold only beyond its limit"]
        return []

    def slim_margin(model):
        problems = []
        for arrival in (turning, late_turning):
            margins = case.despreads.margins(frame, arrival.user)
            print(f"  user {arrival.user}: despread sums of " + " ".join(f"{margin:+.3f}" for margin in margins)
                  + " of their largest values")
            if len(margins) != arrival.symbols - 1 or max(map(abs, margins)) > 0.2:
                problems.append(f"user {arrival.user}: despread sums are not all within 0.2 of zero")
        return problems

    def absent_users(model):
        problems = []
        aliases = ((header_word(0, absent_write[0]), header_word(0, register_address(0, CONTROL)),
                    "write", 0),
                   (absent_header, header_word(1, 1), "packet", 1))
        for word, alias, label, user in aliases:
            events = [(kind, edge, alias if kind == STREAM_WORD and data == word else data)
                      for kind, edge, data in stream.all_events()]
            other = Model()
            other.run(events)
            changed = [ours.user for ours, theirs in zip(model.frames[0].users, other.frames[0].users)
                       if ours.words != theirs.words]
            print(f"  users whose report changes if the {label} reached user {user}: {changed}")
            if user not in changed:
                problems.append(f"the {label} for an absent user would not change user {user}")
        return problems
    case.checks += [counts, settings, open_window, last_update, past_limit, slim_margin, absent_users]
    case.facts.append("The status words must show 11 packets dropped: the two cut short and the "
                      "stray word of period 18, and eight in period 20. The write to 0x1F6 and the "
                      "reference packet for user 13 in period 20 and the write to user 12 in period "
                      "31 are discarded without a count, being for users 12 to 15.")
    return case


def interrupted_traffic(stream, period, page, user, chips, values, payloads=8):
    """A reference packet and elements 0 to 4 of a set, up to stream cycle 14."""
    words = reference_packet(page, user, chips)[:1 + payloads]
    put_words(stream, period, range(0, len(words)), words)
    real, imag = values
    for element in range(5):
        stream.put(period, 10 + element, sample_word(element, int(real[element]), int(imag[element])))
    return stream.slot_edge(period, 14)


def release_words(stream, first_edge, user, control):
    """A payload word just before the first edge that can be taken, a register write from it."""
    stream.edge_pairs.append((first_edge - 3, first_edge))
    stream.put_edge(first_edge - 3, payload_word(0x00ABCD))
    stream.put_edge(first_edge, header_word(0, register_address(user, CONTROL)))
    stream.put_edge(first_edge + 3, payload_word(control))


def put_run(stream, first_edge, words):
    for index, word in enumerate(words):
        stream.put_edge(first_edge + 3 * index, word)


def without_controls(pairs, users):
    """Register pairs less the control words of the given users, and those controls."""
    addresses = {register_address(user, CONTROL): user for user in users}
    controls = {addresses[address]: value for address, value in pairs if address in addresses}
    return [pair for pair in pairs if pair[0] not in addresses], controls


def case_core_reset():
    case = Case("core_reset", 808, [
        "Three core resets of the minimum length (12 core cycles), asserted a quarter "
        "core period after edges that are 0, 1 and 2 modulo 3, each in the middle of a "
        "reference packet and of a sample set (elements 0 to 3 taken, element 4 sent at "
        "stream cycle 14 and lost). The packets carry a new code for user 3 whose chips "
        "were queued but not yet written, so every reset must discard them and user 3 "
        "keeps the code written before the first reset. The stream edges up to the "
        "release carry the header and first payload words of another such packet, which "
        "the stream side must not take while the core is in reset. The memories keep "
        "every code through the resets.",
        "The first reset comes during the set-up traffic. The next two come 3 periods "
        "after the release before them, in a frame 0 that a new mark has started, so no "
        "report word may appear until the last frame. After the first reset a payload word "
        "is sent at the stream edge just before the first one that the core may take, and "
        "a reference packet that holds the only good code of user 5 starts at the first "
        "edge. After the second, the edge before the first one carries the header of a "
        "reference packet for user 6 and the payload words of a wrong code follow from the "
        "first edge, so user 6 keeps its code only if that header is lost.",
        "After the third reset the payload word before the first edge must again be lost, "
        "and a register write from the first edge is the only one that enables user 8. A "
        "full frame follows. During its report a fourth reset, asserted after word 2 of "
        "user 11, the last user, ends the report there.",
        "Near user 4 replies at delay 235 with a second symbol 1.3 times as strong as the "
        "first. Its search window closes before the second symbol, so it is found at 235. "
        "User 9 is not near-enabled and replies at delay 400 with amplitude 170, so its M "
        "at the arrival, in word 1 of its report, is above 2^21. It comes after every "
        "other search window has closed, and each threshold counts only the delays up to "
        "the end of its user's own window."])
    stream = case.stream
    rng = case.rng
    page0 = codes_of(0)
    wrong = codes_of(4)
    kept_user, late_user, early_user, key_user = 3, 5, 6, 8

    # Send set-up traffic
    stream.send(0, 20, reference_packet(0, kept_user, page0[kept_user]))
    stream.send(1, 20, reference_packet(0, late_user, wrong[late_user]))
    stream.send(2, 20, reference_packet(0, early_user, page0[early_user]))
    noise_sets(stream, rng, 0, 3, mark_first=True)
    stream.send(0, 40, register_words([(register_address(user, CONTROL), 0x0B) for user in range(USERS)]))

    # Reset three times, each after 3 periods
    for index in range(3):
        edge = interrupted_traffic(stream, 3, 0, kept_user, wrong[kept_user], noise_values(rng))
        assert_edge = edge - (0, 2, 1)[index]
        stream.core_reset(assert_edge, 12)
        inside = range(edge + 3, stream.release + 1, 3)
        put_run(stream, inside[0], reference_packet(0, kept_user, wrong[kept_user])[:len(inside)])
        first = first_core_edge(stream.release)
        if index == 0:
            stream.edge_pairs.append((first - 3, first))
            stream.put_edge(first - 3, payload_word(0x00ABCD))
            put_run(stream, first, reference_packet(0, late_user, page0[late_user]))
        elif index == 1:
            stream.edge_pairs.append((first - 3, first))
            stream.put_edge(first - 3, header_word(1, early_user))
            put_run(stream, first, reference_packet(0, early_user, wrong[early_user])[1:])
        else:
            break
        noise_sets(stream, rng, 1, 2, mark_first=True)
        stream.send(1, 40, register_words([(register_address(user, CONTROL), 0x0B) for user in range(USERS)]))

    # Run the last frame
    arrivals = [Arrival(3, 300, 47.0, 2, [1], 0.9, 5.2, near=True),
                Arrival(5, 70, 5.5, 1, [], -0.3, 1.5),
                Arrival(6, 140, 5.5, 2, [1], 0.2, 4.1),
                Arrival(8, 320, 5.5, 1, [], 0.5, 0.9),
                Arrival(10, 200, 5.5, 2, [0], 0.8, 2.5),
                Arrival(2, 330, 5.5, 1, [], -1.0, 3.7)]
    fading = Arrival(4, 235, 46.0, 2, [1], -0.5, 1.9, near=True, levels=[1.0, 1.3])
    strong = Arrival(9, 400, 170.0, 1, [], 0.3, 0.5)
    closing = last_delay_reply(case)
    arrivals += [fading, strong, closing]
    load_page(stream, 0, page0, 0, users=[user for user in range(USERS)
                                          if user not in (kept_user, late_user, early_user)])
    frame = Frame(3, 0, arrivals, 0)
    case.frames.append(frame)
    case.expect_arrivals(frame)
    stream.frame(0, frame_samples(arrivals, page0, rng))
    noise_sets(stream, rng, FRAME, TAIL_SETS, mark_first=True)
    words = user_settings(frame, page0, float_signal(arrivals, page0), window=True)
    pairs = register_pairs(words) + [(0, 0)]
    pairs, controls = without_controls(pairs, [key_user])
    stream.send(0, 40, register_words(pairs))
    release_words(stream, first_core_edge(stream.release), key_user, controls[key_user])

    # Cut the report in the last user
    cut_edge = stream.cycle_end_edge(READOUT_LAST * PERIOD + USER_CYCLE + 2)
    stream.core_reset(cut_edge, 12)
    frame.users_reported = USERS - 1
    stream.end_after(cut_edge + 12)

    for user in (kept_user, late_user, early_user):
        case.check_code(0, user, page0[user], "its code of page 0")

    def quiet(model):
        early = [report.epoch for report in model.frames if report.epoch < 3]
        words = [word for core in model.cores[:3] for word in core.output]
        print(f"  report words before the third reset: {len(words)}")
        return [f"{len(words)} report words before the third reset"] if early or words else []

    def cut(model):
        last = model.cores[3].output[-1]
        print(f"  last report word at edge {last[0]}, reset asserted after edge {cut_edge}")
        return [] if last[0] == cut_edge else [f"last word at edge {last[0]}, not {cut_edge}"]

    def first_symbol(model):
        tracker = case.report(model, frame).state.trackers[0][fading.user]
        later = case.pass_peak(frame, 0, fading.user, [first_delay(fading) + 32])
        print(f"  user {fading.user}: pass-1 arrival {tracker.best_t} with M/256 {tracker.best_m >> 8}, "
              f"M/256 {later >> 8} at the second symbol")
        if tracker.best_t != first_delay(fading) or later < 1.15 * tracker.best_m:
            return [f"user {fading.user}: no stronger second symbol after the arrival"]
        return []

    def wide_magnitude(model):
        report = case.report(model, frame).users[strong.user]
        print(f"  user {strong.user}: M at the arrival {report.magnitude} ({report.magnitude / (1 << 21):.2f} "
              f"of 2^21), near {report.near}")
        return [] if report.magnitude >= 1 << 21 else [f"user {strong.user}: M below 2^21"]
    case.checks += [quiet, cut, first_symbol, wide_magnitude]
    check_last_delay_reply(case, frame, closing)
    return case


def garbage_words(rng, count):
    """Random stream words: samples, register and reference headers of pages 0 to 4, payloads."""
    words = []
    for _ in range(count):
        kind = rng.integers(0, 6)
        value = int(rng.integers(0, 1 << 32))
        if kind <= 1:
            words.append(value & 0x7FFFFFFF)
        elif kind == 2:
            words.append(header_word(0, value & 0xFFF))
        elif kind == 3:
            words.append(header_word(1, ((value % 5) << 8) | (value & 0xF)))
        elif kind == 4:
            words.append(header_word(2 + (value & 1), value))
        else:
            words.append(payload_word(value))
    return words


def garbage_traffic(stream, rng, first_period, periods, kept=range(SLOTS)):
    for period in range(first_period, first_period + periods):
        slots = [slot for slot in range(SLOTS) if rng.random() < 0.6]

        # Draw a word for every slot, so that a narrower range leaves later draws as they were
        for slot, word in zip(slots, garbage_words(rng, len(slots))):
            if slot in kept:
                stream.put(period, slot, word)


def case_both_resets():
    case = Case("both_resets", 1010, [
        "Random stream traffic (sample words with random marks and elements, register "
        "writes to random addresses, reference writes to pages 0 to 4, reserved kinds "
        "and stray payload words) for three periods, then an overlapping pair: the core "
        "reset is asserted and the stream reset 5 core cycles later, and the stream "
        "reset is released 8 core cycles after the core reset. The first stream edge "
        "that can be taken after them carries the header of a reference packet for user "
        "0 of page 5, which is not written again. The stream edge before it carries "
        "another header, which must be lost.",
        "After a period of random traffic, test_mode is set to 1 and a reference packet "
        "with a wrong code for user 0 of page 5 is cut after 8 payload words by a core "
        "reset of the minimum length, before its chips are drained. The bypassed "
        "synchronizer releases the core two edges early, so the first stream word taken "
        "is the one at the second core edge after the release instead of the fourth. "
        "That edge starts the reference packet that gives user 4 of page 5 its code, and "
        "the stream edge before it carries a payload word that must be lost. Then "
        "test_mode returns to 0. The reset must discard the queued chips, otherwise user 0 "
        "is not found.",
        "The next period starts with a reference packet that repeats the code of user 4 "
        "with the chips of another code in its last two words (chips 28 to 31), and random "
        "traffic follows up to stream cycle 169. Both resets are asserted together, at the "
        "minimum length, two cycles after the drain of the last word. Words 14 and 15 have "
        "then left the queue but not reached the memory, so user 4 keeps its code only if "
        "the reset stops them. The stream "
        "edge before the third stream edge after release is one that the core alone would "
        "take, and its payload word must be lost. The third edge starts the only register "
        "write that enables user 6. Then page 5 is loaded for users 1 to 11 except 4, and "
        "a frame runs and is reported.",
        "Within that frame, three stream resets of the minimum length (12 core cycles) "
        "come in periods 20, 24 and 28, asserted a quarter core period after edges that "
        "are 0, 1 and 2 modulo 3. Each comes after the header and 6 payload words of a "
        "reference packet for a user of page 5 (users 2, 8 and 10) and after elements 0 "
        "to 3 of the sample set. Element 4, sent at stream cycle 14, is lost. The core "
        "drops the open packet and counts it, and writes the 12 chips already queued, so "
        "these users reply with codes that are new in chips 0 to 11 only.",
        "After each stream reset a payload word is sent at the second stream edge (it must "
        "be lost) and a register write starts at the third, the first that can be taken. "
        "It is the only write that enables users 3, 7 and 9 in turn. Elements 5 to 7 of "
        "the set follow, so the set is flagged for its missing element 4. Frame timing is "
        "kept.",
        "In period 30 test_mode is set to 1 again and a fourth stream reset cuts a register "
        "write after its header. With the synchronizer bypassed, the first stream edge "
        "after the release takes a word. The edge before it carries a payload word, which "
        "must be lost, and the register write that enables user 5 starts at the first "
        "edge. The cut write is the fourth dropped packet. If the bypass lost the reset, "
        "the payload word would complete the write and only 3 packets would be dropped.",
        "Four users reply at delay 376 with 3 symbols and different telemetry bits: users "
        "4 and 5, lanes 1 and 2 of partition 1, as near users and users 6 and 7, lanes 0 "
        "and 1 of partition 2, as far ones. So two lanes of a partition despread the same "
        "delays in pass 1 and two in pass 2, and every lane takes part. The generator "
        "checks that a lane accumulator that also took the products of the other lanes of "
        "its partition would give other bits. Each near solve of the pair also takes in the other "
        "near reply and leaves a residual at the level of a far user, so the group comes "
        "last in the frame, after every other search window has closed."])
    case.range_tolerance = 0.1
    stream = case.stream
    rng = case.rng
    page5 = codes_of(5)
    fresh = codes_of(6)

    # Overlap the two resets
    garbage_traffic(stream, rng, 0, 3)
    assert_edge = stream.slot_edge(3, 20) - 2
    stream.core_reset(assert_edge, 12)
    stream.stream_reset(assert_edge + 5, 15)
    first = max(first_core_edge(assert_edge + 12), first_stream_edge(assert_edge + 20))
    stream.edge_pairs.append((first - 3, first))
    stream.put_edge(first - 3, header_word(1, (5 << 8) | 1))
    put_run(stream, first, reference_packet(5, 0, page5[0]))

    # Reset the core with test_mode set
    garbage_traffic(stream, rng, 1, 1)
    stream.test_mode(stream.cycle_end_edge(2 * PERIOD), 1)
    put_words(stream, 2, range(188, 197), reference_packet(5, 0, fresh[0])[:9])
    assert_edge = stream.slot_edge(3, 4) + 1
    stream.core_reset(assert_edge, 12)
    first = first_core_edge(stream.release, bypass=True)
    if first == first_core_edge(stream.release):
        raise ValueError(f"release at edge {stream.release} gives the same first edge with the bypass")
    stream.edge_pairs.append((first - 3, first))
    stream.put_edge(first - 3, payload_word(0x00ABCD))
    put_run(stream, first, reference_packet(5, 4, page5[4]))
    stream.test_mode(stream.cycle_end_edge(300), 0)

    # Repeat the code of user 4 with new chips in its last two words
    repeated = list(page5[4])
    repeated[28:] = fresh[4][28:]
    put_words(stream, 1, range(17), reference_packet(5, 4, repeated))
    garbage_traffic(stream, rng, 1, 1, kept=range(20, 170))

    # Assert both resets together two cycles after the drain of the last word
    # Words 14 and 15 are then on their way to the memory.
    assert_edge = stream.cycle_end_edge(PERIOD + 531 + 2 * 15 + 2)
    stream.core_reset(assert_edge, 12)
    stream.stream_reset(assert_edge, 12)
    first = max(first_core_edge(assert_edge + 12), first_stream_edge(assert_edge + 12))

    # Derive codes that the frame sees
    codes = [list(code) for code in page5]
    cut_users = {20: (2, 3), 24: (8, 7), 28: (10, 9)}
    for user, _ in cut_users.values():
        codes[user] = fresh[user][:12] + page5[user][12:]
    codes_by_user = dict(enumerate(codes))

    # Run the frame
    load_page(stream, 5, page5, 0, users=[user for user in range(1, USERS) if user != 4])

    # Place the group of partitions 1 and 2 after every other search window
    group = [Arrival(4, 376, 50.0, 3, [1, 0], 0.4, 0.9, near=True),
             Arrival(5, 376, 46.0, 3, [0, 1], -0.8, 3.6, near=True),
             Arrival(6, 376, 5.5, 3, [1, 1], 0.9, 2.2),
             Arrival(7, 376, 5.5, 3, [0, 0], -0.3, 5.3)]
    arrivals = [Arrival(0, 80, 5.5, 2, [1], 0.2, 0.4),
                Arrival(11, 200, 49.0, 3, [1, 0], 0.5, 2.4, near=True),
                Arrival(1, 240, 5.5, 2, [0], 1.1, 3.4),
                Arrival(2, 40, 5.5, 1, [], 0.3, 1.0), Arrival(3, 90, 5.5, 2, [1], -0.5, 2.0),
                Arrival(8, 300, 48.0, 2, [0], 0.7, 3.0, near=True),
                Arrival(10, 260, 5.5, 2, [1], 1.0, 5.0), Arrival(9, 310, 5.5, 3, [0, 1], -0.9, 0.5)]
    arrivals += group
    frame = Frame(3, 0, arrivals, 5)
    case.frames.append(frame)
    case.expect_arrivals(frame)
    samples = frame_samples(arrivals, codes_by_user, rng)
    real, imag = samples
    stream.frame(0, samples, skip=set(cut_users))
    noise_sets(stream, rng, FRAME, TAIL_SETS, mark_first=True)
    pairs = register_pairs(user_settings(frame, codes, float_signal(arrivals, codes_by_user))) + [(0, 5)]
    bypass_user = 5
    key_users = [6, bypass_user] + [key_user for _, key_user in cut_users.values()]
    pairs, controls = without_controls(pairs, key_users)
    stream.send(0, 40, register_words(pairs))
    release_words(stream, first, 6, controls[6])

    # Reset the stream three times
    for index, (period, (user, key_user)) in enumerate(cut_users.items()):
        edge = interrupted_traffic(stream, period, 5, user, fresh[user], (real[:, period], imag[:, period]),
                                   payloads=6)
        assert_edge = edge - (0, 2, 1)[index]
        stream.stream_reset(assert_edge, 12)
        first = first_stream_edge(assert_edge + 12)
        release_words(stream, first, key_user, controls[key_user])
        for element in range(5, 8):
            stream.put_edge(first + 3 * (element - 3),
                            sample_word(element, int(real[element, period]), int(imag[element, period])))

    # Reset the stream once more with test_mode set
    bypass_period = 30
    stream.test_mode(stream.slot_edge(bypass_period, 30), 1)
    stream.put(bypass_period, 40, header_word(0, register_address(bypass_user, CONTROL)))
    assert_edge = stream.slot_edge(bypass_period, 42)
    stream.stream_reset(assert_edge, 12)
    first = first_stream_edge(assert_edge + 12, bypass=True)
    release_words(stream, first, bypass_user, controls[bypass_user])
    stream.test_mode(first + 30, 0)
    stream.end_after(report_end_edge(stream, 0))

    case.check_counts(frame, (537, 3, 0, 4))
    case.check_code(5, 0, page5[0], "the code sent after the overlapping resets")
    case.check_code(5, 4, page5[4], "its code after the drain cut by both resets")
    for user, _ in cut_users.values():
        case.check_code(5, user, codes[user], "12 new chips")
    case.check_bypass(CORE_RESET, frame)
    case.check_bypass(STREAM_RESET, frame, counts=True)
    case.check_merged(frame, [arrival.user for arrival in group])
    case.facts.append("The status words must show 537 sets received, 3 flagged and 4 packets "
                      "dropped.")
    return case


# Status counts of release 1.2

COUNT_LIMIT = 0xFFFF
CUT_CYCLES = (587, 588)


class NoiseSets:
    """Noise sample sets, one draw of 512 periods reused in turn."""

    def __init__(self, rng):
        self.real, self.imag = frame_samples([], None, rng)

    def values(self, period):
        return self.real[:, period % FRAME], self.imag[:, period % FRAME]

    def put(self, stream, period, elements=range(8), mark=False, mark_element=0):
        real, imag = self.values(period)
        for slot, element in zip(range(10, 10 + len(elements)), elements):
            stream.put(period, slot, sample_word(element, int(real[element]), int(imag[element]),
                                                 mark and element == mark_element))

    def run(self, stream, first, count, marks=(), skip=()):
        for period in range(first, first + count):
            if period not in skip:
                self.put(stream, period, mark=period in marks)


def phase_release(stream, assert_edge, phase, length=12):
    """Core reset from an edge, as short as allowed, whose new run takes words at cycles of a phase."""
    while (1 - (assert_edge + length) - stream.lag) % 3 != phase:
        length += 1
    stream.core_reset(assert_edge, length)


def case_counts():
    case = Case("counts", 1212, [
        "Status counts of release 1.2: each count covers the events taken after the "
        "previous report's cut of that count, up to its own cut (cycle 587 of period 539 "
        "for status 0, cycle 588 for status 1), and stops at 65,535. No user is enabled, "
        "so every user block reads zero. The codes of page 0 are loaded in periods 0 to "
        "11 of the first run and kept by the memories through the core resets.",
        "First run: a mark in period 0 starts frame 0, and stray payload words are "
        "dropped in period 100 and in cycles 583 and 586 of period 539. A core reset of "
        "the minimum length is asserted in cycle 588 of period 539, the cut cycle of "
        "status 1, after the cut of status 0 and after the user words of the report, so "
        "the report ends after user 11 with no status word.",
        "Second run: a good set without a mark in period 0 (received), three element "
        "words in period 1 (flagged), a first mark in period 2 and two stray payload "
        "words in period 1 (dropped packets). A core reset is asserted in cycle 300 of "
        "period 3, in the middle of the interval of the first report, so none of these "
        "counts may reach a report.",
        "Third run, whose words are taken in cycles that are 0 modulo 3: before the first "
        "mark, periods 0, 3 and 5 carry good sets without a mark (received), period 1 "
        "sends elements 3 and 4 swapped and period 4 marks element 3 only (both flagged), "
        "and period 2 carries no sample word (not counted). The first mark comes late, "
        "in period 6, and the first report (frame 0, period 545 of the run) counts from "
        "the core reset, including those five sets.",
        "Around the first cut the sets of frame periods 537 to 542 are received, dropped, "
        "flagged, then past the cut dropped, flagged and received, so each set count has "
        "a set of its kind on either side of the cut (sets close only in cycle 511 of "
        "their period). In period 545 a register header is taken in cycle 585 and another "
        "in cycle 588, the cut cycle of status 1, which drops the first packet in that "
        "report. A stream reset of the minimum length then closes the second packet in "
        "cycle 589, the cycle after the cut, which belongs to the next report.",
        "From period 20 the configuration slots carry 65,534 stray payload words, then a "
        "register header and a reserved header (kind 2), which drops the open packet and "
        "itself in one cycle and takes the count from 65,534 past 65,535, and then four "
        "more reserved headers, each dropped once. So the packet count of the first report stops at 65,535 and "
        "hides the drop of cycle 588, whose place the next report shows: a drop moved "
        "into the next report, or one in cycle 589 lost or moved back, changes its count.",
        "Around the second cut (period 1057) a stray payload word is dropped in cycle "
        "582 and a register header is taken in cycle 585. A stream reset closes that "
        "packet in cycle 588, the cut cycle, so the drop belongs to the second report, "
        "which counts 3 dropped packets."])
    stream = case.stream
    rng = case.rng
    sets = NoiseSets(rng)
    codes = codes_of(0)
    cut_period = READOUT_LAST

    # First run: a full frame 0 whose report is cut by a core reset in the cut cycle of status 1
    load_page(stream, 0, codes, 0)
    sets.run(stream, 0, cut_period + 1, marks=(0, FRAME))
    stream.send(100, 40, [payload_word(0x11), payload_word(0x12)])
    for cycle in (583, 586):
        stream.put_edge(stream.cycle_edge(cut_period * PERIOD + cycle), payload_word(cycle))
    reset_edge = stream.cycle_end_edge(cut_period * PERIOD + CUT_CYCLES[1] - 1)
    last_user_edge = stream.cycle_end_edge(cut_period * PERIOD + USER_CYCLE + 5)

    # Second run: counts of three periods dropped by a core reset
    phase_release(stream, reset_edge, 2)
    sets.put(stream, 0)
    sets.put(stream, 1, elements=range(3))
    sets.put(stream, 2, mark=True)
    stream.send(1, 40, [payload_word(0x21), payload_word(0x22)])
    middle_edge = stream.cycle_end_edge(3 * PERIOD + 300)

    # Third run: late first mark, cut events, a packet count that stops
    phase_release(stream, middle_edge, 0)
    first = 6
    cut_a = first + cut_period
    cut_b = cut_a + FRAME
    special = {0: "good", 1: "swapped", 2: "none", 3: "good", 4: "mark3", 5: "good",
               cut_a - 2: "good", cut_a - 1: "none", cut_a: "short",
               cut_a + 1: "none", cut_a + 2: "swapped", cut_a + 3: "good"}
    for period in range(cut_b + 1):
        kind = special.get(period, "good")
        if kind == "good":
            sets.put(stream, period, mark=period >= first and (period - first) % FRAME == 0)
        elif kind == "swapped":
            sets.put(stream, period, elements=(0, 1, 2, 4, 3, 5, 6, 7))
        elif kind == "short":
            sets.put(stream, period, elements=(0, 1, 2, 3, 4, 6, 7))
        elif kind == "mark3":
            sets.put(stream, period, mark=True, mark_element=3)
    strays = COUNT_LIMIT - 1
    stream.send(20, 0, [payload_word(index) for index in range(strays)]
                + [header_word(0, 0x100)] + [header_word(2, 0x33 + index) for index in range(5)])

    # Both kinds of drop next to the first cut
    base = cut_a * PERIOD
    stream.put_edge(stream.cycle_edge(base + 585), header_word(0, register_address(0, DETECT)))
    stream.put_edge(stream.cycle_edge(base + 588), header_word(0, register_address(1, DETECT)))
    stream.stream_reset(stream.cycle_end_edge(base + 588), 12)

    # A stream reset drop in the second cut cycle
    base = cut_b * PERIOD
    stream.put_edge(stream.cycle_edge(base + 582), payload_word(0x582))
    stream.put_edge(stream.cycle_edge(base + 585), header_word(0, register_address(2, DETECT)))
    stream.stream_reset(stream.cycle_end_edge(base + 587), 12)
    stream.end_after(report_end_edge(stream, first + FRAME))

    frames = [Frame(2, number, []) for number in range(2)]
    case.frames += frames
    wanted = [(3 + cut_a - first - 1, 2 + 1, 1, COUNT_LIMIT), (FRAME - 2, 1, 1, 3)]
    for frame, counts in zip(frames, wanted):
        case.check_counts(frame, counts)
    case.facts.append(f"The status words must show {wanted[0][0]} sets received, {wanted[0][1]} "
                      f"flagged, {wanted[0][2]} dropped and {wanted[0][3]} packets dropped in frame 0 "
                      f"of the third run, and {wanted[1][0]} received, {wanted[1][1]} flagged, "
                      f"{wanted[1][2]} dropped and {wanted[1][3]} packets dropped in frame 1.")

    def cut_report(model):
        core = model.cores[0]
        report = core.frames[0] if core.frames else None
        last = core.output[-1][0] if core.output else None
        print(f"  first run: last report word at edge {last}, last user word due at edge "
              f"{last_user_edge}, reset asserted after edge {reset_edge}, "
              f"status {report.status if report else None}")
        if report is None or report.status or report.complete or last != last_user_edge:
            return ["first run: the report is not cut after its user words"]
        return []

    def quiet(model):
        words = len(model.cores[1].output)
        print(f"  second run: {words} report words, reset in cycle 300 of period 3")
        return [f"second run sends {words} report words"] if words else []

    def stop(model):
        core = model.cores[2]
        packets = Counter(cycle for cycle, name in core.count_events if name == "dropped_packets")
        doubles = [cycle for cycle, count in packets.items() if count == 2]
        before = [sum(count for c, count in packets.items() if c < cycle) for cycle in doubles]
        print(f"  third run: double drops in cycles {doubles}, with {before} drops before them")
        if len(doubles) != 1 or before[0] != COUNT_LIMIT - 1:
            return ["third run: no double drop at a count of 65,534"]
        return []

    def cut_events(model):
        core = model.cores[2]
        problems = []
        for period, cycle, report in ((cut_a, 588, 0), (cut_a, 589, 1), (cut_b, 588, 1)):
            taken = (period * PERIOD + cycle, "dropped_packets") in core.count_events
            print(f"  third run: packet drop in cycle {cycle} of period {period}: {taken}")
            if not taken:
                problems.append(f"no packet drop in cycle {cycle} of period {period}")
        outcomes = [outcome for period, outcome, _ in core.sets if cut_a - 2 <= period <= cut_a + 3]
        print(f"  third run: sets of periods {cut_a - 2} to {cut_a + 3}: {', '.join(outcomes)}")
        if outcomes != ["received", "dropped", "flagged", "dropped", "flagged", "received"]:
            problems.append(f"sets around the first cut: {outcomes}")
        return problems
    case.checks += [cut_report, quiet, stop, cut_events]
    return case


def replay_tracker(values, limit, detect, rising=True, late_limit=False):
    """Best delay that a tracker takes from M of every delay, or None.

    With rising cleared, a candidate need not rise above the M before it. With
    late_limit set, the limit compare of each delay is the one of the delay before.
    """
    opened = has_best = pending = False
    first = best_t = pending_t = 0
    best_m = pending_m = previous = 0
    within_before = True
    for delay, value in enumerate(values):
        within = delay <= limit
        if late_limit:
            within, within_before = within_before, within
        eligible = within and (not opened or delay <= first + 31)
        candidate = (eligible and value >= detect and (value > previous or not rising)
                     and (not has_best or value > best_m))
        if pending and not candidate:
            has_best, best_t, best_m, pending = True, pending_t, pending_m, False
        if candidate:
            if not opened:
                opened, first = True, delay
            pending, pending_t, pending_m = True, delay, value
        previous = value
    if pending:
        has_best, best_t = True, pending_t
    return best_t if has_best else None


def case_trackers():
    case = Case("trackers", 1212, [
        "One frame with two replies, each on lane 2 of its partition and placed where a "
        "tracker that loses part of its compare reports another peak. These are the two "
        "tracker survivors of the mutant check (checks guide, Mutant survivors).",
        "Near user 8 (partition 2) arrives at delay 200.42, so its pass-1 M at delay 201 "
        "is lower than at 200 but still above the detection threshold. The arrival must be "
        "confirmed at 200 as soon as M falls. A pass-1 tracker that takes a lower M as a "
        "new candidate moves on to 201.",
        "Far user 5 (partition 1) sends 2 symbols, so its search limit is 415, and replies "
        "at delay 416. Its pass-2 M first reaches the detection threshold at 416, rising, "
        "in period 496 of the frame, where pass 1 is off. The user must not be found. A "
        "pass-2 tracker that takes the limit compare of the delay before confirms it at "
        "416.",
        "The generator replays the M of each user through a tracker with and without the "
        "change and checks that the peak moves."])
    codes = codes_of(0)
    falling = Arrival(8, 200.42, 48.0, 2, [1], 0.4, 1.4, near=True)
    beyond = Arrival(5, 416, 5.5, 2, [0], -0.5, 2.0)
    frame = single_frame(case, [falling, beyond], window=True)
    case.expect(frame, falling.user, True, (200,), True, falling.bits)
    case.expect(frame, beyond.user, found=False)
    finish_single(case)

    def lower_next(model):
        settings = case.report(model, frame).state.users[falling.user]
        values = [case.magnitudes.values[(frame.epoch, frame.number, 0, delay)][falling.user]
                  for delay in range(LAST_DELAY + 1)]
        arrival = first_delay(falling)
        kept = replay_tracker(values, settings.limit, settings.detect)
        moved = replay_tracker(values, settings.limit, settings.detect, rising=False)
        print(f"  user {falling.user}: pass-1 M/256 {values[arrival] >> 8} at delay {arrival} and "
              f"{values[arrival + 1] >> 8} at {arrival + 1}, detection threshold {settings.detect >> 8}, "
              f"peak at {kept}, at {moved} if a lower M is a candidate")
        problems = []
        if not settings.detect <= values[arrival + 1] < values[arrival]:
            problems.append(f"user {falling.user}: M of delay {arrival + 1} is not lower and above the threshold")
        if kept != arrival or moved == kept:
            problems.append(f"user {falling.user}: a lower M taken as a candidate does not move the peak")
        return problems

    def rising_beyond(model):
        settings = case.report(model, frame).state.users[beyond.user]
        values = [case.magnitudes.values[(frame.epoch, frame.number, 1, delay)][beyond.user]
                  for delay in range(LAST_DELAY + 1)]
        inside = max(values[:settings.limit + 1])
        kept = replay_tracker(values, settings.limit, settings.detect)
        late = replay_tracker(values, settings.limit, settings.detect, late_limit=True)
        next_delay = settings.limit + 1
        print(f"  user {beyond.user}: pass-2 M/256 {inside >> 8} up to its limit {settings.limit}, "
              f"{values[next_delay - 1] >> 8} and {values[next_delay] >> 8} at delays {next_delay - 1} and "
              f"{next_delay}, detection threshold {settings.detect >> 8}, peak at {kept}, at {late} if "
              f"the limit compare comes one delay late")
        problems = []
        if inside >= settings.detect or not values[next_delay] >= max(settings.detect, values[next_delay - 1] + 1):
            problems.append(f"user {beyond.user}: M does not first reach its threshold rising at {next_delay}")
        if kept is not None or late != next_delay:
            problems.append(f"user {beyond.user}: a late limit compare does not give a peak at {next_delay}")
        return problems
    case.checks += [lower_next, rising_beyond]
    return case


# Packets for users 12 to 15

def case_absent_users():
    case = Case("absent_users", 1404, [
        "Packets for users 12 to 15: a register write to 0x1C0 to 0x1FF and a "
        "reference packet whose header names user 12 to 15 are discarded without a count, "
        "while every other drop counts once, also right after such a packet. No user is "
        "enabled, so every user block reads zero. The codes of page 0 are loaded in "
        "periods 0 to 11, and every period carries a good sample set.",
        "Period 100: a write to user 13, then a reference packet for user 5 cut short after "
        "five payload words by the header of a write to user 2 (1 drop, in the cycle of "
        "that header), then a complete reference packet for user 13 (no drop).",
        "Period 101: a write to user 13, then two payload words outside a packet (2 drops, "
        "one in the cycle of each word).",
        "Period 102: the header of a write to user 13, cut short by the header of a write to "
        "user 2 (1 drop, in the cycle of that header). Period 103: the header of a write to "
        "user 14, closed by a stream reset (1 drop, in the cycle in which the core sees "
        "the stream side in reset).",
        "Period 104: a payload word outside a packet (1 drop), a complete write to user 13, "
        "a complete reference packet for user 14, then a header of kind 3 whose user field "
        "is 14 and a header of kind 2 whose address field is 0x1D0 (1 drop each, in the "
        "cycle of the header).",
        "Period 105: writes to 0x1BF, 0x1C0, 0x1FF and 0x200, of which the first and the "
        "last count (1 drop each, when the payload word is taken), then the header of a "
        "write to user 3, cut short by the header of a reference packet for user 15 on "
        "page 5, which drops the open write alone (1 drop, in the cycle of that header), "
        "and the rest of that packet."])
    stream = case.stream
    sets = NoiseSets(case.rng)
    codes = codes_of(0)
    load_page(stream, 0, codes, 0)
    sets.run(stream, 0, READOUT_LAST + 1, marks=(0, FRAME))

    # Place one ordering a period
    orderings = {
        100: (register_packet(register_address(13, DETECT), 0x0100)
              + reference_packet(0, 5, codes[5])[:6]
              + register_packet(register_address(2, DETECT), 0x0200)
              + reference_packet(0, 13, codes[1]), 1),
        101: (register_packet(register_address(13, CONTROL), 0x08)
              + [payload_word(0x101), payload_word(0x102)], 2),
        102: ([header_word(0, register_address(13, DETECT))]
              + register_packet(register_address(2, CANCEL), 0x0300), 1),
        103: ([header_word(0, register_address(14, CONTROL))], 1),
        104: ([payload_word(0x104)]
              + register_packet(register_address(13, 5), 0x0055)
              + reference_packet(0, 14, codes[2])
              + [header_word(3, 14), header_word(2, 0x1D0)], 3),
        105: (register_packet(0x1BF, 1) + register_packet(0x1C0, 2) + register_packet(0x1FF, 3)
              + register_packet(0x200, 4) + [header_word(0, register_address(3, DETECT))]
              + reference_packet(5, 15, codes[3]), 3),
    }
    for period, (words, _) in orderings.items():
        stream.send(period, 40, words)

    # Close the open write of period 103 with a stream reset
    header_cycle = stream.edge_cycle(stream.slot_edge(103, 40))
    stream.stream_reset(stream.cycle_end_edge(header_cycle + 30), 12)
    stream.end_after(report_end_edge(stream, 0))

    frame = Frame(0, 0, [])
    case.frames.append(frame)
    dropped = sum(drops for _, drops in orderings.values())
    case.check_counts(frame, (READOUT_LAST + 1, 0, 0, dropped))
    case.facts.append(f"The status words must show {READOUT_LAST + 1} sets received and {dropped} "
                      f"packets dropped.")

    def drops_by_period(model):
        core = model.cores[0]
        counted = Counter(cycle // PERIOD for cycle, name in core.count_events if name == "dropped_packets")
        problems = []
        for period, (_, wanted) in orderings.items():
            cycles = [cycle % PERIOD for cycle, name in core.count_events
                      if name == "dropped_packets" and cycle // PERIOD == period]
            print(f"  period {period}: {counted[period]} drops in cycles {cycles}, expected {wanted}")
            if counted[period] != wanted:
                problems.append(f"period {period}: {counted[period]} drops, expected {wanted}")
        others = sum(count for period, count in counted.items() if period not in orderings)
        if others:
            problems.append(f"{others} drops outside the periods of the orderings")
        return problems
    case.checks.append(drops_by_period)
    return case


def case_absent_packets():
    case = Case("absent_packets", 1505, [
        "Reference packets for users 12 to 15 have 16 payload words like any other. A "
        "complete one is discarded without a count, while one that a header or a stream "
        "reset cuts short counts one drop, and every payload word after its 16th is "
        "outside a packet and counts. No user is enabled, so every user block reads zero. "
        "The codes of page 0 are loaded in periods 0 to 11, and every period carries a good "
        "sample set.",
        "Periods 100 to 106 hold eight packets for users 12 to 15 cut short by a header "
        "(1 drop each, in the cycle of that header). Period 100: a packet for user 14 on "
        "page 2 with three payload words, closed by a write to the cancellation threshold "
        "of user 0. Period 101: one for user 15 with one payload word, closed by a complete "
        "packet for user 4. Period 102: one for user 13 with 15 payload words, closed by "
        "the header of one for user 14, which a write to user 2 closes after seven payload "
        "words. Periods 103 and 104: one for user 12 with no payload word and one for user "
        "14 with eight, each closed by a header of a reserved kind (1 more drop each, for "
        "that header). Period 105: one for user 15 with five payload words, closed by a "
        "complete write to 0x1C4. Period 106: one for user 12 on page 7 with ten payload "
        "words, closed by a complete packet for user 13.",
        "Periods 110 to 113 hold four packets for users 12 to 15 with two, 15, no and eight "
        "payload words, each closed by a stream reset of 12 core cycles (1 drop each, in "
        "the cycle in which the core sees the stream side in reset).",
        "Periods 120 to 125 hold six complete packets for users 12 to 15, followed by one, "
        "two, three, four, one and three payload words, 14 in all (1 drop each, in the "
        "cycle in which the word is taken). A complete write to 0x1D0 follows the first.",
        "Periods 130 to 134 hold drops of other packets: a payload word outside a packet, "
        "a write to 0x200, a write to user 2 cut short by the header of a complete packet "
        "for user 13, and a packet for user 3 cut short after five payload words by the "
        "header of a complete write to 0x1E0 (1 drop each). In period 134 a complete "
        "packet for user 6 fills the queue, a complete packet for user 13 follows while the "
        "queue is full, which counts nothing, and one payload word after it counts."])
    stream = case.stream
    sets = NoiseSets(case.rng)
    codes = codes_of(0)
    load_page(stream, 0, codes, 0)
    sets.run(stream, 0, READOUT_LAST + 1, marks=(0, FRAME))

    def absent(user, page, count):
        return reference_packet(page, user, codes[user % USERS])[:1 + count]

    def extra(count):
        return [payload_word(0x1234 + index) for index in range(count)]

    # Place one ordering a period, with the indices of the words that count
    # A stream reset after the last word of an ordering adds one drop.
    cancel_0 = register_packet(register_address(0, CANCEL), 9)
    orderings = [
        (100, absent(14, 2, 3) + cancel_0, [4], False),
        (101, absent(15, 0, 1) + reference_packet(0, 4, codes[4]), [2], False),
        (102, absent(13, 0, 15) + absent(14, 0, 7) + register_packet(register_address(2, DETECT), 5),
         [16, 24], False),
        (103, absent(12, 0, 0) + [header_word(2, 0)], [1, 1], False),
        (104, absent(14, 0, 8) + [header_word(3, 14)], [9, 9], False),
        (105, absent(15, 0, 5) + register_packet(0x1C4, 1), [6], False),
        (106, absent(12, 7, 10) + absent(13, 0, 16), [11], False),
        (110, absent(12, 3, 2), [], True),
        (111, absent(13, 0, 15), [], True),
        (112, absent(14, 0, 0), [], True),
        (113, absent(15, 0, 8), [], True),
        (120, absent(13, 1, 16) + extra(1) + register_packet(0x1D0, 2), [17], False),
        (121, absent(12, 0, 16) + extra(2), [17, 18], False),
        (122, absent(14, 0, 16) + extra(3), [17, 18, 19], False),
        (123, absent(15, 0, 16) + extra(4), [17, 18, 19, 20], False),
        (124, absent(13, 0, 16) + extra(1), [17], False),
        (125, absent(12, 0, 16) + extra(3), [17, 18, 19], False),
        (130, [payload_word(0x130)], [0], False),
        (131, register_packet(0x200, 1), [1], False),
        (132, [header_word(0, register_address(2, CANCEL))] + absent(13, 0, 16), [1], False),
        (133, reference_packet(0, 3, codes[3])[:6] + register_packet(0x1E0, 3), [6], False),
        (134, reference_packet(0, 6, codes[6]) + absent(13, 0, 16) + extra(1), [34], False),
    ]
    wanted = {}
    for period, words, counted, reset in orderings:
        stream.send(period, 40, words)
        cycles = [stream.edge_cycle(stream.slot_edge(period, 40 + index)) for index in counted]

        # Close the open packet with a stream reset nine cycles after its last word
        if reset:
            last_cycle = stream.edge_cycle(stream.slot_edge(period, 40 + len(words) - 1))
            reset_edge = stream.cycle_end_edge(last_cycle + 9)
            stream.stream_reset(reset_edge, 12)
            cycles.append(stream.edge_cycle(reset_edge))
        wanted[period] = sorted(cycles)
    stream.end_after(report_end_edge(stream, 0))

    frame = Frame(0, 0, [])
    case.frames.append(frame)
    dropped = sum(len(cycles) for cycles in wanted.values())
    case.check_counts(frame, (READOUT_LAST + 1, 0, 0, dropped))
    case.facts.append(f"The status words must show {READOUT_LAST + 1} sets received and {dropped} "
                      f"packets dropped.")

    def drop_cycles(model):
        core = model.cores[0]
        drops = [cycle for cycle, name in core.count_events if name == "dropped_packets"]
        problems = []
        for period, cycles in wanted.items():
            seen = sorted(cycle for cycle in drops if cycle // PERIOD == period)
            print(f"  period {period}: drops in cycles {[cycle % PERIOD for cycle in seen]}, expected "
                  f"{[cycle % PERIOD for cycle in cycles]}")
            if seen != cycles:
                problems.append(f"period {period}: drops in cycles {seen}, expected {cycles}")
        others = sum(1 for cycle in drops if cycle // PERIOD not in wanted)
        if others:
            problems.append(f"{others} drops outside the periods of the orderings")
        return problems
    case.checks.append(drop_cycles)
    return case


CASES = {
    "workload": (case_workload, "sustained traffic, all 12 users found in every frame, the "
                 "cycle figure", "R2, R6"),
    "frames": (case_frames, "settings held over the frame overlap, search limit, a user "
               "that turns near, moving users, tap pair (t - 1, t)", "R1, R3, S1, S3, S4, S5, F1"),
    "replies": (case_replies, "replies of one to eight symbols, sidelobe before a strong "
                "arrival, arrivals between samples, a range on a quotient step, cancellation",
                "R2, R3, S2, S6"),
    "sets": (case_sets, "faulty, dropped and early sample sets, silent and disabled users, "
             "thresholds just above the largest M", "R5, R6"),
    "config": (case_config, "configuration at the full rate, malformed packets, packets for "
               "absent users, codes rewritten in use, an arrival confirmed at delay 447, a reply beyond its limit, "
               "telemetry under a Doppler shift", "R1, S1"),
    "core_reset": (case_core_reset, "core resets at the three phases, words at the first "
                   "edge, queued chips, a report cut short, a stronger second symbol, M above "
                   "2^21", "R2, R4, F2"),
    "both_resets": (case_both_resets, "overlapping and simultaneous resets, chips lost on "
                    "their way to the memory, stream resets at the three phases inside packets "
                    "and sets, resets with test_mode at 1, two lanes of a partition despreading "
                    "the same delays in each pass", "R4"),
    "trackers": (case_trackers, "a lower M above the threshold right after a near arrival, a "
                 "far reply rising one delay beyond its search limit", "S1, S2"),
    "counts": (case_counts, "status counts of release 1.2: events in and after the cut "
               "cycles, a core reset in mid-interval and one in a cut cycle, a stream reset "
               "next to each cut, a late first mark, the packet count stopping at 65,535",
               "R4, R6"),
    "absent_users": (case_absent_users, "packets for users 12 to 15 discarded without a "
                     "count, beside drops that still count", "R6"),
    "absent_packets": (case_absent_packets, "reference packets for users 12 to 15 cut short "
                       "by a header or a stream reset, payload words after a complete one, beside "
                       "drops that counted before", "R6"),
}

REVIEW = [
    ("R1", "frames (delays 440 and 447, pages 0 and 1, late write), config (writes up to cycle "
           "595 of period 31 used, later ones not, near user 6 confirmed at 447)"),
    ("R2", "replies (near users 7 and 6 of 4 and 8 symbols), workload (near users of 2 and 3 "
           "symbols), core_reset (near user 4 with a stronger second symbol)"),
    ("R3", "replies (near users at 152.5 and 217.25), frames (0.6 and 0.75), ``make residual``"),
    ("R4", "core_reset, both_resets (also with test_mode at 1)"),
    ("R5", "sets (9 users not found, disabled users 4 and 5), every case through its users not "
           "found, gate-level simulation from random starts"),
    ("R6", "sets (received, flagged and dropped counts), workload (cycle figure), counts "
           "(counts of each report interval at their cuts, the packet count stopping at 65,535)"),
    ("R7", "no case, trial synthesis"),
    ("R8", "no case, floorplan check and global-route congestion map"),
    ("R9", "no case, sign-off early run (sdc)"),
    ("S1", "frames (user 7 at L = 223, user 10 beyond L), config (user 0 beyond L), trackers "
           "(user 5 rising at L + 1)"),
    ("S2", "replies (near user 7, window opened by a sidelobe 17 samples early), trackers (near "
           "user 8 confirmed at the first fall of M)"),
    ("S3", "frames (near users 0 and 2 at t - 0.4 and t - 0.25, far users 8 and 11 inside)"),
    ("S4", "frames (user 2, pass 2 in frame 0, near in frame 1 at delay 10)"),
    ("S5", "frames (telemetry of user 2 in both frames)"),
    ("S6", "replies (near users 7 and 6, symbols of alternating sign)"),
    ("F1", "frames (users 0 and 6 move by 3 samples)"),
    ("F2", "core_reset (words during and right after each reset), both_resets (words right "
           "after the resets)"),
]


# Partition checks of single lanes

def last_delay_reply(case):
    """Strong far reply of user 1 at the last delay, with its text."""
    case.text.append(
        "User 1 is not near-enabled and replies at delay 447, the last delay, with amplitude "
        "170. Pass 2 confirms it there with no later delay, so its range comes from M(446) "
        "and M(447) alone, and M(447) is above 2^21. The generator checks that bit 21 of "
        "M(447) is set and that inverting bit 16 of M(446) moves the range.")
    return Arrival(1, LAST_DELAY, 170.0, 1, [], -0.6, 2.2)


def check_last_delay_reply(case, frame, arrival):
    def last_delay(model):
        report = case.report(model, frame).users[arrival.user]
        tracker = case.report(model, frame).state.trackers[1][arrival.user]
        moved = fraction_of_peak(tracker.best_mm1 ^ (1 << 16), tracker.best_m, 0)
        print(f"  user {arrival.user}: pass {report.reported_pass} arrival {report.best_t}, "
              f"M {report.magnitude:#x}, M(t - 1) {tracker.best_mm1:#x}, range {report.range_value / 256:.3f}, "
              f"{(report.best_t * 256 + moved) / 256:.3f} with bit 16 of M(t - 1) inverted")
        problems = []
        if report.reported_pass != 2 or report.best_t != LAST_DELAY or tracker.best_mp1:
            problems.append(f"user {arrival.user}: not confirmed by pass 2 at the last delay")
        if not report.magnitude & (1 << 21):
            problems.append(f"user {arrival.user}: bit 21 of M is clear")
        if report.best_t * 256 + moved == report.range_value:
            problems.append(f"user {arrival.user}: bit 16 of M(t - 1) does not move the range")
        return problems
    case.checks.append(last_delay)


def rewrite_far_cancel(case, frame, settings, user=0, far_user=1):
    """End the writes of a partition with the full cancellation threshold of a far user.

    A near user whose own threshold took the last value written to its partition would
    then no longer be near, so the generator checks that its report changes.
    """
    stream = case.stream
    address = register_address(far_user, CANCEL)
    stream.send(0, 40, register_packet(address, 0xFFFF))
    case.text.append(
        f"The last register write before frame 0 sets the cancellation threshold of far "
        f"user {far_user} to 0xFFFF, the value it already holds. The generator checks "
        f"that the report of near user {user}, in the same partition, changes if its own "
        f"threshold took that value.")
    header = header_word(0, register_address(user, CANCEL))

    def far_cancel(model):
        events = stream.all_events()
        index = next(index for index, event in enumerate(events)
                     if event[0] == STREAM_WORD and event[2] == header)
        payload = next(index for index in range(index + 1, len(events))
                       if events[index][0] == STREAM_WORD)
        changed = list(events)
        changed[payload] = (STREAM_WORD, events[payload][1], payload_word(0xFFFF))
        other = Model()
        other.run(changed)
        ours = case.report(model, frame).users[user]
        theirs = next(report for report in other.frames
                      if (report.epoch, report.frame) == (frame.epoch, frame.number)).users[user]
        print(f"  user {user}: near {ours.near}, near {theirs.near} with the last value written "
              f"to its partition as its cancellation threshold")
        return [] if ours.words != theirs.words else [f"user {user}: a cancellation threshold "
                                                      f"of 0xFFFF changes no report word"]
    case.checks.append(far_cancel)


def case_edges(name):
    path = CASE_DIR / name / "events.hex"
    if not path.exists():
        return None
    return next(edge for kind, edge, _ in read_entries(path) if kind == END)


def write_index():
    """Case list with run lengths, and the review rows that each case covers."""
    lines = ["Test cases", "==========", ""]
    lines += wrap_text(f"Every case is generated by ``{COMMAND}`` from the reference model in "
                       "``model/``, and each folder has its own README. The testbench runs one "
                       "case a run (``+test=NAME``). Lengths are in core cycles, and the bench "
                       "runs them all in turn, so their sum sets its run time.") + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - case", "     - frames",
              "     - periods", "     - cycles", "     - contents", "     - review rows"]
    total = 0
    for name, (_, summary, rows) in CASES.items():
        edges = case_edges(name)
        if edges is None:
            lines += [f"   * - ``{name}``", "     - missing", "     -", "     -", f"     - {summary}",
                      f"     - {rows}"]
            continue
        total += edges
        words = len(read_entries(CASE_DIR / name / "expect.hex"))
        lines += [f"   * - ``{name}``", f"     - {-(-words // FRAME_WORDS)}", f"     - {edges / PERIOD:.0f}",
                  f"     - {edges}", f"     - {summary}", f"     - {rows}"]
    lines += ["", *wrap_text(f"The cases take {total} core cycles in all. The frames column counts "
                             "the frames reported, of which the last one of ``core_reset`` and the "
                             "first one of ``counts`` are cut short by a reset."), ""]
    lines += ["Review coverage", "---------------", ""]
    lines += wrap_text("The rows of the design review and the cases that cover them.") + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - row", "     - covered by"]
    for row, cases in REVIEW:
        lines += [f"   * - {row}", f"     - {cases}"]
    (CASE_DIR / "README.rst").write_text("\n".join(lines) + "\n")
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the model.")
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    failed = []
    total_edges = 0
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        start = time.time()
        case = CASES[name][0]()
        events = case.stream.all_events()
        built = time.time()
        model = Model(hooks={"correlation": case.magnitudes, "despread": case.despreads})
        expected = model.run(events)
        modelled = time.time()
        print(f"case {name}: built in {built - start:.1f} s, modelled in {modelled - built:.1f} s, "
              f"{len(expected)} report words")
        problems = case.verify(model) + check_edges(case.stream, model)
        problems += [f"model guard: {guard}" for guard in model.guards]
        if problems:
            failed.append(name)
            for problem in problems:
                print(f"  FAIL {problem}")
            continue
        edges = case.write(expected)
        total_edges += edges
        print(f"case {name}: written, {edges} core edges")
    print(f"cases: {len(names) - len(failed)} of {len(names)} written, {total_edges} core edges in all")
    print(f"cases: index written, {write_index()} core edges over every case")
    if failed:
        print(f"cases failed: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
