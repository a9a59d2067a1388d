#!/usr/bin/env python3
"""Functional patch of a routed block for the late change.

No tool computes a functional ECO, so this script derives it. It reads the
routed database's connectivity (written by eco_dump.tcl), the base and the
revised synthesis netlists (as Yosys JSON) and the cells' Liberty functions,
and simulates every net of both the database and the revised netlist on the
same random words, with registers, ports and SRAM outputs as free inputs
matched by name. A register, SRAM or output port whose input differs is an
endpoint to patch. Its new cone is copied from the revised netlist gate by
gate, down to nets that the database already carries with the same words, so
that only the changed logic is new. Registers of the base revision that the
revision drops are removed; its new registers take their scan chain places
and clock leaves, or join a chain beside a register of their own unit.
Gates left without a load are swept.

The output is a Tcl plan of odb edits (eco_patch.tcl applies it, places the
new cells and routes them) and a JSON summary. Simulation is a screen, not a
proof: sign-off's equivalence check compares the patched layout with the
revised synthesis, and that is the ECO's proof.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

import numpy as np

import spare_map

# 64-bit words of random samples a net; --words sets it.
WORDS = 1024
ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO


def set_words(count):
    global WORDS, ZERO, ONES
    if count < 32 or count % 32:
        raise SystemExit(f"eco_patch: --words {count} is not a multiple of 32")
    WORDS = count
    ZERO = np.zeros(WORDS, dtype=np.uint64)
    ONES = ~ZERO


# LIBERTY
def read_liberty(paths):
    """{master: {'dir': {pin: in|out}, 'func': {pin: expr}, 'seq': bool, 'clock': set}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            cell_depth = pin_depth = -1
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and depth == 1:
                    cell = {"dir": {}, "func": {}, "seq": False, "clock": set()}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell\s*:", line):
                        cell["seq"] = True
                elif cell is not None and pin is not None and depth == pin_depth + 1:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        cell["dir"][pin] = "out" if match.group(1) == "output" else "in"
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        cell["func"][pin] = match.group(1)
                    if re.match(r"\s*clock\s*:\s*true", line):
                        cell["clock"].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise SystemExit("eco_patch: no cell read from the Liberty files")
    return cells


def function_expression(text):
    """Liberty function to a Python expression over numpy words, with
    v['PIN'] for each input, ZERO and ONES."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unread function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            raise ValueError(f"unread function '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = xor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread function '{text}'")
    return expression


def compile_function(text):
    return compile(function_expression(text), text, "eval")


# NETLISTS
def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Bit-level cells and nets, with drivers and loads."""

    def __init__(self, label):
        self.label = label
        self.cells = {}      # plain name -> [master, {pin: net}]
        self.raw = {}        # plain name -> name as stored
        self.place = {}      # plain name -> (x, y, orient, status)
        self.io = {}         # plain name -> {pin: in|out} for cells without Liberty
        self.ports = {}      # port -> (direction, net)
        self.driver = {}     # net -> (cell or None, pin or port)
        self.loads = {}      # net -> [(cell or None, pin or port)]

    def connect(self, cell, pin, net, output):
        if output:
            if net in self.driver:
                raise SystemExit(f"eco_patch: {self.label}: net {net} has two drivers")
            self.driver[net] = (cell, pin)
        else:
            self.loads.setdefault(net, []).append((cell, pin))


def read_json(path, top, liberty):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    netlist = Netlist(path)

    def net_of(bit):
        if bit in ("0", "1"):
            return f"CONST{bit}"
        if bit in ("x", "z"):
            return "CONST0"
        return f"n{bit}"

    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_name = f"{name}[{index}]" if len(bits) > 1 else name
            net = net_of(bit)
            netlist.ports[port_name] = (port["direction"], net)
            if port["direction"] == "input":
                netlist.connect(None, port_name, net, True)
            else:
                netlist.connect(None, port_name, net, False)
    for name, cell in module["cells"].items():
        name = plain(name)
        pins = {}
        directions = {}
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            if direction is None:
                raise SystemExit(f"eco_patch: {path}: no direction for {cell['type']}/{port}")
            for index, bit in enumerate(bits):
                pin = f"{port}[{index}]" if len(bits) > 1 else port
                pins[pin] = net_of(bit)
                directions[pin] = "out" if direction == "output" else "in"
        netlist.cells[name] = [cell["type"], pins]
        netlist.raw[name] = name
        if cell["type"] not in liberty:
            netlist.io[name] = directions
        for pin, net in pins.items():
            if net.startswith("CONST"):
                continue
            netlist.connect(name, pin, net, directions[pin] == "out")
    return netlist


def read_dump(path):
    netlist = Netlist(path)
    cell = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "I":
                name = plain(fields[1])
                cell = name
                netlist.cells[name] = [fields[2], {}]
                netlist.raw[name] = fields[1]
                netlist.place[name] = (int(fields[5]), int(fields[6]), fields[7], fields[4], int(fields[8]), int(fields[9]))
                netlist.io[name] = {}
                if fields[3] == "1":
                    netlist.io[name]["_block"] = True
            elif fields[0] == "P":
                pin, io, signal, net = fields[1:5]
                if signal in ("POWER", "GROUND") or net == "-":
                    continue
                netlist.cells[cell][1][pin] = net
                netlist.io[cell][pin] = "out" if io == "OUTPUT" else "in"
                netlist.connect(cell, pin, net, io == "OUTPUT")
            elif fields[0] == "B":
                port, io, net = fields[1:4]
                direction = "input" if io == "INPUT" else "output"
                netlist.ports[plain(port)] = (direction, net)
                netlist.connect(None, plain(port), net, direction == "input")
    return netlist


# SIMULATION
def leaf_words(key):
    seed = int.from_bytes(hashlib.sha1(repr(key).encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    words = rng.integers(0, np.iinfo(np.uint64).max, size=(4, WORDS), dtype=np.uint64, endpoint=True)
    value = words[0].copy()
    # Some words are biased, so that wide gates are seen both ways: of each
    # 32, words 16 to 21 hold a quarter ones, 22 to 27 three quarters, 28 and
    # 29 a sixteenth, 30 and 31 fifteen sixteenths.
    n = WORDS // 32
    quarter_low, quarter_high, sixteenth_low, sixteenth_high = slice(16 * n, 22 * n), slice(22 * n, 28 * n), slice(28 * n, 30 * n), slice(30 * n, 32 * n)
    value[quarter_low] = words[0][quarter_low] & words[1][quarter_low]
    value[quarter_high] = words[0][quarter_high] | words[1][quarter_high]
    value[sixteenth_low] = words[0][sixteenth_low] & words[1][sixteenth_low] & words[2][sixteenth_low] & words[3][sixteenth_low]
    value[sixteenth_high] = words[0][sixteenth_high] | words[1][sixteenth_high] | words[2][sixteenth_high] | words[3][sixteenth_high]
    return value


class Simulator:
    def __init__(self, netlist, liberty, functions, held_low, overrides=None):
        self.overrides = overrides or {}
        self.netlist = netlist
        self.liberty = liberty
        self.functions = functions
        self.held_low = held_low
        self.words = {"CONST0": ZERO, "CONST1": ONES}
        self.undriven = set()

    def is_leaf_cell(self, cell):
        master = self.netlist.cells[cell][0]
        info = self.liberty.get(master)
        return info is None or info["seq"]

    def output_leaf(self, cell, pin):
        master = self.netlist.cells[cell][0]
        info = self.liberty.get(master)
        if info is not None and not info["seq"] and pin not in info["func"]:
            if master.startswith("TIEHI"):
                return ONES
            if master.startswith("TIELO"):
                return ZERO
        return None

    def value(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.undriven.add(current)
                self.words[current] = ZERO
                stack.pop()
                continue
            cell, pin = source
            if cell is None:
                self.words[current] = ZERO if pin in self.held_low else leaf_words(("port", pin))
                stack.pop()
                continue
            if self.is_leaf_cell(cell):
                leaf = ("cell", cell, pin)
                self.words[current] = self.overrides[leaf] if leaf in self.overrides else leaf_words(leaf)
                stack.pop()
                continue
            constant = self.output_leaf(cell, pin)
            if constant is not None:
                self.words[current] = constant
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            info = self.liberty[master]
            inputs = [p for p, d in info["dir"].items() if d == "in"]
            pending = [pins[p] for p in inputs if p in pins and pins[p] not in self.words]
            if pending:
                stack.extend(pending)
                continue
            values = {p: (self.words[pins[p]] if p in pins else ZERO) for p in inputs}
            self.words[current] = eval(self.functions[master][pin], {"ZERO": ZERO, "ONES": ONES}, {"v": values})
            stack.pop()
        return self.words[net]


def key(words):
    return words.tobytes()


# PATCH
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--dump", required=True, help="connectivity of the routed database (eco_dump.tcl)")
    parser.add_argument("--base", required=True, help="base synthesis as Yosys JSON")
    parser.add_argument("--revised", required=True, help="revised synthesis as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held-low", nargs="*", default=["scan_en", "test_mode"])
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"],
                        help="output ports that layout adds (scan), not compared")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--max-new-cells", type=int, default=400)
    parser.add_argument("--spares", metavar="PREFIX",
                        help="metal-only change: map the patch onto the free spare cells named PREFIX*, add and remove no cell")
    parser.add_argument("--keep", nargs="*", default=["spare_*"],
                        help="cells that the sweep never removes: the spares have no load by design")
    parser.add_argument("--work", default=".", help="folder for the spare mapping's files")
    parser.add_argument("--words", type=int, default=1024,
                        help="64-bit words of random samples a net: a difference that only a rare input gives needs more")
    args = parser.parse_args()
    set_words(args.words)

    liberty = read_liberty(args.liberty)
    functions = {}
    for master, info in liberty.items():
        functions[master] = {pin: compile_function(text) for pin, text in info["func"].items()}

    layout = read_dump(args.dump)
    base = read_json(args.base, args.top, liberty)
    revised = read_json(args.revised, args.top, liberty)
    held = set(args.held_low)
    layout_sim = Simulator(layout, liberty, functions, held)
    revised_sim = Simulator(revised, liberty, functions, held)

    def endpoint_pins(netlist, cell):
        master, pins = netlist.cells[cell]
        info = liberty.get(master)
        if info is not None and not info["seq"]:
            return []
        if info is not None:
            return [p for p in pins if info["dir"].get(p) == "in" and p not in info["clock"]]
        directions = netlist.io[cell]
        return [p for p in pins if directions.get(p) == "in" and p != "clk"]

    # REGISTERS ADDED AND REMOVED
    sequential = lambda netlist: {c for c in netlist.cells if netlist.cells[c][0] not in liberty or liberty[netlist.cells[c][0]]["seq"]}
    added = sorted(c for c in sequential(revised) - sequential(base))
    removed = sorted(c for c in sequential(base) - sequential(revised))
    for cell in added:
        if cell in layout.cells:
            raise SystemExit(f"eco_patch: new register {cell} already exists in the layout")
        if cell not in revised.cells or revised.cells[cell][0] not in liberty:
            raise SystemExit(f"eco_patch: new cell {cell} is not a library register")
    for cell in removed:
        if cell not in layout.cells:
            raise SystemExit(f"eco_patch: dropped register {cell} is not in the layout")
    if args.spares and (added or removed):
        raise SystemExit(f"eco_patch: a metal-only change can neither add nor drop a register "
                         f"({len(added)} added, {len(removed)} dropped)")

    # ENDPOINTS
    endpoints = []
    for cell in sorted(sequential(revised)):
        if cell in added:
            for pin in endpoint_pins(revised, cell):
                endpoints.append((cell, pin))
            continue
        if cell not in layout.cells:
            # A synthesised cell that the flow replaced (a clock gate of the
            # designed tree, say) has no endpoint to compare.
            continue
        for pin in endpoint_pins(revised, cell):
            if pin not in layout.cells[cell][1]:
                raise SystemExit(f"eco_patch: {cell}/{pin} is not connected in the layout")
            if key(revised_sim.value(revised.cells[cell][1][pin])) != key(layout_sim.value(layout.cells[cell][1][pin])):
                endpoints.append((cell, pin))
    for port, (direction, net) in sorted(revised.ports.items()):
        if direction != "output":
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_ports):
            continue
        if port not in layout.ports:
            raise SystemExit(f"eco_patch: port {port} is not in the layout")
        if key(revised_sim.value(net)) != key(layout_sim.value(layout.ports[port][1])):
            endpoints.append((None, port))

    # DROPPED REGISTERS AS LOGIC
    # A register that the revision drops may only have moved into logic: the
    # write enables, registered in the base revision, are gates in the
    # revised one. Where driving a dropped register's output net with one of
    # the revised netlist's signals at the endpoints it reaches (or its
    # complement) makes all of those endpoints match, the existing logic
    # behind that net stays, and only the new signal is built.
    def layout_words(overrides, pins):
        simulator = Simulator(layout, liberty, functions, held, overrides)
        return {pin: key(simulator.value(endpoint_net(layout, pin))) for pin in pins}

    def endpoint_net(netlist, pin):
        cell, name = pin
        if cell is None:
            return netlist.ports[name][1]
        return netlist.cells[cell][1][name]

    changed_pins = [pin for pin in endpoints if pin[0] not in added]
    substitutes = {}
    overrides = {}
    for old in removed:
        leaf = ("cell", old, "QN")
        flipped = layout_words({leaf: ~leaf_words(leaf)}, changed_pins)
        reached = [pin for pin in changed_pins
                   if flipped[pin] != key(layout_sim.value(endpoint_net(layout, pin)))]
        if not reached:
            continue
        for pin in reached:
            candidate_net = endpoint_net(revised, pin)
            for invert in (False, True):
                words = revised_sim.value(candidate_net)
                words = ~words if invert else words
                trial = layout_words({**overrides, leaf: words}, reached)
                if all(trial[p] == key(revised_sim.value(endpoint_net(revised, p))) for p in reached):
                    substitutes[old] = (candidate_net, invert, reached)
                    overrides[leaf] = words
                    break
            if old in substitutes:
                break
    if overrides:
        substituted_sim = Simulator(layout, liberty, functions, held, overrides)
        endpoints = [pin for pin in endpoints
                     if pin[0] in added
                     or key(substituted_sim.value(endpoint_net(layout, pin))) != key(revised_sim.value(endpoint_net(revised, pin)))]

    # INDEX OF THE LAYOUT'S NETS
    # Words without the substitutes, so that no net behind a dropped
    # register (which will carry its substitute) is taken as a source of
    # that substitute. A dropped register's own output net is left out.
    dropped_outputs = {layout.cells[old][1].get("QN") for old in removed}
    index = {}
    for net in list(layout.driver):
        if net in dropped_outputs:
            continue
        words = layout_sim.value(net)
        index.setdefault(key(words), []).append(net)

    # NEW REGISTERS
    # Each takes a dropped register's place, clock leaf and chain position
    # where there is one; otherwise it joins the chain of the nearest
    # register of its own unit.
    plan = []
    new_cells = {}     # name -> {'master', 'pins', 'near'}
    new_nets = []
    rewires = []       # (cell raw, pin, net)
    removals = set()
    swaps = {}
    replaced = sorted(removed, key=lambda c: layout.place[c][:2])
    for cell in added:
        if replaced:
            old = replaced.pop(0)
            swaps[cell] = old
        else:
            swaps[cell] = None

    def nearest(position, nets):
        # An input port's net comes last: its input buffer's output carries
        # the same words, and a new gate on the port itself would stand
        # between the port and its buffer.
        def distance(net):
            source = layout.driver.get(net)
            if source is None or source[0] is None:
                return (1, 0)
            if position is None:
                return (0, 0)
            x, y = layout.place[source[0]][:2]
            return (0, abs(x - position[0]) + abs(y - position[1]))
        return min(nets, key=lambda n: (distance(n), n))

    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        new_nets.append(name)
        return name

    def new_cell_name():
        return f"eco_cell_{len(new_cells) + 1}"

    # SUPPORTS
    # Nets with equal words may still differ on inputs that the samples
    # never gave (the base's decode of a counter address, run 031). A net
    # of the layout serves for one of the revised netlist only where both
    # depend on the same registers, ports and SRAM or block outputs, matched
    # by name; the held ports do not count.
    support_memo = {id(layout): {}, id(revised): {}}
    net_support = {}   # new nets of the plan: the revised net's support

    def support(netlist, net):
        memo = support_memo[id(netlist)]
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            cell, pin = source
            if cell is None:
                memo[current] = frozenset() if pin in held else frozenset([("port", pin)])
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            info = liberty.get(master)
            if info is None or info["seq"]:
                memo[current] = frozenset([(cell, pin)])
                stack.pop()
                continue
            inputs = [pins[p] for p, d in info["dir"].items() if d == "in" and p in pins]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*[memo[n] for n in inputs])
            stack.pop()
        return memo[net]

    def same_support(candidates, revised_net):
        wanted = support(revised, revised_net)
        return [n for n in candidates if (net_support[n] if n in net_support else support(layout, n)) == wanted]

    flop_nets = {}
    for cell, old in swaps.items():
        if old is not None:
            qn_net = layout.cells[old][1].get("QN")
            if qn_net is None:
                raise SystemExit(f"eco_patch: dropped register {old} has no QN net")
        else:
            qn_net = new_net()
        flop_nets[cell] = qn_net
        words = revised_sim.value(revised.cells[cell][1]["QN"])
        index[key(words)] = [qn_net]
        net_support[qn_net] = support(revised, revised.cells[cell][1]["QN"])

    building = {}

    def build(net, position):
        """The layout net that carries the revised netlist's net."""
        if net in ("CONST0", "CONST1"):
            raise SystemExit(f"eco_patch: a patched cone needs a constant ({net}), which the plan cannot tie")
        words = revised_sim.value(net)
        found = same_support(index.get(key(words), []), net)
        if found:
            return nearest(position, found)
        if net in building:
            return building[net]
        source = revised.driver.get(net)
        if source is None or source[0] is None:
            raise SystemExit(f"eco_patch: revised net {net} has no match in the layout and no gate to copy")
        cell, pin = source
        master, pins = revised.cells[cell]
        if master not in liberty or liberty[master]["seq"]:
            raise SystemExit(f"eco_patch: revised net {net} comes from {cell} ({master}), which has no match in the layout")
        inputs = [p for p, d in liberty[master]["dir"].items() if d == "in"]
        if len(inputs) == 1 and liberty[master]["func"].get(pin, "").strip() == inputs[0]:
            # A buffer of synthesis adds only delay here: its input serves.
            result = build(pins[inputs[0]], position)
            building[net] = result
            return result
        complement = same_support(index.get(key(~words), []), net)
        name = new_cell_name()
        output = new_net()
        building[net] = output
        if complement and len(liberty[master]["dir"]) > 2:
            source_net = nearest(position, complement)
            new_cells[name] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": source_net, "Y": output}}
        else:
            connections = {}
            new_cells[name] = {"master": master, "pins": connections}
            for input_pin, direction in liberty[master]["dir"].items():
                if direction == "in":
                    connections[input_pin] = build(pins[input_pin], position)
            connections[pin] = output
            for other, direction in liberty[master]["dir"].items():
                if direction == "out" and other != pin:
                    raise SystemExit(f"eco_patch: {master} has a second output, which the plan does not copy")
            # Building the inputs may have made a net with these words (an
            # inverter pair folds so); that net serves, and this gate goes.
            found = same_support(index.get(key(words), []), net)
            if found:
                del new_cells[name]
                new_nets.remove(output)
                building[net] = found[0]
                return found[0]
        index.setdefault(key(words), []).append(output)
        net_support[output] = support(revised, net)
        if len(new_cells) > args.max_new_cells:
            raise SystemExit(f"eco_patch: more than {args.max_new_cells} new cells; the patch is not local")
        return output

    # RECTIFICATION
    # For a metal-only change every gate costs a spare, so an endpoint whose
    # new function lies inside its old one (or contains it) keeps its old
    # net and gains one AND (or OR) with a signal of the revised netlist
    # that agrees with the new function wherever the old net leaves it
    # open. Of such signals the one with the fewest leaves is built. The
    # drop flag is so an AND with "hit and not bit 29" at each of its four
    # endpoints, where copying the revised cones would rebuild the RPF
    # compare that synthesis merged differently.
    revised_nets = sorted(set(revised.driver) - {"CONST0", "CONST1"})

    def rectified(cell, pin, target, position):
        old_net = layout.cells[cell][1][pin]
        old = layout_sim.value(old_net)
        want = revised_sim.value(target)
        wanted = support(revised, target)
        forms = []
        if not (want & ~old).any():
            forms.append(("and", "AND2x2_ASAP7_75t_R"))
        if not (old & ~want).any():
            forms.append(("or", "OR2x2_ASAP7_75t_R"))
        for form, master in forms:
            best = None
            for net in revised_nets:
                words = revised_sim.value(net)
                for invert in (False, True):
                    signal = ~words if invert else words
                    joined = old & signal if form == "and" else old | signal
                    if (joined ^ want).any():
                        continue
                    leaves = support(revised, net)
                    if not leaves <= wanted:
                        continue
                    rank = (len(leaves), invert, net)
                    if best is None or rank < best:
                        best = rank
            if best is None:
                continue
            _, invert, net = best
            signal_net = build(net, position)
            if invert:
                name = new_cell_name()
                inverted = new_net()
                new_cells[name] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": signal_net, "Y": inverted}}
                signal_net = inverted
            name = new_cell_name()
            output = new_net()
            new_cells[name] = {"master": master, "pins": {"A": old_net, "B": signal_net, "Y": output}}
            index.setdefault(key(want), []).append(output)
            net_support[output] = wanted
            print(f"eco_patch: {cell}/{pin} = {form} of its old net and {'not ' if invert else ''}{net}")
            return output
        return build(target, position)

    patched = []
    for cell, pin in endpoints:
        if cell is None:
            target = revised.ports[pin][1]
            position = None
            net = build(target, position)
            patched.append({"endpoint": pin, "net": net})
            rewires.append(("port", pin, net))
            continue
        target = revised.cells[cell][1][pin]
        if cell in swaps:
            old = swaps[cell]
            position = layout.place[old][:2] if old else None
        else:
            position = layout.place[cell][:2]
        if args.spares and cell not in swaps:
            net = rectified(cell, pin, target, position)
        else:
            net = build(target, position)
        patched.append({"endpoint": f"{cell}/{pin}", "net": net})
        if cell not in swaps:
            rewires.append((cell, pin, net))

    # SUBSTITUTES
    # The functional loads of a dropped register's output move to a net that
    # carries its substitute; the scan path stays on the old net.
    scan_path = {}
    for old in removed:
        scan_path[old] = set(scan_loads(layout, liberty, old))
    substituted = []
    for old, (revised_net, invert, reached) in sorted(substitutes.items()):
        position = layout.place[old][:2]
        words = revised_sim.value(revised_net)
        if invert:
            found = same_support(index.get(key(~words), []), revised_net)
            if found:
                net = nearest(position, found)
            else:
                source_net = build(revised_net, position)
                # Building the signal may have made its complement (the input
                # of an inverter at its end), which then serves unchanged.
                found = same_support(index.get(key(~words), []), revised_net)
                if found:
                    net = nearest(position, found)
                else:
                    name = new_cell_name()
                    net = new_net()
                    new_cells[name] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": source_net, "Y": net}}
                    index.setdefault(key(~words), []).append(net)
                    net_support[net] = support(revised, revised_net)
        else:
            net = build(revised_net, position)
        qn = layout.cells[old][1]["QN"]
        moved = functional_loads(layout, liberty, qn)
        for cell, pin in moved:
            if cell is None:
                rewires.append(("port", pin, net))
            else:
                rewires.append((cell, pin, net))
        substituted.append({"register": old, "signal": net, "inverted": invert, "loads_moved": len(moved)})

    # NEW REGISTER CELLS
    flops = []
    for cell, old in swaps.items():
        d_net = next(entry["net"] for entry in patched if entry["endpoint"] == f"{cell}/D")
        if old is not None:
            master = layout.cells[old][0]
            pins = {p: layout.cells[old][1][p] for p in ("CLK", "SE", "SI", "QN")}
            pins["D"] = d_net
            flops.append({"name": cell, "master": master, "pins": pins, "replaces": old, "place": layout.place[old]})
            removals.add(old)
        else:
            # The mate must share the new register's clock in the revised
            # netlist: a register of the unit behind a clock gate would take
            # the gate's enable with its leaf (run 031: stall_taken beside a
            # command register).
            unit = cell.split(".")[0]
            clock = revised.cells[cell][1].get("CLK")
            mates = [c for c in layout.cells if c.startswith(unit + ".") and layout.cells[c][0].startswith("SDFH")
                     and c in revised.cells and revised.cells[c][1].get("CLK") == clock]
            if not mates:
                raise SystemExit(f"eco_patch: no scan register of {unit} on the clock of {cell} to chain it beside")
            mate = sorted(mates, key=lambda c: (-len(common_prefix(c, cell)), c))[0]
            si_pin = chain_successor(layout, liberty, mate)
            pins = {"CLK": layout.cells[mate][1]["CLK"], "SE": layout.cells[mate][1]["SE"],
                    "SI": layout.cells[si_pin[0]][1][si_pin[1]], "QN": flop_nets[cell], "D": d_net}
            flops.append({"name": cell, "master": layout.cells[mate][0], "pins": pins, "after": mate,
                          "successor": f"{si_pin[0]}/{si_pin[1]}", "place": layout.place[mate]})
            rewires.append((si_pin[0], si_pin[1], flop_nets[cell]))

    # SWEEP
    # Loads that the rewiring takes away, then every gate left without one.
    loads = {net: list(entries) for net, entries in layout.loads.items()}
    for cell, pin, net in rewires:
        if cell == "port":
            old = layout.ports[pin][1]
            loads[old] = [entry for entry in loads.get(old, []) if entry != (None, pin)]
        else:
            old = layout.cells[cell][1].get(pin)
            if old is not None:
                loads[old] = [entry for entry in loads.get(old, []) if entry != (cell, pin)]
    # the new cells' loads keep reused nets alive
    for spec in list(new_cells.values()) + flops:
        for pin, net in spec["pins"].items():
            if pin in ("QN", "Y") or net in new_nets:
                continue
            loads.setdefault(net, []).append(("new", pin))
    # A dropped register's data input goes with it. Its clock, scan enable
    # and scan input keep their loads here, since a new register or the
    # chain's bypass takes each of them over.
    for old in removed:
        net = layout.cells[old][1].get("D")
        if net is not None:
            loads[net] = [entry for entry in loads.get(net, []) if entry != (old, "D")]
    dead = set()
    changed = True
    while changed:
        changed = False
        for cell, (master, pins) in layout.cells.items():
            if cell in dead or cell in removals:
                continue
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.keep):
                continue
            info = liberty.get(master)
            if info is None or info["seq"]:
                continue
            outputs = [p for p, d in info["dir"].items() if d == "out"]
            if not outputs or not all(p in pins for p in outputs):
                continue
            if any(loads.get(pins[p]) for p in outputs):
                continue
            if any(not layout.loads.get(pins[p]) for p in outputs):
                continue   # dead before the patch: left alone
            dead.add(cell)
            changed = True
            for pin, net in pins.items():
                if info["dir"].get(pin) == "in":
                    loads[net] = [entry for entry in loads.get(net, []) if entry != (cell, pin)]

    # DROPPED REGISTERS NOT REPLACED
    # Their scan successor is fed from their own scan input.
    bypasses = []
    for old in replaced:
        qn = layout.cells[old][1].get("QN")
        si = layout.cells[old][1].get("SI")
        remaining = [entry for entry in loads.get(qn, []) if entry[0] not in dead]
        for cell, pin in remaining:
            if cell is None or cell == "new":
                raise SystemExit(f"eco_patch: dropped register {old} still drives {cell}/{pin}")
            info = liberty.get(layout.cells[cell][0])
            if pin != "SI" and not (info and not info["seq"] and len(info["dir"]) == 2):
                raise SystemExit(f"eco_patch: dropped register {old} still drives {cell}/{pin}, which is not a scan input")
            bypasses.append((cell, pin, si))
            rewires.append((cell, pin, si))
        removals.add(old)

    # UNUSED NEW GATES
    # A gate built for a cone that a folded pair or a found net then served.
    while True:
        used = {net for _, _, net in rewires}
        for spec in list(new_cells.values()) + flops:
            for pin, net in spec["pins"].items():
                if pin not in ("Y", "QN"):
                    used.add(net)
        unused = [name for name, spec in new_cells.items() if spec["pins"]["Y"] not in used]
        if not unused:
            break
        for name in unused:
            new_nets.remove(new_cells[name]["pins"]["Y"])
            del new_cells[name]

    # METAL-ONLY CHANGE
    # The new gates are mapped onto spares, and the gates that the change
    # leaves without a load stay where they are.
    if args.spares:
        lines, spare_summary = spare_map.map_patch(layout, liberty, function_expression, new_cells, new_nets, rewires,
                                                   args.spares, args.work, None)
        with open(args.plan, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        summary = {
            "endpoints": [f"{c}/{p}" if c else p for c, p in endpoints],
            "unloaded_left_in_place": sorted(dead),
            "undriven_layout_nets": len(layout_sim.undriven),
            "undriven_revised_nets": len(revised_sim.undriven),
            **spare_summary,
        }
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
        print(f"eco_patch: {len(endpoints)} endpoints patched, {len(new_cells)} gates derived, "
              f"{spare_summary['mapped_gates']} spares used, {len(dead)} gates left without a load")
        for entry in summary["endpoints"]:
            print(f"eco_patch: endpoint {entry}")
        return

    # PLACEMENT HINTS
    # Each new gate starts at the mean of the cells it connects to; gates
    # that connect only to new gates follow them over a few rounds. The
    # detailed placer then finds the nearest legal sites.
    new_loads = {}
    for name, spec in new_cells.items():
        for pin, net in spec["pins"].items():
            if liberty[spec["master"]]["dir"].get(pin) == "in":
                new_loads.setdefault(net, []).append(name)
    rewired_loads = {}
    for cell, pin, net in rewires:
        if cell != "port":
            rewired_loads.setdefault(net, []).append(cell)
    for flop in flops:
        rewired_loads.setdefault(flop["pins"]["D"], []).append(("flop", flop["place"][:2]))
    hint = {}
    for round_ in range(12):
        for name, spec in new_cells.items():
            points = []
            for pin, net in spec["pins"].items():
                if liberty[spec["master"]]["dir"].get(pin) == "in":
                    source = layout.driver.get(net)
                    if source and source[0] in layout.place:
                        points.append(layout.place[source[0]][:2])
                    for other in new_cells:
                        if new_cells[other]["pins"].get("Y") == net and other in hint:
                            points.append(hint[other])
                else:
                    for load in rewired_loads.get(net, []):
                        if isinstance(load, tuple):
                            points.append(load[1])
                        elif load in layout.place:
                            points.append(layout.place[load][:2])
                    for other in new_loads.get(net, []):
                        if other in hint:
                            points.append(hint[other])
            if points:
                hint[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for name in new_cells:
        if name not in hint:
            raise SystemExit(f"eco_patch: no placement hint for {name}")

    # PLAN
    def tcl(name):
        return "{" + name + "}"

    out = []
    out.append("# Written by flow/scripts/eco_patch.py; applied by eco_patch.tcl.")
    for name in new_nets:
        out.append(f"odb::dbNet_create $block {tcl(name)}")
    raw = lambda cell: layout.raw.get(cell, cell)
    for cell, pin, net in rewires:
        if cell == "port":
            out.append(f"eco_rewire_port {tcl(pin)} {tcl(net)}")
        else:
            out.append(f"eco_rewire {tcl(raw(cell))} {pin} {tcl(net)}")
    for old in sorted(removals):
        out.append(f"eco_remove {tcl(raw(old))}")
    for cell in sorted(dead):
        out.append(f"eco_remove {tcl(raw(cell))}")
    for flop in flops:
        name = flop["name"].replace("[", "\\[").replace("]", "\\]")
        x, y, orient, status, width, height = flop["place"]
        connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(flop["pins"].items()))
        out.append(f"eco_add {tcl(name)} {flop['master']} {{{connections}}} {x} {y} {orient} {1 if flop.get('replaces') else 0}")
    for name, spec in new_cells.items():
        connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(spec["pins"].items()))
        x, y = hint[name]
        out.append(f"eco_add {tcl(name)} {spec['master']} {{{connections}}} {x} {y} R0 0")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(out) + "\n")

    summary = {
        "registers_added": added,
        "registers_removed": removed,
        "swaps": {cell: old for cell, old in swaps.items()},
        "endpoints": [f"{c}/{p}" if c else p for c, p in endpoints],
        "new_cells": len(new_cells),
        "new_cell_masters": sorted({spec["master"] for spec in new_cells.values()}),
        "new_nets": len(new_nets),
        "swept": sorted(dead),
        "substituted": substituted,
        "bypasses": [f"{c}/{p}" for c, p, _ in bypasses],
        "undriven_layout_nets": len(layout_sim.undriven),
        "undriven_revised_nets": len(revised_sim.undriven),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_patch: {len(added)} registers added, {len(removed)} removed, {len(endpoints)} endpoints patched, "
          f"{len(new_cells)} gates copied, {len(dead)} swept, {len(bypasses)} scan bypasses")
    for entry in summary["endpoints"]:
        print(f"eco_patch: endpoint {entry}")


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


