#!/usr/bin/env python3
"""Functional ECO plan: the patched synthesis's logic for the sinks that it changes, as edits of
the routed netlist."""

import argparse
import collections
import fnmatch
import json
import math
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
COMPONENT = re.compile(r'^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', re.M)
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK'}
SCAN_PINS = {'SCD', 'SCE'}


def log(text):
    print(f'eco: {text}', flush=True)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


# Liberty: direction and function of each pin, and which cells hold state
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split('pin (')[0].split('timing ()')[0])
            pins[pin.group(1)] = (direction.group(1) if direction else 'input', function.group(1) if function else None)
        state = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body, re.M))
        cells[match.group(1)] = {'pins': pins, 'state': state}
    return cells


def compile_function(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\)\s*\(', ') & (', expression)
    names = sorted(set(re.findall(r'\b[A-Z_][A-Z0-9_]*\b', expression)) - {'MASK'})
    code = compile(f'({expression}) & MASK', function, 'eval')
    return names, code


# Boolean terms of SMT-LIB, built by the same compiled cell functions as the simulation
class Term:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term('true' if value else 'false')

    def __and__(self, other):
        other = Term.of(other)
        if other.text == 'true':
            return self
        return Term(f'(and {self.text} {other.text})')

    def __or__(self, other):
        return Term(f'(or {self.text} {Term.of(other).text})')

    def __xor__(self, other):
        return Term(f'(xor {self.text} {Term.of(other).text})')

    def __invert__(self):
        return Term(f'(not {self.text})')

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def smt_name(prefix, name):
    return '|' + prefix + name.replace('|', '_').replace('\\', '') + '|'


# Proves pairs of nets equal for every value of the registers, macros and inputs that both read
# (one run of the solver for all pairs); a pair that is not proved within the time-out is unequal
def prove_equal(pairs, new, layout, held, path, solver='z3', timeout_ms=5000):
    if not pairs:
        return {}
    lines = ['(set-option :print-success false)', '(set-logic QF_UF)', f'(set-option :timeout {timeout_ms})']
    declared = set()
    defined = {}
    functions = {}

    def source(name):
        symbol = smt_name('s_', name)
        if symbol not in declared:
            declared.add(symbol)
            lines.append(f'(declare-const {symbol} Bool)')
        return Term(symbol)

    def define(netlist, prefix, start):
        stack = [start]
        while stack:
            net = stack[-1]
            key = (prefix, net)
            if key in defined:
                stack.pop()
                continue
            symbol = smt_name(prefix, net)
            if net in held:
                value = Term.of(held[net])
            elif net not in netlist.driver:
                value = source(net) if net in netlist.inputs else Term('false')
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                if netlist.is_tie(name):
                    value = Term.of(master.endswith('tiehi'))
                elif netlist.is_state(name):
                    value = source(f'{name}/{pin}')
                else:
                    if (master, pin) not in functions:
                        functions[(master, pin)] = compile_function(netlist.liberty[master]['pins'][pin][1])
                    names, code = functions[(master, pin)]
                    missing = [pins[p] for p in names if p in pins and (prefix, pins[p]) not in defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    scope = {'MASK': Term('true')}
                    for input_pin in names:
                        scope[input_pin] = Term(defined[(prefix, pins[input_pin])]) if input_pin in pins else Term('false')
                    value = eval(code, scope)
            lines.append(f'(define-fun {symbol} () Bool {value.text})')
            defined[key] = symbol
            stack.pop()
        return defined[(prefix, start)]

    for new_net, layout_net in pairs:
        a = define(new, 'n_', new_net)
        b = define(layout, 'l_', layout_net)
        lines.append(f'(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    result = subprocess.run([solver, '-smt2', path], capture_output=True, text=True)
    os.remove(path)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise SystemExit(f'eco: the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[:400]}')
    return {pair: answer == 'unsat' for pair, answer in zip(pairs, answers)}


# Structural netlist: ports, instances and their connections
class Netlist:
    def __init__(self, path, liberty):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == '' else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[name] = (master, pins)
            view = liberty.get(master)
            for pin, net in pins.items():
                output = view['pins'].get(pin, ('input', None))[0] == 'output' if view else pin.startswith(('Q', 'A_DOUT', 'B_DOUT'))
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.liberty = liberty

    def is_state(self, name):
        master = self.cells[name][0]
        view = self.liberty.get(master)
        return view is None or view['state']

    def is_tie(self, name):
        return self.cells[name][0] in ('sg13g2_tiehi', 'sg13g2_tielo')

    # Random values of every net: sources from a seed of their own name, gates in order
    def simulate(self, held):
        values = {}
        functions = {}
        for net in self.inputs:
            values[net] = held.get(net, source_value(net))
        for net, (name, pin) in self.driver.items():
            if self.is_state(name):
                values[net] = source_value(f'{name}/{pin}')
        stack_nets = list(self.driver)
        for net in stack_nets:
            iterative_value(self, net, values, functions)
        return values

    def sinks(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_state(name) or self.is_tie(name):
                continue
            view = self.liberty.get(master)
            for pin, net in pins.items():
                output = view['pins'].get(pin, ('input', None))[0] == 'output' if view else pin.startswith(('A_DOUT', 'B_DOUT'))
                if output or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                found[(name, pin)] = net
        for port in self.outputs:
            found[('port', port)] = port
        return found

    # Registers, macros and inputs that a net's combinational cone reads, by name, held inputs aside
    def support(self, start, held):
        memo = self.__dict__.setdefault('_support', {})
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in self.driver:
                memo[net] = frozenset() if net in held or net not in self.inputs else frozenset([net])
                stack.pop()
                continue
            name, pin = self.driver[net]
            if self.is_tie(name):
                memo[net] = frozenset()
                stack.pop()
                continue
            if self.is_state(name):
                memo[net] = frozenset([f'{name}/{pin}'])
                stack.pop()
                continue
            inputs = [other for other_pin, other in self.cells[name][1].items() if other != net]
            missing = [other for other in inputs if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[net] = frozenset().union(*(memo[other] for other in inputs))
            stack.pop()
        return memo[start]

    # Nets whose combinational fan-in reaches an output of the named cells
    def reached_from(self, names):
        start = [net for name in names for pin, net in self.cells[name][1].items() if self.driver.get(net) == (name, pin)]
        reached = set(start)
        while start:
            net = start.pop()
            for name, pin in self.loads.get(net, []):
                if self.is_state(name):
                    continue
                for other in self.cells[name][1].values():
                    if self.driver.get(other, (None,))[0] == name and other not in reached:
                        reached.add(other)
                        start.append(other)
        return reached

    def skip_ports(self, patterns):
        self.outputs = [port for port in self.outputs if not any(fnmatch.fnmatch(port, p) for p in patterns.split(','))]


def iterative_value(netlist, start, values, functions):
    stack = [start]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        if net not in netlist.driver:
            values[net] = 0
            stack.pop()
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(netlist.liberty[master]['pins'][pin][1])
        names, code = functions[key]
        missing = [pins[p] for p in names if p in pins and pins[p] not in values]
        if missing:
            stack.extend(missing)
            continue
        scope = {'MASK': MASK}
        for input_pin in names:
            scope[input_pin] = values[pins[input_pin]] if input_pin in pins else 0
        values[net] = eval(code, scope)
        stack.pop()


# Sources take biased random words, so that wide compares also see both values
SOURCE_VALUES = {}


def source_value(name):
    if name in SOURCE_VALUES:
        return SOURCE_VALUES[name]
    generator = random.Random(name)
    word = 0
    chunk_bits = WIDTH // 8
    for chunk, (kind, count) in enumerate([('any', 1), ('any', 1), ('or', 3), ('and', 3), ('or', 5), ('and', 5), ('any', 1), ('any', 1)]):
        part = generator.getrandbits(chunk_bits)
        for _ in range(count - 1):
            other = generator.getrandbits(chunk_bits)
            part = part | other if kind == 'or' else part & other
        word |= part << (chunk * chunk_bits)
    SOURCE_VALUES[name] = word
    return word


def entropy_ok(word):
    ones = bin(word).count('1')
    return 16 <= ones <= WIDTH - 16


def read_places(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    for name, master, x, y in COMPONENT.findall(text):
        places[net_name(name.replace('\\', ''))] = (int(x) / units, int(y) / units)
    return places


# The plan as commands of the layout's ECO stage, names in braces
def write_tcl(path, plan, source):
    with open(path, 'w') as out:
        out.write(f'# ECO edits from {source}, written by flow/eco_cones.py\n')
        nets = sorted({net for cell, pin, net in plan['connections'] + plan['retargets']})
        for net in nets:
            out.write(f'eco_net {{{net}}}\n')
        for clock in plan['clocks']:
            out.write(f'eco_net {{{clock["net"]}}}\n')
        for cell in plan['cells']:
            x, y = cell['place']
            out.write(f'eco_cell {{{cell["name"]}}} {cell["master"]} {x:.3f} {y:.3f}\n')
        for clock in plan['clocks']:
            x, y = clock['place']
            out.write(f'eco_cell {{{clock["buffer"]}}} {clock["master"]} {x:.3f} {y:.3f}\n')
            out.write(f'eco_connect {{{clock["buffer"]}}} A {{{clock["input"]}}}\n')
            out.write(f'eco_connect {{{clock["buffer"]}}} X {{{clock["net"]}}}\n')
            for flop in clock['flops']:
                out.write(f'eco_connect {{{flop}}} CLK {{{clock["net"]}}}\n')
        for cell, pin, net in plan['connections']:
            out.write(f'eco_connect {{{cell}}} {pin} {{{net}}}\n')
        for cell, pin, net in plan['retargets']:
            out.write(f'eco_connect {{{cell}}} {pin} {{{net}}}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--hold', default='scan_en=0,test_mode=0')
    parser.add_argument('--inserted', default='scan_out*', help='outputs that layout added or rewired')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--leaf-fanout', type=int, default=8)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    new = Netlist(args.new, liberty)
    layout = Netlist(args.layout, liberty)
    new.skip_ports(args.inserted)
    layout.skip_ports(args.inserted)
    held = {}
    for item in args.hold.split(','):
        port, value = item.split('=')
        held[port] = MASK if value == '1' else 0
    log(f'patched synthesis {len(new.cells)} cells, routed netlist {len(layout.cells)} cells')

    # Simulate both netlists from the same register, macro and port values
    new_values = new.simulate(held)
    layout_values = layout.simulate(held)
    log('both netlists simulated on %d random vectors' % WIDTH)

    # Registers and macros of each side
    new_state = {name for name in new.cells if new.is_state(name) and not new.is_tie(name)}
    layout_state = {name for name in layout.cells if layout.is_state(name) and not layout.is_tie(name)}
    added_state = sorted(new_state - layout_state)
    removed_state = sorted(name for name in layout_state - new_state
                           if not layout.cells[name][0].endswith(('lgcp_1',)) and 'dllrq' not in layout.cells[name][0])
    log(f'{len(added_state)} registers added, {len(removed_state)} registers of the routed netlist not in the patched one')

    # Sinks whose function differs, or that are new
    changed = []
    uncertain = 0
    by_support = 0
    alike = []
    reads_added = new.reached_from(added_state)
    reads_removed = layout.reached_from(removed_state)
    for (name, pin), net in sorted(new.sinks().items()):
        if name not in layout.cells and name != 'port':
            changed.append((name, pin))
            continue
        if name == 'port':
            other = pin
        else:
            other = layout.cells[name][1].get(pin)
            if other is None:
                changed.append((name, pin))
                continue
        a = new_values.get(net, 0)
        b = layout_values.get(other, 0)
        if a != b:
            changed.append((name, pin))
        elif net in reads_added or other in reads_removed or new.support(net, held) != layout.support(other, held):
            # Random values may not show a rare difference (a carry into the upper bits of a
            # counter): a sink that reads other registers or inputs on the two sides is taken as
            # changed, and the proof of equivalence decides the rest
            changed.append((name, pin))
            by_support += 1
        else:
            if not entropy_ok(a) and new.driver.get(net) and not new.is_tie(new.driver[net][0]) and not new.is_state(new.driver[net][0]):
                uncertain += 1
            # Only the same register output or input on both sides goes unproved: a gate of the same
            # name in both netlists may differ, since synthesis numbers its cells anew
            source = new.driver.get(net)
            same_source = source is not None and source == layout.driver.get(other) and new.is_state(source[0])
            if not (same_source or (net == other and net in new.inputs)):
                alike.append(((net, other), (name, pin)))
    # Sinks of equal values and the same reads: the solver decides, and one that it does not
    # prove equal is taken as changed
    answers = prove_equal(sorted({pair for pair, sink in alike}), new, layout, held, os.path.splitext(args.out)[0] + '.smt2')
    by_solver = 0
    for pair, sink in alike:
        if not answers[pair]:
            changed.append(sink)
            by_solver += 1
    log(f'{len(answers)} sinks of equal random values tried by the solver, {by_solver} not proved equal and taken as changed')
    new_sinks = [sink for sink in changed if sink[0] in added_state]
    modules = collections.Counter(re.sub(r'[.\[$].*', '', name.replace('u_downlink.', 'u_downlink/').replace('u_uplink.', 'u_uplink/')) + '/' + pin
                                  for name, pin in changed if name not in added_state)
    for module, count in sorted(modules.items()):
        log(f'  changed {module}: {count}')
    log(f'{len(changed)} sinks changed, {len(new_sinks)} of them on added registers; {uncertain} unchanged sinks of low-entropy logic')
    log(f'{by_support} sinks changed only by what they read: other registers or inputs on the two sides')

    # Nets of the routed netlist by signature, for reuse
    by_signature = {}
    clock_nets = {net for name, (master, pins) in layout.cells.items() for pin, net in pins.items() if pin in CLOCK_PINS}
    for net, word in layout_values.items():
        if net in clock_nets or not entropy_ok(word) or net not in layout.driver:
            continue
        by_signature.setdefault(word, []).append(net)
    places = read_places(args.def_file)

    def driver_place(net):
        name, pin = layout.driver[net]
        return places.get(name)

    # Copy each changed sink's cone, stopping at nets that the routed netlist already has
    def distance(a, b):
        if a is None or b is None:
            return 1e9
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def added_net(name, pin):
        return args.prefix + 'net_' + re.sub(r'\W', '_', f'{name}_{pin}')

    # Nets of the routed netlist that can stand for a net of the patched synthesis
    # A net of equal random values stands only if it also reads the same registers and inputs:
    # values alone let a counter bit stand for its own next state, whose carry they rarely show
    def standing(net):
        word = new_values.get(net, 0)
        if word in by_signature and entropy_ok(word):
            reads = new.support(net, held)
            same = [other for other in by_signature[word] if layout.support(other, held) == reads][:8]
            # and the solver proves it equal; a pair not yet tried counts as equal for this round
            for other in same:
                if (net, other) not in proven:
                    unknown.add((net, other))
            same = [other for other in same if proven.get((net, other), True)]
            if same:
                return same
            refused.add(net)
        if net in new.driver:
            name, pin = new.driver[net]
            if new.is_state(name) and not new.is_tie(name):
                return [layout.cells[name][1][pin] if name in layout.cells else added_net(name, pin)]
        if net in new.inputs:
            return [net]
        return None

    # Where an added register will go: beside the registers that its input logic reads
    def register_near(name):
        points = []
        frontier = [new.cells[name][1].get('D')]
        for depth in range(4):
            following = []
            for net in frontier:
                if net is None or net not in new.driver:
                    continue
                driver, pin = new.driver[net]
                if driver in layout.cells and driver in places and new.is_state(driver):
                    points.append(places[driver])
                elif not new.is_state(driver):
                    following.extend(new.cells[driver][1][p] for p in new.cells[driver][1] if p != pin)
            frontier = following
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Copy the cones until every net that stands for one of the patched synthesis is proved equal
    proven = {}
    new_sink_nets = new.sinks()
    for round_number in range(1, 21):
        unknown = set()
        refused = set()
        copied = {}
        copied_nets = {}
        tie_nets = {}
        connections = []
        sink_targets = []
        work = []
        for name, pin in changed:
            net = new_sink_nets[(name, pin)]
            near = places.get(name) if name in places else register_near(name)
            work.append((net, near))
            sink_targets.append((name, pin, net))
        index = 0
        while work:
            net, near = work.pop()
            if net in copied_nets or net in tie_nets or standing(net) is not None:
                continue
            if net not in new.driver:
                raise SystemExit(f'eco: net {net} of the patched synthesis has no driver')
            name, pin = new.driver[net]
            if new.is_tie(name):
                tie_nets[net] = name
                continue
            cell = args.prefix + 'c' + re.sub(r'\W', '_', name)
            copied_nets[net] = f'{args.prefix}n{index}'
            index += 1
            master, pins = new.cells[name]
            copied[cell] = (master, near)
            for other_pin, other_net in pins.items():
                connections.append((cell, other_pin, other_net))
                if other_net != net:
                    work.append((other_net, near))
        if not unknown:
            break
        answers = prove_equal(sorted(unknown), new, layout, held, os.path.splitext(args.out)[0] + '.smt2')
        proven.update(answers)
        log(f'round {round_number}: {len(answers)} pairs of nets tried by the solver, {sum(1 for v in answers.values() if not v)} not equal')
    else:
        raise SystemExit('eco: the nets that stand for the patched logic did not settle in 20 rounds')
    unknown = set()

    # Added registers: their cell from synthesis, the clock from a leaf of their own
    added = []
    for name in added_state:
        master, pins = new.cells[name]
        copied[name] = (master, register_near(name))
        for pin, net in pins.items():
            if pin.startswith('Q'):
                connections.append((name, pin, net))
        added.append(name)
    for name, pin, net in sink_targets:
        if name == 'port':
            raise SystemExit(f'eco: output {pin} changes, which this plan does not handle')
        connections.append((name, pin, net))

    # Places of new cells: the mean of what they connect to, a few rounds
    pins_of = collections.defaultdict(list)
    cells_nets = collections.defaultdict(set)
    for cell, pin, net in connections:
        pins_of[net].append(cell)
        cells_nets[cell].add(net)
    for net in list(pins_of):
        if net in copied_nets or net in tie_nets:
            continue
        for other in (standing(net) or [])[:1]:
            if other in layout.driver and driver_place(other):
                pins_of[net].append(('fixed', driver_place(other)))
    centre = (sum(p[0] for p in places.values()) / len(places), sum(p[1] for p in places.values()) / len(places))
    where = {cell: copied[cell][1] or centre for cell in copied}
    # A cell that drives a kept register's pin goes beside that register
    pinned = {}
    for name, pin, net in sink_targets:
        if name in places and net in copied_nets:
            driver = args.prefix + 'c' + re.sub(r'\W', '_', new.driver[net][0])
            if driver in copied:
                pinned[driver] = places[name]
    where.update(pinned)
    for round_index in range(30):
        for cell in copied:
            if cell in pinned:
                continue
            points = []
            for net in cells_nets[cell]:
                for other in pins_of[net]:
                    if isinstance(other, tuple):
                        points.append(other[1])
                    elif other != cell:
                        points.append(where.get(other) or places.get(other) or centre)
            if points:
                where[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Connect each pin: a copied net, a tie cell of its own, or the nearest standing net with room
    extra_loads = collections.Counter()
    resolved = []
    reused = set()
    ties = 0
    for cell, pin, net in connections:
        near = where.get(cell) or places.get(cell)
        if net in copied_nets:
            resolved.append((cell, pin, copied_nets[net]))
        elif net in tie_nets:
            master, pins = new.cells[tie_nets[net]]
            tie = f'{args.prefix}tie_{ties}'
            tie_net = f'{args.prefix}tie_net_{ties}'
            ties += 1
            copied[tie] = (master, near)
            where[tie] = near
            resolved.append((tie, list(pins)[0], tie_net))
            resolved.append((cell, pin, tie_net))
        elif pin.startswith('Q') and cell in added:
            resolved.append((cell, pin, added_net(cell, pin)))
        else:
            candidates = standing(net)
            best = min(candidates, key=lambda other: distance(driver_place(other) if other in layout.driver else None, near)
                       + 25.0 * max(0, len(layout.loads.get(other, [])) + extra_loads[other] - 6))
            extra_loads[best] += 1
            reused.add(best)
            resolved.append((cell, pin, best))
    retargets = [item for item in resolved if item[0] in layout.cells]
    resolved = [item for item in resolved if item[0] not in layout.cells]
    reuse = reused

    # Clock of each added register: a new leaf buffer a group of at most the leaf fanout, fed from
    # the parent of the nearest leaf of the same clock whose parent still has room
    clocks = []
    by_clock = collections.defaultdict(list)
    for name in added:
        clock_net = new.cells[name][1]['CLK']
        by_clock[clock_net].append(name)
    parent_loads = collections.Counter()
    for net, loads in layout.loads.items():
        parent_loads[net] = len(loads)
    leaves = collections.defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if name in layout.cells and 'CLK' in pins and new.is_state(name):
            leaf = layout.cells[name][1].get('CLK')
            if leaf and leaf in layout.driver:
                leaves[pins['CLK']].append(leaf)
    taken = collections.Counter()
    leaf_index = 0
    for clock_net, names in sorted(by_clock.items()):
        pending = sorted(names, key=lambda n: (where[n][1], where[n][0]))
        candidates = sorted(set(leaves[clock_net]))
        if not candidates:
            raise SystemExit(f'eco: no leaf of clock {clock_net} in the routed netlist')
        while pending:
            seed = pending.pop(0)
            group = [seed] + sorted(pending, key=lambda n: distance(where[n], where[seed]))[:args.leaf_fanout - 1]
            pending = [n for n in pending if n not in group]
            spot = (sum(where[n][0] for n in group) / len(group), sum(where[n][1] for n in group) / len(group))
            best = None
            for leaf in candidates:
                buffer_name, buffer_pin = layout.driver[leaf]
                parent = layout.cells[buffer_name][1].get('A')
                if parent is None or parent_loads[parent] + taken[parent] >= args.leaf_fanout:
                    continue
                cost = distance(places.get(buffer_name), spot)
                if best is None or cost < best[0]:
                    best = (cost, buffer_name, parent)
            if best is None:
                raise SystemExit(f'eco: no leaf parent of clock {clock_net} has room for another buffer')
            cost, buffer_name, parent = best
            taken[parent] += 1
            buffer = f'{args.prefix}clkbuf_{leaf_index}'
            net = f'{args.prefix}clknet_{leaf_index}'
            leaf_index += 1
            clocks.append({'buffer': buffer, 'master': layout.cells[buffer_name][0], 'input': parent, 'net': net,
                           'beside': buffer_name, 'place': spot, 'flops': group})
            where[buffer] = spot

    plan = {
        'cells': [{'name': cell, 'master': copied[cell][0], 'place': where[cell]} for cell in sorted(copied)],
        'connections': [list(item) for item in resolved],
        'retargets': [list(item) for item in retargets],
        'clocks': clocks,
        'added_registers': added,
        'removed_registers': removed_state,
        'reused_nets': len(reuse),
    }
    json.dump(plan, open(args.out, 'w'), indent=1)
    write_tcl(args.tcl, plan, args.new)
    log(f'{len(refused)} nets of equal random values not reused, since they read other registers or inputs')
    log(f'{len(copied) - len(added)} logic cells copied, {len(reuse)} nets reused, {len(added)} registers added, '
        f'{len(clocks)} leaf buffers, {len(retargets)} sinks moved to new logic')
    log(f'wrote {args.out}')


if __name__ == '__main__':
    main()
