#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py    netlist copy with one pin reconnected, for self-tests
# ============================================================================

import argparse
import re
import sys


def find_instance(text, name):
    match = re.search(r"^\s*[A-Za-z_]\w*\s+\\?" + re.escape(name) + r"\s*\(", text, flags=re.M)
    if match is None:
        sys.exit(f"error: no instance {name}")
    return match.start(), text.index(";", match.start())


def find_pin(text, start, end, name, pin):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"error: {name} has no connection on pin {pin}")
    return match


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with one instance pin "
                                     "tied to a constant or moved to the net of another pin.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance")
    parser.add_argument("pin")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--tie", choices=["0", "1"])
    target.add_argument("--like", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="connect to the net on this pin of another instance")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.tie:
        net = f"1'b{args.tie}"
    else:
        start, end = find_instance(text, args.like[0])
        net = find_pin(text, start, end, *args.like).group(1)
    start, end = find_instance(text, args.instance)
    pin = find_pin(text, start, end, args.instance, args.pin)

    change = f"{args.instance} pin {args.pin} moved from {pin.group(1).strip()} to {net.strip()}"
    with open(args.output, "w") as out:
        out.write(f"// Copy of {args.netlist} by scripts/netlist_fault.py: {change}\n")
        out.write(text[:pin.start(1)] + net + text[pin.end(1):])
    print(f"{args.output}: {change}")


if __name__ == "__main__":
    main()