def scan_loads(layout, liberty, flop):
    """The loads of flop's output on its way to the next scan input: the SI
    pin itself, or the buffers that lead only to it."""
    net = layout.cells[flop][1]["QN"]
    result = []
    for cell, pin in layout.loads.get(net, []):
        if cell is None:
            continue
        if pin == "SI":
            result.append((cell, pin))
            continue
        info = liberty.get(layout.cells[cell][0])
        if info and not info["seq"] and len(info["dir"]) == 2:
            out = [p for p, d in info["dir"].items() if d == "out"][0]
            downstream = layout.loads.get(layout.cells[cell][1].get(out), [])
            if downstream and all(p == "SI" or scan_only(layout, liberty, c, p) for c, p in downstream):
                result.append((cell, pin))
    return result


def buffer_output(layout, liberty, cell):
    """The output net of a one-input, one-output cell, else None."""
    if cell is None:
        return None
    info = liberty.get(layout.cells[cell][0])
    if not (info and not info["seq"] and len(info["dir"]) == 2):
        return None
    out = [p for p, d in info["dir"].items() if d == "out"][0]
    return layout.cells[cell][1].get(out)


def reaches_scan(layout, liberty, cell, pin, depth=0):
    """Whether a scan input lies behind this load, through buffers."""
    if cell is None or depth > 6:
        return False
    if pin == "SI":
        return True
    out = buffer_output(layout, liberty, cell)
    if out is None:
        return False
    return any(reaches_scan(layout, liberty, c, p, depth + 1) for c, p in layout.loads.get(out, []))


