#!/usr/bin/env python3
"""Derived stimuli for the gating comparison"""

import argparse
import pathlib
import sys

STREAM, CORE_RESET, STREAM_RESET, END, TEST_MODE = 0x01, 0x02, 0x03, 0x04, 0x05
PERIOD = 600
FRAME = 512
ENTRY_LIMIT = 131072
RESET_MINIMUM = 12
CONTROL = 0x102
ENABLE = 0x8


class Case:
    """Events of one committed case with its frame timing"""

    def __init__(self, folder, name):
        self.name = name
        path = folder / name / "events.hex"
        self.events = []
        for number, line in enumerate(path.read_text().split(), 1):
            value = int(line, 16)
            self.events.append((value >> 72, (value >> 40) & 0xFFFFFFFF, value & 0xFFFFFFFF))
        if not self.events or self.events[-1][0] != END:
            raise ValueError(f"{path}: no end event")
        if any(kind == TEST_MODE for kind, _, _ in self.events):
            raise ValueError(f"{path}: test_mode events are not handled")

        # Place cycle 0 after the reset held from the start
        releases = [argument for kind, edge, argument in self.events if kind == CORE_RESET and edge == 0]
        if not releases:
            raise ValueError(f"{path}: no core reset at edge 0")
        self.core_start = releases[0] + 3

        # Find the first mark, which starts frame 0
        marks = [edge for kind, edge, word in self.events
                 if kind == STREAM and not word >> 31 and word >> 27 & 1 and (word >> 24) & 7 == 0]
        if not marks:
            raise ValueError(f"{path}: no frame mark")
        taken = marks[0] + 1 - self.core_start
        self.mark_period = (taken + PERIOD - FRAME) // PERIOD
        self.stream_edges = {edge for kind, edge, _ in self.events if kind == STREAM}
        self.config_edges = {edge for kind, edge, word in self.events if kind == STREAM and word >> 31}
        self.added = []

    def edge(self, period, cycle, frame=0):
        """Core edge that ends the given cycle of frame 0's timing"""
        return self.core_start + PERIOD * (self.mark_period + FRAME * frame + period) + cycle

    def registers(self, before):
        """Register values written by the stream words sampled before an edge"""
        values = {}
        address = None
        for kind, edge, word in self.events:
            if edge >= before:
                break
            if kind == CORE_RESET:
                values, address = {}, None
            if kind != STREAM or not word >> 31:
                continue
            if word >> 30 & 1:
                address = word & 0xFFF if (word >> 28) & 3 == 0 else None
            elif address is not None:
                values[address] = word & 0xFFFFFF
                address = None
        return values

    def free_edge(self, start):
        """First stream edge at or after start that carries no word"""
        edge = -(-start // 3) * 3
        while edge in self.stream_edges:
            edge += 3
        return edge

    def add_word(self, edge, word):
        self.stream_edges.add(edge)
        self.config_edges.add(edge)
        self.added.append((STREAM, edge, word))

    def register_write(self, start, address, data):
        """Place a register write from start on with no other packet between its words; return the
        payload edge"""
        header = self.free_edge(start)
        while True:
            payload = self.free_edge(header + 3)
            if not any(header < edge < payload for edge in self.config_edges):
                break
            header = self.free_edge(payload)
        self.add_word(header, 0xC0000000 | address)
        self.add_word(payload, 0x80000000 | data)
        return payload

    def reset(self, kind, edge, length):
        self.added.append((kind, edge, length))

    def write(self, path):
        merged = sorted(self.events[:-1] + self.added, key=lambda event: event[1])
        end = self.events[-1]
        if merged and merged[-1][1] > end[1]:
            raise ValueError(f"{self.name}: an added event falls after the end")
        merged.append(end)
        if len(merged) > ENTRY_LIMIT:
            raise ValueError(f"{self.name}: {len(merged)} events, over {ENTRY_LIMIT}")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(f"{kind:02x}{edge:08x}00{argument:08x}\n" for kind, edge, argument in merged))


