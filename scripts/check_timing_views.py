#!/usr/bin/env python3
"""Hand-off timing views of HORNERO-RANS against the block's own timing in plain OpenSTA."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SESSION = PROJECT / "scripts" / "check_timing_views.tcl"
DESIGN = "hornero_rans"
SUPPLY_PINS = ("VDD", "VSS")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
TABLE_PORTS = ("s_enc_tdata[0]", "s_hist_tvalid", "m_out_tdata[0]", "m_out_tvalid")

# The model's input arcs agree to 0.001 ps. Its output tables take the
# driver's own table along the load and leave out the slew's effect on the
# few microns of wire to the pin, about 1 ps at SS, so 2 ps is allowed there.
MODEL_TOLERANCE_PS = 2.0
KINDS = ("late", "early")
# Supply voltage of each corner, from the kit's own cell Liberty
KIT_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib"
KIT_PROCESS = {"slow": "SS", "fast": "FF"}
LIBERTY_LINE = re.compile(r'\s*(/\*.*\*/|\w+\s*:\s*\S.*;|\w+\s*\(.*\)\s*;|\w+\s*\(.*\)\s*\{|\})\s*')
GENERATOR = "/* Written by flow/scripts/views.tcl (make views)"
# The written SDC carries three decimals of a ps
SDC_TOLERANCE_PS = 0.01
SESSION_TIMEOUT_S = 1800

failures = []


class CheckError(Exception):
    pass


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    return Path(path)


def comparison_sdc(func_sdc, work):
    """func.sdc with plain port budgets, no driver and the derates set apart."""
    kept, derates = [], []
    found = {"source": 0, "outside": 0, "clock": None}
    for line in need(func_sdc).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            kept.append(line)
        elif words[0] == "source" and line.rstrip().endswith("sdc.tcl"):
            found["source"] += 1
        elif words[:2] == ["set", "outside"]:
            match = re.search(r"\[at_mean_arrival (\S+)\]", line)
            if not match:
                raise CheckError(f"unparsed budget line in {func_sdc}: {line}")
            kept.append(f"set outside {{-clock {match.group(1)}}}")
            found["outside"] += 1
        elif words[0] == "set_driving_cell":
            pass
        elif words[0] == "set_timing_derate":
            derates.append(line)
        else:
            if words[0] == "create_clock":
                match = re.search(r"get_ports (\w+)\]", line)
                found["clock"] = match.group(1) if match else None
            kept.append(line)
    if found["source"] != 1 or found["outside"] != 1 or not found["clock"] or not derates:
        raise CheckError(f"{func_sdc} no longer has one helper source, one budget line, a clock port and derates: {found}")
    kept.append("set_propagated_clock [all_clocks]")

    paths = {"plain": work / "compare.sdc", "block": work / "derates_block.sdc", "model": work / "derates_model.sdc"}
    paths["plain"].write_text("\n".join(kept) + "\n")
    paths["block"].write_text("\n".join(derates) + "\n")
    # The SRAM derates name lib cells that the model does not have
    paths["model"].write_text("\n".join(line for line in derates if "[" not in line) + "\n")
    return paths, found["clock"]


def wrapper(model_lib, netlist):
    """A top module whose ports are the model's pins, one instance of the model."""
    text = need(model_lib).read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell:
        raise CheckError(f"no cell in {model_lib}")
    ranges = {name: (int(first), int(last)) for name, first, last in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;', text)}
    ports = []
    for name, bus_type, direction in re.findall(
            r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        if bus_type not in ranges:
            raise CheckError(f"bus {name} of {model_lib} has no type {bus_type}")
        ports.append((name, direction, "[%d:%d] " % ranges[bus_type]))
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        if name not in SUPPLY_PINS:
            ports.append((name, direction, ""))
    if not ports:
        raise CheckError(f"no pins in {model_lib}")
    lines = [f"module model_top ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {cell.group(1)} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    netlist.write_text("\n".join(lines) + "\n")


def run_session(name, work, env):
    out = work / f"{name}.txt"
    log = work / f"{name}.log"
    out.unlink(missing_ok=True)
    command = ["sta", "-threads", os.environ.get("NUM_CORES", "4"), "-no_init", "-exit", str(SESSION)]
    environment = dict(os.environ, CHECK_OUT=str(out), **env)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta session {name} ran past {SESSION_TIMEOUT_S} s, see {log}")
    if result.returncode != 0 or not out.is_file():
        raise CheckError(f"sta session {name} failed (exit {result.returncode}), see {log}")
    return parse_results(out)


def number(text):
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def parse_results(path):
    found = {"path": {}, "port": {}, "derated": {}, "latency": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "path" and len(words) == 4:
                found["path"][words[1]] = (number(words[2]), number(words[3]))
            elif words[0] in ("port", "derated") and len(words) == 5:
                found[words[0]][words[1]] = (words[2], number(words[3]), number(words[4]))
            elif words[0] == "latency" and len(words) == 4:
                found["latency"][words[1]] = (number(words[2]), number(words[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line in {path}: {line}")
    if not found["port"] or len(found["latency"]) != 2 or "worst" not in found["path"]:
        raise CheckError(f"{path} lacks ports, latencies or the worst paths")
    return found


def differences(block, model, skip):
    """{(direction, check): [(model - block, port, block, model)]}, or raises on unmatched ports."""
    names = set(block) - set(skip)
    if names != set(model) - set(skip):
        raise CheckError(f"ports differ: only the block has {sorted(names - set(model))}, "
                         f"only the model has {sorted(set(model) - set(skip) - names)}")
    found = {}
    for name in sorted(names):
        direction = block[name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            flat, modelled = block[name][index], model[name][index]
            if math.isinf(flat) or math.isinf(modelled):
                if math.isinf(flat) != math.isinf(modelled):
                    found.setdefault((direction, check), []).append((math.inf, name, flat, modelled))
                continue
            found.setdefault((direction, check), []).append((modelled - flat, name, flat, modelled))
    return found


def check_model(corner, views, work, paths, clock_port, late_lib, early_lib):
    late_lib = Path(late_lib) if late_lib else views / f"{DESIGN}_{corner}_late.lib"
    early_lib = Path(early_lib) if early_lib else views / f"{DESIGN}_{corner}_early.lib"
    netlist = work / f"model_top_{corner}.v"
    wrapper(late_lib, netlist)
    need(early_lib)
    common = {"CHECK_CORNER": corner, "CHECK_VIEWS": str(views), "CHECK_SDC": str(paths["plain"]),
              "CHECK_PORTS": " ".join(TABLE_PORTS)}
    block = run_session(f"block_{corner}", work, dict(common, CHECK_DERATES=str(paths["block"])))
    model = run_session(f"model_{corner}", work, dict(common, CHECK_DERATES=str(paths["model"]),
                                                     CHECK_MODEL=str(late_lib), CHECK_MODEL_EARLY=str(early_lib),
                                                     CHECK_WRAPPER=str(netlist)))
    print(f"\n{corner}: {late_lib.name} (-max) and {early_lib.name} (-min) against the block's netlist and SPEF, "
          f"func.sdc's derates in both, tolerance {MODEL_TOLERANCE_PS} ps")
    print(f"  {'port':18} {'setup block':>12} {'model':>9} {'diff':>7}   {'hold block':>11} {'model':>9} {'diff':>7}")
    for name in TABLE_PORTS:
        cells = []
        for index in (1, 2):
            flat, modelled = block["derated"][name][index], model["derated"][name][index]
            cells.append(f"{flat:12.2f} {modelled:9.2f} {modelled - flat:+7.2f}")
        print(f"  {name:18} {cells[0]}  {cells[1]}")

    found = differences(block["derated"], model["derated"], [clock_port])
    for check in ("setup", "hold"):
        for direction in ("input", "output"):
            rows = found.get((direction, check))
            if not rows:
                report(False, f"{corner} {check} at {direction}s", "no ports compared")
                continue
            worst = max(rows, key=lambda row: abs(row[0]))
            spread = f"{min(row[0] for row in rows):+.3f} to {max(row[0] for row in rows):+.3f} ps"
            report(all(abs(row[0]) <= MODEL_TOLERANCE_PS for row in rows), f"{corner} {check} at {direction}s",
                   f"{len(rows)} ports, model minus block {spread}, largest at {worst[1]}")

    for edge in ("rise", "fall"):
        flat, modelled = block["latency"][edge], model["latency"][edge]
        worst = max(abs(a - b) for a, b in zip(flat, modelled))
        report(worst <= MODEL_TOLERANCE_PS, f"{corner} clock latency {edge}",
               f"block {flat[0]:.2f} to {flat[1]:.2f} ps, model {modelled[0]:.2f} to {modelled[1]:.2f} ps")

    # Without derates the inputs read pessimistic by the derates that the
    # checks carry, so these figures are not judged
    plain = differences(block["port"], model["port"], [clock_port])
    for (direction, check), rows in sorted(plain.items()):
        finite = [row[0] for row in rows if not math.isinf(row[0])]
        print(f"INFO {corner} {check} at {direction}s without derates: model minus block "
              f"{min(finite):+.2f} to {max(finite):+.2f} ps")


def tool_read(tool, model, work):
    """Exit status and output of one reader on the model, with its warnings."""
    if tool == "yosys":
        command = ["yosys", "-p", f"read_liberty -lib {model}"]
    else:
        script = work / f"read_{tool}.tcl"
        script.write_text(f"read_liberty {model}\nputs \"cells [llength [get_lib_cells */{DESIGN}]]\"\n")
        command = [tool, "-no_init", "-exit", str(script)]
        if tool == "openroad":
            command[1:1] = ["-threads", "1", "-no_splash"]
    if not shutil.which(tool):
        raise CheckError(f"no {tool} on PATH")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} ran past {SESSION_TIMEOUT_S} s on {model}")
    return result.returncode, result.stdout + result.stderr


def check_liberty(model, corner, work):
    """The model as Liberty: its own form, the supply pins and voltages, and three readers."""
    name = Path(model).name
    lines = need(model).read_text().splitlines()
    report(bool(lines) and lines[0].startswith(GENERATOR), f"{name} generator", lines[0] if lines else "empty file")

    depth, unparsed = 0, []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        if not LIBERTY_LINE.fullmatch(line):
            unparsed.append(number)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            break
    report(not unparsed and depth == 0, f"{name} statements",
           f"{len(unparsed)} lines neither a statement nor a group, first at line {unparsed[0] if unparsed else '-'}, "
           f"group depth {depth} at the end")

    text = "\n".join(lines)
    areas = re.findall(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    report(len(areas) == 1, f"{name} area", f"{len(areas)} area attributes ending in a semicolon")

    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / KIT_LIBERTY.format(KIT_PROCESS[corner])
    kit_voltage = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", need(kit).read_text())
    if not kit_voltage:
        raise CheckError(f"no VDD voltage_map in {kit}")
    expected = {"VDD": ("primary_power", float(kit_voltage.group(1))), "VSS": ("primary_ground", 0.0)}
    maps = {supply: float(value) for supply, value in
            re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)\s*;", text, re.M)}
    groups = {supply: (kind, voltage) for supply, kind, voltage in re.findall(
        r'^\s*pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*pg_type\s*:\s*(\w+)\s*;\s*voltage_name\s*:\s*"?(\w+)"?\s*;\s*\}',
        text, re.M)}
    signal = [supply for supply in SUPPLY_PINS if re.search(rf'^\s*pin\s*\(\s*"?{supply}"?\s*\)', text, re.M)]
    wrong = [supply for supply, (kind, voltage) in expected.items()
             if groups.get(supply) != (kind, supply) or maps.get(supply) != voltage]
    report(not wrong and not signal and set(groups) == set(expected), f"{name} supply pins",
           f"pg_pin {sorted(groups)}, voltage_map {maps}, kit VDD {expected['VDD'][1]} V, "
           f"wrong {wrong}, as signal pins {signal}")

    for tool in ("sta", "openroad", "yosys"):
        status, output = tool_read(tool, model, work)
        errors = [line for line in output.splitlines() if re.search(r"\berror\b", line, re.I)]
        warnings = [line for line in output.splitlines() if re.search(r"\bwarning\b", line, re.I)]
        for line in warnings:
            print(f"WARNING {tool} on {name}: {line.strip()}")
        read = re.search(r"^(cells 1|Imported 1 cell types from liberty file\.)$", output, re.M)
        report(status == 0 and not errors and bool(read), f"{name} read by {tool}",
               f"exit {status}, {len(errors)} errors, {len(warnings)} warnings"
               + (f", first error: {errors[0].strip()}" if errors else ""))


def check_helpers(mode, sdc):
    text = need(sdc).read_text()
    helpers = [word for word in ("source ", "at_mean_arrival", "/opt/") if word in text]
    report(not helpers, f"{mode}.sdc stands alone", f"{sdc} mentions {helpers}" if helpers else f"{sdc} names no helper")


def check_sdc(mode, corner, views, work, sdc):
    reference = {}
    for line in need(views.parent / "views_work" / f"{mode}_reference.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"unparsed reference line for {mode}: {line}")
        if words[0] == corner:
            reference[words[1]] = (number(words[2]), number(words[3]))
    if "worst" not in reference:
        raise CheckError(f"no {corner} figures in the {mode} reference")
    ports = [name for name in reference if name != "worst"]
    found = run_session(f"sdc_{mode}_{corner}", work, {"CHECK_CORNER": corner, "CHECK_VIEWS": str(views),
                                                        "CHECK_SDC": str(sdc), "CHECK_PORTS": " ".join(ports)})
    print(f"\n{mode} at {corner}: {sdc.name} in plain sta against constraints/{mode}.sdc in OpenROAD, "
          f"tolerance {SDC_TOLERANCE_PS} ps")
    print(f"  {'paths':18} {'setup own':>11} {'alone':>11}   {'hold own':>11} {'alone':>11}")
    worst = 0.0
    for name, own in reference.items():
        alone = found["path"].get(name)
        if alone is None:
            raise CheckError(f"no {name} figures from the stand-alone session")
        print(f"  {name:18} {own[0]:11.4f} {alone[0]:11.4f}   {own[1]:11.4f} {alone[1]:11.4f}")
        for a, b in zip(own, alone):
            worst = max(worst, 0.0 if a == b else abs(a - b))
    report(worst <= SDC_TOLERANCE_PS, f"{mode}.sdc at {corner}", f"largest difference {worst:.4f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/flow"))
    parser.add_argument("--work", help="scratch folder, views_work/check of the build by default")
    parser.add_argument("--part", choices=("all", "liberty", "model", "sdc"), default="all")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--model-late", help="late model to time at every corner instead of the corner's own")
    parser.add_argument("--model-early", help="early model to time at every corner instead of the corner's own")
    parser.add_argument("--liberty", nargs="+", help="models to check as Liberty instead of the corners' own")
    parser.add_argument("--sdc", help="mode SDC to check instead of the views' own")
    args = parser.parse_args()

    views = Path(args.build).resolve() / "views"
    work = Path(args.work) if args.work else views.parent / "views_work" / "check"
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not shutil.which("sta"):
            raise CheckError("no sta on PATH")
        for name in (f"{DESIGN}.v", f"{DESIGN}.spef"):
            need(views / name)
        if args.part in ("all", "liberty"):
            for corner in args.corners:
                models = args.liberty or [views / f"{DESIGN}_{corner}_{kind}.lib" for kind in KINDS]
                for model in models:
                    check_liberty(model, corner, work)
        if args.part in ("all", "model"):
            paths, clock_port = comparison_sdc(PROJECT / "constraints" / "func.sdc", work)
            for corner in args.corners:
                check_model(corner, views, work, paths, clock_port, args.model_late, args.model_early)
        if args.part in ("all", "sdc"):
            for mode in args.modes:
                sdc = Path(args.sdc) if args.sdc else views / f"{mode}.sdc"
                check_helpers(mode, sdc)
                for corner in args.corners:
                    check_sdc(mode, corner, views, work, sdc)
    except CheckError as error:
        report(False, "timing views", str(error))
    print(f"\nCHECK-TIMING-VIEWS {'FAIL' if failures else 'PASS'}"
          + (f": {', '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
