#!/usr/bin/env python3
"""Global-route congestion by floorplan region, from the route stage's saved database."""

import argparse
import collections
import json
import math
import os
import re
import sys

import numpy

from check_common import run_tool

LAYERS = ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')
BUFFER_BANK = re.compile(r'^u_symbol_buffer\.u_bank\\?\[(\d+)\\?\]\.u_macro$')
SEQUENCE_DWELL = re.compile(r'^u_sequence_store\.u_dwell\\?\[(\d+)\\?\]\.u_macro$')
# Regions with cells on less than this share of their area get no figures per cell area
SPARSE = 0.02
REGION_ORDER = ('west', 'sequence channel', 'sequence SRAMs', 'band', 'buffer columns', 'channel', 'east strip',
                'east pin strip', 'derotator', 'block')


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Route dump

class Route:
    """The gcell grid, tracks, obstructions, cells and guides that flow/congestion.tcl writes."""

    def __init__(self, path):
        self.settings = {}
        self.layers = {}
        self.tracks = collections.defaultdict(list)
        self.capacity = collections.defaultdict(dict)
        self.usage = collections.defaultdict(dict)
        self.obstructions = collections.defaultdict(list)
        self.cells = []
        self.rules = {}
        self.nets = []
        self.guides = []
        complete = False
        for number, line in enumerate(open(path), 1):
            words = line.rstrip('\n').split('\t')
            kind = words[0]
            try:
                if kind == 'guide':
                    self.guides.append((len(self.nets) - 1, words[1]) + tuple(int(value) for value in words[2:6]))
                elif kind == 'net':
                    self.nets.append({'name': words[1], 'type': words[2], 'rule': words[3], 'unit': words[4],
                                      'sram': words[5]})
                elif kind == 'cell':
                    self.cells.append((words[1], words[2], words[3]) + tuple(int(value) for value in words[4:8]))
                elif kind == 'obstruction':
                    self.obstructions[words[1]].append(tuple(int(value) for value in words[2:7]))
                elif kind in ('capacity', 'usage'):
                    table = self.capacity if kind == 'capacity' else self.usage
                    table[words[1]][int(words[2])] = [int(value) for value in words[3:]]
                elif kind == 'track':
                    self.tracks[words[1]].append(tuple(int(value) for value in words[2:5]))
                elif kind == 'layer':
                    self.layers[words[1]] = {'direction': words[2], 'width': int(words[3]),
                                             'spacing': int(words[4]), 'pitch': int(words[5])}
                elif kind == 'rule':
                    self.rules[(words[1], words[2])] = (int(words[3]), int(words[4]))
                elif kind in ('gcell_x', 'gcell_y'):
                    setattr(self, kind, numpy.array([int(value) for value in words[1:]]))
                elif kind in ('die', 'core'):
                    setattr(self, kind, [int(value) for value in words[1:5]])
                elif kind == 'setting':
                    self.settings[words[1]] = words[2].split()
                elif kind == 'dbu':
                    self.dbu = int(words[1])
                elif kind == 'database':
                    self.database = words[1]
                elif kind == 'end':
                    complete = True
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail('%s line %d not understood: %s' % (path, number, line.strip()[:80]))
        if not complete:
            fail('%s is cut short' % path)
        if not all(hasattr(self, name) for name in ('dbu', 'die', 'core', 'gcell_x', 'gcell_y')):
            fail('%s lacks the die or the gcell grid' % path)
        missing = [layer for layer in LAYERS if layer not in self.layers or len(self.capacity[layer]) != len(self.gcell_y)]
        if missing:
            fail('%s has no gcell grid for %s' % (path, ' '.join(missing)))
        if not self.guides:
            fail('%s holds no guides' % path)

        # Gcell edges in database units, the last gcell running to the die edge
        self.edges_x = numpy.append(self.gcell_x, self.die[2])
        self.edges_y = numpy.append(self.gcell_y, self.die[3])
        self.columns = len(self.gcell_x)
        self.rows = len(self.gcell_y)

    def grid(self, table, layer):
        return numpy.array([table[layer][row] for row in range(self.rows)])

    def horizontal(self, layer):
        return self.layers[layer]['direction'] == 'HORIZONTAL'


def track_cost(route, net, layer):
    """Tracks that one wire of the net takes: a wide-spaced rule also takes the track on each side."""
    rule = route.rules.get((net['rule'], layer))
    if rule is None:
        return 1
    spacing = route.layers[layer]['spacing']
    pitch = route.layers[layer]['pitch']
    return 1 + 2 * math.ceil(max(0, rule[1] - spacing) / pitch)