def disable_user(case, user, period, frame=0):
    """Clear the enable bit of one user with a payload taken in cycle 100 of a period"""
    address = CONTROL + 16 * user
    start = case.edge(period, 100, frame) - 1
    control = case.registers(start).get(address, 0)
    if not control & ENABLE:
        raise ValueError(f"{case.name}: user {user} is not enabled in period {period}")
    payload = case.register_write(start, address, control & ~ENABLE)
    taken = payload + 1 - case.edge(period, 0, frame)
    return f"user {user} disabled by a payload taken in period {period} cycle {taken} of frame {frame}"


def aligned_length(case, assert_edge):
    """Core reset length that keeps the period grid of the case"""
    length = (case.core_start - 3 - assert_edge) % PERIOD
    return length + PERIOD if length < RESET_MINIMUM else length


def probe_and_replay(case, release, first_taken, replay):
    """Offer words from the first stream edge after a release, then rewrite the registers"""
    values = case.registers(release)
    page = values.get(0, 0)
    edge = case.free_edge(release + 1)
    words = 0
    while edge < first_taken:
        case.add_word(edge, 0xC0000000 if words % 2 == 0 else 0x80000000 | page)
        words += 1
        edge = case.free_edge(edge + 3)
    if replay:
        for address in sorted(values):
            edge = case.register_write(edge, address, values[address]) + 3
    else:
        control = CONTROL
        case.register_write(edge, control, values.get(control, 0))
    return words


def core_reset(case, period, cycle, stream_too):
    """Core reset, with the stream reset when asked, asserted in a cycle after the passes"""
    assert_edge = case.edge(period, cycle) - 1
    length = aligned_length(case, assert_edge)
    case.reset(CORE_RESET, assert_edge, length)
    if stream_too:
        case.reset(STREAM_RESET, assert_edge, length)
    release = assert_edge + length
    first_taken = release + 4 if not stream_too else max(release + 4, -(-(release + 1) // 3) * 3 + 6)
    lost = probe_and_replay(case, release, first_taken, replay=True)
    which = "core and stream resets" if stream_too else "core reset"
    return (f"{which} asserted in cycle {cycle} of period {period} for {length} cycles, "
            f"{lost} words offered before the first edge that takes one, registers rewritten from it")


def stream_resets(case, places):
    """Stream resets of minimum length asserted in cycles after the passes"""
    notes = []
    for period, cycle in places:
        assert_edge = case.edge(period, cycle) - 1
        case.reset(STREAM_RESET, assert_edge, RESET_MINIMUM)
        release = assert_edge + RESET_MINIMUM
        first_taken = -(-(release + 1) // 3) * 3 + 6
        probe_and_replay(case, release, first_taken, replay=False)
        notes.append(f"period {period} cycle {cycle}")
    return f"stream resets of {RESET_MINIMUM} cycles asserted in {', '.join(notes)}, a word at each stream edge after release"


STIMULI = [
    ("user_off_p500_workload", "workload", lambda case: disable_user(case, 1, 500)),
    ("user_off_p500_frames", "frames", lambda case: disable_user(case, 9, 500)),
    ("user_off_p56_workload", "workload", lambda case: disable_user(case, 3, 56, 1)),
    ("user_off_p56_frames", "frames", lambda case: disable_user(case, 3, 56, 1)),
    ("core_reset_tail_workload", "workload", lambda case: core_reset(case, 100, 512, False)),
    ("core_reset_tail_frames", "frames", lambda case: core_reset(case, 100, 520, False)),
    ("stream_reset_tail_workload", "workload",
     lambda case: stream_resets(case, [(100, 512), (101, 516), (102, 520)])),
    ("both_resets_tail_workload", "workload", lambda case: core_reset(case, 100, 516, True)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    cases = pathlib.Path(options.cases)
    out = pathlib.Path(options.out)

    # Write each stimulus and the list of runs
    lines = []
    for name, source, build in STIMULI:
        try:
            case = Case(cases, source)
            note = build(case)
            path = out / name / "events.hex"
            case.write(path)
        except (OSError, ValueError) as error:
            print(f"stimulus: {name}: {error}")
            return 1
        print(f"stimulus: {name} from {source}: {note}")
        lines.append(f"{name} {path}\n")
    (out / "runs.txt").write_text("".join(lines))
    print(f"stimulus: {len(lines)} stimuli in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
