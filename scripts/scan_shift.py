#!/usr/bin/env python3
"""Scan shift simulation of a stitched hornero_rans netlist through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests" / "scan_shift_tb.v"
NETLIST_SCRIPT = PROJECT / "scripts" / "scan_shift_netlist.tcl"
MACRO_MODELS = [PROJECT / "tb" / "models" / "fakeram_256x64.sv",
                PROJECT / "tb" / "models" / "fakeregfile_64x64.sv"]
MACROS = ("fakeram_256x64", "fakeregfile_64x64")
KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
CHAINS = 16
TIME_LIMIT = 3600

SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_(L|R|SL)")
OTHER_REGISTER = re.compile(r"(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(L|R|SL)")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)")

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=#])")


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


# Netlist reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            fail(f"unparsed text at netlist line {line}: {text[position:position + 60].strip()!r}")
        yield match.group(1)
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.parse(list(tokens(path.read_text())), path)
        self.outputs = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.outputs.setdefault(self.net(port), []).append(port)
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((name, pin))

    def net(self, name):
        root = name
        while root in self.aliases:
            root = self.aliases[root]
        return root

    def parse(self, words, path):
        index = 0
        statement_start = 0

        def expect(word):
            nonlocal index
            if index >= len(words) or words[index] != word:
                found = words[index] if index < len(words) else "the end"
                fail(f"{path}: expected {word!r} in the statement from {' '.join(words[statement_start:statement_start + 6])!r}, found {found!r}")
            index += 1

        def take():
            nonlocal index
            if index >= len(words):
                fail(f"{path} ends inside a statement")
            index += 1
            return words[index - 1]

        def net_reference():
            name = take()
            if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", name):
                fail(f"{path}: {name!r} is not a net name, in the statement from {' '.join(words[statement_start:statement_start + 6])!r}")
            if index < len(words) and words[index] == "[":
                take()
                bit = take()
                expect("]")
                name = f"{name}[{bit}]"
            return name

        modules = 0
        while index < len(words):
            statement_start = index
            word = take()
            if word == "module":
                modules += 1
                if take() != "hornero_rans" or modules > 1:
                    fail(f"{path} must hold the module hornero_rans alone")
                while take() != ";":
                    pass
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                low = high = None
                if words[index] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                while True:
                    name = take()
                    if word in ("input", "output", "inout"):
                        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                        for bit in bits:
                            self.ports[bit] = word
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        fail(f"{path}: unexpected {separator!r} in a declaration of {name}")
            elif word == "assign":
                target = net_reference()
                expect("=")
                source = net_reference()
                expect(";")
                if self.net(target) != self.net(source):
                    self.aliases[self.net(target)] = self.net(source)
            elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", word):
                name = take()
                expect("(")
                pins = {}
                while words[index] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    if words[index] == "{":
                        take()
                        bits = [net_reference()]
                        while take() == ",":
                            bits.append(net_reference())
                        if words[index - 1] != "}":
                            fail(f"{path}: unexpected {words[index - 1]!r} in the bus on pin {pin} of {name}")
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                    elif words[index] != ")":
                        pins[pin] = net_reference()
                    expect(")")
                    if words[index] == ",":
                        take()
                expect(")")
                expect(";")
                if name in self.instances:
                    fail(f"{path}: instance {name} appears twice")
                self.instances[name] = (word, pins)
            else:
                fail(f"{path}: unparsed statement starting {' '.join(words[statement_start:statement_start + 6])!r}")
        if modules != 1:
            fail(f"{path} has no module hornero_rans")


def plain_name(name):
    return name.replace("\\", "")


# Chains as the netlist wires them: from each scan input, through buffers and
# inverters, to exactly one shift input or scan output, and on from that
# register's QN

def next_link(netlist, start):
    ends = []
    queue = deque([(netlist.net(start), 0)])
    seen = set()
    while queue:
        net, inversions = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.outputs.get(net, []):
            if port.startswith("scan_out["):
                ends.append(("port", port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if SCAN_FLOP.fullmatch(cell) and pin == "SI":
                ends.append(("flop", instance, inversions))
            elif pin == "A" and "Y" in pins and (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)):
                queue.append((netlist.net(pins["Y"]), inversions + bool(INVERTER.fullmatch(cell))))
    return ends


def trace_chains(netlist):
    for prefix, direction in (("scan_in[", "input"), ("scan_out[", "output")):
        count = sum(1 for port, kind in netlist.ports.items() if port.startswith(prefix) and kind == direction)
        if count != CHAINS:
            fail(f"the netlist has {count} {prefix[:-1]} bits, not {CHAINS}")

    chains = []
    problems = []
    placed = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if netlist.ports.get(port) != "input":
            fail(f"the netlist has no input {port}")
        order = []
        link_inversions = 0
        net = port
        while True:
            ends = next_link(netlist, net)
            if len(ends) != 1:
                where = f"after {plain_name(order[-1])}" if order else f"from {port}"
                found = ", ".join(f"{kind} {plain_name(name)}" for kind, name, _ in ends[:4]) or "nothing"
                problems.append(f"chain {chain} {where} reaches {len(ends)} shift inputs or scan outputs ({found})")
                break
            kind, name, inversions = ends[0]
            link_inversions += inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if name in placed:
                problems.append(f"chain {chain} reaches {plain_name(name)} again, first seen on chain {placed[name]}")
                break
            placed[name] = chain
            order.append(name)
            qn = netlist.instances[name][1].get("QN")
            if qn is None:
                problems.append(f"chain {chain}: {plain_name(name)} has no QN connection")
                break
            net = qn
        chains.append((order, link_inversions))
    return chains, placed, problems


def read_chain_list(path):
    chains = [[] for _ in range(CHAINS)]
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "order", "instance"]:
        fail(f"{path} does not start with the line 'chain order instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= CHAINS:
            fail(f"{path} line {number} is not 'chain order instance': {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            fail(f"{path} line {number}: position {position} of chain {chain} is out of order")
        chains[chain].append(fields[2])
    return chains


# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT modules under the other names.
def cell_library(cells, kit_dir, output, clock_to_output):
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

    parts = ["`timescale 1ns/1ps", *primitives.values()]
    missing = []
    for cell in cells:
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|R|SL)", cell)
        source = match.group(1) + "R" if match else None
        if source not in modules:
            missing.append(cell)
            continue
        module = re.sub(r"^module\s+\w+", f"module {cell}", modules[source], count=1)

        # The kit's registers switch with no delay. Behind a clock tree of
        # zero-delay buffers the next register would then take the new value
        # in the same edge, so the register outputs get a small delay.
        if SCAN_FLOP.fullmatch(cell) or OTHER_REGISTER.fullmatch(cell):
            module, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({clock_to_output}) (\2,", module, flags=re.M)
            if count != 1:
                fail(f"the kit model of {cell} has {count} output buffers where one was expected")
        parts.append(module)
    if missing:
        fail("no model for " + ", ".join(missing))
    output.write_text("\n\n".join(parts) + "\n")


def write_netlist(database, netlist, work):
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    if not database.is_file():
        fail(f"missing database {database}")
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    written = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_init", "-no_splash", str(NETLIST_SCRIPT)],
                             capture_output=True, text=True, env=environment)
    (work / "netlist.log").write_text(written.stdout + written.stderr)
    if written.returncode != 0 or not netlist.is_file():
        print(written.stdout[-3000:] + written.stderr[-3000:])
        fail(f"openroad could not write the netlist (exit {written.returncode})")
    print(written.stdout.strip().splitlines()[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", type=Path, help="stitched database to write the netlist from")
    source.add_argument("--netlist", type=Path, help="netlist to simulate as it is")
    parser.add_argument("--chains", type=Path, help="chain list of the stitch (chain order instance) to compare with")
    parser.add_argument("--work", type=Path, required=True, help="folder for the netlist, the cell library and the logs")
    parser.add_argument("--clock-to-output", default="0.1", help="register output delay in ns (default 0.1)")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    kit_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    for path in [BENCH, *MACRO_MODELS]:
        if not path.is_file():
            fail(f"missing {path}")
    if args.chains is not None and not args.chains.is_file():
        fail(f"missing chain list {args.chains}")
    args.work.mkdir(parents=True, exist_ok=True)

    # Netlist
    if args.database is not None:
        netlist_path = args.work / "hornero_rans.v"
        write_netlist(args.database, netlist_path, args.work)
    else:
        netlist_path = args.netlist
        if not netlist_path.is_file():
            fail(f"missing netlist {netlist_path}")
    netlist = Netlist(netlist_path)
    cells = sorted({cell for cell, _ in netlist.instances.values()})
    print(f"netlist {netlist_path}: {len(netlist.instances)} instances of {len(cells)} cells")

    # Chains
    chains, placed, problems = trace_chains(netlist)
    # Spare flops are on no chain until a change in metal uses them
    spare_flops = [name for name, (cell, _) in netlist.instances.items()
                   if SCAN_FLOP.fullmatch(cell) and plain_name(name).startswith("spare_")]
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP.fullmatch(cell) and name not in spare_flops]
    others = [name for name, (cell, _) in netlist.instances.items() if OTHER_REGISTER.fullmatch(cell)]
    lengths = [len(order) for order, _ in chains]
    for chain, (order, inversions) in enumerate(chains):
        print(f"chain {chain:2d}: {len(order)} registers, {inversions} inverters on the links")
    print(f"{sum(lengths)} registers on chains, {len(scan_flops)} scan registers and {len(spare_flops)} spare flops "
          f"in the netlist, longest chain {max(lengths)}, shortest {min(lengths)}")
    off_chain = [name for name in scan_flops if name not in placed]
    if off_chain:
        problems.append(f"{len(off_chain)} scan registers on no chain, for example "
                        + ", ".join(plain_name(name) for name in off_chain[:3]))
    if max(lengths) - min(lengths) > 1:
        problems.append(f"the chains hold {min(lengths)} to {max(lengths)} registers, "
                        "not balanced within one register")
    if others:
        problems.append(f"{len(others)} registers without scan, for example "
                        + ", ".join(plain_name(name) for name in others[:3]))

    if args.chains is not None:
        listed = read_chain_list(args.chains)
        for chain in range(CHAINS):
            traced = [plain_name(name) for name in chains[chain][0]]
            if traced == listed[chain]:
                continue
            if len(traced) != len(listed[chain]):
                problems.append(f"chain {chain} has {len(traced)} registers in the netlist and {len(listed[chain])} in {args.chains}")
            else:
                position = next(index for index, pair in enumerate(zip(traced, listed[chain])) if pair[0] != pair[1])
                problems.append(f"chain {chain} differs from {args.chains} at position {position}: "
                                f"{traced[position]} in the netlist, {listed[chain][position]} in the list")
        print(f"chain list {args.chains}: {sum(map(len, listed))} registers compared")
    else:
        print("no chain list given, so the traced order is not compared with the stitch")

    if problems:
        for problem in problems:
            print(f"chain problem: {problem}")
        fail(f"the chains of {netlist_path} do not match, see the {len(problems)} lines above")

    # Simulation
    library = args.work / "cells.v"
    cell_library([cell for cell in cells if cell not in MACROS], kit_dir, library, args.clock_to_output)
    lengths_file = args.work / "chain_lengths.hex"
    lengths_file.write_text("".join(f"{length:04x}\n" for length in lengths))

    # The macro models are SystemVerilog, hence -g2012
    image = args.work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                       str(BENCH), str(netlist_path), str(library), *map(str, MACRO_MODELS)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (args.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.stderr:
        print(compiled.stderr[-3000:])
    if compiled.returncode != 0:
        fail(f"iverilog exited with {compiled.returncode}")
    # Older Icarus releases leave the cell models' delayed clock and data undriven
    if "will not be driven" in compiled.stderr:
        fail("this iverilog does not drive the delayed signals of timing checks (version 13 does)")

    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+lengths={lengths_file}"],
                             capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish in {TIME_LIMIT} s")
    (args.work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        fail(f"vvp exited with {run.returncode}")

    # Every chain has its line and the bench's verdict is the last
    lines = [line for line in run.stdout.splitlines() if "$finish called" not in line]
    for line in lines:
        print(line)
    for chain in range(CHAINS):
        if not any(re.match(rf"(SHIFTS|BROKEN) +chain {chain}: length {lengths[chain]},", line) for line in lines):
            fail(f"the run printed no line for chain {chain} with length {lengths[chain]}")
    if not lines or not lines[-1].startswith("SCAN-SHIFT "):
        fail("the run printed no verdict")
    if lines[-1] != "SCAN-SHIFT PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
