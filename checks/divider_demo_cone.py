import re
import sys

netlist_in, folder = sys.argv[1:3]
sdf_files = sys.argv[3:]
text = open(netlist_in).read()

# PARSE
module = re.search(r'\bmodule\s+trg\b(.*?)\bendmodule\b', text, re.S).group(1)
ports = {}
for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', module, re.M):
    for name in names.split(','):
        ports[name.strip()] = (kind, width)
cells = []
for cell, name, pins in re.findall(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);', module, re.M | re.S):
    if cell in ('input', 'output', 'wire', 'assign', 'module'):
        continue
    connections = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', pins))
    cells.append((cell, name, connections))

outputs = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'rd_out', 'rdata_out'}
driver = {}
for index, (cell, name, connections) in enumerate(cells):
    for pin, net in connections.items():
        if pin in outputs:
            driver[net] = index

# CONE
# Everything behind the four clocks, back to the ports. The scan inputs of its flops are cut and
# driven from the bench instead, so that a shift still loads unknown data into them.
seeds = ['par_clk', 'cap_clk']
for cell, name, connections in cells:
    if name in (r'\u_clocks/u_half_mux/u_cell', r'\u_clocks/u_qtr_mux/u_cell'):
        seeds.append(connections['Y'])
keep = set()
pending = list(seeds)
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in driver:
        continue
    index = driver[net]
    if index in keep:
        continue
    keep.add(index)
    cell, name, connections = cells[index]
    for pin, source in connections.items():
        if pin in outputs or (pin == 'SI' and cell.startswith('SDF')):
            continue
        pending.append(source)

if any(cells[i][0].startswith('fake') for i in keep):
    sys.exit('divider demo: a macro lies in the clock cone')

# NAMES
# Icarus can't look up SDF paths through escaped names that hold a dot, so every cell of the cone
# gets a plain name, in the netlist and in the SDF alike.
def plain(name):
    name = name.lstrip('\\')
    return 'i_' + re.sub(r'[^A-Za-z0-9_]', lambda m: {'/': '__', '.': '_o_'}.get(m.group(0), '_'), name)

renamed = {cells[i][1].lstrip('\\'): plain(cells[i][1]) for i in keep}
if len(set(renamed.values())) != len(renamed):
    sys.exit('divider demo: plain names collide')

# WRITE
used_ports = [p for p in ports if p in seen or p in seeds or p == 'scan_clk' or p == 'scan_en']
lines = []
for index in sorted(keep):
    cell, name, connections = cells[index]
    pins = []
    for pin, net in connections.items():
        if pin == 'SI' and cell.startswith('SDF'):
            net = 'scan_fill'
        pins.append(f'.{pin}({net}{" " if net.startswith(chr(92)) else ""})')
    lines.append(f' {cell} {plain(name)} ({", ".join(pins)});')
nets = set()
for line in lines:
    for net in re.findall(r'\.\w+\(([^()]*)\)', line):
        nets.add(net)
with open(f'{folder}/cone.v', 'w') as handle:
    module_ports = sorted(set(used_ports) | {'scan_fill', 'clk_half', 'clk_qtr'})
    handle.write(f'module trg_clock_cone ({", ".join(module_ports)});\n')
    handle.write(' output clk_half;\n output clk_qtr;\n')
    for port in sorted(set(used_ports)):
        kind, width = ports[port]
        handle.write(f' {kind} {width + " " if width else ""}{port};\n')
    handle.write(' input scan_fill;\n')
    for net in sorted(nets - set(ports) - {'scan_fill'}):
        if not re.match(r"\d+'b", net):
            handle.write(f' wire {net}{" " if net.startswith(chr(92)) else ""};\n')
    handle.write('\n'.join(lines) + '\n')
    handle.write(f' assign clk_half = {seeds[2]};\n assign clk_qtr = {seeds[3]};\nendmodule\n')
kinds = {}
for index in keep:
    kinds[cells[index][0]] = kinds.get(cells[index][0], 0) + 1
flops = sum(count for cell, count in kinds.items() if cell.startswith(('DFF', 'SDF')))
print(f'divider demo: clock cone of {len(keep)} cells, {flops} flops, ports {" ".join(sorted(used_ports))}')

# SDF
# Only the cone's cells and wires stay. Icarus ignores the conditions of conditional arcs and would
# keep whichever came last, so each pin pair gets one arc, the slowest of its conditions at SS and
# the fastest at FF. The scan inputs are cut, so their wires go too.
def unescape(text):
    return re.sub(r'\\(.)', r'\1', text)

def pin_path(text):
    match = re.match(r'(.*[^\\])\.(\w+)$', text)
    if not match:
        return text if text in ports else None
    instance = renamed.get(unescape(match.group(1)))
    if not instance or match.group(2) == 'SI':
        return None
    return f'{instance}.{match.group(2)}'

