#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py  Pin edges, layers and spans from the final DEF
# ----------------------------------------------------------------------------
"""Usage: scripts/pin_table.py DEF TABLE.rst"""

import re
import sys

# ------------------------------------------------------------ interfaces
INTERFACES = [
    ("GPU port", re.compile(r"gpu_")),
    ("stash port", re.compile(r"stash_")),
    ("wait port", re.compile(r"wait_")),
    ("memory port", re.compile(r"mem_")),
    ("register port", re.compile(r"csr_")),
    ("clock, reset and phase", re.compile(r"(clk|rst_n|reg_clk_phase)$")),
    ("test", re.compile(r"(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")),
    ("supply", re.compile(r"(VDD|VSS)$")),
]

EDGE_ORDER = ["west", "east", "south", "north", "top"]


class DefError(Exception):
    pass


def interface_of(name):
    for label, pattern in INTERFACES:
        if pattern.match(name):
            return label
    raise DefError(f"pin {name} belongs to no interface")


# ------------------------------------------------------------ reading
def read_pins(path):
    units = None
    die = None
    declared = None
    statements = []
    tokens = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise DefError(f"cannot read the die area: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
        else:
            raise DefError("no complete PINS section")
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA ahead of the pins")
    if tokens:
        raise DefError(f"unterminated pin statement: {' '.join(tokens[:8])}")
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")
    return units, die, pins


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot read pin statement: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "use": "SIGNAL", "shapes": []}
    location = None
    index = 2

    def number(position):
        try:
            return int(tokens[position])
        except (IndexError, ValueError):
            raise DefError(f"pin {pin['name']}: cannot read a coordinate near "
                           f"{' '.join(tokens[position - 2:position + 2])}")

    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword == "LAYER":
            if tokens[index + 3] != "(" or tokens[index + 6:index + 8] != [")", "("] \
                    or tokens[index + 10] != ")":
                raise DefError(f"pin {pin['name']}: cannot read its LAYER shape")
            pin["shapes"].append((tokens[index + 2], number(index + 4), number(index + 5),
                                  number(index + 8), number(index + 9)))
            index += 11
        elif keyword in ("PLACED", "FIXED"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise DefError(f"pin {pin['name']}: cannot read its location")
            location = (number(index + 3), number(index + 4), tokens[index + 6])
            index += 7
        else:
            raise DefError(f"pin {pin['name']}: keyword '{keyword}' is not read")
    if location is None or not pin["shapes"]:
        raise DefError(f"pin {pin['name']} has no location or no shape")
    # Shapes are taken unrotated, which holds for orientation N only.
    if location[2] != "N":
        raise DefError(f"pin {pin['name']}: orientation {location[2]} is not read")
    x, y = location[:2]
    pin["shapes"] = [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]
    return pin


# ------------------------------------------------------------ edges
def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= die[0]:
        edges.append("west")
    if x1 >= die[2]:
        edges.append("east")
    if y0 <= die[1]:
        edges.append("south")
    if y1 >= die[3]:
        edges.append("north")
    if len(edges) > 1:
        raise DefError(f"a {layer} shape at ({x0}, {y0}) touches the {' and '.join(edges)} edges")
    return edges[0] if edges else None


def position_along(edge, shape):
    _, x0, y0, x1, y1 = shape
    if edge in ("west", "east"):
        return (y0 + y1) / 2
    return (x0 + x1) / 2


def summarize(die, pins):
    rows = {}
    for pin in pins:
        interface = interface_of(pin["name"])
        for shape in pin["shapes"]:
            edge = edge_of(shape, die)
            if edge is None:
                # Supply pins are strap shapes over the die, not edge pins.
                if pin["use"] not in ("POWER", "GROUND"):
                    raise DefError(f"signal pin {pin['name']} does not reach the die edge")
                edge = "top"
            row = rows.setdefault((interface, edge),
                                  {"pins": set(), "names": set(), "layers": {}, "positions": [],
                                   "sizes": set()})
            row["pins"].add(pin["name"])
            row["sizes"].add((shape[3] - shape[1], shape[4] - shape[2]))
            row["names"].add(re.sub(r"\[\d+\]$", "", pin["name"]))
            row["layers"][shape[0]] = row["layers"].get(shape[0], 0) + 1
            row["positions"].append(position_along(edge if edge != "top" else "south", shape))
    return rows


# ------------------------------------------------------------ table
def ports_text(interface, names):
    if len(names) <= 4:
        return ", ".join(f"``{name}``" for name in sorted(names))
    prefixes = sorted({name.split("_")[0] + "_*" for name in names})
    return ", ".join(f"``{prefix}``" for prefix in prefixes)


def write_table(path, source, rows, units):
    interfaces = [label for label, _ in INTERFACES]
    keys = sorted(rows, key=lambda key: (interfaces.index(key[0]), EDGE_ORDER.index(key[1])))
    lines = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {source}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 26 8 8 12 14 16",
        "",
        "   * - Interface",
        "     - Ports",
        "     - Edge",
        "     - Layer",
        "     - Pins",
        "     - Shape (um)",
        "     - Span (um)",
    ]
    for key in keys:
        row = rows[key]
        interface, edge = key
        axis = "y" if edge in ("west", "east") else "x"
        layers = ", ".join(sorted(row["layers"]))
        shapes = sum(row["layers"].values())
        count = str(len(row["pins"]))
        if shapes != len(row["pins"]):
            count += f" ({shapes} shapes)"
        size = ", ".join(f"{width / units:.3f} x {height / units:.3f}" for width, height in sorted(row["sizes"]))
        span = f"{axis} {min(row['positions']) / units:.2f} to {max(row['positions']) / units:.2f}"
        lines += [
            f"   * - {interface}",
            f"     - {ports_text(interface, row['names'])}",
            f"     - {'top face' if edge == 'top' else edge}",
            f"     - {layers}",
            f"     - {count}",
            f"     - {size}",
            f"     - {span}",
        ]
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        print("FAIL pin_table: usage: scripts/pin_table.py DEF TABLE.rst")
        return 1
    source, target = sys.argv[1:]
    try:
        units, die, pins = read_pins(source)
        if not pins:
            raise DefError("the DEF has no pins")
        rows = summarize(die, pins)
    except (OSError, DefError, ValueError) as error:
        print(f"FAIL pin_table: {source}: {error}")
        return 1
    write_table(target, source, rows, units)
    signal = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"PASS pin_table: {len(pins)} pins ({signal} signal) in {len(rows)} rows, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
