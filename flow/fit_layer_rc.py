#!/usr/bin/env python3
# Layer RC fit of the global-route estimate

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

from flat_timing import CAPACITANCE_SPREAD, same_layout
from rc_correlation import BAND, MEDIAN_LIMIT, MIN_LENGTH_UM, SHARE_LIMIT, routed_lengths

SCRIPT = Path(__file__).with_name("fit_layer_rc.tcl")
TABLE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ROUTING_LAYERS = TABLE_LAYERS[1:]
FITTED_CUTS = ["Via1", "Via2", "Via3", "Via4"]
TABLE_CUTS = FITTED_CUTS + ["TopVia1"]
TRIAL_OHM_PER_UM = 0.5
TRIAL_CUT_OHM = 20.0
MIN_SUPPORT = 0.01
SMALL_GROUP = 20

# Tail of the table: set the values for the session's corners
TABLE_APPLY = [
    "# Set the values for the session's corners",
    "# A session of one corner takes that corner's capacitance. A session of several",
    "# corners keeps the nominal values for all of them, except that a session that",
    "# estimates from the placement alone scales the wires of each corner. The router's",
    "# global-route estimate gave every corner a wrong slack once any value differed",
    "# between corners, so global-route timing reads each corner's capacitance from a",
    "# scaled copy of the estimate instead (estimate_global_routes in flow/settings.tcl).",
    "set table_corners [expr {[info exists ::loaded_corners] ? $::loaded_corners : {}}]",
    "set table_scale [expr {[llength $table_corners] ? 1.0 : [dict get $::capacitance_scale $::corner]}]",
    "foreach {table_layer table_ohms table_farads} $table_layers {",
    "    set_layer_rc -layer $table_layer -resistance $table_ohms -capacitance [expr {$table_farads * $table_scale}]",
    "}",
    "foreach {table_cut table_ohms} $table_cuts {",
    "    set_layer_rc -via $table_cut -resistance $table_ohms",
    "}",
    "lassign $table_wire table_ohms table_farads",
    "foreach table_kind {signal clock} {",
    "    set_wire_rc -$table_kind -resistance $table_ohms -capacitance [expr {$table_farads * $table_scale}]",
    "}",
    "",
    "# Keep the layers' and the clock nets' capacitance for the global-route timing",
    "set ::layer_capacitance [dict create]",
    "foreach {table_layer table_ohms table_farads} $table_layers {",
    "    dict set ::layer_capacitance $table_layer $table_farads",
    "}",
    "set ::clock_layer_capacitance [dict create {*}$table_clock_layers]",
    "",
    "if {[llength $table_corners] && [info exists ::placement_estimates] && $::placement_estimates} {",
    "    foreach table_corner $table_corners {",
    "        set table_scale [dict get $::capacitance_scale $table_corner]",
    "        foreach table_kind {signal clock} {",
    "            set_wire_rc -corner $table_corner -$table_kind -resistance $table_ohms \\",
    "                -capacitance [expr {$table_farads * $table_scale}]",
    "        }",
    "    }",
    "}",
]


