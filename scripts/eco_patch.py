#!/usr/bin/env python3
"""Functional patch of a routed netlist onto its spare cells.

Compares the base layout's netlist with the netlist synthesized from the changed RTL, register by
register, by random simulation of every register's next state, every clock-gate enable, every
macro input and every output (registers, macros and inputs are cut points, matched by name). Where
they differ, it finds the changed functions closest to the inputs in the new netlist, the base
nets that they replace, and builds each new function from base nets on spare cells alone. The
patch is written as connections for the layout stage to make; the layout stage writes the patched
netlist, which the equivalence checker proves against the new RTL before anything is routed.

Signatures are a screen, not a proof: two nets that agree on every pattern are taken as equal
here, and the equivalence check afterwards settles it.
"""

import argparse
import json
import os
import subprocess
import gzip
import math
import random
import re
import sys
from collections import defaultdict


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def liberty_groups(text, kind):
    """Yield (name, body) of each top-level group of a kind inside a library."""
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            opening = text.find('{', index)
            closing = text.find('}', index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        yield match.group(1), text[match.end():index - 1]
        position = index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.widths = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        bus_widths = {}
        for type_name, body in liberty_groups(text, 'type'):
            low = re.search(r'bit_from\s*:\s*(\d+)', body)
            high = re.search(r'bit_to\s*:\s*(\d+)', body)
            if low and high:
                bus_widths[type_name] = abs(int(high.group(1)) - int(low.group(1))) + 1
        for name, body in liberty_groups(text, 'cell'):
            cell = Cell(name)
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            cell.clock_gate = 'clock_gating_integrated_cell' in body
            for kind in ('pin', 'bus'):
                for pin, pin_body in liberty_groups(body, kind):
                    direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                    if not direction:
                        continue
                    if kind == 'bus':
                        bus_type = re.search(r'bus_type\s*:\s*"?(\w+)', pin_body)
                        cell.widths[pin] = bus_widths.get(bus_type.group(1), 1) if bus_type else 1
                    if direction.group(1) == 'input':
                        cell.inputs.append(pin)
                    elif direction.group(1) == 'output':
                        cell.outputs.append(pin)
                        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                        if function:
                            cell.functions[pin] = function.group(1)
            cells[name] = cell
    return cells


def parse_function(text):
    """A Liberty function as a tree: ('and', a, b), ('or', a, b), ('xor', a, b), ('not', a),
    ('pin', name) or ('const', 0/1)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&|+^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            if take() != ')':
                raise ValueError('unbalanced function ' + text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError('unparsed function ' + text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},;.:=#]")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}      # name -> (cell, {pin bit: net bit})
        self.aliases = []        # (lhs, rhs)
        self.widths = {}
        self.declared = {}
        self.module = None


def read_netlist(path, cells):
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    # Statements, each up to its semicolon
    statements = []
    current = []
    for token in tokens:
        if token == ';':
            statements.append(current)
            current = []
        else:
            current.append(token)

    declared = {}
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ('input', 'output', 'wire', 'inout'):
            rest = statement[1:]
            width = None
            if rest and rest[0] == '[':
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            for token in rest:
                if token == ',':
                    continue
                name = name_of(token)
                declared[name] = width
                bits = [name] if width is None else \
                    [f'{name}[{i}]' for i in range(width[0], width[1] - 1 if width[0] >= width[1] else width[1] + 1,
                                                   -1 if width[0] >= width[1] else 1)]
                if head == 'input':
                    netlist.inputs.extend(bits)
                elif head == 'output':
                    netlist.outputs.extend(bits)

    def expand(expression):
        """Bits of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ('{', '}', ','):
                index += 1
                continue
            constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
            if constant:
                digits = constant.group(3).replace('_', '').rjust(int(constant.group(1)), '0')
                bits.extend('1\'b' + digit for digit in digits[-int(constant.group(1)):])
                index += 1
                continue
            name = name_of(token)
            if index + 1 < len(expression) and expression[index + 1] == '[':
                if expression[index + 3] == ':':
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f'{name}[{i}]' for i in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f'{name}[{expression[index + 2]}]')
                    index += 4
                continue
            width = declared.get(name)
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f'{name}[{i}]' for i in range(high, low + step, step))
            index += 1
        return bits

    netlist.declared = declared
    for statement in statements:
        if statement and statement[0] == 'module':
            netlist.module = name_of(statement[1])
        if not statement or statement[0] in ('module', 'endmodule', 'input', 'output', 'wire', 'inout'):
            if statement and statement[0] == 'endmodule':
                break
            continue
        if statement[0] == 'assign':
            equals = statement.index('=')
            left = expand(statement[1:equals])
            right = expand(statement[equals + 1:])
            for lhs, rhs in zip(left, right):
                netlist.aliases.append((lhs, rhs))
            continue
        cell_name = statement[0]
        instance = name_of(statement[1])
        connections = {}
        index = statement.index('(', 2) + 1
        while index < len(statement):
            if statement[index] == '.':
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == '(':
                        depth += 1
                    elif token == ')':
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = expand(statement[start:end])
                cell = cells.get(cell_name)
                width = cell.widths.get(pin, 1) if cell else len(bits)
                if len(bits) == 1 and width == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - offset}]'] = bit
                index = end + 1
            else:
                index += 1
        netlist.instances[instance] = (cell_name, connections)
    return netlist


# Simulation model of a netlist

SCAN_FLOPS = re.compile(r'^SDFH')
PLAIN_FLOPS = re.compile(r'^(DFFHQN|DFFHQ|DFFASRHQN)')


