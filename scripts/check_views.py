#!/usr/bin/env python3
# ============================================================================
# check_views.py    hand-off views read back and compared
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7")

# Words that only the sign-off helper procedures understand
HELPER_WORDS = ("source ", "at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff")


class Unparsed(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb", required=True, help="database the views were written from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--arcs", type=int, default=4)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--parts", nargs="+", default=["structure", "timing"],
                        choices=["structure", "timing"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


class Report:
    def __init__(self):
        self.fails = 0
        self.lines = []

    def item(self, name, ok, text):
        line = "%s %s %s" % ("PASS" if ok else "FAIL", name, text)
        self.fails += not ok
        self.lines.append(line)
        print(line, flush=True)

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)


def expand(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

LEF_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}


def read_lef(path, top):
    """Pins (direction, use, layers), outline and obstruction layers of one macro."""
    macro = None
    pins = {}
    obstructions = set()
    context = []
    pin = None
    for number, raw in enumerate(open(path), 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        where = context[-1] if context else "file"

        def bad():
            raise Unparsed("%s:%d: '%s' not understood in %s" % (path, number, line, where))

        if where == "file":
            if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', line):
                continue
            if line == "UNITS":
                context.append("units")
            elif re.fullmatch(r"MACRO (\S+)", line):
                name = line.split()[1]
                if name != top:
                    raise Unparsed("%s:%d: macro %s, not %s" % (path, number, name, top))
                macro = {"name": name}
                context.append("macro")
            elif line == "END LIBRARY":
                context.append("ended")
            else:
                bad()
        elif where == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                continue
            if line == "END UNITS":
                context.pop()
            else:
                bad()
        elif where == "macro":
            found = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line)
            if found:
                macro["size"] = (float(found.group(1)), float(found.group(2)))
            elif re.fullmatch(r"(FOREIGN \S+ [-\d.]+ [-\d.]+|CLASS \w+|ORIGIN [-\d.]+ [-\d.]+|SYMMETRY[\w ]*|SITE \S+) ;", line):
                pass
            elif re.fullmatch(r"PIN \S+", line):
                pin = line.split()[1]
                if pin in pins:
                    raise Unparsed("%s:%d: pin %s twice" % (path, number, pin))
                pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
                context.append("pin")
            elif line == "OBS":
                context.append("obs")
            elif line == "END " + macro["name"]:
                context.pop()
                macro["closed"] = True
            else:
                bad()
        elif where == "pin":
            found = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE) ;", line)
            if found:
                pins[pin]["direction"] = LEF_DIRECTION[found.group(1)]
            elif re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;", line):
                pins[pin]["use"] = line.split()[1]
            elif re.fullmatch(r"(SHAPE \w+|ANTENNA\w+ [\d.]+( LAYER \S+)?) ;", line):
                pass
            elif line == "PORT":
                context.append("port")
            elif line == "END " + pin:
                context.pop()
            else:
                bad()
        elif where in ("port", "obs"):
            found = re.fullmatch(r"LAYER (\S+) ;", line)
            if found:
                (pins[pin]["layers"] if where == "port" else obstructions).add(found.group(1))
            elif re.fullmatch(r"RECT( MASK \d+)? [-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+ ;", line):
                pass
            elif line == "END":
                context.pop()
            else:
                bad()
        else:
            bad()
    if context != ["ended"] or macro is None or not macro.get("closed") or "size" not in macro:
        raise Unparsed("%s: ends inside %s, or has no closed macro with a size" % (path, context[-1] if context else "file"))
    for name, data in pins.items():
        if data["direction"] is None or not data["layers"]:
            raise Unparsed("%s: pin %s has no direction or no port shape" % (path, name))
    return pins, macro["size"], obstructions