def fail(text):
    print(f"fit_layer_rc: FAIL: {text}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


def lef_values(lef):
    """Resistance (ohm/um) and capacitance (fF/um) of each routing layer, and ohms of each cut, from the LEF."""
    text = need(lef).read_text()
    layers = {}
    cuts = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        number = lambda pattern: float(re.search(pattern, body, re.M).group(1))
        if re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
            width = number(r"^\s*WIDTH\s+([0-9.eE+-]+)\s*;")
            sheet = number(r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)")
            area = number(r"CPERSQDIST\s+([0-9.eE+-]+)")
            edge = number(r"EDGECAPACITANCE\s+([0-9.eE+-]+)")
            layers[name] = (sheet / width, 1000.0 * (area * width + 2.0 * edge))
        elif re.search(r"^\s*TYPE\s+CUT", body, re.M):
            cuts[name] = number(r"^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;")
    missing = [name for name in TABLE_LAYERS if name not in layers] + [name for name in TABLE_CUTS if name not in cuts]
    if missing:
        fail(f"{lef} lacks {', '.join(missing)}")
    return layers, cuts


def spef_totals(path, wanted=None, resistance=False):
    """Total capacitance in fF of each net of a SPEF file, and with resistance the sum of its resistors in ohms."""
    names = {}
    totals = {}
    ohms = defaultdict(float)
    scale = 1.0
    ohm_scale = 1.0
    net = None
    in_res = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                ohm_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                net = name if wanted is None or name in wanted else None
                if net:
                    totals[net] = float(words[2]) * scale
                in_res = False
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name
            elif resistance and net:
                if line.startswith("*"):
                    in_res = line.startswith("*RES")
                    if line.startswith("*END"):
                        net = None
                elif in_res:
                    words = line.split()
                    if len(words) >= 4:
                        ohms[net] += float(words[3]) * ohm_scale
    if not totals:
        fail(f"no nets read from {path}")
    return (totals, dict(ohms)) if resistance else totals


def via_cuts(lef, def_path):
    """Cut layer of each via that a route can name, from the LEF's vias and the DEF's own."""
    text = need(lef).read_text()
    cut_layers = {name for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M)
                  if re.search(r"^\s*TYPE\s+CUT", body, re.M)}
    cuts = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        cuts[name] = next((layer for layer in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M) if layer in cut_layers), None)
    section = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("END VIAS"):
                break
            if section or line.startswith("VIAS "):
                section.append(line)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", "".join(section[1:]), re.S | re.M):
        cuts[name] = next((layer for layer in body.split() if layer in cut_layers), None)
    return cuts


def read_delays(path):
    delays = {}
    with open(path) as stream:
        for line in stream:
            name, value = line.rstrip("\n").split("\t")
            delays[name] = float(value)
    return delays