def functional_loads(layout, liberty, net, depth=0):
    """The loads behind net that no scan input lies behind. A buffer that
    feeds both a scan input and functional loads stays, with the scan path,
    and its functional loads are taken from behind it."""
    result = []
    for cell, pin in layout.loads.get(net, []):
        if not reaches_scan(layout, liberty, cell, pin):
            result.append((cell, pin))
        elif pin != "SI":
            if depth > 6:
                raise SystemExit(f"eco_patch: the scan path behind {net} is more than six buffers deep")
            result += functional_loads(layout, liberty, buffer_output(layout, liberty, cell), depth + 1)
    return result


def scan_only(layout, liberty, cell, pin, depth=0):
    if cell is None or depth > 6:
        return False
    if pin == "SI":
        return True
    info = liberty.get(layout.cells[cell][0])
    if not (info and not info["seq"] and len(info["dir"]) == 2):
        return False
    out = [p for p, d in info["dir"].items() if d == "out"][0]
    downstream = layout.loads.get(layout.cells[cell][1].get(out), [])
    return bool(downstream) and all(scan_only(layout, liberty, c, p, depth + 1) for c, p in downstream)


def chain_successor(layout, liberty, flop):
    """The scan input that flop's output reaches through buffers."""
    net = layout.cells[flop][1]["QN"]
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in layout.loads.get(net, []):
            if cell is None:
                continue
            if pin == "SI":
                return (cell, pin)
            info = liberty.get(layout.cells[cell][0])
            if info and not info["seq"] and len(info["dir"]) == 2:
                out = [p for p, d in info["dir"].items() if d == "out"][0]
                if out in layout.cells[cell][1]:
                    frontier.append(layout.cells[cell][1][out])
    raise SystemExit(f"eco_patch: no scan input follows {flop}")


if __name__ == "__main__":
    main()
