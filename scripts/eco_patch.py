#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Metal-only patch of a routed netlist from spare cells
# ============================================================================

import argparse
import gzip
import json
import math
import random
import re
import sys

# ============================================================================
# Netlists
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[\[\]().,{};:=]|\S")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    toks = TOKEN.findall(text)
    count = len(toks)
    ports, cells = {}, {}

    def name_at(j):
        tok = toks[j]
        if tok.startswith('\\'):
            return tok[1:], j + 1
        if j + 3 < count and toks[j + 1] == '[' and toks[j + 3] == ']':
            return f'{tok}[{toks[j + 2]}]', j + 4
        return tok, j + 1

    i = toks.index(';') + 1
    while i < count:
        tok = toks[i]
        if tok == 'endmodule':
            break
        if tok in ('input', 'output', 'inout', 'wire'):
            j = i + 1
            bounds = None
            if toks[j] == '[':
                bounds = (int(toks[j + 1]), int(toks[j + 3]))
                j += 5
            while toks[j] != ';':
                if toks[j] == ',':
                    j += 1
                    continue
                name, j = name_at(j)
                if tok == 'wire':
                    continue
                if bounds:
                    for bit in range(min(bounds), max(bounds) + 1):
                        ports[f'{name}[{bit}]'] = tok
                else:
                    ports[name] = tok
            i = j + 1
            continue
        if tok == 'assign':
            left, j = name_at(i + 1)
            if toks[j] != '=':
                raise SystemExit(f'{path}: assign to {left} not read')
            right, j = name_at(j + 1)
            cells['assign ' + left] = ('ASSIGN', {'A': right, 'Y': left})
            i = j + 1
            continue
        master = tok
        inst, j = name_at(i + 1)
        if toks[j] != '(':
            raise SystemExit(f'{path}: instance {inst} not read')
        j += 1
        pins = {}
        while toks[j] != ')':
            if toks[j] == ',':
                j += 1
                continue
            pin = toks[j + 1]
            j += 3
            if toks[j] == ')':
                pins[pin] = None
            elif toks[j] == '{':
                j += 1
                bits = []
                while toks[j] != '}':
                    if toks[j] == ',':
                        j += 1
                    elif "'" in toks[j]:
                        bits.append(toks[j])
                        j += 1
                    else:
                        name, j = name_at(j)
                        bits.append(name)
                j += 1
                for index, name in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = name
            elif "'" in toks[j]:
                pins[pin] = toks[j]
                j += 1
            else:
                pins[pin], j = name_at(j)
            if toks[j] != ')':
                raise SystemExit(f'{path}: pin {pin} of {inst} not read')
            j += 1
        cells[inst] = (master, pins)
        i = j + 2
    return ports, cells


# ============================================================================
# Libraries
# ============================================================================
def read_liberty(paths):
    functions, inputs, sequential = {}, {}, set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        for line in opener(path, 'rt'):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                cell, pin = match.group(1), None
                functions.setdefault(cell, {})
                inputs.setdefault(cell, set())
                continue
            if cell is None:
                continue
            if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                sequential.add(cell)
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'direction\s*:\s*(\w+)', text)
            if match and pin:
                if match.group(1) == 'input':
                    inputs[cell].add(pin)
                elif match.group(1) == 'output':
                    functions[cell].setdefault(pin, None)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin:
                functions[cell][pin] = match.group(1)
    return functions, inputs, sequential


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                outputs[macro].add(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


# Liberty function to Python: ! highest, then ^, then *, then +
def compile_function(text):
    toks = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]', text)
    position = [0]

    def peek():
        return toks[position[0]] if position[0] < len(toks) else None

    def take():
        position[0] += 1
        return toks[position[0] - 1]

    def factor():
        tok = take()
        if tok == '!':
            return f'(M^{factor()})'
        if tok == '(':
            inner = expression()
            take()
            return f'({inner})'
        if tok == '1':
            return 'M'
        if tok == '0':
            return '0'
        return f'v["{tok}"]'

    def xor():
        left = factor()
        while peek() == '^':
            take()
            left = f'({left}^{factor()})'
        return left

    def product():
        left = xor()
        while peek() not in (None, '+', ')'):
            if peek() == '*':
                take()
            left = f'({left}&{xor()})'
        return left

    def expression():
        left = product()
        while peek() == '+':
            take()
            left = f'({left}|{product()})'
        return left

    return eval(f'lambda v, M: {expression()}')


