#!/usr/bin/env python3
"""Where the cells and register bits of a synthesized netlist go.

Usage: size_report.py NETLIST CELLS_RPT [--title TEXT] [--groups N]

Reads the flat gate-level netlist that synthesis writes and its cell-usage
report (for the area of each cell), and prints two tables in reStructuredText:

* per unit (top-level instance; the banks are summed): register bits, clock
  gates, inverters behind registers, other logic, all cells and cell area;
* per register group (a register variable of a unit, summed over the banks):
  bits, the clock gates that drive them, the inverters behind them, and the
  logic that reads them.

Logic is given to a group by what it reads: a cell driven by registers of one
group belongs to that group, a cell that reads other logic belongs to the
group that owns most of its inputs (first input on a tie), and a cell that
reads only input ports belongs to "ports". A clock gate belongs to the group
with most bits behind it. The selection in front of a wide buffer thus counts
with the buffer that it reads. Macros are listed apart and have no cells.

Exit 1 on an unreadable netlist or report, a netlist without registers, or a
cell type of the netlist that the report does not list.
"""

import collections
import re
import sys

INST_RE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'Z', 'rd_out'}
SKIP = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def fail(msg):
    print('size_report: ' + msg, file=sys.stderr)
    sys.exit(1)


def read_areas(path):
    areas = {}
    try:
        text = open(path).read()
    except OSError as err:
        fail(f'cannot read {path}: {err}')
    for line in text.splitlines():
        m = re.match(r'^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$', line)
        if m and int(m.group(1)) > 0:
            areas[m.group(3)] = float(m.group(2)) / int(m.group(1))
    if not areas:
        fail(f'no cell lines in {path}')
    return areas


def group_of(inst):
    name = inst.lstrip('\\').split('$')[0]
    name = re.sub(r'\[\d+\]$', '', name)
    while re.search(r'\[\d+\]$', name):
        name = re.sub(r'\[\d+\]$', '', name)
    name = re.sub(r'^g_bank\[\d+\]\.', 'bank.', name)
    return name


def unit_of(group):
    return group.split('.')[0]


