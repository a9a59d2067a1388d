"""Maps a functional patch onto the spare cells of a routed block.

eco_patch.py derives the new gates from the revised synthesis. For a
metal-only change no cell may be added, so their logic is mapped again by
ABC onto a library of the functions that the spare clusters hold, and each
mapped gate takes the nearest free spare of its cell. The plan then only
moves pins: spare inputs from their tie nets to the patch's nets, spare
outputs to new nets, and the changed endpoints to those nets.
"""

import itertools
import json
import math
import os
import re
import subprocess


def spare_cells(layout, liberty, prefix):
    """Free spare gates {name: master}: combinational, every input on a tie
    cell's net and the output open."""
    free = {}
    for cell, (master, pins) in layout.cells.items():
        if not cell.startswith(prefix):
            continue
        info = liberty.get(master)
        if info is None or info["seq"] or master.startswith(("TIEHI", "TIELO")):
            continue
        outputs = [p for p, d in info["dir"].items() if d == "out"]
        inputs = [p for p, d in info["dir"].items() if d == "in"]
        if any(p in pins for p in outputs):
            continue
        tied = True
        for pin in inputs:
            source = layout.driver.get(pins.get(pin))
            if source is None or source[0] is None or not layout.cells[source[0]][0].startswith(("TIEHI", "TIELO")):
                tied = False
        if tied:
            free[cell] = master
    return free


def truth_table(expression, inputs):
    table = []
    for values in itertools.product((0, 1), repeat=len(inputs)):
        v = dict(zip(inputs, values))
        table.append((values, eval(expression.replace("ZERO", "0").replace("ONES", "1"), {}, {"v": v}) & 1))
    return table