def file_tag(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def snapshot(args, level, level_dir):
    """Copy what the fit reads into the output folder, so that a new layout cannot mix in."""
    source_dir = Path(level_dir)
    target = args.out / "inputs" / level
    target.mkdir(parents=True, exist_ok=True)
    for name in ("8_global_route.odb", "final.odb", "final.def", "final.spef"):
        shutil.copy2(need(source_dir / name), target / name)
    if level == "laurel_corr":
        shutil.copytree(source_dir / "abstract", target / "abstract", dirs_exist_ok=True)

    # Take the sign-off extraction only where that run read this DEF
    run_dir = args.signoff_dir / level
    run_def = run_dir / "layout/final.def"
    run_spef = run_dir / "parasitics/typ_1p20V_25C.spef"
    if run_spef.is_file() and run_def.is_file() and same_layout(run_def, target / "final.def"):
        spef = target / "signoff_typ_1p20V_25C.spef"
        shutil.copy2(run_spef, spef)
        origin = f"sign-off extraction {run_spef}"
    else:
        spef = target / "final.spef"
        origin = f"flow extraction {source_dir}/final.spef (sign-off run {run_dir} is of another layout or has none)"
    print(f"fit_layer_rc: {level} copied from {source_dir} into {target}, against the {origin}")
    return target, spef, origin, source_dir


def run_session(args, level, level_dir, phase, nets_file, extra):
    prefix = args.out / f"{level}.{phase}"
    environment = os.environ | {
        "LEVEL": level, "BUILD_DIR": str(level_dir), "TECH_DIR": str(args.tech_dir),
        "PARTITION_DIR": str(args.partition_dir), "CORNER": args.corner,
        "RC_FIT_PHASE": phase, "RC_FIT_NETS": str(nets_file), "RC_FIT_OUT": str(prefix),
    } | extra
    log = args.out / f"{level}.{phase}.log"
    print(f"fit_layer_rc: {level} {phase} session, log in {log}")
    with open(log, "w") as stream:
        code = subprocess.call(shlex.split(args.pnr) + [str(SCRIPT)], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    if code != 0 or "nets asked" not in log.read_text():
        print("\n".join(log.read_text().splitlines()[-10:]))
        fail(f"{level} {phase} session did not finish (exit {code}), see {log}")
    return prefix


def fit_ratios(matrix, weights, start, free):
    """Values for the columns of matrix that bring each row's sum near 1.

    The fit takes the least weighted absolute log of each row's sum, which centres the median ratio of every
    group that has weight, and it repeats Gauss-Newton steps on that, reweighted.
    """
    values = start.copy()
    free = [column for column in free if matrix[:, column].any()]
    for _ in range(100):
        ratio = np.maximum(matrix @ values, 1e-6)
        error = np.log(ratio)
        scale = np.sqrt(weights / np.maximum(np.abs(error), 0.005))
        slope = matrix[:, free] / ratio[:, None]
        step, *_ = np.linalg.lstsq(slope * scale[:, None], -error * scale, rcond=None)
        trial = values[free] + step
        # A value that would go negative keeps its start value
        if (trial <= 0.0).any():
            free = [column for column, value in zip(free, trial) if value > 0.0]
            values[[column for column in range(len(values)) if column not in free]] = start[
                [column for column in range(len(values)) if column not in free]]
            continue
        values[free] = trial
    return values


def group_weights(rows):
    counts = {}
    for row in rows:
        counts[row["layer"]] = counts.get(row["layer"], 0) + 1
    return np.array([1.0 / max(counts[row["layer"]], SMALL_GROUP) for row in rows])


def supported(matrix, columns):
    total = matrix.sum()
    return [column for column in columns if matrix[:, column].sum() >= MIN_SUPPORT * total]


def judge(ratios):
    ratios = np.asarray(ratios)
    median = float(np.median(ratios)) - 1.0
    share = float(np.mean(np.abs(ratios - 1.0) <= BAND))
    return median, share, abs(median) <= MEDIAN_LIMIT and share >= SHARE_LIMIT


def check_resistance(level, origin, lengths, placed_vias, ohms, names, lef_cuts, cut_of):
    """Fail on an extraction whose resistance is not that of the routed wires with the LEF's cuts.

    Sign-off extracts the cuts at the LEF's resistance. An extraction made while a
    table held other cut values would pull the next fit further off, round by round.
    """
    names = [name for name in names if plain(name) in ohms]
    unknown = {via for name in names for via in placed_vias[name] if cut_of.get(via) not in lef_cuts}
    if unknown:
        fail(f"{level}: no cut layer known for vias {', '.join(sorted(unknown)[:5])}")
    matrix = np.array([[lengths[name].get(layer, 0.0) for layer in ROUTING_LAYERS] for name in names])
    cut_ohms = np.array([sum(count * lef_cuts[cut_of[via]] for via, count in placed_vias[name].items())
                         for name in names])
    total = np.array([ohms[plain(name)] for name in names])
    columns = supported(matrix, range(len(ROUTING_LAYERS)))
    per_um = np.linalg.lstsq(matrix[:, columns], total - cut_ohms, rcond=None)[0]
    close = float(np.mean(np.abs((matrix[:, columns] @ per_um + cut_ohms) / total - 1.0) <= 0.02))
    measured = ", ".join(f"{ROUTING_LAYERS[column]} {value:.3f}" for column, value in zip(columns, per_um))
    print(f"fit_layer_rc: {level} extracted ohm/um {measured} with the LEF's cuts, "
          f"{100 * close:.1f}% of nets within 2%")
    if close < 0.9:
        fail(f"{level}: the resistance of the {origin} does not follow the routed wires with the LEF's cuts "
             f"({100 * close:.1f}% of nets within 2%); route again with this flow or fit against sign-off")


def fit_level(args, level, level_dir, lef_layers, lef_cuts):
    level_dir, spef, origin, source_dir = snapshot(args, level, level_dir)

    # Long signal nets, each under the layer that carries most of it
    lengths, placed_vias = routed_lengths(need(level_dir / "final.def"), vias=True)
    layer_of = {}
    for name, layers in lengths.items():
        if sum(layers.values()) > MIN_LENGTH_UM:
            layer_of[name] = max(layers, key=layers.get)
    if not layer_of:
        fail(f"{level} has no signal net over {MIN_LENGTH_UM:.0f} um")
    nets_file = args.out / f"{level}.nets.txt"
    nets_file.write_text("\n".join(layer_of) + "\n")
    print(f"fit_layer_rc: {level} {len(layer_of)} signal nets over {MIN_LENGTH_UM:.0f} um")

    # Check the extraction's resistance against the routed wires
    wanted = {plain(name) for name in layer_of}
    extracted_caps, extracted_ohms = spef_totals(spef, wanted, resistance=True)
    check_resistance(level, origin, lengths, placed_vias, extracted_ohms, layer_of, lef_cuts,
                     via_cuts(args.lef, level_dir / "final.def"))

    # Capacitance of each layer alone, and the extracted delays
    prefix = run_session(args, level, level_dir, "capacitance", nets_file,
                         {"RC_FIT_LAYERS": " ".join(f"{layer} 1" for layer in ROUTING_LAYERS)})
    clock_lengths = routed_lengths(level_dir / "final.def", use="CLOCK")
    clock_wanted = {plain(name) for name in clock_lengths}
    unit_caps = [spef_totals(f"{prefix}.{layer}.spef", wanted | clock_wanted) for layer in ROUTING_LAYERS]
    prefix = run_session(args, level, level_dir, "extracted", nets_file, {"RC_FIT_SPEF": str(spef)})
    extracted_delays = read_delays(f"{prefix}.extracted.tsv")

    rows = []
    for name, layer in layer_of.items():
        key = plain(name)
        if key not in extracted_caps or extracted_delays.get(name, 0.0) <= 0.0:
            continue
        if not all(key in caps for caps in unit_caps) or extracted_caps[key] <= 0.0:
            continue
        rows.append({"name": name, "layer": layer, "fit": zlib.crc32(key.encode()) % 2 == 0,
                     "cap": np.array([caps[key] for caps in unit_caps]) / extracted_caps[key],
                     "delay": extracted_delays[name]})
    if len(rows) < 0.9 * len(layer_of):
        fail(f"{level}: only {len(rows)} of {len(layer_of)} long nets found in both the estimate and {spef}")
    fit_rows = [row for row in rows if row["fit"]]
    print(f"fit_layer_rc: {level} {len(rows)} nets matched, {len(fit_rows)} fitted, {len(rows) - len(fit_rows)} held out")

    # Fit capacitance to the extracted totals
    matrix = np.array([row["cap"] for row in fit_rows])
    start = np.array([lef_layers[layer][1] for layer in ROUTING_LAYERS])
    capacitance = fit_ratios(matrix, group_weights(fit_rows), start,
                             supported(matrix, range(len(ROUTING_LAYERS))))
    cap_fitted = [layer for layer, value, lef in zip(ROUTING_LAYERS, capacitance, start) if value != lef]

    # Capacitance of the clock nets apart
    # Clock trunks run alone on sparse upper tracks, with far less coupling
    # than the signal bundles that set the layers' values.
    # Each net weighs by its capacitance, so that the long trunks, which
    # set the latency, count for more than the many short leaf nets.
    clock_caps = spef_totals(spef, clock_wanted)
    clock_keys = [key for key in sorted(clock_wanted)
                  if key in clock_caps and clock_caps[key] > 0.0 and all(key in caps for caps in unit_caps)]
    if len(clock_keys) < 0.9 * len(clock_wanted):
        fail(f"{level}: only {len(clock_keys)} of {len(clock_wanted)} clock nets found in both the estimate and {spef}")
    clock_rows = [np.array([caps[key] for caps in unit_caps]) / clock_caps[key] for key in clock_keys]
    clock_matrix = np.array(clock_rows)
    clock_weights = np.array([clock_caps[key] for key in clock_keys])
    clock_capacitance = fit_ratios(clock_matrix, clock_weights / clock_weights.sum(), capacitance,
                                   supported(clock_matrix, range(len(ROUTING_LAYERS))))
    clock_before = judge(clock_matrix @ capacitance)
    clock_after = judge(clock_matrix @ clock_capacitance)
    clock_total = (float(clock_weights @ (clock_matrix @ capacitance)) / clock_weights.sum() - 1.0,
                   float(clock_weights @ (clock_matrix @ clock_capacitance)) / clock_weights.sum() - 1.0)
    print(f"fit_layer_rc: {level} {len(clock_rows)} clock nets, capacitance in all {100 * clock_total[0]:+.1f}% with "
          f"the layers' values, {100 * clock_total[1]:+.1f}% with their own")
    print(f"fit_layer_rc: {level} {len(clock_rows)} clock nets, capacitance median {100 * clock_before[0]:+.1f}% "
          f"with the layers' values, {100 * clock_after[0]:+.1f}% with their own "
          f"({100 * clock_before[1]:.1f}% and {100 * clock_after[1]:.1f}% within 20%)")

    # Wire delay of each layer's resistance and of the via cuts, over that capacitance
    trial_caps = " ".join(f"{layer} {value / 1000.0:.6g}" for layer, value in zip(ROUTING_LAYERS, capacitance))
    trial_caps += f" Metal1 {lef_layers['Metal1'][1] / 1000.0:.6g}"
    prefix = run_session(args, level, level_dir, "resistance", nets_file, {
        "RC_FIT_CAPACITANCE": trial_caps,
        "RC_FIT_LAYERS": " ".join(f"{layer} {TRIAL_OHM_PER_UM / 1000.0:g}" for layer in ROUTING_LAYERS),
        "RC_FIT_CUTS": " ".join(FITTED_CUTS), "RC_FIT_CUT_TRIAL": f"{TRIAL_CUT_OHM / 1000.0:g}"})
    responses = [read_delays(f"{prefix}.{layer}.tsv") for layer in ROUTING_LAYERS]
    responses.append(read_delays(f"{prefix}.cuts.tsv"))
    trials = [TRIAL_OHM_PER_UM] * len(ROUTING_LAYERS) + [TRIAL_CUT_OHM]
    rows = [row for row in rows if all(row["name"] in response for response in responses)]
    for row in rows:
        row["res"] = np.array([response[row["name"]] / trial for response, trial in zip(responses, trials)]) / row["delay"]
    fit_rows = [row for row in rows if row["fit"]]

    # Fit resistance to the extracted wire delays
    matrix = np.array([row["res"] for row in fit_rows])
    start = np.array([lef_layers[layer][0] for layer in ROUTING_LAYERS] + [lef_cuts["Via1"]])
    resistance = fit_ratios(matrix, group_weights(fit_rows), start,
                            supported(matrix, range(len(start))))
    res_fitted = [name for name, value, lef in zip(ROUTING_LAYERS + ["vias"], resistance, start) if value != lef]

    # Values of the table
    table = {layer: lef_layers[layer] for layer in TABLE_LAYERS}
    for index, layer in enumerate(ROUTING_LAYERS):
        table[layer] = (resistance[index], capacitance[index])
    cuts = {cut: resistance[-1] for cut in FITTED_CUTS} | {"TopVia1": lef_cuts["TopVia1"]}
    weight = np.array([row["cap"] * extracted_caps[plain(row["name"])] for row in rows]).sum(axis=0)
    wire = (float(np.dot(weight, resistance[:-1]) / weight.sum()), float(np.dot(weight, capacitance) / weight.sum()))

    # Foretell the correlation from the responses, which add up as the estimate does
    results = []
    for layer in sorted({row["layer"] for row in rows}, key=TABLE_LAYERS.index):
        for label, chosen in (("fitted", True), ("held out", False), ("all", None)):
            group = [row for row in rows if row["layer"] == layer and (chosen is None or row["fit"] == chosen)]
            if not group:
                continue
            delay = judge([row["res"] @ resistance for row in group])
            cap = judge([row["cap"] @ capacitance for row in group])
            results.append((level, layer, label, len(group), delay, cap))
    source = {"level": level, "dir": source_dir, "def_tag": file_tag(level_dir / "final.def"), "origin": origin,
              "clock": dict(zip(ROUTING_LAYERS, clock_capacitance)), "clock_nets": len(clock_rows),
              "clock_median": (clock_before[0], clock_after[0]), "clock_total": clock_total,
              "cap_fitted": cap_fitted, "res_fitted": res_fitted, "nets": len(rows), "fitted": len(fit_rows)}
    return table, cuts, wire, results, source


def write_table(path, levels, lef):
    lines = [
        "# Layer RC of the estimates before extraction",
        "# Generated by make fit-layer-rc (flow/fit_layer_rc.py); run it again rather than edit this file.",
    ]
    for level, (_, _, _, _, source) in levels.items():
        lines.append(f"# {level}: {source['dir']}/final.def ({source['def_tag']}) against the {source['origin']}")
    lines += [
        "# Units are kohm and pF per um, and kohm per via cut. Each level has its own fit, because",
        "# one table for both left the partition's wire delays 10% to 18% low and the top's up to 22% high.",
        "# The capacitance is that of the nominal extraction (the typical corner's, C_UNIT 1), which",
        "# sign-off scales by the SPEF's C_UNIT at the other corners, and each corner gets the same scale here.",
        "",
        "set ::capacitance_scale {" + " ".join(f"{corner} {scale:g}" for corner, scale in CAPACITANCE_SPREAD.items()) + "}",
        "",
        "switch $::level {",
    ]
    for level, (table, cuts, wire, _, source) in levels.items():
        from_lef = [layer for layer in TABLE_LAYERS if layer not in source["cap_fitted"]]
        lines.append(f"    {level} {{")
        lines.append(f"        # {source['fitted']} of {source['nets']} nets fitted, "
                     f"{', '.join(from_lef)} and TopVia1 from {Path(lef).name}")
        lines.append("        set table_layers {")
        for layer in TABLE_LAYERS:
            resistance, capacitance = table[layer]
            lines.append(f"            {layer:9} {resistance / 1000.0:.5E} {capacitance / 1000.0:.5E}")
        lines.append("        }")
        lines.append("        set table_cuts {")
        for cut in TABLE_CUTS:
            lines.append(f"            {cut:7} {cuts[cut] / 1000.0:.5E}")
        lines.append("        }")
        lines.append(f"        # {source['clock_nets']} clock nets fitted apart, weighed by capacitance: in all "
                     f"{100 * source['clock_total'][0]:+.1f}% with the layers' values, {100 * source['clock_total'][1]:+.1f}% "
                     f"with these (medians {100 * source['clock_median'][0]:+.1f}% and {100 * source['clock_median'][1]:+.1f}%)")
        lines.append("        set table_clock_layers {")
        for layer in ROUTING_LAYERS:
            lines.append(f"            {layer:9} {source['clock'][layer] / 1000.0:.5E}")
        lines.append("        }")
        lines.append("        # Placement estimates take the mean of the layers, weighted by length")
        lines.append(f"        set table_wire {{{wire[0] / 1000.0:.5E} {wire[1] / 1000.0:.5E}}}")
        lines.append("    }")
    lines += ["    default {", "        error \"layer_rc: no fitted table for level $::level\"", "    }", "}", ""]
    lines += TABLE_APPLY
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"fit_layer_rc: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Layer RC fit of the global-route estimate")
    parser.add_argument("--level", nargs=2, action="append", metavar=("MODULE", "DIR"), required=True)
    parser.add_argument("--tech-dir", type=Path, required=True)
    parser.add_argument("--signoff-dir", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF, for the layers without data")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    levels = dict(args.level)
    if "laurel_hrx" in levels and "laurel_corr" not in levels:
        fail("the top needs the partition's level folder for its views")

    lef_layers, lef_cuts = lef_values(args.lef)
    fitted = {}
    for level in sorted(levels, key=lambda name: name != "laurel_corr"):
        args.partition_dir = args.out / "inputs/laurel_corr/abstract"
        fitted[level] = fit_level(args, level, levels[level], lef_layers, lef_cuts)

    # Print the values beside the LEF's
    print()
    print(f"{'level':12} {'layer':10} {'ohm/um':>8} {'LEF':>8} {'fF/um':>8} {'LEF':>8}")
    for level, (table, cuts, wire, _, _) in fitted.items():
        for layer in TABLE_LAYERS:
            print(f"{level:12} {layer:10} {table[layer][0]:8.4f} {lef_layers[layer][0]:8.4f} "
                  f"{table[layer][1]:8.4f} {lef_layers[layer][1]:8.4f}")
        for cut in TABLE_CUTS:
            print(f"{level:12} {cut:10} {cuts[cut]:8.2f} {lef_cuts[cut]:8.2f}")

    # Print the foretold correlation of each layer
    print()
    print(f"{'level':12} {'layer':10} {'nets':9} {'count':>6} {'delay median':>13} {'within 20%':>11} "
          f"{'cap median':>11} {'within 20%':>11}")
    rows = []
    for level, (*_, results, _) in fitted.items():
        for level_name, layer, label, count, delay, cap in results:
            print(f"{level_name:12} {layer:10} {label:9} {count:6d} {100 * delay[0]:12.1f}% {100 * delay[1]:10.1f}% "
                  f"{100 * cap[0]:10.1f}% {100 * cap[1]:10.1f}%")
            rows.append("\t".join([level_name, layer, label, str(count)] + [f"{value:.4f}" for value in delay[:2] + cap[:2]]))
    (args.out / "foretold.tsv").write_text("\n".join(rows) + "\n")
    print()
    write_table(args.table, fitted, args.lef)


if __name__ == "__main__":
    main()
