import argparse
import math
import os
import re
import sys

import odb

TREE_CELL = re.compile(r"^clk_(trunk_buffer_\d+|htree_\w+)$")
TREE_NET = re.compile(r"^clk_(trunk_\d+|htree_\w+)$")
BUCKET = 2000


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# TREE NETS
# The trunk and the H-tree are walked from the clk port through their own
# buffers down to the slices' clock pins.
def find_tree(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no net on the {port} port")
    nets = []
    seen = set()
    slice_pins = []
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                slice_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif TREE_CELL.match(inst.getName()):
                pending += [other.getNet() for other in inst.getITerms()
                            if other.isOutputSignal() and other.getNet() is not None]
    return nets, slice_pins


# WIRE GEOMETRY
def segment_box(start, end, width, start_extension, end_extension):
    half = width // 2
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        if x0 > x1:
            (x0, start_extension), (x1, end_extension) = (x1, end_extension), (x0, start_extension)
        return (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
    if y0 > y1:
        (y0, start_extension), (y1, end_extension) = (y1, end_extension), (y0, start_extension)
    return (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)


def via_layers(via):
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}


def other_layer(via, layer):
    names = [name for name in via_layers(via) if name != layer and not name.startswith("V")]
    return names[0] if names else layer


def wire_segments(block, net):
    """The routed segments of a net, each with its layer, its rule (None for
    the default rule, a taper) and its drawn box."""
    rule = net.getNonDefaultRule()
    tech = block.getDb().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    segments = []
    layer = None
    layer_rule = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return segments
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            layer_rule = None
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            layer_rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if opcode == odb.dbWireDecoder.POINT_EXT:
                x, y, extension = decoder.getPoint_ext()
                point = (x, y)
            else:
                point = (point[0], point[1])
                extension = None
            if last is not None and last[0] != point:
                width = layer_rule.getWidth() if layer_rule is not None else tech.findLayer(layer).getWidth()
                start_extension = width // 2 if last[1] is None else last[1]
                end_extension = width // 2 if extension is None else extension
                segments.append((layer, layer_rule, width, segment_box(last[0], point, width, start_extension, end_extension)))
            last = (point, extension)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = other_layer(via, layer)
            if layer_rule is not None and rule is not None:
                layer_rule = rule.getLayerRule(tech.findLayer(layer))
            if last is not None:
                last = (last[0], None)


# NEIGHBOURS
# Every wire, via, pin and obstruction on the rule's layers, with its net,
# kept in square buckets over the area that the tree's wires reach.
class Neighbours:
    def __init__(self, layers, area):
        self.layers = layers
        self.area = area
        self.buckets = {}

    def add(self, layer, box, owner, net_id=None):
        if layer not in self.layers:
            return
        x0, y0, x1, y1 = box
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                if (layer, bx, by) in self.area:
                    self.buckets.setdefault((layer, bx, by), []).append((box, owner, net_id))

    def near(self, layer, box, reach):
        x0, y0, x1, y1 = box
        found = {}
        for bx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for by in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                for item in self.buckets.get((layer, bx, by), []):
                    found[id(item)] = item
        return found.values()


def area_of(segments, reach):
    area = set()
    for layer, _, _, (x0, y0, x1, y1) in segments:
        for bx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for by in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                area.add((layer, bx, by))
    return area


def shifted(box, x, y):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def oriented(box, orient, origin):
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    turns = {
        "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
        "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
        "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
    }
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def collect_neighbours(block, neighbours):
    layers = neighbours.layers
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        net_id = net.getId()
        wire = net.getWire()
        if wire is not None:
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            while walker.getNextPath(path):
                while walker.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() if item.getType() == odb.dbShape.TECH_VIA else item.getVia()
                        x, y = item.getViaXY()
                        for box in via.getBoxes():
                            if box.getTechLayer() is not None:
                                neighbours.add(box.getTechLayer().getName(), shifted(box, x, y), name, net_id)
                    elif item.getTechLayer() is not None:
                        neighbours.add(item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()), name, net_id)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() is not None:
                            neighbours.add(part.getTechLayer().getName(), shifted(part, x, y), name, net_id)
                elif box.getTechLayer() is not None:
                    neighbours.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name, net_id)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    neighbours.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name, net_id)

    # Cells and slices: pins of other nets and obstructions.
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            shapes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                            shapes.append((mterm.getName(), box))
            for box in master.getObstructions():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                    shapes.append((None, box))
            masters[master.getName()] = shapes
        if not masters[master.getName()]:
            continue
        orient = inst.getOrient()
        origin = inst.getOrigin()
        for pin, box in masters[master.getName()]:
            owner = f"{inst.getName()} obstruction"
            net_id = None
            if pin is not None:
                iterm = inst.findITerm(pin)
                if iterm is not None and iterm.getNet() is not None:
                    net_id = iterm.getNet().getId()
                owner = f"{inst.getName()}/{pin}"
            neighbours.add(box.getTechLayer().getName(), oriented(box, orient, origin), owner, net_id)


def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


# GLOBAL ROUTE LOGS
# The global router keeps no record of a dropped rule in the database, only
# its warning in the log.
def dropped_by_global_route(report, paths):
    dropped = {}
    for path in paths:
        with open(path, errors="replace") as log:
            text = log.read()
        routes = len(re.findall(r"\[INFO GRT-0018\] Total wirelength", text))
        names = re.findall(r"\[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)", text)
        warnings = len(re.findall(r"GRT-0273", text))
        report.item("clock_rule_global_route", routes > 0 and warnings == len(names),
                    f"{os.path.basename(path)}: {routes} global routes, rule dropped on {len(names)} nets"
                    + (f" ({', '.join(names[:6])})" if names else "")
                    + ("" if routes else "; no finished global route in the log")
                    + ("" if warnings == len(names) else f"; {warnings - len(names)} GRT-0273 lines not read"))
        for name in names:
            dropped.setdefault(name, os.path.basename(path))
    return dropped