class Model:
    """Nets with their drivers, cut points and endpoints."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}           # net -> (kind, data)
        self.loads = defaultdict(list)
        self.endpoints = {}        # endpoint name -> (kind, inst, pins)
        self.variables = {}        # net -> variable name
        for name in netlist.inputs:
            self.variables[name] = 'port:' + name
        for name, value in constants.items():
            self.variables.pop(name, None)
            self.driver[name] = ('const', value)
        for lhs, rhs in netlist.aliases:
            self.driver[lhs] = ('alias', rhs)
            self.loads[rhs].append(('alias', lhs))
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit(f'no Liberty for cell {cell_name} of {instance}')
            for pin, net in connections.items():
                base_pin = pin.split('[')[0]
                if base_pin in cell.inputs:
                    self.loads[net].append((instance, pin))
            if cell.clock_gate:
                for pin, net in connections.items():
                    if pin.split('[')[0] in cell.outputs:
                        self.variables[net] = f'gclk:{instance}'
                self.endpoints[f'gate:{instance}'] = ('gate', instance, connections)
            elif cell.sequential:
                state = f'reg:{instance}'
                for pin, net in connections.items():
                    if pin.split('[')[0] in cell.outputs:
                        self.driver[net] = ('flop', (state, pin.startswith('QN')))
                self.endpoints[state] = ('flop', instance, connections)
            elif not cell.functions and cell.outputs:
                # A macro or a hardened block: outputs are cut points, inputs endpoints
                for pin, net in connections.items():
                    if pin.split('[')[0] in cell.outputs:
                        self.variables[net] = f'out:{instance}/{pin}'
                    else:
                        self.endpoints[f'in:{instance}/{pin}'] = ('pin', instance, net)
            else:
                trees = {pin: parse_function(text) for pin, text in cell.functions.items()}
                for pin, net in connections.items():
                    if pin in trees:
                        self.driver[net] = ('gate', (instance, pin, trees[pin]))
        for name in netlist.outputs:
            self.endpoints['port:' + name] = ('pin', None, name)

    def endpoint_nets(self, endpoint):
        kind, instance, data = self.endpoints[endpoint]
        if kind == 'pin':
            return [data]
        return [net for pin, net in data.items() if pin in ('D', 'SI', 'SE', 'ENA')]


class Simulator:
    def __init__(self, model, width, seed, forced=()):
        self.forced = list(forced)
        self.model = model
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.override = {}
        self.cache = {}

    def variable(self, name):
        value = self.cache.get(name)
        if value is None:
            value = self.random_variable(name)
            for index, pattern in enumerate(self.forced):
                if name in pattern:
                    value = (value & ~(1 << index)) | (pattern[name] << index)
            self.cache[name] = value
        return value

    def random_variable(self, name):
        # Chunks of 256 patterns, each with its own bias for each variable (1/2, 1/4, 3/4, 1/8 or
        # 7/8), so that conditions on many signals at once still come up
        rng = random.Random(f'{self.seed}:{name}')
        chunk = 256
        value = 0
        for offset in range(0, self.width, chunk):
            terms = rng.choice((1, 1, 2, 2, 3))
            bits = rng.getrandbits(chunk)
            high = rng.random() < 0.5
            for _ in range(terms - 1):
                bits = (bits | rng.getrandbits(chunk)) if high else (bits & rng.getrandbits(chunk))
            value |= bits << offset
        return value & self.mask

    def net(self, net):
        if net in self.override:
            return self.override[net]
        value = self.values.get(net)
        if value is not None:
            return value
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.override:
                stack.pop()
                continue
            value, missing = self._evaluate(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 2000000:
                    raise SystemExit('combinational loop at ' + current)
                continue
            self.values[current] = value
            stack.pop()
        return self.override.get(net, self.values[net])

    def _get(self, net):
        if net in self.override:
            return self.override[net], None
        if net in self.values:
            return self.values[net], None
        return None, net

    def _evaluate(self, net):
        model = self.model
        if net.startswith("1'b"):
            return (self.mask if net.endswith('1') else 0), []
        if net in model.variables:
            return self.variable(model.variables[net]), []
        driver = model.driver.get(net)
        if driver is None:
            # Undriven: reads 0, as sign-off reads it
            return 0, []
        kind, data = driver
        if kind == 'const':
            return (self.mask if data else 0), []
        if kind == 'alias':
            value, missing = self._get(data)
            return value, ([missing] if missing else [])
        if kind == 'flop':
            state, inverted = data
            value = self.variable(state)
            return (value ^ self.mask) if inverted else value, []
        instance, pin, tree = data
        connections = model.netlist.instances[instance][1]
        inputs = {}
        missing = []
        for input_pin in model.cells[model.netlist.instances[instance][0]].inputs:
            input_net = connections.get(input_pin)
            if input_net is None:
                inputs[input_pin] = 0
                continue
            value, miss = self._get(input_net)
            if miss:
                missing.append(miss)
            else:
                inputs[input_pin] = value
        if missing:
            return None, missing
        return evaluate(tree, inputs, self.mask), []

    def endpoint(self, endpoint):
        kind, instance, data = self.model.endpoints[endpoint]
        if kind == 'pin':
            return self.net(data)
        get = lambda pin: self.net(data[pin]) if pin in data else 0
        if kind == 'gate':
            return get('ENA') | get('SE')
        cell = self.model.netlist.instances[instance][0]
        if SCAN_FLOPS.match(cell):
            scan = get('SE')
            return (scan & get('SI')) | ((scan ^ self.mask) & get('D'))
        return get('D')

    def reset(self):
        self.values = {}


# Patch search

def signatures(simulator, nets):
    return {net: simulator.net(net) for nets_ in [nets] for net in nets_}


def fanin_cone(model, nets, stop=lambda net: False):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if stop(net):
            continue
        driver = model.driver.get(net)
        if driver is None or net in model.variables:
            continue
        kind, data = driver
        if kind == 'alias':
            stack.append(data)
        elif kind == 'gate':
            instance = data[0]
            cell_name, connections = model.netlist.instances[instance]
            for pin in model.cells[cell_name].inputs:
                if pin in connections:
                    stack.append(connections[pin])
    return seen


def fanout_cone(model, net):
    """Nets that a net reaches through combinational gates and aliases."""
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, pin in model.loads.get(current, []):
            if instance == 'alias':
                targets = [pin]
            else:
                cell_name, connections = model.netlist.instances[instance]
                cell = model.cells[cell_name]
                if cell.sequential or cell.clock_gate or not cell.functions:
                    continue
                targets = [connections[out] for out in cell.functions if out in connections]
            for target in targets:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
    return seen


def patch_loads(model, net):
    """Loads that a patch may move off a base net: not aliases, and no scan flop's scan pins. The
    patch is searched with the scan enable held low, where a scan flop's SI and SE don't count, so a
    moved SI would pass every check of function and break the scan chain through that flop."""
    return [load for load in model.loads.get(net, []) if load[0] != 'alias' and not scan_pin(model, load)]


def scan_pin(model, load):
    instance, pin = load
    cell_name = model.netlist.instances[instance][0]
    return pin in ('SI', 'SE') and SCAN_FLOPS.match(cell_name) is not None


def load_reach(model, load):
    """Nets that one load pin's cell reaches."""
    instance, pin = load
    cell_name, connections = model.netlist.instances[instance]
    cell = model.cells[cell_name]
    if cell.sequential or cell.clock_gate or not cell.functions:
        return {connections[pin]} | {f'@{instance}'}
    reach = set()
    for out in cell.functions:
        if out in connections:
            reach |= fanout_cone(model, connections[out])
    return reach


