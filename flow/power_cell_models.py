#!/usr/bin/env python3
# Two-state cell models and SAIF bench for the gate-level workload

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Synthesis reads the clock gate from its state table, which read_liberty
# leaves out, so its model is written here. The latch is open while CLK is low.
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# Only the nets of the two netlists are traced, which the pin SAIF is made
# from. Tracing every cell port as well gave over 160 trace files that took
# more than three minutes each to compile. The testbench stays untraced,
# because with it traced every copy of core_clk showed 4 toggles in the SAIF
# of a run that passed. The nets of an instance made in an untraced file are
# not traced either, so the top's netlist is renamed and placed in a wrapper
# of the top's name (scope dut/u_netlist).
TRACE = """`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_sram/verilog/*"
tracing_off -file "*/laurel_hrx_tb.sv"
tracing_off -file "*/saif_bench.sv"
no_inline -module "laurel_hrx"
no_inline -module "laurel_hrx_netlist"
"""

BENCH = """// Workload of the testbench, with SAIF of the design under it
`timescale 1ns / 1ps

module power_saif_bench;
  laurel_hrx_tb bench ();

  string saif_path;

  initial begin
    if (!$value$plusargs("saif=%s", saif_path)) saif_path = "workload.saif";
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  end
endmodule
"""


def fail(text):
    print(f"power_cell_models: FAIL: {text}")
    sys.exit(1)


def used_cells(netlists):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.M)
    cells = set()
    for path in netlists:
        if not path.is_file():
            fail(f"cannot run, {path} is missing")
        cells.update(pattern.findall(path.read_text()))
    return cells


def wrap_top(netlist, module, out_dir):
    """A renamed copy of the top's netlist, and a wrapper of the top's name around it."""
    text = netlist.read_text()
    header = re.search(rf"^module {module}\s*\(.*?\);\n(.*?)\n(?!\s*(input|output|inout)\b)", text, re.S | re.M)
    if not header:
        fail(f"no module {module} with port declarations in {netlist}")
    declarations = [line for line in header.group(1).splitlines() if re.match(r"^\s*(input|output|inout)\b", line)]
    renamed, count = re.subn(rf"^module {module}\b", f"module {module}_netlist", text, flags=re.M)
    if count != 1:
        fail(f"{netlist} holds {count} modules named {module}")
    (out_dir / "top_netlist.v").write_text(renamed)
    ports = re.findall(r"^\s*module\s+\w+\s*\((.*?)\);", text[header.start():], re.S | re.M)[0]
    (out_dir / "top_wrapper.sv").write_text(
        f"// {module} around its renamed netlist, so that the netlist's nets are traced\n"
        f"module {module} ({ports});\n" + "\n".join(declarations) + "\n\n"
        f"  {module}_netlist u_netlist (.*);\nendmodule\n")
    return len(declarations)


def main():
    parser = argparse.ArgumentParser(description="Two-state cell models and SAIF bench for the gate-level workload")
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--netlists", type=Path, nargs="+", required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-module", default="laurel_hrx")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    models = args.out_dir / "cells.v"
    log = args.out_dir / "cells.log"

    # Write the cells' functions from the Liberty
    command = [args.yosys, "-q", "-l", str(log), "-p",
               f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {models}.tmp"]
    if subprocess.call(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT) != 0:
        fail(f"yosys could not write the cell models, see {log}")
    text = Path(f"{models}.tmp").read_text()
    Path(f"{models}.tmp").unlink()
    if "module sg13g2_slgcp_1" in text:
        fail("read_liberty now writes sg13g2_slgcp_1, so the hand-written model would clash")
    models.write_text(text + CLOCK_GATE)

    # Check that every cell of the netlists has a model
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    missing = sorted(used_cells(args.netlists) - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    print(f"power_cell_models: {len(defined)} cell models in {models}, every cell of {len(args.netlists)} netlists covered")

    (args.out_dir / "saif_bench.sv").write_text(BENCH)
    (args.out_dir / "trace.vlt").write_text(TRACE)
    ports = wrap_top(args.top_netlist, args.top_module, args.out_dir)
    print(f"power_cell_models: {args.top_module} wraps {args.top_module}_netlist ({ports} port declarations)")
    print(f"power_cell_models: bench {args.out_dir / 'saif_bench.sv'} and trace set-up {args.out_dir / 'trace.vlt'}")


if __name__ == "__main__":
    main()
