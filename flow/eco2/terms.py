#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry given logic terms.

Every register output, clock-gate output, macro output and input port is a
source. The combinational cells are evaluated from their Liberty functions in
bit-parallel, with the sources that the terms name taking every combination and
the rest random, and each term (a Python expression over net names in braces)
is matched against every net by its values, true or inverted. A net is a
candidate for a metal-only change when it already carries the term.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

REPEATS = 4
# A term that depends on a rare combination of other sources can match a net
# by chance over a few patterns, so every run takes at least this many
LEAST_PATTERNS = 1 << 16


def read_liberty(path):
    """Cell name -> {output pin: function} for combinational cells, and the
    set of sequential cells."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell:
                pin = match.group(1)
            if cell and re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                sequential.add(cell)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
            depth += text.count('{') - text.count('}')
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
    return functions, sequential


def python_expression(function):
    text = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r"(\w+)'", r'( ~ \1)', text)
    text = re.sub(r'\b1\b', 'ONE', text)
    text = re.sub(r'\b0\b', '0', text)
    return text


def read_netlist(path):
    """Instances of the flat top module: name -> (cell, {pin: net})."""
    text = open(path).read()
    module = re.search(r'module\s+ste_top\b.*?endmodule', text, re.S).group(0)
    ports = {}
    for direction, body in re.findall(r'\b(input|output)\s+(?:wire\s+)?([^;]*);', module):
        width = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(','):
                for bit in range(low, high + 1):
                    ports[f'{name.strip()}[{bit}]'] = direction
        else:
            for name in body.split(','):
                ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for cell, name, body in pattern.findall(module):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)', body):
            pins[pin] = net.strip().lstrip('\\')
        instances[name.lstrip('\\')] = (cell, pins)
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', module)
    return ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--term', action='append', default=[], help='NAME=EXPRESSION over net names in {braces}')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--show', type=int, default=8)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    ports, instances, assigns = read_netlist(args.netlist)

    random.seed(args.seed)
    named = sorted({net for term in args.term for net in re.findall(r'\{([^}]+)\}', term)})
    if len(named) > 20:
        sys.exit(f'{len(named)} sources named, at most 20')
    combinations = 1 << len(named)
    width = max(combinations * REPEATS, LEAST_PATTERNS)
    global MASK
    MASK = (1 << width) - 1
    patterns = {}
    for index, net in enumerate(named):
        bits = 0
        block = 0
        for position in range(combinations):
            if position >> index & 1:
                block |= 1 << position
        for start in range(0, width, combinations):
            bits |= block << start
        patterns[net] = bits

    def source_value(net):
        return patterns.get(net, random.getrandbits(width))

    values = {}
    drivers = {}
    loads = defaultdict(list)
    pending = []
    for port, direction in ports.items():
        if direction == 'input':
            values[port] = source_value(port)
    for name, (cell, pins) in instances.items():
        cell_functions = functions.get(cell)
        outputs = [pin for pin in pins if cell_functions and pin in cell_functions]
        if cell.startswith('sg13g2_tiehi'):
            values[pins['L_HI']] = MASK
            drivers[pins['L_HI']] = name
            continue
        if cell.startswith('sg13g2_tielo'):
            values[pins['L_LO']] = 0
            drivers[pins['L_LO']] = name
            continue
        if cell_functions is None or cell in sequential or not outputs:
            # a register, clock gate or macro: every pin that no function names
            # and that is not an input of the cell is taken as a source
            for pin, net in pins.items():
                if pin in ('Q', 'Q_N', 'GCLK') or (cell_functions is None and net not in ports):
                    if pin in ('Q', 'Q_N', 'GCLK'):
                        values.setdefault(net, source_value(net))
                        drivers[net] = name
            continue
        for pin in outputs:
            drivers[pins[pin]] = name
        pending.append(name)
        for pin, net in pins.items():
            if pin not in outputs:
                loads[net].append((name, pin))

    # Macro and partition outputs: nets that nothing evaluated drives
    for name, (cell, pins) in instances.items():
        if cell not in functions:
            for pin, net in pins.items():
                if net not in drivers and net not in ports:
                    pass

    compiled = {}
    for cell, cell_functions in functions.items():
        compiled[cell] = {pin: compile(python_expression(function).strip(), cell + pin, 'eval')
                          for pin, function in cell_functions.items()}

    remaining = pending
    while remaining:
        progress = []
        waiting = []
        for name in remaining:
            cell, pins = instances[name]
            outputs = [pin for pin in pins if pin in functions[cell]]
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            known = all(net in values or net not in drivers for net in inputs.values())
            if not known:
                waiting.append(name)
                continue
            scope = {'ONE': MASK}
            for pin, net in inputs.items():
                if net not in values:
                    values[net] = source_value(net)
                scope[pin] = values[net]
            for pin in outputs:
                values[pins[pin]] = eval(compiled[cell][pin], {}, scope) & MASK
            progress.append(name)
        if not progress:
            print(f'{len(waiting)} cells in a loop or without inputs', file=sys.stderr)
            break
        remaining = waiting

    # The gate at the head of each net's chain of buffers and inverters: two
    # nets with the same head are copies of one signal whatever the pattern
    def head(net):
        for _ in range(64):
            name = drivers.get(net)
            if name is None:
                return net
            cell, pins = instances[name]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                return name
            net = pins.get("A")
        return net

    by_value = defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)

    for term in args.term:
        label, expression = term.split('=', 1)
        names = re.findall(r'\{([^}]+)\}', expression)
        scope = {}
        code = expression
        for index, net in enumerate(names):
            if net not in values:
                print(f'{label}: no net {net}', file=sys.stderr)
                sys.exit(1)
            scope[f'n{index}'] = values[net]
            code = code.replace('{' + net + '}', f'n{index}', 1)
        value = eval(code, {}, scope) & MASK
        true = sorted(by_value.get(value, []))
        inverted = sorted(by_value.get(MASK ^ value, []))
        print(f'{label}: {len(true)} nets carry it, {len(inverted)} its inverse')
        for kind, nets in (("true", true), ("inverted", inverted)):
            for net in nets[:args.show]:
                print(f'  {kind:8s} {net:50s} driver {drivers.get(net, "port")} '
                      f'{instances.get(drivers.get(net), ("port",))[0]} head {head(net)}')


if __name__ == '__main__':
    main()
