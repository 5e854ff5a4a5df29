#!/usr/bin/env python3
# ============================================================================
# power_ratio.py    idle and quarter-load power ratios of bajada_cm
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

RUNS = ("idle", "quarter", "workload")
FULL_LOAD = "workload"

# Window definitions: every window carries one foreign snoop every four
# cycles, idle accepts no request, and quarter load offers a quarter of the
# rate that full load sustains
SNOOPS_PER_KCYCLE = 250.0
SNOOP_TOLERANCE = 0.02
QUARTER_SHARE = 0.25
QUARTER_TOLERANCE = 0.01

# OpenSTA warnings that leave the window's activity wrong or missing
VCD_WARNINGS = {
    "STA-1450": "VCD max time is zero",
    "STA-1451": "VCD bus name not parsed",
    "STA-1452": "VCD clock period differs from the SDC",
    "STA-1453": "clock without VCD transitions",
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="gate-level bench binary")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--build", required=True)
    parser.add_argument("--scope", default="power_window/bench/dut")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--quarter-limit", type=float, default=0.40)
    parser.add_argument("--min-coverage", type=float, default=0.95)
    parser.add_argument("--max-unannotated-drivers", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def run_logged(command, log_path, timeout, env=None):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            code = "timeout after %d s" % timeout
    with open(log_path) as log:
        text = log.read()
    return code, text, time.monotonic() - started


def figure(text, name):
    found = re.findall(r"^FIGURE %s ([0-9.]+)$" % re.escape(name), text, re.M)
    return float(found[0]) if len(found) == 1 else None


# ----------------------------------------------------------------------------
# One run: whole bench, window dump, power
# ----------------------------------------------------------------------------

def run_bench(run, args):
    result = {"run": run, "error": None, "seconds": {}}
    prefix = os.path.join(args.build, run)
    code, text, result["seconds"]["bench"] = run_logged(
        [args.bench, "+test=" + run], prefix + ".bench.log", args.timeout)
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        result["error"] = "bench on the netlist did not pass, exit %s (%s.bench.log)" % (code, run)
        return result
    start = figure(text, run + "_start_ns")
    end = figure(text, run + "_end_ns")
    requests = figure(text, run + "_requests_per_kcycle")
    snoops = figure(text, run + "_snoops_per_kcycle")
    if None in (start, end, requests, snoops):
        result["error"] = "bench printed no single window start, end and rates (%s.bench.log)" % run
        return result
    result.update(window_ns=(start, end), requests=requests, snoops=snoops)
    return result


def check_windows(results):
    for run in RUNS:
        r = results[run]
        if r["error"] is not None:
            continue
        if abs(r["snoops"] - SNOOPS_PER_KCYCLE) > SNOOP_TOLERANCE * SNOOPS_PER_KCYCLE:
            r["error"] = "window has %.1f foreign snoops per 1,000 cycles, not %.1f" % (
                r["snoops"], SNOOPS_PER_KCYCLE)
    idle, quarter, full = (results[run] for run in ("idle", "quarter", FULL_LOAD))
    if idle["error"] is None and idle["requests"] != 0:
        idle["error"] = "window accepts %.1f requests per 1,000 cycles, not 0" % idle["requests"]
    if quarter["error"] is None:
        if full["error"] is not None:
            quarter["error"] = "no full-load rate to take a quarter of"
        elif abs(quarter["requests"] - QUARTER_SHARE * full["requests"]) > \
                QUARTER_TOLERANCE * QUARTER_SHARE * full["requests"]:
            quarter["error"] = "window accepts %.1f requests per 1,000 cycles, not a quarter of %.1f" % (
                quarter["requests"], full["requests"])


def measure(result, args):
    run = result["run"]
    prefix = os.path.join(args.build, run)
    start, end = result["window_ns"]

    # Window dump
    vcd = prefix + ".vcd"
    if os.path.exists(vcd):
        os.remove(vcd)
    code, text, result["seconds"]["dump"] = run_logged(
        [args.bench, "+test=" + run, "+power_vcd=" + vcd,
         "+power_from_ns=%.3f" % start, "+power_to_ns=%.3f" % end],
        prefix + ".dump.log", args.timeout)
    if code != 0 or not re.search(r"^POWER window ", text, re.M) or not os.path.exists(vcd):
        result["error"] = "window dump did not finish, exit %s (%s.dump.log)" % (code, run)
        return result

    # OpenSTA reads values only after $dumpvars and takes the window start
    # from the time stamp before it. Verilator writes no $dumpvars, so one is
    # put after the first time stamp.
    window_vcd = prefix + ".window.vcd"
    with open(vcd) as source, open(window_vcd, "w") as target:
        for line in source:
            target.write(line)
            if line.startswith("#"):
                target.write("$dumpvars\n")
                break
        for line in source:
            target.write(line)
    os.remove(vcd)
    result["vcd_mb"] = os.path.getsize(window_vcd) / 1e6

    # Power
    env = dict(os.environ, POWER_RUN=run, POWER_VCD=window_vcd, POWER_SCOPE=args.scope,
               POWER_NETLIST=args.netlist, POWER_ODB=args.odb, POWER_SPEF=args.spef,
               POWER_THREADS="1")
    code, text, result["seconds"]["power"] = run_logged(
        ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
         "scripts/power_ratio.tcl"], prefix + ".power.log", args.timeout, env)
    found = re.findall(r"^POWER-RUN %s total_mw (\S+) macro_mw (\S+) vcd_pins (\d+) "
                       r"pins (\d+) spef_unannotated (-?\d+)$" % run, text, re.M)
    if code != 0 or len(found) != 1:
        result["error"] = "power analysis gave no result, exit %s (%s.power.log)" % (code, run)
        return result
    warnings = sorted({VCD_WARNINGS[tag] for tag in re.findall(r"\b(STA-145[0-3])\b", text)})
    total, macro, vcd_pins, pins, spef_unannotated = found[0]
    result.update(total_mw=float(total), macro_mw=float(macro), vcd_pins=int(vcd_pins),
                  pins=int(pins), spef_unannotated=int(spef_unannotated))
    result["cell_mw"] = result["total_mw"] - result["macro_mw"]
    result["coverage"] = result["vcd_pins"] / result["pins"] if result["pins"] else 0.0
    if warnings:
        result["error"] = "; ".join(warnings) + " (%s.power.log)" % run
    elif result["spef_unannotated"] > args.max_unannotated_drivers:
        result["error"] = "SPEF leaves %d drivers unannotated, at most %d (%s.power.log)" % (
            result["spef_unannotated"], args.max_unannotated_drivers, run)
    elif result["coverage"] < args.min_coverage:
        result["error"] = "VCD annotates %d of %d pins, %.1f%% against at least %.1f%%" % (
            result["vcd_pins"], result["pins"], 100 * result["coverage"],
            100 * args.min_coverage)
    return result


