#!/usr/bin/env python3
"""Functional ECO patch: the logic of a new netlist that the routed one lacks.

The registers that the RTL change touches are named by pattern. Each one's
data input is rebuilt from the new netlist's cells, walking back from it
until a net of the new netlist is proved equal to a net that the routed
netlist already has (or to its complement, through a new inverter). Both
netlists are first simulated on the same random values of their cut points
(registers by name, input ports, macro outputs), which gives the candidate
nets, and a candidate is taken only when the SMT solver proves it equal.
Routed cells that then drive nothing are swept. Every other register,
output and macro input must simulate alike in both netlists, or the
pattern list is incomplete and the script stops. The result is a list of
edits for the layout step.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CANDIDATES = 4
SOLVER_SECONDS = 60


# LIBERTY FUNCTIONS
def parse_function(expression):
    """A Liberty function as a tree: ('var', n), ('const', b), ('not', x), (op, x, y)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token} in {expression}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = xor_term()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, xor_term())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"trailing tokens in {expression}")
    return tree


def tree_python(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return f"(~{tree_python(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(node[1])} {operator} {tree_python(node[2])})"


def tree_smt(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {tree_smt(node[1], names)})"
    return f"({kind} {tree_smt(node[1], names)} {tree_smt(node[2], names)})"


def tree_names(node, found):
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            tree_names(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text
        self.state = None       # (state, complement) of ff or latch
        self.next_state = None
        self.clock_gate = False
        self.trees = {}
        self.python = {}

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate

    def tree(self, pin):
        if pin not in self.trees:
            self.trees[pin] = parse_function(self.outputs[pin])
        return self.trees[pin]

    def function(self, pin):
        if pin not in self.python:
            if self.outputs.get(pin) is None:
                self.python[pin] = None
            else:
                body = tree_python(self.tree(pin))
                self.python[pin] = eval(f"lambda {', '.join(self.inputs)}: ({body}) & MASK", {"MASK": MASK})
        return self.python[pin]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell and depth == cell_depth + 1:
                    match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match:
                        pin = [match.group(1), None, None]
                        pin_depth = depth
                    match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                    if match:
                        cell.state = (match.group(2), match.group(3))
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                elif cell and pin and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin[1] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin[2] = match.group(1)
                elif cell and cell.state and depth == cell_depth + 2:
                    match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.next_state = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin and depth <= pin_depth:
                    if pin[1] == "input":
                        cell.inputs.append(pin[0])
                    elif pin[1] == "output":
                        cell.outputs[pin[0]] = pin[2]
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return cells


# NETLIST
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.insts = {}          # name -> (cell, {pin: [nets]})
        self.read(path)

    def read(self, path):
        text = open_text(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in (n.strip() for n in match.group(4).split(",")):
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
                    else:
                        bits = [name]
                    (self.inputs if word == "input" else self.outputs).extend(bits)
                continue
            if word == "wire":
                continue
            if word == "assign":
                raise ValueError(f"assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell, name, pins = match.group(1), match.group(2), match.group(3)
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                net = net.strip()
                if net.startswith("{"):
                    nets = [clean_net(n) for n in net[1:-1].split(",") if n.strip()]
                elif net == "":
                    nets = [None]
                else:
                    nets = [clean_net(net)]
                connections[pin] = nets
            self.insts[name] = (cell, connections)


def clean_net(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


# SIMULATION
class Model:
    """One netlist, with the values of its nets over the random patterns."""

    macro_outputs = {}

    def __init__(self, netlist, cells, seeds, clock_ports, held_ports):
        self.netlist = netlist
        self.cells = cells
        self.seeds = seeds
        self.clock_ports = clock_ports
        self.held_ports = held_ports
        self.driver = {}         # net -> (inst, pin, index)
        self.loads = defaultdict(list)
        self.value = {}
        self.registers = set()
        self.macros = {}
        for name, (cell_name, connections) in netlist.insts.items():
            cell = cells.get(cell_name)
            if cell is None and cell_name not in self.macro_outputs:
                if connections:
                    raise ValueError(f"cell {cell_name} of {name} is neither in Liberty nor a macro")
                continue
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    if (cell and pin in cell.outputs) or (cell is None and pin in self.macro_outputs[cell_name]):
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
            if cell is None:
                self.macros[name] = cell_name
            elif cell.state and not cell.clock_gate:
                self.registers.add(name)
        self.simulate()

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random.getrandbits(WIDTH)
        return self.seeds[key]

    def cell_of(self, inst):
        return self.cells.get(self.netlist.insts[inst][0])

    def net_of(self, inst, pin, index=0):
        nets = self.netlist.insts[inst][1].get(pin)
        return nets[index] if nets else None

    def register_output(self, name, pin, stored):
        """An output of a register from its stored data value, scan held off."""
        cell = self.cell_of(name)
        inputs = {p: 0 for p in cell.inputs}
        inputs["D"] = stored
        state = eval(f"lambda {', '.join(sorted(inputs))}: ({tree_python(parse_function(cell.next_state))}) & MASK",
                     {"MASK": MASK})(**inputs)
        state_name, complement = cell.state
        out = eval(f"lambda {state_name}, {complement}: ({tree_python(parse_function(cell.outputs[pin]))}) & MASK",
                   {"MASK": MASK})
        return out(state, ~state & MASK)

    def simulate(self):
        value = self.value
        for port in self.netlist.inputs:
            if port in self.held_ports or port in self.clock_ports:
                value[port] = 0
            else:
                value[port] = self.seed(("port", port))
        pending = []
        for name, (cell_name, connections) in self.netlist.insts.items():
            cell = self.cells.get(cell_name)
            if cell is None and cell_name not in self.macro_outputs:
                continue
            if cell is None:
                for pin in self.macro_outputs[cell_name]:
                    for index, net in enumerate(connections.get(pin, [])):
                        if net is not None:
                            value[net] = self.seed(("macro", name, pin, index))
            elif cell.clock_gate:
                for pin in cell.outputs:
                    for net in connections.get(pin, []):
                        if net is not None:
                            value[net] = 0
            elif cell.state:
                stored = self.seed(("register", name))
                for pin in cell.outputs:
                    for net in connections.get(pin, []):
                        if net is not None:
                            value[net] = self.register_output(name, pin, stored)
            else:
                pending.append(name)
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name in pending:
            cell_name, connections = self.netlist.insts[name]
            count = 0
            for pin in self.cells[cell_name].inputs:
                net = connections.get(pin, [None])[0]
                if net is not None and net not in value:
                    waiting[net].append(name)
                    count += 1
            missing[name] = count
            if count == 0:
                ready.append(name)
        evaluated = 0
        while ready:
            name = ready.pop()
            evaluated += 1
            cell_name, connections = self.netlist.insts[name]
            cell = self.cells[cell_name]
            arguments = {pin: value.get(connections.get(pin, [None])[0], 0) for pin in cell.inputs}
            for pin in cell.outputs:
                function = cell.function(pin)
                if function is None:
                    continue
                for net in connections.get(pin, []):
                    if net is None:
                        continue
                    value[net] = function(**arguments)
                    for load in waiting.pop(net, []):
                        missing[load] -= 1
                        if missing[load] == 0:
                            ready.append(load)
        if evaluated != len(pending):
            stuck = [n for n in pending if missing[n] > 0][:5]
            raise RuntimeError(f"combinational loop or undriven input at {stuck}")

    def register_clock_gate(self, name):
        """The clock gate ahead of a register, through buffers and inverters."""
        net = self.net_of(name, "CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, _, _ = self.driver[net]
            cell = self.cell_of(inst)
            if cell is None:
                return None
            if cell.clock_gate:
                return inst
            if len(cell.inputs) != 1:
                return None
            net = self.net_of(inst, cell.inputs[0])
        return None

    def next_state(self, name):
        data = self.value.get(self.net_of(name, "D"), 0)
        gate = self.register_clock_gate(name)
        if gate is None:
            return data
        enable = self.value.get(self.net_of(gate, "ENA"), 0) | self.value.get(self.net_of(gate, "SE"), 0)
        return (enable & data) | (~enable & self.seed(("register", name)) & MASK)

    # SMT
    def smt_cone(self, net, prefix, lines, done, cut_points):
        """SMT definitions of a net and its fan-in, back to the cut points."""
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in done:
                continue
            symbol = f"|{prefix}:{current}|"
            if current in self.netlist.inputs:
                done[current] = "false" if current in self.held_ports or current in self.clock_ports \
                    else cut_points.setdefault(("port", current), f"|cut:port:{current}|")
                continue
            if current not in self.driver:
                raise SystemExit(f"net {current} has no driver")
            inst, pin, index = self.driver[current]
            cell = self.cell_of(inst)
            if cell is None:
                done[current] = cut_points.setdefault(("macro", inst, pin, index), f"|cut:macro:{inst}:{pin}:{index}|")
                continue
            if cell.clock_gate:
                raise SystemExit(f"clock net {current} in a data cone")
            if cell.state:
                stored = cut_points.setdefault(("register", inst), f"|cut:reg:{inst}|")
                inputs = {p: "false" for p in cell.inputs}
                inputs["D"] = stored
                state = tree_smt(parse_function(cell.next_state), inputs)
                state_name, complement = cell.state
                done[current] = tree_smt(parse_function(cell.outputs[pin]),
                                         {state_name: state, complement: f"(not {state})"})
                continue
            sources = [self.net_of(inst, p) for p in cell.inputs]
            unresolved = [s for s in sources if s is not None and s not in done]
            if unresolved:
                stack.append(current)
                stack.extend(unresolved)
                continue
            names = {p: (done[s] if s is not None else "false") for p, s in zip(cell.inputs, sources)}
            lines.append(f"(define-fun {symbol} () Bool {tree_smt(cell.tree(pin), names)})")
            done[current] = symbol
        return done[net]


def prove_equal(first, first_net, second, second_net, complement=False):
    """True where the solver proves the two nets equal (or complementary)."""
    lines = []
    cut_points = {}
    a = first.smt_cone(first_net, "a", lines, {}, cut_points)
    b = second.smt_cone(second_net, "b", lines, {}, cut_points)
    declarations = [f"(declare-const {symbol} Bool)" for symbol in sorted(set(cut_points.values()))]
    goal = f"(assert (= {a} {b}))" if complement else f"(assert (distinct {a} {b}))"
    text = "\n".join(declarations + lines + [goal, "(check-sat)"]) + "\n"
    result = subprocess.run(["z3", "-in", f"-T:{SOLVER_SECONDS}"], input=text, capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat", "unknown", "timeout"):
        raise SystemExit(f"the solver gave no answer: {result.stdout[-200:]} {result.stderr[-200:]}")
    return answer == "unsat"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-outputs", nargs="+", default=[], help="CELL:PIN,PIN")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changed", required=True, help="file of register name patterns")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--hold-low", nargs="+", default=["scan_en"])
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reuse", action="store_true",
                        help="rewire routed cells of the same function (can close a loop through a matched net)")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.lib)
    for item in args.macro_outputs:
        cell_name, pins = item.split(":")
        Model.macro_outputs[cell_name] = set(pins.split(","))
    seeds = {}
    routed = Model(Netlist(args.routed), cells, seeds, set(args.clock), set(args.hold_low))
    new = Model(Netlist(args.new), cells, seeds, set(args.clock), set(args.hold_low))
    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [p for p in patterns if p]
    report = []

    if new.registers != routed.registers:
        only_new = sorted(new.registers - routed.registers)[:5]
        only_routed = sorted(routed.registers - new.registers)[:5]
        raise SystemExit(f"registers differ: new only {only_new}, routed only {only_routed}")
    if new.macros != routed.macros:
        raise SystemExit("macros differ between the netlists")

    # CHANGED ENDS
    expressions = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in patterns]
    listed = sorted(r for r in new.registers if any(e.match(r) for e in expressions))
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(r) for r in listed):
            raise SystemExit(f"pattern {pattern} matches no register")
    unlisted = []
    for name in sorted(new.registers):
        if name not in listed and new.next_state(name) != routed.next_state(name):
            unlisted.append(f"register {name}")
    for port in new.netlist.outputs:
        if port in routed.netlist.outputs and new.value.get(port) != routed.value.get(port):
            unlisted.append(f"port {port}")
    for name, cell_name in sorted(new.macros.items()):
        for pin, nets in new.netlist.insts[name][1].items():
            if pin in Model.macro_outputs[cell_name]:
                continue
            for index, net in enumerate(nets):
                if new.value.get(net, 0) != routed.value.get(routed.net_of(name, pin, index), 0):
                    unlisted.append(f"macro {name} {pin} {index}")
    unlisted = [u for u in unlisted if not u.startswith("port scan_out")]
    if unlisted:
        raise SystemExit("ends that differ but are not listed:\n  " + "\n  ".join(unlisted[:40]))
    for name in listed:
        if new.register_clock_gate(name) or routed.register_clock_gate(name):
            raise SystemExit(f"listed register {name} is clock-gated; not handled")
    report.append(f"registers_listed {len(listed)}")

    # LOCATIONS
    location = {}
    with open(args.def_path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    location[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    # ROUTED NETS BY VALUE
    clock_nets = set()
    frontier = list(args.clock)
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, _, _ in routed.loads.get(net, []):
            cell = routed.cell_of(inst)
            if cell and not (cell.state and not cell.clock_gate) and (cell.clock_gate or len(cell.inputs) == 1):
                for out in cell.outputs:
                    out_net = routed.net_of(inst, out)
                    if out_net:
                        frontier.append(out_net)
    by_value = defaultdict(list)
    for net, value in routed.value.items():
        if net not in clock_nets:
            by_value[value].append(net)

    # An input port's own net feeds only its port buffer, so the new cells
    # read the buffered net instead.
    inputs = set(routed.netlist.inputs)

    def candidates(value, near):
        def cost(net):
            driver = routed.driver.get(net)
            spot = location.get(driver[0]) if driver else None
            distance = abs(spot[0] - near[0]) + abs(spot[1] - near[1]) if spot and near else 0
            return (distance, net)
        nets = [net for net in by_value.get(value, []) if net not in inputs]
        return sorted(nets, key=cost)[:CANDIDATES]

    # REBUILD
    new_cells = []            # (name, master, {pin: net}, anchor)
    new_nets = []
    built = {}
    counter = [0]
    proofs = {"proved": 0, "refused": 0}

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def match(net, near, hint=None):
        value = new.value[net]
        tried = candidates(value, near)
        if hint is not None and routed.value.get(hint) == value and hint not in tried:
            tried = [hint] + tried
        for other in tried:
            if prove_equal(new, net, routed, other):
                proofs["proved"] += 1
                return other, False
            proofs["refused"] += 1
        for other in candidates(~value & MASK, near):
            if prove_equal(new, net, routed, other, complement=True):
                proofs["proved"] += 1
                return other, True
            proofs["refused"] += 1
        return None, False

    def same_function(old_cell, new_cell):
        return old_cell is not None and new_cell is not None and old_cell.inputs == new_cell.inputs \
            and old_cell.outputs == new_cell.outputs and not old_cell.sequential

    rewired = []              # (inst, pin, new net, old net) on routed cells
    reused = set()

    def build(net, near, hint=None):
        """A routed net with the value of a net of the new netlist."""
        if net in built:
            return built[net]
        if net not in new.value:
            raise SystemExit(f"net {net} of the new netlist has no value")
        other, inverted = match(net, near, hint)
        if other and not inverted:
            built[net] = other
            return other
        if other:
            out = fresh("net")
            new_nets.append(out)
            new_cells.append((fresh("cell"), args.inverter, {"A": other, "Y": out}, near))
            built[net] = out
            return out
        if net not in new.driver:
            raise SystemExit(f"net {net} of the new netlist has no driver and no match")
        inst, pin, _ = new.driver[net]
        cell = new.cell_of(inst)
        if cell is None or cell.sequential:
            raise SystemExit(f"output {net} of {inst} has no match in the routed netlist")
        for other_pin in cell.outputs:
            if other_pin != pin and new.net_of(inst, other_pin) is not None:
                raise SystemExit(f"cell {inst} drives more than one output; not handled")

        # A routed cell of the same function that drives only this net's
        # one load keeps its place and takes new inputs where they differ.
        if args.reuse and hint is not None and hint in routed.driver and len(routed.loads.get(hint, [])) == 1:
            old_inst, old_pin, _ = routed.driver[hint]
            old_cell = routed.cell_of(old_inst)
            if old_inst not in reused and old_pin == pin and same_function(old_cell, cell):
                reused.add(old_inst)
                built[net] = hint
                spot = location.get(old_inst, near)
                for input_pin in cell.inputs:
                    source = new.net_of(inst, input_pin)
                    old_source = routed.net_of(old_inst, input_pin)
                    if source is None:
                        continue
                    result = build(source, spot, old_source)
                    if result != old_source:
                        rewired.append((old_inst, input_pin, result, old_source))
                return hint

        out = fresh("net")
        new_nets.append(out)
        built[net] = out
        pins = {pin: out}
        for input_pin in cell.inputs:
            source = new.net_of(inst, input_pin)
            if source is not None:
                pins[input_pin] = build(source, near)
        new_cells.append((fresh("cell"), new.netlist.insts[inst][0], pins, near))
        return out

    reconnect = []            # (inst, pin, new net, old net)
    unchanged = 0
    for name in listed:
        new_net = new.net_of(name, "D")
        old_net = routed.net_of(name, "D")
        near = location.get(name)
        if prove_equal(new, new_net, routed, old_net):
            unchanged += 1
            continue
        result = build(new_net, near, old_net)
        if result != old_net:
            reconnect.append((name, "D", result, old_net))
    report.append(f"registers_unchanged {unchanged}")
    report.append(f"registers_reconnected {len(reconnect)}")
    report.append(f"cells_reused {len(reused)}")
    report.append(f"pins_rewired {len(rewired)}")
    reconnect = rewired + reconnect

    # SWEEP
    loads = {net: list(items) for net, items in routed.loads.items()}
    for name, pin, _, old_net in reconnect:
        loads[old_net] = [load for load in loads.get(old_net, []) if load[:2] != (name, pin)]
    used_by_new = {net for _, master, pins, _ in new_cells for pin, net in pins.items() if pin in cells[master].inputs}
    used_by_new.update(new_net for _, _, new_net, _ in reconnect)
    outputs = set(routed.netlist.outputs)
    removed = []
    frontier = [old_net for _, _, _, old_net in reconnect]
    while frontier:
        net = frontier.pop()
        if net is None or net in outputs or net in used_by_new or loads.get(net) or net not in routed.driver:
            continue
        inst, _, _ = routed.driver[net]
        cell = routed.cell_of(inst)
        if inst in removed or cell is None or cell.sequential:
            continue
        outs = [n for p in cell.outputs for n in routed.netlist.insts[inst][1].get(p, []) if n]
        if any(loads.get(n) or n in outputs or n in used_by_new for n in outs):
            continue
        removed.append(inst)
        for input_pin in cell.inputs:
            source = routed.net_of(inst, input_pin)
            if source is not None:
                loads[source] = [load for load in loads.get(source, []) if load[0] != inst]
                frontier.append(source)

    # PATCH
    with open(args.patch, "w") as out:
        out.write("# Generated by flow/eco_diff.py from the routed and the new netlist.\n")
        out.write("set eco_new_nets {\n")
        for net in new_nets:
            out.write(f"    {net}\n")
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for name, master, pins, near in new_cells:
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            anchor = f"{near[0]} {near[1]}" if near else "0 0"
            out.write(f"    {{{name} {master} {{{pin_list}}} {{{anchor}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, new_net, old_net in reconnect:
            out.write(f"    {{{{{name}}} {pin} {{{new_net}}} {{{old_net}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for inst in removed:
            out.write(f"    {{{inst}}}\n")
        out.write("}\n")

    report.append(f"cells_new {len(new_cells)}")
    masters = defaultdict(int)
    for _, master, _, _ in new_cells:
        masters[master] += 1
    for master, count in sorted(masters.items()):
        report.append(f"  {master} {count}")
    report.append(f"cells_swept {len(removed)}")
    for inst in removed:
        report.append(f"  {inst} {routed.netlist.insts[inst][0]}")
    report.append(f"nets_matched {sum(1 for n in built.values() if not n.startswith('eco_'))}")
    report.append(f"proofs_equal {proofs['proved']}")
    report.append(f"proofs_refused {proofs['refused']}")
    for name, pin, new_net, old_net in reconnect:
        report.append(f"reconnect {name}/{pin} {old_net} -> {new_net}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith(("  ", "reconnect"))))


if __name__ == "__main__":
    main()