# ----------------------------------------------------------------------------
# Gate netlist header
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        raise Unparsed("%s: no module %s with a port list and endmodule" % (path, top))
    header = [name.strip() for name in found.group(1).split(",") if name.strip()]
    body = found.group(2)
    ports = {}
    declared = set()
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                            body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\\?\S+", name):
                raise Unparsed("%s: port declaration '%s' not understood" % (path, name))
            declared.add(name)
            for bit in expand(name, *(map(int, (msb, lsb)) if msb else (None, None))):
                ports[bit] = kind
    if set(header) != declared:
        raise Unparsed("%s: port list and declarations differ (%s)" % (
            path, ", ".join(sorted(set(header) ^ declared)[:5])))
    instances = len(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", body, re.M))
    return ports, instances


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'[ \t\r]+|\n|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise Unparsed("%s: character %d not understood" % (path, position))
        token = found.group(0)
        position = found.end()
        if token == "\n" or not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append(token)
    return tokens


def parse_liberty(path):
    """The library as nested groups: (name, arguments, attributes, children)."""
    tokens = liberty_tokens(open(path).read(), path)
    index = 0

    def skip():
        nonlocal index
        while index < len(tokens) and tokens[index] == "\n":
            index += 1

    def expect(token):
        nonlocal index
        skip()
        if index >= len(tokens) or tokens[index] != token:
            got = tokens[index] if index < len(tokens) else "end of file"
            raise Unparsed("%s: '%s' expected, '%s' found at token %d" % (path, token, got, index))
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] not in (",", "\n"):
                values.append(tokens[index].strip('"'))
            index += 1
        expect(")")
        return values

    def group(name):
        nonlocal index
        node = (name, arguments(), {}, [])
        expect("{")
        skip()
        while index < len(tokens) and tokens[index] != "}":
            key = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                # A simple attribute ends at its semicolon or at the end of the line
                index += 1
                words = []
                while index < len(tokens) and tokens[index] not in (";", "\n"):
                    if tokens[index] in ("{", "}", ":"):
                        raise Unparsed("%s: attribute %s not closed" % (path, key))
                    words.append(tokens[index].strip('"'))
                    index += 1
                if not words:
                    raise Unparsed("%s: attribute %s has no value" % (path, key))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                node[2][key] = " ".join(words)
            elif index < len(tokens) and tokens[index] == "(":
                saved = index
                arguments()
                skip()
                if index < len(tokens) and tokens[index] == "{":
                    index = saved
                    node[3].append(group(key))
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
            else:
                raise Unparsed("%s: '%s' is neither attribute nor group" % (path, key))
            skip()
        expect("}")
        return node

    skip()
    if index >= len(tokens) or tokens[index] != "library":
        raise Unparsed("%s: does not start with a library group" % path)
    index += 1
    library = group("library")
    skip()
    if index != len(tokens):
        raise Unparsed("%s: text after the library group" % path)
    return library


def liberty_pins(library, top, path):
    types = {}
    for child in library[3]:
        if child[0] == "type":
            attrs = child[2]
            types[child[1][0]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [top]]
    if len(cells) != 1:
        raise Unparsed("%s: no single cell %s" % (path, top))
    pins = {}
    supplies = {}
    arcs = 0
    for child in cells[0][3]:
        if child[0] == "pg_pin":
            supplies[child[1][0]] = child[2].get("pg_type")
        elif child[0] == "pin":
            pins[child[1][0]] = child[2].get("direction")
            arcs += sum(1 for grand in child[3] if grand[0] == "timing")
        elif child[0] == "bus":
            bus = child[1][0]
            kind = child[2].get("bus_type")
            if kind not in types:
                raise Unparsed("%s: bus %s of unknown type %s" % (path, bus, kind))
            for bit in expand(bus, *types[kind]):
                pins[bit] = child[2].get("direction")
            for grand in child[3]:
                if grand[0] == "pin":
                    if grand[1][0] not in pins:
                        raise Unparsed("%s: pin %s outside its bus range" % (path, grand[1][0]))
                    arcs += sum(1 for leaf in grand[3] if leaf[0] == "timing")
    if None in pins.values():
        raise Unparsed("%s: a pin without direction" % path)
    return pins, arcs, supplies


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def kit_layer_map():
    """Layer and datatype of each name in the kit's KLayout technology."""
    path = os.path.join(KIT, "KLayout", "asap7.lyt")
    names = {}
    for entries in re.findall(r"layer_map\(([^)]*)\)", open(path).read()):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entries):
            names[name] = (int(layer), int(datatype))
    if "DIEAREA" not in names or not any(name.endswith(".LABEL") for name in names):
        raise Unparsed("%s: no DIEAREA or label layers in its layer map" % path)
    return names


