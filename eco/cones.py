#!/usr/bin/env python3
# ============================================================================
# cones.py
# Changed logic cones of a patched netlist against the frozen one
# ============================================================================

import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

# Cells that pass their input unchanged: repair and hold buffers
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER    = re.compile(r"^sg13g2_inv_\d+$")
NOT_LOADS   = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
CLOCK_GATES = re.compile(r"^sg13g2_slgcp_\d+$")
TIES        = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}

# Pins that a cell may take in any order, by master without its drive
SYMMETRIC = {
    "and2": [("A", "B")], "and3": [("A", "B", "C")], "and4": [("A", "B", "C", "D")],
    "nand2": [("A", "B")], "nand3": [("A", "B", "C")], "nand4": [("A", "B", "C", "D")],
    "or2": [("A", "B")], "or3": [("A", "B", "C")], "or4": [("A", "B", "C", "D")],
    "nor2": [("A", "B")], "nor3": [("A", "B", "C")], "nor4": [("A", "B", "C", "D")],
    "xor2": [("A", "B")], "xnor2": [("A", "B")],
    "a21o": [("A1", "A2")], "a21oi": [("A1", "A2")], "o21ai": [("A1", "A2")],
    "a22oi": [("A1", "A2"), ("B1", "B2")], "a221oi": [("A1", "A2"), ("B1", "B2")],
}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = last_pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and last_pin:
                    FUNCTIONS.setdefault(cell, {})[last_pin] = found.group(1)
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if found and cell:
                    pin = last_pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.read_port(keyword, words[1])
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                found = re.match(r"\s*(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", words[1])
                if not found:
                    raise ValueError(f"{path}: assign not read: {statement}")
                self.aliases[self.net(found.group(1))] = self.net(found.group(2))
            else:
                self.read_cell(statement, directions)
        self.index()

    @staticmethod
    def statements(body):
        statement = []
        for token in re.findall(r"\\\S+\s|[^;\\]+|;|\\", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    def read_port(self, direction, text):
        found = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", text)
        if not found:
            raise ValueError(f"{self.path}: port not read: {text}")
        high, low, name = found.groups()
        if high is None:
            self.ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def read_cell(self, statement, directions):
        found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise ValueError(f"{self.path}: cell not read: {statement[:200]}")
        master, name, pins_text = found.groups()
        if master not in directions:
            raise ValueError(f"{self.path}: no Liberty cell {master}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", pins_text):
            value = value.strip()
            if value.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,{}\s]+(?:\s*\[\d+\])?", value[1:-1] + " ")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit)
            elif value:
                pins[pin] = self.net(value)
        self.cells[unescape(name)] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = direction_of(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif direction is None:
                    raise ValueError(f"{self.path}: {master} has no pin {pin}")
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for target, source in self.aliases.items():
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))

    def master(self, name):
        return self.cells[name][0]


DIRECTIONS = {}
FUNCTIONS = {}


# ----------------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------------

