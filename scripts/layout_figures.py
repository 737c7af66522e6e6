#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_figures.py    Strap pitches and clock paths of a layout
# ----------------------------------------------------------------------

import argparse
import heapq
import sys
from collections import Counter, defaultdict

import odb


def fail(message):
    print(f"LAYOUT FIGURES FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_block(args):
    database = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(database, args.odb)
    else:
        if not args.lef:
            fail("a DEF needs its LEF files")
        tech = odb.read_lef(database, args.lef[0])
        libraries = [odb.read_lef(database, lef) for lef in args.lef[1:]]
        odb.read_def(tech, args.def_file)
    chip = database.getChip()
    if chip is None:
        fail(f"no design in {args.odb or args.def_file}")
    return chip.getBlock()


# ----------------------------------------------------------------------
# Power straps
# ----------------------------------------------------------------------

def straps(block, nets, dbu):
    # Straps are the special wires longer than 20 times their width; rails
    # and via patches fall out of the count.
    found = defaultdict(list)
    for net in block.getNets():
        if net.getName() not in nets:
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                width, height = box.getDX(), box.getDY()
                if max(width, height) < 20 * min(width, height):
                    continue
                vertical = height > width
                layer = box.getTechLayer().getName()
                across = (box.xMin() + box.xMax()) / 2 if vertical else (box.yMin() + box.yMax()) / 2
                along = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
                found[(layer, "vertical" if vertical else "horizontal", net.getName(), min(width, height))].append(
                    (across, along))
    rows = []
    for (layer, direction, net, width), items in sorted(found.items()):
        centres = sorted({round(across) for across, _ in items})
        gaps = Counter(b - a for a, b in zip(centres, centres[1:]))
        pitch = gaps.most_common(1)[0][0] / dbu if gaps else 0.0
        low = min(along[0] for _, along in items) / dbu
        high = max(along[1] for _, along in items) / dbu
        rows.append({"layer": layer, "direction": direction, "net": net, "width": width / dbu, "pitch": pitch,
                     "count": len(centres), "first": centres[0] / dbu, "last": centres[-1] / dbu,
                     "span": (low, high), "lengths": sum(along[1] - along[0] for _, along in items) / dbu})
    return rows


# ----------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------

def wire_graph(net):
    # Points of the routed wire, joined along each path; a via keeps the
    # point where it stands.
    decoder = odb.dbWireDecoder()
    wire = net.getWire()
    if wire is None:
        return {}
    decoder.begin(wire)
    points = {}
    graph = defaultdict(list)
    previous = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif code == odb.dbWireDecoder.JUNCTION:
            previous = points.get(decoder.getJunctionValue())
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2]) if code == odb.dbWireDecoder.POINT else \
                tuple(decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = point
            if previous is not None and previous != point:
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                graph[previous].append((point, length))
                graph[point].append((previous, length))
            graph.setdefault(point, [])
            previous = point
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if previous is not None:
                points[decoder.getJunctionId()] = previous
    return graph


def nearest(graph, box):
    centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return min(graph, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))


def routed_distance(graph, start, end):
    distance = {start: 0}
    queue = [(0, start)]
    while queue:
        length, point = heapq.heappop(queue)
        if point == end:
            return length
        if length > distance.get(point, float("inf")):
            continue
        for neighbour, step in graph[point]:
            if length + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = length + step
                heapq.heappush(queue, (length + step, neighbour))
    return None


