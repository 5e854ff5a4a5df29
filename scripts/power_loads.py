#!/usr/bin/env python3
# ============================================================================
# power_loads.py    block power by load window, with SRAM figures
# ============================================================================

import argparse
import concurrent.futures
import csv
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratio

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, help="folder of the power-ratio run")
    parser.add_argument("--since", required=True, help="stamp file; older window dumps are stale")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-coverage", type=float, default=0.95)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# ----------------------------------------------------------------------------
# Sign-off configuration: power corner and SRAM figures
# ----------------------------------------------------------------------------

def read_config(path):
    merged = {}
    pending = [path]
    while pending:
        name = pending.pop()
        with open(name, "rb") as handle:
            data = tomllib.load(handle)
        includes = data.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        power = data.get("power", {})
        for key in ("corner", "mode"):
            if key in power:
                merged[key] = power[key]
        merged.setdefault("macro_mw", {}).update(power.get("macro_mw", {}))
    return merged


# ----------------------------------------------------------------------------
# Window dump
# ----------------------------------------------------------------------------

def vcd_window(path):
    """First and last time stamp of a dump, in ns."""
    scale = None
    first = None
    with open(path, "rb") as handle:
        header = handle.read(1 << 16)
        handle.seek(0)
        for line in handle:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
    found = re.search(rb"\$timescale\s*(\d+)\s*(\w+)\s*\$end", header)
    if found and found.group(2).decode() in UNITS_NS:
        scale = int(found.group(1)) * UNITS_NS[found.group(2).decode()]
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - (1 << 20)))
        stamps = re.findall(rb"^#(\d+)\s*$", handle.read(), re.M)
    if scale is None or first is None or not stamps:
        return None
    return first * scale, int(stamps[-1]) * scale


# ----------------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------------

