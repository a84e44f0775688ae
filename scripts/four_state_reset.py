#!/usr/bin/env python3
"""Four-state reset run of a hornero_rans gate netlist under Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests" / "four_state_reset_tb.v"
MACRO_MODELS = [PROJECT / "tb" / "models" / "fakeram_256x64.sv",
                PROJECT / "tb" / "models" / "fakeregfile_64x64.sv"]
KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
OUTPUTS = ["s_hist_tready", "s_enc_tready", "m_out_tvalid", "m_out_tlast", "m_out_tkeep", "scan_out"]
TIME_LIMIT = 600


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def netlist_cells(netlist):
    text = netlist.read_text()
    defined = set(re.findall(r"^module\s+(\\\S+|\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    if "hornero_rans" not in defined:
        fail(f"{netlist} has no module hornero_rans")
    return sorted(used - defined)


# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT modules under the other names.
def cell_library(cells, kit_dir, output):
    modules = {}
    primitives = {}
    for name in KIT_MODELS:
        path = kit_dir / name
        if not path.is_file():
            fail(f"missing kit model {path}")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))

    parts = ["`timescale 1ns/10ps", *primitives.values()]
    missing = []
    for cell in cells:
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|R|SL)", cell)
        source = match.group(1) + "R" if match else None
        if source not in modules:
            missing.append(cell)
            continue
        parts.append(re.sub(r"^module\s+\w+", f"module {cell}", modules[source], count=1))
    if missing:
        fail("no model for " + ", ".join(missing))
    output.write_text("\n\n".join(parts) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("work", type=Path, help="folder for the cell library, the build and the log")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    kit_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    for path in [args.netlist, BENCH, *MACRO_MODELS]:
        if not path.is_file():
            fail(f"missing {path}")

    args.work.mkdir(parents=True, exist_ok=True)
    cells = [cell for cell in netlist_cells(args.netlist)
             if cell not in ("fakeram_256x64", "fakeregfile_64x64")]
    library = args.work / "cells.v"
    cell_library(cells, kit_dir, library)
    print(f"netlist {args.netlist}, {len(cells)} kit cells modelled from {kit_dir}")

    # The macro models are SystemVerilog, hence -g2012
    image = args.work / "four_state_reset.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_reset_tb",
                       str(BENCH), str(args.netlist), str(library), *map(str, MACRO_MODELS)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (args.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.stderr:
        print(compiled.stderr[-3000:])
    if compiled.returncode != 0:
        fail(f"iverilog exited with {compiled.returncode}")
    # Older Icarus releases leave the cell models' delayed clock and data undriven,
    # which would make every flop unknown whatever the netlist does
    if "will not be driven" in compiled.stderr:
        fail("this iverilog does not drive the delayed signals of timing checks (version 13 does)")

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish in {TIME_LIMIT} s")
    (args.work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        fail(f"vvp exited with {run.returncode}")

    # Every output has its line and the bench's verdict is the last
    lines = [line for line in run.stdout.splitlines() if "$finish called" not in line]
    for line in lines:
        print(line)
    for output in OUTPUTS:
        if not any(re.match(rf"(KNOWN|UNKNOWN) +{output}: ", line) for line in lines):
            fail(f"the run printed no line for {output}")
    if not lines or not lines[-1].startswith("FOUR-STATE "):
        fail("the run printed no verdict")
    if lines[-1] != "FOUR-STATE PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
