# Test case generator

import argparse
import pathlib
import sys
import time

import numpy as np

from .core import FRAME, PERIOD, USERS, Model
from .scenario import (SLOTS, Stream, header_word, payload_word, reference_packet,
                       register_packet, sample_word, user_packets)
from .signals import (Arrival, combined_magnitude, frame_samples, make_codes, peak_magnitude,
                      random_bits, burst)
from .vectors import first_stream_edge, write_entries

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
COMMAND = "make cases"
CODE_SEED = 7


class Frame:
    """Arrivals of one frame and the report the case expects for them."""

    def __init__(self, epoch, number, arrivals, page=0):
        self.epoch = epoch
        self.number = number
        self.arrivals = arrivals
        self.page = page
        self.expect = {}
        self.users_reported = USERS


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

    def verify(self, model):
        problems = []
        for frame in self.frames:
            reports = [report for report in model.frames
                       if report.epoch == frame.epoch and report.frame == frame.number
                       and (report.complete or frame.users_reported < USERS)]
            if len(reports) != 1:
                problems.append(f"epoch {frame.epoch} frame {frame.number}: no complete report")
                continue
            report = reports[0]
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
                    line += (f"  t={arrival.delay:g} S={arrival.symbols} "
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
                rows.append((str(frame.epoch), str(frame.number), str(arrival.user), f"{arrival.delay:g}",
                             str(arrival.symbols), f"{arrival.amplitude:g}",
                             "".join(map(str, arrival.bits)) or "-", result))
        if not rows:
            return []
        if len(rows) > 20:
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
    taken = {core.epoch.release + 2 + cycle for core in model.cores for cycle, _ in core.epoch.words}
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


def user_settings(frame, codes, samples_float=None, detect_fraction=0.65, near_detect_fraction=0.6,
                  cancel_fraction=0.5, absent_margin=1.5, enabled=range(USERS), symbols=None):
    """Register words of every user of a frame, thresholds from the expected peaks.

    A threshold also clears, by a quarter, the largest M that the other replies leave in
    the user's code: all of them for a near user in pass 1, the far ones for pass 2.
    """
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
            if not arrival.near:
                others = far_only - own
            else:
                others = everything - own
            floor = combined_magnitude(others, codes[user]).max()
            fraction = near_detect_fraction if arrival.near else detect_fraction
            detect = max(fraction * peak, 1.25 * floor)
            if detect > 0.9 * peak:
                raise ValueError(f"user {user}: other replies reach {floor / peak:.2f} of its peak")
            cancel = threshold(peak, cancel_fraction) if arrival.near else 0xFFFF
            words += user_packets(user, codes[user], threshold(detect, 1.0), cancel, arrival.symbols,
                                  enable, arrival.near)
        else:
            source = samples_float if samples_float is not None else everything
            floor = combined_magnitude(source, codes[user]).max()
            detect = threshold(max(floor * absent_margin, 60 * 256), 1.0)
            words += user_packets(user, codes[user], detect, 0xFFFF, symbols or 1, enable, False)
    return words


def float_signal(arrivals, codes):
    signal = np.zeros((8, 512), complex)
    for arrival in arrivals:
        signal += burst(arrival, codes[arrival.user])
    return signal


def report_end_edge(stream, last_frame_period):
    """Edge of the last status word of the frame that starts at this period."""
    return stream.release + 3 + (last_frame_period + 543) * PERIOD + 591


def noise_sets(stream, rng, first_period, count, mark_first=False):
    samples = frame_samples([], None, rng)
    real, imag = samples
    for position in range(count):
        stream.sample_set(first_period + position, (real[:, position % 512], imag[:, position % 512]),
                          mark=mark_first and position == 0)


def busy_frame(rng, near_count=4, far_count=12, users=None):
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


# Define the cases
def case_workload():
    case = Case("workload", 101, [
        "Three frames of sustained traffic with a sample set in every period, each frame "
        "with all 16 users: four near users of two or three symbols, cancelled after "
        "pass 1, and twelve far users about 20 dB weaker, of one to three symbols, some of "
        "them inside a near reply. At most two far replies overlap. Every reply carries "
        "DPSK telemetry. The samples of each set are sent at stream cycles 10 to 17 of "
        "the period.",
        "The testbench takes its figure of core cycles for each sample set from this case."])
    stream = case.stream
    codes = codes_of(0)
    standard_start(case)
    frames = 3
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
    noise_sets(stream, case.rng, frames * FRAME, 32, mark_first=True)
    stream.end_after(report_end_edge(stream, (frames - 1) * FRAME))
    return case


def case_frames():
    case = Case("frames", 202, [
        "Two frames back to back. Frame 0 uses code page 0 and frame 1 code page 1, "
        "written while frame 0 runs, with its own solve coefficients and thresholds. In "
        "both frames a far user arrives at delay 440 and a near user at delay 447, the "
        "last delay searched, so that pass 2 and the cancellation of frame 0 run on into "
        "frame 1.",
        "A threshold write whose payload the core takes in cycle 598 of period 31 of "
        "frame 1 comes too late for that frame and must not be used."])
    stream = case.stream
    rng = case.rng
    pages = (0, 1)
    standard_start(case, 0)

    layouts = [
        [Arrival(3, 447, 48.0, 1, [], 0.35, 0.4, near=True),
         Arrival(9, 440, 5.0, 1, [], -0.6, 1.9),
         Arrival(12, 60, 47.0, 3, [1, 1], -0.9, 2.2, near=True),
         Arrival(1, 75, 5.5, 2, [0], 0.2, 0.1),
         Arrival(6, 210, 5.2, 4, [1, 0, 1], 1.0, 4.0),
         Arrival(14, 300, 6.0, 1, [], -0.3, 5.5)],
        [Arrival(5, 447, 50.0, 1, [], -0.75, 3.1, near=True),
         Arrival(12, 440, 5.2, 1, [], 0.5, 0.7),
         Arrival(0, 150, 46.0, 2, [1], 0.1, 1.2, near=True),
         Arrival(8, 170, 5.0, 3, [0, 1], -0.2, 2.6),
         Arrival(11, 20, 5.6, 2, [1], 0.8, 5.9),
         Arrival(15, 330, 5.4, 1, [], 0.0, 0.3)]]
    for number, (page, arrivals) in enumerate(zip(pages, layouts)):
        codes = codes_of(page)
        frame = Frame(0, number, arrivals, page)
        case.frames.append(frame)
        case.expect_arrivals(frame)
        samples = frame_samples(arrivals, codes, rng)
        stream.frame(number * FRAME, samples)
        signal = float_signal(arrivals, codes)
        words = user_settings(frame, codes, signal) + register_packet(0, page)
        if number == 0:
            stream.send(0, 40, words)
        else:
            load_page(stream, page, codes, 100)
            stream.send(200, 40, words)

    # Write too late for frame 1
    late_period = FRAME + 31
    late_user = 12
    late_cycle = 598
    payload_edge = stream.cycle_edge(late_period * PERIOD + late_cycle)
    stream.put_edge(payload_edge - 3, header_word(0, 0x100 + 16 * late_user))
    stream.put_edge(payload_edge, payload_word(0xFFFF))
    noise_sets(stream, rng, 2 * FRAME, 32, mark_first=True)
    stream.end_after(report_end_edge(stream, FRAME))
    return case


def single_frame(case, arrivals, page=0):
    """Codes, registers and the sample sets of one frame."""
    stream = case.stream
    codes = codes_of(page)
    standard_start(case, page)
    frame = Frame(0, 0, arrivals, page)
    case.frames.append(frame)
    stream.frame(0, frame_samples(arrivals, codes, case.rng))
    settings = user_settings(frame, codes, float_signal(arrivals, codes))
    stream.send(0, 40, settings + register_packet(0, page))
    return frame


def finish_single(case):
    """Sets of the 32 periods that the report of frame 0 needs, then the end."""
    noise_sets(case.stream, case.rng, FRAME, 32, mark_first=True)
    case.stream.end_after(report_end_edge(case.stream, 0))


def case_bursts():
    case = Case("bursts", 303, [
        "One frame of replies from one to eight symbols, each with DPSK telemetry. Near "
        "user 2 sends 4 symbols and near user 6 sends 8. Far users about 20 dB below "
        "them arrive inside both near replies and are found in pass 2, at their own "
        "delays, after the near replies are cancelled. The near users are reported from "
        "pass 1 with their range and telemetry bits."])
    case.range_tolerance = 0.1
    arrivals = [
        Arrival(2, 20, 50.0, 4, [1, 0, 1], 0.45, 0.3, near=True),
        Arrival(6, 170, 48.0, 8, [0, 1, 1, 0, 1, 0, 0], -0.7, 2.0, near=True),
        Arrival(9, 62, 5.0, 2, [1], -0.2, 1.1),
        Arrival(13, 205, 5.0, 3, [1, 1], 0.9, 4.4),
        Arrival(11, 330, 5.2, 1, [], 0.1, 2.9),
        Arrival(0, 286, 5.5, 5, [0, 1, 0, 0], -1.0, 5.1),
        Arrival(14, 0, 5.3, 7, [1, 0, 0, 1, 1, 0], 0.6, 0.9),
        Arrival(5, 420, 5.8, 1, [], -0.4, 3.3)]
    frame = single_frame(case, arrivals)
    case.expect_arrivals(frame)
    finish_single(case)
    return case


def case_fractions():
    case = Case("fractions", 404, [
        "One frame with three near users at delays 30.0, 150.25 and 280.5 samples, each "
        "a two-symbol reply, made by linear interpolation of the chip sequence between "
        "neighbouring samples. The later two are stronger (amplitudes 56 and 76 against "
        "48) so that their lower peaks still clear the correlation of the others. Each near reply holds a far user about 20 dB weaker at an "
        "integer delay, which pass 2 must find after the near reply is cancelled. Two "
        "lone far users at 230.75 and 400.25 give pass-2 ranges between samples."])
    case.range_tolerance = 0.35
    arrivals = [
        Arrival(1, 30.0, 48.0, 2, [1], 0.3, 0.2, near=True),
        Arrival(5, 150.25, 56.0, 2, [0], -0.5, 1.7, near=True),
        Arrival(12, 280.5, 76.0, 2, [1], 0.8, 3.0, near=True),
        Arrival(8, 52, 5.0, 1, [], -0.9, 0.6),
        Arrival(10, 171, 5.0, 1, [], 0.2, 2.2),
        Arrival(3, 300, 5.0, 1, [], -0.1, 4.8),
        Arrival(7, 230.75, 5.5, 1, [], 1.1, 1.3),
        Arrival(14, 400.25, 5.5, 1, [], -1.2, 5.6)]
    frame = single_frame(case, arrivals)
    case.expect_arrivals(frame)
    finish_single(case)
    return case


def case_silent():
    case = Case("silent", 505, [
        "One frame in which no user is found. User 4 replies strongly at delay 40 but is "
        "disabled (its near enable is set, its enable is not), so it is neither tracked "
        "nor cancelled. User 10 is enabled and replies at delay 150, below its detection "
        "threshold. Every other user is enabled with a threshold above the correlation "
        "that these replies leave in its code. From period 240 of the frame to the end "
        "of the run the stream carries no sample words, so those sets are dropped, and "
        "frame 1 starts without a mark. All 16 report blocks are zero except the user "
        "number."])
    stream = case.stream
    codes = codes_of(0)
    disabled = Arrival(4, 40, 50.0, 2, [1], 0.4, 1.0, near=True)
    weak = Arrival(10, 150, 2.0, 1, [], -0.3, 2.0)
    frame = Frame(0, 0, [disabled, weak])
    case.frames.append(frame)
    for user in (4, 10):
        case.expect(frame, user, found=False)
    standard_start(case)
    samples = frame_samples(frame.arrivals, codes, case.rng)
    stream.frame(0, samples, count=240)
    signal = float_signal(frame.arrivals, codes)
    words = []
    for user in range(USERS):
        floor = combined_magnitude(signal, codes[user]).max()
        if user == 4:
            words += user_packets(user, codes[user], threshold(peak_magnitude(disabled, codes[4]), 0.6),
                                  threshold(peak_magnitude(disabled, codes[4]), 0.5), 2, False, True)
        elif user == 10:
            detect = max(2.0 * peak_magnitude(weak, codes[10]), 1.5 * floor)
            words += user_packets(user, codes[user], threshold(detect, 1.0))
        else:
            words += user_packets(user, codes[user], threshold(floor, 1.5), near=user % 3 == 0,
                                  cancel=threshold(floor, 2.0), symbols=1 + user % 4)
    stream.send(0, 40, words + register_packet(0, 0))
    stream.end_after(report_end_edge(stream, 0))
    return case


def noise_values(rng):
    real, imag = frame_samples([], None, rng)
    return real[:, 0], imag[:, 0]


def put_words(stream, period, slots, words):
    for slot, word in zip(slots, words):
        stream.put(period, slot, word)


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
        "its element 0 in cycle 514 of the period before, both good. Period 0 of frame 1 "
        "has no mark. A near reply (delay 40, 3 symbols) and a far one (delay 65) cover "
        "the faulty sets 50 to 101, so the values written for them reach the reports."])
    stream = case.stream
    rng = case.rng
    codes = codes_of(0)
    start = 3
    arrivals = [Arrival(2, 40, 48.0, 3, [1, 0], 0.5, 0.7, near=True),
                Arrival(9, 65, 5.5, 2, [1], -0.4, 2.1),
                Arrival(12, 190, 5.5, 2, [0], 0.9, 4.0)]
    frame = Frame(0, 0, arrivals)
    case.frames.append(frame)
    case.expect_arrivals(frame)
    standard_start(case)
    signal = float_signal(arrivals, codes)
    stream.send(0, 40, user_settings(frame, codes, signal) + register_packet(0, 0))

    # Send sets before the first mark
    stream.sample_set(0, noise_values(rng))
    real, imag = noise_values(rng)
    for element in range(3):
        stream.put(2, 10 + element, sample_word(element, real[element], imag[element]))

    # Send frame 0 with faulty sets
    samples = frame_samples(arrivals, codes, rng)
    real, imag = samples
    faulty = {50, 60, 70, 80, 90, 100, 101, 200, 210}
    stream.frame(start, samples, skip=faulty)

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
    noise_sets(stream, rng, start + FRAME, 32, mark_first=False)
    stream.end_after(report_end_edge(stream, start))

    def counts(model):
        status = model.frames[0].status
        wanted = (537, 8, 1, 0)
        if status != wanted:
            return [f"status counts {status}, expected {wanted}"]
        return []
    case.checks.append(counts)
    case.facts.append("The status words of frame 0 must show 537 sets received, 8 flagged, 1 "
                      "dropped and no packet dropped.")
    return case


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
        "stream cycle stays empty). Reference packets load page 0 in periods 0 to 15 "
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
        "While frame 0 runs, periods 150 and 151 rewrite the codes of users 11 and 13 on "
        "page 0, the page in use. User 11 replied at delay 100 with its old code, which "
        "pass 2 no longer sees, so it is not found. User 13 replies at delay 300 with its "
        "new code and is found."])
    stream = case.stream
    rng = case.rng
    page0 = codes_of(0)
    other = codes_of(2)
    newer = codes_of(3)

    # Derive codes that frame 0 sees
    codes = [list(code) for code in page0]
    codes[4] = other[4][:16] + page0[4][16:]
    codes[7] = other[7][:16] + page0[7][16:]
    codes[13] = newer[13]
    arrivals = [Arrival(4, 60, 5.5, 1, [], 0.3, 1.0),
                Arrival(7, 120, 48.0, 2, [1], -0.6, 2.5, near=True),
                Arrival(1, 250, 5.5, 1, [], 0.7, 0.4),
                Arrival(13, 300, 5.5, 1, [], -0.2, 5.0)]
    w_arrival = Arrival(11, 100, 5.5, 1, [], 0.1, 3.3)
    frame = Frame(0, 0, arrivals + [w_arrival])
    case.frames.append(frame)
    case.expect_arrivals(frame)
    case.expect(frame, 11, found=False)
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
    defined = [0] + [0x100 + 16 * user + field for user in range(USERS) for field in range(6)]

    def garbage(count):
        return [(int(rng.choice(defined)), int(rng.integers(0, 1 << 24))) for _ in range(count)]

    def fill(period, words_before, packet, words_after):
        """Five register writes, a packet at stream cycle 18, then register writes to 198."""
        put_words(stream, period, range(0, 10), register_words(words_before))
        put_words(stream, period, range(18, 18 + len(packet)), packet)
        slots = range(18 + len(packet), 18 + len(packet) + 2 * len(words_after))
        put_words(stream, period, slots, register_words(words_after))

    final_sequence = final * 2
    for period in range(60):
        if period < 16:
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
                      + [header_word(0, 0x103)]
                      + reference_packet(6, 2, other[2])[:6])
        room = (SLOTS - 1 - 18 - len(packet)) // 2
        if period in (30, 31):
            before, after = final_sequence[:5], final_sequence[5:5 + room]
            del final_sequence[:5 + room]
            if period == 31:
                after = after[:room - 2] + [(0x110, 0xFFFF), user1_detect]
        else:
            before, after = garbage(5), garbage(room)
        fill(period, before, packet, after)

    # Rewrite codes of the page in use
    for period, user in ((150, 11), (151, 13)):
        stream.send(period, 40, reference_packet(0, user, newer[user]))
    noise_sets(stream, rng, FRAME, 32, mark_first=True)
    stream.end_after(report_end_edge(stream, 0))

    def counts(model):
        status = model.frames[0].status
        wanted = (544, 0, 0, 12)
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
    case.checks += [counts, settings]
    case.facts.append("The status words must show 12 packets dropped: the two cut short and the "
                      "stray word of period 18, and nine in period 20.")
    return case