def read_gds(path, top):
    import klayout.db as db
    names = kit_layer_map()
    layout = db.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells()]
    if len(cells) != 1 or cells[0].name != top:
        raise Unparsed("%s: top cells %s, not %s alone" % (path, [c.name for c in cells], top))
    cell = cells[0]
    die_index = layout.find_layer(*names["DIEAREA"])
    if die_index is None or cell.shapes(die_index).is_empty():
        raise Unparsed("%s: no die area shape on %d/%d" % ((path,) + names["DIEAREA"]))
    outline = cell.dbbox(die_index)
    labels = {}
    for name, (layer, datatype) in names.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text.string, set()).add(name[:-len(".LABEL")])
    return outline, labels


# ----------------------------------------------------------------------------
# SDC of a mode
# ----------------------------------------------------------------------------

def read_sdc(path):
    text = open(path).read()
    helper = [word.strip() for word in HELPER_WORDS if word in text]
    clocks = {}
    delays = {"input": {}, "output": {}}
    kept = []
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) (?:-waveform \{[^}]*\} )?"
                             r"\[get_ports \{([^}]+)\}\]", line)
        if found:
            clocks[found.group(1)] = (float(found.group(2)), found.group(3))
            kept.append(("clock", line))
            continue
        found = re.match(r"set_(input|output)_delay ", line)
        if found:
            words = re.fullmatch(r"set_\w+_delay [-\d.]+ -clock \[get_clocks \{(\S+)\}\] .*"
                                 r"\[get_ports \{([^}]+)\}\]", line)
            if not words:
                raise Unparsed("%s: '%s' not understood" % (path, line[:100]))
            delays[found.group(1)][words.group(2)] = words.group(1)
        elif line.startswith(("set_case_analysis", "set_load", "set_timing_derate", "set_driving_cell")):
            kept.append((line.split()[0], line))
    if not clocks:
        raise Unparsed("%s: no clock on a port" % path)
    return helper, clocks, delays, kept


def compare_sdc(sdc):
    """Constraints for the arc comparison: every port timed from zero outside."""
    helper, clocks, delays, kept = sdc
    lines = []
    # Every driver stays, on both sides. The model holds none, so the parent
    # times each one at the pin as the block does on the port's net.
    for kind, line in kept:
        # write_timing_model leaves the derates out of the model, so the block
        # is timed without them too
        if kind == "set_timing_derate":
            continue
        lines.append(line)
    lines.append("set_propagated_clock [all_clocks]")
    for side in ("input", "output"):
        for port, clock in sorted(delays[side].items()):
            lines.append("set_%s_delay 0 -clock [get_clocks {%s}] [get_ports {%s}]" % (side, clock, port))
    return "\n".join(lines) + "\n"


def wrapper(top, pins, name):
    """A parent holding one instance of the model, its ports named as the block's."""
    buses = {}
    for pin, direction in pins.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        base, bit = (found.group(1), int(found.group(2))) if found else (pin, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        if bits == [None]:
            declarations.append("  %s %s;" % (direction, base))
        else:
            declarations.append("  %s [%d:%d] %s;" % (direction, max(bits), min(bits), base))
    connections = ",\n".join("    .%s(%s)" % (base, base) for base in sorted(buses))
    return "module %s (%s);\n%s\n  %s u_block (\n%s\n  );\nendmodule\n" % (
        name, ", ".join(sorted(buses)), "\n".join(declarations), top, connections)


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

def road(script, env, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                   os.path.join(SCRIPTS, script)], stdout=log, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, **env), timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out after %d s" % timeout
    return code, open(log_path).read(), time.monotonic() - started


