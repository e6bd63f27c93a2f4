#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the scan chains to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import subprocess
import sys
import tomllib
from decimal import Decimal


def read_settings(path, derivative=None):
    """Sources the settings in Tcl as the flow does, a derivative's own file through FLOW_SETTINGS."""
    environment = dict(os.environ)
    environment.setdefault('FLOW_HOME', '/opt/orfs/flow')
    environment.pop('FLOW_SETTINGS', None)
    if derivative:
        environment['FLOW_SETTINGS'] = derivative
    # tclsh reading stdin goes on after an error and exits with 0, so the error is caught here
    script = r"""
if {[catch {source {%s}} message]} {
  puts stderr $message
  exit 1
}
foreach name [lsort [info globals]] {
  if {![array exists ::$name]} {
    puts "$name\t[set ::$name]"
  }
}
""" % path
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, env=environment, timeout=60)
    if result.returncode != 0:
        raise ValueError('settings %s: %s' % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        if '\t' not in line:
            raise ValueError('settings line not understood: %s' % line)
        name, value = line.split('\t', 1)
        settings[name] = value
    return settings


def read_lef_pins(path, macro):
    """Size of one LEF macro, and its pins with their use and rectangles."""
    size = None
    pins = {}
    inside = False
    name = None
    layer = None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if words[:1] == ['MACRO']:
            inside = words[1] == macro
        elif not inside or not words:
            continue
        elif words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            name = words[1]
            pins[name] = {'use': 'SIGNAL', 'rects': []}
        elif name and words == ['END', name]:
            name = None
        elif name and words[0] == 'USE':
            pins[name]['use'] = words[1]
        elif name and words[0] == 'LAYER':
            layer = words[1]
        elif name and words[0] == 'RECT':
            pins[name]['rects'].append((layer,) + tuple(float(value) for value in words[-4:]))
        elif words == ['END', macro]:
            inside = False
    if size is None or not pins:
        raise ValueError('no macro %s with pins in %s' % (macro, path))
    return size, pins


def lef_pin_shapes(path, macro, dbu):
    """Pin rectangles of one LEF macro in the DEF's database units, from the macro's lower left corner.

    Gives the macro's size, a list of (layer, x0, y0, x1, y1) for each pin, and what could not be read."""
    size = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    faults = []
    inside = False
    name = None
    layer = None

    def units(value):
        scaled = Decimal(value) * dbu
        if scaled != scaled.to_integral_value():
            faults.append('%s: %s um is no whole number of database units' % (name, value))
        return int(scaled)

    for line in open(path):
        words = line.replace(';', ' ').split()
        if words[:1] == ['MACRO']:
            inside = words[1] == macro
        elif not inside or not words:
            continue
        elif name is None and words[0] == 'SIZE':
            size = (Decimal(words[1]), Decimal(words[3]))
        elif name is None and words[0] == 'ORIGIN':
            origin = (Decimal(words[1]), Decimal(words[2]))
        elif words[0] == 'PIN':
            name = words[1]
            pins[name] = []
        elif name and words == ['END', name]:
            name = None
        elif name and words[0] == 'LAYER':
            layer = words[1]
        elif name and words[0] == 'RECT':
            x0, y0, x1, y1 = (Decimal(value) for value in words[-4:])
            box = (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
            box = tuple(units(value) for value in box)
            pins[name].append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
        elif name and words[0] in ('POLYGON', 'VIA'):
            faults.append('%s: %s shapes are not compared' % (name, words[0]))
        elif words == ['END', macro]:
            inside = False
    if size is None or not pins:
        raise ValueError('no macro %s with pins in %s' % (macro, path))
    return (units(size[0]), units(size[1])), pins, faults


# A DEF pin shape is turned about its pin's location by the orientation
DEF_PIN_ORIENT = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}
DEF_PIN_SKIPPED = ('NET', 'SPECIAL', 'DIRECTION', 'USE', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY')
DEF_PIN_LAYER = re.compile(r'^LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? '
                           r'\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$')
DEF_PIN_PLACE = re.compile(r'^(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)$')


def def_pin_shapes(path):
    """Pin rectangles of a DEF in its database units, from the die's lower left corner.

    Gives the units, the die size, a list of (layer, x0, y0, x1, y1) for each pin, and what could not be read."""
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    pins = {}
    faults = []
    for entry in def_section(text, 'PINS').split(';'):
        parts = [' '.join(part.split()) for part in re.split(r'(?:^|\s)\+\s', entry)]
        if not parts[0]:
            continue
        match = re.match(r'^- (\S+)$', parts[0])
        if not match:
            faults.append('not understood: %s' % parts[0][:60])
            continue
        name = plain(match.group(1))
        ports = []
        for part in parts[1:]:
            keyword = part.split()[0]
            layer = DEF_PIN_LAYER.match(part)
            place = DEF_PIN_PLACE.match(part)

            # A pin without PORT statements has one port
            if part == 'PORT' or ((layer or place) and not ports):
                ports.append({'shapes': [], 'place': None})
            if part == 'PORT' or keyword in DEF_PIN_SKIPPED or keyword.startswith('ANTENNA'):
                continue
            if layer:
                ports[-1]['shapes'].append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
            elif place and place.group(3) in DEF_PIN_ORIENT:
                ports[-1]['place'] = (int(place.group(1)), int(place.group(2)), place.group(3))
            else:
                faults.append('%s: not understood: %s' % (name, part[:60]))
        shapes = []
        for port in ports:
            if port['shapes'] and port['place'] is None:
                faults.append('%s: a port with shapes and no location' % name)
                continue
            for layer, x0, y0, x1, y1 in port['shapes']:
                x, y, orient = port['place']
                corners = [DEF_PIN_ORIENT[orient](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
                xs = [x + cx - die[0] for cx, _ in corners]
                ys = [y + cy - die[1] for _, cy in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name] = shapes
    return dbu, (die[2] - die[0], die[3] - die[1]), pins, faults


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
                sizes[name] = {'class': '', 'size': None}
            elif name and words[:1] == ['CLASS']:
                sizes[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif name and words[:1] == ['SIZE'] and len(words) >= 4:
                sizes[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ['END', name]:
                name = None
    return sizes


def def_section(text, name):
    match = re.search(r'^%s\b.*?;(.*?)^END %s' % (name, name), text, re.S | re.M)
    return match.group(1) if match else ''


class Def:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
        self.die = [int(value) / self.dbu for value in die.groups()]

        self.rows = []
        for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu))

        # Pitch of the horizontal M4 tracks, onto which the SRAMs are moved
        track = re.search(r'^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M4 ;', text, re.M)
        self.m4_pitch = int(track.group(3)) / self.dbu if track else None
        self.m4_tracks = tuple(int(value) for value in track.groups()) if track else None

        self.components = {}
        for entry in def_section(text, 'COMPONENTS').split(';'):
            match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
            if not match:
                continue
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
            self.components[match.group(1)] = {
                'master': match.group(2),
                'status': place.group(1) if place else 'UNPLACED',
                'x': int(place.group(2)) / self.dbu if place else None,
                'y': int(place.group(3)) / self.dbu if place else None,
                'orient': place.group(4) if place else None,
            }

        self.pins = {}
        for entry in def_section(text, 'PINS').split(';'):
            match = re.search(r'-\s+(\S+)\s+\+\s+NET', entry)
            if not match:
                continue
            layers = re.findall(r'\+\s+LAYER\s+(\S+)', entry)
            place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
            self.pins[match.group(1)] = {
                'layers': layers,
                'x': int(place.group(2)) / self.dbu if place else None,
                'y': int(place.group(3)) / self.dbu if place else None,
            }

        self.blockages = []
        for match in re.finditer(r'PLACEMENT\s+\+\s+PARTIAL\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                 def_section(text, 'BLOCKAGES')):
            density = float(match.group(1))
            box = [int(value) / self.dbu for value in match.groups()[1:]]
            self.blockages.append((density, box))

        special = def_section(text, 'SPECIALNETS')
        self.special_layers = set(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', special))
        self.special_vias = set(re.findall(r'\)\s+(VIA\w+|\w+_VIA\w*)', special))
        self.signal_layers = set(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', def_section(text, 'NETS')))

    def core(self, margin):
        return (self.die[0] + margin, self.die[1] + margin, self.die[2] - margin, self.die[3] - margin)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


ORIENT_MY = 'FN'
ORIENT_R0 = 'N'
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def box_of(component, sizes):
    width, height = sizes[component['master']]['size']
    if component['orient'] in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, origin, step):
    steps = (value - origin) / step
    return abs(steps - round(steps)) < 1e-6


def above_row(value, origin, row_height, pitch):
    offset = (value - origin) - math.floor((value - origin) / row_height + 1e-6) * row_height
    return -1e-6 <= offset < pitch - 1e-6


def plain(name):
    return name.replace('\\', '')


def check_outline(checker, floorplan, settings, die_goal):
    site_width = float(settings['site_width'])
    row_height = float(settings['row_height'])
    margin = float(settings['core_margin'])
    sites = int(settings['core_sites'])
    rows = int(settings['core_rows'])
    aspect_target = float(settings['die_aspect'])
    resolution = 1 / floorplan.dbu

    die = floorplan.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    area = width * height
    aspect = width / height
    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[1] for row in floorplan.rows) + row_height)
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    site_count = (core[2] - core[0]) / site_width
    row_count = len({row[1] for row in floorplan.rows})
    planned_width = sites * site_width + 2 * margin
    planned_height = rows * row_height + 2 * margin

    # Whole sites and rows move the aspect by at most one site and one row
    rounding = (site_width + aspect_target * row_height) / height
    faults = []
    if abs(width - planned_width) > resolution or abs(height - planned_height) > resolution:
        faults.append('die planned %.3f x %.3f um' % (planned_width, planned_height))
    if abs(site_count - sites) > 1e-6 or row_count != rows or abs(core[3] - core[1] - rows * row_height) > resolution:
        faults.append('core planned %d sites by %d rows' % (sites, rows))
    if any(abs(value - margin) > resolution for value in margins):
        faults.append('core margins %s um, planned %.2f' % (', '.join('%.3f' % value for value in margins), margin))
    if abs(aspect - aspect_target) > rounding:
        faults.append('aspect planned %.1f:1 within %.4f' % (aspect_target, rounding))
    if die_goal is None:
        faults.append('no die area goal in the sign-off configuration')
    elif area > die_goal + 1e-6:
        faults.append('die area over its goal')
    checker.check('outline', not faults,
                  'die %.3f x %.3f um (%.1f um2, goal at most %s), core %.0f sites by %d rows, margin %.3f um, %.4f:1%s'
                  % (width, height, area, '%.0f' % die_goal if die_goal else 'none', site_count, row_count,
                     min(margins), aspect, '; ' + '; '.join(faults) if faults else ''))


def check_sram_spacing(checker, floorplan, sizes, settings):
    core = floorplan.core(float(settings['core_margin']))
    halo = float(settings['macro_halo'])
    pitch = round(float(settings['buffer_bank_pitch']) * floorplan.dbu)
    srams = sorted((name, component) for name, component in floorplan.components.items()
                   if sizes[component['master']]['class'].startswith('BLOCK'))
    boxes = {name: box_of(component, sizes) for name, component in srams}
    outside = [plain(name) for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]

    # The one exception: banks of a column, one above the other at the bank pitch, closer than the halo
    def stacked(first, second, gap_y):
        return (first['master'] == second['master'] == settings['buffer_sram']
                and round(first['x'] * floorplan.dbu) == round(second['x'] * floorplan.dbu)
                and first['orient'] == second['orient']
                and abs(round(first['y'] * floorplan.dbu) - round(second['y'] * floorplan.dbu)) == pitch
                and gap_y > -0.5 / floorplan.dbu)

    close = []
    stacked_pairs = 0
    for index, (name, component) in enumerate(srams):
        for other, other_component in srams[index + 1:]:
            box = boxes[name]
            other_box = boxes[other]
            gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
            gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
            if max(gap_x, gap_y) >= halo - 1e-6:
                continue
            if stacked(component, other_component, gap_y):
                stacked_pairs += 1
                continue
            gap = max(gap_x, gap_y)
            close.append('%s and %s %s' % (plain(name), plain(other), 'overlap by %.3f um' % -gap if gap < 0 else '%.3f um apart' % gap))
    ok = not close and not outside
    checker.check('sram_spacing', ok,
                  '%d SRAMs inside the core and at least %.2f um apart, except %d pairs of buffer banks at the bank pitch of %.3f um'
                  % (len(srams), halo, stacked_pairs, pitch / floorplan.dbu) if ok
                  else 'closer than %.2f um: %s; outside the core: %s' % (halo, '; '.join(close[:4]) or 'none', outside or 'none'))


def bank_pins(lef_dir, master, dbu):
    """Heights of the M4 signal pins' centres above the bottom of the bank, in half database units."""
    (_, height), pins = read_lef_pins(os.path.join(lef_dir, '%s.lef' % master), master)
    centres = [round((rect[2] + rect[4]) * dbu) for pin in pins.values() if pin['use'] == 'SIGNAL'
               for rect in pin['rects'] if rect[0] == 'M4']
    return centres, round(2 * height * dbu)


def pins_off_track(component, pins, tracks, dbu):
    """Number of a bank's M4 signal pins whose centres miss the horizontal M4 tracks."""
    centres, height = pins
    origin, count, step = tracks
    bottom = 2 * round(component['y'] * dbu)
    if component['orient'] in ('N', 'FN'):
        heights = [bottom + centre for centre in centres]
    elif component['orient'] in ('S', 'FS'):
        heights = [bottom + height - centre for centre in centres]
    else:
        return len(centres)
    return len([value for value in heights if (value - 2 * origin) % (2 * step)
                or not 2 * origin <= value <= 2 * (origin + (count - 1) * step)])


def check_bank_columns(checker, floorplan, settings, lef_dir):
    master = settings['buffer_sram']
    dbu = floorplan.dbu
    pitch = round(float(settings['buffer_bank_pitch']) * dbu)
    banks = {name: component for name, component in floorplan.components.items() if component['master'] == master}
    if floorplan.m4_tracks is None:
        checker.check('buffer_columns', False, 'the floorplan DEF has no M4 tracks')
        return
    pins = bank_pins(lef_dir, master, dbu)
    columns = {}
    for name, component in banks.items():
        columns.setdefault(round(component['x'] * dbu), []).append(name)

    faults = []
    if len(banks) != 6 or sorted(len(names) for names in columns.values()) != [3, 3]:
        faults.append('%d banks in columns of %s, two columns of three expected'
                      % (len(banks), sorted(len(names) for names in columns.values())))
    for x, names in sorted(columns.items()):
        names.sort(key=lambda name: banks[name]['y'])
        steps = [round((banks[upper]['y'] - banks[lower]['y']) * dbu) for lower, upper in zip(names, names[1:])]
        if any(step != pitch or 2 * step < pins[1] for step in steps):
            faults.append('column at x %.3f um in steps of %s um with gaps of %s um, the bank pitch of %.3f um '
                          'expected (banks %.3f um tall)'
                          % (x / dbu, ', '.join('%.3f' % (step / dbu) for step in steps),
                             ', '.join('%.3f' % ((step - pins[1] / 2) / dbu) for step in steps), pitch / dbu, pins[1] / 2 / dbu))
        if len({banks[name]['orient'] for name in names}) != 1:
            faults.append('column at x %.3f um mixes orientations' % (x / dbu))
    for name in sorted(banks):
        missed = pins_off_track(banks[name], pins, floorplan.m4_tracks, dbu)
        if missed:
            faults.append('%d of %d M4 pins of %s off the M4 tracks' % (missed, len(pins[0]), plain(name)))
    origin, _, step = floorplan.m4_tracks
    checker.check('buffer_columns', not faults,
                  '%d columns of %d banks at a pitch of %.3f um, all %d M4 signal pins of each on the M4 tracks (%.3f um from %.3f)'
                  % (len(columns), len(banks) // max(len(columns), 1), pitch / dbu, len(pins[0]), step / dbu, origin / dbu)
                  if not faults else '; '.join(faults))


def check_floorplan(checker, floorplan, sizes, settings, die_goal, lef_dir):
    core = floorplan.core(float(settings['core_margin']))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    tap_area = 0.0
    for component in floorplan.components.values():
        lef = sizes.get(component['master'])
        if lef is None or lef['size'] is None:
            checker.check('start_utilization', False, 'no LEF size for %s' % component['master'])
            return
        area = lef['size'][0] * lef['size'][1]
        if lef['class'].startswith('BLOCK'):
            macro_area += area
        elif 'WELLTAP' not in lef['class'] and 'ENDCAP' not in lef['class']:
            cell_area += area
        else:
            tap_area += area
    row_height = float(settings['row_height'])
    outside = [row for row in floorplan.rows if row[0] < core[0] - 1e-6 or row[2] > core[2] + 1e-6
               or row[1] < core[1] - 1e-6 or row[3] + row_height > core[3] + 1e-6]
    checker.check('rows_in_core', floorplan.rows and not outside, '%d rows inside the core' % len(floorplan.rows))
    utilization = (cell_area + macro_area) / core_area

    if 'core_sites' in settings:
        check_outline(checker, floorplan, settings, die_goal)

        # A fixed outline has no utilization target. What still binds is the placer's: the cells
        # must fit the rows left beside the SRAMs and taps at the placement density.
        free_area = sum((row[2] - row[0]) * row_height for row in floorplan.rows) - tap_area
        density = float(settings['place_density'])
        limit = (macro_area + density * free_area) / core_area
        checker.check('start_utilization', utilization <= limit,
                      '%.2f%% of the core (cells %.0f um2, macros %.0f um2), at most %.2f%%, at which the cells '
                      'would fill the %.0f um2 of free rows to the placement density of %.0f%% (now %.1f%%)'
                      % (100 * utilization, cell_area, macro_area, 100 * limit, free_area, 100 * density,
                         100 * cell_area / free_area))
    else:
        target = float(settings['start_utilization'])
        checker.check('start_utilization', abs(utilization - target) <= 0.02,
                      '%.2f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%% +- 2'
                      % (100 * utilization, cell_area, macro_area, 100 * target))

        die = floorplan.die
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        checker.check('die_aspect', abs(aspect - float(settings['die_aspect'])) <= 0.05,
                      'die %.3f x %.3f um, %.3f:1' % (die[2] - die[0], die[3] - die[1], aspect))

    halo = float(settings['macro_halo'])
    blocked = []
    for name, component in floorplan.components.items():
        if not sizes[component['master']]['class'].startswith('BLOCK'):
            continue
        box = box_of(component, sizes)
        keep_out = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        rows = [row for row in floorplan.rows if overlaps(keep_out, (row[0], row[1], row[2], row[1] + float(settings['row_height'])))]
        if rows:
            blocked.append(name)
    checker.check('macro_halo', not blocked, 'no row within %.2f um of an SRAM' % halo if not blocked
                  else 'rows inside the halo of %s' % ', '.join(blocked))

    if 'buffer_bank_pitch' in settings:
        check_sram_spacing(checker, floorplan, sizes, settings)
        check_bank_columns(checker, floorplan, settings, lef_dir)

    density = float(settings['channel_max_density'])
    channels = [box for value, box in floorplan.blockages if abs(value - density) < 1e-6]
    checker.check('channel_density_caps', len(channels) == 2,
                  '%d placement blockages of %.0f%% in the floorplan, 2 expected' % (len(channels), density))

    if 'pin_place_lef' in settings:
        check_pin_positions(checker, 'floorplan', floorplan, settings)


def check_macros(checker, placed, sizes, settings, lef_dir):
    core = placed.core(float(settings['core_margin']))
    scale = (core[2] - core[0]) / float(settings['region_core_width'])
    site_width = float(settings['site_width'])
    row_height = float(settings['row_height'])
    groups = [
        ('buffer', settings['buffer_sram'], 6, settings['buffer_region'], float(settings['buffer_channel'])),
        ('sequence', settings['sequence_sram'], 2, settings['sequence_region'], float(settings['sequence_channel'])),
    ]
    for label, master, count, region, channel in groups:
        found = {name: component for name, component in placed.components.items() if component['master'] == master}
        if len(found) != count:
            checker.check('%s_srams' % label, False, '%d %s found, %d expected' % (len(found), master, count))
            continue
        low, high = (core[0] + scale * float(value) for value in region.split())
        boxes = {name: box_of(component, sizes) for name, component in found.items()}
        outside = [name for name, box in boxes.items() if box[0] < low - 0.5 or box[2] > high + 0.5]
        checker.check('%s_region' % label, not outside,
                      'x %.1f to %.1f um' % (low, high) if not outside else 'outside x %.1f to %.1f: %s' % (low, high, outside))

        # Each SRAM sits on a site and less than one M4 track above a row, where the flow moved it
        # so that its M4 pins lie on the tracks
        if placed.m4_pitch is None:
            checker.check('%s_grid' % label, False, 'the placed DEF has no M4 tracks')
            continue
        if label == 'buffer' and 'buffer_bank_pitch' in settings:
            # Abutted banks sit off the rows, so their pins are held to the tracks directly
            pins = bank_pins(lef_dir, master, placed.dbu)
            off_grid = [plain(name) for name, component in sorted(found.items())
                        if component['status'] != 'FIXED' or not on_grid(component['x'], core[0], site_width)
                        or pins_off_track(component, pins, placed.m4_tracks, placed.dbu)]
            checker.check('buffer_grid', not off_grid,
                          'fixed, on sites and every M4 signal pin on an M4 track (%.3f um)' % placed.m4_pitch if not off_grid
                          else 'off sites or tracks, or not fixed: %s' % off_grid)
        else:
            off_grid = [name for name, component in found.items()
                        if component['status'] != 'FIXED'
                        or not on_grid(component['x'], core[0], site_width)
                        or not above_row(component['y'], core[1], row_height, placed.m4_pitch)]
            checker.check('%s_grid' % label, not off_grid,
                          'fixed, on sites and less than one M4 track (%.3f um) above a row' % placed.m4_pitch if not off_grid
                          else 'off grid or not fixed: %s' % off_grid)

        middle = (low + high) / 2
        west = [name for name, box in boxes.items() if box[2] <= middle]
        east = [name for name, box in boxes.items() if box[0] >= middle]
        wrong = [name for name in west if found[name]['orient'] != ORIENT_MY]
        wrong += [name for name in east if found[name]['orient'] != ORIENT_R0]
        gap = min(boxes[name][0] for name in east) - max(boxes[name][2] for name in west) if west and east else 0
        ok = len(west) == len(east) == count // 2 and not wrong and gap >= channel
        checker.check('%s_orientation' % label, ok,
                      'pin edges face a %.2f um channel (at least %.1f)' % (gap, channel) if ok
                      else 'west %d, east %d, wrong orientation %s, channel %.2f um' % (len(west), len(east), wrong, gap))
        if label == 'sequence':
            lifted = [name for name, box in boxes.items() if not -1e-6 <= box[1] - core[1] < placed.m4_pitch - 1e-6]
            checker.check('sequence_south_edge', not lifted,
                          'on the south edge of the core, within one M4 track' if not lifted else 'not on the south edge: %s' % lifted)

    halo = float(settings['macro_halo'])
    macros = [box_of(component, sizes) for component in placed.components.values()
              if sizes[component['master']]['class'].startswith('BLOCK')]
    intruders = []
    for name, component in placed.components.items():
        lef = sizes[component['master']]
        if lef['class'].startswith('BLOCK') or component['x'] is None:
            continue
        box = box_of(component, sizes)
        for macro in macros:
            if overlaps(box, (macro[0] - halo + 1e-3, macro[1] - halo + 1e-3, macro[2] + halo - 1e-3, macro[3] + halo - 1e-3)):
                intruders.append(name)
                break
    checker.check('halo_keep_out', not intruders, 'no cell within %.2f um of an SRAM' % halo if not intruders
                  else '%d cells inside SRAM halos, such as %s' % (len(intruders), intruders[:3]))


def check_pin_order(checker, placed, settings, side):
    (width, height), pins = read_lef_pins(settings['pin_order_lef'], settings['design'])
    supplies = {name for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND')}

    def lef_edge(pin):
        _, x0, y0, x1, y1 = pin['rects'][0]
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        distances = {'west': x, 'east': width - x, 'south': y, 'north': height - y}
        edge = min(distances, key=distances.get)
        return edge, x if edge in ('south', 'north') else y

    reference = {name: lef_edge(pin) for name, pin in pins.items() if name not in supplies and pin['rects']}
    current = {}
    for name, pin in placed.pins.items():
        if name not in supplies:
            edge = side(pin)
            current[name] = (edge, pin['x'] if edge in ('south', 'north') else pin['y'])
    missing = sorted(set(reference) - set(current))
    extra = sorted(set(current) - set(reference))
    moved = sorted('%s %s, was %s' % (name, current[name][0], reference[name][0])
                   for name in set(reference) & set(current) if current[name][0] != reference[name][0])

    faults = []
    counts = []
    for edge in ('west', 'east', 'north', 'south'):
        before = [name for name in sorted(reference, key=lambda name: reference[name][1])
                  if reference[name][0] == edge and name in current]
        now = [name for name in sorted(current, key=lambda name: current[name][1])
               if current[name][0] == edge and name in reference]
        counts.append('%s %d' % (edge, len(now)))
        if before != now:
            first = next((index for index, pair in enumerate(zip(before, now)) if pair[0] != pair[1]), min(len(before), len(now)))
            wrong = len([index for index, pair in enumerate(zip(before, now)) if pair[0] != pair[1]])
            faults.append('%s: %d of %d places differ, the first is place %d (%s where release 1.1 has %s)'
                          % (edge, wrong, len(before), first + 1, now[first] if first < len(now) else 'nothing',
                             before[first] if first < len(before) else 'nothing'))
    if missing or extra or moved:
        faults.insert(0, 'not in the placed design %s, not in the abstract %s, on another edge %s' % (missing[:3], extra[:3], moved[:3]))
    checker.check('pin_order', not faults,
                  '%d signal pins on the edges of %s and in its order (%s)' % (len(current), settings['pin_order_lef'], ', '.join(counts))
                  if not faults else '; '.join(faults))


def check_pin_positions(checker, label, design, settings):
    abstract = settings['pin_place_lef']
    if not os.path.isfile(abstract):
        checker.check('pin_positions_%s' % label, False, 'no abstract %s' % abstract)
        return
    dbu, die, pins, faults = def_pin_shapes(design.path)
    size, reference, lef_faults = lef_pin_shapes(abstract, settings['design'], dbu)
    faults += lef_faults
    if size != die:
        faults.append('die %d x %d, abstract %d x %d' % (die + size))
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    moved = sorted(name for name in set(reference) & set(pins) if sorted(pins[name]) != sorted(reference[name]))

    def shape(box):
        return '%s (%d %d %d %d)' % box if box else 'nothing'

    differences = []
    for name in moved:
        here = next((box for box in sorted(pins[name]) if box not in reference[name]), None)
        there = next((box for box in sorted(reference[name]) if box not in pins[name]), None)
        if here or there:
            differences.append('%s %s where the abstract has %s' % (name, shape(here), shape(there)))
        else:
            differences.append('%s %d shapes where the abstract has %d' % (name, len(pins[name]), len(reference[name])))
    if missing:
        faults.append("%d of the abstract's pins are missing (%s)" % (len(missing), ', '.join(missing[:5])))
    if extra:
        faults.append('%d pins are not in the abstract (%s)' % (len(extra), ', '.join(extra[:5])))
    if moved:
        faults.append('%d of %d pins differ: %s' % (len(moved), len(pins), '; '.join(differences[:8])))
    shapes = sum(len(boxes) for boxes in pins.values())
    checker.check('pin_positions_%s' % label, not faults,
                  '%d pins with %d shapes, each on the layer and at the rectangle of %s, in units of 1/%d um'
                  % (len(pins), shapes, abstract, dbu) if not faults
                  else 'against %s in units of 1/%d um: %s' % (abstract, dbu, '; '.join(faults)))


def check_pins(checker, placed, settings):
    die = placed.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    core = placed.core(float(settings['core_margin']))
    scale = (core[2] - core[0]) / float(settings['region_core_width'])

    def side(pin):
        if pin['x'] is None:
            return 'unplaced'
        distances = {'west': pin['x'] - die[0], 'east': die[2] - pin['x'], 'south': pin['y'] - die[1], 'north': die[3] - pin['y']}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] < 0.5 else 'inside'

    plan = [
        (['lane_*', 'fwd_clk_*'], 'west'),
        (['sym_*'], 'east'),
        (['return_in*'], 'north'),
        (['return_out*', 'reg_*', 'beam_switch', 'core_clk', 'core_rst_n', 'scan_*'], 'south'),
        (['VDD', 'VSS'], None),
    ]
    misplaced = []
    unplanned = []
    for name, pin in placed.pins.items():
        expected = [edge for patterns, edge in plan if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not expected:
            unplanned.append(name)
        elif expected[0] and side(pin) != expected[0]:
            misplaced.append('%s on %s' % (name, side(pin)))
    checker.check('pin_sides', not misplaced and not unplanned,
                  'all %d pins on their planned side' % len(placed.pins) if not misplaced and not unplanned
                  else 'misplaced %s, not in the plan %s' % (misplaced[:5], unplanned[:5]))

    if 'pin_order_lef' in settings:
        check_pin_order(checker, placed, settings, side)
    if 'pin_place_lef' in settings:
        check_pin_positions(checker, 'placed', placed, settings)

    lane_pins = [pin for name, pin in placed.pins.items() if fnmatch.fnmatchcase(name, 'lane_*') or name.startswith('fwd_clk_')]
    outside = [pin for pin in lane_pins if pin['y'] is None or not (die[1] + height / 3 <= pin['y'] <= die[1] + 2 * height / 3)]
    checker.check('lane_pins_middle_third', lane_pins and not outside, '%d lane pins within y %.1f to %.1f um'
                  % (len(lane_pins), die[1] + height / 3, die[1] + 2 * height / 3))

    for lane in ('i', 'q'):
        clock = placed.pins.get('fwd_clk_%s' % lane)
        data = [pin['y'] for name, pin in placed.pins.items()
                if (name.startswith('lane_%s_data[' % lane) or name == 'lane_%s_valid' % lane) and pin['y'] is not None]
        below = len([y for y in data if clock and y < clock['y']])
        ok = clock is not None and len(data) == 13 and below in (6, 7)
        span = max(data) - min(data) if data else 0
        checker.check('lane_%s_clock_centred' % lane, ok, '%d of 13 data pins below fwd_clk_%s, group %.2f um tall' % (below, lane, span))

    middle = (die[0] + die[2]) / 2
    far = [name for name in ('core_clk', 'core_rst_n') if name not in placed.pins or placed.pins[name]['x'] is None
           or abs(placed.pins[name]['x'] - middle) > 0.02 * width]
    checker.check('core_clock_middle', not far, 'core_clk and core_rst_n within 2% of the middle of the south edge'
                  if not far else 'away from the middle: %s' % far)

    low, high = (core[0] + scale * float(value) for value in settings['return_channel'].split())
    strays = [name for name, pin in placed.pins.items() if name.startswith('return_') and not (low - 0.5 <= pin['x'] <= high + 0.5)]
    checker.check('return_bus_channel', not strays, 'return bus pins within x %.1f to %.1f um' % (low, high) if not strays
                  else '%d return bus pins outside x %.1f to %.1f um' % (len(strays), low, high))


def check_layers(checker, placed, settings):
    top = settings['top_routing_layer']
    limit = layer_index(top)
    used = set()
    for pin in placed.pins.values():
        used.update(pin['layers'])
    used.update(placed.special_layers)
    used.update(placed.signal_layers)
    above = sorted(layer for layer in used if layer_index(layer) > limit)
    via_above = sorted(via for via in placed.special_vias if re.search(r'(M8|M9|V7|V8)', via))
    supply_pins = set(placed.pins.get('VDD', {}).get('layers', [])) | set(placed.pins.get('VSS', {}).get('layers', []))
    settings_top = [settings['signal_layers'].split('-')[-1], settings['clock_layers'].split('-')[-1], top]
    ok = not above and not via_above and supply_pins == {top} and all(layer == 'M7' for layer in settings_top)
    checker.check('routing_layers', ok, 'pins, grid and routing on %s and below, supply pins on %s, flow routes up to %s'
                  % (top, ', '.join(sorted(supply_pins)), ', '.join(settings_top)) if ok
                  else 'above %s: layers %s, vias %s; supply pins on %s; flow settings %s' % (top, above, via_above, sorted(supply_pins), settings_top))


def check_chains(checker, placed, chain_path, settings):
    count = int(settings['scan_chain_count'])
    chains = []
    for line in open(chain_path):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if words[0] == 'chain':
            chains.append({'index': int(words[1]), 'scan_in': words[2], 'scan_out': words[3],
                           'flops': int(words[5]), 'latches': int(words[7]), 'elements': []})
        elif chains and len(words) == 4:
            chains[-1]['elements'].append(words)
        else:
            checker.check('chain_file', False, 'line not understood: %s' % line.strip())
            return
    ports_ok = [chain['index'] for chain in chains] == list(range(count)) and all(
        chain['scan_in'] == '%s[%d]' % (settings['scan_in_port'], chain['index'])
        and chain['scan_out'] == '%s[%d]' % (settings['scan_out_port'], chain['index']) for chain in chains)
    checker.check('chain_count', ports_ok, '%d chains, scan_in[k] to scan_out[k]' % len(chains))
    if not chains:
        return

    lengths = [len([element for element in chain['elements'] if element[3] != 'latch']) for chain in chains]
    headers = all(length == chain['flops'] for length, chain in zip(lengths, chains))
    spread = max(lengths) - min(lengths)
    allowed = max(count, 0.02 * sum(lengths) / len(lengths))
    checker.check('chain_balance', headers and spread <= allowed,
                  'lengths %d to %d flops (spread allowed %.0f)' % (min(lengths), max(lengths), allowed))

    placed_flops = {name.replace('\\', '') for name, component in placed.components.items() if component['master'].startswith('SDF')}
    chained = [element[0] for chain in chains for element in chain['elements'] if element[3] != 'latch']
    missing = placed_flops - set(chained)
    extra = set(chained) - placed_flops
    twice = len(chained) - len(set(chained))
    checker.check('chain_coverage', not missing and not extra and not twice,
                  'every one of %d scan flops once' % len(placed_flops) if not missing and not extra and not twice
                  else '%d scan flops missing (such as %s), %d unknown, %d twice' % (len(missing), sorted(missing)[:2], len(extra), twice))

    faults = []
    for chain in chains:
        previous = None
        latch_seen = False
        for name, master, clock, edge in chain['elements']:
            if edge == 'latch':
                latch_seen = True
                continue
            if previous and (clock, edge) != previous:
                if not latch_seen:
                    faults.append('chain %d changes from %s to %s at %s without a lockup latch' % (chain['index'], previous, (clock, edge), name))
                if previous[1] == 'rise' and edge == 'fall':
                    faults.append('chain %d passes from a rising to a falling edge at %s' % (chain['index'], name))
            previous = (clock, edge)
            latch_seen = False
        last = chain['elements'][-1][0] if chain['elements'] else ''
        if fnmatch.fnmatchcase(last, settings['sync_first_stage_pattern']):
            faults.append('chain %d ends on synchronizer stage %s' % (chain['index'], last))
        if any(fnmatch.fnmatchcase(element[0], settings['reset_sync_pattern']) for element in chain['elements']):
            faults.append('chain %d holds a reset synchronizer' % chain['index'])
    checker.check('chain_domains', not faults, 'clocks and edges change only at lockup latches, no chain ends on a synchronizer'
                  if not faults else '; '.join(faults[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--derivative', help="a derivative's own settings, which override --settings as in the flow")
    parser.add_argument('--signoff', help="the derivative's sign-off configuration, whose goal bounds the die area")
    parser.add_argument('--floorplan', default='build/floorplan/cygnus_demod.def')
    parser.add_argument('--placed', default='build/place/cygnus_demod.def')
    parser.add_argument('--chains', default='build/place/scan_chains.txt')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef'))
    args = parser.parse_args()

    inputs = (args.settings, args.floorplan, args.placed, args.chains) + tuple(path for path in (args.derivative, args.signoff) if path)
    missing = [path for path in inputs if not os.path.isfile(path)]
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, '*.lef')))
    if missing or not lefs:
        print('FAIL inputs: missing %s' % (missing or args.lef_dir))
        print('0 passed, 1 failed')
        return 1

    sizes = read_lef_sizes(lefs)
    checker = Checker()
    try:
        settings = read_settings(args.settings, args.derivative)
        die_goal = None
        if args.signoff:
            goals = tomllib.load(open(args.signoff, 'rb')).get('goal', [])
            die_goal = next((float(goal['max']) for goal in goals if goal.get('figure') == 'die_area_um2'), None)
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        check_floorplan(checker, floorplan, sizes, settings, die_goal, args.lef_dir)
        check_macros(checker, placed, sizes, settings, args.lef_dir)
        check_pins(checker, placed, settings)
        check_layers(checker, placed, settings)
        check_chains(checker, placed, args.chains, settings)
    except (KeyError, ValueError, AttributeError, IndexError, TypeError, OSError, subprocess.SubprocessError,
            tomllib.TOMLDecodeError, ArithmeticError) as error:
        checker.check('inputs', False, 'could not be read: %r' % error)
    print('%d passed, %d failed' % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == '__main__':
    sys.exit(main())
