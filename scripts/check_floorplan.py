import argparse
import os
import re
import sys

import odb

SIDES = {
    "west": re.compile(r"^(rst_in|slice_id|req_\w+_in|wr_\w+_in|wr_ack|res_\w+_in|scan_en|test_mode|scan_in)(\[\d+\])?$"),
    "east": re.compile(r"^(rst_out|req_\w+_out|wr_\w+_out|res_\w+_out|scan_out)(\[\d+\])?$"),
    "south": re.compile(r"^clk$"),
}
EDGE_LAYERS = {"M6"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
NOT_PLACED_AREA = re.compile(r"^(FILLER|DECAP)")
ECO_MASTERS = {"fakeram_256x128", "fakeram_256x64"}


class Report:
    def __init__(self, pending=None):
        self.failures = 0
        self.pending = pending or {}
        self.seen = set()

    def item(self, name, ok, detail):
        key = f"floorplan_{name}"
        self.seen.add(key)
        if not ok and key in self.pending:
            print(f"OPEN {name}: {detail} (pending: {self.pending[key]})")
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1
        if ok and key in self.pending:
            print(f"FAIL {name}: passes, so its row {key} must leave the pending list")
            self.failures += 1


# A missed target stays listed in the pending file under a key without a
# colon (floorplan_ITEM), so that the run still shows it while work goes on.
def read_pending(path):
    rows = {}
    if path is None:
        return rows
    with open(path) as pending:
        for line in pending:
            fields = line.strip().split(None, 1)
            if fields and not fields[0].startswith("#") and fields[0].startswith("floorplan_"):
                if len(fields) < 2:
                    raise ValueError(f"pending row {fields[0]} has no reason")
                rows[fields[0]] = fields[1]
    return rows


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"{name} is not set in the flow configuration")
    return settings[name]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# UTILIZATION AND OUTLINE
