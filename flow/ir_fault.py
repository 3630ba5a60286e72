#!/usr/bin/env python3
# Sign-off reports whose drops add up past the hierarchy budget

import argparse
import json
from pathlib import Path

SUPPLY_MV = 1200.0


def report(drops):
    """A report with only the ir check, worded as sign-off words its items."""
    items = []
    for net, (percent, where) in drops.items():
        millivolts = percent / 100 * SUPPLY_MV
        items.append({"name": f"drop/{net}", "status": "pass" if percent <= 1.25 else "fail",
                      "text": f"{percent:.5g} % (at most 1.25), {millivolts:.3g} mV at {where} (100, 100)"})
    worst = max(percent for percent, _ in drops.values())
    figures = {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
               "ir_drop_mv": {"value": worst / 100 * SUPPLY_MV, "recorded": False, "scale": None}}
    return {"verdict": "FAIL", "checks": {"ir": {"status": "fail", "items": items, "figures": figures}}}


def main():
    parser = argparse.ArgumentParser(description="Sign-off reports whose drops add up past the hierarchy budget")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # Keep the top inside its share, and let the partition run 0.35% over its own
    runs = {
        "laurel_hrx": {"VDD": (1.0, "u_corr0"), "VSS": (0.8, "u_corr1")},
        "laurel_corr": {"VDD": (1.6, "g_lane[0].u_lane.magnitude[20]$_DFF_P_"), "VSS": (0.9, "u_solver.u_cell")},
    }
    for name, drops in runs.items():
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "report.json").write_text(json.dumps(report(drops), indent=1) + "\n")
        print(f"ir_fault: {folder}/report.json with " + ", ".join(f"{net} {pct}%" for net, (pct, _) in drops.items()))


if __name__ == "__main__":
    main()