def next_stream_edge(edge):
    return -(-edge // 3) * 3


def core_first_edge(release):
    """First stream edge whose word the core takes after its reset is released."""
    return next_stream_edge(release + 4)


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
    stream.put_edge(first_edge, header_word(0, 0x102 + 16 * user))
    stream.put_edge(first_edge + 3, payload_word(control))


def frame_with_key_user(case, epoch, arrivals, key_user, page=0, first_period=0, sets=FRAME + 32):
    """Sample sets and registers of a frame whose key user is enabled by a single write."""
    stream = case.stream
    codes = codes_of(page)
    frame = Frame(epoch, 0, arrivals, page)
    case.frames.append(frame)
    case.expect_arrivals(frame)
    samples = frame_samples(arrivals, codes, case.rng)
    stream.frame(first_period, samples, count=min(sets, FRAME))
    if sets > FRAME:
        noise_sets(stream, case.rng, first_period + FRAME, sets - FRAME, mark_first=True)
    pairs = register_pairs(user_settings(frame, codes, float_signal(arrivals, codes)))
    pairs.append((0, page))
    control = next(value for address, value in pairs if address == 0x102 + 16 * key_user)
    pairs = [pair for pair in pairs if pair[0] != 0x102 + 16 * key_user]
    stream.send(first_period, 40, register_words(pairs))
    return frame, control


def case_core_reset():
    case = Case("core_reset", 808, [
        "Three core resets of the minimum length (12 core cycles), asserted a quarter "
        "core period after edges that are 0, 1 and 2 modulo 3, each in the middle of a "
        "reference packet and of a sample set (elements 0 to 3 taken, element 4 sent at "
        "stream cycle 14 and lost). The chips of the cut packet were queued but not yet "
        "written, so the reset must discard them and user 3 keeps its code. The memories "
        "keep the codes of page 0, loaded before the first reset.",
        "After each release a payload word is sent at the stream edge just before the "
        "first one the core may take (it must be lost) and a register write starts at "
        "that first edge. The write is the only one that enables the key user of the "
        "frame (users 5, 6 and 14). Each reset is followed by a frame-start mark and a "
        "frame. The first reset comes during the set-up traffic, the second during "
        "frame 1 after the report of frame 0, the third during the report of frame 0, "
        "which stops after user 7. The last frame is reported in full."])
    stream = case.stream
    rng = case.rng
    garbage_code = codes_of(4)[3]

    # Send set-up traffic
    standard_start(case)
    noise_sets(stream, rng, 0, 18, mark_first=True)
    stream.send(0, 40, register_words([(0x102 + 16 * user, 0x0B) for user in range(USERS)]))

    layouts = [
        (5, [Arrival(3, 50, 48.0, 2, [1], 0.4, 0.3, near=True), Arrival(5, 70, 5.5, 1, [], -0.3, 1.5),
             Arrival(10, 200, 5.5, 2, [0], 0.8, 2.5)]),
        (6, [Arrival(3, 120, 49.0, 3, [0, 1], -0.5, 0.8, near=True), Arrival(6, 140, 5.5, 2, [1], 0.2, 4.1),
             Arrival(2, 330, 5.5, 1, [], -1.0, 3.7)]),
        (14, [Arrival(3, 300, 47.0, 2, [1], 0.9, 5.2, near=True), Arrival(14, 320, 5.5, 1, [], 0.5, 0.9),
              Arrival(1, 30, 5.5, 3, [1, 1], -0.6, 2.2)])]
    cut_periods = (18, 560, 536)
    for index, ((key_user, arrivals), cut_period) in enumerate(zip(layouts, cut_periods)):
        edge = interrupted_traffic(stream, cut_period, 0, 3, garbage_code, noise_values(rng))
        assert_edge = edge - (0, 2, 1)[index]
        stream.core_reset(assert_edge, 12)
        sets = FRAME + 32 if index == 2 else cut_periods[index + 1]
        frame, control = frame_with_key_user(case, index + 1, arrivals, key_user, sets=sets)
        release_words(stream, core_first_edge(stream.release), key_user, control)
        if index == 1:
            frame.users_reported = 8
    stream.end_after(report_end_edge(stream, 0))
    return case


def case_stream_reset():
    case = Case("stream_reset", 909, [
        "Three stream resets of the minimum length (12 core cycles) in periods 20, 24 and "
        "28 of frame 0, asserted a quarter core period after edges that are 0, 1 and 2 "
        "modulo 3. Each comes after the header and 6 payload words of a reference packet "
        "for a user of page 0 (users 2, 6 and 10) and after elements 0 to 3 of the sample "
        "set. Element 4, sent at stream cycle 14, is lost. The core drops the open packet "
        "and counts it, and writes the 12 chips already queued, so these users reply "
        "with codes that are new in chips 0 to 11 only.",
        "After each release a payload word is sent at the second stream edge (it must be "
        "lost) and a register write starts at the third, the first that can be taken. "
        "It is the only write that enables the key user (users 3, 7 and 11). Elements 5 "
        "to 7 of the set follow, so the set is flagged for its missing element 4. Frame "
        "timing is kept."])
    case.range_tolerance = 0.1
    stream = case.stream
    rng = case.rng
    page0 = codes_of(0)
    fresh = codes_of(5)
    codes = [list(code) for code in page0]
    for user in (2, 6, 10):
        codes[user] = fresh[user][:12] + page0[user][12:]

    arrivals = [Arrival(2, 40, 5.5, 1, [], 0.3, 1.0), Arrival(3, 90, 5.5, 2, [1], -0.5, 2.0),
                Arrival(6, 150, 48.0, 2, [0], 0.7, 3.0, near=True), Arrival(7, 170, 5.5, 1, [], -0.1, 4.0),
                Arrival(10, 260, 5.5, 2, [1], 1.0, 5.0), Arrival(11, 350, 5.5, 3, [0, 1], -0.9, 0.5)]
    standard_start(case)
    frame = Frame(0, 0, arrivals)
    case.frames.append(frame)
    case.expect_arrivals(frame)
    samples = frame_samples(arrivals, dict(enumerate(codes)), rng)
    real, imag = samples
    reset_periods = {20: (2, 3), 24: (6, 7), 28: (10, 11)}
    stream.frame(0, samples, skip=set(reset_periods))
    pairs = register_pairs(user_settings(frame, codes, float_signal(arrivals, dict(enumerate(codes)))))
    pairs.append((0, 0))
    controls = {}
    for _, key_user in reset_periods.values():
        address = 0x102 + 16 * key_user
        controls[key_user] = next(value for a, value in pairs if a == address)
        pairs = [pair for pair in pairs if pair[0] != address]
    stream.send(0, 40, register_words(pairs))

    for index, (period, (user, key_user)) in enumerate(reset_periods.items()):
        edge = interrupted_traffic(stream, period, 0, user, fresh[user], (real[:, period], imag[:, period]),
                                   payloads=6)
        assert_edge = edge - (0, 2, 1)[index]
        stream.stream_reset(assert_edge, 12)
        first = first_stream_edge(assert_edge + 12)
        release_words(stream, first, key_user, controls[key_user])
        for element in range(5, 8):
            stream.put_edge(first + 3 * (element - 3),
                            sample_word(element, int(real[element, period]), int(imag[element, period])))
    noise_sets(stream, rng, FRAME, 32, mark_first=True)
    stream.end_after(report_end_edge(stream, 0))

    def counts(model):
        status = model.frames[0].status
        wanted = (541, 3, 0, 3)
        return [] if status == wanted else [f"status counts {status}, expected {wanted}"]
    case.checks.append(counts)
    case.facts.append("The status words must show 541 sets received, 3 flagged and 3 packets "
                      "dropped.")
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


def garbage_traffic(stream, rng, first_period, periods):
    for period in range(first_period, first_period + periods):
        slots = [slot for slot in range(SLOTS) if rng.random() < 0.6]
        put_words(stream, period, slots, garbage_words(rng, len(slots)))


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
        "Two more periods of random traffic follow, then both resets together at the "
        "minimum length. The stream edge before the third stream edge after release is "
        "one that the core alone would take, and its payload word must be lost. The third "
        "edge starts the only register write that enables user 6. Then page 5 is loaded "
        "for users 1 to 15 and a normal frame runs and is reported."])
    stream = case.stream
    rng = case.rng
    codes = codes_of(5)

    # Overlap the two resets
    garbage_traffic(stream, rng, 0, 3)
    assert_edge = stream.slot_edge(3, 20) - 2
    stream.core_reset(assert_edge, 12)
    stream.stream_reset(assert_edge + 5, 15)
    first = max(core_first_edge(assert_edge + 12), first_stream_edge(assert_edge + 20))
    stream.edge_pairs.append((first - 3, first))
    stream.put_edge(first - 3, header_word(1, (5 << 8) | 1))
    packet = reference_packet(5, 0, codes[0])
    for index, word in enumerate(packet):
        stream.put_edge(first + 3 * index, word)

    # Assert both resets together
    garbage_traffic(stream, rng, 1, 2)
    assert_edge = stream.slot_edge(3, 20) - 1
    stream.core_reset(assert_edge, 12)
    stream.stream_reset(assert_edge, 12)
    first = max(core_first_edge(assert_edge + 12), first_stream_edge(assert_edge + 12))
    key_user = 6

    # Run a normal frame
    load_page(stream, 5, codes, 0, users=range(1, USERS))
    arrivals = [Arrival(0, 80, 5.5, 2, [1], 0.2, 0.4), Arrival(6, 160, 5.5, 1, [], -0.7, 1.4),
                Arrival(11, 200, 49.0, 3, [1, 0], 0.5, 2.4, near=True),
                Arrival(15, 240, 5.5, 2, [0], 1.1, 3.4)]
    _, control = frame_with_key_user(case, 2, arrivals, key_user, page=5)
    release_words(stream, first, key_user, control)
    stream.end_after(report_end_edge(stream, 0))
    return case


CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "bursts": case_bursts,
    "fractions": case_fractions,
    "silent": case_silent,
    "sets": case_sets,
    "config": case_config,
    "core_reset": case_core_reset,
    "stream_reset": case_stream_reset,
    "both_resets": case_both_resets,
}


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
        case = CASES[name]()
        events = case.stream.all_events()
        built = time.time()
        model = Model()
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
    if failed:
        print(f"cases failed: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