def sdc_session(args, mode, corner):
    """The mode's SDC read alone: no error and no warning from the timer."""
    path = os.path.join(args.views, "%s.%s.sdc" % (args.top, mode))
    env = {"TIMING_ROLE": "sdc", "TIMING_CORNER": corner, "TIMING_SDC": path, "TIMING_ODB": args.odb,
           "TIMING_ARCS": "", "TIMING_COUNT": "0"}
    code, text, seconds = road("views_timing.tcl", env, os.path.join(args.work, "sdc_%s.log" % mode), args.timeout)
    after = text.split("TIMING-SDC ", 1)[1] if "TIMING-SDC " in text else ""
    complaints = re.findall(r"^.*\b(?:WARNING|ERROR|Error)\b.*$", after, re.M)
    clocks = re.findall(r"^TIMING-CLOCKS (\d+)$", after, re.M)
    done = re.search(r"^TIMING-DONE sdc %s$" % corner, after, re.M)
    return code == 0 and done and clocks and not complaints, complaints, clocks, seconds


def timing_corner(args, corner, sdc, lib_pins):
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    results = {"corner": corner, "error": None, "seconds": {}}
    arcs = os.path.join(work, "arcs.txt")
    if os.path.exists(arcs):
        os.remove(arcs)
    constraints = os.path.join(work, "compare.sdc")
    with open(constraints, "w") as handle:
        handle.write(compare_sdc(sdc))
    wrapper_top = args.top + "_parent"
    wrapper_path = os.path.join(work, "parent.v")
    with open(wrapper_path, "w") as handle:
        handle.write(wrapper(args.top, lib_pins, wrapper_top))

    common = {"TIMING_CORNER": corner, "TIMING_ARCS": arcs, "TIMING_COUNT": str(args.arcs)}
    roles = {
        "block": {"TIMING_ROLE": "block", "TIMING_SDC": constraints, "TIMING_ODB": args.odb,
                  "TIMING_SPEF": os.path.join(args.views, "%s_%s.spef" % (args.top, corner))},
        "model": {"TIMING_ROLE": "model", "TIMING_SDC": constraints,
                  "TIMING_LIB": os.path.join(args.views, "%s_%s.lib" % (args.top, corner)),
                  "TIMING_LEF": os.path.join(args.views, args.top + ".lef"),
                  "TIMING_WRAPPER": wrapper_path, "TIMING_WRAPPER_TOP": wrapper_top},
    }
    for role in ("block", "model"):
        code, text, results["seconds"][role] = road(
            "views_timing.tcl", dict(common, **roles[role]), os.path.join(work, role + ".log"), args.timeout)
        found = re.findall(r"^TIMING %s (\w+) (\S+) (-?[\d.]+|inf) (\S+) (\S+)$" % role, text, re.M)
        if code != 0 or not re.search(r"^TIMING-DONE %s %s$" % (role, corner), text, re.M) or not found:
            problem = re.findall(r"^TIMING-ERROR (.*)$", text, re.M)
            results["error"] = "%s session: %s (%s/%s.log)" % (
                role, problem[0] if problem else "exit %s" % code, work, role)
            return results
        results[role] = {(check, port): (float(slack), start, end) for check, port, slack, start, end in found}
    return results


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def structure(args, report):
    views = args.views
    top = args.top
    paths = {
        "lef": os.path.join(views, top + ".lef"),
        "gds": os.path.join(views, top + ".gds"),
        "netlist": os.path.join(views, top + ".v"),
        "physical": os.path.join(views, top + ".phys.v"),
    }
    for corner in args.corners:
        paths["lib_" + corner] = os.path.join(views, "%s_%s.lib" % (top, corner))
        paths["spef_" + corner] = os.path.join(views, "%s_%s.spef" % (top, corner))
    for mode in args.modes:
        paths["sdc_" + mode] = os.path.join(views, "%s.%s.sdc" % (top, mode))
    missing = [path for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.item("files", not missing, "%d views%s" % (len(paths), ", missing or empty: " + ", ".join(missing) if missing else ""))

    found = {}
    readers = {
        "lef": lambda path: read_lef(path, top),
        "gds": lambda path: read_gds(path, top),
        "netlist": lambda path: read_netlist(path, top),
        "physical": lambda path: read_netlist(path, top),
    }
    for key, path in paths.items():
        if path in missing:
            continue
        try:
            if key in readers:
                found[key] = readers[key](path)
            elif key.startswith("lib_"):
                found[key] = liberty_pins(parse_liberty(path), top, path)
            elif key.startswith("sdc_"):
                found[key] = read_sdc(path)
            elif key.startswith("spef_"):
                with open(path) as handle:
                    head = handle.read(4096)
                design = re.search(r'^\*DESIGN "([^"]*)"', head, re.M)
                if not head.startswith("*SPEF") or not design or design.group(1) != top:
                    raise Unparsed("%s: no SPEF header for %s" % (path, top))
                found[key] = os.path.getsize(path)
        except Unparsed as error:
            report.item("parse", False, str(error))
        except Exception as error:
            report.item("parse", False, "%s: %r" % (path, error))
    unread = [key for key, path in paths.items() if key not in found]
    report.item("parse", not unread, "%d of %d views read%s" % (
        len(found), len(paths), " (not: %s)" % ", ".join(unread) if unread else ""))

    # Pins: names and directions
    if "lef" in found:
        lef_pins, size, obstructions = found["lef"]
        signals = {name: data["direction"] for name, data in lef_pins.items() if data["use"] not in ("POWER", "GROUND")}
        supplies = {name: data for name, data in lef_pins.items() if data["use"] in ("POWER", "GROUND")}
        uses = sorted(data["use"] for data in supplies.values())
        report.item("supply", uses == ["GROUND", "POWER"],
                    "LEF supply pins %s" % ", ".join("%s %s on %s" % (n, d["use"], "/".join(sorted(d["layers"])))
                                                    for n, d in sorted(supplies.items())))
        report.item("obstruction", bool(obstructions), "LEF obstructs %s" % " ".join(sorted(obstructions)))

        def compare(label, other, with_direction=True):
            mine = signals if with_direction else set(signals)
            theirs = other if with_direction else set(other)
            if mine == theirs:
                report.item("pins", True, "%s: %d pins agree with the LEF" % (label, len(other)))
                return
            names = set(signals) ^ set(other)
            turned = [n for n in set(signals) & set(other) if with_direction and signals[n] != other[n]]
            report.item("pins", False, "%s: %d names differ from the LEF (%s), %d directions (%s)" % (
                label, len(names), ", ".join(sorted(names)[:4]), len(turned), ", ".join(sorted(turned)[:4])))

        if "netlist" in found:
            compare("netlist", found["netlist"][0])
        if "physical" in found:
            ports = found["physical"][0]
            logical = {n: d for n, d in ports.items() if n not in supplies}
            compare("physical netlist", logical)
            wrong = [n for n in supplies if ports.get(n) != "inout"]
            report.item("supply", not wrong, "physical netlist has %s as inout ports%s" % (
                ", ".join(sorted(supplies)), " (not: %s)" % ", ".join(wrong) if wrong else ""))
        kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
        for corner in args.corners:
            if "lib_" + corner in found:
                pins, arcs, pg_pins = found["lib_" + corner]
                compare("Liberty %s" % corner, pins)
                wanted = {name: kinds[data["use"]] for name, data in supplies.items()}
                report.item("supply", pg_pins == wanted and arcs > 0, "Liberty %s pg_pin %s, %d timing arcs" % (
                    corner, ", ".join("%s %s" % item for item in sorted(pg_pins.items())) or "none", arcs))
        if "gds" in found:
            outline, labels = found["gds"]
            compare("GDS labels", {name: None for name in labels if name not in supplies}, with_direction=False)
            layered = [n for n, layers in labels.items()
                       if n in lef_pins and not layers & lef_pins[n]["layers"]]
            report.item("pins", not layered, "GDS labels on the LEF pin layers%s" % (
                " (not: %s)" % ", ".join(sorted(layered)[:4]) if layered else ""))
            absent = [n for n in supplies if n not in labels]
            report.item("supply", not absent, "GDS labels %s%s" % (
                ", ".join(sorted(supplies)), " (missing: %s)" % ", ".join(absent) if absent else ""))

    # Outline against the frozen die
    width, height = args.die
    if "lef" in found:
        size = found["lef"][1]
        ok = abs(size[0] - width) < 1e-6 and abs(size[1] - height) < 1e-6
        report.item("outline", ok, "LEF size %.3f x %.3f um, die %.3f x %.3f um" % (size + (width, height)))
    if "gds" in found:
        box = found["gds"][0]
        ok = max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) < 1e-6
        report.item("outline", ok, "GDS die area (%.3f %.3f) to (%.3f %.3f) um, die %.3f x %.3f um" % (
            box.left, box.bottom, box.right, box.top, width, height))

    # Stand-alone constraints
    for mode in args.modes:
        if "sdc_" + mode not in found:
            continue
        helper, clocks, delays, _ = found["sdc_" + mode]
        report.item("sdc", not helper, "%s: %d clocks, %d input and %d output delays%s" % (
            mode, len(clocks), len(delays["input"]), len(delays["output"]),
            ", leans on " + ", ".join(helper) if helper else ", no helper procedures"))

    # Netlists: the physical one holds more cells, the same ports aside
    if "netlist" in found and "physical" in found:
        logical, physical = found["netlist"][1], found["physical"][1]
        report.item("netlist", 0 < logical < physical, "%d instances without physical-only cells, %d with" % (
            logical, physical))
    return found


