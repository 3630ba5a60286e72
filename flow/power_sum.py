#!/usr/bin/env python3
# Workload power of every partition copy and the top, summed against the limit

import argparse
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_timing import same_layout  # noqa: E402
from power_netlist import NetlistError  # noqa: E402
from power_saif_pins import SaifError, read_saif, timescale_seconds, write_pin_saif  # noqa: E402

SCRIPT = Path(__file__).with_name("power_instance.tcl")
PORTS_SCRIPT = Path(__file__).with_name("power_ports.tcl")
CORNER = "typ_1p20V_25C"
MIN_ANNOTATED_PCT = 95.0
COLUMNS = ["instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "annotated_pct", "source"]


def fail(text):
    print(f"power_sum: FAIL: {text}", flush=True)
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def say(text):
    print(f"power_sum: {text}", flush=True)


def run_logged(command, log, label, cwd=None):
    """Run a command into a log, and return its wall time."""
    started = time.time()
    with open(log, "w") as stream:
        code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    seconds = time.time() - started
    if code != 0:
        print("\n".join(Path(log).read_text().splitlines()[-20:]))
        fail(f"{label} ended with exit {code} after {seconds:.0f} s, log in {log}")
    return seconds


def run_watched(command, log, label, cwd):
    """Run the bench into a log and pass on its progress lines, and return its wall time."""
    # Line buffering lets the bench's progress reach the log as it runs
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    started = time.time()
    shown = 0
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
        while process.poll() is None:
            time.sleep(5)
            lines = Path(log).read_text(errors="replace").splitlines()
            for line in lines[shown:]:
                if line.startswith(("test ", "edge ", "MISMATCH", "CHECK")):
                    say(f"  {time.time() - started:4.0f} s  {line}")
            shown = len(lines)
    seconds = time.time() - started
    if process.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-20:]))
        fail(f"{label} ended with exit {process.returncode} after {seconds:.0f} s, log in {log}")
    return seconds


def level_views(level_dir, run_dir, lefs):
    """Layout, parasitics and their source for one level's power session."""
    flow_def = need(level_dir / "final.def")
    run_def = run_dir / "layout/final.def"
    run_odb = run_dir / "layout/final.odb"
    run_spef = run_dir / f"parasitics/{CORNER}.spef"
    if run_odb.is_file() and run_spef.is_file() and run_def.is_file() and same_layout(run_def, flow_def):
        return {"layout": run_odb, "lefs": [], "spef": run_spef, "run": run_dir,
                "source": f"sign-off layout and extraction of {run_dir}"}
    # The flow extracts at nominal RC, which is the typical corner
    return {"layout": flow_def, "lefs": lefs, "spef": need(level_dir / "final.spef"), "run": None,
            "source": f"flow DEF and extraction of {level_dir} (no sign-off run of this layout in {run_dir})"}


