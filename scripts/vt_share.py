#!/usr/bin/env python3
"""SLVT share of the cells, and utilization at the floorplan and at the latest stage, from their DEF."""

import argparse
import glob
import os
import re
import sys

import check_common
from check_floorplan import Def, read_lef_sizes, read_settings

MAX_SLVT_SHARE = 0.32

# Taps, fillers and decaps are no logic, and a filled core would read as full
PHYSICAL_CLASSES = ('CORE WELLTAP', 'CORE SPACER', 'ENDCAP')


def count(layout, sizes, core_margin):
    core = layout.core(core_margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0
    slvt = 0
    area = 0.0
    for component in layout.components.values():
        lef = sizes.get(component['master'])
        if lef is None or lef['size'] is None:
            raise ValueError('no LEF size for %s' % component['master'])
        if lef['class'].startswith(PHYSICAL_CLASSES):
            continue
        area += lef['size'][0] * lef['size'][1]
        if lef['class'].startswith('BLOCK'):
            continue
        vt = re.search(r'_ASAP7_75t_(R|L|SL)$', component['master'])
        if not vt:
            raise ValueError('%s has no threshold voltage in its name' % component['master'])
        cells += 1
        slvt += vt.group(1) == 'SL'
    return cells, slvt, area / core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--floorplan', default='build/floorplan/cygnus_demod.def')
    parser.add_argument('--def', dest='layout', help='DEF of the stage to judge (default: the latest stage)')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef'))
    args = parser.parse_args()

    stage = check_common.latest_stage()
    layout_path = args.layout or (stage and os.path.join('build', stage, 'cygnus_demod.def'))
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, '*.lef')))
    missing = [path for path in (args.floorplan, layout_path, args.settings) if not path or not os.path.isfile(path)]
    if missing or not lefs:
        return check_common.verdict('vt_share', False, 'missing %s' % (missing or args.lef_dir))

    try:
        sizes = read_lef_sizes(lefs)
        margin = float(read_settings(args.settings)['core_margin'])
        _, _, start = count(Def(args.floorplan), sizes, margin)
        cells, slvt, now = count(Def(layout_path), sizes, margin)
    except (KeyError, ValueError, AttributeError) as error:
        return check_common.verdict('vt_share', False, 'could not read the layouts: %s' % error)
    if cells == 0:
        return check_common.verdict('vt_share', False, 'no cells in %s' % layout_path)

    share = slvt / cells
    return check_common.verdict('vt_share', share <= MAX_SLVT_SHARE,
                                'SLVT %d of %d cells, %.1f%% (max %.0f%%); utilization %.1f%% at the floorplan, %.1f%% in %s'
                                % (slvt, cells, 100 * share, 100 * MAX_SLVT_SHARE, 100 * start, 100 * now, layout_path))


if __name__ == '__main__':
    sys.exit(main())