def trial(model, simulator, common, failing, new_values, candidate, loads, value):
    """Endpoints still changed when the candidate net's loads (all, or the given ones) see value."""
    mask = simulator.mask
    if loads is None:
        cone = fanout_cone(model, candidate)
        saved = {item: simulator.values.pop(item) for item in cone if item in simulator.values}
        simulator.override = {candidate: value}
        swapped = []
    else:
        swapped = []
        for instance, pin in loads:
            connections = model.netlist.instances[instance][1]
            swapped.append((connections, pin, connections[pin]))
            connections[pin] = '__trial__'
        model.loads['__trial__'] = list(loads)
        cone = fanout_cone(model, '__trial__')
        for instance, pin in loads:
            cell_name, connections = model.netlist.instances[instance]
            if model.cells[cell_name].sequential or model.cells[cell_name].clock_gate:
                cone.add(f'@{instance}')
        saved = {item: simulator.values.pop(item) for item in cone if item in simulator.values}
        simulator.override = {'__trial__': value}
    touched = [name for name in common if any(item in cone for item in model.endpoint_nets(name))
               or f'@{model.endpoints[name][1]}' in cone]
    touched_set = set(touched)
    left = [name for name in failing if name not in touched_set] + \
        [name for name in touched if simulator.endpoint(name) != new_values[name]]
    simulator.override = {}
    for item in cone:
        simulator.values.pop(item, None)
    simulator.values.update(saved)
    for connections, pin, net in swapped:
        connections[pin] = net
    model.loads.pop('__trial__', None)
    return left


