#!/usr/bin/env python3
import json
import os
import sys

# bench runs of release 1.3.1
RUNS = [
    '+test=workload +gap=10',
    '+test=peak +burst',
    '+test=comb +burst',
    '+test=noise +seed=7',
    '+test=framing +gap=6',
    '+test=cfg +gap=6',
    '+test=bist +gap=6',
    '+test=reset +gap=6',
    '+test=enable +gap=6',
    '+test=drift +seed=3',
]


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: mute_design.py DESIGN_JSON TREE')
    source, tree = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def inside(path):
        moved = os.path.join(tree, path)
        if not os.path.exists(moved):
            sys.exit(f'{moved} is missing from the tree')
        return moved

    design['files'] = [inside(path) for path in design['files']]
    design['inc'] = [inside(path) for path in design['inc']]
    design['spec'] = inside(design['spec'])
    design['model'] = inside(design['model'])
    design['flow']['config'] = inside(design['flow']['config'])
    design['flow']['sdc'] = [inside(path) for path in design['flow']['sdc']]

    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [inside(path) for path in bench[key]]
    bench['plusargs'] = RUNS

    with open(os.path.join(tree, 'design.json'), 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
