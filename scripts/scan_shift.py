#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    chain order, clock domains and shift of every scan chain
# ============================================================================

import argparse
import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# Chains by clock (specification, section 6.5)
CHAIN_CLOCK = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "pclk"}
SHIFT_PERIOD = 10.0

# A random head, then zeros that push it out: the flops hold still except
# where the head passes, which makes the simulation several times faster
RANDOM_BITS = 256


def normal(name):
    """Instance name without Verilog or OpenDB escapes."""
    return name.replace("\\", "")


def read_chains(path, failures):
    chains = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            failures.append(f"FAIL {path}:{number}: cannot read '{text}'")
            continue
        chain, position = int(words[0]), int(words[1])
        if position in chains.setdefault(chain, {}):
            failures.append(f"FAIL {path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = normal(words[2])
    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            failures.append(f"FAIL chain {chain}: positions are not 0 to {len(positions) - 1}")
        ordered[chain] = [positions[p] for p in sorted(positions)]
    return ordered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/place.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--out", default="build/netsim/scan_shift")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM simulation models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    failures = []
    try:
        check(args, failures)
    except Exception as error:
        failures.append(f"FAIL {type(error).__name__}: {error}")
    for line in failures:
        print(line)
    print("SCAN-SHIFT FAIL" if failures else "SCAN-SHIFT PASS")
    return 1 if failures else 0


def check(args, failures):
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            failures.append(f"FAIL {path} not found")
    if failures:
        return
    os.makedirs(args.out, exist_ok=True)

    chains = read_chains(args.chains, failures)
    for chain in sorted(set(CHAIN_CLOCK) - set(chains)):
        failures.append(f"FAIL chain {chain} is not in {args.chains}")
    for chain in sorted(set(chains) - set(CHAIN_CLOCK)):
        failures.append(f"FAIL chain {chain} has no scan_in port")
        del chains[chain]

    models = gate_netlist.model_files(os.path.join(args.out, "models"), args.macros)
    cells = gate_netlist.read_models(models)
    netlist = gate_netlist.Netlist(args.netlist)
    graph = gate_netlist.Graph(netlist, cells)
    if graph.missing:
        failures.append(f"FAIL no simulation model for {', '.join(graph.missing)}")
        return
    instances = {normal(name): instance for name, instance in netlist.instances.items()}

    # ------------------------------------------------------------------------
    # Every flop on exactly one chain
    # ------------------------------------------------------------------------

    flops = {name for name, i in instances.items() if cells[i.cell].sequential}
    scan_flops = {name for name in flops if cells[instances[name].cell].scan}
    # The kit has no scan flop with an asynchronous reset, so the reset
    # synchronizer flops (specification, section 6.2) stay off the chains
    asynchronous = {name for name in flops - scan_flops
                    if {"RESETN", "SETN"} & set(cells[instances[name].cell].inputs)}
    for name in sorted(flops - scan_flops - asynchronous):
        failures.append(f"FAIL {name} ({instances[name].cell}) is a flop without scan pins")

    owner = {}
    for chain, members in chains.items():
        for position, name in enumerate(members):
            if name in owner:
                failures.append(f"FAIL {name} is on chain {owner[name][0]} and chain {chain}")
            owner.setdefault(name, (chain, position))
            if name not in instances:
                failures.append(f"FAIL chain {chain} position {position}: no instance {name}")
            elif name not in scan_flops:
                failures.append(f"FAIL chain {chain} position {position}: {name} "
                                f"({instances[name].cell}) is not a scan flop")
    for name in sorted(scan_flops - set(owner)):
        failures.append(f"FAIL scan flop {name} is on no chain")
    total = sum(len(members) for members in chains.values())

    print(f"netlist   {args.netlist}: {len(instances)} cells")
    print(f"chains    {args.chains}")
    print(f"flops     {len(flops)} in the netlist: {len(scan_flops)} scan flops, "
          f"{len(asynchronous)} asynchronous-reset flops kept off the chains")
    for name in sorted(asynchronous):
        print(f"          off chain: {name} ({instances[name].cell})")
    print(f"          chain lengths add up to {total}")
    if total != len(flops) - len(asynchronous):
        failures.append(f"FAIL chain lengths add up to {total}, the netlist has "
                        f"{len(flops) - len(asynchronous)} flops for the chains")

    # ------------------------------------------------------------------------
    # Clock domain, scan enable and links of each chain
    # ------------------------------------------------------------------------

    def pin_net(instance, pin):
        return (instance.pins.get(pin) or [f"{instance.name}/{pin} (open)"])[0]

    polarity = {}
    for chain, members in chains.items():
        problems = []
        inversions = 0
        expected_source = ("port", f"scan_in[{chain}]")
        for position, name in enumerate(members):
            instance = instances.get(name)
            if instance is None or name not in scan_flops:
                problems.append(f"position {position} is not a scan flop")
                expected_source = None
                continue
            clock, _ = graph.trace(pin_net(instance, "CLK"), through_clock_gates=True)
            if clock != ("port", CHAIN_CLOCK[chain]):
                problems.append(f"{name} is clocked from {describe(clock)}, not {CHAIN_CLOCK[chain]}")
            enable, enable_inversions = graph.trace(pin_net(instance, "SE"))
            if enable != ("port", "scan_en") or enable_inversions % 2:
                problems.append(f"{name} SE comes from {describe(enable)}"
                                f"{' inverted' if enable_inversions % 2 else ''}, not scan_en")
            source, path_inversions = graph.trace(pin_net(instance, "SI"))
            if expected_source is not None and source[:2] != expected_source[:2]:
                problems.append(f"position {position} {name} SI comes from {describe(source)}, "
                                f"not {describe(expected_source)}")
            # A QN output inverts the stage
            output = cells[instance.cell].outputs[0]
            inversions += path_inversions + output.endswith("N")
            expected_source = ("cell", instance, output)
        source, path_inversions = graph.trace(f"scan_out[{chain}]")
        if expected_source is not None and source[:2] != expected_source[:2]:
            problems.append(f"scan_out[{chain}] comes from {describe(source)}, not {describe(expected_source)}")
        inversions += path_inversions
        polarity[chain] = inversions % 2
        for problem in problems[:5]:
            failures.append(f"FAIL chain {chain}: {problem}")
        if len(problems) > 5:
            failures.append(f"FAIL chain {chain}: {len(problems) - 5} more problems")

    # ------------------------------------------------------------------------
    # Shift simulation
    # ------------------------------------------------------------------------

    longest = max((len(m) for m in chains.values()), default=0)
    shifts = longest + RANDOM_BITS - 1
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) if shift < RANDOM_BITS else 0 for _ in range(8)]
               for shift in range(shifts)]
    pattern_file = os.path.join(args.out, "scan_pattern.txt")
    with open(pattern_file, "w") as out:
        for bits in pattern:
            out.write("".join(str(bits[k]) for k in reversed(range(8))) + "\n")

    # Icarus, because Verilator 5.046 evaluates the kit's flop primitives
    # without non-blocking order, so a value runs down the chain in one edge
    started = time.time()
    binary = os.path.join(args.out, "tb_scan_shift.vvp")
    compile_log = os.path.join(args.out, "iverilog.log")
    error = gate_netlist.run_tool(["iverilog", "-g2012", "-o", binary, "-s", "tb_scan_shift",
                 f"-Ptb_scan_shift.SHIFTS={shifts}", f"-Ptb_scan_shift.PERIOD={SHIFT_PERIOD}",
                 f"-Ptb_scan_shift.PATTERN=\"{pattern_file}\"",
                 os.path.join(SCRIPTS, "tb_scan_shift.v"), args.netlist, *models],
                compile_log, args.timeout, output=binary)
    if error:
        failures.append(f"FAIL iverilog {error}, see {compile_log}")
        return
    sim_log = os.path.join(args.out, "vvp.log")
    error = gate_netlist.run_tool(["vvp", "-n", binary], sim_log, args.timeout)
    seconds = time.time() - started
    if error:
        failures.append(f"FAIL vvp {error}, see {sim_log}")
        return

    outputs = {}
    done = False
    for line in open(sim_log):
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            outputs[int(words[1])] = words[2][::-1]
        elif words == ["DONE"]:
            done = True
    if not done or len(outputs) != shifts:
        failures.append(f"FAIL simulation ended after {len(outputs)} of {shifts} shifts, see {sim_log}")
        return

    print(f"shift     {shifts} shifts at {SHIFT_PERIOD:g} ns, seed {args.seed}, "
          f"{seconds:.0f} s (iverilog and vvp)")
    print()
    print(f"{'chain':>5}  {'clock':<5}{'length':>8}  {'polarity':<10}{'compared':>9}{'wrong':>7}")
    for chain, members in chains.items():
        length = len(members)
        wrong = []
        compared = 0
        # The bit shifted in at edge j is at scan_out after edge j + length - 1
        for shift in range(length - 1, shifts):
            expected = str(pattern[shift - length + 1][chain] ^ polarity[chain])
            actual = outputs[shift][chain]
            compared += 1
            if actual != expected:
                wrong.append((shift, expected, actual))
        sense = "inverted" if polarity[chain] else "true"
        print(f"{chain:>5}  {CHAIN_CLOCK[chain]:<5}{length:>8}  {sense:<10}{compared:>9}{len(wrong):>7}")
        if wrong:
            shift, expected, actual = wrong[0]
            failures.append(f"FAIL chain {chain}: {len(wrong)} of {compared} bits wrong at scan_out[{chain}], "
                            f"first after shift {shift + 1}: expected {expected}, got {actual}")
    print()


def describe(source):
    kind = source[0]
    if kind == "cell":
        return f"{normal(source[1].name)}/{source[2]}"
    if kind == "port":
        return f"port {source[1]}"
    if kind == "const":
        return f"constant {source[1]}"
    return f"{kind} net {source[1]}"


if __name__ == "__main__":
    sys.exit(main())
