# Model self-checks

import argparse
import math
import sys

import numpy as np

from .arith import cordic_phase, fraction_of_peak, solve, solve_coefficients
from .core import (CONTROL, DETECT, FRAME, PERIOD, USERS, Core, FrameState, Memories, Model,
                   UserSettings, register_address)
from .scenario import (Stream, header_word, payload_word, reference_packet, register_packet,
                       sample_word)
from .residual import run_frame
from .signals import make_codes
from .vectors import CORE_RESET, END, STREAM_RESET, STREAM_WORD, TEST_MODE, split_epochs

CHECKS = {}


def check(function):
    CHECKS[function.__name__.replace("check_", "")] = function
    return function


def test_codes():
    return make_codes(np.random.default_rng(7), count=4, candidates=60)


def stored_correlation(samples, chips, delay):
    """s(y) of one delay, written out term by term."""
    real = imag = 0
    for k, (chip_real, chip_imag) in enumerate(chips):
        sample_real, sample_imag = samples[delay + k]
        real += sample_real * chip_real + sample_imag * chip_imag
        imag += sample_imag * chip_real - sample_real * chip_imag
    return real >> 6, imag >> 6


@check
def check_solve(bad):
    """The 2x2 solve returns the amplitudes of a two-tap reply within one LSB."""
    rng = np.random.default_rng(1)
    worst = 0
    for chips in test_codes():
        g, h_real, h_imag = solve_coefficients(chips)
        if bad:
            h_imag = -h_imag
        for _ in range(20):
            a0 = (int(rng.integers(-100, 101)), int(rng.integers(-100, 101)))
            a1 = (int(rng.integers(-100, 101)), int(rng.integers(-100, 101)))
            samples = [(0, 0)] * 80
            for k in range(33):
                real = imag = 0
                if k < 32:
                    real += a0[0] * chips[k][0] - a0[1] * chips[k][1]
                    imag += a0[0] * chips[k][1] + a0[1] * chips[k][0]
                if k >= 1:
                    real += a1[0] * chips[k - 1][0] - a1[1] * chips[k - 1][1]
                    imag += a1[0] * chips[k - 1][1] + a1[1] * chips[k - 1][0]
                samples[10 + k] = (real, imag)
            y0 = stored_correlation(samples, chips, 10)
            y1 = stored_correlation(samples, chips, 11)
            got0, got1 = solve(g, h_real, h_imag, y0, y1)
            worst = max(worst, *(abs(x - y) for x, y in zip(got0 + got1, a0 + a1)))
    return worst <= 1, f"largest amplitude error {worst} LSB"


def tracker_core():
    memories = Memories()
    core = Core.__new__(Core)
    core.memories = memories
    users = [UserSettings() for _ in range(USERS)]
    users[0] = UserSettings(detect=1000, cancel=1 << 30, enable=True, symbols=1)
    core.state = FrameState(frame=0, page=0, users=users)
    return core


@check
def check_tracker(bad):
    """A planted arrival after weaker sidelobes is found, with its neighbours and fraction."""
    values = [100] * 448
    for delay, value in ((180, 1500), (181, 900), (190, 2500), (191, 1800)):
        values[delay] = value
    values[199], values[200], values[201] = 6000, 9000, 7000
    if bad:
        values[150] = 1200
    core = tracker_core()
    current = [(0, 0)] * 8
    for delay, value in enumerate(values):
        core.track(1, 0, delay, value, current)
    core.end_pass(1)
    tracker = core.state.trackers[1][0]
    fraction = fraction_of_peak(tracker.best_mm1, tracker.best_m, tracker.best_mp1)
    good = (tracker.has_best and tracker.best_t == 200 and tracker.best_mm1 == 6000
            and tracker.best_mp1 == 7000 and tracker.pair == 1 and fraction > 0)
    return good, f"best_t {tracker.best_t}, M {tracker.best_mm1}/{tracker.best_m}/{tracker.best_mp1}, fraction {fraction}"