def simulate(args, out):
    """Build and run the gate-level workload, and return the SAIF."""
    sim_dir = out / "sim"
    sim_dir.mkdir(parents=True, exist_ok=True)
    liberty = need(Path(os.environ["FLOW_HOME"]) / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{CORNER}.lib")
    top_netlist = need(args.top_dir / "final.v")
    partition_netlist = need(args.partition_dir / "final.v")

    say(f"cell models from {liberty.name}")
    run_logged([sys.executable, str(Path(__file__).with_name("power_cell_models.py")), "--liberty", str(liberty),
                "--netlists", str(top_netlist), str(partition_netlist), "--top-netlist", str(top_netlist),
                "--out-dir", str(sim_dir)],
               sim_dir / "models.log", "the cell models")

    # Build the bench on both routed netlists
    sram_models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [sim_dir / "trace.vlt", sim_dir / "saif_bench.sv", need(args.bench), sim_dir / "top_wrapper.sv",
               sim_dir / "top_netlist.v", partition_netlist, sim_dir / "cells.v"]
    sources += [need(sram_models / f"{name}.v") for name in args.top_srams + args.corr_srams + ["RM_IHPSG13_1P_core_behavioral_bm_bist"]]
    binary = sim_dir / "obj/Vpower_saif_bench"
    say(f"building the workload bench on {top_netlist} and {partition_netlist}, log in {sim_dir}/build.log")
    seconds = run_logged(shlex.split(args.sim_build) + ["--top-module", "power_saif_bench", "-Mdir", str(sim_dir / "obj")]
                         + [str(path) for path in sources], sim_dir / "build.log", "the bench build")
    if not binary.is_file():
        fail(f"the bench build wrote no {binary}")
    say(f"bench built in {seconds:.0f} s")

    # Run the workload at the signed-off period
    saif = sim_dir / "workload.saif"
    if saif.exists():
        saif.unlink()
    log = sim_dir / "workload.log"
    say(f"running +test={args.test} at {args.period_ns} ns with the cases of {args.cases_root or args.root}, log in {log}")
    command = [str(binary.resolve()), f"+test={args.test}", f"+period_ns={args.period_ns}",
               "+verilator+rand+reset+0", "+verilator+seed+1", f"+saif={saif.resolve()}"]
    seconds = run_watched(command, log, "the workload run", args.cases_root or args.root)
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join(lines[-10:]))
        fail(f"the gate-level workload did not end with BENCH PASS, so its activity cannot be used ({log})")
    if not saif.is_file() or saif.stat().st_size == 0:
        fail(f"the workload run wrote no SAIF {saif}")
    say(f"workload passed in {seconds:.0f} s, SAIF {saif} ({saif.stat().st_size / 1e6:.0f} MB)")
    return saif


def pin_files(args, saif, out):
    """A pin SAIF for each measured instance, from the nets of the workload SAIF."""
    started = time.time()
    try:
        header, scopes = read_saif(saif)
    except (SaifError, ValueError, IndexError) as error:
        fail(f"cannot read {saif}: {error}")
    top_scope = tuple(args.bench_scope.split("/"))
    if top_scope not in scopes:
        fail(f"{saif} has no scope {args.bench_scope}")

    # Check the run's clock against the signed-off period in every scope
    seconds = float(header["DURATION"]) * timescale_seconds(header["TIMESCALE"])
    say(f"SAIF covers {seconds * 1e9:.1f} ns")
    for scope in [top_scope] + [top_scope + (instance,) for instance in args.partitions]:
        clock = scopes.get(scope, {}).get("core_clk")
        if not clock or not clock[3]:
            fail(f"{saif} has no toggles of core_clk at {'/'.join(scope)}")
        period_ns = 2e9 * seconds / clock[3]
        if abs(period_ns - float(args.period_ns)) > 0.01 * float(args.period_ns):
            fail(f"core_clk at {'/'.join(scope)} toggles {clock[3]:.0f} times in the SAIF, a period of "
                 f"{period_ns:.3f} ns, not the signed-off {args.period_ns} ns")
    say(f"core_clk period {period_ns:.4f} ns at the top and in every partition copy")

    files = {}
    levels = [(instance, top_scope + (instance,), args.partition_dir / "final.v", "laurel_corr") for instance in args.partitions]
    levels.append(("top", top_scope, args.top_dir / "final.v", "laurel_hrx"))
    for label, scope, netlist, module in levels:
        if scope not in scopes:
            fail(f"{saif} has no scope {'/'.join(scope)}")
        path = out / "sim" / f"pins_{label}.saif"
        try:
            pins, missed, _netlist = write_pin_saif(header, scopes[scope], netlist, module, scope, path)
        except NetlistError as error:
            fail(str(error))
        say(f"{label}: {pins - len(missed)} of {pins} cell pins take their net's counts from {'/'.join(scope)}")
        if missed:
            (out / "sim" / f"pins_{label}.missed").write_text("\n".join(missed) + "\n")
        files[label] = (path, "/".join(scope))
    say(f"pin SAIF files written in {time.time() - started:.0f} s")
    return files