# JUDGEMENT
def judge(block, report, tree, rule_name, segments, neighbours, rule_layers, dropped):
    failed = 0
    for net in tree:
        name = net.getName()
        rule = net.getNonDefaultRule()
        problems = []
        if name in dropped:
            problems.append(f"rule dropped by global routing (GRT-0273 in {dropped[name]})")
        if rule is None or rule.getName() != rule_name:
            problems.append(f"rule {rule.getName() if rule is not None else 'none'}, expected {rule_name}")
        mine = [segment for segment in segments[name] if segment[0] in rule_layers]
        if not segments[name]:
            problems.append("not routed")
        length = 0.0
        tapered = []
        narrow = []
        closest = None
        close = []
        for layer, layer_rule, width, box in mine:
            run = max(box[2] - box[0], box[3] - box[1]) - width
            length += microns(block, run)
            where = f"{layer} ({microns(block, box[0]):.3f}, {microns(block, box[1]):.3f})"
            if layer_rule is None or layer_rule.getNonDefaultRule().getName() != rule_name:
                tapered.append(where)
                continue
            if width != rule_layers[layer][0]:
                narrow.append(f"{where} {microns(block, width):.3f} um")
            spacing = rule_layers[layer][1]
            for other, owner, owner_id in neighbours.near(layer, box, spacing):
                if owner_id == net.getId():
                    continue
                distance = gap(box, other)
                if closest is None or distance < closest:
                    closest = distance
                if distance < spacing:
                    close.append((distance, f"{where} {microns(block, distance):.3f} um from {owner}"))
        if tapered:
            problems.append(f"{len(tapered)} segments on the default rule (first {tapered[0]})")
        if narrow:
            problems.append(f"{len(narrow)} segments off the rule's width (first {narrow[0]})")
        if close:
            close.sort()
            problems.append(f"{len(close)} shapes closer than the rule's spacing (closest {close[0][1]})")
        layers = "/".join(sorted(rule_layers))
        if not mine:
            detail = f"no wire on {layers}"
        else:
            spacing_text = "none near" if closest is None else f"{microns(block, closest):.3f} um"
            detail = f"{len(mine)} segments, {length:.1f} um on {layers}, nearest other shape {spacing_text}"
        report.item(f"clock_rule_{name}", not problems, detail
                    + (f"; {'; '.join(problems)}" if problems else ""))
        failed += bool(problems)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Holds the top's clock trunk and H-tree to their routing rule.")
    parser.add_argument("--odb", required=True, help="a routed mrl_top database")
    parser.add_argument("--rule", default="MRL_CLK_2S")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--slice-pins", type=int, default=8)
    parser.add_argument("--route-log", action="append", default=[],
                        help="a global route log of the same layout, to be read for dropped rules")
    args = parser.parse_args()

    report = Report()
    try:
        if not os.path.isfile(args.odb):
            raise FileNotFoundError(args.odb)
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise RuntimeError(f"no design in {args.odb}")
        block = db.getChip().getBlock()
        print(f"checking {args.odb}")

        tree, slice_pins = find_tree(block, args.port)
        named = {net.getName() for net in block.getNets() if TREE_NET.match(net.getName())}
        walked = {net.getName() for net in tree}
        ruled = {net.getName() for net in block.getNets()
                 if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == args.rule}
        stray = sorted((named | ruled) - walked)
        report.item("clock_rule_nets", len(tree) > 1 and len(slice_pins) == args.slice_pins and not stray,
                    f"{len(tree)} nets from {args.port} to {len(slice_pins)} slice clock pins (expected {args.slice_pins})"
                    + (f"; outside the tree but named or ruled as its nets: {', '.join(stray[:6])}" if stray else ""))

        rule = block.findNonDefaultRule(args.rule)
        if rule is None:
            raise RuntimeError(f"no rule {args.rule} in the database")
        default_spacing = {}
        rule_layers = {}
        for layer in db.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer) if layer.getRoutingLevel() > 0 else None
            if layer_rule is not None and layer_rule.getSpacing() > 0:
                rule_layers[layer.getName()] = (layer_rule.getWidth(), layer_rule.getSpacing())
                default_spacing[layer.getName()] = layer.getSpacing()
        if not rule_layers:
            raise RuntimeError(f"rule {args.rule} sets no spacing")
        print(f"rule {args.rule}: " + ", ".join(
            f"{layer} width {microns(block, width):.3f} um, spacing {microns(block, spacing):.3f} um "
            f"(default {microns(block, default_spacing[layer]):.3f})" for layer, (width, spacing) in sorted(rule_layers.items())))

        segments = {net.getName(): wire_segments(block, net) if net.getWire() is not None else [] for net in tree}
        reach = max(spacing for _, spacing in rule_layers.values())
        subjects = [segment for name in segments for segment in segments[name] if segment[0] in rule_layers]
        neighbours = Neighbours(set(rule_layers), area_of(subjects, reach))
        collect_neighbours(block, neighbours)
        dropped = dropped_by_global_route(report, args.route_log)
        failed = judge(block, report, tree, args.rule, segments, neighbours, rule_layers, dropped)
        report.item("clock_rule", failed == 0 and len(tree) > 1,
                    f"{len(tree) - failed} of {len(tree)} trunk and H-tree nets keep {args.rule}"
                    if len(tree) > 1 else f"no tree below {args.port}")
    except Exception as error:
        report.item("clock_rule_checker", False, f"could not complete: {type(error).__name__}: {error}")
    print(f"check_clock_rule: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