# ============================================================================
# Random simulation
# ============================================================================
class Design:
    def __init__(self, name, ports, cells, library, constants, width, seed):
        self.name = name
        self.ports = ports
        self.cells = cells
        self.library = library
        self.constants = constants
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        for inst, (master, pins) in cells.items():
            outputs = library.outputs(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.values = {}

    def leaf(self, key):
        return random.Random(f'{self.seed}:{key}').getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            result, pending = self.evaluate(top)
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net.startswith("1'b"):
            return (self.mask if net.endswith('1') else 0), None
        if net not in self.driver:
            if net in self.constants:
                return (self.mask if self.constants[net] else 0), None
            if self.ports.get(net) == 'input':
                return self.leaf('port:' + net), None
            return self.leaf('float:' + self.name + ':' + net), None
        inst, pin = self.driver[net]
        master, pins = self.cells[inst]
        if master == 'ASSIGN':
            source = pins['A']
            if source in self.values:
                return self.values[source], None
            return None, [source]
        if self.library.is_leaf(master):
            return self.leaf(f'{inst}/{pin}'), None
        function = self.library.function(master, pin)
        needed = [n for p, n in pins.items() if p in self.library.inputs(master) and n is not None]
        pending = [n for n in needed if n not in self.values]
        if pending:
            return None, pending
        inputs = {p: self.values[n] for p, n in pins.items() if n is not None and n in self.values}
        for p in self.library.inputs(master):
            if pins.get(p) is None:
                inputs[p] = 0
        return function(inputs, self.mask) & self.mask, None


class Library:
    def __init__(self, liberty, lefs):
        self.functions, self.input_pins, self.sequential = read_liberty(liberty)
        self.lef_outputs = read_lef_outputs(lefs)
        self.compiled = {}

    def outputs(self, master):
        if master == 'ASSIGN':
            return {'Y'}
        if master in self.functions:
            return set(self.functions[master])
        return self.lef_outputs.get(master, set())

    def inputs(self, master):
        return self.input_pins.get(master, set())

    def is_leaf(self, master):
        return master in self.sequential or master not in self.functions

    def is_flop(self, master):
        return master in self.sequential and not master.startswith('ICG')

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master].get(pin)
            if text is None:
                raise SystemExit(f'no function for {master} pin {pin}')
            self.compiled[key] = compile_function(text)
        return self.compiled[key]


# Cell family without drive strength and threshold
FAMILY = re.compile(r'^(.*?)(x\d+(p\d+)?(f|DC)?|xp\d+)_ASAP7_75t_(L|SL|R)$')


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


# ============================================================================
# Layout places
# ============================================================================
def read_def_places(path):
    places, units = {}, 1000
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# ============================================================================
# Patch
# ============================================================================
def clock_root(design, library, net):
    seen = 0
    while net in design.driver and seen < 64:
        inst, _ = design.driver[net]
        master, pins = design.cells[inst]
        if master == 'ASSIGN' or family(master) in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4'):
            net = pins['A']
        elif master.startswith('ICG'):
            return 'gated:' + inst
        else:
            return 'cell:' + inst
        seen += 1
    return net


def verilog_name(name):
    if re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', name):
        return name
    return '\\' + name + ' '


def verilog_function(text, pins):
    def name(match):
        return verilog_name(pins[match.group(0)])
    text = re.sub(r'[A-Za-z_][A-Za-z0-9_]*', name, text)
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


def load_designs(arguments):
    library = Library(arguments.liberty, arguments.lef)
    constants = {}
    for item in arguments.constant:
        port, value = item.split('=')
        constants[port] = int(value)
    new = Design('new', *read_netlist(arguments.new), library, constants, arguments.width, arguments.seed)
    layout = Design('layout', *read_netlist(arguments.layout), library, constants, arguments.width,
                    arguments.seed)
    return library, new, layout