def write_genlib(path, masters, liberty, function_expression):
    """One gate a spare cell, its function as a sum of minterms, each of unit
    area so that ABC spends as few spares as it can. ABC's mapper needs the
    two constants too, and a mapped constant is refused below."""
    lines = ["GATE ZERO 1 Y=CONST0;", "GATE ONE 1 Y=CONST1;"]
    for master in sorted(masters):
        info = liberty[master]
        inputs = sorted(p for p, d in info["dir"].items() if d == "in")
        outputs = [p for p, d in info["dir"].items() if d == "out"]
        if len(outputs) != 1 or outputs[0] not in info["func"]:
            raise SystemExit(f"spare_map: spare cell {master} has no single output function")
        expression = function_expression(info["func"][outputs[0]])
        terms = []
        for values, result in truth_table(expression, inputs):
            if result:
                terms.append("*".join(pin if value else f"!{pin}" for pin, value in zip(inputs, values)))
        if not terms or len(terms) == 2 ** len(inputs):
            raise SystemExit(f"spare_map: spare cell {master} is a constant")
        lines.append(f"GATE {master} 1 {outputs[0]}=" + "+".join(f"({term})" for term in terms) + ";")
        lines.append("PIN * UNKNOWN 1 999 1 0 1 0")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def map_patch(layout, liberty, function_expression, new_cells, new_nets, rewires, prefix, work, position_of):
    """Returns (plan lines, summary) for the metal-only patch."""
    os.makedirs(work, exist_ok=True)
    free = spare_cells(layout, liberty, prefix)
    if not free:
        raise SystemExit(f"spare_map: no free spare cell named {prefix}* in the layout")

    # PATCH AS VERILOG
    # Nets get plain identifiers; inputs are the layout's nets that the new
    # gates read, outputs the new nets that an endpoint is moved to.
    identifiers = {}

    def ident(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    created = set(new_nets)
    used_inputs = set()
    for spec in new_cells.values():
        info = liberty[spec["master"]]
        for pin, net in spec["pins"].items():
            if info["dir"].get(pin) == "in" and net not in created:
                used_inputs.add(net)
    outputs = sorted({net for _, _, net in rewires if net in created})
    body = []
    for name, spec in sorted(new_cells.items()):
        info = liberty[spec["master"]]
        out_pin = [p for p, d in info["dir"].items() if d == "out"][0]
        expression = function_expression(info["func"][out_pin])
        expression = re.sub(r"v\['(\w+)'\]", lambda m: ident(spec["pins"][m.group(1)]), expression)
        expression = expression.replace("ZERO", "1'b0").replace("ONES", "1'b1")
        body.append(f"  assign {ident(spec['pins'][out_pin])} = {expression};")
    inputs = sorted(used_inputs)
    ports = [f"input {ident(net)}" for net in inputs] + [f"output {ident(net)}" for net in outputs]
    internal = sorted(created - set(outputs))
    verilog = ["module metal_patch(" + ", ".join(ports) + ");"]
    verilog += [f"  wire {ident(net)};" for net in internal]
    verilog += body + ["endmodule"]
    with open(os.path.join(work, "patch.v"), "w") as handle:
        handle.write("\n".join(verilog) + "\n")

    # MAPPING
    masters = sorted(set(free.values()))
    genlib = os.path.join(work, "spares.genlib")
    write_genlib(genlib, masters, liberty, function_expression)
    mapped_json = os.path.join(work, "mapped.json")
    script = (f"read_verilog {os.path.join(work, 'patch.v')}; hierarchy -top metal_patch; proc; flatten; "
              f"synth -top metal_patch -noabc; abc -genlib {genlib}; opt_clean -purge; stat; write_json {mapped_json}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"spare_map: yosys failed: {result.stderr.strip()}")
    with open(mapped_json) as handle:
        module = json.load(handle)["modules"]["metal_patch"]
    by_ident = {value: net for net, value in identifiers.items()}
    bit_net = {}
    for port, entry in module["ports"].items():
        for bit in entry["bits"]:
            if isinstance(bit, str):
                raise SystemExit(f"spare_map: port {port} of the mapped patch is the constant {bit}")
            bit_net[bit] = by_ident[port]
    gates = []
    for name, cell in module["cells"].items():
        if cell["type"] not in masters:
            raise SystemExit(f"spare_map: the mapped patch holds {cell['type']}, which no spare is")
        gates.append((name, cell["type"], {pin: bits[0] for pin, bits in cell["connections"].items()}))
    def output_of(master, pins):
        return [pins[pin] for pin in pins if liberty[master]["dir"].get(pin) == "out"][0]

    port_bits = {bit for entry in module["ports"].values() for bit in entry["bits"]}

    internal_count = 0
    for _, master, pins in gates:
        for pin, bit in pins.items():
            if isinstance(bit, str):
                raise SystemExit(f"spare_map: a mapped {master} has the constant {bit} on {pin}")
            if bit not in bit_net:
                internal_count += 1
                bit_net[bit] = f"metal_net_{internal_count}"

    # OUTPUT NETS
    # A patch output that the mapping left as a plain copy of an input is
    # that input's net.
    output_bits = {module["ports"][identifiers[net]]["bits"][0]: net for net in outputs}
    driven = {pins[pin]: (name, pin) for name, master, pins in gates for pin in pins
              if liberty[master]["dir"].get(pin) == "out"}
    final_net = {}
    for bit, net in output_bits.items():
        if bit in driven:
            final_net[net] = f"metal_{net}"
        else:
            final_net[net] = bit_net[bit]
    for bit, net in list(bit_net.items()):
        if bit in output_bits and bit in driven:
            bit_net[bit] = final_net[net]

    # SPARE ASSIGNMENT
    # Mapped gates take spares in order from the endpoints back, each the
    # free spare of its cell nearest to the mean of what it connects to.
    rewired_at = {}
    for cell, pin, net in rewires:
        rewired_at.setdefault(final_net.get(net, net), []).append(cell)
    # Gates nearest the endpoints go first, so that each gate is placed
    # towards loads that already have their spares.
    depth = {}
    for _ in range(len(gates) + 1):
        for name, master, pins in gates:
            driven = output_of(master, pins)
            if driven in port_bits:
                depth[name] = 0
                continue
            below = [depth[other] for other, other_master, other_pins in gates if other in depth
                     and any(bit == driven and liberty[other_master]["dir"].get(pin) == "in" for pin, bit in other_pins.items())]
            if below:
                depth[name] = min(below) + 1
    order = sorted(gates, key=lambda gate: (depth.get(gate[0], len(gates)), gate[0]))
    # Loads that a gate leaves behind a buffer chain (FAR LOADS below), by
    # gate: they do not pull the gate towards them.
    excluded = {}

    def hint(name, master, pins):
        # A gate that drives an endpoint stands beside it, since its other
        # inputs are nets of the layout that already run there.
        skip = excluded.get(name, set())
        ends = [layout.place[cell][:2] for cell in rewired_at.get(bit_net[output_of(master, pins)], [])
                if cell != "port" and cell in layout.place and cell not in skip]
        if ends:
            return (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
        points = []
        for pin, bit in pins.items():
            net = bit_net[bit]
            if liberty[master]["dir"].get(pin) == "in":
                source = layout.driver.get(net)
                if source and source[0] in layout.place:
                    points.append(layout.place[source[0]][:2])
                for other, other_master, other_pins in gates:
                    if other in placed_at and output_of(other_master, other_pins) == bit:
                        points.append(placed_at[other])
            else:
                for load in rewired_at.get(net, []):
                    if load != "port" and load in layout.place and load not in skip:
                        points.append(layout.place[load][:2])
                for other, other_master, other_pins in gates:
                    if other in placed_at and other not in skip and any(
                            b == bit and liberty[other_master]["dir"].get(p) == "in" for p, b in other_pins.items()):
                        points.append(placed_at[other])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def assign():
        """Each mapped gate, from the endpoints back, takes the free spare of
        its cell nearest to its hint."""
        placed_at.clear()
        assigned.clear()
        remaining.clear()
        remaining.update(free)
        for round_ in range(3):
            for name, master, pins in order:
                point = hint(name, master, pins)
                if point:
                    placed_at[name] = point
        for name, master, pins in order:
            point = hint(name, master, pins)
            if point is None:
                raise SystemExit(f"spare_map: mapped gate {name} connects to nothing placed")
            x, y = point
            candidates = [cell for cell, cell_master in remaining.items() if cell_master == master]
            if not candidates:
                raise SystemExit(f"spare_map: no free spare {master} left for the patch")
            spare = min(candidates, key=lambda cell: (abs(layout.place[cell][0] - x) + abs(layout.place[cell][1] - y), cell))
            del remaining[spare]
            assigned[name] = spare
            placed_at[name] = layout.place[spare][:2]

    # FAR LOADS
    # A small spare that drives loads far away is slow: one NOR2x1 for the
    # drop flag's four endpoints, one of them 120 um off, missed setup by
    # 15.6 ps, and a copy of it for each load, which lengthened the input
    # nets instead, by 134 ps (run 033). The loads of a mapped gate more
    # than far_um from it therefore move behind a chain of free spare
    # buffers. With those loads still pulling it, the drop flag's NOR2
    # stood 80 um from its critical input's driver, an AO22x1, and its one
    # buffer drove 160 um of wire alone: setup at SS -5.6 ps (run 041). So
    # the far loads no longer pull the gate, which is placed again among
    # its near loads and inputs, and the chain's buffers stand at even
    # steps from the gate towards the far loads, each driving at most
    # hop_um of wire: a wire's delay grows with the square of its length,
    # and on that path a buffer cost about as much as 110 um of wire.
    buffers = sorted(master for master in masters
                     if len([p for p, d in liberty[master]["dir"].items() if d == "in"]) == 1
                     and re.fullmatch(r"\(?\s*\w+\s*\)?", liberty[master]["func"].get(
                         [p for p, d in liberty[master]["dir"].items() if d == "out"][0], "!")))
    far_um = 60.0
    hop_um = 110.0

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def far_loads():
        """{gate: (far gate loads as (gate, pin), far endpoint cells)}"""
        found = {}
        for name, master, pins in order:
            driven = output_of(master, pins)
            net = bit_net[driven]
            at = placed_at[name]
            far_gates = [(other, pin) for other, other_master, other_pins in gates for pin, bit in other_pins.items()
                         if bit == driven and liberty[other_master]["dir"].get(pin) == "in"
                         and distance(placed_at[other], at) > far_um * 1000]
            far_cells = [cell for cell in rewired_at.get(final_net.get(net, net), []) if cell in layout.place
                         and distance(layout.place[cell], at) > far_um * 1000]
            if far_gates or far_cells:
                found[name] = (far_gates, far_cells)
        return found

    assigned = {}
    placed_at = {}
    remaining = {}
    assign()
    # The gates are placed again without their far loads, until the far
    # loads no longer change (a gate's move can make another load far).
    for attempt in range(4):
        far = far_loads()
        wanted = {name: {other for other, _ in far_gates} | set(far_cells) for name, (far_gates, far_cells) in far.items()}
        merged = {name: excluded.get(name, set()) | wanted.get(name, set()) for name in set(excluded) | set(wanted)}
        if merged == excluded:
            break
        excluded = merged
        assign()
    else:
        raise SystemExit("spare_map: the far loads did not settle in four placements")

    next_bit = 1 + max(bit for _, _, pins in gates for bit in pins.values() if isinstance(bit, int))
    for name, (far_gates, far_cells) in far_loads().items():
        master, pins = [(m, p) for n, m, p in gates if n == name][0]
        driven = output_of(master, pins)
        net = bit_net[driven]
        start = placed_at[name]
        ends = [placed_at[other] for other, _ in far_gates] + [layout.place[cell][:2] for cell in far_cells]
        target = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
        hops = max(1, math.ceil(distance(start, target) / (hop_um * 1000)))
        source_bit = driven
        for step in range(hops):
            ideal = (start[0] + (target[0] - start[0]) * step / hops, start[1] + (target[1] - start[1]) * step / hops)
            candidates = [cell for cell, cell_master in remaining.items() if cell_master in buffers]
            if not candidates:
                raise SystemExit(f"spare_map: no free spare buffer for the far loads of {name}")
            spare = min(candidates, key=lambda cell: (distance(layout.place[cell], ideal), cell))
            buffer_master = remaining.pop(spare)
            in_pin = [p for p, d in liberty[buffer_master]["dir"].items() if d == "in"][0]
            out_pin = [p for p, d in liberty[buffer_master]["dir"].items() if d == "out"][0]
            internal_count += 1
            bit_net[next_bit] = f"metal_net_{internal_count}"
            buffer_name = f"{name}_far" if step == 0 else f"{name}_far{step}"
            gates.append((buffer_name, buffer_master, {in_pin: source_bit, out_pin: next_bit}))
            order.append(gates[-1])
            assigned[buffer_name] = spare
            placed_at[buffer_name] = layout.place[spare][:2]
            source_bit = next_bit
            next_bit += 1
        for other, pin in far_gates:
            for gate in gates:
                if gate[0] == other:
                    gate[2][pin] = source_bit
        if far_cells:
            moved = final_net.get(net, net)
            rewires = [(cell, pin, bit_net[source_bit]) if final_net.get(rewired, rewired) == moved and cell in far_cells
                       else (cell, pin, rewired) for cell, pin, rewired in rewires]

    # PLAN
    def tcl(text):
        return "{" + text + "}"

    lines = ["# Written by flow/scripts/eco_patch.py (spare_map.py); applied by metal_patch.tcl."]
    new_names = sorted({bit_net[bit] for _, _, pins in gates for bit in pins.values()} - set(layout.driver) - set(layout.loads))
    for net in new_names:
        lines.append(f"odb::dbNet_create $block {tcl(net)}")
    uses = []
    for name, master, pins in order:
        spare = assigned[name]
        connections = " ".join(f"{pin} {tcl(bit_net[bit])}" for pin, bit in sorted(pins.items()))
        lines.append(f"metal_use_spare {tcl(layout.raw.get(spare, spare))} {master} {{{connections}}}")
        x, y = layout.place[spare][:2]
        uses.append({"spare": spare, "master": master, "x_um": x / 1000, "y_um": y / 1000,
                     "pins": {pin: bit_net[bit] for pin, bit in pins.items()}})
    for cell, pin, net in rewires:
        net = final_net.get(net, net)
        if cell == "port":
            lines.append(f"eco_rewire_port {tcl(pin)} {tcl(net)}")
        else:
            lines.append(f"eco_rewire {tcl(layout.raw.get(cell, cell))} {pin} {tcl(net)}")

    # REACH
    # For each pin of a used spare, the distance to the nearest cell that
    # its net already reaches (an endpoint register for an output), so the
    # largest is the longest new wire the patch needs.
    endpoints_of = {}
    for cell, pin, net in rewires:
        if cell != "port":
            endpoints_of.setdefault(final_net.get(net, net), []).append(cell)
    reach = 0.0
    for use in uses:
        for pin, net in use["pins"].items():
            ends = [end[0] for end in [layout.driver.get(net)] + layout.loads.get(net, []) if end]
            ends += endpoints_of.get(net, [])
            places = [layout.place[cell][:2] for cell in ends if cell in layout.place and not cell.startswith(prefix)]
            places += [(other["x_um"] * 1000, other["y_um"] * 1000) for other in uses
                       if other is not use and net in other["pins"].values()]
            if places:
                reach = max(reach, min(abs(x / 1000 - use["x_um"]) + abs(y / 1000 - use["y_um"]) for x, y in places))
    summary = {
        "copied_gates": len(new_cells),
        "mapped_gates": len(gates),
        "spares_used": uses,
        "spares_free_before": len(free),
        "spares_free_after": len(remaining),
        "spare_cells_by_master": {master: sum(1 for m in free.values() if m == master) for master in masters},
        "longest_new_wire_um": round(reach, 2),
    }
    return lines, summary