def measure(window, vcd, args, corner):
    result = {"window": window, "error": None}
    log_path = os.path.join(args.out, window + ".log")
    env = dict(os.environ, LOADS_WINDOW=window, LOADS_VCD=vcd, LOADS_SCOPE=args.scope,
               LOADS_ODB=args.odb, LOADS_SPEF=args.spef, LOADS_SDC=args.sdc, LOADS_CORNER=corner)
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                   "scripts/power_loads.tcl"], stdout=log, stderr=subprocess.STDOUT,
                                  env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out after %d s" % args.timeout
    result["seconds"] = time.monotonic() - started
    text = open(log_path).read()
    power = re.findall(r"^LOADS %s cell_mw (\S+) internal_mw (\S+) switching_mw (\S+) leakage_mw (\S+) "
                       r"liberty_macro_mw (\S+) pad_mw (\S+)$" % re.escape(window), text, re.M)
    pins = re.findall(r"^LOADS-PINS %s vcd (\d+) all (\d+) spef_missing (\d+)$" % re.escape(window), text, re.M)
    macros = re.findall(r"^LOADS-MACRO %s (\S+) (\d+)$" % re.escape(window), text, re.M)
    if code != 0 or len(power) != 1 or len(pins) != 1:
        result["error"] = "power session gave no result, exit %s (%s)" % (code, log_path)
        return result
    keys = ("cell_mw", "internal_mw", "switching_mw", "leakage_mw", "liberty_macro_mw", "pad_mw")
    result.update(zip(keys, map(float, power[0])))
    result["vcd_pins"], result["pins"], result["spef_missing"] = map(int, pins[0])
    result["macros"] = {master: int(count) for master, count in macros}
    return result


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    table_path = os.path.join(args.out, "power.csv")
    if os.path.exists(table_path):
        os.remove(table_path)
    fails = []

    config = read_config(args.config)
    corner = config.get("corner", "TT")
    figures = config.get("macro_mw", {})
    if not figures:
        fails.append("%s gives no [power] macro_mw" % args.config)

    # Windows and their dumps, as the power-ratio run left them
    windows = list(power_ratio.RUNS)
    since = os.path.getmtime(args.since)
    dumps = {}
    for window in windows:
        vcd = os.path.join(args.windows, window + ".window.vcd")
        if not os.path.exists(vcd):
            fails.append("%s: no window dump %s" % (window, vcd))
        elif os.path.getmtime(vcd) < since:
            fails.append("%s: window dump %s is older than this run" % (window, vcd))
        else:
            dumps[window] = vcd

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {w: pool.submit(measure, w, dumps[w], args, corner) for w in dumps}
        for window, future in futures.items():
            try:
                results[window] = future.result()
            except Exception as error:
                results[window] = {"window": window, "error": "driver stopped: %r" % error}

    # Table
    rows = []
    for window in windows:
        r = results.get(window)
        if r is None:
            continue
        if r["error"] is None:
            span = vcd_window(dumps[window])
            if span is None:
                r["error"] = "window dump %s has no time scale or time stamps" % dumps[window]
            else:
                r["from_ns"], r["to_ns"] = span
        if r["error"] is None:
            unknown = sorted(set(r["macros"]) - set(figures))
            if unknown:
                r["error"] = "no fixed figure for macro %s" % ", ".join(unknown)
            elif r["pins"] == 0 or r["vcd_pins"] / r["pins"] < args.min_coverage:
                r["error"] = "dump annotates %d of %d pins, under %.0f%%" % (
                    r["vcd_pins"], r["pins"], 100 * args.min_coverage)
            elif r["spef_missing"]:
                r["error"] = "%d loaded drivers without parasitics" % r["spef_missing"]
        if r["error"] is not None:
            fails.append("%s: %s" % (window, r["error"]))
            continue
        r["macro_mw"] = sum(figures[m] * n for m, n in r["macros"].items())
        r["total_mw"] = r["cell_mw"] + r["macro_mw"]
        rows.append(r)

    header = ["window", "load", "from_ns", "to_ns", "cell_mw", "cell_internal_mw", "cell_switching_mw",
              "cell_leakage_mw", "macro_mw_estimate", "total_mw", "macro_liberty_mw_not_in_total",
              "vcd_pins_pct"]
    table = []
    for r in rows:
        load = "full" if r["window"] == power_ratio.FULL_LOAD else r["window"]
        table.append([r["window"], load, "%.1f" % r["from_ns"], "%.1f" % r["to_ns"],
                      "%.3f" % r["cell_mw"], "%.3f" % r["internal_mw"], "%.3f" % r["switching_mw"],
                      "%.3f" % r["leakage_mw"], "%.3f" % r["macro_mw"], "%.3f" % r["total_mw"],
                      "%.3f" % r["liberty_macro_mw"], "%.1f" % (100 * r["vcd_pins"] / r["pins"])])

    # The table is written only when every window was measured
    if not fails:
        with open(table_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(table)

    macro_counts = rows[0]["macros"] if rows else {}
    lines = [
        "bajada_cm power by load window",
        "",
        "netlist     %s (sha256 %s)" % (args.netlist, digest(args.netlist)),
        "database    %s (sha256 %s)" % (args.odb, digest(args.odb)),
        "parasitics  %s (sha256 %s), extracted" % (args.spef, digest(args.spef)),
        "corner      %s Liberty of every flavour, sign-off's power corner" % corner,
        "constraints %s" % args.sdc,
        "activity    %s/<window>.window.vcd, scope %s" % (args.windows, args.scope),
        "",
    ]
    shown = ["window", "load", "from ns", "to ns", "std-cell mW", "macro mW (est.)", "total mW",
             "macro Liberty mW"]
    picked = [0, 1, 2, 3, 4, 8, 9, 10]
    cells = [shown] + [[row[i] for i in picked] for row in table]
    widths = [max(len(c[i]) for c in cells) for i in range(len(shown))]
    for c in cells:
        lines.append("  ".join(v.rjust(w) if k > 1 else v.ljust(w)
                               for k, (v, w) in enumerate(zip(c, widths))).rstrip())
    lines.append("")
    lines.append("Macro power is an ESTIMATE from the fixed figure of each SRAM in the")
    lines.append("specification, whatever the window: %s." % ", ".join(
        "%d x %s at %.2f mW" % (macro_counts.get(m, 0), m, mw) for m, mw in sorted(figures.items())))
    lines.append("The SRAM Liberty figure is shown for reference and is not in the total.")
    lines.append("Standard-cell power includes the clock tree. Glitches are not counted.")
    lines.append("")
    for window in windows:
        r = results.get(window)
        if r and "seconds" in r:
            lines.append("%-10s power session %.0f s" % (window, r["seconds"]))
    for line in fails:
        lines.append("FAIL " + line)
    lines.append("POWER-TABLE %s" % ("FAIL" if fails else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "power.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
