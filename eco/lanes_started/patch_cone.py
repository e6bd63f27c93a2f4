#!/usr/bin/env python3
"""Maps release 3.2's register change onto release 3.1's spare cells."""

import argparse
import glob
import math
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'loop_range'))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'scripts'))
import patch_cone as loop  # noqa: E402
from net_diff import read_nets  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
TOP = 'register_cone'

RDATA = 'u_control_registers.creg_rdata\\[%d\\]$_DFF_P_'
EVENTS6 = 'u_control_registers.events\\[6\\]$_DFF_P_'
PREVIOUS = 'u_control_registers.lanes_running_q$_DFF_P_'
ADDRESS = 'u_register_port.creg_addr\\[%d\\]$_DFF_P_'
VALID = 'u_register_port.creg_valid$_DFF_P_'
WRITE = 'u_register_port.creg_write$_DFF_P_'
WDATA6 = 'u_register_port.creg_wdata\\[6\\]$_DFF_P_'
READY = ('u_lane_fifo_i.ready$_DFF_P_', 'u_lane_fifo_q.ready$_DFF_P_')
RESET = 'u_control_registers.rst_q$_SDFF_PP1_'

# Spare kinds: masters' stems, input pins and output pin
KINDS = {
    'inv': ('INVx2', ['A'], 'Y'),
    'buf': ('BUFx4f', ['A'], 'Y'),
    'nand': ('NAND2x1', ['A', 'B'], 'Y'),
    'nor': ('NOR2x1', ['A', 'B'], 'Y'),
    'aoi': ('AOI22x1', ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'oai': ('OAI22x1', ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'xnor': ('XNOR2x1', ['A', 'B'], 'Y'),
    'dff': ('SDFHx1', ['CLK', 'D', 'SE', 'SI'], 'QN'),
}
TOP_LAYER = 4


def fail(message):
    print('FAIL patch_cone: %s' % message)
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


# Cone files, with places from a database

class Cone(loop.Cone):
    def __init__(self, path):
        self.roots, self.cells, self.pins, self.leaves, self.driver, self.place = {}, {}, {}, {}, {}, {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'root':
                    self.roots[words[1]] = words[2]
                elif words[0] == 'cell':
                    self.cells[words[1]] = words[2]
                    self.pins[words[1]] = []
                elif words[0] == 'pin':
                    instance, pin, direction, net = words[1:5]
                    self.pins[instance].append((pin, direction, net))
                    if direction == 'out':
                        self.driver[net] = (instance, pin)
                elif words[0] == 'leaf':
                    self.leaves[words[1]] = (words[2], words[3])
                elif words[0] == 'place':
                    self.place[words[1]] = (float(words[2]), float(words[3]))
                else:
                    fail('%s: unread line %r' % (path, line.strip()))
        if not self.roots:
            fail('%s: no roots' % path)

    def driver_place(self, net):
        instance = self.driver[net][0] if net in self.driver else self.leaves.get(net, (None,))[0]
        return self.place.get(instance)


def state_keys(cones):
    keys = set()
    for cone in cones:
        for instance, pin in cone.leaves.values():
            keys.add(('port', pin) if instance == 'port' else ('register', instance))
    return keys


def sample_state(keys, seed):
    """Register values as bit vectors of WIDTH samples.

    Uniform samples would hit the ID word one time in 1,024 and the clear of bit 6 one in 8,192, so
    a quarter of the samples read the ID word, a quarter the EVENTS word, and half of all samples
    hold a write strobe."""
    rng = random.Random(seed)
    state = {key: rng.getrandbits(WIDTH) for key in sorted(keys)}
    words = [0] * 10
    strobe = 0
    for sample in range(WIDTH):
        kind = sample % 4
        word = 0 if kind == 0 else 2 if kind == 1 else rng.getrandbits(10)
        for bit in range(10):
            words[bit] |= ((word >> bit) & 1) << sample
        if (sample // 4) % 2:
            strobe |= 1 << sample
    for bit in range(10):
        state[('register', ADDRESS % (bit + 2))] = words[bit]
    for name in (VALID, WRITE):
        state[('register', name)] |= strobe
    for key in [('register', ADDRESS % (bit + 2)) for bit in range(10)] + [('register', VALID), ('register', WRITE)]:
        if key not in keys:
            fail('no leaf %s in the cones' % key[1])
    return state


# Release 3.1's layout: nets with their pins and layers, cell places, the chains

def net_layers(text):
    layers = set()
    for statement in re.split(r'\+ ROUTED|\bNEW\b', text.split(';')[0])[1:]:
        words = statement.split()
        if words:
            layers.add(words[0])
        via = re.search(r'\bVIA(\d)(\d)\b', statement)
        if via:
            layers.update('M' + number for number in via.groups())
        if re.search(r'\bvia\d_\d', statement):
            layers.update('M' + number for number in re.search(r'\bvia(\d)_(\d)', statement).groups())
    return layers


def top_metal(layers):
    numbers = [int(layer[1:]) for layer in layers if re.fullmatch(r'M\d', layer)]
    return max(numbers) if numbers else 0


class Layout:
    def __init__(self, def_path, cells_path):
        self.nets = read_nets(def_path)
        self.pins = {}
        self.net_of = {}
        for name, text in self.nets.items():
            head = text.split('+')[0]
            pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            self.pins[name] = pins
            for instance, pin in pins:
                self.net_of[(instance, pin)] = name
        self.place, self.master = {}, {}
        for line in open(cells_path):
            words = line.split('\t')
            if len(words) < 4 or line.startswith('#'):
                continue
            self.place[words[0]] = (float(words[2]), float(words[3]))
            self.master[words[0]] = words[1]
        self._layers = {}

    def layers(self, net):
        if net not in self._layers:
            if net not in self.nets:
                fail('net %s is not in the DEF' % net)
            self._layers[net] = net_layers(self.nets[net])
        return self._layers[net]

    def low(self, net):
        return top_metal(self.layers(net)) <= TOP_LAYER


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [point for point in points if point]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# The patch: gates of spare kinds, each output a new net

class Patch:
    def __init__(self, signals, layout, old):
        self.signals = signals
        self.layout = layout
        self.old = old
        self.gates = []
        self.inverted = {}
        self.taps = {}

    def gate(self, kind, function, **pins):
        name = 'eco_%s_%d' % (kind, len(self.gates))
        self.gates.append({'name': name, 'kind': kind, 'pins': pins, 'function': function})
        return ('new', name)

    def polarity(self, name, positive):
        """A reference to signal name in the wanted polarity: an old net, or an inverter of one."""
        true_net, false_net = self.signals[name]
        wanted, other = (true_net, false_net) if positive else (false_net, true_net)
        if wanted:
            self.taps[wanted[1]] = name if positive else '~' + name
            return wanted
        if not other:
            fail('no old net carries %s in either polarity on M%d and below' % (name, TOP_LAYER))
        key = (name, positive)
        if key not in self.inverted:
            self.taps[other[1]] = '~' + name if positive else name
            self.inverted[key] = self.gate('inv', ('' if positive else '~') + name, A=other)
        return self.inverted[key]


    def cost(self, name, positive):
        true_net, false_net = self.signals[name]
        return 0 if (true_net if positive else false_net) or (name, positive) in self.inverted else 1

    def and2(self, a, b, function):
        """a & b for (signal, polarity) pairs, as one NOR2 of the opposite polarities or a NAND2 and an inverter."""
        flipped = self.cost(a[0], not a[1]) + self.cost(b[0], not b[1])
        straight = 1 + self.cost(*a) + self.cost(*b)
        if flipped <= straight:
            return self.gate('nor', function, A=self.polarity(a[0], not a[1]), B=self.polarity(b[0], not b[1]))
        inner = self.gate('nand', '~(%s)' % function, A=self.polarity(*a), B=self.polarity(*b))
        return self.gate('inv', function, A=inner)

    def or2(self, a, b, function):
        """a | b, as one NAND2 of the opposite polarities or a NOR2 and an inverter."""
        flipped = self.cost(a[0], not a[1]) + self.cost(b[0], not b[1])
        straight = 1 + self.cost(*a) + self.cost(*b)
        if flipped <= straight:
            return self.gate('nand', function, A=self.polarity(a[0], not a[1]), B=self.polarity(b[0], not b[1]))
        inner = self.gate('nor', '~(%s)' % function, A=self.polarity(*a), B=self.polarity(*b))
        return self.gate('inv', function, A=inner)


def build_patch(patch, inverted):
    """Release 3.2's next states over old nets, the two new registers and the tie nets.

    Where a register's D net has wiring above M4, the patch drives the input of the single-load
    inverter in front of it, so inverted[register] asks for the complement there."""
    low = ('tie', 'low')
    events_q = ('register', EVENTS6)
    previous_q = ('register', PREVIOUS)
    roots = {}

    # ID: bit 0 falls and bit 1 rises
    if inverted[RDATA % 0]:
        roots[RDATA % 0] = patch.or2(('rdata0', False), ('id', True), '~rdata0 | id')
    else:
        roots[RDATA % 0] = patch.and2(('rdata0', True), ('id', False), 'rdata0 & ~id')
    if inverted[RDATA % 1]:
        roots[RDATA % 1] = patch.and2(('rdata1', False), ('id', False), '~rdata1 & ~id')
    else:
        roots[RDATA % 1] = patch.or2(('rdata1', True), ('id', True), 'rdata1 | id')

    # EVENTS[6] in the read data, and its next state
    if inverted[RDATA % 6]:
        fail('no mapping for read-data bit 6 behind an inverter')
    events = patch.gate('inv', 'events[6]', A=events_q)
    roots[RDATA % 6] = patch.gate('oai', 'rdata6 | events_word & events[6]', A1=patch.polarity('rdata6', False), A2=low,
                                  B1=patch.polarity('events_word', False), B2=events_q)
    if any(patch.signals['clear6']):
        keep = patch.polarity('clear6', False)
    elif any(patch.signals['clear']):
        keep = patch.gate('nand', '~(clear & wdata[6])', A=patch.polarity('clear', True), B=patch.polarity('wdata6', True))
    else:
        clear = patch.and2(('write', True), ('events_word', True), 'clear')
        keep = patch.gate('nand', '~(clear & wdata[6])', A=clear, B=patch.polarity('wdata6', True))
    if any(patch.signals['lanes_running']):
        running = patch.polarity('lanes_running', True)
    else:
        running = patch.and2(('ready_i', True), ('ready_q', True), 'lanes_running')
    held = patch.gate('aoi', '~(events[6] & ~cleared | lanes_running & ~previous)', A1=events, A2=keep,
                      B1=running, B2=previous_q)
    roots[EVENTS6] = patch.gate('nor', 'rst_q & (held | started)', A=held, B=patch.polarity('rst_q', False))
    roots[PREVIOUS] = running
    return roots


def attach_point(old, layout, register):
    """Where the patch drives a register's next state: its D pin, or the input of the single-load
    inverters or buffers in front of it, up to a net routed on M4 and below."""
    instance, pin, net, inverted = register, 'D', old.roots[register], False
    while not layout.low(net):
        driver = old.driver.get(net, (None,))[0]
        master = old.cells.get(driver, '')
        if not re.match(r'(INV|BUF)', master) or len(layout.pins[net]) != 2:
            fail('the D net %s of %s has wiring above M%d and no single-load inverter or buffer in front'
                 % (plain(old.roots[register]), plain(register), TOP_LAYER))
        instance, pin = driver, 'A'
        net = [other for name, direction, other in old.pins[driver] if name == 'A'][0]
        inverted ^= master.startswith('INV')
    return instance, pin, net, inverted


# Proof: the new cone against the old one with the patch, as two modules of one name

def cone_wires(prefix, cone, functions, names, lines, leaf_value, overrides=None):
    def wire(net):
        if net not in names:
            names[net] = '%s%d' % (prefix, len(names))
            lines.append('  wire %s;' % names[net])
        return names[net]
    for net, (instance, pin) in cone.leaves.items():
        lines.append('  assign %s = %s;' % (wire(net), leaf_value(instance, pin)))
    for instance, master in cone.cells.items():
        inputs = {pin: (overrides or {}).get((instance, pin)) or wire(net)
                  for pin, direction, net in cone.pins[instance] if direction == 'in'}
        for pin, direction, net in cone.pins[instance]:
            if direction == 'out':
                lines.append('  assign %s = %s;' % (wire(net), loop.verilog_expression(functions[master][pin], inputs)))
    return wire


def write_proof(folder, old, new, functions, patch, roots, attach, order, swap):
    keys = sorted({('port', pin) if instance == 'port' else ('register', instance)
                   for cone in (old, new) for instance, pin in cone.leaves.values()})
    index = {key: number for number, key in enumerate(keys)}

    def leaf_value(instance, pin):
        key = ('port', pin) if instance == 'port' else ('register', instance)
        return '~r[%d]' % index[key] if pin == 'QN' else 'r[%d]' % index[key]

    def module(lines, outputs):
        head = ['module %s(input [%d:0] r, output [%d:0] d);' % (TOP, len(keys) - 1, len(outputs) - 1)]
        tail = ['  assign d[%d] = %s;' % (bit, value) for bit, value in enumerate(outputs)] + ['endmodule']
        return '\n'.join(head + lines + tail) + '\n'

    new_names, new_lines = {}, []
    new_wire = cone_wires('n', new, functions, new_names, new_lines, leaf_value)
    golden = module(new_lines, [new_wire(new.roots[register]) for register in order])

    old_names, old_lines = {}, ['  wire p_%s;' % gate['name'] for gate in patch.gates]
    overrides = {(point[0], point[1]): 'p_' + roots[register][1]
                 for register, point in attach.items() if point[1] != 'D'}
    old_wire = cone_wires('o', old, functions, old_names, old_lines, leaf_value, overrides)

    def reference(item):
        kind, name = item
        if kind == 'old':
            return old_wire(name)
        if kind == 'new':
            return 'p_' + name
        if kind == 'tie':
            return "1'b0" if name == 'low' else "1'b1"
        return leaf_value(name, 'QN')

    for gate in patch.gates:
        master = KINDS[gate['kind']][0] + '_ASAP7_75t_L'
        inputs = {pin: reference(item) for pin, item in gate['pins'].items()}
        old_lines.append('  assign p_%s = %s;' % (gate['name'], loop.verilog_expression(
            functions[master][KINDS[gate['kind']][2]], inputs)))
    outputs = [old_wire(old.roots[register]) if register in attach and attach[register][1] != 'D'
               else reference(roots[register]) for register in order]
    if swap:
        outputs[0], outputs[1] = outputs[1], outputs[0]
    candidate = module(old_lines, outputs)
    os.makedirs(os.path.join(folder, 'in'), exist_ok=True)
    for name, text in (('new_cone.v', golden), ('patched_cone.v', candidate)):
        with open(os.path.join(folder, 'in', name), 'w') as handle:
            handle.write(text)


def prove(folder, command, count):
    folder = os.path.realpath(folder)
    log = os.path.join(folder, 'prove.log')
    result = subprocess.run(command.split() + [os.path.join(folder, 'in', 'new_cone.v'),
                                               os.path.join(folder, 'in', 'patched_cone.v'), '--top', TOP],
                            cwd=folder, capture_output=True, text=True)
    with open(log, 'w') as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail('the patched cone is not proved equal to the new one (exit %d): see %s' % (result.returncode, log))
    print('patch_cone: the patched cone is proved equal to the new cone at all %d registers (%s)' % (count, log))


# Spares, clock leaf, scan enable and chain

def spare_cells(layout, kind):
    stem = KINDS[kind][0]
    return sorted(name for name, master in layout.master.items()
                  if name.startswith('spare_') and master.startswith(stem + '_'))


def pick_spare(layout, kind, target, used):
    free = [name for name in spare_cells(layout, kind) if name not in used]
    block = [name for name in free if name.startswith('spare_reg')]
    pool = block or free
    if not pool:
        fail('no free %s spare' % kind)
    return min(pool, key=lambda name: (distance(layout.place[name], target), name))


def read_leaves(path):
    leaves = {}
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        if len(words) != 5:
            fail('%s: unread line %r' % (path, line))
        leaves.setdefault(words[0], []).append((float(words[3]), float(words[4])))
    return leaves


def read_chains(path):
    chains, header = [], {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if words[0] == 'chain':
            chains.append((words, []))
        else:
            chains[-1][1].append(words)
    return chains


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('old', help="cone file of release 3.1's database")
    parser.add_argument('new', help="cone file of the patched copy's netlist")
    parser.add_argument('--def', dest='def_path', required=True, help="release 3.1's final DEF")
    parser.add_argument('--cells', required=True, help='cells with their centres (cells.tsv)')
    parser.add_argument('--leaves', required=True, help='pins of the ungated core_clk leaf nets (clock_leaves.tsv)')
    parser.add_argument('--chains', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prover', help='equivalence command line, given GOLDEN CANDIDATE --top NAME')
    parser.add_argument('--swap', action='store_true', help='swap two outputs of the patched cone (a faulty input)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        fail('no Liberty files')
    functions = loop.read_functions(paths)
    old = Cone(args.old)
    new = Cone(args.new)
    order = [RDATA % 0, RDATA % 1, RDATA % 6, EVENTS6, PREVIOUS]
    if sorted(new.roots) != sorted(order):
        fail('the new cone has the roots %s' % ', '.join(sorted(new.roots)))
    for register in order[:3]:
        if register not in old.roots:
            fail('release 3.1 has no register %s' % register)
    for register in order[3:]:
        if register in old.roots:
            fail('release 3.1 already has %s' % register)

    # Both cones on the same register values
    state = sample_state(state_keys((old, new)), args.seed)
    old_values = old.simulate(functions, dict(state))
    new_values = new.simulate(functions, dict(state))

    def register(name):
        return state[('register', name)]
    word = [register(ADDRESS % (bit + 2)) for bit in range(10)]

    def word_is(number):
        value = MASK
        for bit in range(10):
            value &= word[bit] if (number >> bit) & 1 else ~word[bit] & MASK
        return value
    wanted = {
        'id': word_is(0),
        'events_word': word_is(2),
        'write': register(VALID) & register(WRITE),
        'clear': register(VALID) & register(WRITE) & word_is(2),
        'clear6': register(VALID) & register(WRITE) & word_is(2) & register(WDATA6),
        'wdata6': register(WDATA6),
        'lanes_running': register(READY[0]) & register(READY[1]),
        'ready_i': register(READY[0]),
        'ready_q': register(READY[1]),
        'rst_q': register(RESET),
    }
    for bit in (0, 1, 6):
        wanted['rdata%d' % bit] = old_values[old.roots[RDATA % bit]]
    hits = {'id': bin(wanted['id']).count('1'), 'events_word': bin(wanted['events_word']).count('1'),
            'clear of bit 6': bin(wanted['clear'] & wanted['wdata6']).count('1')}

    # The change as the new cone has it
    events_q, previous_q = register(EVENTS6), register(PREVIOUS)
    expected = {
        RDATA % 0: wanted['rdata0'] & ~wanted['id'] & MASK,
        RDATA % 1: wanted['rdata1'] | wanted['id'],
        RDATA % 6: wanted['rdata6'] | (wanted['events_word'] & events_q),
        EVENTS6: wanted['rst_q'] & ((events_q & ~(wanted['clear'] & wanted['wdata6'])) |
                                   (wanted['lanes_running'] & ~previous_q)) & MASK,
        PREVIOUS: wanted['lanes_running'],
    }
    for name in order:
        if new_values[new.roots[name]] != expected[name]:
            fail('the new cone of %s is not the change that this mapping builds' % plain(name))

    # Old nets by value, each polarity, routed on M4 and below
    layout = Layout(args.def_path, args.cells)
    by_value = {}
    for net, value in old_values.items():
        by_value.setdefault(value, []).append(net)
    block = centre([old.place[RDATA % bit] for bit in (0, 1, 6)])
    attach = {RDATA % bit: attach_point(old, layout, RDATA % bit) for bit in (0, 1, 6)}
    signals, report = {}, []
    for name, value in wanted.items():
        found = []
        for positive, target in ((True, value), (False, ~value & MASK)):
            nets = by_value.get(target, [])
            usable = [net for net in nets if net in layout.nets and layout.low(net)]
            for net in nets:
                report.append('%s\t%s\t%s\t%s' % (name if positive else '~' + name, plain(net),
                                                  ' '.join(sorted(layout.layers(net))) if net in layout.nets else 'none',
                                                  'tap' if net in usable else 'M5 or above'))
            if name.startswith('rdata'):
                usable = [net for net in usable if net == old.roots[RDATA % int(name[5:])] or
                          net == attach[RDATA % int(name[5:])][2]]
            pick = min(usable, key=lambda net: (distance(old.driver_place(net) or block, block), net)) if usable else None
            found.append(('old', pick) if pick else None)
        signals[name] = tuple(found)

    # Reuse: nets of the new cone that an old net carries
    reused = sum(1 for net, value in new_values.items() if value in by_value)
    print('patch_cone: new cone %d cells and %d nets, %d of which an old net carries' %
          (len(new.cells), len(new_values), reused))
    print('patch_cone: samples %d; ID word %d, EVENTS word %d, clear of bit 6 %d' %
          (WIDTH, hits['id'], hits['events_word'], hits['clear of bit 6']))

    with open(os.path.join(args.out, 'candidates.tsv'), 'w') as handle:
        handle.write('# generated by eco/lanes_started/patch_cone.py: signal, old net, layers, use\n')
        handle.write('\n'.join(report) + '\n')

    patch = Patch(signals, layout, old)
    roots = build_patch(patch, {register: point[3] for register, point in attach.items()})

    if args.prover:
        folder = os.path.join(args.out, 'proof_swapped' if args.swap else 'proof')
        write_proof(folder, old, new, functions, patch, roots, attach, order, args.swap)
        prove(folder, args.prover, len(order))
    if args.swap:
        return

    # Spares: the new registers beside read-data bit 6, then each gate nearest its pins
    used = {}
    flops = {}
    for name in (EVENTS6, PREVIOUS):
        spare = pick_spare(layout, 'dff', old.place[RDATA % 6], used)
        used[spare] = name
        flops[name] = spare

    def where(item):
        kind, name = item
        if kind == 'old':
            return old.driver_place(name)
        if kind == 'register':
            return layout.place[flops[name]]
        return None

    loads = {}
    for gate in patch.gates:
        for item in gate['pins'].values():
            loads.setdefault(item, []).append(gate['name'])
    for register, item in roots.items():
        if item[0] == 'new':
            loads.setdefault(item, []).append(register)
    placed = {}
    for gate in reversed(patch.gates):
        points = [where(item) for item in gate['pins'].values()]
        for load in loads.get(('new', gate['name']), []):
            if load in placed:
                points.append(layout.place[placed[load]])
            elif load in flops:
                points.append(layout.place[flops[load]])
            elif load in old.place:
                points.append(old.place[load])
        target = centre(points)
        spare = pick_spare(layout, gate['kind'], target, used)
        used[spare] = gate['name']
        placed[gate['name']] = spare
        gate['spare'] = spare

    # Each new register's clock leaf, scan enable branch and place in a chain
    leaves = read_leaves(args.leaves)
    chains = read_chains(args.chains)
    taken_pairs = set()
    chain_plan = []
    for name, spare in flops.items():
        here = layout.place[spare]
        leaf = min((net for net in leaves if net in layout.nets and layout.low(net)),
                   key=lambda net: (min(distance(here, point) for point in leaves[net]), net))
        enables = {}
        for (instance, pin), net in layout.net_of.items():
            if pin == 'SE' and not instance.startswith('spare_') and instance in layout.place and layout.low(net):
                enables.setdefault(net, []).append(layout.place[instance])
        enable = min(enables, key=lambda net: (min(distance(here, point) for point in enables[net]), net))
        best = None
        for number, (head, members) in enumerate(chains):
            for position in range(len(members) - 1):
                first, second = members[position], members[position + 1]
                if first[2:4] != ['core_clk', 'rise'] or second[2:4] != ['core_clk', 'rise']:
                    continue
                a, b = escaped(first[0]), escaped(second[0])
                if (a, b) in taken_pairs or a not in layout.place or b not in layout.place:
                    continue
                link = layout.net_of.get((a, 'QN'))
                if link is None or layout.net_of.get((b, 'SI')) != link or not layout.low(link):
                    continue
                cost = distance(here, layout.place[a]) + distance(here, layout.place[b])
                if best is None or cost < best[0]:
                    best = (cost, number, position, a, b, link)
        if best is None:
            fail('no pair of rising-edge core_clk flops on M%d and below for %s' % (TOP_LAYER, spare))
        taken_pairs.add((best[3], best[4]))
        chain_plan.append((name, spare, leaf, enable, best))

    # The patch for the layout script, and the record
    def tcl(item):
        kind, name = item
        if kind == 'old':
            return '{net {%s}}' % name
        if kind == 'new':
            return '{net {eco_%s}}' % placed[name][len('spare_'):]
        if kind == 'tie':
            return '{tie %s}' % name
        return '{net {eco_%s}}' % flops[name][len('spare_'):]

    def new_net(gate_or_flop):
        return 'eco_%s' % gate_or_flop[len('spare_'):]

    connections = []
    for gate in patch.gates:
        for pin, item in gate['pins'].items():
            connections.append((gate['spare'], pin, tcl(item)))
        connections.append((gate['spare'], KINDS[gate['kind']][2], '{net {%s}}' % new_net(gate['spare'])))
    for name, spare, leaf, enable, (cost, number, position, a, b, link) in chain_plan:
        connections.append((spare, 'D', tcl(roots[name])))
        connections.append((spare, 'CLK', '{net {%s}}' % leaf))
        connections.append((spare, 'SE', '{net {%s}}' % enable))
        connections.append((spare, 'SI', '{net {%s}}' % link))
        connections.append((spare, 'QN', '{net {%s}}' % new_net(spare)))
        connections.append((b, 'SI', '{net {%s}}' % new_net(spare)))
    for bit in (0, 1, 6):
        instance, pin = attach[RDATA % bit][:2]
        connections.append((instance, pin, tcl(roots[RDATA % bit])))

    with open(os.path.join(args.out, 'patch.tcl'), 'w') as handle:
        handle.write('# generated by eco/lanes_started/patch_cone.py: instance, pin and what it connects to\n')
        handle.write('set patch_connections {\n')
        for instance, pin, target in connections:
            handle.write('  {{%s} %s %s}\n' % (instance, pin, target))
        handle.write('}\n')

    with open(os.path.join(args.out, 'spares.tsv'), 'w') as handle:
        handle.write('# generated by eco/lanes_started/patch_cone.py: spare, island, kind, function, '
                     'distance to its farthest pin in um\n')
        pin_places = {}
        for instance, pin, target in connections:
            net = re.search(r'\{net \{(.*)\}\}', target)
            if net:
                pin_places.setdefault(net.group(1), []).append(instance)
        for gate in patch.gates:
            spare = gate['spare']
            others = set()
            for item in list(gate['pins'].values()) + [('new', gate['name'])]:
                text = re.search(r'\{net \{(.*)\}\}', tcl(item))
                if text:
                    others.update(instance for instance in pin_places.get(text.group(1), []) if instance != spare)
                    others.update(instance for instance, _ in layout.pins.get(text.group(1), []) if instance != 'PIN')
            far = max([distance(layout.place[spare], layout.place[other]) for other in others if other in layout.place] or [0])
            handle.write('%s\t%s\t%s\t%s\t%.2f\n' % (spare, spare.rsplit('_', 1)[0], gate['kind'], gate['function'], far))
        for name, spare, leaf, enable, best in chain_plan:
            here = layout.place[spare]
            others = [best[3], best[4]] + [gate['spare'] for gate in patch.gates
                                           if ('register', name) in gate['pins'].values() or roots[name] == ('new', gate['name'])]
            far = max([distance(here, layout.place[other]) for other in others] +
                      [min(distance(here, point) for point in leaves[leaf])] +
                      [min(distance(here, layout.place[instance]) for instance, pin in layout.pins[enable]
                           if instance in layout.place and instance != spare)])
            handle.write('%s\t%s\tdff\t%s\t%.2f\n' % (spare, spare.rsplit('_', 1)[0], plain(name).split('.')[-1].split('$')[0], far))

    ties = {}
    for instance, pin, target in connections:
        if instance.startswith('spare_') and target != '{tie low}' and target != '{tie high}':
            tie = layout.net_of.get((instance, pin))
            if tie:
                ties.setdefault(tie, []).append('%s/%s' % (instance, pin))
    tapped = sorted(set(ties) | {item[1] for gate in patch.gates for item in gate['pins'].values() if item[0] == 'old'} |
                    {item[1] for item in roots.values() if item[0] == 'old'} |
                    {attach[RDATA % bit][2] for bit in (0, 1, 6)} |
                    {plan[2] for plan in chain_plan} | {plan[3] for plan in chain_plan} | {plan[4][5] for plan in chain_plan})
    with open(os.path.join(args.out, 'tapped.tsv'), 'w') as handle:
        handle.write("# generated by eco/lanes_started/patch_cone.py: net, what it carries, its layers in release 3.1\n")
        roles = {}
        for net, role in patch.taps.items():
            roles.setdefault(net, []).append(role)
        for bit in (0, 1, 6):
            instance, pin, net, inverted = attach[RDATA % bit]
            roles.setdefault(net, []).append('loses %s/%s (read-data bit %d)' % (plain(instance), pin, bit))
        for name, spare, leaf, enable, best in chain_plan:
            roles.setdefault(leaf, []).append('core_clk leaf for %s' % spare)
            roles.setdefault(enable, []).append('scan_en branch for %s' % spare)
            roles.setdefault(best[5], []).append('chain link %s to %s' % (plain(best[3]), plain(best[4])))
        for tie, pins_lost in ties.items():
            roles.setdefault(tie, []).append('tie net, loses %s' % ' '.join(pins_lost))
        for net in tapped:
            handle.write('%s\t%s\t%s\n' % (plain(net), '; '.join(roles.get(net, [])), ' '.join(sorted(layout.layers(net)))))
        for net in tapped:
            if not layout.low(net):
                fail('tapped net %s has wiring above M%d' % (plain(net), TOP_LAYER))

    with open(os.path.join(args.out, 'chains.tsv'), 'w') as handle:
        handle.write('# generated by eco/lanes_started/patch_cone.py: spare, register, chain, after, before\n')
        for name, spare, leaf, enable, (cost, number, position, a, b, link) in chain_plan:
            handle.write('%s\t%s\t%d\t%s\t%s\n' % (spare, plain(name), number, plain(a), plain(b)))

    # The new chain file: each used spare between its two neighbours
    lines = open(args.chains).read().splitlines()
    out_lines = ['# generated by eco/lanes_started/patch_cone.py from %s with the used spare flip-flops stitched in' %
                 os.path.basename(args.chains)]
    inserts = {plain(best[3]): (spare, layout.master[spare]) for name, spare, leaf, enable, best in chain_plan}
    grown = {}
    for name, spare, leaf, enable, best in chain_plan:
        grown[best[1]] = grown.get(best[1], 0) + 1
    number = -1
    for line in lines:
        words = line.split()
        if words and words[0] == 'chain':
            number = int(words[1])
            if number in grown:
                words[5] = str(int(words[5]) + grown[number])
                line = ' '.join(words)
        out_lines.append(line)
        if words and words[0] in inserts:
            spare, master = inserts[words[0]]
            out_lines.append('  %s %s core_clk rise' % (spare, master))
    with open(os.path.join(args.out, 'scan_chains.txt'), 'w') as handle:
        handle.write('\n'.join(out_lines) + '\n')

    print('patch_cone: %d gates and %d flip-flops on spares, %d nets tapped' % (len(patch.gates), len(flops), len(tapped)))
    for gate in patch.gates:
        print('  %-18s %-5s %s' % (gate['spare'], gate['kind'], gate['function']))
    for name, spare, leaf, enable, best in chain_plan:
        print('  %-18s dff   %s; clock %s, scan enable %s, chain %d after %s' %
              (spare, plain(name), leaf, enable, best[1], plain(best[3])))


if __name__ == '__main__':
    main()