class Cnf:
    """Clauses of two netlists' cones over shared cut points, for a solver's counterexample."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.cuts = {}
        self.memo = {}
        self.true = self.fresh()
        self.clauses.append([self.true])

    def fresh(self):
        self.count += 1
        return self.count

    def gate(self, kind, a, b):
        out = self.fresh()
        if kind == 'and':
            self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        elif kind == 'or':
            self.clauses += [[out, -a], [out, -b], [-out, a, b]]
        else:
            self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def tree(self, node, pins):
        kind = node[0]
        if kind == 'pin':
            return pins[node[1]]
        if kind == 'const':
            return self.true if node[1] else -self.true
        if kind == 'not':
            return -self.tree(node[1], pins)
        return self.gate(kind, self.tree(node[1], pins), self.tree(node[2], pins))

    def cut(self, name):
        if name not in self.cuts:
            self.cuts[name] = self.fresh()
        return self.cuts[name]

    def net(self, model, tag, net):
        key = (tag, net)
        if key in self.memo:
            return self.memo[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.memo:
                stack.pop()
                continue
            literal, missing = self._net(model, tag, current)
            if missing:
                stack.extend(missing)
                continue
            self.memo[(tag, current)] = literal
            stack.pop()
        return self.memo[key]

    def _net(self, model, tag, net):
        if net.startswith("1'b"):
            return (self.true if net.endswith('1') else -self.true), None
        if net in model.variables:
            return self.cut(model.variables[net]), None
        driver = model.driver.get(net)
        if driver is None:
            return -self.true, None
        kind, data = driver
        if kind == 'const':
            return (self.true if data else -self.true), None
        if kind == 'alias':
            if (tag, data) in self.memo:
                return self.memo[(tag, data)], None
            return None, [data]
        if kind == 'flop':
            state, inverted = data
            literal = self.cut(state)
            return (-literal if inverted else literal), None
        instance, pin, tree = data
        cell_name, connections = model.netlist.instances[instance]
        pins = {}
        missing = []
        for input_pin in model.cells[cell_name].inputs:
            input_net = connections.get(input_pin)
            if input_net is None:
                pins[input_pin] = -self.true
            elif (tag, input_net) in self.memo:
                pins[input_pin] = self.memo[(tag, input_net)]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        return self.tree(tree, pins), None

    def endpoint(self, model, tag, name):
        kind, instance, data = model.endpoints[name]
        if kind == 'pin':
            return self.net(model, tag, data)
        get = lambda pin: self.net(model, tag, data[pin]) if pin in data else -self.true
        if kind == 'gate':
            return self.gate('or', get('ENA'), get('SE'))
        if SCAN_FLOPS.match(model.netlist.instances[instance][0]):
            scan = get('SE')
            return self.gate('or', self.gate('and', scan, get('SI')), self.gate('and', -scan, get('D')))
        return get('D')


def sat_counterexample(base, new, endpoints, solver, work):
    """A pattern of cut points on which some of the endpoints differ, or None where none can."""
    cnf = Cnf()
    differences = [cnf.gate('xor', cnf.endpoint(base, 'b', name), cnf.endpoint(new, 'n', name))
                   for name in endpoints]
    cnf.clauses.append(differences)
    path = os.path.join(work, 'miter.cnf')
    with open(path, 'w') as handle:
        handle.write(f'p cnf {cnf.count} {len(cnf.clauses)}\n')
        for clause in cnf.clauses:
            handle.write(' '.join(map(str, clause)) + ' 0\n')
    result = subprocess.run(solver.split() + [path, os.path.join(work, 'miter.lrat')],
                            capture_output=True, text=True)
    if result.returncode == 20:
        return None
    if result.returncode != 10:
        raise SystemExit(f'the solver gave no answer (exit {result.returncode})')
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith('v '):
            for literal in map(int, line.split()[1:]):
                if literal:
                    values[abs(literal)] = int(literal > 0)
    return {name: values.get(variable, 0) for name, variable in cnf.cuts.items()}


IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')


def write_netlist(model, path):
    """The model's netlist as flat Verilog, buses as the base declared them."""
    netlist = model.netlist
    declared = netlist.declared

    def bus_of(name):
        match = re.fullmatch(r'(.*)\[(\d+)\]', name)
        if match and declared.get(match.group(1)) is not None:
            return match.group(1), int(match.group(2))
        return None

    def ident(name):
        return name if IDENTIFIER.fullmatch(name) else '\\' + name + ' '

    def ref(name):
        if name.startswith("1'b"):
            return name
        bus = bus_of(name)
        if bus:
            return f'{ident(bus[0])}[{bus[1]}]'
        return ident(name)

    nets = set()
    for cell_name, connections in netlist.instances.values():
        nets.update(connections.values())
    for lhs, rhs in netlist.aliases:
        nets.update((lhs, rhs))
    ports = set(netlist.inputs) | set(netlist.outputs)
    port_names = []
    for name in netlist.inputs + netlist.outputs:
        bus = bus_of(name)
        base_name = bus[0] if bus else name
        if base_name not in port_names:
            port_names.append(base_name)
    lines = [f'module {netlist.module}(' + ', '.join(ident(name) for name in port_names) + ');']
    for direction, names in (('input', netlist.inputs), ('output', netlist.outputs)):
        seen = []
        for name in names:
            bus = bus_of(name)
            base_name = bus[0] if bus else name
            if base_name in seen:
                continue
            seen.append(base_name)
            width = declared.get(base_name)
            lines.append(f'  {direction} ' + (f'[{width[0]}:{width[1]}] ' if width else '') + ident(base_name) + ';')
    wires = {}
    for name in nets:
        if name in ports or name.startswith("1'b"):
            continue
        bus = bus_of(name)
        if bus and bus[0] not in port_names:
            wires[bus[0]] = declared[bus[0]]
        elif not bus:
            wires[name] = None
    for name in sorted(wires):
        width = wires[name]
        lines.append('  wire ' + (f'[{width[0]}:{width[1]}] ' if width else '') + ident(name) + ';')
    for lhs, rhs in netlist.aliases:
        lines.append(f'  assign {ref(lhs)} = {ref(rhs)};')
    for instance, (cell_name, connections) in netlist.instances.items():
        grouped = {}
        for pin, net in connections.items():
            match = re.fullmatch(r'(.*)\[(\d+)\]', pin)
            if match:
                grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                grouped[pin] = net
        pins = []
        for pin, value in grouped.items():
            if isinstance(value, dict):
                bits = [ref(value.get(index, "1'b0")) for index in range(max(value), -1, -1)]
                pins.append(f'.{pin}({{{", ".join(bits)}}})')
            else:
                pins.append(f'.{pin}({ref(value)})')
        lines.append(f'  {cell_name} {ident(instance)} ({", ".join(pins)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def counterexample_patterns(trace, model):
    """Values of the new netlist's cut points in each frame of the checker's waves (its golden side)."""
    names = {}
    scope = None
    frames = []
    current = None
    with open(trace) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('$scope'):
                scope = line.split()[2]
            elif line.startswith('$var') and scope == 'golden':
                parts = line.split()
                names.setdefault(parts[3], parts[4])
            elif line.startswith('#'):
                current = {} if not frames else dict(frames[-1])
                frames.append(current)
            elif current is not None and line and line[0] in '01xz' and line[1:] in names:
                if line[0] in '01':
                    current[names[line[1:]]] = int(line[0])
    patterns = []
    for values in frames:
        pattern = {}
        for net, value in values.items():
            if net in model.variables:
                pattern[model.variables[net]] = value
            driver = model.driver.get(net)
            if driver and driver[0] == 'flop':
                state, inverted = driver[1]
                pattern[state] = value ^ int(inverted)
        if pattern:
            patterns.append(pattern)
    return patterns


def search(args, cells, constants, forced, say):
    """One search for a patch; returns its cells, its replaced nets, what still differs and the patched base."""
    base = Model(read_netlist(args.base, cells), cells, constants)
    new = Model(read_netlist(args.new, cells), cells, constants)
    # Endpoints of both, by name. Spare registers exist only in the base.
    import fnmatch
    common = sorted(name for name in set(base.endpoints) & set(new.endpoints)
                    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore))
    only_new = sorted(set(new.endpoints) - set(base.endpoints))
    only_base = sorted(name for name in set(base.endpoints) - set(new.endpoints)
                       if not name.split(':', 1)[1].startswith(args.spare_prefix))
    if only_new:
        raise SystemExit('endpoints of the new netlist with no base counterpart (new registers need spare '
                         'flip-flops, which this patch does not place): ' + ', '.join(only_new[:10]))
    say(f'endpoints compared: {len(common)}; in the base alone: {len(only_base)}')

    sim_base = Simulator(base, args.patterns, args.seed, forced)
    sim_new = Simulator(new, args.patterns, args.seed, forced)
    new_values = {name: sim_new.endpoint(name) for name in common}

    def failing_endpoints():
        return [name for name in common if sim_base.endpoint(name) != new_values[name]]

    failing = failing_endpoints()
    say(f'endpoints whose function changed: {len(failing)}')
    for name in failing[:40]:
        say(f'  changed {name}')
    if not failing:
        raise SystemExit('the new netlist equals the base on every pattern: nothing to patch')
    if forced:
        say(f'patterns from the equivalence checker: {len(forced)}')

    # Positions of the base's cells, and the free spares by master
    places = {}
    spares = defaultdict(list)
    with open(args.places) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit('unparsed place line: ' + line.strip())
            instance, master, x, y, free = fields
            places[instance] = (float(x), float(y))
            if instance.startswith(args.spare_prefix) and free == '1':
                spares[master].append(instance)

    patch_cells = []      # (spare instance, master, {pin: net}, output pin, output net)
    rewires = []          # (old net, new net, loads)
    used = set()
    new_net_index = [0]
    memo = {}
    excluded = set()

    # Nets of the base by signature, each with its complement
    def base_index():
        index = defaultdict(list)
        for net in list(base.driver) + list(base.variables):
            if net.startswith("1'b"):
                continue
            index[sim_base.net(net)].append(net)
        return index

    def net_place(net):
        driver = base.driver.get(net)
        if driver and driver[0] in ('gate', 'flop'):
            instance = driver[1][0] if driver[0] == 'gate' else driver[1][0][4:]
            if instance in places:
                return places[instance]
        loads = [load[0] for load in base.loads.get(net, []) if load[0] in places]
        return places[loads[0]] if loads else None

    for round_number in range(1, 25):
        if not failing:
            break
        index = base_index()
        mask = sim_base.mask

        def known(value, near=None, exclude=()):
            for key, complemented in ((value, False), (value ^ mask, True)):
                if key in index:
                    nets = [net for net in index[key] if net not in exclude]
                    if not nets:
                        continue
                    if near is not None and len(nets) > 1:
                        placed = [(math.dist(net_place(net), near), net) for net in nets if net_place(net)]
                        if placed:
                            return min(placed)[1], complemented
                    return nets[0], complemented
            if value == 0:
                return "1'b0", False
            if value == mask:
                return "1'b1", False
            return None, False

        # New nets that the base lacks, each with its cone of new gates down to nets that the base
        # has. Those of small cones are the candidate functions.
        cone = fanin_cone(new, [net for name in failing for net in new.endpoint_nets(name)])
        is_new = {}
        for net in cone:
            driver = new.driver.get(net)
            if not driver or net in new.variables:
                continue
            if driver[0] == 'gate':
                is_new[net] = known(sim_new.net(net))[0] is None

        def new_cone(net):
            gates = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if not is_new.get(current):
                    continue
                gates.append(current)
                if len(gates) > args.cone:
                    return None
                instance = new.driver[current][1][0]
                cell_name, connections = new.netlist.instances[instance]
                stack.extend(connections[pin] for pin in cells[cell_name].inputs if pin in connections)
            return gates

        candidates_new = [net for net, flag in is_new.items() if flag and new_cone(net) is not None]
        if not candidates_new:
            say('no changed function small enough to build from base nets; the patch stops here')
            break

        base_cone = [net for net in fanin_cone(base, [net for name in failing for net in base.endpoint_nets(name)])
                     if not net.startswith("1'b") and net not in base.variables]
        base_values = {net: sim_base.net(net) for net in base_cone}
        best = None
        trials = 0
        for net in sorted(candidates_new):
            value = sim_new.net(net)
            ranked = []
            for candidate, candidate_value in base_values.items():
                difference = candidate_value ^ value
                ranked.append(((difference).bit_count(), candidate, False))
                ranked.append(((difference ^ mask).bit_count(), candidate, True))
            ranked.sort()
            for distance, candidate, inverted in ranked[:3]:
                target_value = value ^ (mask if inverted else 0)
                all_loads = patch_loads(base, candidate)
                variants = [None]
                # Only the loads that lead to changed endpoints, where the net also feeds others
                failing_nets = {item for name in failing for item in base.endpoint_nets(name)}
                subset = []
                for load in all_loads:
                    reach = load_reach(base, load)
                    if reach & failing_nets:
                        subset.append(load)
                if subset and len(subset) < len(all_loads):
                    variants.append(subset)
                if (repr(net), candidate) in excluded:
                    continue
                for loads_variant in variants:
                    trials += 1
                    left = trial(base, sim_base, common, failing, new_values, candidate, loads_variant, target_value)
                    score = (len(left) + args.gate_weight * len(new_cone(net)), len(new_cone(net)), distance,
                             0 if loads_variant is None else 1)
                    if best is None or score < best[0]:
                        best = (score, net, candidate, inverted, left, loads_variant)
        # Gated candidates: a base net ANDed or ORed with a small new function, as an enable that
        # the change adds. Screened by the patterns on which the failing endpoints differ.
        differ = 0
        for name in failing:
            differ |= sim_base.endpoint(name) ^ new_values[name]
        small_new = [item for item in candidates_new if len(new_cone(item)) <= 4]
        screened = []
        for gate_input in small_new:
            gate_value = sim_new.net(gate_input)
            for gate_inverted in (False, True):
                term = gate_value ^ (mask if gate_inverted else 0)
                for candidate, candidate_value in base_values.items():
                    for op in ('and', 'or'):
                        replaced = (candidate_value & term) if op == 'and' else (candidate_value | term)
                        changed = candidate_value ^ replaced
                        if not changed:
                            continue
                        gain = (changed & differ).bit_count() - (changed & ~differ & mask).bit_count()
                        if gain > 0:
                            screened.append((gain, candidate, op, gate_input, gate_inverted, replaced))
        screened.sort(key=lambda entry: (-entry[0], entry[1], entry[2], entry[3], entry[4]))
        failing_nets = {item for name in failing for item in base.endpoint_nets(name)}
        for gain, candidate, op, gate_input, gate_inverted, replaced in screened[:40]:
            if (repr(('gate', candidate, op, gate_input, gate_inverted)), candidate) in excluded:
                continue
            all_loads = patch_loads(base, candidate)
            variants = [None]
            subset = [load for load in all_loads if load_reach(base, load) & failing_nets]
            if subset and len(subset) < len(all_loads):
                variants.append(subset)
            for loads_variant in variants:
                trials += 1
                left = trial(base, sim_base, common, failing, new_values, candidate, loads_variant, replaced)
                score = (len(left) + args.gate_weight * (len(new_cone(gate_input)) + 1), len(new_cone(gate_input)) + 1, 0,
                         0 if loads_variant is None else 1)
                if best is None or score < best[0]:
                    best = (score, ('gate', candidate, op, gate_input, gate_inverted), candidate, False, left,
                            loads_variant)

        if best is None:
            say(f'round {round_number}: no candidate left ({trials} trials); the patch stops here')
            break
        (weighted, cone_size, distance, partial), net, candidate, inverted, left, chosen_loads = best
        left_count = len(left)
        if left_count >= len(failing):
            say(f'round {round_number}: no base net whose replacement mends an endpoint '
                f'({trials} trials); the patch stops here')
            break
        shown = net if not isinstance(net, tuple) else \
            f'{net[1]} {net[2].upper()} {"NOT " if net[4] else ""}{net[3]}'
        say(f'round {round_number}: base net {candidate} takes the new function of {shown}'
            f'{" inverted" if inverted else ""}, {cone_size} new gates ({distance} of {args.patterns} '
            f'patterns differ, {trials} trials{", part of its loads" if partial else ""}); '
            f'{len(failing)} changed endpoints before, {left_count} after')

        # Loads of the replaced net, and the patch's place: the middle of those loads
        loads = chosen_loads if chosen_loads is not None else \
            patch_loads(base, candidate)
        points = [places[load[0]] for load in loads if load[0] in places]
        if not points:
            raise SystemExit(f'no placed load on {candidate}')
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        # The new function, from base nets near the patch, as a tree over the new cone's gates
        downstream = fanout_cone(base, candidate)
        staged = []

        def stage_cell(master, inputs, output_pin):
            key = (master, tuple(sorted(inputs.items())), output_pin)
            if key in memo:
                return memo[key]
            NEW_CELL_COUNT[0] += 1
            name = f'eco_patch_cell_{NEW_CELL_COUNT[0]}'
            places[name] = centre
            new_net_index[0] += 1
            output = f'eco_patch_net_{new_net_index[0]}'
            staged.append((name, master, dict(inputs), output_pin, output))
            memo[key] = output
            return output

        def build(current):
            if not is_new.get(current):
                base_net, complemented = known(sim_new.net(current), centre, downstream)
                if base_net is not None:
                    return ('not', ('net', base_net)) if complemented else ('net', base_net)
                # Every base copy lies behind the replaced net: build it too
                driver = new.driver.get(current)
                if not driver or driver[0] != 'gate' or current in new.variables:
                    raise Unbuildable(f'every base net with the function of {current} lies behind {candidate}')
            instance, pin, tree = new.driver[current][1]
            cell_name, connections = new.netlist.instances[instance]
            leaves = {input_pin: build(connections[input_pin])
                      for input_pin in cells[cell_name].inputs if input_pin in connections}
            if NEW_CELLS:
                # A copy of the new netlist's gate, in LVT, fed by base nets or earlier copies
                inputs = {}
                for input_pin, leaf in leaves.items():
                    if leaf[0] == 'not':
                        leaf = ('net', stage_cell(NEW_CELL_MASTERS['INVx1'], {'A': leaf[1][1]}, 'Y'))
                    inputs[input_pin] = leaf[1]
                master = re.sub(r'_R$', '_L', cell_name)
                if master not in cells:
                    master = cell_name
                return ('net', stage_cell(master, inputs, pin))

            def substitute(node):
                if node[0] == 'pin':
                    return leaves[node[1]]
                if node[0] == 'const':
                    return node
                return (node[0],) + tuple(substitute(child) for child in node[1:])
            return substitute(tree)

        try:
            if isinstance(net, tuple):
                _, gated, op, gate_input, gate_inverted = net
                term = build(gate_input)
                function = (op, ('net', gated), ('not', term) if gate_inverted else term)
            else:
                function = build(net)
        except Unbuildable as reason:
            dropped = {item[4] for item in staged}
            for key in [key for key, value in memo.items() if value in dropped]:
                del memo[key]
            say(f'round {round_number}: {reason}; the choice is dropped and the round runs again')
            excluded.add((repr(net), candidate))
            continue
        if inverted:
            function = ('not', function)

        first_cell = len(patch_cells)
        patch_cells.extend(staged)
        if simplify(function)[0] == 'net':
            output_net = simplify(function)[1]
        else:
            output_net = map_function(function, centre, spares, places, used, patch_cells, new_net_index, memo)
        rewires.append((candidate, output_net, loads))

        # The base as patched, for the next round
        apply_to_model(base, cells, patch_cells[first_cell:], rewires[-1])
        sim_base.reset()
        failing = failing_endpoints()

    if failing:
        say(f'FAIL: {len(failing)} endpoints still differ after the patch')
        for name in failing[:20]:
            say(f'  still changed {name}')

    return patch_cells, rewires, failing, base, new, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--base', required=True, help='netlist of the base layout')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--places', required=True, help='instance, master, x, y of every base cell (um)')
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--new-cells', action='store_true',
                        help='build the patch from new cells placed at their loads, not from spares')
    parser.add_argument('--constant', action='append', default=[], help='PORT=0|1 held in both netlists')
    parser.add_argument('--ignore', action='append', default=[], help='endpoint pattern left out (fnmatch)')
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--cone', type=int, default=8, help='most new gates in one patch function')
    parser.add_argument('--gate-weight', type=int, default=0,
                        help='endpoints that one more gate of a patch function must mend to be chosen')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--patch', required=True, help='patch for the layout stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--check', help='command that proves $CANDIDATE against the new netlist: exit 0 equal, '
                        '1 different with waves in $TRACE')
    parser.add_argument('--candidate', help='where the patched netlist goes for the check')
    parser.add_argument('--counterexamples', help='patterns from earlier checks, read and extended (JSON)')
    parser.add_argument('--attempts', type=int, default=6)
    parser.add_argument('--solver', default='', help='SAT solver: CNF file and proof file as arguments, '
                        'exit 10 with v lines or 20')
    args = parser.parse_args()
    global NEW_CELLS
    NEW_CELLS = args.new_cells

    cells = read_liberty(args.liberty)
    constants = {}
    for entry in args.constant:
        name, value = entry.split('=')
        constants[name] = int(value)
    report = []

    def say(line):
        report.append(line)
        print(line)

    forced = []
    if args.counterexamples and os.path.exists(args.counterexamples):
        with open(args.counterexamples) as handle:
            forced = json.load(handle)
    for attempt in range(1, args.attempts + 1):
        NEW_CELL_COUNT[0] = 0
        patch_cells, rewires, failing, base, new, cell_places = search(args, cells, constants, forced, say)
        if failing or not args.check:
            break
        write_netlist(base, args.candidate)
        trace = args.candidate + '.vcd'
        if os.path.exists(trace):
            os.remove(trace)
        status = subprocess.run(args.check, shell=True,
                                env=dict(os.environ, CANDIDATE=os.path.abspath(args.candidate),
                                         TRACE=os.path.abspath(trace))).returncode
        if status == 0:
            say(f'attempt {attempt}: the equivalence checker proves the patched netlist equal to the new one')
            break
        if status != 1:
            raise SystemExit(f'attempt {attempt}: the equivalence check gave no answer (exit {status})')
        points = []
        point_file = args.candidate + '.points'
        if os.path.exists(point_file):
            with open(point_file) as handle:
                points = [line.strip() for line in handle if line.strip()]
        instances = {point.split(':')[0] for point in points}
        endpoints = sorted(name for name in set(base.endpoints) & set(new.endpoints)
                           if base.endpoints[name][1] in instances or name in ('port:' + p for p in points))
        if not endpoints:
            raise SystemExit(f'attempt {attempt}: the checker named no point that this script knows: {points[:5]}')
        work = os.path.dirname(os.path.abspath(args.candidate))
        pattern = sat_counterexample(base, new, endpoints, args.solver, work)
        if pattern is None:
            raise SystemExit(f'attempt {attempt}: the checker found a difference at {points[:3]} that the solver '
                             f'rules out at the registers; it lies beyond this script\'s model')
        say(f'attempt {attempt}: the equivalence checker found a difference at {", ".join(points[:3])}; the solver\'s '
            f'pattern joins the others and the search starts again')
        forced.append(pattern)
        if args.counterexamples:
            with open(args.counterexamples, 'w') as handle:
                json.dump(forced, handle)
    else:
        say(f'FAIL: no proved patch after {args.attempts} attempts')
        failing = failing or ['(unproved)']

    # The patch for the layout stage
    with open(args.patch, 'w') as handle:
        handle.write('# Generated by scripts/eco_patch.py: spare cells to connect and loads to move\n')
        for spare, master, inputs, output_pin, output_net in patch_cells:
            pins = ' '.join(f'{{{pin} {{{net}}}}}' for pin, net in inputs.items())
            if spare.startswith('eco_patch_cell_'):
                x, y = cell_places[spare]
                handle.write(f'new {{{spare}}} {master} {{{pins}}} {output_pin} {{{output_net}}} {x:.3f} {y:.3f}\n')
            else:
                handle.write(f'spare {{{spare}}} {master} {{{pins}}} {output_pin} {{{output_net}}}\n')
        for old_net, new_net, loads in rewires:
            moved_scan = [f'{instance}/{pin}' for instance, pin in loads if scan_pin(base, (instance, pin))]
            if moved_scan:
                raise SystemExit(f'the patch would move scan pins off {old_net}: {" ".join(moved_scan)}')
            pins = ' '.join(f'{{{{{instance}}} {pin}}}' for instance, pin in loads)
            handle.write(f'move {{{old_net}}} {{{new_net}}} {{{pins}}}\n')
    say(f'patch: {len(patch_cells)} spare cells, {len(rewires)} nets replaced, '
        f'{sum(len(item[2]) for item in rewires)} loads moved')
    for spare, master, inputs, output_pin, output_net in patch_cells:
        say(f'  {spare} ({master}) {" ".join(f"{p}={n}" for p, n in inputs.items())} -> {output_net}')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    sys.exit(1 if failing else 0)


