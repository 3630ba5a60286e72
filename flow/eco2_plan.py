#!/usr/bin/env python3
"""ECO 2 connection plan on the frozen top"""

import argparse
import collections
import os
import random
import re
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


def log(message):
    print(f"eco2_plan: {message}", flush=True)


def fail(message):
    print(f"eco2_plan: FAIL: {message}", flush=True)
    sys.exit(1)


# Read the cell functions from Liberty
def read_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = match.end()
        end = text.find('\n  cell (', start)
        body = text[start:end if end > 0 else len(text)]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            name, pin_body = pin.groups()
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'function\s*:\s*"([^"]+)"', pin_body)
            if direction and direction.group(1) == 'output' and function:
                outputs[name] = function.group(1)
        functions[match.group(1)] = outputs
    return functions


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Z_][A-Z0-9_]*)\b', lambda m: f'v["{m.group(1)}"]', text)
    return re.sub(r'(v\["\w+"\])\s+(v\["\w+"\])', r'\1&\2', text)


def is_sequential(cell):
    return re.match(r'sg13g2_(s?df|dl[hl]|s?lgcp)', cell) is not None


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = {}
        for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
            cell, name, body = match.groups()
            if cell in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\((\{[^}]*\}|[^()]*)\)', body):
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
                else:
                    pins[pin] = net.strip()
            self.cells[name] = [cell, pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # Simulate from shared random sources
    # Registers, macro pins and ports are sources, keyed by the register or
    # macro instance and pin, so that two netlists of one design line up.
    def simulate(self, sources, renamed):
        values = {}
        compiled = {}

        def source(key):
            if key not in sources:
                sources[key] = random.getrandbits(PATTERNS)
            return sources[key]

        def evaluate(net):
            if net in values:
                return values[net]
            if net in ("1'b0", "1'b1"):
                return MASK if net.endswith('1') else 0
            driver = self.driver.get(net)
            if driver is None:
                users = [f'{name}/{pin}' for name, pin in self.loads.get(net, [])
                         if self.cells[name][0] not in self.functions]
                key = users[0] if users else f'port/{net}'
                values[net] = source(key)
                return values[net]
            name, pin = driver
            cell, pins = self.cells[name]
            if is_sequential(cell):
                values[net] = source(f'reg/{renamed.get(name, name)}')
                return values[net]
            function = self.functions[cell][pin]
            if (cell, pin) not in compiled:
                compiled[(cell, pin)] = compile(python_expression(function), cell, 'eval')
            inputs = {name: evaluate(pins[name]) for name in re.findall(r'\b([A-Z_][A-Z0-9_]*)\b', function)}
            values[net] = eval(compiled[(cell, pin)], {}, {'v': inputs}) & MASK
            return values[net]

        sys.setrecursionlimit(200000)
        for net in list(self.driver):
            evaluate(net)
        return values, evaluate

    def fanout_registers(self, net):
        seen = set()
        registers = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if is_sequential(cell) or cell not in self.functions:
                    registers.add(name)
                    continue
                for output in self.functions[cell]:
                    if pins.get(output) and pins[output] not in seen:
                        seen.add(pins[output])
                        stack.append(pins[output])
        return registers


# Database name of an escaped Verilog name
def odb_name(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def register_net(netlist, prefix):
    for name, (cell, pins) in netlist.cells.items():
        if is_sequential(cell) and name.startswith(prefix):
            return pins['Q']
    fail(f'no register {prefix}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--fault', action='store_true', help='load the register at register headers only')
    arguments = parser.parse_args()
    random.seed(2)

    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base, functions)
    patched = Netlist(arguments.patched, functions)
    log(f'{len(base.cells)} cells in {arguments.base}, {len(patched.cells)} in {arguments.patched}')

    # Name the signals of the frozen decoder
    # Registers keep their names; other nets are found by their function on
    # random register values.
    word = {bit: register_net(base, f'\\u_word_take.take_word[{bit}]$')
            for bit in (2, 3, 6, 7, 8, 9, 10, 11, 28, 29, 30, 31)}
    take_valid = register_net(base, '\\u_word_take.take_valid$')
    address_page = register_net(base, '\\u_config_decoder.address_page$')
    address_user = register_net(base, '\\u_config_decoder.address_user$')

    sources = {}
    values, evaluate = base.simulate(sources, {})
    value = {bit: evaluate(net) for bit, net in word.items()}
    inverse = lambda signal: MASK ^ signal
    header = evaluate(take_valid) & value[31] & value[30]
    kind_zero = inverse(value[29]) & inverse(value[28])
    kind_reference = inverse(value[29]) & value[28]
    low_user = inverse(value[3] & value[2])
    header_reserved = inverse(kind_zero) & inverse(kind_reference & low_user)
    page_or_user = evaluate(address_page) | evaluate(address_user)

    by_value = collections.defaultdict(list)
    for net, signal in values.items():
        by_value[signal].append(net)

    def nets_of(label, signal):
        nets = sorted(by_value.get(signal, []), key=lambda net: len(base.loads.get(net, [])))
        if not nets:
            fail(f'no net carries {label}')
        log(f'{label}: {", ".join(nets)}')
        return nets

    header_net = nets_of('header', header)[0]
    kind_nonzero_net = nets_of('kind not 0', inverse(kind_zero))[0]
    page_or_user_net = nets_of('address_page or address_user', page_or_user)[0]

    # Take the reserved-header drop in either polarity
    # Kinds 2 and 3 still count, which is bit 29 of the word, or its
    # complement where synthesis kept the inverted decode.
    if by_value.get(header_reserved):
        reserved_net = nets_of('reserved header', header_reserved)[0]
        reserved_inverted = False
    else:
        reserved_net = nets_of('reserved header, inverted', inverse(header_reserved))[0]
        reserved_inverted = True

    # Find the pins that count drops
    dropped = {name for name in base.cells if name.startswith('\\u_config_decoder.packets_dropped[')}
    reserved_pins = base.loads[reserved_net]
    for name, pin in reserved_pins:
        if not base.fanout_registers(base.cells[name][1][[p for p in functions[base.cells[name][0]]][0]]) <= dropped:
            fail(f'{reserved_net} reaches more than the dropped count through {name}')
    drop_pins = []
    for name, pin in base.loads[page_or_user_net]:
        cell, pins = base.cells[name]
        output = pins[list(functions[cell])[0]]
        if base.fanout_registers(output) <= dropped:
            drop_pins.append((name, pin))
    if len(drop_pins) != 1:
        fail(f'{len(drop_pins)} pins of {page_or_user_net} reach only the dropped count, not one')
    log(f'reserved header drop at {reserved_pins}, register payload drop at {drop_pins}')

    # Take the spare clusters nearest the decoder
    places = {}
    in_components = False
    for line in open(arguments.def_file):
        if line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    decoder = [places[odb_name(name)] for name in base.cells
               if name.startswith('\\u_config_decoder.') and odb_name(name) in places]
    if not decoder:
        fail('no placed decoder register')
    centre = (sum(x for x, y in decoder) / len(decoder), sum(y for x, y in decoder) / len(decoder))
    clusters = sorted({name.split('_')[1] for name in places if re.match(r'spare_\d+_flop_0$', name)},
                      key=lambda number: abs(places[f'spare_{number}_flop_0'][0] - centre[0])
                      + abs(places[f'spare_{number}_flop_0'][1] - centre[1]))
    first, second = (f'spare_{number}' for number in clusters[:2])
    log(f'decoder centre ({centre[0] / 1000:.1f}, {centre[1] / 1000:.1f}) um, spares of {first} and {second}')

    # Connections of the change
    # The absent-user register holds its value through the multiplexer and
    # loads at every header. The reserved-header drop keeps kinds 2 and 3 only.
    absent = f'{first}_flop_0'
    absent_q = base.cells[absent][1]['Q']
    plan = [
        (f'{first}_nor2_0', {'A': word[11], 'B': word[10], 'Y': 'eco2_address_high_zero'}),
        (f'{first}_nor2_1', {'A': word[9], 'B': kind_nonzero_net, 'Y': 'eco2_register_class'}),
        (f'{first}_nand2_0', {'A': 'eco2_address_high_zero', 'B': 'eco2_register_class', 'Y': 'eco2_class_miss'}),
        (f'{first}_nand2_1', {'A': word[8], 'B': word[7], 'Y': 'eco2_page_miss'}),
        (f'{second}_nor2_0', {'A': 'eco2_class_miss', 'B': 'eco2_page_miss', 'Y': 'eco2_upper_users'}),
        (f'{second}_nand2_0', {'A': 'eco2_upper_users', 'B': word[6], 'Y': 'eco2_absent_header_n'}),
        (f'{first}_inv_0', {'A': 'eco2_absent_header_n', 'Y': 'eco2_absent_header'}),
        (f'{first}_mux_0', {'S': header_net, 'A0': absent_q, 'A1': 'eco2_absent_header', 'X': 'eco2_absent_next'}),
        (absent, {'D': 'eco2_absent_next'}),
        (f'{second}_nor2_1', {'A': page_or_user_net, 'B': absent_q, 'Y': 'eco2_register_kept_n'}),
        (f'{first}_inv_1', {'A': 'eco2_register_kept_n', 'Y': 'eco2_register_kept'}),
    ]
    kept_kinds = word[29]
    if reserved_inverted:
        kept_kinds = 'eco2_kind_low'
        plan.append((f'{second}_inv_0', {'A': word[29], 'Y': kept_kinds}))
    moves = [(name, pin, kept_kinds) for name, pin in reserved_pins]
    moves += [(name, pin, 'eco2_register_kept') for name, pin in drop_pins]
    if arguments.fault:
        plan[7][1]['S'] = 'eco2_absent_header'
        log('fault: the register loads only at headers for users 12 to 15')

    # Apply the plan to a copy and compare it with the patched synthesis
    edited = Netlist.__new__(Netlist)
    edited.functions = functions
    edited.cells = {name: [cell, dict(pins)] for name, (cell, pins) in base.cells.items()}
    for spare, pins in plan:
        edited.cells[spare][1].update(pins)
    for name, pin, net in moves:
        edited.cells[name][1][pin] = net
    edited.index()
    patched_absent = [name for name in patched.cells if name.startswith('\\u_config_decoder.address_absent')]
    if len(patched_absent) != 1:
        fail(f'{len(patched_absent)} absent-user registers in the patched synthesis, not one')
    renamed = {absent: patched_absent[0]}
    sources = {}
    edited_values, edited_evaluate = edited.simulate(sources, renamed)
    patched_values, patched_evaluate = patched.simulate(sources, {})
    compared = 0
    differ = []
    for name, (cell, pins) in patched.cells.items():
        if not is_sequential(cell) or 'D' not in pins:
            continue
        key = absent if name == patched_absent[0] else name
        if key not in edited.cells:
            continue
        compared += 1
        if edited_evaluate(edited.cells[key][1]['D']) != patched_evaluate(pins['D']):
            differ.append(name)
    log(f'{compared} register inputs compared on {PATTERNS} random states, {len(differ)} differ')
    if differ or compared < 1000:
        fail(f'the planned change differs from the patched synthesis at {differ[:10]}')

    # Write the plan for the layout script
    with open(arguments.out, 'w') as out:
        out.write('# ECO 2 connections, written by flow/eco2_plan.py; do not edit\n')
        for spare, pins in plan:
            for pin, net in pins.items():
                out.write(f'lappend eco2_connections [list {spare} {pin} {{{odb_name(net)}}}]\n')
        for name, pin, net in moves:
            out.write(f'lappend eco2_moves [list {{{odb_name(name)}}} {pin} {{{odb_name(net)}}}]\n')
    log(f'wrote {arguments.out}')


if __name__ == '__main__':
    main()