def liberty_expression(text):
    """A Liberty function as a Python expression on integers of bits."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = f"(MASK^{factor()})"
        elif token == "(":
            value = f"({alternatives()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(MASK^{value})"
        return value

    def product():
        value = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{factor()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value}^{product()})"
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    result = alternatives()
    if position != len(tokens):
        raise ValueError(f"function not read: {text}")
    return result


class Simulation:
    """Gives each net its values under random leaf values. Leaves of the same
    name take the same values in every netlist, so nets of equal function
    share their values; the final equivalence proof settles the rest."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            if key == ("const", "0"):
                self.leaves[key] = 0
            elif key == ("const", "1"):
                self.leaves[key] = self.mask
            else:
                self.leaves[key] = self.patterns()
        return self.leaves[key]

    # A quarter of the patterns each: even odds, mostly ones, mostly zeros,
    # and mostly ones or mostly zeros by leaf, so that wide conditions and
    # rare states are reached too
    def patterns(self):
        quarter = self.width // 4
        bits = lambda: self.random.getrandbits(quarter)
        mostly_ones = lambda: bits() | bits() | bits()
        mostly_zeros = lambda: bits() & bits() & bits()
        blocks = [bits(), mostly_ones(), mostly_zeros(),
                  mostly_ones() if self.random.random() < 0.5 else mostly_zeros()]
        value = 0
        for block in blocks:
            value = (value << quarter) | block
        return value

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = FUNCTIONS.get(master, {}).get(pin)
            if text is None:
                raise ValueError(f"{master}/{pin} has no function")
            expression = liberty_expression(text)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
            code = compile(expression, f"{master}/{pin}", "eval")
            self.compiled[key] = (names, code)
        return self.compiled[key]

    def of(self, netlist):
        values = {}

        def leaf_key(net):
            source = netlist.driver.get(net)
            if source is None:
                return ("none", net)
            name, pin = source
            if name == "port":
                return ("port", pin)
            if name == "alias":
                return None
            master = netlist.master(name)
            if master in TIES:
                return ("const", TIES[master])
            if is_boundary(master):
                return ("leaf", name, pin)
            return None

        def inputs(net):
            name, pin = netlist.driver[net]
            if name == "alias":
                return [pin]
            master, pins = netlist.cells[name]
            return [pins[p] for p in sorted(pins) if direction_of(master, p) == "input"]

        for start in list(netlist.driver):
            if start in values:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in values:
                    continue
                key = leaf_key(net)
                if key is not None:
                    values[net] = self.leaf(key)
                    continue
                children = inputs(net)
                if not expanded:
                    stack.append((net, True))
                    for child in children:
                        if child not in values:
                            stack.append((child, False))
                    continue
                values[net] = self.evaluate(netlist, net, values)
        for net in netlist.loads:
            if net not in values:
                values[net] = self.leaf(("none", net))
        return values

    def evaluate(self, netlist, net, values):
        name, pin = netlist.driver[net]
        if name == "alias":
            return values[pin]
        master, pins = netlist.cells[name]
        names, code = self.evaluator(master, pin)
        scope = {"MASK": self.mask}
        for input_pin in names:
            scope[input_pin] = values[pins[input_pin]] if input_pin in pins else self.leaf(("none", name + "/" + input_pin))
        return eval(code, {"__builtins__": {}}, scope) & self.mask



class Term:
    """A one-bit term of SMT-LIB, built by Liberty functions' operators."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term("#b1" if value else "#b0")

    def __and__(self, other):
        return Term(f"(bvand {self.text} {Term.of(other).text})")

    def __or__(self, other):
        return Term(f"(bvor {self.text} {Term.of(other).text})")

    def __xor__(self, other):
        return Term(f"(bvxor {self.text} {Term.of(other).text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Prover:
    """Proves two nets of the frozen and patched netlists equal as functions
    of their common registers, ports and memory outputs, by an SMT solver.
    A timeout or any answer but unsat counts as different."""

    def __init__(self, frozen, patched, simulation, timeout):
        self.netlists = {"f": frozen, "p": patched}
        self.simulation = simulation
        self.timeout = timeout
        self.memo = {}
        self.calls = 0
        self.proved = 0

    def leaf(self, netlist, net):
        source = netlist.driver.get(net)
        if source is None:
            return ("none", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        if name == "alias":
            return None
        master = netlist.master(name)
        if master in TIES:
            return ("const", TIES[master])
        if is_boundary(master):
            return ("leaf", name, pin)
        return None

    def cone(self, side, root, lines, leaves, names):
        netlist = self.netlists[side]
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            symbol = f"{side}{len(names)}"
            names[(side, net)] = symbol
            key = self.leaf(netlist, net)
            if key is not None:
                if key[0] == "const":
                    lines.append(f"(define-fun {symbol} () (_ BitVec 1) #b{key[1]})")
                else:
                    leaves.setdefault(key, f"l{len(leaves)}")
                    lines.append(f"(define-fun {symbol} () (_ BitVec 1) {leaves[key]})")
                continue
            name, pin = netlist.driver[net]
            if name == "alias":
                stack.append(pin)
                continue
            master, pins = netlist.cells[name]
            stack.extend(pins[p] for p in pins if direction_of(master, p) == "input")
        return seen

    def define(self, side, net, names, order):
        """Definitions in an order where each term follows its inputs."""
        netlist = self.netlists[side]
        stack = [(net, False)]
        done = set()
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            key = self.leaf(netlist, current)
            if key is not None:
                done.add(current)
                continue
            name, pin = netlist.driver[current]
            if name == "alias":
                children = [pin]
            else:
                master, pins = netlist.cells[name]
                children = [pins[p] for p in pins if direction_of(master, p) == "input"]
            if not expanded:
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in done)
                continue
            done.add(current)
            symbol = names[(side, current)]
            if name == "alias":
                order.append(f"(define-fun {symbol} () (_ BitVec 1) {names[(side, pin)]})")
                continue
            input_names, code = self.simulation.evaluator(master, pin)
            scope = {"MASK": Term("#b1")}
            for input_pin in input_names:
                scope[input_pin] = Term(names[(side, pins[input_pin])]) if input_pin in pins else Term("#b0")
            term = Term.of(eval(code, {"__builtins__": {}}, scope))
            order.append(f"(define-fun {symbol} () (_ BitVec 1) {term.text})")

    def equal(self, frozen_net, patched_net):
        key = (frozen_net, patched_net)
        if key in self.memo:
            return self.memo[key]
        self.calls += 1
        leaves = {}
        names = {}
        leaf_lines = []
        self.cone("f", frozen_net, leaf_lines, leaves, names)
        self.cone("p", patched_net, leaf_lines, leaves, names)
        order = []
        self.define("f", frozen_net, names, order)
        self.define("p", patched_net, names, order)
        text = [f"(declare-const {symbol} (_ BitVec 1))" for symbol in leaves.values()]
        text += leaf_lines + order
        text.append(f"(assert (not (= {names[('f', frozen_net)]} {names[('p', patched_net)]})))")
        text.append("(check-sat)")
        try:
            answer = subprocess.run(["z3", "-in", "-smt2", f"-T:{self.timeout}"], input="\n".join(text) + "\n",
                                    capture_output=True, text=True, timeout=self.timeout + 30).stdout.strip()
        except subprocess.TimeoutExpired:
            answer = "timeout"
        result = answer == "unsat"
        self.proved += result
        self.memo[key] = result
        return result


class Supports:
    """The registers, ports and memory outputs that a net's value rests on."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.memo[current] = frozenset([("none", current)])
                continue
            name, pin = source
            if name == "port":
                self.memo[current] = frozenset([("port", pin)])
                continue
            if name == "alias":
                children = [pin]
            else:
                master, pins = self.netlist.cells[name]
                if master in TIES:
                    self.memo[current] = frozenset()
                    continue
                if is_boundary(master):
                    self.memo[current] = frozenset([("leaf", name, pin)])
                    continue
                children = [pins[p] for p in pins if direction_of(master, p) == "input"]
            if not expanded:
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in self.memo)
                continue
            self.memo[current] = frozenset().union(*(self.memo[child] for child in children))
        return self.memo[net]


