#!/usr/bin/env python3
"""Find the nets of a routed netlist that an ECO can tap.

  eco_trace.py cone NETLIST NET [--depth N]
  eco_trace.py match NETLIST EXPRESSION [--near INSTANCE_PATTERN]

cone prints the cells that drive NET, level by level. match simulates the netlist's
combinational logic from random register states and port values, and prints every net that
equals EXPRESSION or its complement. EXPRESSION is Python over reg('u_regfile.write_addr'),
port('axi_araddr') and net('_01234_'), each a list of bit vectors (one element for a
scalar), with eq(bits, value) for a comparison.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

WIDTH = 256
MASK = (1 << WIDTH) - 1

# LIBERTY FUNCTIONS


def liberty_files():
    root = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
    files = sorted(glob.glob(os.path.join(root, '*RVT_TT*.lib*')))
    if not files:
        sys.exit(f'eco_trace: no Liberty files under {root}')
    return files


def read_functions():
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = re.sub(r'_ASAP7_75t_\w+$', '', cell_match.group(1))
            start = cell_match.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r'(?<!pg_)pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split('timing')[0])
                pins[pin_match.group(1)] = (direction.group(1) if direction else '',
                                            function.group(1) if function else None)
            cells[name] = {'pins': pins, 'sequential': bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell)\b', body))}
    return cells


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)


# NETLIST


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    ports = {}
    for direction, width, names in re.findall(r'\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(low, high + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = []
    for master, name, pins in re.findall(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S):
        if master in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins)}
        instances.append((master, name.lstrip('\\'), connections))
    assigns = re.findall(r'\n\s*assign\s+(\S+)\s*=\s*(\S+);', body)
    return ports, instances, assigns


def clean(net):
    return net.lstrip('\\').strip()


class Design:
    def __init__(self, path):
        self.functions = read_functions()
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for index, (master, name, connections) in enumerate(self.instances):
            cell = self.functions.get(master.replace('_ASAP7_75t_R', '').replace('_ASAP7_75t_L', '').replace('_ASAP7_75t_SL', ''))
            for pin, net in connections.items():
                if not net:
                    continue
                net = clean(net)
                direction = cell['pins'].get(pin, ('', None))[0] if cell else 'unknown'
                if direction == 'output':
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def cell(self, master):
        for suffix in ('_ASAP7_75t_R', '_ASAP7_75t_L', '_ASAP7_75t_SL'):
            master = master.replace(suffix, '')
        return self.functions.get(master)

    def cone(self, net, depth, indent=0, seen=None):
        seen = set() if seen is None else seen
        driver = self.driver.get(net)
        if driver is None:
            print('  ' * indent + f'{net}  <- port or undriven')
            return
        master, name, connections = self.instances[driver[0]]
        cell = self.cell(master)
        kind = 'register' if cell is None or cell['sequential'] else ''
        inputs = {pin: clean(other) for pin, other in connections.items() if other and pin != driver[1]}
        print('  ' * indent + f'{net}  <- {master} {name}/{driver[1]} {kind} ' +
              ' '.join(f'{pin}={other}' for pin, other in inputs.items()))
        if depth <= 0 or kind or net in seen:
            return
        seen.add(net)
        for pin, other in inputs.items():
            self.cone(other, depth - 1, indent + 1, seen)

    def simulate(self, bias, seed=1):
        generator = random.Random(seed)

        def biased(name, default):
            for prefix, constant in bias.items():
                bit = re.search(r'\[(\d+)\]', name)
                stem = name.split('$')[0]
                if stem == prefix or stem.startswith(prefix + '['):
                    position = int(bit.group(1)) if bit else 0
                    agree = 0
                    for _ in range(3):
                        agree |= generator.getrandbits(WIDTH)
                    return agree if (constant >> position) & 1 else ~agree & MASK
            return default

        value = {'1\'b0': 0, '1\'b1': MASK}
        state = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                value[port] = biased(port, generator.getrandbits(WIDTH))
        order = []
        for index, (master, name, connections) in enumerate(self.instances):
            cell = self.cell(master)
            if cell is None or cell['sequential']:
                stored = biased(name, generator.getrandbits(WIDTH))
                state[name] = stored
                for pin, net in connections.items():
                    net = clean(net)
                    if not net:
                        continue
                    if cell is not None and cell['pins'].get(pin, ('', ''))[0] == 'output':
                        value[net] = (~stored & MASK) if pin.startswith('QN') else stored
                    elif cell is None and net in self.driver and self.driver[net][0] == index:
                        value[net] = generator.getrandbits(WIDTH)
            else:
                order.append(index)
        # Outputs of macros and of cells without a Liberty function are free, like registers.
        for net in self.loads:
            if net not in value and net not in self.driver:
                value[net] = generator.getrandbits(WIDTH)
        pending = order
        while pending:
            waiting = []
            for index in pending:
                master, name, connections = self.instances[index]
                cell = self.cell(master)
                inputs = {}
                ready = True
                for pin, (direction, function) in cell['pins'].items():
                    if direction == 'input':
                        net = clean(connections.get(pin, ''))
                        if net not in value:
                            ready = False
                            break
                        inputs[pin] = value[net]
                if not ready:
                    waiting.append(index)
                    continue
                for pin, (direction, function) in cell['pins'].items():
                    if direction == 'output' and function and connections.get(pin):
                        value[clean(connections[pin])] = eval(python_expression(function), {}, {'v': inputs}) & MASK
            if len(waiting) == len(pending):
                names = [self.instances[index][1] for index in waiting[:5]]
                sys.exit(f'eco_trace: {len(waiting)} cells never evaluated, e.g. {names}')
            pending = waiting
        return value, state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['cone', 'match'])
    parser.add_argument('netlist')
    parser.add_argument('subject')
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--bias', default='', help='NAME=VALUE,...: bits of NAME take VALUE seven times in eight')
    arguments = parser.parse_args()

    design = Design(arguments.netlist)
    if arguments.command == 'cone':
        design.cone(arguments.subject, arguments.depth)
        return

    bias = {}
    for item in filter(None, arguments.bias.split(',')):
        name, constant = item.split('=')
        bias[name] = int(constant, 0)
    value, state = design.simulate(bias)

    def reg(prefix):
        bits = sorted((name for name in state if name.startswith(prefix + '[') or name.startswith(prefix + '$')),
                      key=lambda name: int(re.search(r'\[(\d+)\]', name).group(1)) if '[' in name else 0)
        if not bits:
            sys.exit(f'eco_trace: no register {prefix}')
        return [state[name] for name in bits]

    def port(prefix):
        bits = sorted((name for name in design.ports if name == prefix or name.startswith(prefix + '[')),
                      key=lambda name: int(re.search(r'\[(\d+)\]', name).group(1)) if '[' in name else 0)
        return [value[name] for name in bits]

    def net(name):
        return [value[name]]

    def eq(bits, constant):
        result = MASK
        for position, bit in enumerate(bits):
            result &= bit if (constant >> position) & 1 else ~bit & MASK
        return result

    target = eval(arguments.subject, {'reg': reg, 'port': port, 'net': net, 'eq': eq, 'MASK': MASK})
    if isinstance(target, list):
        target = target[0]
    target &= MASK
    print(f'target ones: {bin(target).count("1")} of {WIDTH}')
    for net_name, vector in sorted(value.items()):
        if vector == target or vector == (~target & MASK):
            polarity = 'true' if vector == target else 'complement'
            driver = design.driver.get(net_name)
            where = f'{design.instances[driver[0]][0]} {design.instances[driver[0]][1]}' if driver else 'port'
            print(f'{polarity:10s} {net_name:24s} {where}  loads {len(design.loads.get(net_name, []))}')


if __name__ == '__main__':
    main()