# Mapping onto spare types

SPARE_FORMS = [
    # master prefix, pins, tree over the pins
    ('INVx1', ('A',), ('not', ('pin', 'A'))),
    ('NAND2x1', ('A', 'B'), ('not', ('and', ('pin', 'A'), ('pin', 'B')))),
    ('NOR2x1', ('A', 'B'), ('not', ('or', ('pin', 'A'), ('pin', 'B')))),
    ('AND2x2', ('A', 'B'), ('and', ('pin', 'A'), ('pin', 'B'))),
    ('OR2x2', ('A', 'B'), ('or', ('pin', 'A'), ('pin', 'B'))),
    ('XOR2x1', ('A', 'B'), ('xor', ('pin', 'A'), ('pin', 'B'))),
    ('AO21x1', ('A1', 'A2', 'B'), ('or', ('and', ('pin', 'A1'), ('pin', 'A2')), ('pin', 'B'))),
    ('OA21x2', ('A1', 'A2', 'B'), ('and', ('or', ('pin', 'A1'), ('pin', 'A2')), ('pin', 'B'))),
    ('AO22x1', ('A1', 'A2', 'B1', 'B2'),
     ('or', ('and', ('pin', 'A1'), ('pin', 'A2')), ('and', ('pin', 'B1'), ('pin', 'B2')))),
]


