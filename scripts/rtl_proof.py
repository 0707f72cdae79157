#!/usr/bin/env python3
# =============================================================================
# rtl_proof.py   Proof of the synthesized netlist against the RTL
# =============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys
import time
import traceback
from array import array

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
SEED = 20261220

# Inputs held at 0 while the simulation collects candidate correspondences.
# The proof itself leaves every input free.
QUIET_INPUTS = ("test_mode", "scan_en")

RESET_CYCLES = 16
WORDS = 4


class ProofError(Exception):
    pass


def fail(message):
    raise ProofError(message)


def log(message):
    print(message, flush=True)


class Deadline:
    def __init__(self, seconds):
        self.start = time.time()
        self.end = self.start + seconds

    def left(self, what):
        remaining = self.end - time.time()
        if remaining <= 0:
            fail(f"time limit reached before {what}")
        return remaining

    def elapsed(self):
        return time.time() - self.start


def run_tool(command, log_path, deadline, what, env=None):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=deadline.left(what))
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out (see {log_path})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{what} exited with {result.returncode} (see {log_path})")


# -----------------------------------------------------------------------------
# And-inverter graph
# -----------------------------------------------------------------------------

class Graph:
    """Structurally hashed AIG. Literal 0 is false and 1 is true."""

    def __init__(self):
        self.left = array("q", [0])
        self.right = array("q", [0])
        self.table = {}

    def input(self):
        var = len(self.left)
        self.left.append(-1)
        self.right.append(-1)
        return 2 * var

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1 or a == b:
            return b
        if a ^ 1 == b:
            return 0
        key = (a << 34) | b
        var = self.table.get(key)
        if var is None:
            var = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[key] = var
        return 2 * var

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def mux(self, select, high, low):
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))


# -----------------------------------------------------------------------------
# BLIF reader
# -----------------------------------------------------------------------------

class Blif:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.covers = {}
        self.latches = []
        self.boxes = []
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            lines = handle.read().split("\n")
        models = 0
        ended = False
        cover = None
        pending = ""
        for number, line in enumerate(lines, 1):
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if not line.strip() or line.startswith("#"):
                continue
            if line[0] != ".":
                if cover is None:
                    fail(f"{path}:{number}: unparsed line: {line}")
                cover.append(line)
                continue
            cover = None
            words = line.split()
            keyword = words[0]
            if keyword == ".names":
                cover = []
                if words[-1] in self.covers:
                    fail(f"{path}:{number}: net {words[-1]} has two drivers")
                self.covers[words[-1]] = (words[1:-1], cover)
            elif keyword == ".latch":
                if len(words) not in (5, 6) or words[3] != "re":
                    fail(f"{path}:{number}: unsupported latch: {line}")
                self.latches.append((words[2], words[1], words[4]))
            elif keyword == ".subckt":
                pins = dict(word.split("=", 1) for word in words[2:])
                self.boxes.append([words[1], None, pins])
            elif keyword == ".cname":
                if not self.boxes or self.boxes[-1][1] is not None:
                    fail(f"{path}:{number}: cell name without a cell")
                self.boxes[-1][1] = words[1]
            elif keyword == ".inputs":
                self.inputs.extend(words[1:])
            elif keyword == ".outputs":
                self.outputs.extend(words[1:])
            elif keyword == ".model":
                models += 1
            elif keyword == ".end":
                ended = True
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
        if models != 1 or not ended:
            fail(f"{path} does not hold exactly one complete model")
        for box in self.boxes:
            if box[1] is None:
                fail(f"{path}: a {box[0]} cell has no name")


# -----------------------------------------------------------------------------
# Liberty views of the cells kept as boxes
# -----------------------------------------------------------------------------

