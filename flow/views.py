#!/usr/bin/env python3
# Hand-off views of each routed level

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import same_layout, sram_corner

FLOW = Path(__file__).parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
TECH_FILES = ["tracks.tcl", "layer_adjust.tcl", "dont_use.txt", "clock_cells.txt", "hold_buffers.txt"]
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
SRAM_DIR = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
RULES = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
STARTED = time.time()


def fail(text):
    print(f"views: FAIL: {text}")
    sys.exit(1)


def say(text):
    print(f"views: {time.time() - STARTED:4.0f} s {text}", flush=True)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def run(command, script, environment, log):
    """Run one tool session; fail with the log's end unless it finished."""
    with open(log, "w") as stream:
        code = subprocess.call(shlex.split(command) + [str(script)], env=os.environ | environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        print("\n".join(text.splitlines()[-15:]))
        fail(f"{script.name} stopped (exit {code}), see {log}")
    return text


def capacitance_unit(spef):
    """The C_UNIT line of a SPEF file's header, as (factor, unit)."""
    with open(spef) as stream:
        for number, line in enumerate(stream):
            if line.startswith("*C_UNIT"):
                words = line.split()
                return float(words[1]), words[2]
            if number > 50:
                break
    fail(f"{spef} has no C_UNIT line in its header")


class Rows:
    def __init__(self):
        self.rows = []

    def add(self, path, view, source, note=""):
        self.rows.append((Path(path), view, source, note))


class Level(Rows):
    def __init__(self, name, folder, srams, partition, args):
        self.name, self.folder, self.srams, self.partition = name, Path(folder), srams, partition
        self.out = args.out / name
        self.work = args.out / "work" / name
        self.run = args.signoff_dir / dict(args.run or []).get(name, name)
        self.rows = []

    def libs(self, corner, partition_views):
        files = [PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib"]
        files += [SRAM_DIR / f"lib/{sram}_{sram_corner(corner)}.lib" for sram in self.srams]
        if self.partition:
            files.append(partition_views / f"{self.partition}_{corner}.lib")
        return [need(path) for path in files]

    def lefs(self, partition_lef):
        files = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
        files += [SRAM_DIR / f"lef/{sram}.lef" for sram in self.srams]
        if self.partition:
            files.append(partition_lef)
        return [need(path) for path in files]


def provenance(level):
    """The sign-off run of the level and whether it judged this layout."""
    report = level.run / "report.json"
    if not report.is_file():
        return {"run": str(level.run), "verdict": "none", "failed": [], "def": False, "gds": False, "layout": False}
    data = json.loads(report.read_text())
    failed = [name for name, check in data["checks"].items() if check.get("status") == "fail"]
    judged = data.get("inputs", {})
    found = {}
    for kind in ("def", "gds"):
        key = f"{level.folder}/final.{kind}"
        found[kind] = key in judged and judged[key] == digest(need(level.folder / f"final.{kind}"))
    run_def = level.run / "layout/final.def"
    layout = found["def"] or (run_def.is_file() and same_layout(run_def, level.folder / "final.def"))
    return {"run": str(level.run), "verdict": data["verdict"], "failed": failed, "def": found["def"],
            "gds": found["gds"], "layout": bool(layout)}


def copy_layout(level, state):
    """GDS and netlists as the flow wrote them."""
    gds_note = "the stream that sign-off judged" if state["gds"] else \
        "not byte-equal to the stream that sign-off judged"
    for source, target, view, note in (
            ("final.gds", f"{level.name}.gds", "GDS", gds_note),
            ("final.v", f"{level.name}.v", "netlist", "fill removed"),
            ("final_pg.v", f"{level.name}_pg.v", "netlist with supply pins", "fill removed")):
        shutil.copyfile(need(level.folder / source), level.out / target)
        level.add(level.out / target, view, f"routed layout, {level.folder}/{source}", note)


def parasitics(level, state, args):
    """Each corner's SPEF, as sign-off times it."""
    files = {}
    sources = {corner: level.run / f"parasitics/{corner}.spef" for corner in CORNERS}
    if state["layout"] and all(path.is_file() for path in sources.values()):
        for corner, source in sources.items():
            files[corner] = level.out / f"{level.name}_{corner}.spef"
            shutil.copyfile(source, files[corner])
            level.add(files[corner], f"parasitics, {corner}", f"sign-off extraction, {source}")
        say(f"{level.name} parasitics from the sign-off run {level.run}")
    else:
        # Extract the DEF as sign-off does, then scale the capacitance to each
        # corner as the sign-off run's own files do
        scale = {}
        for corner, source in sources.items():
            if not source.is_file():
                fail(f"{level.name}: no sign-off parasitics in {level.run} to take the {corner} scaling from")
            scale[corner] = capacitance_unit(source)
        nominal = level.work / "nominal.spef"
        run(args.openroad, FLOW / "views_extract.tcl", {
            "VIEWS_LEFS": " ".join(map(str, level.lefs(args.partition_lef))),
            "VIEWS_DEF": str(level.folder / "final.def"), "VIEWS_RULES": str(need(RULES)),
            "VIEWS_OUT": str(nominal)}, level.work / "extract.log")
        text = nominal.read_text()
        unit = re.search(r"^\*C_UNIT (\S+) (\S+)$", text, re.M)
        if not unit or float(unit.group(1)) != 1.0:
            fail(f"{nominal} is not in whole capacitance units")
        for corner in CORNERS:
            factor, name = scale[corner]
            if name != unit.group(2):
                fail(f"{level.run} gives {corner} in {name}, the extraction in {unit.group(2)}")
            files[corner] = level.out / f"{level.name}_{corner}.spef"
            files[corner].write_text(f"{text[:unit.start()]}*C_UNIT {factor:g} {name}{text[unit.end():]}")
            level.add(files[corner], f"parasitics, {corner}",
                      f"own extraction of {level.folder}/final.def (flow/views_extract.tcl)")
        say(f"{level.name} parasitics extracted, sign-off run {level.run} is of another layout")
    for corner, path in files.items():
        factor, name = capacitance_unit(path)
        row = next(index for index, row in enumerate(level.rows) if row[0] == path)
        level.rows[row] = level.rows[row][:3] + (f"*C_UNIT {factor:g} {name}: capacitance x{factor:g} "
                                                   "against the nominal extraction, resistance x1",)
    return files


def timing_views(level, spefs, args):
    """Abstract LEF and one Liberty file a corner, each corner in a session of its own."""
    for corner in CORNERS:
        run(args.pnr, FLOW / "abstract.tcl", {
            "LEVEL": level.name, "BUILD_DIR": str(level.folder), "TECH_DIR": str(args.tech_dir),
            "PARTITION_DIR": str(args.out / level.partition) if level.partition else "",
            "CORNER": corner, "ABSTRACT_DIR": str(level.work), "ABSTRACT_SPEF": str(spefs[corner])},
            level.work / f"abstract_{corner}.log")
        liberty = level.out / f"{level.name}_{corner}.lib"
        shutil.copyfile(need(level.work / f"{level.name}_{corner}.lib"), liberty)
        level.add(liberty, f"Liberty, {corner}", "flow/abstract.tcl on final.odb with the corner's SPEF",
                  "this corner alone loaded; layout SDC (both modes' arcs) without set_driving_cell")
    say(f"{level.name} Liberty written at {len(CORNERS)} corners")

    # Antenna areas from the cells behind each pin
    lef = level.out / f"{level.name}.lef"
    cells = [PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM_DIR / f"lef/{sram}.lef" for sram in level.srams]
    if level.partition:
        cells.append(args.out / level.partition / f"{level.partition}.lef")
    log = level.work / "antenna.log"
    with open(log, "w") as stream:
        code = subprocess.call([sys.executable, str(FLOW / "views_antenna.py"), str(level.work / f"{level.name}.lef"),
                                str(lef), "--def", str(level.folder / "final.def"), "--lef", *map(str, cells)],
                               stdout=stream, stderr=subprocess.STDOUT)
    print(log.read_text(), end="")
    if code:
        fail(f"antenna areas of {level.name} failed, see {log}")
    level.add(lef, "LEF abstract", "flow/abstract.tcl on final.odb, antenna areas by flow/views_antenna.py",
              "ANTENNAGATEAREA and ANTENNADIFFAREA summed from the cell LEFs")


def constraints(level, spefs, args, commit):
    """One stand-alone SDC a mode, read on the layout at all corners as sign-off reads it."""
    partition_views = args.out / level.partition if level.partition else None
    environment = {
        "VIEWS_TOP": level.name, "VIEWS_CORNERS": " ".join(CORNERS), "VIEWS_DEF": str(level.folder / "final.def"),
        "VIEWS_LEFS": " ".join(map(str, level.lefs(partition_views / f"{level.partition}.lef"
                                                    if partition_views else None))),
    }
    for corner in CORNERS:
        environment[f"VIEWS_LIBS_{corner}"] = " ".join(map(str, level.libs(corner, partition_views)))
        environment[f"VIEWS_SPEF_{corner}"] = str(spefs[corner])

    def one(mode):
        source = need(Path(f"constraints/{level.name}_{mode}.sdc"))
        written = level.work / f"{level.name}_{mode}.sdc"
        run(args.openroad, FLOW / "views_sdc.tcl", environment | {"VIEWS_SDC": str(source), "VIEWS_OUT": str(written)},
                   level.work / f"sdc_{mode}.log")
        return mode, source, written

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(one, MODES))
    for mode, source, written in results:
        body = written.read_text()
        if re.search(r"^\s*source\b|\$|\[expr", re.sub(r"\{[^{}]*\}", "{}", body), re.M):
            fail(f"{written} still holds a source, a variable or an expression")
        offsets = [line.split("\t") for line in need(written.with_suffix(".offsets")).read_text().splitlines()]
        header = [f"# {level.name}, {mode} mode, constraints with resolved values",
                  f"# Written by make views at {commit} (flow/views_sdc.tcl) from {source},",
                  f"# read on the routed layout with propagated clocks at {', '.join(CORNERS)}.",
                  "# Times in ns, capacitance in pF. Each port budget counts from the clock pin of",
                  "# one register (-reference_pin), the one nearest the mean clock arrival at all",
                  "# three corners. Its arrival against that mean (clock, corner, mean, offset):"]
        header += [f"#   {clock} {corner} {float(mean):.3f} ns {1000 * float(offset):+.1f} ps"
                   for clock, corner, _, mean, offset in offsets]
        target = level.out / f"{level.name}_{mode}.sdc"
        target.write_text("\n".join(header) + "\n" + body)
        worst = max((abs(float(row[4])) for row in offsets), default=0.0)
        level.add(target, f"SDC, {mode} mode", f"flow/views_sdc.tcl from {source}",
                  f"reference registers within {1000 * worst:.1f} ps of the mean clock arrival")
    say(f"{level.name} SDC written for {len(MODES)} modes")


def build_level(level, args, commit):
    level.out.mkdir(parents=True, exist_ok=True)
    level.work.mkdir(parents=True, exist_ok=True)
    for stale in level.out.glob("*"):
        if stale.is_file():
            stale.unlink()
    state = provenance(level)
    judged = "this layout" if state["layout"] else "ANOTHER layout"
    say(f"{level.name} sign-off run {state['run']}: {state['verdict']}"
        + (f" (failed: {', '.join(state['failed'])})" if state["failed"] else "")
        + f", of {judged}; DEF {'equal' if state['def'] else 'not equal'} and GDS "
        + f"{'equal' if state['gds'] else 'not equal'} to the files it judged")
    copy_layout(level, state)
    spefs = parasitics(level, state, args)
    timing_views(level, spefs, args)
    constraints(level, spefs, args, commit)
    return state


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of each routed level")
    parser.add_argument("--level", nargs=3, action="append", metavar=("MODULE", "DIR", "SRAMS"), required=True,
                        help="a level, its folder and its memories (comma-separated), partitions first")
    parser.add_argument("--partition", default="laurel_corr")
    parser.add_argument("--partition-lef", type=Path, required=True, help="the partition LEF the top was laid out with")
    parser.add_argument("--signoff-dir", type=Path, required=True)
    parser.add_argument("--run", nargs=2, action="append", metavar=("MODULE", "RUN"),
                        help="the sign-off run of a level, where it is not named after the module")
    parser.add_argument("--tech-dir", type=Path, required=True)
    parser.add_argument("--layer-rc", type=Path, required=True)
    parser.add_argument("--stage-report", type=Path, required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    say(f"views of {' '.join(name for name, _, _ in args.level)} at commit {commit}")

    # Drop the old manifest first, so that a run that stops leaves none
    manifest = args.out / "manifest.tsv"
    manifest.unlink(missing_ok=True)

    levels, states = [], {}
    for name, folder, srams in args.level:
        partition = args.partition if name != args.partition else None
        level = Level(name, folder, [sram for sram in srams.split(",") if sram], partition, args)
        states[name] = build_level(level, args, commit)
        levels.append(level)

    # Technology set-up, layer RC table and stage margins as built
    tech = args.out / "tech"
    tech.mkdir(parents=True, exist_ok=True)
    shared = Rows()
    for name in TECH_FILES:
        shutil.copyfile(need(args.tech_dir / name), tech / name)
        shared.add(tech / name, "technology set-up", f"flow/tech_setup.tcl, {args.tech_dir}/{name}")
    shutil.copyfile(need(args.layer_rc), tech / args.layer_rc.name)
    shared.add(tech / args.layer_rc.name, "layer RC table", f"make fit-layer-rc, {args.layer_rc}")
    report = need(args.stage_report).read_text()
    verdict = re.search(r"^stage_margins: (PASS|FAIL)\b.*$", report, re.M)
    if not verdict:
        fail(f"{args.stage_report} has no verdict line")
    shutil.copyfile(args.stage_report, tech / "stage_margins.txt")
    shared.add(tech / "stage_margins.txt", "stage-margin report", f"make stage-margins, {args.stage_report}",
               verdict.group(0).split(": ", 1)[1][:90])
    levels.append(shared)

    # Manifest
    with open(manifest, "w") as stream:
        stream.write(f"# Laurel-HRX hand-off views, written by make views (flow/views.py) at commit {commit}\n")
        for name, state in states.items():
            stream.write(f"# {name}: sign-off run {state['run']} says {state['verdict']}"
                         + (f" (failed: {', '.join(state['failed'])})" if state["failed"] else "")
                         + f"; it judged {'this' if state['layout'] else 'another'} layout"
                         + f" (DEF {'equal' if state['def'] else 'not equal'},"
                         + f" GDS {'equal' if state['gds'] else 'not equal'})\n")
        stream.write("file\tview\tsource\tcommit\tbytes\tsha256\tnote\n")
        for level in levels:
            for path, view, source, note in level.rows:
                stream.write(f"{path.relative_to(args.out)}\t{view}\t{source}\t{commit}\t{path.stat().st_size}\t"
                             f"{digest(path)}\t{note}\n")
    count = sum(len(level.rows) for level in levels)
    say(f"wrote {manifest}, {count} files")
    unsigned = [name for name, state in states.items() if not (state["layout"] and state["verdict"] == "PASS")]
    if unsigned:
        print(f"views: note: {', '.join(unsigned)} not from a layout that a passing sign-off run judged")


if __name__ == "__main__":
    main()