def session_liberty(paths, out):
    """Copies of the memory and partition Liberty files whose clock-to-output arcs are combinational."""
    # The timer passes activity from inputs to outputs only through
    # combinational arcs and the register models of standard cells, so without
    # this the memories' read data and the partition's outputs, and the logic
    # behind them, would take no activity at all.
    folder = out / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in paths:
        text, count = re.subn(r"(timing_type\s*:\s*)rising_edge\b", r"\1combinational", need(path).read_text())
        if count == 0:
            fail(f"{path} has no clock-to-output arc to open")
        copy = folder / path.name
        copy.write_text(text)
        say(f"{path.name}: {count} clock-to-output arcs made combinational in {copy}")
        copies.append(copy)
    return copies


def port_constraints(args, name, views, libraries, sdc, out):
    """The set_load and set_driving_cell lines of a mode's SDC, resolved on the level."""
    folder = out / "sessions"
    folder.mkdir(parents=True, exist_ok=True)
    resolved = folder / f"{name}_resolved.sdc"
    environment = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in libraries),
                       POWER_LAYOUT=str(views["layout"]), POWER_LEFS=" ".join(str(path) for path in views["lefs"]),
                       POWER_SDC=str(sdc), POWER_OUT_SDC=str(resolved.resolve()))
    log = folder / f"{name}_ports.log"
    with open(log, "w") as stream:
        code = subprocess.call(shlex.split(args.openroad) + [str(PORTS_SCRIPT.resolve())], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT, cwd=args.root)
    if code != 0 or not resolved.is_file():
        print(log.read_text()[-2000:])
        fail(f"the constraints of {name} could not be resolved, log in {log}")
    lines = [line for line in resolved.read_text().splitlines() if line.startswith(("set_load ", "set_driving_cell "))]
    if not lines:
        fail(f"{resolved} sets no port load or driver")
    ports = folder / f"{name}_ports.sdc"
    ports.write_text("\n".join(lines) + "\n")
    say(f"{name}: {len(lines)} port loads and drivers from {sdc}")
    return ports


def measure(args, label, views, libraries, ports, saif, scope, out):
    """Power of one instance of the SAIF by one OpenSTA session."""
    session = out / "sessions"
    session.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, POWER_LABEL=label, POWER_OUT=str(session.resolve()),
                       POWER_LIBS=" ".join(str(path) for path in libraries),
                       POWER_LAYOUT=str(views["layout"]), POWER_LEFS=" ".join(str(path) for path in views["lefs"]),
                       POWER_SPEF=str(views["spef"]), POWER_PORTS=str(ports.resolve()), POWER_SAIF=str(saif.resolve()),
                       POWER_SCOPE=scope)
    log = session / f"{label}.log"
    started = time.time()
    with open(log, "w") as stream:
        code = subprocess.call(shlex.split(args.openroad) + [str(SCRIPT.resolve())], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT, cwd=args.root)
    text = log.read_text()
    if code != 0 or "power_instance: " not in text or " s done" not in text:
        print(text[-2000:])
        fail(f"the power session of {label} ended with exit {code}, log in {log}")
    counts = {}
    for line in (session / f"{label}.pins").read_text().splitlines():
        key, value = line.split()
        counts[key] = int(value)
    if not counts.get("pins"):
        fail(f"the power session of {label} counted no pins")
    try:
        total = json.loads((session / f"{label}.json").read_text())["Total"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"unparsed power report of {label}: {error}")
    annotated = 100.0 * counts["annotated"] / counts["pins"]
    say(f"{label}: {1e3 * total['total']:.4f} mW, {annotated:.2f} % of {counts['pins']} pins annotated, "
        f"{time.time() - started:.0f} s")
    return {"instance": label, "internal_mw": 1e3 * total["internal"], "switching_mw": 1e3 * total["switching"],
            "leakage_mw": 1e3 * total["leakage"], "total_mw": 1e3 * total["total"], "annotated_pct": annotated,
            "source": f"{saif.name} at {scope}; {views['source']}"}


