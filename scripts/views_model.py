#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_model.py  Wrapper and port constraints for the timing model
# ----------------------------------------------------------------------------
"""Usage: views_model.py LIBERTY HANDOFF_SDC WRAPPER_V BOUNDARY_SDC

Writes a Verilog wrapper with the ports of the Liberty model's cell and one
instance of it, and the port constraints of the hand-off SDC that apply at
the model's boundary. Exits 1 on a line of the SDC that it does not know.
"""

import re
import sys

DESIGN = "guadiana_esu"


def fail(message):
    print(f"views_model: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------ model ports
def model_ports(liberty):
    text = open(liberty).read()
    declared = len(re.findall(r'\bpin\("', text))
    found = re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text)
    if not found or len(found) != declared:
        fail(f"{liberty}: read the direction of {len(found)} of {declared} pins")
    ports = {}
    for name, direction in found:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            fail(f"{liberty}: bits of {base} differ in direction")
        if bit is not None:
            entry["bits"].append(bit)
    for base, entry in ports.items():
        bits = entry["bits"]
        if bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
            fail(f"{liberty}: bus {base} has gaps")
    return ports


def write_wrapper(ports, path):
    names = sorted(ports)
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"]
    for name in names:
        entry = ports[name]
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ------------------------------------------------------------ boundary constraints
# The model has no inner pins. The generated register clock becomes a virtual
# clock of its period, reference pins are dropped, and the derates and the
# driving cells, which the model already holds or needs no more, are left out.
KEEP = ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
        "set_case_analysis", "set_load", "set_input_delay", "set_output_delay")
DROP = ("current_design", "set_timing_derate", "set_driving_cell")


def boundary_sdc(handoff, path):
    periods = {}
    virtual = set()
    kept = []
    for number, line in enumerate(open(handoff), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            match = re.search(r"-name (\S+) -period (\S+)", line)
            if not match:
                fail(f"{handoff}:{number}: clock without name or period")
            periods[match.group(1)] = float(match.group(2))
            kept.append(line)
        elif command == "create_generated_clock":
            # -edges {a b c} counts edges of the source clock, two a period
            match = re.search(r"-name (\S+) -source \[get_ports \{(\S+)\}\] -edges \{(\d+) (\d+) (\d+)\}", line)
            if not match or "clk" not in periods:
                fail(f"{handoff}:{number}: generated clock not understood")
            name = match.group(1)
            first, fall, next_rise = (int(match.group(k)) for k in (3, 4, 5))
            half = periods["clk"] / 2
            kept.append(f"create_clock -name {name} -period {(next_rise - first) * half:.6f} "
                        f"-waveform {{{(first - 1) * half:.6f} {(fall - 1) * half:.6f}}}")
            virtual.add(name)
        elif command == "set_propagated_clock":
            if not any(f"{{{name}}}" in line for name in virtual):
                kept.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            kept.append(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line))
        elif command in KEEP:
            kept.append(line)
        elif command in DROP:
            continue
        else:
            fail(f"{handoff}:{number}: unknown command {command}")
    with open(path, "w") as out:
        out.write("\n".join(kept) + "\n")
    return len(kept)


def main():
    if len(sys.argv) != 5:
        fail(__doc__.splitlines()[0])
    liberty, handoff, wrapper, boundary = sys.argv[1:]
    ports = model_ports(liberty)
    write_wrapper(ports, wrapper)
    lines = boundary_sdc(handoff, boundary)
    kinds = {}
    for kind in re.findall(r"timing_type\s*:\s*(\w+)\s*;", open(liberty).read()):
        kinds[kind] = kinds.get(kind, 0) + 1
    if not kinds:
        fail(f"{liberty}: no timing groups")
    print("views_model: timing groups " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    bits = sum(max(1, len(entry["bits"])) for entry in ports.values())
    print(f"views_model: {len(ports)} ports ({bits} bits) in {wrapper}, {lines} lines in {boundary}")


if __name__ == "__main__":
    main()
