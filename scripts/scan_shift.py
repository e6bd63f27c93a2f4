#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist through all 16 chains, checked at scan_out.

Before it simulates, every scan flop (SDF*) of the netlist must be on exactly one chain of the chain
file and every flop of the chain file must be a scan flop of the netlist. A spare flip-flop (an
instance named spare_*) whose SE a tie cell holds is unused and exempt. A used one, whose SE is not
held, must sit between two rising-edge core_clk flops of the chain file, never next to a lockup
latch, a chain port or a flop of another clock or edge, and its CLK net must reach rising-edge
core_clk flops alone."""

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
            chains.append({'index': int(words[1]), 'flops': int(words[5]), 'latches': int(words[7]), 'edges': [], 'entries': []})
        elif chains and len(words) == 4 and words[3] in ('rise', 'fall', 'latch'):
            chains[-1]['edges'].append(words[3])
            chains[-1]['entries'].append((words[0], words[2], words[3]))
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
SPARE_REASON = 'a tie cell holds their SE, so they never shift'
SPARE_GROUP = 'core_clk rise'
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def read_netlist(netlist):
    """Scan flops with their pins, and the nets that tie cells drive."""
    scan_flops, tie_nets = {}, set()
    for match in INSTANCE.finditer(open(netlist).read()):
        master, name, body = match.groups()
        if master.startswith('SDF'):
            scan_flops[name.lstrip('\\')] = dict(PIN.findall(body))
        elif master.startswith(('TIEHI', 'TIELO')):
            tie_nets.update(net for pin, net in PIN.findall(body))
    return scan_flops, tie_nets


def spare_place(spare, chain, position, scan_flops, groups):
    """Faults of a used spare's neighbours on its chain and of its clock net, and a line that names them."""
    entries = chain['entries']
    faults = []
    if groups[spare] != SPARE_GROUP:
        faults.append('used spare %s is listed as %s, not %s' % (spare, groups[spare], SPARE_GROUP))
    sides = []
    for side, index, port in (('before', position - 1, 'scan_in'), ('after', position + 1, 'scan_out')):
        name = entries[index][0] if 0 <= index < len(entries) else port
        found = groups.get(name, 'the chain port')
        if found != SPARE_GROUP:
            faults.append('used spare %s on chain %d has %s it %s (%s), %snot a rising-edge core_clk flop'
                          % (spare, chain['index'], side, name, found, 'a lockup latch, ' if found.endswith(' latch') else ''))
        sides.append('%s (%s)' % (name, found))

    # The other registers on its CLK net, by their group in the chain file
    clock_net = scan_flops[spare].get('CLK')
    sharing = collections.Counter(groups.get(name, 'no chain') for name, pins in scan_flops.items()
                                  if name != spare and pins.get('CLK') == clock_net)
    if set(sharing) != {SPARE_GROUP}:
        faults.append('used spare %s has CLK on %s, which reaches %s' % (
            spare, clock_net, ', '.join('%d flops of %s' % (count, key) for key, count in sorted(sharing.items()))
            or 'no other scan flop'))
    line = 'used spare %s on chain %d at %d of %d entries, between %s and %s; CLK on %s with %s' % (
        spare, chain['index'], position + 1, len(entries), sides[0], sides[1], clock_net,
        ', '.join('%d other flops of %s' % (count, key) for key, count in sorted(sharing.items())) or 'no other flop')
    return faults, line


def chain_cover(netlist, chains):
    """Faults of the chain file against the netlist's scan flops, a line on each used spare, and the
    number of unused spares exempt."""
    scan_flops, tie_nets = read_netlist(netlist)
    listed = collections.Counter(name for chain in chains for name, clock, edge in chain['entries'] if edge != 'latch')
    groups = {name: '%s %s' % (clock, edge) for chain in chains for name, clock, edge in chain['entries']}
    places = {}
    for chain in chains:
        for position, entry in enumerate(chain['entries']):
            places.setdefault(entry[0], (chain, position))
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    unused = {name for name in spares if scan_flops[name].get('SE') in tie_nets}
    faults = ['%s is on %d chains' % (name, count) for name, count in sorted(listed.items()) if count > 1]
    faults += ['%s is on a chain but is no scan flop of the netlist' % name for name in sorted(set(listed) - set(scan_flops))]
    faults += ['%s is on no chain' % name for name in sorted(set(scan_flops) - spares - set(listed))]
    faults += ['spare %s is on a chain, but its SE is on the tie net %s, so it cannot shift' % (name, scan_flops[name]['SE'])
               for name in sorted(unused & set(listed))]
    lines = []
    for name in sorted(spares - unused):
        if name not in listed:
            faults.append('used spare %s (SE on %s) is on no chain' % (name, scan_flops[name].get('SE', 'no net')))
            continue
        spare_faults, line = spare_place(name, *places[name], scan_flops, groups)
        faults += spare_faults
        lines.append(line)
    if not scan_flops:
        faults.append('no scan flop in %s' % netlist)
    return faults, lines, len(unused)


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

    # The chains are stitched at placement, so a chain file newer than the database belongs to another
    # run of the flow. A metal-only change stitches a spare in and writes its own chain file beside its
    # database, so a chain file may be as new as the one there.
    if os.path.getmtime(netlist) < os.path.getmtime(database):
        return check_common.verdict('scan_shift', False, '%s is older than %s' % (netlist, database))
    own_chains = os.path.join(os.path.dirname(database), 'scan_chains.txt')
    newest = max(os.path.getmtime(path) for path in (database, own_chains) if os.path.isfile(path))
    if os.path.getmtime(chain_file) > newest:
        return check_common.verdict('scan_shift', False, '%s is newer than %s and any chain file beside it, so it is of '
                                    'another run' % (chain_file, database))

    try:
        chains = read_chains(chain_file)
        cycles = [shift_cycles(chain) for chain in chains]
    except ValueError as error:
        return check_common.verdict('scan_shift', False, str(error))

    faults, lines, unused = chain_cover(netlist, chains)
    for line in lines:
        print('scan_shift: %s' % line)
    if faults:
        return check_common.verdict('scan_shift', False, '%d faults of the chain file, first: %s (%s with %s)'
                                    % (len(faults), '; '.join(faults[:3]), netlist, chain_file))
    if unused:
        print('scan_shift: %d unused %s* scan flops exempt from the chains: %s' % (unused, SPARE_PREFIX, SPARE_REASON))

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
