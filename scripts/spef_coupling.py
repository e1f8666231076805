#!/usr/bin/env python3
"""Capacitance of named nets in one SPEF or two, split into grounded and
coupling parts, with the neighbours whose coupling changed most.

    spef_coupling.py --net N [--net N ...] [--top K] SPEF [SPEF]

With two files (before, after) each net's figures are given for both, and
the K neighbours whose coupling to the net changed most. Capacitance is in
the SPEF's unit (pF for sign-off's). A net that a file does not hold, or a
file without a name map or a unit line, ends the run with exit 1.
"""
import argparse
import collections
import sys


def read(path, nets):
    """Per wanted net: total, grounded and coupling capacitance, and the
    coupling to each neighbour by name."""
    names = {}
    unit = None
    found = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                unit = ' '.join(line.split()[1:])
                continue
            if line.startswith('*NAME_MAP'):
                for line in spef:
                    parts = line.split()
                    if len(parts) != 2 or not parts[0].startswith('*'):
                        break
                    names[parts[0]] = parts[1]
            if line.startswith('*D_NET'):
                parts = line.split()
                name = names.get(parts[1], parts[1])
                current = name if name in nets else None
                if current:
                    found[current] = {'total': float(parts[2]), 'ground': 0.0, 'coupling': 0.0,
                                      'neighbours': collections.Counter()}
                section = None
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES') or line.startswith('*CONN'):
                section = None
            elif line.startswith('*END'):
                current = None
            elif section == 'cap':
                parts = line.split()
                if len(parts) == 3:
                    found[current]['ground'] += float(parts[2])
                elif len(parts) == 4:
                    value = float(parts[3])
                    found[current]['coupling'] += value
                    nodes = [names.get(p.split(':')[0], p.split(':')[0]) for p in parts[1:3]]
                    other = nodes[1] if nodes[0] == current else nodes[0]
                    found[current]['neighbours'][other] += value
    problems = []
    if not names:
        problems.append(f'{path}: no name map')
    if unit is None:
        problems.append(f'{path}: no *C_UNIT line')
    for net in nets:
        if net not in found:
            problems.append(f'{path}: no net {net}')
    return found, unit, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--net', action='append', required=True)
    parser.add_argument('--top', type=int, default=5)
    parser.add_argument('spef', nargs='+')
    args = parser.parse_args()
    if len(args.spef) > 2:
        parser.error('one SPEF, or two (before and after)')
    nets = set(args.net)
    runs = []
    problems = []
    for path in args.spef:
        try:
            found, unit, trouble = read(path, nets)
        except (OSError, ValueError, IndexError) as error:
            trouble = [f'{path}: {error}']
            found, unit = {}, None
        problems += trouble
        runs.append((path, found, unit))
    if problems:
        for problem in problems:
            print('FAIL', problem)
        return 1
    for net in args.net:
        print(f'net {net}')
        for path, found, unit in runs:
            figures = found[net]
            print(f'  {path}: total {figures["total"]:.4f}, grounded {figures["ground"]:.4f}, '
                  f'coupling {figures["coupling"]:.4f} ({unit})')
        if len(runs) == 2:
            before = runs[0][1][net]['neighbours']
            after = runs[1][1][net]['neighbours']
            change = {name: after.get(name, 0.0) - before.get(name, 0.0) for name in set(before) | set(after)}
            for name, delta in sorted(change.items(), key=lambda item: (-abs(item[1]), item[0]))[:args.top]:
                print(f'    {name:40s} {delta:+.4f} (after {after.get(name, 0.0):.4f})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
