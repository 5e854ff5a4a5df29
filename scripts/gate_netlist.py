# ============================================================================
# gate_netlist.py    netlist reader and ASAP7 models for netlist simulation
# ============================================================================

import os
import re
import subprocess

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL = os.path.join(KIT, "verilog", "stdcell")
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["L", "R", "SL"]


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


# iverilog exits with its count of errors, which reads 0 at 256 errors, so a
# tool's output file is removed first and must exist afterwards
def run_tool(command, log, timeout, output=None):
    """None when the tool ran clean, else what went wrong."""
    if output and os.path.exists(output):
        os.remove(output)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if output and not os.path.isfile(output):
        return f"exit code 0 and no {os.path.basename(output)} written"
    return None


# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

def kit_cell_files():
    files = []
    for group in CELL_GROUPS:
        matches = sorted(f for f in os.listdir(STDCELL)
                         if f.startswith(f"asap7sc7p5t_{group}_RVT_") and f.endswith(".v"))
        if len(matches) != 1:
            fail(f"expected one {group} RVT model in {STDCELL}, found {len(matches)}")
        files.append(os.path.join(STDCELL, matches[0]))
    return files


# The kit's models have no delay without their specify blocks, which Icarus
# skips. Behind a clock tree of zero-delay buffers, a flop clocked a few
# buffers later than the flop before it on a chain then samples that flop's
# new output in the same time step, and the chain loses a stage. A
# clock-to-output delay in the run-time copies keeps each edge apart.
CLOCK_TO_OUTPUT_NS = 0.01


def delayed_outputs(text):
    """Flop and latch outputs of a SEQ model file, delayed by CLOCK_TO_OUTPUT_NS."""
    text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, ", text, flags=re.M)
    if not count:
        fail("no flop output found in a SEQ model")
    return text


