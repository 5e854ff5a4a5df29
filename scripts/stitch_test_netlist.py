#!/usr/bin/env python3
# ============================================================================
# stitch_test_netlist.py    scan-stitched test copy of the synthesized netlist
# ============================================================================

# The chains follow name order, not placement. A few links pass through an
# inverter or a buffer, so that scan_shift.py must trace the polarity.

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

CLK_CHAINS = 7
PCLK_CHAIN = 7

# Extra cells on the scan path: (chain, link position or "in"/"out", cell)
PATH_CELLS = [
    (1, 500, "INVx1_ASAP7_75t_R"),
    (2, 700, "BUFx2_ASAP7_75t_L"),
    (3, "out", "INVx1_ASAP7_75t_SL"),
    (4, "in", "INVx1_ASAP7_75t_L"),
    (PCLK_CHAIN, 10, "INVx1_ASAP7_75t_R"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("chains")
    parser.add_argument("--models", default="build/netsim/models")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM simulation models")
    args = parser.parse_args()

    cells = gate_netlist.read_models(gate_netlist.model_files(args.models, args.macros))
    netlist = gate_netlist.Netlist(args.netlist)
    graph = gate_netlist.Graph(netlist, cells)

    # Flops by clock port
    domains = {"clk": [], "pclk": []}
    for instance in netlist.instances.values():
        if not re.match(r"DFFHQNx\d_ASAP7_75t_", instance.cell):
            continue
        source, _ = graph.trace(instance.pins["CLK"][0], through_clock_gates=True)
        domains[source[1]].append(instance.name)
    chains = {}
    clk_flops = sorted(domains["clk"])
    size = -(-len(clk_flops) // CLK_CHAINS)
    for chain in range(CLK_CHAINS):
        chains[chain] = clk_flops[chain * size:(chain + 1) * size]
    chains[PCLK_CHAIN] = sorted(domains["pclk"])

    # Nets as the netlist spells them
    def escaped(net):
        if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_]\w*", net):
            return net
        if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net) and net.split("[")[0] in netlist.widths:
            return net
        return f"\\{net} "

    # SI net of every flop, with the extra path cells
    new_wires = []
    new_cells = []
    scan_input = {}
    scan_output = {}

    def through(chain, where, net):
        for cell_chain, cell_where, cell in PATH_CELLS:
            if cell_chain == chain and cell_where == where:
                name = f"scan_test_{chain}_{where}"
                new_wires.append(name)
                new_cells.append(f"  {cell} {name}_cell (\n    .A({escaped(net)}),\n    .Y({name})\n  );\n")
                return name
        return net

    for chain, flops in chains.items():
        previous = through(chain, "in", f"scan_in[{chain}]")
        for position, name in enumerate(flops):
            if position:
                previous = through(chain, position, previous)
            scan_input[name] = previous
            qn = netlist.instances[name].pins.get("QN") or []
            if not qn:
                sys.exit(f"error: {name} has no QN net")
            if qn[0].startswith("1'b"):
                sys.exit(f"error: {name} has its QN tied")
            previous = qn[0]
        scan_output[chain] = through(chain, "out", previous)

    # Rewrite the flops and the scan_out drivers
    text = open(args.netlist).read()
    flop = re.compile(r"^(\s*)DFFHQN(x\d_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)

    def rewrite(match):
        indent, suffix, name, body = match.groups()
        key = name.lstrip("\\")
        si = escaped(scan_input[key])
        return (f"{indent}SDFH{suffix} {name} ({body.rstrip()},\n"
                f"    .SE(scan_en),\n    .SI({si})\n  );")

    text, count = flop.subn(rewrite, text)
    if count != sum(len(f) for f in chains.values()):
        sys.exit(f"error: rewrote {count} flops, chains hold {sum(len(f) for f in chains.values())}")

    for chain in chains:
        port = f"scan_out[{chain}]"
        source = graph.driver.get(port)
        if not source or source[0] != "cell":
            sys.exit(f"error: {port} has no driving cell")
        buffer = source[1]
        pattern = re.compile(r"(\b" + re.escape(buffer.name) + r"\s*\(\s*\.A\()([^()]*)(\))")
        text, replaced = pattern.subn(lambda m: m.group(1) + escaped(scan_output[chain]) + m.group(3), text)
        if replaced != 1:
            sys.exit(f"error: cannot rewire the driver of {port}")

    declarations = "".join(f"  wire {name};\n" for name in new_wires)
    text = text.replace("\nendmodule", "\n" + "".join(new_cells) + "endmodule", 1)
    header_end = text.index(";", text.index("module ")) + 1
    text = text[:header_end] + "\n" + declarations + text[header_end:]
    with open(args.output, "w") as out:
        out.write(f"// Scan-stitched copy of {args.netlist}, written by scripts/stitch_test_netlist.py\n")
        out.write(text)

    with open(args.chains, "w") as out:
        out.write("# scan chains of the stitched test netlist: chain, position from scan_in, instance\n")
        out.write("# Generated by scripts/stitch_test_netlist.py\n")
        for chain, flops in chains.items():
            for position, name in enumerate(flops):
                out.write(f"{chain} {position} {name}\n")
    lengths = ", ".join(f"{chain}: {len(flops)}" for chain, flops in chains.items())
    print(f"{args.output}: {count} flops stitched ({lengths})")


if __name__ == "__main__":
    main()
