#!/usr/bin/env python3
"""Frozen table of a functional ECO's sign-off configuration, from the ECO's plan and cell record."""

import argparse
import json
import re

COMPONENT = re.compile(r'^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', re.M)


# Placed cells of a DEF but fill, by name
def read_places(path):
    return {name: (master, x, y, orientation) for name, master, x, y, orientation in COMPONENT.findall(open(path).read())
            if not master.startswith('sg13g2_fill')}


def quoted(names, indent='  '):
    return ',\n'.join(f"{indent}'{name}'" for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    start = read_places(args.start)
    final = read_places(args.final)
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1:] != final[name][1:])
    resized = [name for name in start if name in final and start[name][0] != final[name][0]]
    added = sorted(plan['added_registers'])
    names = [f'{args.prefix}*'] + added + removed + moved

    with open(args.out, 'w') as out:
        out.write('# Frozen classes of functional ECO 1 on the lane, written by flow/eco_frozen.py\n')
        out.write('# from the ECO\'s plan and cell record: regenerate it with make eco-frozen after the ECO changes.\n')
        out.write('[frozen]\n')
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
        out.write(f'reason = "functional ECO 1 adds {len(added)} registers and the logic named {args.prefix}*, with a leaf '
                  f'clock buffer for each group of new registers; {len(removed)} cells that the change left dead are removed, '
                  f'and {len(resized)} kept cells on repaired paths are resized, {len(moved)} of which the legalizer moved"\n')
        out.write('except = [\n')
        out.write(quoted(names))
        out.write('\n]\n')
    print(f'eco: {args.out}: {len(added)} added registers, {len(removed)} removed and {len(moved)} moved cells excepted, '
          f'{len(resized)} resized in place or moved')


if __name__ == '__main__':
    main()
