#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_check.py  Scan chains traced from the routed netlist
# ----------------------------------------------------------------------------
"""Usage: scan_check.py NETLIST BUILD_DIR
       scan_check.py --fault si_tied|se_tied NETLIST FAULTY_NETLIST
"""

import os
import re
import sys
from pathlib import Path

CHAINS = 16
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def fail(message):
    print(f"FAIL scan_check: {message}")
    sys.exit(1)


def read_netlist(path):
    text = path.read_text()
    start = text.find("module ")
    body = text[text.find(";", start) + 1:text.rfind("endmodule")]
    instances = {}
    drivers = {}
    aliases = {}
    masters = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        match = assign_pattern.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = instance_pattern.match(statement)
        if not match:
            fail(f"cannot read the netlist statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = dict(pin_pattern.findall(connections))
        instances[name] = (master, pins)
        masters.add(master)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers, aliases, masters


def trace_chain(index, instances, drivers, aliases):
    """Returns the flops from scan_in to scan_out and the chain's inversions."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for _ in range(10_000_000):
        if net == f"scan_in[{index}]":
            flops.reverse()
            return flops, inversions
        if net.startswith("scan_in["):
            fail(f"chain {index} starts at {net}, not at scan_in[{index}]")
        if net not in drivers:
            if net in aliases:
                net = aliases[net]
                continue
            fail(f"chain {index} reaches {net}, which no cell drives")
        name, pin = drivers[net]
        master, pins = instances[name]
        if re.match(r"^(BUF|HB)", master):
            net = pins.get("A", "")
        elif re.match(r"^(INV|CKINV)", master):
            inversions += 1
            net = pins.get("A", "")
        elif master.startswith("SDFH") and pin == "QN":
            inversions += 1
            flops.append(name)
            net = pins.get("SI", "")
        else:
            fail(f"chain {index} reaches {master} {name} ({pin}) after {len(flops)} flops")
        if not net or net.startswith(("1'b", "'")):
            fail(f"chain {index} is tied off at {name} after {len(flops)} flops")
    fail(f"chain {index} does not end")


def write_models(build, masters):
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        fail(f"expected five cell model files in {KIT_MODELS}, found {len(sources)}")
    rvt = "\n".join(path.read_text() for path in sources)
    # The kit models the RVT flavour only. The L and SL cells share its
    # function, so they are copies under their own names.
    flavours = [rvt]
    cells = primitive.sub("", rvt)
    for flavour in ("L", "SL"):
        flavours.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
    models = "\n".join(flavours)
    defined = set(re.findall(r"^\s*module\s+(\w+)", models, re.M))
    for path in sorted(Path("tb/models").glob("*.sv")):
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

    stubs = []
    for master in sorted(masters - defined):
        if not PHYSICAL_CELLS.match(master):
            fail(f"no simulation model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    (build / "cells.v").write_text(models)
    (build / "physical_cells.v").write_text("\n".join(stubs))


def make_fault(kind, netlist, faulty):
    """Writes a copy of the netlist with one scan flop's SI or SE tied low,
    the flop being the 100th scan flop in the file."""
    pin = {"si_tied": "SI", "se_tied": "SE"}.get(kind)
    if pin is None:
        fail(f"unknown fault {kind}")
    lines = Path(netlist).read_text().splitlines(keepends=True)
    flops = 0
    for number, line in enumerate(lines):
        if re.match(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", line):
            flops += 1
        if flops == 100 and re.match(rf"^\s*\.{pin}\(", line):
            end = ");" if line.rstrip().endswith(");") else "),"
            lines[number] = f"    .{pin}(1'b0{end}\n"
            Path(faulty).write_text("".join(lines))
            print(f"scan_check: {pin} tied low in line {number + 1} of {faulty}")
            return
    fail(f"no {pin} pin found on the 100th scan flop")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--fault":
        make_fault(*sys.argv[2:])
        return
    if len(sys.argv) != 3:
        fail("usage: scan_check.py NETLIST BUILD_DIR")
    netlist = Path(sys.argv[1])
    build = Path(sys.argv[2])
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    build.mkdir(parents=True, exist_ok=True)

    instances, drivers, aliases, masters = read_netlist(netlist)
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    if not scan_flops:
        fail("the netlist has no scan flops")

    # ------------------------------------------------------------ chains
    lengths = []
    inverts = []
    seen = set()
    for index in range(CHAINS):
        flops, inversions = trace_chain(index, instances, drivers, aliases)
        twice = seen.intersection(flops)
        if twice:
            fail(f"chain {index} shares {len(twice)} flops with another chain")
        seen.update(flops)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        print(f"chain {index:2d}: {len(flops)} flops, {inversions} inversions, "
              f"from {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

    # The flow cuts the location order into chains of equal length.
    shortest = len(scan_flops) // CHAINS
    longest = -(-len(scan_flops) // CHAINS)
    problems = []
    if seen != scan_flops:
        problems.append(f"{len(scan_flops - seen)} scan flops are on no chain")
    for index, length in enumerate(lengths):
        if not shortest <= length <= longest:
            problems.append(f"chain {index} has {length} flops, expected {shortest} to {longest}")
    for problem in problems:
        print(f"FAIL scan_check: {problem}")
    if problems:
        sys.exit(1)
    print(f"scan_check: {len(scan_flops)} scan flops in {CHAINS} chains of "
          f"{shortest} to {longest}, as expected")

    # ------------------------------------------------------------ simulation inputs
    length_list = ", ".join(str(length) for length in lengths)
    invert_list = ", ".join(f"1'b{bit}" for bit in inverts)
    (build / "scan_expect.sv").write_text(
        "// Written by scripts/scan_check.py from the routed netlist\n"
        "package scan_expect;\n"
        f"  localparam int CHAIN_LENGTH [{CHAINS}] = '{{{length_list}}};\n"
        f"  localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{invert_list}}};\n"
        "endpackage\n")
    write_models(build, masters)
    files = [build / "cells.v", build / "physical_cells.v"]
    files += sorted(Path("tb/models").glob("*.sv"))
    files += [netlist, build / "scan_expect.sv", Path("tb/scan_tb.sv")]
    (build / "scan.f").write_text("".join(f"{path.resolve()}\n" for path in files))


if __name__ == "__main__":
    main()