number = r'\(([-\d.]*)::([-\d.]*)\)'
for sdf in sdf_files:
    corner, pick = re.match(r'(\w+):(min|max)', sdf.split('=')[0]).groups()
    source = open(sdf.split('=')[1]).read()
    select = min if pick == 'min' else max
    header = source[:source.index('\n (CELL')]
    header = re.sub(r'(\d[\d.]*)::(\d[\d.]*)', r'\1:\1:\2', header).replace('"trg"', '"trg_clock_cone"')
    # Icarus misreads a TIMESCALE of 1ps, so the file is written in ns
    if '(TIMESCALE 1ps)' not in header:
        sys.exit(f'divider demo: {sdf} is not in ps')
    header = header.replace('(TIMESCALE 1ps)', '(TIMESCALE 1ns)')
    kept = []
    arcs = {}
    for block in source.split('\n (CELL')[1:]:
        instance = re.search(r'\(INSTANCE\s*([^)]*)\)', block).group(1).strip()
        if instance == '':
            wires = []
            for start, end, rest in re.findall(r'\(INTERCONNECT (\S+) (\S+) (.*)\)', block):
                delays = re.findall(number, rest)
                start, end = pin_path(start), pin_path(end)
                if start and end and len(delays) == 2:
                    rise, fall = [float((low or high) if pick == 'min' else (high or low)) for low, high in delays]
                    wires.append(f'    (INTERCONNECT {start} {end} ({rise / 1000:.7f}) ({fall / 1000:.7f}))')
                    arcs[('wire', end)] = (rise, fall)
            kept.append(' (CELL\n  (CELLTYPE "trg_clock_cone")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n'
                        + '\n'.join(wires) + '\n   )\n  )\n )')
        elif unescape(instance) in renamed:
            name = renamed[unescape(instance)]
            cell = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
            paths = {}
            for start, end, rest in re.findall(r'\(IOPATH (\S+) (\S+) ([^\n]*)', block):
                delays = re.findall(number, rest)
                if len(delays) != 2:
                    continue
                rise, fall = [float((low or high) if pick == 'min' else (high or low)) for low, high in delays]
                if (start, end) in paths:
                    rise, fall = select(rise, paths[(start, end)][0]), select(fall, paths[(start, end)][1])
                paths[(start, end)] = (rise, fall)
            setups = [float((low or high) if pick == 'min' else (high or low))
                      for low, high in re.findall(r'\(SETUP \(\w+ D\) \(\w+ CLK\) ' + number, block)]
            if setups:
                arcs[(name, 'setup')] = max(setups)
            lines = [f'    (IOPATH {start} {end} ({rise / 1000:.7f}) ({fall / 1000:.7f}))'
                     for (start, end), (rise, fall) in paths.items()]
            for (start, end), delays in paths.items():
                arcs[(name, start, end)] = delays
            kept.append(f' (CELL\n  (CELLTYPE "{cell}")\n  (INSTANCE {name})\n  (DELAY\n   (ABSOLUTE\n'
                        + '\n'.join(lines) + '\n   )\n  )\n )')
    with open(f'{folder}/cone_{corner}.sdf', 'w') as handle:
        handle.write(header + '\n' + '\n'.join(kept) + '\n)\n')

    # INSERTION
    # From the clk_core pin along the clock path of each monitored clock: the root buffer, the divider
    # flop's clock to output, the generated-clock buffers, the delay cells and the mux.
    def insertion(net):
        low = high = 0.0
        while net != 'clk_core':
            index = driver[net]
            cell, name, connections = cells[index]
            output = next(pin for pin, value in connections.items() if value == net and pin in outputs)
            if cell.startswith(('DFF', 'SDF')):
                source = 'CLK'
            elif cell.startswith('AO22'):
                source = 'A1'
            else:
                source = 'A'
            rise, fall = arcs[(plain(name), source, output)]
            wire = arcs.get(('wire', f'{plain(name)}.{source}'), (0.0, 0.0))
            low += min(rise, fall) + min(wire)
            high += max(rise, fall) + max(wire)
            net = connections[source]
        return low, high
    with open(f'{folder}/insertion_{corner}.txt', 'w') as handle:
        for label, net in zip(('par_clk', 'cap_clk', 'clk_half', 'clk_qtr'), seeds):
            low, high = insertion(net)
            if label in ports:
                low += min(arcs.get(('wire', label), (0.0, 0.0)))
                high += max(arcs.get(('wire', label), (0.0, 0.0)))
            handle.write(f'+{label}_low={round(low)} +{label}_high={round(high)}\n')
            print(f'divider demo: {corner} insertion of {label} {low:.1f} to {high:.1f} ps')

        # SETUP WINDOWS
        # Pin times, after a clk_core rising edge, at which a change would fall inside the setup window
        # of the divider flops and of the first synchronizer stages of test_mode and rst_core_n.
        points = []
        flop_names = {r'\u_clocks/u_divider/h_reg', r'\u_clocks/u_test_sync/stage1_reg',
                      r'\u_reset_ctrl/u_rst_sync/stage1_reg'}
        for cell, name, connections in cells:
            if name not in flop_names:
                continue
            low, high = insertion(connections['CLK'])
            wire = arcs.get(('wire', f'{plain(name)}.CLK'), (0.0, 0.0))
            arrival = high + max(wire)
            setup = arcs.get((plain(name), 'setup'), 0.0)
            data = 0.0
            source = connections['D']
            if source in ports:
                data = min(arcs.get(('wire', f'{plain(name)}.D'), (0.0, 0.0)))
            points += [arrival - setup - data, arrival - setup / 2 - data, arrival - data]
            print(f'divider demo: {corner} {name.lstrip(chr(92))} clock at {arrival:.1f} ps, setup {setup:.1f} ps, '
                  f'input wire {data:.1f} ps')
        points = sorted({round(point) % 1000 for point in points})
        handle.write(' '.join(f'+point{i}={point}' for i, point in enumerate(points)) + '\n')