def liberty_group(text, start):
    """Body of the group whose opening brace follows position start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced Liberty group")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty view {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cells.setdefault(match.group(1), (text, match.start()))
    return cells


def pin_groups(body):
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pins[match.group(2)] = liberty_group(body, match.start())
    return pins


class Views:
    """Port directions from Yosys and behaviour from the Liberty groups."""

    def __init__(self, cells_json, view_list):
        if not os.path.isfile(cells_json) or not os.path.isfile(view_list):
            fail(f"{cells_json} or {view_list} is missing")
        with open(cells_json) as handle:
            modules = json.load(handle)["modules"]
        self.directions = {}
        for cell, module in modules.items():
            if not module.get("attributes", {}).get("blackbox"):
                continue
            pins = {}
            for port, data in module["ports"].items():
                width = len(data["bits"])
                offset = int(data.get("offset", 0))
                names = [port] if width == 1 else [f"{port}[{offset + bit}]" for bit in range(width)]
                for name in names:
                    pins[name] = data["direction"]
            self.directions[cell] = pins
        with open(view_list) as handle:
            self.paths = handle.read().split()
        self.library = None
        self.models = {}

    def model(self, cell):
        if cell in self.models:
            return self.models[cell]
        if cell not in self.directions:
            fail(f"cell type {cell} has no view")
        if self.library is None:
            self.library = liberty_cells(self.paths)
        if cell not in self.library:
            fail(f"cell type {cell} is in no Liberty view read")
        text, start = self.library[cell]
        body = liberty_group(text, start)
        pins = pin_groups(body)
        if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol\b", body):
            roles = {}
            for pin, group in pins.items():
                for role in ("clock", "enable", "test", "out"):
                    if re.search(r"clock_gate_%s_pin\s*:\s*true" % role, group):
                        roles[role] = pin
            if len(roles) != 4:
                fail(f"clock gate {cell} lacks a pin role in its Liberty view")
            model = ("gate", roles)
        elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
            model = ("flop", self.flop(cell, body, pins))
        elif re.search(r"\bmemory\s*\(\s*\)", body):
            clocks = [pin for pin, group in pins.items() if re.search(r"\bclock\s*:\s*true", group)]
            if len(clocks) != 1:
                fail(f"macro {cell} has {len(clocks)} clock pins")
            model = ("macro", clocks[0])
        else:
            fail(f"cell type {cell} is neither a flop, a clock gate nor a memory")
        self.models[cell] = model
        return model

    @staticmethod
    def flop(cell, body, pins):
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
        if not ff or re.search(r"\b(latch|ff_bank|latch_bank|statetable)\s*\(", body):
            fail(f"flop {cell} is not a single ff group")
        state, inverse, group = ff.groups()
        settings = dict((key, value.strip().strip('"')) for key, value in re.findall(r"(\w+)\s*:\s*([^;]*);", group))
        if set(settings) - {"clocked_on", "next_state", "power_down_function"}:
            fail(f"flop {cell} has a set, clear or scan function the proof does not model")
        data = re.fullmatch(r"(!?)\s*(\w+)", settings.get("next_state", ""))
        if not data or not re.fullmatch(r"\w+", settings.get("clocked_on", "")):
            fail(f"flop {cell} has a next state or clock the proof does not model")
        outputs = {}
        for pin, group in pins.items():
            if not re.search(r"direction\s*:\s*output", group):
                continue
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
            value = function.group(1).strip() if function else ""
            if value not in (state, inverse):
                fail(f"output {pin} of flop {cell} is not its state")
            outputs[pin] = int((value == inverse) ^ (data.group(1) == "!"))
        return {"clock": settings["clocked_on"], "data": data.group(2), "outputs": outputs}


# -----------------------------------------------------------------------------
# Design over the shared graph
# -----------------------------------------------------------------------------

class Register:
    __slots__ = ("side", "name", "var", "root", "next")

    def __init__(self, side, name, var):
        self.side = side
        self.name = name
        self.var = var
        self.root = None
        self.next = None


class Side:
    """One design: its registers and the points compared with the other."""

    def __init__(self, label, blif, views, graph, shared):
        self.label = label
        self.blif = blif
        self.views = views
        self.graph = graph
        self.shared = shared
        self.literals = {}
        self.registers = []
        self.points = {}
        self.roots = {}
        self.boxes = {}
        self.box_outputs = {}
        self.gated = {}
        self.undefined = 0

        for name in blif.inputs:
            self.literals[name] = self.source(("input", name))

        pending = []
        for cell, name, pins in blif.boxes:
            if name in self.boxes:
                fail(f"{label}: two cells are named {name}")
            kind, detail = views.model(cell)
            self.boxes[name] = (cell, pins, kind, detail)
            for pin in pins:
                if pin not in views.directions[cell]:
                    fail(f"{label}: {name} has pin {pin}, which {cell} lacks")
            if kind == "flop":
                register = Register(label, re.sub(r"\$_[A-Z0-9_]+$", "", name), graph.input())
                for pin, inverted in detail["outputs"].items():
                    if pin in pins:
                        self.drive(pins[pin], register.var ^ inverted)
                pending.append((register, pins.get(detail["data"]), pins.get(detail["clock"])))
            elif kind == "gate":
                self.gated[pins.get(detail["out"])] = name
            else:
                for pin, net in pins.items():
                    if views.directions[cell][pin] == "output":
                        self.box_outputs[net] = (name, pin)
        for q, d, clock in blif.latches:
            register = Register(label, q, graph.input())
            self.drive(q, register.var)
            pending.append((register, d, clock))
        for register, d, clock in pending:
            if d is None or clock is None:
                fail(f"{label}: flop {register.name} has an open data or clock pin")
        self.pending = pending

    def source(self, key):
        if key not in self.shared:
            self.shared[key] = self.graph.input()
        return self.shared[key]

    def drive(self, net, literal):
        if net in self.literals or net in self.blif.covers:
            fail(f"{self.label}: net {net} has two drivers")
        self.literals[net] = literal

    def literal(self, net):
        """Literal of a net, built on demand from its driver."""
        literals = self.literals
        if net in literals:
            return literals[net]
        covers = self.blif.covers
        stack = [net]
        while stack:
            top = stack[-1]
            if top in literals:
                stack.pop()
                continue
            if top in self.box_outputs:
                literals[top] = self.source(("box",) + self.box_outputs[top])
                stack.pop()
                continue
            if top in self.gated:
                fail(f"{self.label}: gated clock {top} of {self.gated[top]} is used as data")
            driver = covers.get(top)
            if driver is None:
                fail(f"{self.label}: net {top} has no driver")
            fanins, cover = driver
            missing = [fanin for fanin in fanins if fanin not in literals]
            if missing:
                if len(stack) > 10000000:
                    fail(f"{self.label}: combinational loop near {top}")
                stack.extend(missing)
                continue
            stack.pop()
            if top == "$undef":
                self.undefined += 1
            literals[top] = self.cover(top, [literals[fanin] for fanin in fanins], cover)
        return literals[net]

    def cover(self, net, fanins, cover):
        graph = self.graph
        phase = None
        result = 0
        for cube in cover:
            parts = cube.split()
            bits, out = (parts[0], parts[1]) if len(parts) == 2 else ("", parts[0])
            if len(bits) != len(fanins) or out not in ("0", "1") or phase not in (None, out):
                fail(f"{self.label}: cover of {net} is not parsed")
            phase = out
            term = 1
            for bit, lit in zip(bits, fanins):
                if bit == "1":
                    term = graph.conj(term, lit)
                elif bit == "0":
                    term = graph.conj(term, lit ^ 1)
                elif bit != "-":
                    fail(f"{self.label}: cover of {net} is not parsed")
            result = graph.disj(result, term)
        return result ^ int(phase == "0")

    def clock(self, net, what):
        """Root port and enable of a clock net, through buffers and clock gates."""
        enable = 1
        for step in range(64):
            if net in self.blif.inputs:
                return net, enable
            if net in self.gated:
                name = self.gated[net]
                cell, pins, kind, roles = self.boxes[name]
                condition = self.graph.disj(self.literal(pins[roles["enable"]]), self.literal(pins[roles["test"]]))
                enable = self.graph.conj(enable, condition)
                net = pins[roles["clock"]]
                continue
            driver = self.blif.covers.get(net)
            if driver and len(driver[0]) == 1 and driver[1] == ["1 1"]:
                net = driver[0][0]
                continue
            fail(f"{self.label}: clock of {what} passes through logic at {net}")
        fail(f"{self.label}: clock of {what} does not reach a port")

    def build(self):
        graph = self.graph
        for register, d, clock in self.pending:
            register.root, enable = self.clock(clock, register.name)
            register.next = graph.mux(enable, self.literal(d), register.var)
            self.registers.append(register)
        del self.pending

        for name in self.blif.outputs:
            self.points[("output", name)] = self.literal(name)
        for name, (cell, pins, kind, detail) in self.boxes.items():
            if kind == "gate":
                for role in ("enable", "test"):
                    self.points[("clock-gate pin", f"{name}/{detail[role]}")] = self.literal(pins[detail[role]])
                self.roots[name] = self.clock(pins[detail["clock"]], name)[0]
            elif kind == "macro":
                if detail not in pins:
                    fail(f"{self.label}: clock pin of {name} is open")
                for pin, net in sorted(pins.items()):
                    if pin == detail:
                        self.roots[name], enable = self.clock(net, name)
                        self.points[("macro clock", f"{name}/{pin}")] = enable
                    elif self.views.directions[cell][pin] == "input":
                        self.points[("macro input", f"{name}/{pin}")] = self.literal(net)
        self.blif = None
        self.literals = None


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def mask(literals):
    """All ones for complemented literals, as a column."""
    return ((literals & 1).astype(np.uint64) * ONES)[:, None]


class Simulator:
    """Bit-parallel evaluation of the graph, level by level."""

    def __init__(self, graph):
        left = np.frombuffer(graph.left, dtype=np.int64)
        right = np.frombuffer(graph.right, dtype=np.int64)
        self.size = len(left)
        level = array("l", bytes(8 * self.size))
        for var in range(1, self.size):
            a = left[var]
            if a >= 0:
                first = level[a >> 1]
                second = level[right[var] >> 1]
                level[var] = (first if first > second else second) + 1
        level = np.frombuffer(level, dtype=np.int64)
        order = np.argsort(level, kind="stable")
        counts = np.bincount(level)
        self.groups = []
        start = counts[0]
        for count in counts[1:]:
            nodes = order[start:start + count]
            start += count
            a = left[nodes]
            b = right[nodes]
            self.groups.append((nodes, a >> 1, b >> 1, mask(a), mask(b)))
        self.inputs = np.nonzero(left < 0)[0]

    def run(self, values):
        for nodes, a, b, ma, mb in self.groups:
            values[nodes] = (values[a] ^ ma) & (values[b] ^ mb)

    @staticmethod
    def read(values, literals):
        literals = np.asarray(literals, dtype=np.int64)
        return values[literals >> 1] ^ mask(literals)


# -----------------------------------------------------------------------------
# Register correspondence
# -----------------------------------------------------------------------------

NAME, FUNCTION, TRACE = 1, 2, 3
HOW = {NAME: "name", FUNCTION: "next state", TRACE: "trace"}


class Correspondence:
    """Classes of registers taken as equal, class 0 holding the constants.
    A register alone in its class has no partner."""

    def __init__(self, registers, simulator, shared, quiet, resets):
        self.registers = registers
        self.resets = resets
        self.sim = simulator
        self.shared = shared
        self.quiet = quiet
        self.vars = np.array([register.var >> 1 for register in registers], dtype=np.int64)
        self.next = np.array([register.next for register in registers], dtype=np.int64)
        roots = sorted({register.root for register in registers})
        self.roots = np.array([roots.index(register.root) for register in registers], dtype=np.int64)
        self.random = np.random.default_rng(SEED)
        count = len(registers)
        self.classes = np.arange(1, count + 1, dtype=np.int64)
        self.polarity = np.zeros(count, dtype=np.int64)
        self.how = np.zeros(count, dtype=np.int64)

        named = {}
        for index, register in enumerate(registers):
            if register.side == "rtl":
                named[(register.name, register.root)] = index
        for index, register in enumerate(registers):
            partner = named.get((register.name, register.root))
            if register.side != "rtl" and partner is not None and not self.how[partner]:
                self.classes[index] = self.classes[partner]
                self.how[index] = self.how[partner] = NAME

    def words(self, rows, words):
        return self.random.integers(0, 2 ** 63, size=(rows, words), dtype=np.uint64) * np.uint64(2) + \
            self.random.integers(0, 2, size=(rows, words), dtype=np.uint64)

    def stimulus(self, values, reset=False):
        values[:] = self.words(len(values), values.shape[1])
        values[0] = 0
        for name in self.quiet:
            key = ("input", name)
            if key in self.shared:
                values[self.shared[key] >> 1] = 0
        for name, active_high in self.resets:
            key = ("input", name)
            if key in self.shared:
                values[self.shared[key] >> 1] = ONES if active_high == reset else 0

    def state(self, words):
        """Random state in which every class agrees, and free registers differ."""
        class_values = self.words(int(self.classes.max()) + 1, words)
        class_values[0] = 0
        return class_values[self.classes] ^ mask(self.polarity)

    def step(self, state):
        values = np.empty((self.sim.size, state.shape[1]), dtype=np.uint64)
        self.stimulus(values)
        values[self.vars] = state
        self.sim.run(values)
        return Simulator.read(values, self.next)

    def join(self, signatures, how):
        """Free registers join the class whose signature they share."""
        matched = self.how > 0
        table = {}
        for index in np.nonzero(matched)[0].tolist():
            if self.classes[index] == 0:
                continue
            row = signatures[index]
            table.setdefault((self.roots[index], row.tobytes()), (self.classes[index], 0))
            table.setdefault((self.roots[index], (~row).tobytes()), (self.classes[index], 1))
        joined = 0
        groups = collections.defaultdict(list)
        for index in np.nonzero(~matched)[0].tolist():
            row = signatures[index]
            if how == FUNCTION and (not row.any() or np.all(row == ONES)):
                self.classes[index] = 0
                self.polarity[index] = int(row[0] & np.uint64(1))
            elif (self.roots[index], row.tobytes()) in table:
                self.classes[index], self.polarity[index] = table[(self.roots[index], row.tobytes())]
            else:
                if row.any() and not np.all(row == ONES):
                    flip = int(row[0] & np.uint64(1))
                    key = (self.roots[index], (row ^ (ONES if flip else np.uint64(0))).tobytes())
                    groups[key].append((index, flip))
                continue
            self.how[index] = how
            joined += 1
        top = int(self.classes.max()) + 1
        for members in groups.values():
            if len(members) > 1 and len({self.registers[index].side for index, flip in members}) > 1:
                for index, flip in members:
                    self.classes[index] = top
                    self.polarity[index] = flip
                    self.how[index] = how
                joined += len(members)
                top += 1
        return joined

    def match(self, cycles=64, window=24):
        """Partners for the registers that have none by name: first by their
        next state from an agreeing state, then by their values over random
        cycles from such a state."""
        totals = {FUNCTION: 0, TRACE: 0}
        self.orient()
        for attempt in range(20):
            joined = self.join(Simulator.read(self.values_now(), self.next) ^ mask(self.polarity), FUNCTION)
            totals[FUNCTION] += joined
            if joined:
                continue
            state = self.state(1)
            trace = np.zeros((len(self.registers), window), dtype=np.uint64)
            for cycle in range(cycles):
                state = self.step(state)
                if cycle >= cycles - window:
                    trace[:, cycle - cycles + window] = (state ^ mask(self.polarity))[:, 0]
            joined = self.join(trace, TRACE)
            totals[TRACE] += joined
            if not joined:
                break
        return totals

    def orient(self, rounds=8):
        """Pairs by name whose next states differ try the opposite polarity,
        since synthesis may store a register inverted."""
        pairs = collections.defaultdict(list)
        for index in np.nonzero(self.how == NAME)[0].tolist():
            pairs[int(self.classes[index])].append(index)
        pairs = [members for members in pairs.values() if len(members) == 2]
        first = np.array([members[0] for members in pairs], dtype=np.int64)
        second = np.array([members[1] for members in pairs], dtype=np.int64)
        settled = np.zeros(len(pairs), dtype=bool)
        for step in range(rounds):
            following = Simulator.read(self.values_now(), self.next) ^ mask(self.polarity)
            agree = np.all(following[first] == following[second], axis=1)
            settled |= agree
            trying = ~agree & ~settled
            if not trying.any():
                break
            self.polarity[second[trying]] ^= 1
        self.polarity[second[~settled]] = 0

    def values_now(self):
        values = np.empty((self.sim.size, WORDS), dtype=np.uint64)
        self.stimulus(values)
        values[self.vars] = self.state(WORDS)
        self.sim.run(values)
        return values

    def reset_values(self, words=4):
        """Value of every register after reset from random states, or -1 where
        it depends on the start."""
        state = self.words(len(self.registers), words)
        for cycle in range(RESET_CYCLES):
            values = np.empty((self.sim.size, words), dtype=np.uint64)
            self.stimulus(values, reset=True)
            values[self.vars] = state
            self.sim.run(values)
            state = Simulator.read(values, self.next)
        result = np.full(len(self.registers), -1, dtype=np.int64)
        result[np.all(state == 0, axis=1)] = 0
        result[np.all(state == ONES, axis=1)] = 1
        return result

    def initial(self, reset):
        """Start of the sequential proof: reset values where a register has
        one, else 0 for its class."""
        start = np.zeros(len(self.registers), dtype=np.int64)
        for group, members in self.members().items():
            head = self.head(members)
            value = 0 if group == 0 else (reset[head] ^ self.polarity[head] if reset[head] >= 0 else 0)
            for index in members:
                start[index] = reset[index] if reset[index] >= 0 else value ^ self.polarity[index]
        return start

    def violated(self, start, cycles=256, words=1):
        """Members that leave their class head in a random run from the start."""
        state = np.repeat((start.astype(np.uint64) * ONES)[:, None], words, axis=1)
        heads = np.arange(len(self.registers))
        for group, members in self.members().items():
            if group:
                heads[members] = self.head(members)
        polarity = mask(self.polarity)
        constant = self.classes == 0
        bad = np.zeros(len(self.registers), dtype=bool)
        for cycle in range(cycles):
            value = state ^ polarity
            bad |= np.any(value != value[heads], axis=1) & ~constant
            bad |= np.any(value != 0, axis=1) & constant
            state = self.step(state)
        return np.nonzero(bad)[0].tolist()

    def separate(self, indices):
        """Registers whose equality was not proved lose their partners."""
        top = int(self.classes.max()) + 1
        for index in indices:
            self.classes[index] = top
            self.polarity[index] = 0
            self.how[index] = 0
            top += 1

    def members(self):
        groups = collections.defaultdict(list)
        for index, group in enumerate(self.classes.tolist()):
            groups[group].append(index)
        return groups

    def head(self, members):
        named = [index for index in members if self.how[index] == NAME]
        return named[0] if named else members[0]


# -----------------------------------------------------------------------------
# AIGER output and ABC
# -----------------------------------------------------------------------------

def encode(numbers):
    """AIGER variable-length encoding of non-negative integers."""
    numbers = np.asarray(numbers, dtype=np.uint64)
    sizes = np.ones(len(numbers), dtype=np.int64)
    for shift in (7, 14, 21, 28, 35):
        sizes += numbers >= np.uint64(1 << shift)
    starts = np.concatenate([[0], np.cumsum(sizes)[:-1]]).astype(np.int64)
    out = np.zeros(int(sizes.sum()), dtype=np.uint8)
    for byte in range(6):
        chosen = sizes > byte
        chunk = (numbers[chosen] >> np.uint64(7 * byte)) & np.uint64(0x7F)
        more = (sizes[chosen] > byte + 1).astype(np.uint64) * np.uint64(0x80)
        out[starts[chosen] + byte] = (chunk | more).astype(np.uint8)
    return out.tobytes()


def write_aiger(path, graph, pairs, substitution, registers=None, initial=None):
    """Binary AIGER with one output per pair, 1 where the two literals differ.
    Substituted inputs follow their literal. With registers, every register
    in the sequential cone that is not substituted becomes a latch, stored
    inverted where it starts at 1, so that every latch starts at 0."""
    left = np.frombuffer(graph.left, dtype=np.int64)
    right = np.frombuffer(graph.right, dtype=np.int64)
    size = len(left)
    is_input = left < 0
    register_of = {} if registers is None else {register.var >> 1: index for index, register in enumerate(registers)}

    # Cone of the pairs, through the latches when sequential
    needed = np.zeros(size, dtype=bool)
    latched = []
    stack = [literal >> 1 for pair in pairs for literal in pair]
    while stack:
        var = stack.pop()
        if needed[var]:
            continue
        needed[var] = True
        if not is_input[var]:
            stack.append(left[var] >> 1)
            stack.append(right[var] >> 1)
        elif var in substitution:
            stack.append(substitution[var] >> 1)
        elif var in register_of:
            latched.append(register_of[var])
            stack.append(registers[register_of[var]].next >> 1)
    needed[0] = False
    latched.sort()

    mapping = np.zeros(size, dtype=np.int64)
    free = [var for var in np.nonzero(needed & is_input)[0].tolist()
            if var not in register_of and var not in substitution]
    for index, var in enumerate(free, 1):
        mapping[var] = 2 * index
    base = len(free)
    for offset, index in enumerate(latched, 1):
        mapping[registers[index].var >> 1] = 2 * (base + offset) ^ int(initial[index])
    for var, literal in substitution.items():
        if needed[var]:
            mapping[var] = mapping[literal >> 1] ^ (literal & 1)
    gates = np.nonzero(needed & ~is_input)[0]
    first_var = base + len(latched) + 1
    mapping[gates] = 2 * (first_var + np.arange(len(gates)))
    first = mapping[left[gates] >> 1] ^ (left[gates] & 1)
    second = mapping[right[gates] >> 1] ^ (right[gates] & 1)

    # Exclusive-or outputs, three gates each
    extra = []
    top = first_var + len(gates) - 1

    def gate(a, b):
        nonlocal top
        top += 1
        extra.append((2 * top, a, b))
        return 2 * top

    outputs = []
    for a, b in pairs:
        a = int(mapping[a >> 1] ^ (a & 1))
        b = int(mapping[b >> 1] ^ (b & 1))
        outputs.append(gate(gate(a, b ^ 1) ^ 1, gate(a ^ 1, b) ^ 1) ^ 1)
    nexts = [int(mapping[registers[index].next >> 1] ^ (registers[index].next & 1) ^ int(initial[index]))
             for index in latched]
    lhs = np.concatenate([mapping[gates], np.array([entry[0] for entry in extra], dtype=np.int64)])
    first = np.concatenate([first, np.array([entry[1] for entry in extra], dtype=np.int64)])
    second = np.concatenate([second, np.array([entry[2] for entry in extra], dtype=np.int64)])
    high = np.maximum(first, second)
    low = np.minimum(first, second)
    if np.any(lhs <= high):
        fail(f"{path} would not be in topological order")
    deltas = np.empty(2 * len(lhs), dtype=np.int64)
    deltas[0::2] = lhs - high
    deltas[1::2] = high - low
    with open(path, "wb") as handle:
        handle.write(f"aig {top} {base} {len(latched)} {len(outputs)} {len(lhs)}\n".encode())
        handle.write("".join(f"{literal}\n" for literal in nexts).encode())
        handle.write("".join(f"{literal}\n" for literal in outputs).encode())
        handle.write(encode(deltas))
    return len(latched), len(lhs)


def read_outputs(path):
    if not os.path.isfile(path):
        fail(f"ABC wrote no {path}")
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] != b"aig":
            fail(f"{path} is not an AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def abc(folder, tag, script, deadline, pairs):
    """Indices of the outputs that ABC leaves other than constant 0."""
    result = os.path.join(folder, f"{tag}_result.aig")
    if os.path.exists(result):
        os.remove(result)
    started = time.time()
    run_tool(["yosys-abc", "-c", f"{script}; &w {result}"], os.path.join(folder, f"{tag}_abc.log"),
             deadline, f"ABC on {tag}")
    outputs = read_outputs(result)
    if len(outputs) != len(pairs):
        fail(f"ABC returned {len(outputs)} outputs for {len(pairs)} in {tag}")
    return [index for index, literal in enumerate(outputs) if literal != 0], time.time() - started


# -----------------------------------------------------------------------------
# Proof steps
# -----------------------------------------------------------------------------

def obligations(registers, correspondence):
    """Substitution of every register by its class head, and the next-state
    pair of every other member."""
    substitution = {}
    pairs = []
    owners = []
    polarity = correspondence.polarity
    for group, members in correspondence.members().items():
        if group == 0:
            for index in members:
                register = registers[index]
                substitution[register.var >> 1] = int(polarity[index])
                pairs.append((register.next ^ int(polarity[index]), 0))
                owners.append(index)
            continue
        first = correspondence.head(members)
        head = registers[first]
        for index in members:
            if index == first:
                continue
            register = registers[index]
            flip = int(polarity[index] ^ polarity[first])
            substitution[register.var >> 1] = head.var ^ flip
            pairs.append((register.next ^ flip, head.next))
            owners.append(index)
    return substitution, pairs, owners


def induction(registers, correspondence, graph, points, folder, deadline):
    """Every class equality and point, for every state in which the classes
    hold. Partners found by simulation that fail are dropped and the proof
    repeats."""
    for round_number in range(1, 6):
        substitution, pairs, owners = obligations(registers, correspondence)
        tag = f"induction{round_number}"
        miter = os.path.join(folder, f"{tag}.aig")
        gates = write_aiger(miter, graph, pairs + [pair for key, pair in points], substitution)[1]
        failed, seconds = abc(folder, tag, f"&r {miter}; &st; &fraig -x -C 5000; &sat -a -z -C 20000",
                              deadline, pairs + points)
        open_registers = [owners[index] for index in failed if index < len(owners)]
        open_points = [index - len(owners) for index in failed if index >= len(owners)]
        dropped = [index for index in open_registers if correspondence.how[index] != NAME]
        log(f"  round {round_number}: {len(pairs) + len(points)} pairs, {gates} gates, {seconds:.0f} s in ABC, "
            f"{len(open_registers)} equalities and {len(open_points)} points open, {len(dropped)} partners dropped")
        if not dropped:
            return substitution, pairs, owners, open_registers, open_points
        correspondence.separate(dropped)
    fail("the register classes did not settle in 5 rounds")


def sequential(registers, substitution, items, initial, graph, folder, deadline):
    """Items left open by induction, in the machine of both designs reduced by
    the classes, from the reset state."""
    path = os.path.join(folder, "sequential.aig")
    latches, gates = write_aiger(path, graph, items, substitution, registers, initial)
    failed, seconds = abc(folder, "sequential", f"&r {path}; &scorr -C 1000", deadline, items)
    log(f"  {len(items)} items, {latches} latches, {gates} gates, {seconds:.0f} s in ABC, {len(failed)} open")
    return failed


# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

def damage(netlist, register, folder):
    """Copy of the netlist whose flop for the register takes its inverted input."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\n\s*(DFF\w+)\s+\\%s\$_\w+\s*\((?:[^;]*?))\.D\(([^)]*)\)" % re.escape(register))
    match = pattern.search(text)
    if not match:
        fail(f"no flop for {register} in {netlist}")
    net = match.group(3).strip()
    text = text[:match.start()] + match.group(1) + ".D(rtl_proof_damage)" + text[match.end():]
    module_end = text.rindex("endmodule")
    text = text[:module_end] + "  wire rtl_proof_damage;\n" \
        f"  INVx1_ASAP7_75t_R rtl_proof_damage_cell (.A({net}), .Y(rtl_proof_damage));\n" + text[module_end:]
    path = os.path.join(folder, "damaged_1_synth.v")
    with open(path, "w") as handle:
        handle.write(text)
    log(f"damage: the flop of {register} takes the inverse of {net}")
    return path


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