def demand(route):
    """Wires across each gcell edge by layer, from the guides. A gcell holds the edge to its east
    neighbour on a horizontal layer and to its north neighbour on a vertical one, as the router's
    grid does. Returns the track demand, the wire count and the nets by edge."""
    crossings = collections.defaultdict(set)
    for net, layer, x0, y0, x1, y1 in route.guides:
        if layer not in LAYERS:
            continue
        column0 = numpy.searchsorted(route.gcell_x, x0, 'right') - 1
        column1 = numpy.searchsorted(route.gcell_x, x1 - 1, 'right') - 1
        row0 = numpy.searchsorted(route.gcell_y, y0, 'right') - 1
        row1 = numpy.searchsorted(route.gcell_y, y1 - 1, 'right') - 1
        edges = crossings[(net, layer)]
        if route.horizontal(layer):
            for row in range(row0, row1 + 1):
                edges.update(row * route.columns + column for column in range(column0, column1))
        else:
            for column in range(column0, column1 + 1):
                edges.update(row * route.columns + column for row in range(row0, row1))

    tracks = {layer: numpy.zeros(route.rows * route.columns, int) for layer in LAYERS}
    wires = {layer: numpy.zeros(route.rows * route.columns, int) for layer in LAYERS}
    nets_by_edge = collections.defaultdict(list)
    for (net, layer), edges in crossings.items():
        if not edges:
            continue
        index = numpy.fromiter(edges, int, len(edges))
        tracks[layer][index] += track_cost(route, route.nets[net], layer)
        wires[layer][index] += 1
        nets_by_edge[layer].append((net, index))
    shape = (route.rows, route.columns)
    return ({layer: tracks[layer].reshape(shape) for layer in LAYERS},
            {layer: wires[layer].reshape(shape) for layer in LAYERS}, nets_by_edge)


def free_tracks(route, layer):
    """Tracks of the layer in each gcell that no obstruction blocks.

    A track is blocked on an edge where an obstruction of the layer, widened by the spacing that the
    layer asks beside it and by half a wire, covers the track anywhere between the centres of the two
    gcells. The obstructions are the SRAMs', the supply wires and vias, and the cells' obstructions
    and signal pins."""
    rules = route.layers[layer]
    horizontal = route.horizontal(layer)
    positions = numpy.sort(numpy.concatenate([origin + step * numpy.arange(count)
                                              for origin, count, step in route.tracks[layer]]))
    along = route.edges_x if horizontal else route.edges_y
    across = route.edges_y if horizontal else route.edges_x
    centres = (along[:-1] + along[1:]) / 2
    edge_start = centres
    edge_end = numpy.append(centres[1:], along[-1])
    blocked = numpy.zeros((len(positions), len(along) - 1), bool)
    for x0, y0, x1, y1, spacing in route.obstructions[layer]:
        reach = spacing + rules['width'] / 2
        start, end, low, high = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        first = numpy.searchsorted(positions, low - reach, 'right')
        last = numpy.searchsorted(positions, high + reach, 'left')
        covered = numpy.nonzero((edge_start < end) & (edge_end > start))[0]
        if last > first and len(covered):
            blocked[first:last, covered[0]:covered[-1] + 1] = True

    owner = numpy.searchsorted(across, positions, 'right') - 1
    inside = (owner >= 0) & (owner < len(across) - 1)
    free = numpy.zeros((len(across) - 1, len(along) - 1), int)
    numpy.add.at(free, owner[inside], ~blocked[inside])
    return free if horizontal else free.T


# Regions

