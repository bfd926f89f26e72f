#!/usr/bin/env python3
"""eco_splice.py : the ECO's routed nets into the edited design's DEF.

The ECO's route runs in a scratch session that holds every other net as
special wiring (flow/eco_route_held.py). This script takes the NETS blocks of
the nets to route from that session's DEF and puts them in place of the same
nets' blocks in the DEF of the edited database. Every other line
of the edited DEF is kept as it is, so the held nets keep their wires.

It fails when a net to route is missing from either DEF, has no wiring, or
connects other pins than in the edited DEF, and when any other net of the
scratch DEF's NETS section has wiring.

usage: eco_splice.py EDITED.def SCRATCH.def ROUTE_LIST OUT.def
"""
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


def pins(lines, first, last):
    """The connections of a net block, as a sorted list."""
    text = ' '.join(line.strip() for line in lines[first:last + 1])
    head = text.split('+')[0]
    return sorted(head.split('(')[1:])


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, scratch_path, route_path, out_path = sys.argv[1:]
    edited, edited_blocks = net_blocks(edited_path)
    scratch, scratch_blocks = net_blocks(scratch_path)
    route = [name for name in open(route_path).read().split() if name]
    if not route:
        sys.exit('eco_splice: FAIL (no net to route)')
    missing = sorted(set(route) - set(scratch_blocks))
    if missing:
        sys.exit(f'eco_splice: FAIL (nets to route not in {scratch_path}: {missing[:5]})')
    for name in sorted(set(scratch_blocks) - set(route)):
        first, last = scratch_blocks[name]
        if '+ ROUTED' in ' '.join(scratch[first:last + 1]):
            sys.exit(f'eco_splice: FAIL (net {name} has wiring in {scratch_path} but was not to be routed)')
    replace = {}
    for name in route:
        if name not in edited_blocks:
            sys.exit(f'eco_splice: FAIL (net {name} not in {edited_path})')
        first, last = scratch_blocks[name]
        block = scratch[first:last + 1]
        if '+ ROUTED' not in ' '.join(block):
            sys.exit(f'eco_splice: FAIL (net {name} has no wiring in {scratch_path})')
        if pins(scratch, first, last) != pins(edited, *edited_blocks[name]):
            sys.exit(f'eco_splice: FAIL (net {name} connects other pins in {scratch_path})')
        replace[edited_blocks[name][0]] = (edited_blocks[name][1], block)
    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    open(out_path, 'w').write('\n'.join(out))
    print(f'eco_splice: {len(replace)} routed nets spliced into {out_path}, '
          f'{len(edited_blocks) - len(replace)} nets kept as in {edited_path}')


if __name__ == '__main__':
    main()