# ============================================================================
# Cone: what the change needs beyond the layout's nets
# ============================================================================
def find_cone(arguments, library, new, layout):
    spare_pattern = re.compile('^' + re.escape(arguments.spares).replace('\\*', '.*') + '$')

    # Data pins of registers, clock gates and macros, and output ports
    def endpoints(design):
        found = {}
        for inst, (master, pins) in design.cells.items():
            if not library.is_leaf(master) or spare_pattern.match(inst):
                continue
            for pin, net in pins.items():
                if pin in library.outputs(master) or net is None:
                    continue
                if pin.lower() in ('clk', 'ck') or (pin in ('SI', 'SE') and not master.startswith('ICG')):
                    continue
                found[(inst, pin)] = net
        for port, direction in design.ports.items():
            if direction == 'output':
                found[('port', port)] = port
        return found

    new_endpoints = endpoints(new)
    layout_endpoints = endpoints(layout)
    changed = []
    new_registers = {}
    for key, net in sorted(new_endpoints.items()):
        inst = key[0]
        if key not in layout_endpoints:
            if inst != 'port' and inst in layout.cells:
                raise SystemExit(f'pin {inst}/{key[1]} of the changed netlist is missing in the layout')
            changed.append(key)
            if inst != 'port':
                new_registers[inst] = new.cells[inst][0]
        elif new.value(net) != layout.value(layout_endpoints[key]):
            changed.append(key)
    removed = sorted({key[0] for key in layout_endpoints if key[0] != 'port' and key[0] not in new.cells})
    if removed:
        raise SystemExit(f'the change removes registers, which a metal-only patch cannot: {removed[:5]}')
    if not changed:
        raise SystemExit('the changed netlist equals the layout at every endpoint; nothing to patch')
    if any(key[0] == 'port' for key in changed):
        raise SystemExit('an output port changes; a port net is not rewired by this script')
    for inst, master in new_registers.items():
        if not library.is_flop(master):
            raise SystemExit(f'the change adds {master} {inst}, which is no flip-flop')

    # Layout nets by value, for reuse. Spares, ties and clock gates are left out.
    by_value = {}
    for net, (inst, _) in layout.driver.items():
        master = layout.cells[inst][0]
        if spare_pattern.match(inst) or master.startswith(('ICG', 'TIE')):
            continue
        by_value.setdefault(layout.value(net), []).append(net)
    for port, direction in layout.ports.items():
        if direction == 'input' and port not in layout.constants:
            by_value.setdefault(layout.value(port), []).append(port)

    # Walk back from each changed pin to nets that the layout has
    inputs = {}
    gates = {}
    order = []

    def resolve(net):
        if net in inputs or net in gates:
            return
        value = new.value(net)
        if value == 0 or value == new.mask:
            inputs[net] = {'kind': 'constant', 'value': 1 if value else 0}
            return
        if value in by_value:
            inputs[net] = {'kind': 'net', 'nets': sorted(by_value[value])}
            return
        if net not in new.driver:
            raise SystemExit(f'net {net} of the changed netlist has no driver and no match in the layout')
        inst, pin = new.driver[net]
        master, pins = new.cells[inst]
        if inst in new_registers:
            inputs[net] = {'kind': 'register', 'register': inst, 'pin': pin}
            return
        if library.is_leaf(master):
            raise SystemExit(f'net {net} comes from {master} {inst}, which the layout lacks')
        used = {p: n for p, n in pins.items() if p in library.inputs(master) and n is not None}
        gates[net] = {'inst': inst, 'master': master, 'pin': pin, 'inputs': used}
        for in_net in used.values():
            resolve(in_net)
        order.append(net)

    for key in changed:
        resolve(new_endpoints[key])

    return {
        'changed': [{'inst': inst, 'pin': pin, 'net': new_endpoints[(inst, pin)],
                     'new_register': inst in new_registers} for inst, pin in changed],
        'registers': {inst: {'master': master, 'pins': new.cells[inst][1],
                             'clock': clock_root(new, library, new.cells[inst][1].get('CLK'))}
                      for inst, master in sorted(new_registers.items())},
        'inputs': inputs,
        'gates': {net: gates[net] for net in order},
    }


