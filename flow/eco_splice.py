#!/usr/bin/env python3
"""eco_splice.py : nets' wiring from one DEF of a design into another.

The ECO's detailed route runs on a copy of the base's routed database and
rewrites some nets that the ECO did not touch (run R12: all clock trunks,
and the root net gclk lost the segments that join its port). The nets of
eco/restore_nets.txt take back the base's wiring: this script puts the
NETS blocks of the listed nets from the base's DEF (SOURCE) in place of the
same nets' blocks in the routed ECO's DEF (TARGET). Every other line of the
target is kept as it is.

It fails when the two DEFs differ in units or die area, when a listed net is
missing from either DEF, has no wiring in the source, or connects other pins
there than in the target, and when a via that a spliced block uses is
defined in the source's VIAS section but not in the same way in the
target's. It prints, for each net, whether its wiring differed.

usage: eco_splice.py TARGET.def SOURCE.def NET_LIST OUT.def
"""
import re
import sys


def net_blocks(path):
    """Return (lines, blocks): blocks maps a net name to (first, last) line
    indices of its block in the NETS section."""
    lines = open(path).read().split('\n')
    blocks = {}
    inside = False
    current = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith('NETS '):
            inside = True
            continue
        if text.startswith('END NETS'):
            if current is not None:
                sys.exit(f'eco_splice: FAIL (unterminated net {current[0]} in {path})')
            break
        if not inside:
            continue
        if current is None:
            if not text.startswith('- '):
                sys.exit(f'eco_splice: FAIL (unparsed line {index + 1} of {path}: {text[:60]})')
            current = (text.split()[1], index)
        if text.endswith(';'):
            name, first = current
            if name in blocks:
                sys.exit(f'eco_splice: FAIL (net {name} twice in {path})')
            blocks[name] = (first, index)
            current = None
    if not inside:
        sys.exit(f'eco_splice: FAIL (no NETS section in {path})')
    return lines, blocks


def header(lines, path):
    """The UNITS and DIEAREA statements of a DEF."""
    found = {}
    for line in lines:
        text = line.strip()
        for key in ('UNITS ', 'DIEAREA '):
            if text.startswith(key):
                found[key.strip()] = ' '.join(text.split())
        if text.startswith('NETS ') or text.startswith('COMPONENTS '):
            break
    for key in ('UNITS', 'DIEAREA'):
        if key not in found:
            sys.exit(f'eco_splice: FAIL (no {key} statement in {path})')
    return found


def vias(lines):
    """The VIAS section of a DEF, as a map of name to its definition."""
    defined = {}
    inside = False
    current = None
    for line in lines:
        text = line.strip()
        if text.startswith('VIAS '):
            inside = True
            continue
        if text.startswith('END VIAS'):
            break
        if not inside or not text:
            continue
        if text.startswith('- '):
            current = text.split()[1]
            defined[current] = []
        if current is not None:
            defined[current].append(' '.join(text.split()))
    return {name: ' '.join(body) for name, body in defined.items()}


def pins(lines, first, last):
    """The connections of a net block, as a sorted list."""
    text = ' '.join(line.strip() for line in lines[first:last + 1])
    head = text.split('+')[0]
    return sorted(head.split('(')[1:])


def wiring(lines, first, last):
    """The wiring of a net block, whitespace normalised."""
    text = ' '.join(line.strip() for line in lines[first:last + 1])
    at = text.find('+ ROUTED')
    return ' '.join(text[at:].split()) if at >= 0 else ''


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    target_path, source_path, list_path, out_path = sys.argv[1:]
    target, target_blocks = net_blocks(target_path)
    source, source_blocks = net_blocks(source_path)
    if header(target, target_path) != header(source, source_path):
        sys.exit(f'eco_splice: FAIL (units or die area differ between {target_path} and {source_path})')
    target_vias = vias(target)
    source_vias = vias(source)
    names = [line.strip() for line in open(list_path)
             if line.strip() and not line.strip().startswith('#')]
    if not names:
        sys.exit(f'eco_splice: FAIL (no net in {list_path})')
    replace = {}
    for name in names:
        if name not in target_blocks:
            sys.exit(f'eco_splice: FAIL (net {name} not in {target_path})')
        if name not in source_blocks:
            sys.exit(f'eco_splice: FAIL (net {name} not in {source_path})')
        first, last = source_blocks[name]
        block = source[first:last + 1]
        if not wiring(source, first, last):
            sys.exit(f'eco_splice: FAIL (net {name} has no wiring in {source_path})')
        if pins(source, first, last) != pins(target, *target_blocks[name]):
            sys.exit(f'eco_splice: FAIL (net {name} connects other pins in {source_path})')
        for token in set(re.findall(r'[A-Za-z_][\w\[\].$/]*', wiring(source, first, last))):
            if token in source_vias and target_vias.get(token) != source_vias[token]:
                sys.exit(f'eco_splice: FAIL (via {token} of net {name} is defined otherwise in {target_path})')
        same = wiring(source, first, last) == wiring(target, *target_blocks[name])
        print(f'eco_splice: net {name}: '
              + ('wiring as in the source' if same else 'wiring differed, taken from the source'))
        replace[target_blocks[name][0]] = (target_blocks[name][1], block)
    out = []
    index = 0
    while index < len(target):
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(target[index])
            index += 1
    open(out_path, 'w').write('\n'.join(out))
    print(f'eco_splice: {len(replace)} nets spliced from {source_path} into {out_path}, '
          f'{len(target_blocks) - len(replace)} nets kept as in {target_path}')


if __name__ == '__main__':
    main()
