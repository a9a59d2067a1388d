import argparse
import re

FLOP = re.compile(r"^ (SDF\w+_ASAP7_75t_\w+) (\\\S+ |\w+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins_of(body):
    return dict(PIN.findall(body))


def set_pin(body, pin, net):
    return re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)


def flops_of(text):
    return [(match.group(2), pins_of(match.group(3))) for match in FLOP.finditer(text)]


def rewrite_flops(text, connections):
    def replace(match):
        name = match.group(2)
        body = match.group(3)
        for pin, net in connections.get(name, {}).items():
            body = set_pin(body, pin, net)
        return f" {match.group(1)} {name} ({body});\n"
    return FLOP.sub(replace, text)


def stitch(flops, first_input, connections):
    previous = first_input
    for name, pins in flops:
        connections.setdefault(name, {})["SI"] = previous
        previous = pins["QN"]
    return previous


def drive_output(text, index, net, extra):
    text = re.sub(rf"^ TIELO\w+ \S+ \(\.L\(scan_out\[{index}\]\)\);\n", "", text, flags=re.M)
    extra.append(f" BUFx2_ASAP7_75t_R scan_case_out_{index} (.A({net}), .Y(scan_out[{index}]));")
    return text


def finish(text, extra, wires):
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    body = "\n".join(extra) + "\n"
    index = text.rindex("endmodule")
    text = text[:index] + body + text[index:]
    header = text.index(");\n") + 3
    return text[:header] + declarations + text[header:]


def stitched(text, index):
    return not re.search(rf"^ TIELO\w+ \S+ \(\.L\(scan_out\[{index}\]\)\);$", text, re.M)


# SLICE
# Four chains of equal length in netlist order, with one inverter in chain 0.
# A netlist that has its chains already only takes the case's change.
def stitch_slice(text, case):
    flops = flops_of(text)
    quarter = (len(flops) + 3) // 4
    if stitched(text, 0):
        connections = {name: {} for name, _ in flops}
        return rewrite_flops(text, mutate_slice(flops, quarter, connections, case))
    connections = {}
    extra = []
    wires = ["scan_case_inverted"]
    for index in range(4):
        chain = flops[index * quarter:(index + 1) * quarter]
        if index == 0:
            stitch(chain[:3], "scan_in[0]", connections)
            extra.append(f" INVx1_ASAP7_75t_R scan_case_invert (.A({chain[2][1]['QN']}), .Y(scan_case_inverted));")
            last = stitch(chain[3:], "scan_case_inverted", connections)
        else:
            last = stitch(chain, f"scan_in[{index}]", connections)
        text = drive_output(text, index, last, extra)
    connections = mutate_slice(flops, quarter, connections, case)
    return finish(rewrite_flops(text, connections), extra, wires)


# One flop misses scan_en and captures a constant, or one scan input is cut.
def mutate_slice(flops, quarter, connections, case):
    if case == "se_low":
        connections[flops[quarter + 10][0]].update({"SE": "1'b0", "D": "1'b0"})
    elif case == "cut":
        connections[flops[2 * quarter + 7][0]]["SI"] = "1'b0"
    return connections


# TOP
# Chains 0 to 7 are the slice rows as the RTL joins them. The top's reg_clk
# flops form chain 8 and its clk flops chain 9.
def stitch_top(text, case):
    flops = flops_of(text)
    if stitched(text, 9):
        connections = {name: {} for name, _ in flops}
        if case == "cut":
            connections[flops[len(flops) // 2][0]]["SI"] = "1'b0"
        return rewrite_flops(text, connections)
    register = [flop for flop in flops if flop[1]["CLK"] == "reg_clk"]
    core = [flop for flop in flops if flop[1]["CLK"] != "reg_clk"]
    extra = []
    connections = {}
    for index, chain in ((8, register), (9, core)):
        last = stitch(chain, f"scan_in[{index}]", connections)
        text = drive_output(text, index, last, extra)
    if case == "cut":
        connections[core[5][0]]["SI"] = "1'b0"
    return finish(rewrite_flops(text, connections), extra, [])


def main():
    parser = argparse.ArgumentParser(description="Stitches throwaway scan chains into a placed netlist for the scan shift check's tests.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--case", choices=["good", "se_low", "cut"], default="good")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    text = stitch_slice(text, args.case) if args.level == "slice" else stitch_top(text, args.case)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