def write_cone(cone, library, path):
    names = {}
    ports = []
    for index, net in enumerate(sorted(cone['inputs'])):
        names[net] = f'in_{index}'
        ports.append(('input', names[net]))
    outputs = sorted({item['net'] for item in cone['changed']}
                     | {n for r in cone['registers'].values() for p, n in r['pins'].items()
                        if p == 'D'})
    for index, net in enumerate(outputs):
        ports.append(('output', f'out_{index}'))
    for index, net in enumerate(cone['gates']):
        names[net] = f'w_{index}'
    lines = ['module eco_cone (']
    lines.append(',\n'.join(f'  {direction} {name}' for direction, name in ports))
    lines.append(');')
    for net in cone['gates']:
        lines.append(f'  wire {names[net]};')
    for net, gate in cone['gates'].items():
        text = library.functions[gate['master']][gate['pin']]
        pins = {p: names[n] if n in names else n for p, n in gate['inputs'].items()}
        expression = verilog_function(text, pins)
        lines.append(f'  assign {names[net]} = {expression};')
    for index, net in enumerate(outputs):
        source = names.get(net)
        if source is None:
            raise SystemExit(f'output net {net} has no source in the cone')
        lines.append(f'  assign out_{index} = {source};')
    lines.append('endmodule')
    for net, info in cone['inputs'].items():
        if info['kind'] == 'constant':
            lines = [line.replace(f' {names[net]};', f" 1'b{info['value']};") for line in lines]
    open(path, 'w').write('\n'.join(lines) + '\n')
    cone['names'] = names
    cone['outputs'] = {f'out_{index}': net for index, net in enumerate(outputs)}


def command_cone(arguments):
    library, new, layout = load_designs(arguments)
    cone = find_cone(arguments, library, new, layout)
    write_cone(cone, library, arguments.verilog)
    allowed = set(arguments.allow)
    with open(arguments.barred, 'w') as stream:
        for master in sorted(library.functions):
            if master not in allowed:
                stream.write(f'{master}\n')
    json.dump(cone, open(arguments.state, 'w'), indent=1)
    print(f'eco_patch: {len(cone["changed"])} changed pins, {len(cone["gates"])} gates of the changed '
          f'netlist and {len(cone["registers"])} new registers beyond the layout')
    for item in cone['changed']:
        print(f'  pin {item["inst"]}/{item["pin"]}' + ('  (new register)' if item['new_register'] else ''))
    for inst, register in cone['registers'].items():
        print(f'  register {inst} on {register["clock"]}')
    return 0


