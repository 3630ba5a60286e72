# Vector files and edge timing

from dataclasses import dataclass, field

STREAM_WORD = 0x01
CORE_RESET = 0x02
STREAM_RESET = 0x03
END = 0x04
TEST_MODE = 0x05
REPORT_WORD = 0x10
REPORT_LAST = 0x11


def format_entry(kind, edge, argument):
    return f"{kind:02x}{edge:08x}00{argument & 0xFFFFFFFF:08x}"


def parse_entry(text):
    value = int(text, 16)
    return value >> 72, (value >> 40) & 0xFFFFFFFF, value & 0xFFFFFFFF


def read_entries(path):
    with open(path) as handle:
        return [parse_entry(line.split()[0]) for line in handle
                if line.strip() and not line.startswith(("#", "//"))]


def write_entries(path, entries):
    with open(path, "w") as handle:
        for kind, edge, argument in entries:
            handle.write(format_entry(kind, edge, argument) + "\n")


# Edges from a core reset release to the end of cycle 0, through the synchronizer or bypassed
CORE_LAG = 3
BYPASS_CORE_LAG = 1

# Edges after a reset release in which test_mode must stay put
SETTLE_EDGES = 6


@dataclass
class Epoch:
    """Run of the core between a release and the next assertion of its reset."""
    release: int
    last_edge: int
    lag: int = CORE_LAG
    words: list = field(default_factory=list)
    stream_resets: list = field(default_factory=list)

    def edge_of_cycle(self, cycle):
        return self.release + self.lag + cycle

    def cycle_of_edge(self, edge):
        return edge - self.release - self.lag

    @property
    def last_cycle(self):
        return self.cycle_of_edge(self.last_edge)


def reset_intervals(events, kind):
    return sorted((edge, edge + argument) for event_kind, edge, argument in events
                  if event_kind == kind)


def first_stream_edge(release, bypass=False):
    """Third stream edge after a stream reset release, or the first with the synchronizer bypassed."""
    return (release // 3 + 1) * 3 + (0 if bypass else 6)


def first_core_edge(release, bypass=False):
    """First stream edge whose word the core takes after its reset is released."""
    lag = BYPASS_CORE_LAG if bypass else CORE_LAG
    return -(-(release + lag + 1) // 3) * 3


def test_mode_levels(events):
    """Edges at which test_mode changes and its new level, checked against the resets.

    A change while a reset is low, or before both synchronizer stages are high again, would
    move a reset edge, so such a change is refused.
    """
    changes = sorted((edge, argument & 1) for kind, edge, argument in events if kind == TEST_MODE)
    intervals = reset_intervals(events, CORE_RESET) + reset_intervals(events, STREAM_RESET)
    for edge, _ in changes:
        for start, release in intervals:
            if start <= edge < release + SETTLE_EDGES:
                raise ValueError(f"test_mode changes at edge {edge}, inside the reset from {start} "
                                 f"to {release}")
    return changes


def bypassed(changes, edge):
    """test_mode level just after a reset edge."""
    level = 0
    for change_edge, change_level in changes:
        if change_edge <= edge:
            level = change_level
    return bool(level)


def split_epochs(events):
    core = reset_intervals(events, CORE_RESET)
    stream = reset_intervals(events, STREAM_RESET)
    changes = test_mode_levels(events)
    ends = [edge for kind, edge, _ in events if kind == END]
    if not ends:
        raise ValueError("events have no end event")
    end_edge = ends[0]

    # Split runs at core resets
    epochs = []
    core_first = []
    for index, (_, release) in enumerate(core):
        bypass = bypassed(changes, release)
        lag = BYPASS_CORE_LAG if bypass else CORE_LAG
        core_first.append(release + lag + 1)
        last_edge = core[index + 1][0] if index + 1 < len(core) else end_edge
        if last_edge > release + lag:
            epochs.append(Epoch(release, min(last_edge, end_edge), lag))
    stream_first = [first_stream_edge(release, bypassed(changes, release)) for _, release in stream]

    def epoch_of(edge):
        for epoch in epochs:
            if epoch.release < edge <= epoch.last_edge:
                return epoch
        return None

    # Keep the words the core takes
    for kind, edge, data in events:
        if kind != STREAM_WORD:
            continue
        if edge % 3:
            raise ValueError(f"stream word at edge {edge} is not on a stream edge")
        if any(start <= edge < first for (start, _), first in zip(core, core_first)):
            continue
        if any(start <= edge < first for (start, _), first in zip(stream, stream_first)):
            continue
        epoch = epoch_of(edge + 1)
        if epoch is not None:
            epoch.words.append((epoch.cycle_of_edge(edge + 1), data))

    # Note stream resets seen by the core
    for start, _ in stream:
        epoch = epoch_of(start + 1)
        if epoch is not None and epoch.cycle_of_edge(start + 1) >= 0:
            epoch.stream_resets.append(epoch.cycle_of_edge(start + 1))
    return epochs, end_edge
