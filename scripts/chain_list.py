import argparse
import collections
import os
import re
import sys

from netlist_reader import Netlist, ReadError

SCAN_WIDTH = 8
BUFFERS = re.compile(r'sg13g2_(buf|dlygate4sd\d)_\d+$')
INVERTERS = re.compile(r'sg13g2_inv_\d+$')
SCAN_FLOPS = re.compile(r'sg13g2_sdf')


class ListError(Exception):
    pass


# FLOW CHAIN LIST
# One line per flop: chain, clock domain, position from scan_in, instance name with the brackets
# escaped as the layout writes them. Every line must read, or the list is refused.
def read_flow_chains(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise ListError(f'{path}: {error.strerror}')
    chains = collections.defaultdict(list)
    domains = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ListError(f'{path}:{number}: cannot read "{line.strip()}"')
        chain = int(fields[0])
        if int(fields[2]) != len(chains[chain]):
            raise ListError(f'{path}:{number}: chain {chain} position {fields[2]} is out of order')
        if domains.setdefault(chain, fields[1]) != fields[1]:
            raise ListError(f'{path}:{number}: chain {chain} changes from {domains[chain]} to {fields[1]}')
        chains[chain].append(re.sub(r'\\(.)', r'\1', fields[3]))
    if not chains:
        raise ListError(f'{path}: no chains')
    if sorted(chains) != list(range(len(chains))) or len(chains) > SCAN_WIDTH:
        raise ListError(f'{path}: chains {sorted(chains)} are not 0 to at most {SCAN_WIDTH - 1}')
    return chains, domains


# NETLIST CONNECTIONS
# Nets joined by an assign are one net. Each net keeps its loads as (instance, pin).
class Connections:
    def __init__(self, netlist):
        self.netlist = netlist
        self.alias = {}
        for target, source in netlist.assigns:
            self.alias[self.net(target)] = self.net(source)
        self.loads = collections.defaultdict(list)
        for instance in netlist.instances.values():
            for pin, nets in instance.pins.items():
                if len(nets) == 1:
                    self.loads[self.net(nets[0])].append((instance, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return self.net(nets[0]) if len(nets) == 1 else None

    # The nets that a net reaches through buffers and inverters, each with its polarity.
    def reached(self, net):
        found = {net: False}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads[current]:
                if pin != 'A':
                    continue
                if BUFFERS.match(instance.cell):
                    output, flips = self.pin_net(instance, 'X'), False
                elif INVERTERS.match(instance.cell):
                    output, flips = self.pin_net(instance, 'Y'), True
                else:
                    continue
                if output is not None and output not in found:
                    found[output] = found[current] != flips
                    pending.append(output)
        return found


# TRACE
# From scan_in the chain goes to the one scan input (SCD) that the net reaches, then on from that
# flop's Q, until the net reaches scan_out. Every step must be unique and keep its polarity.
def trace(connections, chain):
    start = connections.net(f'scan_in[{chain}]')
    end = connections.net(f'scan_out[{chain}]')
    flops = []
    net = start
    seen = set()
    while True:
        reached = connections.reached(net)
        source = flops[-1].name if flops else f'scan_in[{chain}]'
        following = [(instance, inverted) for branch, inverted in reached.items()
                     for instance, pin in connections.loads[branch]
                     if pin == 'SCD' and SCAN_FLOPS.match(instance.cell)]
        if end in reached:
            if following:
                raise ListError(f'{source} drives both scan_out[{chain}] and the scan input of '
                                f'{following[0][0].name}')
            if reached[end]:
                raise ListError(f'scan_out[{chain}] takes {source} inverted')
            return flops
        if len(following) != 1:
            raise ListError(f'{source} drives the scan input of {len(following)} flops')
        flop, inverted = following[0]
        if inverted:
            raise ListError(f'{flop.name} takes {source} inverted')
        if flop.name in seen:
            raise ListError(f'{flop.name} is reached twice')
        seen.add(flop.name)
        flops.append(flop)
        net = connections.pin_net(flop, 'Q')
        if net is None:
            raise ListError(f'{flop.name} has no Q net')


# COMPARE
def compare(chain, listed, traced):
    problems = []
    names = [flop.name for flop in traced]
    if len(names) != len(listed):
        problems.append(f'chain {chain}: {len(names)} flops in the netlist, {len(listed)} in the flow list')
    for position, (netlist_name, listed_name) in enumerate(zip(names, listed)):
        if netlist_name != listed_name:
            problems.append(f'chain {chain}: position {position} is {netlist_name} in the netlist, '
                            f'{listed_name} in the flow list')
            break
    return problems


# HAND-OFF LIST
# A table of the chains, then each chain's flops in shift order, the flop that scan_in drives first.
def write_list(path, chains, domains):
    lines = ['# chain scan_in scan_out clock length']
    for chain, flops in sorted(chains.items()):
        lines.append(f'chain {chain} scan_in[{chain}] scan_out[{chain}] {domains[chain]} {len(flops)}')
    for chain, flops in sorted(chains.items()):
        lines.append('')
        lines.append(f'# chain {chain}: position instance cell')
        lines.extend(f'{chain} {position} {flop.name} {flop.cell}' for position, flop in enumerate(flops))
    temporary = f'{path}.new'
    with open(temporary, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description='Scan chain list for hand-off, traced in the final netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help="the flow's chain list")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        chains, domains = read_flow_chains(args.chains)
        netlist = Netlist(args.netlist)
        connections = Connections(netlist)
        problems = []
        traced = {}
        for chain in sorted(chains):
            try:
                traced[chain] = trace(connections, chain)
            except ListError as error:
                problems.append(f'chain {chain}: {error}')
                continue
            problems += compare(chain, chains[chain], traced[chain])
        # Flops of a chain that could not be traced count as listed, so they are not reported twice.
        stitched = {flop.name for flops in traced.values() for flop in flops}
        stitched |= {name for chain in chains if chain not in traced for name in chains[chain]}
        loose = sorted(name for name, instance in netlist.instances.items()
                       if SCAN_FLOPS.match(instance.cell) and name not in stitched)
        if loose:
            problems.append(f'scan flops on no chain in the netlist: {len(loose)}, first {loose[0]}')
    except (ListError, ReadError) as error:
        print(f'chain list: {error}')
        print('chain list: FAIL')
        return 1
    for chain in sorted(traced):
        print(f'chain list: chain {chain} in {domains[chain]}, {len(traced[chain])} flops traced')
    if problems:
        for problem in problems:
            print(f'chain list: {problem}')
        print('chain list: FAIL')
        return 1
    write_list(args.out, traced, domains)
    print(f'chain list: {sum(len(flops) for flops in traced.values())} flops in {len(traced)} chains, '
          f'order as in the flow list; written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