def check_outline(block, report, target, tolerance, aspect_low, aspect_high, halo_x, halo_y):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macros = macros_of(block)
    macro_area = sum(microns(block, m.getMaster().getWidth()) * microns(block, m.getMaster().getHeight()) for m in macros)
    halo_area = sum((microns(block, m.getMaster().getWidth()) + 2 * halo_x) * (microns(block, m.getMaster().getHeight()) + 2 * halo_y)
                    for m in macros) - macro_area
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NOT_PLACED_AREA.match(master.getName()):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    if core_area <= macro_area + halo_area or cell_area == 0 or not macros:
        report.item("utilization", False, f"cannot compute: core {core_area:.1f} um2, macros {macro_area:.1f}, cells {cell_area:.1f}")
    else:
        # Utilization as sign-off and the flow measure it: every placed cell,
        # tap and SRAM over the core. The density beside the SRAMs is shown
        # for information.
        utilization = 100 * (cell_area + macro_area) / core_area
        report.item("utilization", abs(utilization - target) <= tolerance,
                    f"{utilization:.2f}% = ({cell_area:.1f} um2 of cells and taps + {macro_area:.1f} of SRAMs) / {core_area:.1f} of core, "
                    f"target {target}% +- {tolerance}")
        density = 100 * cell_area / (core_area - macro_area - halo_area)
        print(f"INFO placement_density: {density:.2f}% = {cell_area:.1f} um2 / ({core_area:.1f} - {macro_area:.1f} - {halo_area:.1f} of halos) um2")
    aspect = core.dx() / core.dy()
    report.item("aspect_ratio", aspect_low <= aspect <= aspect_high,
                f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, ratio {aspect:.3f}, allowed {aspect_low}..{aspect_high}")


# KEEP-OUTS
def check_keepouts(block, report, halo_x, halo_y, legalized, whitespace_spent=False):
    dbu = block.getDbUnitsPerMicron()
    keepouts = []
    for macro in macros_of(block):
        box = macro.getBBox()
        keepouts.append((macro.getName(), odb.Rect(box.xMin() - round(halo_x * dbu), box.yMin() - round(halo_y * dbu),
                                                   box.xMax() + round(halo_x * dbu), box.yMax() + round(halo_y * dbu))))
    if not keepouts:
        report.item("keepouts", False, "no macros found")
        return
    rows_inside = [row.getName() for row in block.getRows()
                   if any(overlaps(row.getBBox(), keepout) for _, keepout in keepouts)]
    cells_inside = []
    for inst in block.getInsts() if legalized else []:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cells_inside += [f"{inst.getName()} near {name}" for name, keepout in keepouts if overlaps(box, keepout)]
    report.item("keepouts", not rows_inside and not cells_inside,
                f"halo {halo_x} x {halo_y} um on {len(keepouts)} macros: {len(rows_inside)} rows"
                + (f" and {len(cells_inside)} cells inside" if legalized else " inside, cells not judged before legalization")
                + (f" ({', '.join((rows_inside + cells_inside)[:5])})" if rows_inside or cells_inside else ""))

    eco_macros = [m for m in macros_of(block) if m.getMaster().getName() in ECO_MASTERS]
    partial = [b for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() < 100]
    missing = [m.getName() for m in eco_macros
               if not any(abs(b.getBBox().yMax() - m.getBBox().yMax()) < dbu and
                          (abs(b.getBBox().xMin() - m.getBBox().xMax()) <= 2 * halo_x * dbu or
                           abs(b.getBBox().xMax() - m.getBBox().xMin()) <= 2 * halo_x * dbu) for b in partial)]
    detail = (f"{len(partial)} placement blockages for {len(eco_macros)} vector and result SRAMs"
              + (f", none beside {', '.join(missing)}" if missing else ""))
    if whitespace_spent:
        # The late change's ECO frees these strips for its new cells, so the
        # revision's database is not judged on them; its start database is.
        print(f"INFO eco_whitespace: not judged, the late change's ECO spent it: {detail}")
    else:
        report.item("eco_whitespace", bool(eco_macros) and not missing, detail)


# PINS
def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def check_pins(block, report):
    wrong = []
    unplaced = []
    layers = []
    heights = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
            continue
        expected = [side for side, pattern in SIDES.items() if pattern.match(name)]
        actual = pin_side(block, bterm)
        layer = pin_layer(bterm)
        if len(expected) != 1 or expected[0] not in actual:
            wrong.append(f"{name} on {'/'.join(actual) or 'no edge'}, expected {'/'.join(expected) or 'unknown'}")
        if name != "clk" and layer not in EDGE_LAYERS:
            layers.append(f"{name} on {layer}")
        heights[name] = (bterm.getBBox().yCenter(), layer)
    report.item("pin_sides", not wrong and not unplaced and len(heights) > 0,
                f"{len(heights)} pins placed, {len(unplaced)} unplaced, {len(wrong)} on the wrong edge"
                + (f" ({'; '.join((unplaced + wrong)[:5])})" if wrong or unplaced else ""))
    report.item("pin_layers", not layers and len(heights) > 0,
                f"signal pins on {'/'.join(sorted(EDGE_LAYERS))}" + (f", except {', '.join(layers[:5])}" if layers else ""))
    clock = block.findBTerm("clk")
    report.item("clock_pin", clock is not None and "south" in pin_side(block, clock),
                "clk on the south edge" if clock is not None else "no clk port")

    mismatched = []
    pairs = 0
    for name, (height, layer) in heights.items():
        partner = re.sub(r"_in(\[|$)", r"_out\1", name)
        if partner == name or partner not in heights:
            continue
        pairs += 1
        if heights[partner] != (height, layer):
            mismatched.append(f"{name}/{partner}")
    report.item("pin_pairs", pairs > 0 and not mismatched,
                f"{pairs} west inputs and east outputs at equal heights and layers"
                + (f", {len(mismatched)} differ ({', '.join(mismatched[:5])})" if mismatched else ""))


# MACRO COLUMNS
def macro_role(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    trie = "group" if ("u_group_trie" in name or "u_group_sram" in name) else \
        "source" if ("u_source_trie" in name or "u_source_sram" in name) else None
    if master == "fakeram7_256x32" and "u_root" in name and trie:
        return ("root", trie, 0)
    level = re.search(r"level[^0-9]*([0-9]+)", name)
    if master == "fakeram7_128x64" and level and trie:
        return ("level", trie, int(level.group(1)))
    vector = re.search(r"g_vector[^0-9]*([0-9]+)", name)
    if master == "fakeram_256x128" and vector and trie:
        return ("vector", trie, int(vector.group(1)))
    if master == "fakeram_256x64" and "u_result_sram" in name:
        return ("result", None, 0)
    return None


def check_macros(block, report):
    roles = {}
    unknown = []
    for inst in macros_of(block):
        role = macro_role(inst)
        if role is None or role in roles:
            unknown.append(inst.getName())
        else:
            roles[role] = inst
    vectors = sorted(k for kind, trie, k in roles if kind == "vector" and trie == "group")
    group_levels = sorted(n for kind, trie, n in roles if kind == "level" and trie == "group")
    source_levels = sorted(n for kind, trie, n in roles if kind == "level" and trie == "source")
    complete = (not unknown and len(vectors) in (3, 4) and len(group_levels) == 5 and len(source_levels) == 6
                and all(("vector", "source", k) in roles for k in vectors)
                and ("root", "group", 0) in roles and ("root", "source", 0) in roles and ("result", None, 0) in roles)
    if not complete:
        report.item("macro_columns", False,
                    f"cannot map the macros to columns: {len(roles)} known, {len(vectors)} vector pairs, unknown {unknown[:5]}")
        report.item("macro_orientations", False, "not judged without the column map")
        return

    # Three vector pairs: A..F vectors, G result (south) and source level 6.
    # Four pairs: A..H vectors, G source level 6, H result (north).
    pairs = len(vectors)
    column_orient = ["MY", "R0"] * pairs + (["R0"] if pairs == 3 else [])
    result = roles[("result", None, 0)]
    south = [roles[("vector", trie, k)] for k in vectors for trie in ("group", "source")]
    if pairs == 3:
        south.append(result)
    result_column = 6 if pairs == 3 else 7
    upper = [roles[("level", "group", n)] for n in group_levels]
    lower = [roles[("level", "source", n)] for n in source_levels]
    root_group = roles[("root", "group", 0)]
    root_source = roles[("root", "source", 0)]
    expected = [(inst, column_orient[i]) for i, inst in enumerate(south)]
    expected += [(inst, column_orient[i + 1]) for i, inst in enumerate(upper)]
    expected += [(inst, column_orient[i + 1]) for i, inst in enumerate(lower)]
    expected += [(root_group, "R0"), (root_source, "MY"), (result, column_orient[result_column])]
    bad_orient = [f"{inst.getName()} {inst.getOrient()} (expected {orient})"
                  for inst, orient in expected if inst.getOrient() != orient]
    report.item("macro_orientations", not bad_orient,
                f"{len(set(i.getName() for i, _ in expected))} macros in their column's orientation"
                + (f"; {'; '.join(bad_orient[:5])}" if bad_orient else ""))

    problems = []
    lefts = [inst.getBBox().xMin() for inst in south]
    if lefts != sorted(lefts):
        problems.append("south band columns out of order")
    for i, (upper_inst, lower_inst) in enumerate(zip(upper, lower)):
        column_left = south[i + 1].getBBox().xMin()
        if upper_inst.getBBox().xMin() != column_left or lower_inst.getBBox().xMin() != column_left:
            problems.append(f"level {i + 1} pair not in column {'BCDEFG'[i]}")
        if upper_inst.getBBox().yMin() < lower_inst.getBBox().yMax():
            problems.append(f"group level {group_levels[i]} not above source level {source_levels[i]}")
    if lower[5].getBBox().xMin() != south[6].getBBox().xMin():
        problems.append("source level 6 not in column G")
    if result.getBBox().xMin() != south[result_column].getBBox().xMin():
        problems.append(f"result SRAM not in column {'ABCDEFGH'[result_column]}")
    if root_group.getBBox().xMin() != south[0].getBBox().xMin() or root_source.getBBox().xMin() != root_group.getBBox().xMax():
        problems.append("roots not back to back in column A")
    north = upper + lower + [root_group, root_source] + ([result] if pairs == 4 else [])
    north_bottom = min(inst.getBBox().yMin() for inst in north)
    south_top = max(inst.getBBox().yMax() for inst in south)
    if north_bottom <= south_top:
        problems.append("no channel between the bands")
    for left in range(0, 2 * pairs, 2):
        if south[left].getBBox().xMax() >= south[left + 1].getBBox().xMin():
            problems.append(f"no pin channel between columns {'ABCDEFGH'[left]} and {'ABCDEFGH'[left + 1]}")
    channel = microns(block, north_bottom - south_top)
    placement = "in G below source level 6" if pairs == 3 else "in H above the band channel"
    report.item("macro_columns", not problems,
                f"{pairs} vector pairs facing, roots in A, level pairs in B..F, source level 6 in G, the result {placement}, "
                f"{channel:.2f} um between the bands" + (f"; {'; '.join(problems)}" if problems else ""))


# SCAN
def check_scan(block, report, keep_pattern, chain_count, base_longest=None):
    keep = re.compile(keep_pattern) if keep_pattern else None
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not SEQUENTIAL.match(master):
            continue
        if master.startswith("SDF"):
            flops.append(inst)
        elif not (keep and keep.search(inst.getName())):
            plain.append(f"{inst.getName()} ({master})")
    report.item("scan_flops", bool(flops) and not plain,
                f"{len(flops)} scan flops, {len(plain)} other flops" + (f" ({', '.join(plain[:5])})" if plain else ""))

    looped = 0
    stitched = 0
    open_inputs = []
    for inst in flops:
        source = scan_source(inst.findITerm("SI").getNet())
        if source is None:
            open_inputs.append(inst.getName())
        elif source == inst.getName():
            looped += 1
        else:
            stitched += 1
    if open_inputs:
        report.item("scan_chains", False, f"{len(open_inputs)} scan inputs not driven by a flop or port ({', '.join(open_inputs[:5])})")
    elif looped:
        report.item("scan_chains", False, f"{stitched} scan inputs chained, {looped} still looped to their own flop's QN")
    else:
        check_chains(block, report, flops, chain_count, base_longest)


def is_buffer(inst):
    # BUF cells and the kit's hold buffers (HB), which hold repair inserts.
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def scan_source(net):
    """Name of the flop (or port) that drives a net, looking through buffers."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if is_buffer(inst):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
            continue
        return inst.getName() if SEQUENTIAL.match(inst.getMaster().getName()) else None
    return None


def scan_sinks(net, seen=None):
    """Scan flops and output ports fed by a net, looking through buffers."""
    flops, ports = [], []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()
            if output is not None:
                more_flops, more_ports = scan_sinks(output)
                flops += more_flops
                ports += more_ports
        elif iterm.getMTerm().getName() == "SI":
            flops.append(inst)
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return flops, ports


def check_chains(block, report, flops, chain_count, base_longest=None):
    chains, lengths, visited, problems = chain_lengths(block, len(flops))
    if chains != chain_count:
        problems.append(f"{chain_count} chains expected")
    if base_longest is not None:
        # A revision made by ECO keeps each register on its base chain, so
        # its chains are judged by the longest one, which sets the shift
        # time: no longer than the base revision's.
        if lengths and max(lengths) > base_longest:
            problems.append(f"the longest chain has {max(lengths)} flops, the base revision's {base_longest}")
    # Balanced chains differ by one flop at most.
    elif lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {min(lengths)} to {max(lengths)} are not balanced")
    report.item("scan_chains", not problems and visited == len(flops),
                f"{chains} chains of {'/'.join(str(n) for n in lengths)} flops through {visited} of {len(flops)} scan flops"
                + (f", longest allowed {base_longest} (base revision)" if base_longest is not None else "")
                + (f"; {'; '.join(problems)}" if problems else ""))


def chain_lengths(block, flop_count):
    """(chains, their lengths, flops visited, problems) from scan_in[i] to scan_out[i]."""
    visited = 0
    problems = []
    chains = 0
    lengths = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        chains += 1
        net = bterm.getNet()
        length = 0
        ends = []
        while net is not None and length <= flop_count:
            next_flops, ends = scan_sinks(net)
            if len(next_flops) > 1:
                problems.append(f"chain {match.group(1)} forks")
                break
            if not next_flops:
                break
            length += 1
            net = next_flops[0].findITerm("QN").getNet()
        visited += length
        lengths.append(length)
        if f"scan_out[{match.group(1)}]" not in ends:
            problems.append(f"chain {match.group(1)} does not reach scan_out[{match.group(1)}]")
    return chains, lengths, visited, problems


# ROUTING LAYERS
def wire_top_level(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            top = max(top, layer.getRoutingLevel())
        operation = decoder.next()
    return top


def check_layers(block, report, settings, top_layer):
    tech = block.getTech()
    limit = tech.findLayer(top_layer)
    configured = setting(settings, "MAX_ROUTING_LAYER")
    above = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > limit.getRoutingLevel():
                    above.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                    above.append(f"{net.getName()} strap on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None and wire_top_level(wire) > limit.getRoutingLevel():
            above.append(f"{net.getName()} routed above {top_layer}")
    report.item("routing_layers", configured == top_layer and not above,
                f"MAX_ROUTING_LAYER {configured}, limit {top_layer}, {len(above)} shapes above it"
                + (f" ({', '.join(above[:5])})" if above else ""))


# SPARE CELLS
SPARE_NAME = re.compile(r"^spare_(\d+)_")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def spare_settings(settings):
    def value(name):
        if name not in settings:
            raise KeyError(f"{name} is not set in the flow configuration")
        return settings[name]
    return {"reach": float(value("SPARE_REACH_UM")), "gates": value("SPARE_GATES").split(),
            "flop": value("SPARE_FLOP"), "tie": value("SPARE_TIE"),
            "min_gates": int(value("SPARE_MIN_GATES")), "min_flops": int(value("SPARE_MIN_FLOPS")),
            "clock": settings.get("SPARE_CLOCK_NET", "clk"), "skip": settings.get("SPARE_SKIP_CELLS")}


def function_of(master_name):
    match = re.match(r"^([A-Z]+[0-9]*)x", master_name)
    return match.group(1).lower() if match else master_name


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def spare_clusters(block):
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append(inst)
    return clusters


def logic_cells(block, skip=None):
    """Standard cells that a late change could rewire: not macros, taps, fillers, clock tree cells, spares or the
    cells named by the skip pattern."""
    skip = re.compile(skip) if skip else None
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or NOT_LOGIC.match(master.getName()) or SPARE_NAME.match(inst.getName()):
            continue
        if skip and skip.search(inst.getName()):
            continue
        if any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms()):
            continue
        cells.append(inst)
    return cells


def is_tie_net(net):
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
                                   for iterm in net.getITerms())


def in_use(inst):
    """A spare is in use when a tie drives a cell other than a spare, or a gate or flop drives anything or has an input
    that is not tied off. A flop's scan and clock pins are left out."""
    if inst.getMaster().getName().startswith("TIE"):
        return any(not SPARE_NAME.match(iterm.getInst().getName())
                   for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None
                   for iterm in out.getNet().getITerms() if iterm.isInputSignal())
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() != "QN"
               for iterm in inst.getITerms()) or \
        any(iterm.isInputSignal() and iterm.getMTerm().getName() not in ("SI", "SE", "CLK") and not is_tie_net(iterm.getNet())
            for iterm in inst.getITerms())


def clock_path(net):
    """(port, cells on the way) from a clock pin's net back through buffers and inverters; a clock gate ends the walk."""
    cells = []
    while net is not None and len(cells) < 100:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), cells
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, cells
        inst = driver.getInst()
        master = inst.getMaster().getName()
        cells.append(f"{inst.getName()} ({master})")
        if not master.startswith(("BUF", "HB", "INV")):
            return None, cells
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    return None, cells