KINDS = ("output", "macro input", "macro clock", "clock-gate pin")


def stem(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def report(path, rtl, netlist, correspondence, points, equalities, open_registers, open_points, after):
    registers = correspondence.registers
    lines = []
    counts = collections.Counter()
    sizes = np.bincount(correspondence.classes)
    for index, register in enumerate(registers):
        group = correspondence.classes[index]
        how = "constant" if group == 0 else int(correspondence.how[index]) if sizes[group] > 1 else 0
        counts[(register.side, how)] += 1
    lines.append("Register correspondence")
    for side in ("rtl", "netlist"):
        partners = ", ".join(f"{counts[(side, how)]} by {HOW[how]}" for how in (NAME, FUNCTION, TRACE))
        lines.append(f"  {side:8} {len([r for r in registers if r.side == side]):6} registers: {partners}, "
                     f"{counts[(side, 'constant')]} constant, {counts[(side, 0)]} without partner")
    lines.append("")
    lines.append(f"{'Kind':24}{'Compared':>10}{'Induction':>11}{'From reset':>12}{'Open':>8}")
    rows = [("register equality", equalities, [("register", index) for index in open_registers])]
    for kind in KINDS:
        rows.append((kind, sum(1 for key, pair in points if key[0] == kind),
                     [("point", index) for index in open_points if points[index][0][0] == kind]))
    for kind, total, items in rows:
        still = [item for item in items if item in after]
        lines.append(f"{kind:24}{total:>10}{total - len(items):>11}{len(items) - len(still):>12}{len(still):>8}")
    lines.append("")
    grouped = collections.Counter()
    for kind, index in after:
        if kind == "register":
            register = registers[index]
            grouped[(f"{register.side} register", stem(register.name))] += 1
        else:
            key = points[index][0]
            grouped[(key[0], stem(key[1]))] += 1
    if grouped:
        lines.append("Open items")
        for (kind, name), count in sorted(grouped.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"  {count:6}  {kind:20} {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def read_designs(arguments, folder, deadline):
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = design["files"]
    defines = design.get("defines", [])
    if not isinstance(defines, list) or not all(isinstance(define, str) and re.fullmatch(r"\w+(=\S*)?", define)
                                                for define in defines):
        fail(f"{arguments.design}: defines must be a list of macro names")
    for path in files + [arguments.netlist, os.path.join(arguments.flow_dir, "platform.tcl"),
                         os.path.join(arguments.flow_dir, f"{arguments.revision}.tcl")]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    resets = [(design["reset"]["port"], design["reset"]["active"] == "high")]
    resets += [(entry["port"], entry["active"] == "high") for entry in design.get("more_resets", [])]
    env = dict(os.environ, FLOW_DIR=arguments.flow_dir, DESIGN=arguments.revision, PROOF_DIR=folder,
               RTL_FILES=" ".join(files), RTL_DEFINES=" ".join(defines), NETLIST=arguments.netlist,
               TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    log(f"defines: {' '.join(defines) if defines else 'none'}")

    # Both reads run at once, on one thread each
    jobs = []
    for side in ("rtl", "netlist"):
        for stale in (f"{side}.blif", f"{side}_cells.json", f"{side}_views.txt"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        script = os.path.join(HERE, f"rtl_proof_{side}.tcl")
        log_path = os.path.join(folder, f"{side}_read.log")
        try:
            job = subprocess.Popen(["yosys", "-q", "-l", log_path, "-c", script], env=env,
                                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("yosys is not installed")
        jobs.append((side, log_path, job))
    for side, log_path, job in jobs:
        try:
            code = job.wait(timeout=deadline.left(f"the {side} read"))
        except (subprocess.TimeoutExpired, ProofError):
            for other in jobs:
                other[2].kill()
            fail(f"the {side} read timed out (see {log_path})")
        if code != 0:
            fail(f"the {side} read exited with {code} (see {log_path})")
    return resets


def check(arguments):
    deadline = Deadline(arguments.timeout)
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    if arguments.damage:
        arguments.netlist = damage(arguments.netlist, arguments.damage, folder)
    log(f"netlist: {arguments.netlist}")
    if arguments.stamp and arguments.sources:
        stamp = open(arguments.stamp).read().split()[:1] if os.path.isfile(arguments.stamp) else []
        if stamp != arguments.sources.split()[:1]:
            log("note: the netlist was synthesized from other sources than these, so it may differ from the RTL")
    resets = read_designs(arguments, folder, deadline)

    graph = Graph()
    shared = {}
    sides = []
    for label in ("rtl", "netlist"):
        views = Views(os.path.join(folder, f"{label}_cells.json"), os.path.join(folder, f"{label}_views.txt"))
        side = Side(label, Blif(os.path.join(folder, f"{label}.blif")), views, graph, shared)
        side.build()
        sides.append(side)
    rtl, netlist = sides
    log(f"read: {len(rtl.registers)} RTL and {len(netlist.registers)} netlist registers, "
        f"{len(graph.left)} graph nodes, {deadline.elapsed():.0f} s")
    if rtl.undefined:
        log(f"note: undefined RTL values are taken as 0")

    # Interfaces
    for kind in KINDS[:3]:
        only = sorted(set(key for key in rtl.points if key[0] == kind) ^
                      set(key for key in netlist.points if key[0] == kind))
        if only:
            fail(f"{len(only)} {kind} points are in one design only, first {only[0][1]}")
    for name, root in rtl.roots.items():
        if name in netlist.roots and netlist.roots[name] != root:
            fail(f"{name} is clocked from {root} in the RTL and from {netlist.roots[name]} in the netlist")
    points = [(key, (rtl.points[key], netlist.points[key])) for key in sorted(rtl.points) if key in netlist.points]
    for side in sides:
        alone = sorted(key[1] for key in side.points if key[0] == "clock-gate pin" and
                       (key not in rtl.points or key not in netlist.points))
        if alone:
            log(f"note: {len(alone)} clock-gate pins of the {side.label} have no partner, first {alone[0]}")

    # Register correspondence
    registers = rtl.registers + netlist.registers
    simulator = Simulator(graph)
    correspondence = Correspondence(registers, simulator, shared, QUIET_INPUTS, resets)
    joined = correspondence.match()
    reset = correspondence.reset_values()
    start = correspondence.initial(reset)
    diverged = correspondence.violated(start)
    correspondence.separate(diverged)
    log(f"correspondence: {int((correspondence.how == NAME).sum())} registers by name, {joined[FUNCTION]} by next "
        f"state, {joined[TRACE]} by trace, {len(diverged)} dropped after a run from reset, {deadline.elapsed():.0f} s")

    log("induction over the register correspondence:")
    substitution, pairs, owners, open_registers, open_points = induction(
        registers, correspondence, graph, points, folder, deadline)

    items = [("register", index) for index in open_registers] + [("point", index) for index in open_points]
    after = []
    if items:
        log("sequential proof from reset:")
        place = {owner: number for number, owner in enumerate(owners)}
        chosen = [pairs[place[index]] if kind == "register" else points[index][1] for kind, index in items]
        after = [items[index] for index in sequential(registers, substitution, chosen, start, graph, folder, deadline)]

    lines = report(os.path.join(folder, "rtl_proof.rpt"), rtl, netlist, correspondence, points, len(pairs),
                   open_registers, open_points, set(after))
    for line in lines[:40]:
        log(line)
    if len(lines) > 40:
        log(f"  ... {len(lines) - 40} more lines in {os.path.join(folder, 'rtl_proof.rpt')}")
    log(f"time: {deadline.elapsed():.0f} s")
    if after:
        fail(f"{len(after)} items are not proved, so the register correspondence is not closed")
    log("PASS  rtl proof  every point and register equality proved")
    return True


def main():
    parser = argparse.ArgumentParser(description="Prove the synthesized netlist equal to the RTL.")
    parser.add_argument("--design", default="designs/ingot_ips_base.json", help="design description")
    parser.add_argument("--flow-dir", default="flow", help="folder of the flow scripts")
    parser.add_argument("--revision", default="ingot_ips_base", help="name of the flow settings")
    parser.add_argument("--netlist", default="build/ingot_ips_base/1_synth.v", help="synthesized netlist")
    parser.add_argument("--out", default="build/checks/rtl_proof", help="work folder")
    parser.add_argument("--damage", metavar="REGISTER", help="invert the input of this register's flop in a copy first")
    parser.add_argument("--stamp", help="synthesis stamp of the netlist")
    parser.add_argument("--sources", help="hash of the synthesis sources, as the stamp is formed")
    parser.add_argument("--timeout", type=int, default=1200, help="limit for the whole check, in seconds")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except ProofError as error:
        log(f"FAIL  rtl proof  {error}")
        log("RTL PROOF FAIL")
        return 1
    except Exception:
        traceback.print_exc()
        log("FAIL  rtl proof  the check stopped on an error")
        log("RTL PROOF FAIL")
        return 1
    log("RTL PROOF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
