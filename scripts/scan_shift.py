#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist through all 16 chains, checked at scan_out.

Before it simulates, every scan flop (SDF*) of the netlist must be on exactly one chain of the chain
file and every flop of the chain file must be a scan flop of the netlist. Spare flip-flops
(instances named spare_*) are exempt by name: they stand outside the chains and the clock trees
until a metal-only change stitches one in and writes a new chain file."""

import argparse
import collections
import glob
import os
import re
import shlex
import sys

import check_common

CHAIN_COUNT = 16


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if words[0] == 'chain' and len(words) == 8 and words[4] == 'flops' and words[6] == 'latches':
            chains.append({'index': int(words[1]), 'flops': int(words[5]), 'latches': int(words[7]), 'edges': [], 'names': []})
        elif chains and len(words) == 4 and words[3] in ('rise', 'fall', 'latch'):
            chains[-1]['edges'].append(words[3])
            chains[-1]['names'].append((words[0], words[3]))
        else:
            raise ValueError('line not understood: %s' % line.strip())
    if [chain['index'] for chain in chains] != list(range(CHAIN_COUNT)):
        raise ValueError('%d chains in %s, not %d in order' % (len(chains), path, CHAIN_COUNT))
    return chains


def shift_cycles(chain):
    """Scan clock cycles from scan_in to scan_out.

    A chain that starts on falling-edge flops takes its first bit half a cycle after it is driven
    and hands it to its rising-edge flops half a cycle later, so it is one cycle shorter than its
    flop count."""
    edges = [edge for edge in chain['edges'] if edge != 'latch']
    if len(edges) != chain['flops'] or len(chain['edges']) - len(edges) != chain['latches'] or not edges:
        raise ValueError('chain %d lists %d flops and %d latches, its header %d and %d'
                         % (chain['index'], len(edges), len(chain['edges']) - len(edges), chain['flops'], chain['latches']))
    if 'rise' in edges and 'fall' in edges[edges.index('rise'):]:
        raise ValueError('chain %d passes from rising to falling-edge flops' % chain['index'])
    return chain['flops'] - (1 if edges[0] == 'fall' and edges[-1] == 'rise' else 0)


SPARE_PREFIX = 'spare_'
SPARE_REASON = 'spare flip-flops stand outside the chains until a metal-only change stitches one in'


def chain_cover(netlist, chains):
    """Faults of the chain file against the netlist's scan flops, and the number of spares exempt."""
    scan_flops = set()
    for match in re.finditer(r'^\s*(SDF\w+)\s+\\?(\S+)\s*\(', open(netlist).read(), re.M):
        scan_flops.add(match.group(2))
    listed = collections.Counter(name for chain in chains for name, edge in chain['names'] if edge != 'latch')
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    faults = ['%s is on %d chains' % (name, count) for name, count in sorted(listed.items()) if count > 1]
    faults += ['%s is on a chain but is no scan flop of the netlist' % name for name in sorted(set(listed) - scan_flops)]
    faults += ['%s is on no chain' % name for name in sorted(scan_flops - spares - set(listed))]
    if not scan_flops:
        faults.append('no scan flop in %s' % netlist)
    return faults, len(spares)


def latest_file(name):
    for stage in reversed(check_common.STAGES):
        path = os.path.join('build', stage, name)
        if os.path.isfile(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--database', help='layout database that the netlist was written from (default: the latest stage)')
    parser.add_argument('--netlist', help='layout netlist (default: written from the latest stage)')
    parser.add_argument('--chains', help='chain file (default: that of the latest stage)')
    parser.add_argument('--models', default='build/checks/models/asap7_cells.v')
    parser.add_argument('--sim', required=True, help="the simulator's command line for a netlist")
    parser.add_argument('--log', default='build/checks/scan_shift/scan_shift.log')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    stage = check_common.latest_stage()
    database = args.database or check_common.stage_database(stage or '')
    netlist = args.netlist or (stage and os.path.join('build/checks', stage, 'cygnus_demod.v'))
    chain_file = args.chains or latest_file('scan_chains.txt')
    srams = sorted(glob.glob('tb/models/*.sv'))
    missing = [path for path in (database, netlist, chain_file, args.models) if not path or not os.path.isfile(path)]
    if missing or not srams:
        return check_common.verdict('scan_shift', False, 'missing %s' % (missing or 'SRAM models in tb/models'))

    # The chains are stitched once, at placement, so a chain file newer than the database belongs to
    # another run of the flow.
    if os.path.getmtime(netlist) < os.path.getmtime(database):
        return check_common.verdict('scan_shift', False, '%s is older than %s' % (netlist, database))
    if os.path.getmtime(chain_file) > os.path.getmtime(database):
        return check_common.verdict('scan_shift', False, '%s is newer than %s, so it is of another run' % (chain_file, database))

    try:
        chains = read_chains(chain_file)
        cycles = [shift_cycles(chain) for chain in chains]
    except ValueError as error:
        return check_common.verdict('scan_shift', False, str(error))

    faults, spares = chain_cover(netlist, chains)
    if faults:
        return check_common.verdict('scan_shift', False, '%d faults of the chain file, first: %s (%s with %s)'
                                    % (len(faults), '; '.join(faults[:3]), netlist, chain_file))
    if spares:
        print('scan_shift: %d %s* scan flops exempt from the chains: %s' % (spares, SPARE_PREFIX, SPARE_REASON))

    plusargs = ['+cycles%d=%d' % (chain['index'], count) for chain, count in zip(chains, cycles)]
    plusargs += ['+flops%d=%d' % (chain['index'], chain['flops']) for chain in chains]
    command = shlex.split(args.sim) + ['--top', 'scan_shift_tb', args.models] + srams + \
        [netlist, 'scripts/scan_shift_tb.sv'] + plusargs
    status = check_common.run_tool(command, args.log, args.timeout)
    line = check_common.verdict_line(args.log, 'scan_shift')
    where = '%s with %s' % (netlist, chain_file)
    if status is None:
        return check_common.verdict('scan_shift', False, 'no end after %d s (%s)' % (args.timeout, where))
    if status != 0 or not line or not line.startswith('PASS'):
        detail = line.split(': ', 1)[1] if line else 'the simulator ended with %d and no verdict, see %s' % (status, args.log)
        return check_common.verdict('scan_shift', False, '%s (%s)' % (detail, where))
    return check_common.verdict('scan_shift', True, '%s (%s)' % (line.split(': ', 1)[1], where))


if __name__ == '__main__':
    sys.exit(main())