def main():
    args = sys.argv[1:]
    title = None
    limit = 40
    if '--title' in args:
        i = args.index('--title')
        title = args[i + 1]
        del args[i:i + 2]
    if '--groups' in args:
        i = args.index('--groups')
        limit = int(args[i + 1])
        del args[i:i + 2]
    if len(args) != 2:
        fail('usage: size_report.py NETLIST CELLS_RPT [--title TEXT] [--groups N]')
    netlist, cells_rpt = args
    areas = read_areas(cells_rpt)
    try:
        text = open(netlist).read()
    except OSError as err:
        fail(f'cannot read {netlist}: {err}')

    cells = {}
    drivers = {}
    inputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for m in INST_RE.finditer(text):
        cell, name, body = m.group(1), m.group(2).strip(), m.group(3)
        if cell in SKIP:
            continue
        cells[name] = cell
        for pin, net in PIN_RE.findall(body):
            net = net.strip()
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS or pin.startswith('rd_out'):
                drivers[net] = (name, pin)
            else:
                inputs[name].append(net)
                loads[net].append((name, pin))
    if not cells:
        fail(f'no instances in {netlist}')
    missing = sorted({c for c in cells.values() if c not in areas and not c.startswith('fakeram')})
    if missing:
        fail('cell types missing from the report: ' + ', '.join(missing[:5]))

    def is_reg(cell):
        return cell.startswith('DFF') or cell.startswith('SDF')

    owner = {}
    kind = {}
    for name, cell in cells.items():
        if is_reg(cell):
            owner[name] = group_of(name)
            kind[name] = 'reg'
        elif cell.startswith('fakeram'):
            owner[name] = group_of(name)
            kind[name] = 'macro'
    if not any(k == 'reg' for k in kind.values()):
        fail('no registers in the netlist')

    # Clock gates: the group with most bits behind.
    for name, cell in cells.items():
        if not cell.startswith('ICG'):
            continue
        behind = collections.Counter()
        outs = [n for n, (i, p) in drivers.items() if i == name] if False else None
        kind[name] = 'gate'
        owner[name] = None
    gclk = {}
    for net, (inst, pin) in drivers.items():
        if pin == 'GCLK':
            gclk[inst] = net
    for inst, net in gclk.items():
        behind = collections.Counter(owner.get(i) for i, p in loads.get(net, []) if kind.get(i) == 'reg')
        owner[inst] = behind.most_common(1)[0][0] if behind else 'clock'

    # Inverters right behind a register.
    for name, cell in cells.items():
        if name in kind:
            continue
        if cell.startswith('INV') and len(inputs[name]) == 1:
            d = drivers.get(inputs[name][0])
            if d and kind.get(d[0]) == 'reg':
                kind[name] = 'inv'
                owner[name] = owner[d[0]]

    # Other logic by what it reads, in topological order of the logic.
    pending = [n for n in cells if n not in kind]
    for n in pending:
        kind[n] = 'logic'
    resolved = {}

    def source_owner(net, stack):
        d = drivers.get(net)
        if d is None:
            return 'ports'
        inst = d[0]
        if kind.get(inst) in ('reg', 'inv', 'macro', 'gate'):
            return owner[inst]
        return resolve(inst, stack)

    def resolve(inst, stack):
        if inst in resolved:
            return resolved[inst]
        if inst in stack:
            return None
        stack.add(inst)
        votes = collections.Counter()
        first = None
        for net in inputs[inst]:
            o = source_owner(net, stack)
            if o is None:
                continue
            votes[o] += 1
            if first is None:
                first = o
        stack.discard(inst)
        if not votes:
            result = 'ports'
        else:
            top = votes.most_common()
            best = [o for o, v in top if v == top[0][1]]
            result = first if first in best else best[0]
        resolved[inst] = result
        return result

    sys.setrecursionlimit(1000000)
    for n in pending:
        if n not in resolved:
            # iterative deepening through an explicit order to keep recursion short
            order = []
            seen = set()
            todo = [n]
            while todo:
                x = todo.pop()
                if x in seen or x in resolved:
                    continue
                seen.add(x)
                order.append(x)
                for net in inputs[x]:
                    d = drivers.get(net)
                    if d and kind.get(d[0]) == 'logic' and d[0] not in resolved:
                        todo.append(d[0])
            for x in reversed(order):
                resolve(x, set())
    for n in pending:
        owner[n] = resolved[n]

    # Tables.
    groups = collections.defaultdict(lambda: collections.Counter())
    garea = collections.Counter()
    for name, cell in cells.items():
        g = owner[name]
        k = kind[name]
        groups[g][k] += 1
        if k != 'macro':
            garea[g] += areas.get(cell, 0.0)

    units = collections.defaultdict(lambda: collections.Counter())
    uarea = collections.Counter()
    for g, c in groups.items():
        u = unit_of(g) if g not in ('ports', 'clock') else g
        units[u].update(c)
        uarea[u] += garea[g]

    total = collections.Counter()
    for c in groups.values():
        total.update(c)
    total_area = sum(garea.values())

    def row(cols, widths):
        return '  '.join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                         for i, (c, w) in enumerate(zip(cols, widths)))

    def table(head, rows):
        widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
        rule = '  '.join('=' * w for w in widths)
        out = [rule, row(head, widths), rule]
        out += [row(r, widths) for r in rows]
        out.append(rule)
        return '\n'.join(out)

    def cells_of(c):
        return c['reg'] + c['gate'] + c['inv'] + c['logic']

    print(title or f'Cells of {netlist}')
    print()
    print(f'Cells {cells_of(total):,} (macros {total["macro"]} apart), register bits {total["reg"]:,}, '
          f'clock gates {total["gate"]:,}, inverters behind registers {total["inv"]:,}, '
          f'cell area {total_area:,.1f} um2 (macros apart).')
    print()
    head = ['Unit', 'Registers', 'Clock gates', 'Inverters', 'Logic', 'Cells', 'Area um2']
    rows = []
    for u in sorted(units, key=lambda x: -cells_of(units[x])):
        c = units[u]
        rows.append([u, f'{c["reg"]:,}', f'{c["gate"]:,}', f'{c["inv"]:,}', f'{c["logic"]:,}',
                     f'{cells_of(c):,}', f'{uarea[u]:,.1f}'])
    rows.append(['all', f'{total["reg"]:,}', f'{total["gate"]:,}', f'{total["inv"]:,}',
                 f'{total["logic"]:,}', f'{cells_of(total):,}', f'{total_area:,.1f}'])
    print(table(head, rows))
    print()
    head = ['Register group', 'Bits', 'Clock gates', 'Inverters', 'Logic', 'Cells', 'Area um2']
    rows = []
    order = sorted(groups, key=lambda x: -cells_of(groups[x]))
    for g in order[:limit]:
        c = groups[g]
        rows.append([g, f'{c["reg"]:,}', f'{c["gate"]:,}', f'{c["inv"]:,}', f'{c["logic"]:,}',
                     f'{cells_of(c):,}', f'{garea[g]:,.1f}'])
    rest = collections.Counter()
    rest_area = 0.0
    for g in order[limit:]:
        rest.update(groups[g])
        rest_area += garea[g]
    rows.append([f'{len(order) - limit} other groups', f'{rest["reg"]:,}', f'{rest["gate"]:,}',
                 f'{rest["inv"]:,}', f'{rest["logic"]:,}', f'{cells_of(rest):,}', f'{rest_area:,.1f}'])
    print(table(head, rows))


if __name__ == '__main__':
    main()