def standalone(args, report, found):
    corner = "TT" if "TT" in args.corners else args.corners[0]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {mode: pool.submit(sdc_session, args, mode, corner)
                for mode in args.modes if "sdc_" + mode in found}
    for mode, job in jobs.items():
        ok, complaints, clocks, seconds = job.result()
        report.item("sdc", bool(ok), "%s: read alone at %s, %s clocks, %d warnings or errors%s (%.0f s)" % (
            mode, corner, clocks[0] if clocks else "no", len(complaints),
            ": " + complaints[0].strip() if complaints else "", seconds))


def timing(args, report, found):
    sdc = found.get("sdc_func")
    if sdc is None:
        report.item("timing", False, "the func SDC was not read, so no arc can be timed")
        return
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            lib = found.get("lib_" + corner)
            if lib is None:
                report.item("timing", False, "%s: the model was not read" % corner)
                continue
            jobs[corner] = pool.submit(timing_corner, args, corner, sdc, lib[0])
    clocks = sdc[1]
    port_clock = {}
    for side in ("input", "output"):
        port_clock.update(sdc[2][side])
    report.note("")
    report.note("%-3s %-7s %-28s %10s %10s %8s %8s  %s" % (
        "", "check", "port", "block ps", "model ps", "diff ps", "limit ps", "block path"))
    for corner, job in jobs.items():
        try:
            result = job.result()
        except Exception as error:
            result = {"error": "driver stopped: %r" % error}
        if result["error"]:
            report.item("timing", False, "%s: %s" % (corner, result["error"]))
            continue
        block, model = result["block"], result["model"]
        for key in block:
            check, port = key
            if key not in model:
                report.item("timing", False, "%s %s %s: the model has no path" % (corner, check, port))
                continue
            period = clocks[port_clock[port]][0]

            # Arc figures: setup requirement or clock to output, and hold requirement
            def figure(slack):
                return -slack if check == "hold" else period - slack

            ours, theirs = figure(block[key][0]), figure(model[key][0])
            limit = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(ours))
            ok = abs(theirs - ours) <= limit
            report.note("%-3s %-7s %-28s %10.1f %10.1f %8.1f %8.1f  %s -> %s" % (
                corner, check, port, ours, theirs, theirs - ours, limit, block[key][1], block[key][2]))
            report.item("timing", ok, "%s %s %s: model %.1f ps, block %.1f ps" % (corner, check, port, theirs, ours))
        seconds = ", ".join("%s %.0f s" % item for item in result["seconds"].items())
        report.note("%s sessions: %s" % (corner, seconds))


def main():
    args = parse_args()
    os.makedirs(args.work, exist_ok=True)
    report = Report()
    found = structure(args, report)
    if "timing" in args.parts:
        standalone(args, report, found)
        timing(args, report, found)
    partial = "timing" not in args.parts
    verdict = "FAIL" if report.fails else ("PARTIAL" if partial else "PASS")
    report.note("CHECK-VIEWS %s" % verdict)
    with open(os.path.join(args.work, "check.txt"), "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.fails else 0


if __name__ == "__main__":
    sys.exit(main())
