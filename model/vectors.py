# Vector files and edge timing

from dataclasses import dataclass, field

STREAM_WORD = 0x01
CORE_RESET = 0x02
STREAM_RESET = 0x03
END = 0x04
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


@dataclass
class Epoch:
    """Run of the core between a release and the next assertion of its reset."""
    release: int
    last_edge: int
    words: list = field(default_factory=list)
    stream_resets: list = field(default_factory=list)

    def edge_of_cycle(self, cycle):
        return self.release + 3 + cycle

    @property
    def last_cycle(self):
        return self.last_edge - self.release - 3


def reset_intervals(events, kind):
    return sorted((edge, edge + argument) for event_kind, edge, argument in events
                  if event_kind == kind)


def first_stream_edge(release):
    """Third stream edge after a stream reset release."""
    return (release // 3 + 1) * 3 + 6


def split_epochs(events):
    core = reset_intervals(events, CORE_RESET)
    stream = reset_intervals(events, STREAM_RESET)
    ends = [edge for kind, edge, _ in events if kind == END]
    if not ends:
        raise ValueError("events have no end event")
    end_edge = ends[0]

    # Split runs at core resets
    epochs = []
    for index, (_, release) in enumerate(core):
        last_edge = core[index + 1][0] if index + 1 < len(core) else end_edge
        if last_edge > release + 3:
            epochs.append(Epoch(release, min(last_edge, end_edge)))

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
        if any(start <= edge < release + 4 for start, release in core):
            continue
        if any(start <= edge < first_stream_edge(release) for start, release in stream):
            continue
        epoch = epoch_of(edge + 1)
        if epoch is not None:
            epoch.words.append((edge - epoch.release - 2, data))

    # Note stream resets seen by the core
    for start, _ in stream:
        epoch = epoch_of(start + 1)
        if epoch is not None and start + 1 >= epoch.release + 3:
            epoch.stream_resets.append(start - epoch.release - 2)
    return epochs, end_edge