def simplify(node):
    """Double inversions out, constants folded."""
    kind = node[0]
    if kind in ('net', 'const'):
        return node
    if kind == 'not':
        child = simplify(node[1])
        if child[0] == 'not':
            return child[1]
        if child[0] == 'const':
            return ('const', 1 - child[1])
        return ('not', child)
    left, right = simplify(node[1]), simplify(node[2])
    if kind == 'and':
        for a, b in ((left, right), (right, left)):
            if a == ('const', 0):
                return a
            if a == ('const', 1):
                return b
    if kind == 'or':
        for a, b in ((left, right), (right, left)):
            if a == ('const', 1):
                return a
            if a == ('const', 0):
                return b
    return (kind, left, right)


def match_form(node, form, bindings):
    if form[0] == 'pin':
        bindings[form[1]] = node
        return True
    if node[0] != form[0]:
        return False
    if form[0] == 'not':
        return match_form(node[1], form[1], bindings)
    trial = dict(bindings)
    if match_form(node[1], form[1], trial) and match_form(node[2], form[2], trial):
        bindings.update(trial)
        return True
    if form[0] in ('and', 'or', 'xor'):
        trial = dict(bindings)
        if match_form(node[1], form[2], trial) and match_form(node[2], form[1], trial):
            bindings.update(trial)
            return True
    return False