def trace(block, sink, dbu):
    # Walk from a clock pin back to the port, one net and driver at a time
    stages = []
    term = sink
    for _ in range(64):
        net = term.getNet()
        if net is None:
            fail(f"{term.getInst().getName()}/{term.getMTerm().getName()} has no net")
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        source = drivers[0] if drivers else (net.getBTerms()[0] if net.getBTerms() else None)
        if source is None:
            fail(f"net {net.getName()} has no driver")
        graph = wire_graph(net)
        length = None
        if graph:
            length = routed_distance(graph, nearest(graph, source.getBBox()), nearest(graph, term.getBBox()))
        if length is None:
            fail(f"net {net.getName()} has no routed path to {term.getInst().getName()}")
        if isinstance(source, odb.dbBTerm):
            box = source.getBBox()
            stages.append({"net": net.getName(), "length": length / dbu, "driver": f"port {source.getName()}",
                           "at": (box.xMin() / dbu, box.yMin() / dbu)})
            return list(reversed(stages))
        instance = source.getInst()
        box = instance.getBBox()
        stages.append({"net": net.getName(), "length": length / dbu,
                       "driver": f"{instance.getName()} ({instance.getMaster().getName()})",
                       "at": (box.xMin() / dbu, box.yMin() / dbu)})
        inputs = [other for other in instance.getITerms() if other.isInputSignal() and other.getNet() is not None]
        if len(inputs) != 1:
            fail(f"{instance.getName()} on the clock path has {len(inputs)} connected inputs")
        term = inputs[0]
    fail(f"no port within 64 stages of {sink.getInst().getName()}")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Strap pitches and clock paths measured in a routed layout")
    parser.add_argument("--odb", help="database that OpenROAD can read, such as sign-off's layout/final.odb")
    parser.add_argument("--def", dest="def_file", help="final DEF, read with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--sinks", nargs="*", default=[], metavar="MASTER:PIN",
                        help="clock pins to trace back to the port")
    parser.add_argument("--out")
    args = parser.parse_args()
    if not args.odb and not args.def_file:
        fail("give --odb or --def")

    block = read_block(args)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = [f"layout {block.getName()}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um", "",
             "straps: layer direction net width pitch count first last span length",]
    rows = straps(block, set(args.nets), dbu)
    if not rows:
        fail(f"no straps on {', '.join(args.nets)}")
    for row in rows:
        lines.append(f"strap {row['layer']:3s} {row['direction']:10s} {row['net']:4s} {row['width']:7.3f} "
                     f"{row['pitch']:7.3f} {row['count']:4d} {row['first']:8.3f} {row['last']:8.3f} "
                     f"{row['span'][0]:8.3f}-{row['span'][1]:<8.3f} {row['lengths']:10.1f}")

    paths = []
    for sink in args.sinks:
        master, _, pin = sink.partition(":")
        found = [instance for instance in block.getInsts() if instance.getMaster().getName() == master]
        if not found:
            fail(f"no instance of {master}")
        for instance in sorted(found, key=lambda one: one.getName()):
            term = instance.findITerm(pin)
            if term is None:
                fail(f"{master} has no pin {pin}")
            box = term.getBBox()
            stages = trace(block, term, dbu)
            paths.append((instance.getName(), stages))
            lines += ["", f"clock path to {instance.getName()}/{pin} at "
                          f"({(box.xMin() + box.xMax()) / 2 / dbu:.1f}, {(box.yMin() + box.yMax()) / 2 / dbu:.1f}) um"]
            for stage in stages:
                lines.append(f"  {stage['length']:7.1f} um  {stage['net']:32s} from {stage['driver']} "
                             f"at ({stage['at'][0]:.1f}, {stage['at'][1]:.1f})")
            lines.append(f"  {sum(stage['length'] for stage in stages):7.1f} um  routed, port to pin, "
                         f"{len(stages) - 1} buffers")

    # Trunk: the nets that every traced path shares, up to the driver of
    # the last shared one, where the paths part
    if len(paths) > 1:
        shared = 0
        while all(len(stages) > shared and stages[shared]["net"] == paths[0][1][shared]["net"] for _, stages in paths):
            shared += 1
        if shared:
            split = paths[0][1][shared - 1]
            trunk = sum(stage["length"] for stage in paths[0][1][:shared - 1])
            lines += ["", f"trunk {trunk:.1f} um routed, port to {split['driver']} "
                          f"at ({split['at'][0]:.1f}, {split['at'][1]:.1f})"]
            for name, stages in paths:
                branch = sum(stage["length"] for stage in stages[shared - 1:])
                lines.append(f"branch {name} {branch:.1f} um routed from the split")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