def read_def_srams(path):
    """SRAM placements of the DEF, in database units, and its die."""
    text = open(path).read()
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    if not die:
        fail('%s has no DIEAREA' % path)
    srams = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                             text, re.M):
        srams[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return [int(value) for value in die.groups()], srams


def regions_of(route, def_path):
    """Regions as rectangles in um from the core's lower left corner, each with rectangles taken out."""
    die, def_srams = read_def_srams(def_path)
    if die != route.die:
        fail('the DEF %s and the database %s have different dies' % (def_path, route.database))

    # SRAMs of the DEF, checked against the database
    placed = {name.replace('\\', ''): (master, x0, y0, x1, y1)
              for name, master, kind, x0, y0, x1, y1 in route.cells if kind == 'BLOCK'}
    if set(placed) != set(def_srams):
        fail('the DEF and the database hold different SRAMs')
    dbu = float(route.dbu)
    core_x, core_y = route.core[0], route.core[1]
    width = (route.core[2] - route.core[0]) / dbu
    height = (route.core[3] - route.core[1]) / dbu
    boxes = {}
    for name, (master, x, y) in def_srams.items():
        if placed[name][0] != master or placed[name][1:3] != (x, y):
            fail('%s is at (%d, %d) in the DEF but at (%d, %d) in the database' % (name, x, y, *placed[name][1:3]))
        box = placed[name][1:]
        boxes[name] = ((box[0] - core_x) / dbu, (box[1] - core_y) / dbu, (box[2] - core_x) / dbu, (box[3] - core_y) / dbu)
    banks = sorted((name for name in boxes if BUFFER_BANK.match(name)), key=lambda name: boxes[name][0])
    dwells = sorted((name for name in boxes if SEQUENCE_DWELL.match(name)), key=lambda name: boxes[name][0])
    if len(banks) != 6 or len(dwells) != 2:
        fail('the DEF holds %d buffer banks and %d sequence SRAMs, not 6 and 2' % (len(banks), len(dwells)))
    column_edges = sorted({round(boxes[name][0], 3) for name in banks})
    if len(column_edges) not in (2, 3):
        fail('the buffer banks stand in %d columns, not 2 or 3' % len(column_edges))
    columns = [[boxes[name] for name in banks if round(boxes[name][0], 3) == edge] for edge in column_edges]
    west_column, east_column = columns[0], columns[1]

    # Settings, scaled to the core as the floorplan does
    try:
        core_width = float(route.settings['region_core_width'][0])
        band = [float(value) for value in route.settings['return_channel']]
        buffer_region = [float(value) for value in route.settings['buffer_region']]
        sequence_region = [float(value) for value in route.settings['sequence_region']]
    except (KeyError, ValueError, IndexError):
        fail('the settings lack the region widths')
    scale = width / core_width
    band = [value * scale for value in band]
    buffer_region = [value * scale for value in buffer_region]
    sequence_region = [value * scale for value in sequence_region]

    # The regions must match the SRAMs of the DEF
    problems = []
    if abs(scale - 1) > 0.02:
        problems.append('the regions are set for a core %.3f um wide, the DEF has %.3f um' % (core_width, width))
    for name in banks:
        x0, _, x1, _ = boxes[name]
        if x0 < buffer_region[0] or x1 > buffer_region[1]:
            problems.append('%s (x %.2f to %.2f) lies outside the buffer region (%.2f to %.2f)'
                            % (name, x0, x1, *buffer_region))
    for name in dwells:
        x0, _, x1, _ = boxes[name]
        if x0 < sequence_region[0] or x1 > sequence_region[1]:
            problems.append('%s (x %.2f to %.2f) lies outside the sequence region (%.2f to %.2f)'
                            % (name, x0, x1, *sequence_region))
    for name, box in boxes.items():
        if box[0] < band[1] and box[2] > band[0]:
            problems.append('%s (x %.2f to %.2f) lies in the return band (%.2f to %.2f)' % (name, box[0], box[2], *band))
    if band[1] > buffer_region[0] + 0.01 or band[0] < boxes[dwells[1]][2]:
        problems.append('the return band (%.2f to %.2f) does not lie between the sequence SRAMs and the buffer region'
                        % tuple(band))
    channel = (max(box[2] for box in west_column), min(box[0] for box in east_column))
    if channel[1] <= channel[0]:
        problems.append('the buffer columns overlap')
    if len(columns) == 3 and max(box[2] for box in columns[1]) > min(box[0] for box in columns[2]) + 0.001:
        problems.append('the middle and east buffer columns overlap')
    if problems:
        fail('the region list does not match the DEF %s: %s' % (def_path, '; '.join(problems)))

    sequence_top = max(boxes[name][3] for name in dwells)
    sequence_block = (boxes[dwells[0]][0], 0.0, boxes[dwells[1]][2], sequence_top)
    regions = collections.OrderedDict()
    regions['west'] = ([(0.0, 0.0, band[0], height)], [sequence_block])
    regions['sequence channel'] = ([(boxes[dwells[0]][2], 0.0, boxes[dwells[1]][0], sequence_top)], [])
    regions['sequence SRAMs'] = ([(boxes[name][0], 0.0, boxes[name][2], boxes[name][3]) for name in dwells], [])
    regions['band'] = ([(band[0], 0.0, band[1], height)], [])
    if len(columns) == 2:
        regions['buffer columns'] = ([(band[1], 0.0, channel[0], height), (channel[1], 0.0, buffer_region[1], height)],
                                     [])
        regions['channel'] = ([(channel[0], 0.0, channel[1], height)], [])
        regions['east strip'] = ([(buffer_region[1], 0.0, width, height)], [])
    else:
        # Three columns of two, the middle one back to back with the east one: the columns' height
        # holds the channel and the strip between the east column's pins and the core's edge, and the
        # derotator lies above and below them
        low = min(box[1] for column in columns for box in column)
        high = max(box[3] for column in columns for box in column)
        east_edge = max(box[2] for box in columns[2])
        regions['buffer columns'] = ([(band[1], low, channel[0], high), (channel[1], low, east_edge, high)], [])
        regions['channel'] = ([(channel[0], low, channel[1], high)], [])
        regions['east pin strip'] = ([(east_edge, low, width, high)], [])
        regions['derotator'] = ([(band[1], 0.0, width, low), (band[1], high, width, height)], [])
    regions['block'] = ([(0.0, 0.0, width, height)], [])
    return regions, boxes, (width, height)


def region_masks(route, regions):
    """Gcells whose centre lies in each region, on the core's coordinates."""
    dbu = float(route.dbu)
    centre_x = ((route.edges_x[:-1] + route.edges_x[1:]) / 2 - route.core[0]) / dbu
    centre_y = ((route.edges_y[:-1] + route.edges_y[1:]) / 2 - route.core[1]) / dbu
    # Gcells of the die's margin go with the region beside them
    x, y = numpy.meshgrid(numpy.clip(centre_x, 0, regions['block'][0][0][2] - 1e-6),
                          numpy.clip(centre_y, 0, regions['block'][0][0][3] - 1e-6))
    masks = collections.OrderedDict()
    for name, (rectangles, holes) in regions.items():
        mask = numpy.zeros(x.shape, bool)
        for x0, y0, x1, y1 in rectangles:
            mask |= (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
        for x0, y0, x1, y1 in holes:
            mask &= ~((x >= x0) & (x < x1) & (y >= y0) & (y < y1))
        masks[name] = mask
    return masks


# Router's congestion report

def read_report(path):
    """Edges over the adjusted capacity, from the report in DRC form."""
    entries = []
    text = open(path).read()
    for block in text.split('violation type: ')[1:]:
        match = re.search(r'^(Horizontal|Vertical) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) '
                          r'congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', block)
        if not match:
            fail('%s has an entry that cannot be read: %s' % (path, block.strip()[:80]))
        entries.append({'direction': match.group(1), 'nets': [net[4:] for net in match.group(2).split()],
                        'capacity': int(match.group(3)), 'usage': int(match.group(4)),
                        'box': [float(value) for value in match.group(6, 7, 8, 9)]})
    if text.strip() and not entries:
        fail('%s has no entry that can be read' % path)
    return entries


# Measure

def hot_spot_groups(route, hot, ratio, masks, over_report, over_grid, nets_by_edge, count):
    """Groups of hot gcells at most two gcells apart, the worst first, with the layers, peak and units of each."""
    any_hot = numpy.zeros((route.rows, route.columns), bool)
    for layer in LAYERS:
        any_hot |= hot[layer]
    group = -numpy.ones(any_hot.shape, int)
    groups = []
    for start in zip(*numpy.nonzero(any_hot)):
        if group[start] >= 0:
            continue
        group[start] = len(groups)
        members = [start]
        for row, column in members:
            for neighbour in ((row + down, column + across) for down in range(-2, 3) for across in range(-2, 3)):
                if (0 <= neighbour[0] < route.rows and 0 <= neighbour[1] < route.columns and any_hot[neighbour]
                        and group[neighbour] < 0):
                    group[neighbour] = len(groups)
                    members.append(neighbour)
        groups.append(members)

    units = [collections.Counter() for _ in groups]
    sram_nets = [set() for _ in groups]
    nets = [set() for _ in groups]
    for layer in LAYERS:
        flats = numpy.nonzero(hot[layer].ravel())[0]
        if not len(flats):
            continue
        for net, index in nets_by_edge[layer]:
            hits = index[numpy.isin(index, flats)]
            for member in {int(group.ravel()[flat]) for flat in hits}:
                if net not in nets[member]:
                    nets[member].add(net)
                    units[member][route.nets[net]['unit']] += 1
                    if route.nets[net]['sram'] != '-':
                        sram_nets[member].add(net)

    dbu = float(route.dbu)
    found = []
    for member, members in enumerate(groups):
        rows = [row for row, _ in members]
        columns = [column for _, column in members]
        inside = group == member
        layers = collections.Counter()
        peak = 0.0
        for layer in LAYERS:
            edges = int(numpy.sum(hot[layer] & inside))
            if edges:
                layers[layer] = edges
                peak = max(peak, float(numpy.max(numpy.nan_to_num(ratio[layer][hot[layer] & inside]))))
        region = collections.Counter(next((name for name, mask in masks.items() if mask[member] and name != 'block'),
                                          'margin') for member in members).most_common(1)[0][0]
        found.append({'x0_um': (route.edges_x[min(columns)] - route.core[0]) / dbu,
                      'y0_um': (route.edges_y[min(rows)] - route.core[1]) / dbu,
                      'x1_um': (route.edges_x[max(columns) + 1] - route.core[0]) / dbu,
                      'y1_um': (route.edges_y[max(rows) + 1] - route.core[1]) / dbu,
                      'gcells': len(members), 'region': region, 'peak': peak,
                      'layers': ', '.join('%s %d' % item for item in layers.most_common()),
                      'hot_edges': sum(layers.values()), 'over_report': int(over_report[inside].sum()),
                      'over_grid': int(over_grid[inside].sum()), 'nets': len(nets[member]),
                      'sram_nets': len(sram_nets[member]),
                      'units': ', '.join('%s %d' % (unit if unit != '-' else 'flat names', nets_of_unit)
                                         for unit, nets_of_unit in units[member].most_common(3))})
    found.sort(key=lambda spot: (spot['over_report'] + spot['over_grid'], spot['hot_edges']), reverse=True)
    return found[:count]


def measure(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    dump = os.path.join(arguments.out, 'route.tsv')
    log = os.path.join(arguments.out, 'route_dump.log')
    if os.path.exists(dump):
        os.remove(dump)
    environment = {'CONGESTION_DB': arguments.database, 'CONGESTION_OUT': dump}
    if arguments.settings:
        environment['FLOW_SETTINGS'] = arguments.settings
    status = run_tool('%s flow/congestion.tcl' % arguments.run, log, arguments.timeout, environment)
    if status != 0 or not os.path.isfile(dump):
        reason = [line[line.rfind('congestion: ') + 12:].strip() if 'congestion: ' in line else line.strip()
                  for line in open(log) if 'congestion: ' in line or 'rror' in line]
        fail('the router %s on %s: %s (see %s)' % ('timed out' if status is None else 'ended with %s' % status,
                                                    arguments.database, reason[-1] if reason else 'no dump', log))

    route = Route(dump)
    regions, srams, core_size = regions_of(route, arguments.def_file)
    masks = region_masks(route, regions)
    entries = read_report(arguments.report) if arguments.report else None
    tracks, wires, nets_by_edge = demand(route)

    # Capacity, and the router's own adjusted capacity for comparison
    capacity = {}
    adjusted = {}
    agreement = {}
    over_layer = {}
    for layer in LAYERS:
        capacity[layer] = free_tracks(route, layer)
        router_capacity = route.grid(route.capacity, layer)
        router_usage = route.grid(route.usage, layer)
        adjusted[layer] = router_capacity - router_usage + tracks[layer]
        core = masks['block']
        agreement[layer] = float(numpy.mean(numpy.floor(capacity[layer][core] * (1 - arguments.adjustment)).astype(int)
                                            == adjusted[layer][core]))
        over_layer[layer] = router_usage > router_capacity
    over_grid = sum(over_layer[layer].astype(int) for layer in LAYERS)

    # Ratios per gcell
    ratio = {}
    for layer in LAYERS:
        with numpy.errstate(divide='ignore', invalid='ignore'):
            ratio[layer] = numpy.where(capacity[layer] > 0, tracks[layer] / numpy.maximum(capacity[layer], 1), numpy.nan)
    stacked = numpy.array([ratio[layer] for layer in LAYERS])
    worst = numpy.nanmax(numpy.where(numpy.isnan(stacked), -1, stacked), axis=0)
    worst[worst < 0] = numpy.nan

    # Cell area and wire length per gcell
    dbu = float(route.dbu)
    cell_area = numpy.zeros((route.rows, route.columns))
    for name, master, kind, x0, y0, x1, y1 in route.cells:
        if kind == 'BLOCK':
            continue
        column = numpy.searchsorted(route.gcell_x, (x0 + x1) // 2, 'right') - 1
        row = numpy.searchsorted(route.gcell_y, (y0 + y1) // 2, 'right') - 1
        cell_area[row, column] += (x1 - x0) * (y1 - y0) / dbu ** 2
    gcell_width = numpy.diff(route.edges_x) / dbu
    gcell_height = numpy.diff(route.edges_y) / dbu
    gcell_area = numpy.outer(gcell_height, gcell_width)
    step_x = numpy.append((gcell_width[:-1] + gcell_width[1:]) / 2, 0)
    step_y = numpy.append((gcell_height[:-1] + gcell_height[1:]) / 2, 0)
    wire = numpy.zeros((route.rows, route.columns))
    for layer in LAYERS:
        wire += wires[layer] * (step_x[numpy.newaxis, :] if route.horizontal(layer) else step_y[:, numpy.newaxis])

    # Report entries by gcell. The router reports a gcell edge in one direction where a layer of that
    # direction is over capacity, so the report and the grid must name the same edges.
    over_report = numpy.zeros((route.rows, route.columns), int)
    over_edges = {direction: numpy.zeros((route.rows, route.columns), bool) for direction in ('Horizontal', 'Vertical')}
    for layer in LAYERS:
        over_edges['Horizontal' if route.horizontal(layer) else 'Vertical'] |= over_layer[layer]
    for entry in entries or []:
        x = (entry['box'][0] + entry['box'][2]) / 2 * dbu
        y = (entry['box'][1] + entry['box'][3]) / 2 * dbu
        row = numpy.searchsorted(route.gcell_y, y, 'right') - 1
        column = numpy.searchsorted(route.gcell_x, x, 'right') - 1
        if not over_edges[entry['direction']][row, column]:
            fail('the report %s has an edge at (%.2f, %.2f) that is within capacity in %s'
                 % (arguments.report, x / dbu, y / dbu, arguments.database))
        over_report[row, column] += 1
    if entries is not None and len(entries) != sum(int(edges.sum()) for edges in over_edges.values()):
        fail('the report %s lists %d edges over capacity, and the grid of %s has %d'
             % (arguments.report, len(entries), arguments.database, sum(int(edges.sum()) for edges in over_edges.values())))

    # Figures per region
    table = collections.OrderedDict()
    for name, mask in masks.items():
        area = float(gcell_area[mask].sum())
        cells = float(cell_area[mask].sum())
        length = float(wire[mask].sum())
        row = {'gcells': int(mask.sum()), 'area_um2': area, 'cell_area_um2': cells,
               'cell_density': cells / area if area and cells > SPARSE * area else None, 'wire_um': length,
               'wire_per_area': length / area if area else None,
               'wire_per_cell_area': length / cells if area and cells > SPARSE * area else None,
               'over_report': int(over_report[mask].sum()) if entries is not None else None,
               'over_grid': int(over_grid[mask].sum()), 'layers': {}}
        for layer in LAYERS:
            values = ratio[layer][mask]
            values = values[~numpy.isnan(values)]
            blocked_demand = int(numpy.sum((capacity[layer][mask] == 0) & (tracks[layer][mask] > 0)))
            row['layers'][layer] = {
                'mean': float(values.mean()) if len(values) else None,
                'p99': float(numpy.percentile(values, 99, method='higher')) if len(values) else None,
                'max': float(values.max()) if len(values) else None,
                'gcells': int(len(values)), 'demand_on_blocked': blocked_demand}
        values = worst[mask]
        values = values[~numpy.isnan(values)]
        row['worst'] = {'mean': float(values.mean()), 'p99': float(numpy.percentile(values, 99, method='higher')),
                        'max': float(values.max())} if len(values) else None
        table[name] = row

    # Hot spots: nearby gcells where a layer's demand reaches the router's limit, or passes the
    # router's own capacity. Edges with one free track are left out, because a single wire fills them.
    limit = 1 - arguments.adjustment
    hot = {layer: masks['block'] & (((capacity[layer] >= 2) & (numpy.nan_to_num(ratio[layer]) >= limit))
                                    | over_layer[layer]) for layer in LAYERS}
    hot_spots = hot_spot_groups(route, hot, ratio, masks, over_report, over_grid, nets_by_edge, arguments.hot_spots)

    summary = {'release': arguments.release, 'database': arguments.database, 'def': arguments.def_file,
               'report': arguments.report, 'core_um': core_size, 'gcell_um': float(gcell_width[1]),
               'adjustment': arguments.adjustment, 'capacity_agreement': agreement,
               'report_entries': len(entries) if entries is not None else None,
               'srams': srams, 'regions': {name: regions[name] for name in regions}, 'table': table,
               'hot_spot_limit': limit, 'hot_spots': hot_spots}
    with open(os.path.join(arguments.out, 'summary.json'), 'w') as output:
        json.dump(summary, output, indent=1)
    write_region_table(os.path.join(arguments.out, 'regions.tsv'), table)
    draw_map(os.path.join(arguments.out, 'congestion_map.png'), route, worst, summary, arguments.release)
    return summary


def write_region_table(path, table):
    with open(path, 'w') as output:
        output.write('region\tgcells\tarea_um2\tcell_area_um2\twire_um\twire_per_um2\twire_per_cell_um2\tover_report\t'
                     'over_grid\t' + '\t'.join('%s_mean\t%s_p99' % (layer, layer) for layer in LAYERS) + '\tworst_mean\tworst_p99\n')
        for name, row in table.items():
            figures = [name, row['gcells'], '%.1f' % row['area_um2'], '%.1f' % row['cell_area_um2'], '%.1f' % row['wire_um'],
                       number(row['wire_per_area'], 3), number(row['wire_per_cell_area'], 3),
                       '-' if row['over_report'] is None else row['over_report'], row['over_grid']]
            for layer in LAYERS:
                figures += [number(row['layers'][layer]['mean'], 3), number(row['layers'][layer]['p99'], 3)]
            figures += [number(row['worst'] and row['worst']['mean'], 3), number(row['worst'] and row['worst']['p99'], 3)]
            output.write('\t'.join(str(figure) for figure in figures) + '\n')


def number(value, digits):
    return '-' if value is None else '%.*f' % (digits, value)


# Map

COLOURS = ('#f4f6fb', '#ffffcc', '#ffeda0', '#fed976', '#feb24c', '#fd8d3c', '#fc4e2a', '#e31a1c', '#bd0026', '#800026',
           '#2d004b')
PIXELS_PER_UM = 4.0


def draw_map(path, route, worst, summary, release):
    """Demand over free tracks of the worst layer in each gcell, one colour for each tenth."""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('CONGESTION')
    dbu = float(route.dbu)
    origin_x, origin_y = route.core[0], route.core[1]
    bins = numpy.where(numpy.isnan(worst), -1, numpy.minimum(numpy.floor(numpy.nan_to_num(worst) * 10), 10)).astype(int)
    for level, colour in enumerate(COLOURS):
        region = db.Region()
        for row, column in zip(*numpy.nonzero(bins == level)):
            region.insert(db.Box(int(route.edges_x[column]), int(route.edges_y[row]),
                                 int(route.edges_x[column + 1]), int(route.edges_y[row + 1])))
        top.shapes(layout.layer(level + 1, 0)).insert(region.merged())

    # SRAMs, regions and labels, in um from the die's corner
    def box(x0, y0, x1, y1):
        return db.DBox(x0 + origin_x / dbu, y0 + origin_y / dbu, x1 + origin_x / dbu, y1 + origin_y / dbu)

    sram_layer = layout.layer(20, 0)
    for x0, y0, x1, y1 in summary['srams'].values():
        top.shapes(sram_layer).insert(box(x0, y0, x1, y1))
    outline_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)
    width, height = summary['core_um']
    die_width = route.die[2] / dbu
    die_height = route.die[3] / dbu
    generator = db.TextGenerator.default_generator()

    def label(text, x, y, size=2.4, centre=True):
        glyphs = generator.text(text, layout.dbu, size / 0.8)
        shift = glyphs.bbox().width() / 2 if centre else 0
        top.shapes(text_layer).insert(glyphs.moved(int((x - shift * layout.dbu) / layout.dbu), int(y / layout.dbu)))

    labels = {'west': 'west', 'band': 'band', 'channel': 'channel', 'east strip': 'east', 'sequence channel': 'sequence channel',
              'derotator': 'derotator'}
    for name in ('west', 'sequence channel', 'band', 'channel', 'east strip', 'derotator'):
        if name not in summary['regions']:
            continue
        rectangles, holes = summary['regions'][name]
        shape = db.Region()
        for rectangle in rectangles:
            shape.insert(box(*rectangle).to_itype(layout.dbu))
        for rectangle in holes:
            shape -= db.Region(box(*rectangle).to_itype(layout.dbu))
        edges = shape.merged()
        top.shapes(outline_layer).insert(edges - edges.sized(-int(0.35 / layout.dbu)))
        x0 = min(rectangle[0] for rectangle in rectangles) + origin_x / dbu
        x1 = max(rectangle[2] for rectangle in rectangles) + origin_x / dbu
        if name in ('sequence channel', 'derotator'):
            label(labels[name], (x0 + x1) / 2, -4.0)
        else:
            label(labels[name], (x0 + x1) / 2, die_height + 1.5)

    # Hot spots with edges over capacity, numbered as in the table
    for position, spot in enumerate(summary['hot_spots'], 1):
        if not spot['over_report'] and not spot['over_grid']:
            continue
        frame = db.Region(box(spot['x0_um'] - 1.0, spot['y0_um'] - 1.0, spot['x1_um'] + 1.0,
                              spot['y1_um'] + 1.0).to_itype(layout.dbu))
        top.shapes(layout.layer(23, 0)).insert(frame - frame.sized(-int(0.4 / layout.dbu)))
        label(str(position), spot['x1_um'] + origin_x / dbu + 2.5, spot['y1_um'] + origin_y / dbu - 1.0, 2.4)

    # Colour scale
    legend_x = die_width + 6
    step = die_height / 13
    for level, colour in enumerate(COLOURS):
        y = level * step
        top.shapes(layout.layer(level + 1, 0)).insert(db.DBox(legend_x, y, legend_x + 6, y + step).to_itype(layout.dbu))
        label('%.1f' % (level / 10) if level < 10 else '1.0 +', legend_x + 8, y + step / 2 - 1.0, 2.0, False)
    label('demand over', legend_x, 11 * step + 4.5, 2.0, False)
    label('free tracks', legend_x, 11 * step + 1.5, 2.0, False)
    label('Release %s, worst of M2 to M7' % release, die_width / 2, die_height + 6.5, 2.8)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')

    def show(layer_number, colour, dither, frame=None):
        properties = lay.LayerPropertiesNode()
        properties.source = '%d/0@1' % layer_number
        properties.fill_color = colour
        properties.frame_color = frame if frame is not None else colour
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    for level, colour in enumerate(COLOURS):
        show(level + 1, int(colour[1:], 16), 0)
    show(20, 0x9a9a9a, 1, 0x6a6a6a)
    show(21, 0x1f4e9c, 0)
    show(22, 0x111111, 0)
    show(23, 0x00a000, 0)

    left, bottom = -3.0, -8.0
    right, upper = die_width + 34.0, die_height + 11.0
    view.save_image_with_options(path, int((right - left) * PIXELS_PER_UM), int((upper - bottom) * PIXELS_PER_UM),
                                 0, 1, 0, db.DBox(left, bottom, right, upper), False)


# Tables

def simple_table(header, rows):
    """A table in reStructuredText's simple form, which reads as well in a terminal."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, '']


def pair(first, second):
    return '-' if first is None else '%.2f / %.2f' % (first, second)


def release_table(summary):
    title = 'Release %s' % summary['release']
    lines = [title, '-' * len(title), '',
             'Global route of %s, on gcells of %.2f um. The router\'s report %s lists %s edges over the adjusted '
             'capacity.' % (summary['database'], summary['gcell_um'], summary['report'] or '(none)',
                            summary['report_entries'] if summary['report_entries'] is not None else 'no'), '']
    rows = []
    for name in REGION_ORDER:
        row = summary['table'].get(name)
        if row:
            rows.append([name, '%.0f' % row['area_um2'], '%.0f' % row['cell_area_um2'], '%.1f' % (row['wire_um'] / 1000),
                         number(row['wire_per_area'], 2), number(row['wire_per_cell_area'], 2),
                         '-' if row['over_report'] is None else row['over_report'], row['over_grid'],
                         pair(row['worst'] and row['worst']['mean'], row['worst'] and row['worst']['p99'])])
    lines += simple_table(['Region', 'Area um2', 'Cells um2', 'Wire mm', 'Wire/um2', 'Wire/cell um2', 'Over (report)',
                           'Over (grid)', 'Worst layer mean / p99'], rows)
    rows = []
    for name in REGION_ORDER:
        row = summary['table'].get(name)
        if row:
            rows.append([name] + [pair(row['layers'][layer]['mean'], row['layers'][layer]['p99'])
                                  if row['layers'][layer]['mean'] is not None else 'blocked' for layer in LAYERS])
    lines += ['Demand over free tracks by layer, mean / p99 over the gcells of the region:', '']
    lines += simple_table(['Region'] + list(LAYERS), rows)
    rows = []
    for position, spot in enumerate(summary['hot_spots'], 1):
        rows.append([str(position), '%.1f to %.1f' % (spot['x0_um'], spot['x1_um']), '%.1f to %.1f' % (spot['y0_um'], spot['y1_um']),
                     spot['region'], spot['layers'], '%.2f' % spot['peak'], '%d/%d' % (spot['over_report'], spot['over_grid']),
                     '%d/%d' % (spot['nets'], spot['sram_nets']), spot['units']])
    lines += ['Hot spots, where a layer reaches %.2f of its free tracks or passes the router\'s capacity (x and y in '
              'um from the core\'s lower left corner; edges over by the report and the grid; nets in all and to an '
              'SRAM pin; units by nets, "flat names" for nets between cells outside any unit). The map marks those '
              'with edges over capacity by their number:'
              % summary['hot_spot_limit'], '']
    lines += simple_table(['#', 'x', 'y', 'Region', 'Hot edges by layer', 'Peak', 'Over', 'Nets/SRAM', 'Units'], rows)
    agreement = ', '.join('%s %.1f%%' % (layer, 100 * summary['capacity_agreement'][layer]) for layer in LAYERS)
    escapes = ', '.join('%d on %s' % (figures['demand_on_blocked'], layer)
                        for layer, figures in summary['table']['block']['layers'].items() if figures['demand_on_blocked'])
    lines += ['Free tracks less the reserve equal the router\'s own capacity on this share of gcell edges: %s.'
              % agreement, '']
    if escapes:
        lines += ['Edges that an SRAM obstruction covers but its pin wires leave through are left out of the ratios: '
                  '%s.' % escapes, '']
    return lines


# Comparison of two releases

def compare(arguments):
    summaries = []
    for folder in (arguments.base, arguments.derivative):
        path = os.path.join(folder, 'summary.json')
        if not os.path.isfile(path):
            fail('no figures in %s' % folder)
        summaries.append(json.load(open(path)))
    base, derivative = summaries
    lines = ['Global-route congestion by region', '=================================', '',
             'Demand is the wires that cross a gcell edge on a layer, from the guides that the route stage saved '
             'after its last global route, a wire under the clock\'s double-spacing rule counting three tracks. '
             'Free tracks are the layer\'s tracks in the gcell less those that an SRAM, a supply wire or via, or a '
             'cell\'s obstruction or signal pin blocks. The router keeps %.0f%% of them in reserve, so a ratio above %.2f is over its '
             'adjusted capacity. Wire is the global route\'s length on M2 to M7.'
             % (100 * derivative['adjustment'], 1 - derivative['adjustment']), '']
    for summary in summaries:
        lines += release_table(summary)
    title = 'Release %s against release %s' % (derivative['release'], base['release'])
    lines += [title, '-' * len(title), '']
    rows = []
    ratios = {}
    for name in REGION_ORDER:
        old = base['table'].get(name)
        new = derivative['table'].get(name)
        if not old or not new:
            continue
        figures = {key: divide(new[key], old[key]) for key in ('wire_per_cell_area', 'wire_per_area', 'cell_density')}
        figures['worst_mean'] = divide(new['worst'] and new['worst']['mean'], old['worst'] and old['worst']['mean'])
        figures['worst_p99'] = divide(new['worst'] and new['worst']['p99'], old['worst'] and old['worst']['p99'])
        ratios[name] = figures
        rows.append([name] + [number(figures[key], 2) for key in
                              ('wire_per_cell_area', 'wire_per_area', 'cell_density', 'worst_mean', 'worst_p99')])
    lines += simple_table(['Region', 'Wire/cell um2', 'Wire/um2', 'Cell density', 'Worst mean', 'Worst p99'], rows)
    with open(arguments.out, 'w') as output:
        output.write('\n'.join(lines))
    with open(os.path.splitext(arguments.out)[0] + '_ratios.json', 'w') as output:
        json.dump(ratios, output, indent=1)
    print('\n'.join(lines))


def divide(numerator, denominator):
    return numerator / denominator if numerator is not None and denominator else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('measure', help='congestion by region of one routed stage')
    one.add_argument('--release', required=True)
    one.add_argument('--database', required=True, help='database saved after a global route')
    one.add_argument('--def', dest='def_file', required=True, help='DEF of the same database, for the SRAMs')
    one.add_argument('--report', help="the router's congestion report of the same global route")
    one.add_argument('--settings', default='', help="the derivative's settings file, if any")
    one.add_argument('--run', required=True, help="the router's command line for one Tcl script")
    one.add_argument('--adjustment', type=float, default=0.25, help='the layer adjustment of the global route')
    one.add_argument('--hot-spots', type=int, default=8)
    one.add_argument('--timeout', type=int, default=1200)
    one.add_argument('--out', required=True)
    two = commands.add_parser('compare', help='table of two releases with ratios')
    two.add_argument('base')
    two.add_argument('derivative')
    two.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        for path in [getattr(arguments, name, None) for name in ('database', 'def_file', 'report', 'settings')]:
            if path and not os.path.isfile(path):
                fail('no file %s' % path)
        if arguments.command == 'measure':
            summary = measure(arguments)
            core = summary['table']['block']
            reported = ('%d in the report, ' % summary['report_entries']) if summary['report_entries'] is not None else ''
            print('PASS congestion: release %s, edges over the adjusted capacity %s%d on the grid, %.3f um of wire '
                  'per um2 of cells, written to %s'
                  % (summary['release'], reported, core['over_grid'], core['wire_per_cell_area'], arguments.out))
        else:
            compare(arguments)
    except Failure as failure:
        print('FAIL congestion: %s' % failure)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