def direction_of(master, pin):
    pins = DIRECTIONS[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def is_boundary(master):
    """Outputs of registers, memories and clock gates end a cone."""
    pins = DIRECTIONS[master]
    return (master.startswith("sg13g2_") and re.search(r"_(s?dfr\w*|dll\w*|dlh\w*)_\d+$", master) is not None) \
        or master.startswith("RM_") or CLOCK_GATES.match(master) is not None


def is_register(master):
    return re.search(r"_s?dfr\w*_\d+$", master) is not None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed netlist of the start database")
    parser.add_argument("--width", type=int, default=8192, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-map", nargs="*", default=[], help="plain and scan masters in pairs")
    parser.add_argument("--prefix", default="eco_fix_")
    parser.add_argument("--proof-timeout", type=int, default=20, help="seconds for each solver call")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS.update(read_directions(args.liberty))
    frozen = Netlist(args.frozen, DIRECTIONS)
    patched = Netlist(args.patched, DIRECTIONS)

    # Cones are compared by function, not by structure: synthesis of a
    # patched RTL restructures logic far from the change, and the layout's
    # repair has remapped and buffered the frozen netlist. Nets of equal
    # values under random register, port and memory values are taken as
    # equal; the equivalence proof of the patched layout settles every one.
    # Values alone can agree where two functions differ only in rare states,
    # so a match also needs the same support
    patched_support = Supports(patched)
    frozen_support = Supports(frozen)
    simulation = Simulation(args.width, args.seed)
    frozen_sig = simulation.of(frozen)
    patched_sig = simulation.of(patched)

    # Equal values with unequal supports come from logic that one synthesis
    # made redundant; the solver decides those, so that such cones stay
    prover = Prover(frozen, patched, simulation, args.proof_timeout)
    clock_values = {simulation.leaf(("port", port)) for port in ("clk_core", "clk_ring")}
    clock_values |= {simulation.leaf(("leaf", name, "GCLK")) for name, (master, _) in frozen.cells.items()
                     if CLOCK_GATES.match(master)}
    frozen_by_sig = {}
    copies = defaultdict(list)
    for net, sig in frozen_sig.items():
        source = frozen.driver.get(net)
        if source is None or sig in clock_values or sig == 0 or sig == simulation.mask:
            continue
        buffered = source[0] not in ("port", "alias") and TRANSPARENT.match(frozen.master(source[0])) is not None
        if sig not in frozen_by_sig or (frozen_by_sig[sig][1] and not buffered):
            frozen_by_sig[sig] = (net, buffered)
        if source[0] != "port" and len(copies[sig]) < 64:
            copies[sig].append(net)

    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))
    taken_cells = set(frozen.cells)
    taken_nets = set(frozen.driver) | set(frozen.loads)

    # Registers of both netlists must match by name, except new ones
    frozen_registers = {n for n, (m, _) in frozen.cells.items() if is_register(m)}
    patched_registers = {n for n, (m, _) in patched.cells.items() if is_register(m)}
    # A register that the patched synthesis finds unused stays in the layout
    # as it is, since every flop keeps its place in its chain
    unused = sorted(frozen_registers - patched_registers)
    for name, (master, _) in patched.cells.items():
        if (CLOCK_GATES.match(master) or master.startswith("RM_")) and name not in frozen.cells:
            sys.exit(f"FAIL new clock gate or memory {name}")

    new_cells = {}
    new_nets = {}

    def fresh(name, taken):
        candidate = name if name not in taken else args.prefix + name
        while candidate in taken:
            candidate = args.prefix + candidate
        taken.add(candidate)
        return candidate

    def net_ref(net):
        """The frozen net that carries the patched net's function, or a new net."""
        sig = patched_sig[net]
        if (sig == 0 or sig == simulation.mask) and not patched_support.of(net):
            return {"const": "1" if sig else "0"}
        if sig in frozen_by_sig:
            # Equal values on random patterns can still differ in rare
            # states, so every net taken from the layout is proved equal
            support = patched_support.of(net)
            first = frozen_by_sig[sig][0]
            candidates = [first] + [n for n in copies[sig] if n != first]
            same = [n for n in candidates if frozen_support.of(n) == support]
            other = [n for n in candidates if frozen_support.of(n) != support][:4]
            proved = [n for n in same if prover.equal(n, net)]
            if not proved:
                proved = [n for n in other if prover.equal(n, net)][:1]
            if proved:
                ref = {"old": proved[0]}
                if len(proved) > 1:
                    ref["copies"] = proved
                return ref
        if net in new_nets:
            return {"new": new_nets[net]}
        source = patched.driver.get(net)
        if source is None or source[0] in ("port",):
            sys.exit(f"FAIL patched net {net} has no frozen equal and no driver to copy")
        name, pin = source
        if name == "alias":
            return net_ref(pin)
        master, pins = patched.cells[name]
        if TRANSPARENT.match(master):
            return net_ref(pins["A"])
        new_nets[net] = fresh(net if is_register(master) else args.prefix + net, taken_nets)
        create(name)
        return {"new": new_nets[net]}

    def create(name):
        if name in new_cells:
            return
        master, pins = patched.cells[name]
        register = is_register(master)
        cell = {"name": name if register else fresh(args.prefix + name, taken_cells),
                "master": scan_map.get(master, master), "pins": {}, "register": register}
        if register:
            taken_cells.add(name)
        new_cells[name] = cell
        for pin, net in sorted(pins.items()):
            direction = direction_of(master, pin)
            if direction == "output":
                if net not in new_nets:
                    new_nets[net] = fresh(net if register else args.prefix + net, taken_nets)
                cell["pins"][pin] = {"new": new_nets[net]}
            elif register and pin == "CLK":
                cell["clock"] = clock_leaf(patched, net)
            else:
                cell["pins"][pin] = net_ref(net)

    # Roots: every input of a register, memory or clock gate, and every
    # output port, scan outputs aside
    changed = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not is_boundary(master):
            continue
        if name not in frozen.cells:
            continue
        frozen_pins = frozen.cells[name][1]
        for pin, net in sorted(pins.items()):
            if direction_of(master, pin) != "input":
                continue
            frozen_net = frozen_pins.get(pin)
            if pin in ("CLK", "A_CLK", "B_CLK"):
                if clock_leaf(patched, net) != clock_leaf(frozen, frozen_net):
                    sys.exit(f"FAIL {name} changes its clock")
                continue
            if (frozen_net is not None and patched_sig[net] == frozen_sig[frozen_net]
                    and (patched_support.of(net) == frozen_support.of(frozen_net)
                         or prover.equal(frozen_net, net))):
                continue
            changed.append({"inst": name, "pin": pin, "net": net_ref(net),
                            "was": frozen_net})
    for port, direction in sorted(patched.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        if patched_sig[port] != frozen_sig.get(port):
            sys.exit(f"FAIL output port {port} changes; the stage does not rewire ports")

    # Registers that only the patched netlist has are added where a changed
    # cone reads them; the rest drive nothing that the patch changes
    left_out = sorted(n for n in patched_registers - frozen_registers if n not in new_cells)

    # Dead cells of the frozen netlist once the roots take their new nets
    loads = {net: len([l for l in frozen.loads[net] if l[0] in ("port", "alias")
                       or not NOT_LOADS.match(frozen.master(l[0]))]) for net in frozen.loads}
    for root in changed:
        if root["was"] is not None:
            loads[root["was"]] -= 1
    for cell in new_cells.values():
        for ref in cell["pins"].values():
            if "old" in ref:
                loads[ref["old"]] = loads.get(ref["old"], 0) + 1
    removed = []
    queue = [root["was"] for root in changed if root["was"] is not None]
    dead = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0:
            continue
        source = frozen.driver.get(net)
        if source is None or source[0] in ("port", "alias"):
            continue
        name = source[0]
        master, pins = frozen.cells[name]
        if name in dead or is_boundary(master):
            continue
        outputs = [n for p, n in pins.items() if direction_of(master, p) == "output"]
        if any(loads.get(n, 0) > 0 for n in outputs):
            continue
        dead.add(name)
        removed.append(name)
        for pin, input_net in pins.items():
            if direction_of(master, pin) == "input":
                loads[input_net] -= 1
                queue.append(input_net)
    # Diodes and fill on dead nets go with them
    dead_nets = {n for name in dead for p, n in frozen.cells[name][1].items()
                 if direction_of(frozen.master(name), p) == "output"}
    for net in dead_nets:
        for name, pin in frozen.loads[net]:
            if name not in ("port", "alias") and NOT_LOADS.match(frozen.master(name)) and name not in dead:
                dead.add(name)
                removed.append(name)

    patch = {
        "frozen": args.frozen,
        "patched": args.patched,
        "changed_roots": changed,
        "new_cells": sorted(new_cells.values(), key=lambda c: c["name"]),
        "new_nets": sorted(new_nets.values()),
        "removed_cells": sorted(removed),
        "unused_registers": unused,
        "registers_left_out": left_out,
    }
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as stream:
        stream.write("# Generated by eco/cones.py from the netlists named below\n")
        stream.write("set patch " + tcl_value(patch) + "\n")

    by_kind = defaultdict(int)
    for cell in new_cells.values():
        by_kind[("added", cell["master"])] += 1
    for name in removed:
        by_kind[("removed", frozen.master(name))] += 1
    with open(args.report, "w") as stream:
        stream.write(f"{'kind':<10} {'cell':<24} {'count':>8}\n")
        for kind in ("added", "removed"):
            total = 0
            for (entry_kind, master), count in sorted(by_kind.items()):
                if entry_kind == kind:
                    stream.write(f"{kind:<10} {master:<24} {count:>8}\n")
                    total += count
            stream.write(f"{kind:<10} {'total':<24} {total:>8}\n")
        stream.write(f"{'changed root pins':<35} {len(changed):>8}\n")
        stream.write(f"{'registers added':<35} {sum(c['register'] for c in new_cells.values()):>8}\n")
        stream.write(f"{'new nets':<35} {len(new_nets):>8}\n")
        stream.write(f"{'registers unused by the patch':<35} {len(unused):>8}\n")
        stream.write(f"{'patched registers read by no change':<35} {len(left_out):>8}\n")
        stream.write(f"{'solver calls':<35} {prover.calls:>8}\n")
        stream.write(f"{'nets proved equal by the solver':<35} {prover.proved:>8}\n")
        roots = defaultdict(int)
        for root in changed:
            roots[root["inst"].split(".")[0]] += 1
        for unit, count in sorted(roots.items()):
            stream.write(f"{'changed roots in ' + unit:<35} {count:>8}\n")
    print(f"PASS {len(changed)} changed root pins, {len(new_cells)} cells added, {len(removed)} removed")


def tcl_value(value):
    """A value as a Tcl word: dictionaries and lists as lists in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise ValueError(f"name not fit for Tcl: {text}")
    return "{" + text + "}"


def clock_leaf(netlist, net):
    """The clock port or clock gate that a clock net comes from."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "port":
            return "port " + pin
        if name == "alias":
            net = pin
            continue
        master, pins = netlist.cells[name]
        if TRANSPARENT.match(master) or INVERTER.match(master):
            net = pins["A"]
            continue
        return "cell " + name
    return None


if __name__ == "__main__":
    main()