def model_files(out_dir, macros):
    """Run-time copies of the kit's models in the R, L and SL flavours (flop
    outputs delayed), then the SRAM models as given."""
    missing = [path for path in macros if not os.path.isfile(path)]
    if not macros or missing:
        fail(f"SRAM models missing: {', '.join(missing) or 'none given'}")
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for path in kit_cell_files():
        text = open(path).read()
        if "_SEQ_" in os.path.basename(path):
            text = delayed_outputs(text)
        copy = os.path.join(out_dir, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(f"// Run-time copy of {os.path.basename(path)}"
                      f"{', flop outputs delayed' if '_SEQ_' in copy else ''}\n")
            out.write(text)
        files.append(copy)
        # The UDPs are defined once, in the RVT files
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for vt in ("L", "SL"):
            copy = os.path.join(out_dir, os.path.basename(path).replace("_RVT_", f"_{vt}VT_"))
            with open(copy, "w") as out:
                out.write(f"// Run-time copy of {os.path.basename(path)} with _R cell names as _{vt}"
                          f"{', flop outputs delayed' if '_SEQ_' in copy else ''}\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)

    # Physical-only cells (taps, fillers, decaps) of the kit, all flavours
    text = open(os.path.join(STDCELL, "empty.v")).read()
    copy = os.path.join(out_dir, "empty_cells.v")
    with open(copy, "w") as out:
        out.write("// Run-time copy of the kit's empty.v in the L, R and SL flavours\n")
        for vt in FLAVOURS:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
    files.append(copy)
    return files + list(macros)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.gates = []

    @property
    def sequential(self):
        return any(gate.startswith("altos_dff") for gate in self.gates)

    @property
    def scan(self):
        return self.sequential and "SI" in self.inputs and "SE" in self.inputs

    @property
    def clock_gate(self):
        return self.name.startswith("ICG")

    @property
    def polarity(self):
        """1 for an inverter, 0 for a buffer, None for any other cell."""
        if len(self.inputs) == 1 and len(self.outputs) == 1 and len(self.gates) == 1:
            return {"not": 1, "buf": 0}.get(self.gates[0])
        return None


def read_models(files):
    cells = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            cell = Cell(match.group(1))
            body = match.group(2)
            declarations = re.split(r"\b(input|output|inout)\b", body)
            for direction, text in zip(declarations[1::2], declarations[2::2]):
                text = re.split(r"[;)]", text)[0]
                text = re.sub(r"\[[^\]]*\]|\b(?:wire|reg)\b", " ", text)
                for name in re.split(r"[\s,]+", text):
                    if name:
                        (cell.outputs if direction == "output" else cell.inputs).append(name)
            function = body.split("specify")[0]
            cell.gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(", function, flags=re.M)
            cell.gates = [g for g in cell.gates if g not in ("module", "if", "always", "for")]
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>.)
""", re.S | re.X)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self._parse(path)

    def _tokens(self, text):
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value

    def _parse(self, path):
        tokens = list(self._tokens(open(path).read()))
        statement = []
        for kind, value in tokens:
            if value == ";" and kind == "punct":
                self._statement(statement)
                statement = []
            elif value == "endmodule" and kind == "name":
                if statement:
                    fail(f"{path}: statement not ended before endmodule: "
                         f"{' '.join(v for _, v in statement[:8])}")
            else:
                statement.append((kind, value))
        if self.module is None:
            fail(f"{path}: no module")

    def _range(self, words, start):
        if start < len(words) and words[start][1] == "[":
            close = start
            while words[close][1] != "]":
                close += 1
            bounds = "".join(v for _, v in words[start + 1:close]).split(":")
            return (int(bounds[0]), int(bounds[-1])), close + 1
        return None, start

    def _statement(self, words):
        if not words:
            return
        head = words[0][1]
        if head == "module":
            if self.module is not None:
                fail("only one module is expected in a flat netlist")
            self.module = words[1][1]
            return
        if head in ("input", "output", "inout", "wire", "reg", "tri"):
            bounds, index = self._range(words, 1)
            if index < len(words) and words[index][1] in ("wire", "reg"):
                bounds, index = self._range(words, index + 1)
            for kind, value in words[index:]:
                if kind == "name":
                    if bounds:
                        self.widths[value] = bounds
                    if head != "wire" and head != "reg":
                        self.ports[value] = head
            return
        if head == "assign":
            split = [v for _, v in words].index("=")
            left = self._bits(words[1:split])
            right = self._bits(words[split + 1:])
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)}")
            self.assigns.extend(zip(left, right))
            return
        if head in ("supply0", "supply1", "parameter", "localparam", "timescale"):
            return
        # Cell instance: CELL [#(...)] NAME ( .PIN(expr), ... )
        cell = head
        index = 1
        if words[index][1] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(words[index][1], 0)
                index += 1
                if depth == 0:
                    break
        instance = Instance(cell, words[index][1])
        index += 1
        if words[index][1] != "(":
            fail(f"cannot read statement at {cell} {instance.name}")
        index += 1
        while index < len(words) and words[index][1] != ")":
            if words[index][1] == ",":
                index += 1
                continue
            if words[index][1] != ".":
                fail(f"{instance.name}: positional connections are not read")
            pin = words[index + 1][1]
            depth = 0
            start = index + 2
            index = start
            while True:
                depth += {"(": 1, ")": -1}.get(words[index][1], 0)
                index += 1
                if depth == 0:
                    break
            instance.pins[pin] = self._bits(words[start + 1:index - 1])
        if index != len(words) - 1:
            fail(f"cannot read the connections of {cell} {instance.name}")
        if instance.name in self.instances:
            fail(f"instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    def _bits(self, words):
        """Net bits of an expression, most significant first."""
        if not words:
            return []
        if words[0][1] == "{":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word[1] == "{":
                    depth += 1
                elif word[1] == "}":
                    depth -= 1
                if word[1] == "," and depth == 0:
                    bits.extend(self._bits(part))
                    part = []
                else:
                    part.append(word)
            bits.extend(self._bits(part))
            return bits
        kind, value = words[0]
        if kind == "number":
            if "'" not in value:
                return [f"1'b{int(value) & 1}"]
            size, digits = value.split("'")
            base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                bits = digits
            elif base == "h":
                bits = "".join(d * 4 if d in "xXzZ" else format(int(d, 16), "04b") for d in digits)
            elif base == "o":
                bits = "".join(d * 3 if d in "xXzZ" else format(int(d, 8), "03b") for d in digits)
            else:
                bits = format(int(digits), "b")
            bits = bits.rjust(width, "0")[-width:]
            return [f"1'b{b.lower()}" for b in bits]
        if len(words) > 1 and words[1][1] == "[":
            bounds, _ = self._range(words, 1)
            high, low = bounds
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return [value]

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        return [name]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Driver of every net, from cell outputs, input ports and assigns."""

    def __init__(self, netlist, cells):
        self.cells = cells
        self.driver = {}
        self.multiple = set()
        self.missing = sorted({i.cell for i in netlist.instances.values() if i.cell not in cells})
        drivers = []
        for port, direction in netlist.ports.items():
            if direction == "input":
                drivers.extend((bit, ("port", bit)) for bit in netlist.port_bits(port))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin in cell.outputs:
                bits = instance.pins.get(pin, [])
                for offset, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    drivers.append((bit, ("cell", instance, name)))
        drivers.extend((left, ("assign", right)) for left, right in netlist.assigns)
        for net, source in drivers:
            if net in self.driver:
                self.multiple.add(net)
            self.driver[net] = source

    def trace(self, net, through_clock_gates=False):
        """Source of a net behind buffers and inverters, and the inversions.

        The source is ("port", bit), ("cell", instance, pin), ("const", value),
        or ("undriven" | "multiple" | "loop", net).
        """
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("const", net[3:]), inversions
            if net in seen:
                return ("loop", net), inversions
            if net in self.multiple:
                return ("multiple", net), inversions
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions
            if source[0] == "port":
                return source, inversions
            if source[0] == "assign":
                net = source[1]
                continue
            instance = source[1]
            cell = self.cells[instance.cell]
            if cell.polarity is not None:
                pin = cell.inputs[0]
                inversions += cell.polarity
            elif through_clock_gates and cell.clock_gate:
                pin = "CLK"
            else:
                return source, inversions
            if not instance.pins.get(pin):
                return ("undriven", f"{instance.name}/{pin}"), inversions
            net = instance.pins[pin][0]
