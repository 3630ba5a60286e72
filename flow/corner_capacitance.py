#!/usr/bin/env python3
# Long nets' capacitance at each corner, global-route estimate against extraction

import argparse
import statistics
import sys
from pathlib import Path

from fit_layer_rc import plain, spef_totals
from flat_timing import CAPACITANCE_SPREAD, same_layout
from rc_correlation import MIN_LENGTH_UM, routed_lengths


def fail(text):
    print(f"corner_capacitance: FAIL: {text}")
    sys.exit(1)


def pairs(entries, what):
    """{corner: value} from CORNER=VALUE words."""
    found = {}
    for entry in entries:
        corner, _, value = entry.partition("=")
        if not value:
            fail(f"{what} {entry} is not CORNER=VALUE")
        found[corner] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Long nets' capacitance, estimate against extraction, by corner")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF that picks the long nets")
    parser.add_argument("--estimate", type=Path, required=True, help="global-route estimate at nominal capacitance")
    parser.add_argument("--scale", nargs="+", default=[f"{corner}={factor:g}" for corner, factor in CAPACITANCE_SPREAD.items()],
                        help="CORNER=FACTOR that the flow gives the estimate; the sign-off factors by default")
    parser.add_argument("--extracted", nargs="+", required=True, help="CORNER=SPEF of the extraction at that corner")
    parser.add_argument("--run-def", type=Path, help="DEF that the extraction was made from, which must be this layout")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    scales = {corner: float(value) for corner, value in pairs(args.scale, "scale").items()}
    extracted = {corner: Path(value) for corner, value in pairs(args.extracted, "extracted").items()}
    if set(scales) != set(extracted):
        fail(f"corners of --scale ({', '.join(scales)}) and --extracted ({', '.join(extracted)}) differ")
    for path in [args.def_path, args.estimate, *extracted.values()]:
        if not path.is_file():
            fail(f"cannot run, {path} is missing")

    if args.run_def and not (args.run_def.is_file() and same_layout(args.run_def, args.def_path)):
        fail(f"the extraction is not of {args.def_path}: {args.run_def} is missing or another layout")

    # Pick the long signal nets of the routed layout
    lengths = routed_lengths(args.def_path)
    wanted = {plain(name) for name, layers in lengths.items() if sum(layers.values()) > MIN_LENGTH_UM}
    if not wanted:
        fail(f"{args.def_path} has no signal net over {MIN_LENGTH_UM:.0f} um")
    estimate = spef_totals(args.estimate, wanted)
    print(f"corner_capacitance: {args.label} {len(wanted)} signal nets over {MIN_LENGTH_UM:.0f} um")
    print(f"{'label':24} {'corner':16} {'scale':>5} {'nets':>5} {'median':>7} {'in 10%':>7} {'in 20%':>7}")
    for corner, spef in extracted.items():
        totals = spef_totals(spef, wanted)
        ratios = [scales[corner] * estimate[name] / totals[name] for name in wanted
                  if name in estimate and totals.get(name, 0.0) > 0.0]
        if len(ratios) < 0.9 * len(wanted):
            fail(f"{corner}: only {len(ratios)} of {len(wanted)} long nets are in both files")
        median = statistics.median(ratios) - 1.0
        near = sum(abs(ratio - 1.0) <= 0.1 for ratio in ratios) / len(ratios)
        close = sum(abs(ratio - 1.0) <= 0.2 for ratio in ratios) / len(ratios)
        print(f"{args.label:24} {corner:16} {scales[corner]:5.2f} {len(ratios):5d} {100 * median:+6.1f}% "
              f"{100 * near:6.1f}% {100 * close:6.1f}%")


if __name__ == "__main__":
    main()
