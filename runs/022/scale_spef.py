#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, as a max-RC corner does."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument('spef')
parser.add_argument('out')
parser.add_argument('--factor', type=float, default=1.12)
args = parser.parse_args()

nets = 0
in_caps = False
with open(args.spef) as source, open(args.out, 'w') as out:
    for line in source:
        words = line.split()
        if line.startswith('*D_NET'):
            words[2] = repr(float(words[2]) * args.factor)
            line = ' '.join(words) + '\n'
            nets += 1
        elif line.startswith('*CAP'):
            in_caps = True
        elif line.startswith(('*RES', '*CONN', '*END')):
            in_caps = False
        elif in_caps and len(words) >= 3:
            words[-1] = repr(float(words[-1]) * args.factor)
            line = ' '.join(words) + '\n'
        out.write(line)
print(f'{nets} nets scaled by {args.factor}')