class NoSpare(Exception):
    pass


class Unbuildable(Exception):
    pass


# New cells of each spare form, for a patch that may add cells: LVT at twice the spare's drive
NEW_CELLS = False
NEW_CELL_COUNT = [0]
NEW_CELL_MASTERS = {
    'INVx1': 'INVx2_ASAP7_75t_L', 'NAND2x1': 'NAND2x2_ASAP7_75t_L', 'NOR2x1': 'NOR2x2_ASAP7_75t_L',
    'AND2x2': 'AND2x4_ASAP7_75t_L', 'OR2x2': 'OR2x4_ASAP7_75t_L', 'XOR2x1': 'XOR2x2_ASAP7_75t_L',
    'AO21x1': 'AO21x2_ASAP7_75t_L', 'OA21x2': 'OA21x2_ASAP7_75t_L', 'AO22x1': 'AO22x2_ASAP7_75t_L',
}


def map_function(function, centre, spares, places, used, patch_cells, counter, memo):
    """Cover the tree with spare forms, largest first, all from the nearest cluster that holds
    them, or else each from the nearest free spare of its type."""
    function = simplify(function)
    if function[0] == 'net':
        raise SystemExit('the new function is a base net already: ' + function[1])
    if function[0] == 'const':
        raise SystemExit('the new function is a constant; tie cells are not spares')
    if NEW_CELLS:
        return cover_function(function, centre, spares, places, used, patch_cells, counter, memo, None)
    clusters = defaultdict(list)
    for names in spares.values():
        for name in names:
            clusters[name.split('_')[1]].append(name)
    middle = {key: (sum(places[n][0] for n in names) / len(names), sum(places[n][1] for n in names) / len(names))
              for key, names in clusters.items()}
    for key in sorted(clusters, key=lambda key: math.dist(middle[key], centre)):
        trial_used = set(used)
        trial_cells = []
        trial_counter = [counter[0]]
        trial_memo = dict(memo)
        allowed = set(clusters[key])
        try:
            output = cover_function(function, centre, spares, places, trial_used, trial_cells, trial_counter,
                                    trial_memo, allowed)
        except NoSpare:
            continue
        used.clear()
        used.update(trial_used)
        patch_cells.extend(trial_cells)
        counter[0] = trial_counter[0]
        memo.clear()
        memo.update(trial_memo)
        return output
    try:
        return cover_function(function, centre, spares, places, used, patch_cells, counter, memo, None)
    except NoSpare as error:
        raise SystemExit(str(error))