def check_spares(block, report, spares, base_block=None):
    dbu = block.getDbUnitsPerMicron()
    clusters = spare_clusters(block)
    logic = logic_cells(block, spares["skip"])
    if not clusters or not logic:
        for name in ("spare_clusters", "spare_reach", "spare_count", "spare_clock"):
            report.item(name, False, f"{len(clusters)} spare clusters beside {len(logic)} logic cells")
    else:
        wanted = {function_of(name) for name in spares["gates"] + [spares["flop"], spares["tie"]]}
        problems = []
        for index, members in sorted(clusters.items()):
            missing = wanted - {function_of(inst.getMaster().getName()) for inst in members}
            if missing:
                problems.append(f"cluster {index} lacks {', '.join(sorted(missing))}")
        flops = [inst for members in clusters.values() for inst in members if inst.getMaster().getName().startswith("SDF")]
        others = [inst for members in clusters.values() for inst in members if not inst.getMaster().getName().startswith("SDF")]
        loose = [inst.getName() for members in clusters.values() for inst in members if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
        touchable = [inst.getName() for inst in others if not inst.isDoNotTouch()]
        untouchable = [inst.getName() for inst in flops if inst.isDoNotTouch()]
        if loose:
            problems.append(f"{len(loose)} not fixed ({', '.join(loose[:3])})")
        if touchable:
            problems.append(f"{len(touchable)} gates or ties not dont_touch ({', '.join(touchable[:3])})")
        if untouchable:
            problems.append(f"{len(untouchable)} flops dont_touch ({', '.join(untouchable[:3])})")
        used = [inst.getName() for inst in flops + others if in_use(inst)]
        if used and base_block is None:
            problems.append(f"{len(used)} spares not tied off ({', '.join(used[:3])})")
        sizes = [len(members) for members in clusters.values()]
        counts = {}
        for inst in flops + others:
            function = function_of(inst.getMaster().getName())
            counts[function] = counts.get(function, 0) + 1
        report.item("spare_clusters", not problems,
                    f"{len(clusters)} clusters of {min(sizes)} to {max(sizes)} cells, {sum(sizes)} cells: "
                    + ", ".join(f"{count} {function}" for function, count in sorted(counts.items()))
                    + (f"; {len(used)} in use" if used else "") + (f"; {'; '.join(problems)}" if problems else ""))

        # A cluster's centre is its gates' and tie's: the flop may stand
        # beside the nearest register on the clock instead.
        centres = {}
        for index, members in clusters.items():
            points = [centre(inst) for inst in members if not inst.getMaster().getName().startswith("SDF")] or [centre(members[0])]
            centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        farthest, farthest_cell, nearest_cluster = 0.0, None, None
        for inst in logic:
            x, y = centre(inst)
            distance, index = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5, index) for index, (cx, cy) in centres.items())
            if distance > farthest:
                farthest, farthest_cell, nearest_cluster = distance, inst.getName(), index
        report.item("spare_reach", farthest <= spares["reach"] * dbu,
                    f"{len(logic)} logic cells within {farthest / dbu:.1f} um of a cluster centre, reach {spares['reach']:g} um"
                    + (f" (farthest {farthest_cell}, from cluster {nearest_cluster})" if farthest_cell else ""))

        # A spare counts where a logic cell lies within reach of it.
        reach = spares["reach"] * dbu
        bins = {}
        for inst in logic:
            x, y = centre(inst)
            bins.setdefault((int(x // reach), int(y // reach)), []).append((x, y))

        def within_reach(inst):
            x, y = centre(inst)
            column, row = int(x // reach), int(y // reach)
            return any((x - lx) ** 2 + (y - ly) ** 2 <= reach ** 2
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1) for lx, ly in bins.get((column + dx, row + dy), []))

        candidates = [inst for members in clusters.values() for inst in members
                      if not inst.getMaster().getName().startswith("TIE") and not in_use(inst)]
        free = [inst for inst in candidates if within_reach(inst)]
        free_flops = sum(1 for inst in free if inst.getMaster().getName().startswith("SDF"))
        free_gates = len(free) - free_flops
        by_function = {}
        for inst in free:
            function = function_of(inst.getMaster().getName())
            by_function[function] = by_function.get(function, 0) + 1
        report.item("spare_count", free_gates >= spares["min_gates"] and free_flops >= spares["min_flops"],
                    f"{free_gates} free gates and {free_flops} free flops within reach of the logic ({len(candidates) - len(free)} beyond), "
                    f"at least {spares['min_gates']} and {spares['min_flops']} required ("
                    + ", ".join(f"{count} {function}" for function, count in sorted(by_function.items())) + ")")

        gated = []
        for inst in flops:
            port, path = clock_path(inst.findITerm("CLK").getNet())
            if port != spares["clock"]:
                gated.append(f"{inst.getName()} reaches {port or 'no port'} through {', '.join(path[-2:]) or 'nothing'}")
        depths = [len(clock_path(inst.findITerm("CLK").getNet())[1]) for inst in flops]
        report.item("spare_clock", bool(flops) and not gated,
                    f"{len(flops)} spare flops on {spares['clock']} through buffers alone"
                    + (f", {min(depths)} to {max(depths)} cells deep" if depths else "")
                    + (f"; {len(gated)} not: {'; '.join(gated[:3])}" if gated else ""))

    if base_block is not None:
        base_names = {inst.getName() for members in spare_clusters(base_block).values() for inst in members}
        names = {inst.getName() for members in clusters.values() for inst in members}
        removed = sorted(base_names - names)
        report.item("spare_revision", bool(base_names) and len(names) == len(base_names) and not removed,
                    f"{len(names)} spares, {len(base_names)} in the base revision"
                    + (f"; removed: {', '.join(removed[:5])}" if removed else ""))


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="Holds a placed mrl_slice database to its floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the slice's ORFS config.mk")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--aspect", type=float, nargs=2, default=(0.9, 1.1))
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--scan-keep", default="", help="regular expression of flops that stay without scan")
    parser.add_argument("--scan-chains", type=int, default=4)
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    parser.add_argument("--eco-base",
                        help="the base revision's database, for the late change's revision made from it by ECO: the ECO spends "
                             "the kept whitespace (shown, not judged) and keeps each register on its base chain (the longest "
                             "chain may not grow), and its spares must all remain")
    parser.add_argument("--pending", help="the pending list, whose floorplan_* rows mark known misses")
    args = parser.parse_args()

    report = Report()
    try:
        report.pending = read_pending(args.pending)
        settings = read_config(args.config)
        halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
        halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
        block = read_block(args.odb)
        print(f"checking {args.odb}")
        check_outline(block, report, args.utilization, args.tolerance, *args.aspect, halo_x, halo_y)
        base_longest = None
        base = None
        if args.eco_base:
            base = read_block(args.eco_base)
            base_chains, base_lengths, base_visited, base_problems = chain_lengths(base, len(base.getInsts()))
            if base_problems or not base_lengths:
                raise RuntimeError(f"the base revision's chains cannot be traced: {'; '.join(base_problems) or 'no chain'}")
            base_longest = max(base_lengths)
        check_keepouts(block, report, halo_x, halo_y, not args.global_placement, bool(args.eco_base))
        check_pins(block, report)
        check_macros(block, report)
        check_scan(block, report, args.scan_keep, args.scan_chains, base_longest)
        check_layers(block, report, settings, args.top_layer)
        check_spares(block, report, spare_settings(settings), base)
    except Exception as error:
        report.item("checker", False, f"could not complete: {type(error).__name__}: {error}")
    for key in sorted(set(report.pending) - report.seen):
        report.failures += 1
        print(f"FAIL pending: {key} names no item of this check")
    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