def bench_or_fail(run, args):
    try:
        return run_bench(run, args)
    except Exception as error:
        return {"run": run, "error": "driver stopped: %r" % error, "seconds": {}}


def measure_or_fail(result, args):
    try:
        return measure(result, args)
    except Exception as error:
        result["error"] = "driver stopped: %r" % error
        return result


# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

def main():
    args = parse_args()
    os.makedirs(args.build, exist_ok=True)
    limits = {"idle": args.idle_limit, "quarter": args.quarter_limit}

    # The windows are checked against their definitions before any dump
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(bench_or_fail, run, args) for run in RUNS}
    results = {run: futures[run].result() for run in RUNS}
    check_windows(results)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(measure_or_fail, results[run], args)
                   for run in RUNS if results[run]["error"] is None}
    results.update({run: future.result() for run, future in futures.items()})

    full = results[FULL_LOAD]
    full_ok = full["error"] is None and full["cell_mw"] > 0
    rows = []
    fails = []
    for run in RUNS:
        r = results[run]
        limit = limits.get(run)
        window = "%.1f-%.1f" % r["window_ns"] if "window_ns" in r else "-"
        rates = ["%.1f" % r[key] if key in r else "-" for key in ("requests", "snoops")]
        figures = ["-"] * 4
        if "coverage" in r:
            figures[3] = "%.1f%%" % (100 * r["coverage"])
        if r["error"] is None:
            figures[:3] = ["%.3f" % r["total_mw"], "%.3f" % r["macro_mw"], "%.3f" % r["cell_mw"]]
        else:
            fails.append("%s: %s" % (run, r["error"]))
        if limit is None:
            ratio = "1.000" if r["error"] is None else "-"
            verdict = "PASS" if r["error"] is None else "FAIL"
        elif r["error"] is None and full_ok:
            value = r["cell_mw"] / full["cell_mw"]
            ratio = "%.3f" % value
            verdict = "PASS" if value <= limit else "FAIL"
            if verdict == "FAIL":
                fails.append("%s: ratio %.3f above %.3f" % (run, value, limit))
        else:
            ratio, verdict = "-", "FAIL"
            if r["error"] is None:
                fails.append("%s: no full-load figure to divide by" % run)
        rows.append([run, window] + rates + figures +
                    [ratio, "-" if limit is None else "%.2f" % limit, verdict])

    header = ["run", "window ns", "req/kcycle", "snoop/kcycle", "total mW", "macro mW",
              "std-cell mW", "VCD pins", "ratio", "limit", "result"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    for run in RUNS:
        seconds = ", ".join("%s %.0f s" % item for item in results[run]["seconds"].items())
        size = ", VCD %.0f MB" % results[run]["vcd_mb"] if "vcd_mb" in results[run] else ""
        print("%-9s %s%s" % (run, seconds, size))
    print()
    print("netlist     %s" % args.netlist)
    print("database    %s" % (args.odb or "none"))
    if args.spef:
        print("parasitics  %s" % args.spef)
    elif args.odb:
        print("parasitics  none read: ESTIMATE from placement wires, pre-route")
    else:
        print("parasitics  none read: ESTIMATE from pin loads only, no wires")
    for line in fails:
        print("FAIL " + line)
    print("POWER-RATIO %s" % ("FAIL" if fails else "PASS"))
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
