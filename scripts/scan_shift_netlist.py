# =============================================================================
# scan_shift_netlist.py   Gate netlist reader and kit cell models
# =============================================================================

import os
import re
import shutil
import subprocess

KIT_MODELS = "platforms/asap7/verilog/stdcell"
FLAVOURS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# Flop outputs settle this long after the edge, in ns
FLOP_DELAY_NS = 0.02


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def require_tool(name):
    path = shutil.which(name)
    if not path:
        fail(f"{name} is not installed")
    return path


def run_logged(command, log_path, timeout, environment=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = "".join(log.readlines()[-15:])
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}\n{tail}")


def write_netlist(database, netlist_path, out_dir, timeout):
    """Netlist of a placed database, written by OpenROAD."""
    if not os.path.isfile(database):
        fail(f"database {database} is missing")
    require_tool("openroad")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_write.tcl")
    environment = dict(os.environ, SCAN_DATABASE=database, SCAN_NETLIST=netlist_path)
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    run_logged(["openroad", "-exit", "-no_init", "-threads", "1", script],
               os.path.join(out_dir, "write_netlist.log"), timeout, environment)
    if not os.path.isfile(netlist_path) or os.path.getsize(netlist_path) == 0:
        fail(f"openroad wrote no netlist to {netlist_path}")
    with open(os.path.join(out_dir, "write_netlist.log")) as log:
        for line in log:
            if line.startswith("renamed net"):
                print(line.rstrip())


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Verilator reads no UDP table, so sequential cells get these models in its
# build, by base name. A cell left out has no model and stops the check.
SEQUENTIAL_MODELS = [
    (r"DFFHQNx\d", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d", "always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DHLx\d", "always_latch if (CLK) Q = D;"),
    (r"DLLx\d", "always_latch if (!CLK) Q = D;"),
    (r"ICG\w+", "logic enabled; always_latch if (!CLK) enabled = ENA | SE; assign GCLK = CLK & enabled;"),
]


def behavioural_model(base, ports):
    for pattern, body in SEQUENTIAL_MODELS:
        if re.fullmatch(pattern, base):
            declarations = [f"{'output logic' if direction == 'output' else 'input'} {port}" for port, direction in ports.items()]
            return f" ({', '.join(declarations)});\n  {body}\n"
    return None


def write_cell_models(path, simulator="icarus"):
    """Kit models without timing, in every flavour.

    Icarus leaves the delayed_* nets of the timing checks undriven when the
    specify blocks are ignored, so the function uses the pins themselves. A
    flop behind a clock gate or clock buffer sees its edge a few delta cycles
    late, so flop outputs carry a small delay in Icarus to avoid a
    shoot-through. Returns the port directions and the one-input cell
    functions.
    """
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    folder = os.path.join(flow_home, KIT_MODELS)
    files = sorted(name for name in os.listdir(folder) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name)) \
        if os.path.isdir(folder) else []
    if len(files) != 5:
        fail(f"expected five kit cell model files in {folder}, found {len(files)}")

    primitives = {}
    modules = []
    for name in files:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        # The timing section also declares gates and wires for its conditions
        text = re.sub(r"//\s*Timing\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives[match.group(1)] = match.group()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            if re.search(r"\bspecify\b", body):
                fail(f"timing section of {match.group(1)} not recognised in {name}")
            body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
            modules.append((match.group(1), body))
    if not modules or not primitives:
        fail(f"no cell modules or primitives read from {folder}")

    directions = {}
    functions = {}
    lines = ["// Generated by scripts/scan_shift_netlist.py from the kit's cell models", "`timescale 1ns/1ps", ""]
    if simulator == "icarus":
        lines += primitives.values()
    for base, body in modules:
        ports = {}
        for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
            for port in re.findall(r"\w+", names):
                ports[port] = direction
        gates = re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", body, re.M)
        outputs = [port for port, direction in ports.items() if direction == "output"]
        inputs = [port for port, direction in ports.items() if direction == "input"]
        if len(gates) == 1 and gates[0][0] in ("buf", "not") and len(inputs) == 1 and len(outputs) == 1:
            functions[base] = gates[0][0]
        if simulator == "verilator" and "altos_" in body:
            body = behavioural_model(base, ports)
            if body is None:
                continue
        elif re.match(r"(DFF|SDF)", base):
            body, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY_NS}) (\1,", body)
            if count != 1:
                fail(f"no single output buffer in the model of {base}")
        for flavour in FLAVOURS:
            lines.append(f"module {base}_ASAP7_75t_{flavour}{body}endmodule")
            directions[f"{base}_ASAP7_75t_{flavour}"] = ports
    for base in PHYSICAL_CELLS:
        for flavour in FLAVOURS:
            lines.append(f"module {base}_ASAP7_75t_{flavour}; endmodule")
            directions[f"{base}_ASAP7_75t_{flavour}"] = {}
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return directions, functions


def macro_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            ports = {}
            for direction, port in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                ports[port] = direction
            directions[match.group(1)] = ports
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            fail(f"unexpected character {match.group()!r} in the netlist")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = format(int(digits), "b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        value = "".join(digit * per_digit if digit in "xz?" else format(int(digit, base), f"0{per_digit}b") for digit in digits)
    value = value.replace("?", "z")
    fill = value[0] if value[0] in "xz" else "0"
    value = (fill * width + value)[-width:]
    return [f"1'b{bit}" for bit in value]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.parse_module()
        del self.tokens
        self.connect(directions)

    # Tokens
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            fail(f"netlist {self.path}: expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    # Module
    def parse_module(self):
        while self.peek()[1] != "module":
            if self.peek()[0] == "end":
                fail(f"no module in {self.path}")
            self.position += 1
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while True:
            kind, value = self.peek()
            if kind == "end":
                fail(f"netlist {self.path} ends inside its module")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif value == "assign":
                self.take()
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"netlist {self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases += list(zip(left, right))
            elif kind == "name":
                self.parse_instance()
            else:
                fail(f"netlist {self.path}: unexpected {value!r}")
        if self.instances == {}:
            fail(f"netlist {self.path} holds no cells")

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_declaration(self):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "integer" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.parse_expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take())
                if self.peek()[1] == ":":
                    self.take()
                    lsb = int(self.take())
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{name}[{msb}]"]
            return self.bits_of(name)
        fail(f"netlist {self.path}: unexpected {value!r} in an expression")

    def parse_instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            fail(f"netlist {self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # Connectivity
    def canonical(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def connect(self, directions):
        self.parent = {}
        for left, right in self.aliases:
            left, right = self.canonical(left), self.canonical(right)
            if left != right:
                if left.startswith("1'b"):
                    left, right = right, left
                self.parent[left] = right
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for bit in self.bits_of(port):
                net = self.canonical(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        missing = set()
        for name, (cell, pins) in self.instances.items():
            ports = directions.get(cell)
            if ports is None:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                if pin not in ports:
                    fail(f"netlist {self.path}: {cell} has no pin {pin} ({name})")
                for index, bit in enumerate(bits):
                    net = self.canonical(bit)
                    if ports[pin] == "output":
                        if net in self.drivers:
                            fail(f"netlist {self.path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if missing:
            fail(f"netlist {self.path}: no model for {', '.join(sorted(missing))}")

    def net_of(self, name, pin):
        bits = self.instances[name][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.canonical(bits[0])

    def port_net(self, bit):
        return self.canonical(bit)

    def text_name(self, net):
        if net.startswith("1'b"):
            return net
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        if match and match.group(1) in self.ranges:
            return f"{plain_or_escaped(match.group(1))}[{match.group(2)}]"
        return plain_or_escaped(net)


# -----------------------------------------------------------------------------
# Text edits for the failing demonstrations
# -----------------------------------------------------------------------------

def instance_span(text, name):
    pattern = re.compile(r"(?<![\w$\\])" + re.escape(plain_or_escaped(name)) + r"\s*\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"instance {name} found {len(matches)} times in the netlist text")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    return start, end


def plain_or_escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def reconnect_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    block = text[start:end]
    block, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\((?:[^()]*)\)", lambda match: f".{pin}({net})", block)
    if count != 1:
        fail(f"pin {pin} of {instance} found {count} times in the netlist text")
    return text[:start] + block + text[end:]


def add_cell(text, declaration, line):
    header = text.index(";", text.index("module")) + 1
    text = text[:header] + "\n" + declaration + text[header:]
    index = text.rindex("endmodule")
    return text[:index] + line + "\n" + text[index:]