def cover_function(function, centre, spares, places, used, patch_cells, counter, memo, allowed):
    def free(name):
        return name not in used and (allowed is None or name in allowed)

    def take(prefix):
        if NEW_CELLS:
            NEW_CELL_COUNT[0] += 1
            name = f'eco_patch_cell_{NEW_CELL_COUNT[0]}'
            places[name] = centre
            return NEW_CELL_MASTERS[prefix], name
        choices = [(master, name) for master, names in spares.items() if master.startswith(prefix + '_')
                   for name in names if free(name)]
        if not choices:
            raise NoSpare(f'no free spare {prefix} left')
        master, name = min(choices, key=lambda item: math.dist(places[item[1]], centre))
        used.add(name)
        return master, name

    fallback = {}

    def cover(node):
        if node in memo:
            return memo[node]
        output = cover_new(node)
        memo[node] = output
        return output

    def cover_new(node):
        if node[0] == 'net':
            return node[1]
        if node[0] == 'const':
            return "1'b1" if node[1] else "1'b0"
        forms = sorted(SPARE_FORMS, key=lambda form: -len(form[1]))
        for prefix, pins, form in forms:
            bindings = {}
            if not match_form(node, form, bindings):
                continue
            if not NEW_CELLS and not any(free(name) for master, names in spares.items()
                                         if master.startswith(prefix + '_') for name in names):
                continue
            master, name = take(prefix)
            inputs = {pin: cover(bindings[pin]) for pin in pins}
            counter[0] += 1
            output = f'eco_patch_net_{counter[0]}'
            patch_cells.append((name, master, inputs, 'Y', output))
            return output
        # No free spare of a matching form: an AND or OR as the inverse of a NAND or NOR
        if node[0] in ('and', 'or') and not fallback.get(node):
            fallback[node] = True
            return cover(('not', ('not', node)))
        raise NoSpare(f'no free spare covers {node[0]} here')

    return cover(function)


def apply_to_model(model, cells, patch_cells_all, rewire):
    """Add the patch's cells to a model and move the replaced net's loads to the new net."""
    old_net, new_net, loads = rewire
    for spare, master, inputs, output_pin, output_net in patch_cells_all:
        cell_name, connections = model.netlist.instances.get(spare, (master, {}))
        connections = dict(connections)
        for pin, net in inputs.items():
            connections[pin] = net
            model.loads[net].append((spare, pin))
        connections[output_pin] = output_net
        model.netlist.instances[spare] = (master, connections)
        tree = parse_function(cells[master].functions[output_pin])
        model.driver[output_net] = ('gate', (spare, output_pin, tree))
    for instance, pin in loads:
        cell_name, connections = model.netlist.instances[instance]
        connections = dict(connections)
        connections[pin] = new_net
        model.netlist.instances[instance] = (cell_name, connections)
        model.loads[new_net].append((instance, pin))
        # endpoints hold the connection dicts: refresh them
        for name, (kind, inst, data) in list(model.endpoints.items()):
            if inst == instance and kind != 'pin':
                model.endpoints[name] = (kind, inst, connections)
        for name, (kind, inst, data) in list(model.endpoints.items()):
            if kind == 'pin' and inst == instance and name == f'in:{instance}/{pin}':
                model.endpoints[name] = (kind, inst, new_net)
    model.loads[old_net] = [load for load in model.loads[old_net] if load not in loads]


if __name__ == '__main__':
    main()
