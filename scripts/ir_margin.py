#!/usr/bin/env python3
# ============================================================================
# ir_margin.py    sign-off IR drop scaled to the rail budget
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True, help="database that the report must be of")
    parser.add_argument("--rail-pct", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--table", default="", help="power.csv of make power, if there is one")
    return parser.parse_args()


def limits_of(path):
    merged = {}
    pending = [path]
    while pending:
        name = pending.pop()
        with open(name, "rb") as handle:
            data = tomllib.load(handle)
        includes = data.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        merged.update(data.get("limits", {}))
    return merged


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    args = parse_args()
    fails = []

    if not os.path.exists(args.report):
        print("FAIL no sign-off report %s" % args.report)
        print("IR-MARGIN FAIL")
        return 1
    report = json.load(open(args.report))
    checks = report.get("checks", {})
    ir = checks.get("ir")
    power = checks.get("power")

    # The report must be of this database
    recorded = report.get("inputs", {}).get(os.path.relpath(args.odb))
    if recorded is None:
        fails.append("the report names no input %s" % os.path.relpath(args.odb))
    elif recorded != sha256(args.odb):
        fails.append("the report is of another %s (sha256 %s...)" % (args.odb, recorded[:12]))

    # Budget: the limit at the workload's power is the rail budget over the scale
    limit_pct = limits_of(args.config).get("ir_drop_pct")
    derived = args.rail_pct / args.scale
    if limit_pct is None:
        fails.append("%s sets no ir_drop_pct" % args.config)
    elif abs(limit_pct - derived) > 1e-9:
        fails.append("ir_drop_pct %.3f%% differs from %.1f%% / %.2f = %.3f%%" % (
            limit_pct, args.rail_pct, args.scale, derived))

    # Sign-off's figures
    power_mw = None
    if power is None or "power_mw" not in power.get("figures", {}):
        fails.append("the report has no power check with power_mw")
    else:
        power_mw = power["figures"]["power_mw"]["value"]
    rails = {}
    if ir is None:
        fails.append("the report has no ir check")
    else:
        for item in ir.get("items", []):
            found = re.match(r"^drop/(\w+)$", item.get("name", ""))
            numbers = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
            if found and numbers:
                rails[found.group(1)] = (float(numbers.group(1)), float(numbers.group(3)), item.get("status"))
            elif found:
                fails.append("ir item %s not understood: %s" % (item["name"], item.get("text")))
        if not rails:
            fails.append("the ir check has no drop/NET items")
        if ir.get("status") != "pass":
            fails.append("sign-off's ir check is %s" % ir.get("status"))

    print("report      %s (sign-off %s, verdict %s)" % (args.report, report.get("version"), report.get("verdict")))
    print("database    %s" % args.odb)
    if power_mw is not None:
        print("power       %.2f mW, the workload at sign-off's power corner" % power_mw)
    print("budget      %.1f%% a rail at %.2f times that power, so %.2f%% at it (limit ir_drop_pct %s)" % (
        args.rail_pct, args.scale, derived, limit_pct))
    print()
    print("%-6s %10s %10s %14s %10s %8s" % ("rail", "drop %", "drop mV", "x %.2f, %%" % args.scale, "budget %", "result"))
    for net, (pct, mv, status) in sorted(rails.items()):
        scaled = pct * args.scale
        verdict = "PASS" if scaled <= args.rail_pct else "FAIL"
        if verdict == "FAIL":
            fails.append("%s: %.3f%% at %.2f times power, over %.1f%%" % (net, scaled, args.scale, args.rail_pct))
        print("%-6s %10.3f %10.2f %14.3f %10.1f %8s" % (net, pct, mv, scaled, args.rail_pct, verdict))
    print()
    if power_mw is not None:
        print("Static drop is linear in the load current, so the drop at %.2f times the power" % args.scale)
        print("is %.2f times the measured drop (%.2f mW here)." % (args.scale, args.scale * power_mw))

    # The block's own full-load figure, where make power has run
    if args.table:
        rows = list(csv.DictReader(open(args.table)))
        full = [row for row in rows if row.get("load") == "full"]
        if len(full) != 1:
            fails.append("%s has no single full-load row" % args.table)
        elif power_mw is not None:
            total = float(full[0]["total_mw"])
            print("make power gives %.2f mW at full load (fixed SRAM figures); %.2f times that is %.2f mW," % (
                total, args.scale, args.scale * total))
            print("%s the %.2f mW at which sign-off measured the drop." % (
                "below" if args.scale * total <= power_mw else "ABOVE", power_mw))
    else:
        print("make power has not run, so its full-load figure is not compared.")

    for line in fails:
        print("FAIL " + line)
    print("IR-MARGIN %s" % ("FAIL" if fails else "PASS"))
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
