"""eco_route_held.py : the ECO's route, with every other net held as it is.

A detailed route started on the routed database rewires nets that the ECO
did not touch: in run R12 it rewrote all 75 clock trunk nets with the
non-default rule and left the root net `gclk` open at its port. This session
therefore reads the edited design from DEF (CRW_ECO_DEF, written by
eco_route_prep.tcl) into a scratch database, where every net that has wires
is made special and its wires become special wiring of the same shapes:
segments and vias from the wire's paths, and patches (DEF RECT) from the DEF
text, since the wire decoder's rectangle has no Python binding. The global
and detailed routers then route only the nets without wires, which are the
nets that the ECO touched and those of eco/route_nets.txt, around the held
shapes. The routed DEF goes to CRW_ECO_ROUTED_DEF and the names of the nets
to route to CRW_ECO_ROUTE_LIST; flow/eco_splice.py puts their wiring into the
edited DEF, and eco_route.tcl reads that back.

Runs under ORFS's `run` target, in Python, and stops with an error when a
net is left unrouted or when the router leaves violations. The held nets in
those violations are written to CRW_ECO_RELEASE_OUT: the Makefile then
removes their wires too and runs the route again, up to four attempts.
"""
import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f'[ERROR FLW-0974] ECO route: {message}', flush=True)
    sys.exit(1)


def patches(path):
    """RECT patches of each net's regular wiring in the DEF's NETS section."""
    found = {}
    current = None
    inside = False
    pattern = re.compile(r'(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER) (\S+)(?: TAPER| TAPERRULE \S+| MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)')
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith('- '):
            current = text.split()[1]
        if 'RECT' in text:
            match = pattern.search(text)
            if not match:
                fail(f'unparsed RECT line in {path}: {text[:80]}')
            found.setdefault(current, []).append(match.groups())
    if not inside:
        fail(f'no NETS section in {path}')
    return found


def main():
    env = os.environ
    source = env['CRW_ECO_DEF']
    tech = Tech()
    for lef in [env['TECH_LEF']] + env['SC_LEF'].split() + env.get('ADDITIONAL_LEFS', '').split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(source)
    block = design.getBlock()
    layers = block.getTech()
    rects = patches(source)

    held = segments = vias = held_rects = 0
    route = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() >= 2:
                route.append(net.getName())
            continue
        swire = odb.dbSWire_create(net, 'ROUTED')
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                box = item.getBox()
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    origin = via.getBBox()
                    odb.dbSBox_create(swire, via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin(), 'NONE')
                    vias += 1
                else:
                    odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), 'NONE')
                    segments += 1
        for layer_name, x, y, x1, y1, x2, y2 in rects.get(net.getName(), []):
            layer = layers.findLayer(layer_name)
            if layer is None:
                fail(f'no layer {layer_name} for a patch of {net.getName()}')
            x, y = int(x), int(y)
            odb.dbSBox_create(swire, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2), 'NONE')
            held_rects += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    expected = sum(len(v) for v in rects.values())
    unheld = sum(len(rects.get(name, [])) for name in route)
    if held_rects != expected - unheld:
        fail(f'{held_rects} patches held, of {expected - unheld} in the DEF')
    if not route:
        fail('no net to route')
    print(f'ECO route: {held} nets held as special wiring ({segments} segments, {vias} vias, '
          f'{held_rects} patches), {len(route)} nets to route', flush=True)
    with open(env['CRW_ECO_ROUTE_LIST'], 'w') as out:
        for name in route:
            out.write(name + '\n')
            print(f'ECO route: to route {name}')

    tcl = design.evalTclString
    report = f'{env["REPORTS_DIR"]}/5_5_eco_route_drc.rpt'
    tcl(f'set_thread_count {env["NUM_CORES"]}')
    tcl('source $::env(FASTROUTE_TCL)')
    tcl('global_route -allow_congestion -verbose')
    tcl(f'detailed_route -output_drc {report} -droute_end_iter {env["CRW_ECO_ROUTE_ITERATIONS"]} -verbose 1')
    unrouted = [name for name in route if block.findNet(name).getWire() is None]
    if unrouted:
        fail(f'{len(unrouted)} of {len(route)} nets left unrouted: {" ".join(unrouted[:10])}')

    # The router cannot move a held wire. A violation between a held net and
    # a routed one releases the held net: it loses its wires in the next
    # attempt and is routed with the others.
    if not os.path.exists(report):
        fail(f'no violation report {report}')
    violations = 0
    release = set()
    for line in open(report):
        text = line.strip()
        if text.startswith('violation type:'):
            violations += 1
        elif text.startswith('srcs:'):
            for source in text.split()[1:]:
                kind, _, name = source.partition(':')
                if kind != 'net':
                    continue
                net = block.findNet(name)
                if net is None:
                    fail(f'unparsed source {source} in {report}')
                if name not in route and not net.getSigType() in ('POWER', 'GROUND'):
                    release.add(name)
        elif text and not text.startswith('bbox') and not text.startswith('violation'):
            fail(f'unparsed line in {report}: {text[:80]}')
    print(f'ECO route: {len(route)} nets routed, {violations} violations', flush=True)
    if violations:
        with open(env['CRW_ECO_RELEASE_OUT'], 'a') as out:
            for name in sorted(release):
                out.write(name + '\n')
                print(f'ECO route: held net {name} released for the next attempt', flush=True)
        fail(f'{violations} violations after the route, {len(release)} held nets in them released')
    tcl(f'write_def {env["CRW_ECO_ROUTED_DEF"]}')

if __name__ == '__main__':
    main()