# ============================================================================
# Patch: the mapped cone onto spare cells
# ============================================================================
def command_patch(arguments):
    library, new, layout = load_designs(arguments)
    cone = json.load(open(arguments.state))
    ports, mapped = read_netlist(arguments.mapped)
    places = read_def_places(arguments.def_file)
    spare_pattern = re.compile('^' + re.escape(arguments.spares).replace('\\*', '.*') + '$')
    names = {name: net for net, name in cone['names'].items()}

    spares = {}
    for inst, (master, pins) in layout.cells.items():
        if spare_pattern.match(inst):
            if not any(net is not None for pin, net in pins.items() if pin in library.outputs(master)):
                spares[inst] = master
    fabric = {family(master) for master in spares.values()}

    # Mapped cells in order from the inputs
    cells = {}
    driver = {}
    for inst, (master, pins) in mapped.items():
        if master == 'ASSIGN':
            continue
        if family(master) not in fabric:
            raise SystemExit(f'the mapped cone uses {master}, which the fabric lacks')
        cells[inst] = (master, pins)
        for pin, net in pins.items():
            if pin in library.outputs(master):
                driver[net] = inst
    aliases = {pins['Y']: pins['A'] for master, pins in mapped.values() if master == 'ASSIGN'}

    def source(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    taken = set()
    chosen = {}
    point_of = {}

    def layout_points(layout_nets):
        points = []
        for name in layout_nets:
            if name in layout.driver and layout.driver[name][0] in places:
                points.append(places[layout.driver[name][0]])
        return points

    def input_info(net):
        net = source(net)
        if net in names and names[net] in cone['inputs']:
            return cone['inputs'][names[net]]
        return None

    def nearest_spare(kind, point, clock=None):
        best, best_distance = None, math.inf
        for inst, master in sorted(spares.items()):
            if inst in taken or family(master) != kind:
                continue
            if clock is not None and clock_root(layout, library, layout.cells[inst][1].get('CLK')) != clock:
                continue
            x, y = places.get(inst, (0.0, 0.0))
            distance = abs(x - point[0]) + abs(y - point[1]) if point else 0.0
            if distance < best_distance:
                best, best_distance = inst, distance
        if best is None:
            raise SystemExit(f'no free spare {kind}' + (f' on {clock}' if clock else ''))
        taken.add(best)
        return best

    def centre(points):
        points = [p for p in points if p]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Where each output goes
    output_pins = {}
    for item in cone['changed']:
        if not item['new_register']:
            output_pins.setdefault(item['net'], []).append((item['inst'], item['pin']))
    register_inputs = {}
    for inst, register in cone['registers'].items():
        for pin, net in register['pins'].items():
            if pin not in library.outputs(register['master']) and pin.lower() not in ('clk', 'ck'):
                register_inputs.setdefault(net, []).append((inst, pin))

    # Registers first, near the pins that their cone feeds
    registers = {}
    for inst, register in cone['registers'].items():
        clock = register['clock']
        if not clock or clock.startswith(('gated:', 'cell:')):
            raise SystemExit(f'new register {inst} is clocked from {clock}; only a clock port is served')
        points = [places[p[0]] for net, pins in output_pins.items() for p in pins if p[0] in places]
        spare = nearest_spare(family(register['master']), centre(points), clock)
        registers[inst] = spare
        point_of[inst] = places.get(spare)

    # Gates, each near what it connects. An input that many nets of the
    # layout carry (a buffered reset, say) does not place the gate, which
    # then takes the copy nearest to it.
    home = centre([places[p[0]] for pins in output_pins.values() for p in pins if p[0] in places])
    pending = list(cells)
    for _ in range(len(pending) + 1):
        if not pending:
            break
        later = []
        for inst in pending:
            master, pins = cells[inst]
            points = []
            for pin, net in pins.items():
                if net is None:
                    continue
                info = input_info(net)
                if info and info['kind'] == 'net' and len(info['nets']) == 1:
                    points += layout_points(info['nets'])
                elif info and info['kind'] == 'register':
                    points.append(point_of.get(info['register']))
                elif source(net) in driver and driver[source(net)] in chosen:
                    points.append(places.get(chosen[driver[source(net)]]))
            out = [n for p, n in pins.items() if p in library.outputs(master)][0]
            for port, cone_net in cone['outputs'].items():
                if source(port) == out:
                    points += [places[p[0]] for p in output_pins.get(cone_net, []) if p[0] in places]
                    points += [point_of.get(p[0]) for p in register_inputs.get(cone_net, [])]
            if not any(points) and len(later) < len(pending) - 1:
                later.append(inst)
                continue
            chosen[inst] = nearest_spare(family(master), centre(points) or home)
        pending = later

    # ========================================================================
    # Edits, as an odb script
    # ========================================================================
    touched = set()
    created = []
    lines = [
        'proc eco_net {name} {',
        '  set net [[ord::get_db_block] findNet $name]',
        '  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }',
        '  return $net',
        '}',
        'proc eco_connect {inst_name pin_name net_name} {',
        '  set inst [[ord::get_db_block] findInst $inst_name]',
        '  if {$inst eq "NULL"} { utl::error FLW 937 "ECO: no instance $inst_name" }',
        '  set iterm [$inst findITerm $pin_name]',
        '  if {$iterm eq "NULL"} { utl::error FLW 938 "ECO: no pin $pin_name on $inst_name" }',
        '  set net [eco_net $net_name]',
        '  set old [$iterm getNet]',
        '  set held {}',
        '  foreach object [list $inst $net $old] {',
        '    if {$object ne "NULL" && [$object isDoNotTouch]} {',
        '      lappend held $object',
        '      $object setDoNotTouch 0',
        '    }',
        '  }',
        '  $iterm disconnect',
        '  $iterm connect $net',
        '  foreach object $held { $object setDoNotTouch 1 }',
        '}',
    ]

    def connect(inst, pin, net):
        old = layout.cells[inst][1].get(pin)
        if old is not None:
            touched.add(old)
        touched.add(net)
        lines.append(f'eco_connect {{{inst}}} {pin} {{{net}}}')

    def tie_of(spare):
        master, pins = layout.cells[spare]
        for pin, net in pins.items():
            if pin in library.inputs(master) and net is not None and pin.lower() != 'clk':
                return net
        raise SystemExit(f'spare {spare} has no tie net')

    def register_net(inst):
        return 'eco_q_' + re.sub(r'[^A-Za-z0-9_]', '_', inst)

    def gate_net(inst):
        return 'eco_' + re.sub(r'[^A-Za-z0-9_]', '_', inst)

    def layout_net(net, point, spare):
        net = source(net)
        info = input_info(net)
        if info is None:
            if net in driver:
                return gate_net(chosen[driver[net]])
            raise SystemExit(f'mapped net {net} has no source')
        if info['kind'] == 'constant':
            if info['value'] == 0:
                return tie_of(spare)
            raise SystemExit('a constant 1 needs a tie-high cell, which the fabric lacks')
        if info['kind'] == 'register':
            return register_net(info['register'])
        candidates = info['nets']
        if point is None:
            return candidates[0]
        def distance(name):
            found = layout_points([name])
            return min((abs(p[0] - point[0]) + abs(p[1] - point[1]) for p in found), default=math.inf)
        return min(candidates, key=distance)

    for inst, (master, pins) in cells.items():
        spare = chosen[inst]
        spare_master = layout.cells[spare][0]
        for pin, net in sorted(pins.items()):
            if pin in library.outputs(master):
                connect(spare, pin, gate_net(spare))
                created.append(gate_net(spare))
            elif net is not None:
                connect(spare, pin, layout_net(net, places.get(spare), spare))

    for inst, register in cone['registers'].items():
        spare = registers[inst]
        for pin, net in register['pins'].items():
            if pin.lower() in ('clk', 'ck'):
                continue
            if pin in library.outputs(register['master']):
                connect(spare, pin, register_net(inst))
                created.append(register_net(inst))
            else:
                port = [p for p, n in cone['outputs'].items() if n == net][0]
                connect(spare, pin, layout_net(port, places.get(spare), spare))

    edits = []
    for item in cone['changed']:
        if item['new_register']:
            continue
        port = [p for p, n in cone['outputs'].items() if n == item['net']][0]
        net = layout_net(port, places.get(item['inst']), None)
        connect(item['inst'], item['pin'], net)
        edits.append(f'{item["inst"]}/{item["pin"]} -> {net}')

    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')
    used = [{'spare': chosen[inst], 'cell': cells[inst][0], 'for': inst} for inst in cells]
    used += [{'spare': registers[inst], 'cell': cone['registers'][inst]['master'], 'for': inst}
             for inst in registers]
    report = {
        'changed_pins': [f'{item["inst"]}/{item["pin"]}' for item in cone['changed']],
        'spares_used': used,
        'spares_free_before': len(spares),
        'pin_edits': edits,
        'nets_touched': sorted(touched),
        'nets_created': created,
    }
    json.dump(report, open(arguments.report, 'w'), indent=2)
    if arguments.used:
        with open(arguments.used, 'w') as stream:
            for item in used:
                stream.write(item['spare'] + '\n')
    print(f'eco_patch: {len(cells)} gates and {len(registers)} registers taken from {len(spares)} free '
          f'spares, {len(edits)} pins moved, {len(touched)} nets touched')
    for item in used:
        x, y = places.get(item['spare'], (0, 0))
        print(f'  {item["spare"]:28s} {item["cell"]:24s} at ({x:7.2f}, {y:7.2f}) for {item["for"]}')
    for edit in edits:
        print(f'  {edit}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Metal-only patch of a routed netlist from spare cells.')
    parser.add_argument('command', choices=['cone', 'patch'])
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed layout before the change')
    parser.add_argument('--def', dest='def_file', help='routed DEF before the change')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--constant', action='append', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--spares', default='spare_*', help='instance name pattern of spare cells')
    parser.add_argument('--allow', action='append', default=[], help='cell that the cone may be mapped to')
    parser.add_argument('--width', type=int, default=2048)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--state', required=True, help='JSON file that passes the cone between the steps')
    parser.add_argument('--verilog', help='cone: the logic to map, as Verilog')
    parser.add_argument('--barred', help='cone: list of cells barred from the mapping')
    parser.add_argument('--mapped', help='patch: the mapped cone')
    parser.add_argument('--tcl', help='patch: odb script of the edits')
    parser.add_argument('--report', help='patch: JSON summary')
    parser.add_argument('--used', help='patch: list of the spares taken, one a line')
    arguments = parser.parse_args()
    if arguments.command == 'cone':
        return command_cone(arguments)
    return command_patch(arguments)


if __name__ == '__main__':
    sys.exit(main())