def write_table(rows, path):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6f}" if isinstance(value, float) else value) for key, value in row.items()})


def read_table(path):
    rows = []
    with open(need(path)) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"unexpected columns in {path}: {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append({key: (row[key] if key in ("instance", "source") else float(row[key])) for key in COLUMNS})
            except (TypeError, ValueError):
                fail(f"unparsed line {number} in {path}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def print_table(rows, source):
    print()
    print(f"Workload power by instance ({source})")
    print(f"{'instance':12} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10} {'annotated':>10}")
    for row in rows:
        print(f"{row['instance']:12} {row['internal_mw']:12.4f} {row['switching_mw']:13.4f} {row['leakage_mw']:11.4f} "
              f"{row['total_mw']:10.4f} {row['annotated_pct']:9.2f}%")
    total = sum(row["total_mw"] for row in rows)
    print(f"{'sum':12} {'':12} {'':13} {'':11} {total:10.4f}")
    print()
    for row in rows:
        print(f"  {row['instance']}: {row['source']}")
    print()
    return total


def judge(rows, limit_mw, source):
    """Sum the table and hold it against the limit."""
    total = print_table(rows, source)
    low = [row["instance"] for row in rows if row["annotated_pct"] < MIN_ANNOTATED_PCT]
    if low:
        fail(f"the SAIF annotated fewer than {MIN_ANNOTATED_PCT:.0f} % of the pins of {', '.join(low)}")
    if total > limit_mw:
        fail(f"the summed workload power is {total:.3f} mW, above the limit of {limit_mw:.1f} mW by {total - limit_mw:.3f} mW")
    print(f"power_sum: PASS: the summed workload power is {total:.3f} mW, {limit_mw - total:.3f} mW under the limit of {limit_mw:.1f} mW")


def cross_check(rows, top_views, partition_views, tolerance_pct, partitions):
    """Hold the measured u_corr0 and top figures against sign-off's."""
    if top_views["run"] is None or partition_views["run"] is None:
        say("cross-check with sign-off not made: no sign-off run of these layouts")
        return
    partition = json.loads(need(partition_views["run"] / "report.json").read_text())["figures"]["power_mw"]
    top = json.loads(need(top_views["run"] / "report.json").read_text())["figures"]["power_mw"]
    top_own = top - len(partitions) * partition
    by_name = {row["instance"]: row["total_mw"] for row in rows}
    pairs = [(partitions[0], by_name[partitions[0]], partition, f"power_mw of {partition_views['run']}/report.json"),
             ("top", by_name["top"], top_own,
              f"power_mw of {top_views['run']}/report.json less {len(partitions)} x the partition's")]
    print("Cross-check with sign-off")
    print(f"{'instance':12} {'here mW':>9} {'sign-off mW':>12} {'difference':>11}  sign-off source")
    worst = 0.0
    for name, here, there, source in pairs:
        difference = 100 * (here - there) / there
        worst = max(worst, abs(difference))
        print(f"{name:12} {here:9.4f} {there:12.4f} {difference:+10.2f}%  {source}")
    print()
    if worst > tolerance_pct:
        fail(f"the measured figures differ from sign-off's by up to {worst:.2f} %, more than {tolerance_pct:.1f} %")


def main():
    parser = argparse.ArgumentParser(description="Workload power of every partition copy and the top, summed")
    commands = parser.add_subparsers(dest="command", required=True)
    full = commands.add_parser("measure", help="simulate, measure each instance, sum and judge")
    full.add_argument("--top-dir", type=Path, required=True)
    full.add_argument("--partition-dir", type=Path, required=True)
    full.add_argument("--signoff-dir", type=Path, required=True)
    full.add_argument("--top-run", default="laurel_hrx")
    full.add_argument("--partitions", nargs="+", required=True)
    full.add_argument("--bench", type=Path, required=True)
    full.add_argument("--bench-scope", default="power_saif_bench/bench/dut/u_netlist")
    full.add_argument("--test", default="workload")
    full.add_argument("--period-ns", required=True)
    full.add_argument("--corr-srams", nargs="+", required=True)
    full.add_argument("--top-srams", nargs="+", required=True)
    full.add_argument("--tech-lef", type=Path, required=True)
    full.add_argument("--cell-lef", type=Path, required=True)
    full.add_argument("--sim-build", required=True, help="command that builds a two-state bench with SAIF")
    full.add_argument("--openroad", default="openroad -no_init -no_splash -threads 4 -exit")
    full.add_argument("--tolerance-pct", type=float, default=3.0)
    full.add_argument("--limit-mw", type=float, required=True)
    full.add_argument("--root", type=Path, default=Path.cwd())
    full.add_argument("--cases-root", type=Path, help="folder that holds tests/cases for the bench, the root by default")
    full.add_argument("--saif", type=Path, help="SAIF of an earlier run, which skips the simulation")
    full.add_argument("--out", type=Path, required=True)
    only = commands.add_parser("sum", help="sum a measured table and judge it")
    only.add_argument("--table", type=Path, required=True)
    only.add_argument("--limit-mw", type=float, required=True)
    args = parser.parse_args()

    if args.command == "sum":
        rows = read_table(args.table)
        judge(rows, args.limit_mw, f"table {args.table}")
        return

    started = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    sram_lib = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    cell_lib = need(Path(os.environ["FLOW_HOME"]) / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{CORNER}.lib")
    partition_lib = need(args.partition_dir / f"abstract/laurel_corr_{CORNER}.lib")
    partition_lef = need(args.partition_dir / "abstract/laurel_corr.lef")

    # Choose the layouts and parasitics
    corr_lefs = [args.tech_lef, args.cell_lef] + [need(sram_lib / f"lef/{name}.lef") for name in args.corr_srams]
    top_lefs = [args.tech_lef, args.cell_lef] + [need(sram_lib / f"lef/{name}.lef") for name in args.top_srams]
    partition_views = level_views(args.partition_dir, args.signoff_dir / "laurel_corr", corr_lefs)
    top_views = level_views(args.top_dir, args.signoff_dir / args.top_run, top_lefs + [partition_lef])
    say(f"laurel_corr: {partition_views['source']}")
    say(f"laurel_hrx: {top_views['source']}")

    # Simulate, or take the SAIF of an earlier run
    if args.saif:
        saif = need(args.saif)
        say(f"SAIF of an earlier run: {saif}")
    else:
        saif = simulate(args, args.out)
    pins = pin_files(args, saif, args.out)

    # Take the port drivers and loads of the functional constraints
    corr_srams = [need(sram_lib / f"lib/{name}_{CORNER}.lib") for name in args.corr_srams]
    top_srams = [need(sram_lib / f"lib/{name}_{CORNER}.lib") for name in args.top_srams]
    corr_ports = port_constraints(args, "laurel_corr", partition_views, [cell_lib] + corr_srams,
                                  need(args.root / "constraints/laurel_corr_func.sdc"), args.out)
    top_ports = port_constraints(args, "laurel_hrx", top_views, [cell_lib] + top_srams + [partition_lib],
                                 need(args.root / "constraints/laurel_hrx_func.sdc"), args.out)

    # Measure each partition copy, then the top's own cells
    corr_libs = [cell_lib] + session_liberty(corr_srams, args.out)
    top_libs = [cell_lib] + session_liberty(top_srams + [partition_lib], args.out)
    rows = []
    for instance in args.partitions:
        rows.append(measure(args, instance, partition_views, corr_libs, corr_ports, *pins[instance], args.out))
    rows.append(measure(args, "top", top_views, top_libs, top_ports, *pins["top"], args.out))
    write_table(rows, args.out / "instances.tsv")
    say(f"table in {args.out / 'instances.tsv'}, {time.time() - started:.0f} s in all")

    cross_check(rows, top_views, partition_views, args.tolerance_pct, args.partitions)
    judge(rows, args.limit_mw, f"measured from {saif}")


if __name__ == "__main__":
    main()
