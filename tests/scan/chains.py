#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chains.py    chain table of a level for the shift bench
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

HEADER = re.compile(r'^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)$')
SCAN_FLOP = re.compile(r'^\s*(SDFH\w+)\s+(\S+)\s*\(')
SCAN_PORT = re.compile(r'^\s*input\s+\[(\d+):0\]\s+scan_in\s*;')


class Miss(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f'{path} is missing or empty')


# ----------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------

def read_chains(path):
    chains = []
    readable(path)
    lines = open(path).read().splitlines()

    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        if line.startswith('chain'):
            match = HEADER.match(line.strip())
            if not match:
                raise Miss(f'{path}:{number}: chain header not understood: {line.strip()}')
            index, port_in, port_out, flops, inversions = map(int, match.groups())
            if not index == port_in == port_out:
                raise Miss(f'{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]')
            if flops == 0:
                raise Miss(f'{path}:{number}: chain {index} has no flops')
            if index in [chain['index'] for chain in chains]:
                raise Miss(f'{path}:{number}: chain {index} stands twice')
            chains.append({'index': index, 'flops': flops, 'inversions': inversions, 'names': []})
        elif chains and re.fullmatch(r'\S+', line):
            chains[-1]['names'].append(plain(line))
        else:
            raise Miss(f'{path}:{number}: line not understood: {line.strip()}')

    if not chains:
        raise Miss(f'{path}: no chains')
    for chain in chains:
        if len(chain['names']) != chain['flops']:
            raise Miss(f'{path}: chain {chain["index"]} states {chain["flops"]} flops and lists {len(chain["names"])}')
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path, block):
    flops = []
    width = None
    instances = []
    readable(path)
    with open(path) as text:
        for line in text:
            match = SCAN_FLOP.match(line)
            if match:
                flops.append(plain(match.group(2)))
                continue
            match = SCAN_PORT.match(line)
            if match and width is None:
                width = int(match.group(1)) + 1
                continue
            if block and line.lstrip().startswith(block + ' '):
                instances.append(plain(line.split()[1]))

    if width is None:
        raise Miss(f'{path}: no scan_in port')
    return flops, width, instances


def match_flops(level, chains, flops):
    listed = [name for chain in chains for name in chain['names']]
    if len(set(listed)) != len(listed):
        raise Miss(f'{level}: a flop stands on more than one chain')
    missing = set(listed) - set(flops)
    if missing:
        raise Miss(f'{level}: {len(missing)} listed flops are not scan flops of the netlist, first {sorted(missing)[0]}')
    unstitched = set(flops) - set(listed)
    if unstitched:
        raise Miss(f'{level}: {len(unstitched)} scan flops are on no chain, first {sorted(unstitched)[0]}')


def instance_number(name):
    match = re.search(r'(\d+)$', name)
    if not match:
        raise Miss(f'block instance {name} has no number')
    return int(match.group(1))


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--block', help='module whose instances carry chains of their own')
    parser.add_argument('--block-netlist')
    parser.add_argument('--block-chains')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    level_chains = read_chains(arguments.chains)
    flops, width, instances = read_netlist(arguments.netlist, arguments.block)
    match_flops(arguments.level, level_chains, flops)
    table = {chain['index']: dict(chain, source=f'{arguments.level} chain {chain["index"]}') for chain in level_chains}

    # Block chains, in the order of the instance numbers
    if arguments.block:
        block_chains = read_chains(arguments.block_chains)
        block_flops, block_width, _ = read_netlist(arguments.block_netlist, None)
        match_flops(arguments.block, block_chains, block_flops)
        if not instances:
            raise Miss(f'{arguments.netlist}: no instance of {arguments.block}')
        if len(block_chains) != block_width:
            raise Miss(f'{arguments.block}: {len(block_chains)} chains for {block_width} scan_in ports')
        for position, instance in enumerate(sorted(instances, key=instance_number)):
            for chain in block_chains:
                index = position * block_width + chain['index']
                if index in table:
                    raise Miss(f'chain {index} comes from {instance} and {table[index]["source"]}')
                table[index] = dict(chain, index=index, source=f'{instance} chain {chain["index"]}')

    if sorted(table) != list(range(width)):
        absent = sorted(set(range(width)) - set(table))
        raise Miss(f'{arguments.level}: {len(table)} chains for {width} scan_in ports, absent {absent[:8]}')

    rows = [table[index] for index in range(width)]
    with open(arguments.output, 'w') as output:
        output.write(f'localparam int    CHAINS = {width};\n')
        output.write('localparam int    CHAIN_FLOPS [CHAINS] = \'{%s};\n' % ', '.join(str(row['flops']) for row in rows))
        output.write('localparam int    CHAIN_INVERSIONS [CHAINS] = \'{%s};\n' % ', '.join(str(row['inversions']) for row in rows))
        output.write('localparam string CHAIN_SOURCE [CHAINS] = \'{%s};\n' % ', '.join(f'"{row["source"]}"' for row in rows))
    print(f'{arguments.level}: {width} chains, {sum(row["flops"] for row in rows)} flops')


if __name__ == '__main__':
    try:
        main()
    except Miss as miss:
        print(f'SCAN FAIL {miss}')
        sys.exit(1)