@check
def check_cordic(bad):
    """CORDIC phases agree with atan2 within 4 units of 2 pi / 65536 from magnitude 2^14 on."""
    rng = np.random.default_rng(2)
    worst = 0
    for _ in range(4000):
        magnitude = 2 ** rng.uniform(14, 19)
        angle = rng.uniform(-math.pi, math.pi)
        x0, y0 = int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))
        phase = cordic_phase(y0, x0) if bad else cordic_phase(x0, y0)
        exact = math.atan2(y0, x0) * 65536 / (2 * math.pi)
        error = (phase - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    return worst <= 4, f"largest error {worst:.2f} units"


@check
def check_interpolation(bad):
    """The range fraction of a sampled parabola matches its vertex within 1/128 sample."""
    worst = 0
    for offset in np.linspace(-0.45, 0.45, 19):
        samples = [int(1_000_000 - 200_000 * (k - offset) ** 2) for k in (-1, 0, 1)]
        if bad:
            samples.reverse()
        fraction = fraction_of_peak(*samples)
        worst = max(worst, abs(fraction - offset * 256))
    return worst <= 2, f"largest error {worst:.2f} / 256 sample"


@check
def check_correlation(bad):
    """Pass values of the model equal a direct correlation of the buffer and the code."""
    rng = np.random.default_rng(3)
    codes = test_codes()
    model = Model()
    real = rng.integers(-2048, 2048, (8, FRAME))
    imag = rng.integers(-2048, 2048, (8, FRAME))
    model.memories.buffer[..., 0] = real
    model.memories.buffer[..., 1] = imag
    for user in range(USERS):
        model.memories.reference[0, user] = codes[user % 4]
    model.memories.reference_written[:] = True
    core = Core(model.memories, None, 0)
    core.state = FrameState(frame=0, page=0, users=[UserSettings() for _ in range(USERS)])
    worst = 0
    for delay in (0, 123, 447):
        _, stored = core.correlate(0, delay)
        for user in (0, 5, USERS - 1):
            chips = codes[user % 4] if not bad else codes[(user + 1) % 4]
            for element in (0, 3, 7):
                samples = list(zip(real[element].tolist(), imag[element].tolist()))
                expected = stored_correlation(samples, chips, delay)
                got = stored[user][element]
                worst = max(worst, abs(got[0] - expected[0]), abs(got[1] - expected[1]))
    return worst == 0, f"largest difference {worst}"


@check
def check_stream_timing(bad):
    """Words are taken from core edge K + 4 and from the third stream edge after release."""
    events = [(CORE_RESET, 0, 12), (STREAM_RESET, 0, 9)]
    for edge in range(3, 40, 3):
        events.append((STREAM_WORD, edge, edge))
    events += [(STREAM_RESET, 20, 12), (END, 60, 0)]
    epochs, _ = split_epochs(events)
    taken = [data for _, data in epochs[0].words]
    expected = [18, 39] if not bad else [15, 18, 39]
    return taken == expected, f"taken words {taken}"


@check
def check_bypass_timing(bad):
    """With test_mode at 1, words are taken from core edge K + 2 and from the first stream edge after release."""
    events = [(CORE_RESET, 0, 12), (STREAM_RESET, 0, 12), (TEST_MODE, 30, 0 if bad else 1)]
    for edge in range(3, 100, 3):
        events.append((STREAM_WORD, edge, edge))
    events += [(CORE_RESET, 40, 12), (STREAM_RESET, 70, 12), (TEST_MODE, 95, 0), (END, 100, 0)]
    epochs, _ = split_epochs(events)
    taken = [data for _, data in epochs[1].words]
    expected = list(range(54, 70, 3)) + list(range(84, 100, 3))
    return taken == expected, f"taken words after the second core reset {taken}"


def short_stream(extra_faults):
    stream = Stream()
    codes = test_codes()
    zeros = np.zeros((8, 8), int)
    for period in range(8):
        if period == 3 or (extra_faults and period == 6):
            stream.put(period, 10, sample_word(0, 1, 1))
            continue
        if period == 5:
            continue
        stream.sample_set(period, (zeros[:, period], zeros[:, period]), mark=period in (0, 4))
    stream.send(1, 40, [payload_word(7)] + register_packet(0x107, 1) + reference_packet(1, 2, codes[0])[:5]
                + [header_word(0, 0)])
    stream.end_after(stream.slot_edge(8, 0))
    return stream


@check
def check_set_counts(bad):
    """Set and packet counts of a short stream with known faults."""
    model = Model()
    model.run(short_stream(bad).all_events())
    core = model.cores[0]
    counts = (core.received, core.flagged, core.dropped_sets, core.dropped_packets)
    return counts == (5, 2, 1, 3), f"received, flagged, dropped sets, dropped packets {counts}"


def cut_stream(late, strays=0):
    """Frame 0 to its report, with a packet drop in the cut cycle of status 1 and one after it.

    Words are taken in cycles that are 0 modulo 3. Set 539 is flagged and set 540
    dropped, on either side of the cuts. With late set, the drops come 3 cycles later.
    """
    stream = Stream(release=13)
    zeros = np.zeros(8, int)
    for period in range(541):
        if period == 539:
            for element in range(7):
                stream.put(period, 10 + element, sample_word(element, 0, 0))
        elif period != 540:
            stream.sample_set(period, (zeros, zeros), mark=period in (0, FRAME))
    if strays:
        stream.send(20, 0, [payload_word(index) for index in range(strays)]
                    + [header_word(0, 0x100)] + [header_word(2, 0)] * 4)
    base = 539 * PERIOD + 3 * int(late)
    stream.put_edge(stream.cycle_edge(base + 585), header_word(0, 0x100))
    stream.put_edge(stream.cycle_edge(base + 588), header_word(0, 0x101))
    stream.stream_reset(stream.cycle_end_edge(base + 588), 12)
    stream.end_after(stream.cycle_end_edge(540 * PERIOD + 599))
    model = Model()
    model.run(stream.all_events())
    return model


@check
def check_count_cuts(bad):
    """A drop in the cut cycle is reported, one in the cycle after it and the sets after the cut are not."""
    core = cut_stream(bad).cores[0]
    reported = core.frames[0].status if core.frames else None
    running = (core.received, core.flagged, core.dropped_sets, core.dropped_packets)
    good = reported == (539, 1, 0, 1) and running == (0, 0, 1, 1)
    return good, f"reported {reported}, counted after the cuts {running}"


@check
def check_count_limit(bad):
    """A packet count passes 65,535 by a double drop at 65,534 and stops there."""
    strays = 65534 - 6 if bad else 65534
    core = cut_stream(False, strays).cores[0]
    reported = core.frames[0].status[3] if core.frames else None
    return reported == 0xFFFF, f"{strays} stray payload words, then a double drop: {reported} reported"


@check
def check_cut_guard(bad):
    """The model's check of its cuts is silent on its own counts and flags a count off by one."""
    core = cut_stream(False).cores[0]
    if bad:
        name, start, end, value = core.cuts[-1]
        core.cuts[-1] = (name, start, end, value + 1)
    core.guards = []
    core.check_cuts()
    return not core.guards, f"{len(core.cuts)} cuts, guards {core.guards}"


@check
def check_absent_users(bad):
    """A register write and a reference packet for users 12 and 13 are discarded without a count."""
    first = USERS - 2 if bad else USERS
    stream = Stream()
    stream.send(0, 40, register_packet(register_address(first, CONTROL), 0x0B)
                + reference_packet(0, first + 1, test_codes()[0]))
    stream.end_after(stream.slot_edge(2, 0))
    model = Model()
    model.run(stream.all_events())
    core = model.cores[0]
    registers = core.live_registers(core.epoch.last_cycle)
    enabled = [user for user in range(USERS) if registers[(user, CONTROL)]]
    written = int(model.memories.reference_written.sum())
    good = core.dropped_packets == 0 and not written and not enabled
    return good, (f"users {first} and {first + 1}: {core.dropped_packets} packets dropped, "
                  f"{written} chips written, users enabled {enabled}")


def captured_threshold(payload_cycle):
    """Threshold of user 1 captured for frame 0 after a write taken in a cycle of period 31."""
    stream = Stream()
    zeros = np.zeros(8, int)
    for period in range(34):
        stream.sample_set(period, (zeros, zeros), mark=period == 0)
    stream.send(0, 40, register_packet(register_address(1, DETECT), 5))
    edge = stream.cycle_edge(31 * PERIOD + payload_cycle)
    stream.put_edge(edge - 3, header_word(0, register_address(1, DETECT)))
    stream.put_edge(edge, payload_word(77))
    stream.end_after(stream.slot_edge(33, 0))
    model = Model()
    model.run(stream.all_events())
    return model.cores[0].state.users[1].detect // 256


@check
def check_register_latency(bad):
    """A write taken in cycle 595 of period 31 reaches the capture, one in cycle 598 does not."""
    late_cycle = 595 if bad else 598
    captured = (captured_threshold(595), captured_threshold(late_cycle))
    return captured == (77, 5), f"captured thresholds after writes in cycles 595 and {late_cycle}: {captured}"


@check
def check_cancellation(bad):
    """A lone near reply a quarter sample late is cancelled below -25 dB."""
    interpolation = "sinc" if bad else "linear"
    energy, residual = run_frame(np.random.default_rng(4), 0.25, interpolation, traffic=False)
    ratio = 10 * math.log10(residual / energy)
    return ratio < -25, f"residual {ratio:.1f} dB with {interpolation} interpolation"


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--bad", action="store_true",
                        help="feed every check a bad input; each one must then fail")
    parser.add_argument("names", nargs="*", help="checks to run, all when none is given")
    arguments = parser.parse_args()
    failures = 0
    for name in arguments.names or list(CHECKS):
        try:
            passed, detail = CHECKS[name](arguments.bad)
        except Exception as error:
            passed, detail = False, f"raised {type(error).__name__}: {error}"
        failures += not passed
        print(f"check {name}: {'pass' if passed else 'FAIL'} ({detail})")
    total = len(arguments.names or CHECKS)
    if arguments.bad:
        print(f"model-check-bad: {failures} of {total} checks failed on bad inputs")
        sys.exit(0 if failures == total else 1)
    print(f"model-check: {total - failures} of {total} checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
