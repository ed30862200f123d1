#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py    Netlist patch of a functional ECO
# ----------------------------------------------------------------------

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.buses = set()
        self.symmetry = None


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        braces = re.compile(r"[{}]")
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            for brace_match in braces.finditer(text, match.end()):
                depth += 1 if brace_match.group() == "{" else -1
                if not depth:
                    break
            body = text[match.end():brace_match.start()]
            cell = Cell(name)
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                cell.kind = "seq"
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                if pin.group(1) == "bus":
                    cell.buses.add(pin.group(2))
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", tail.split("timing")[0])
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
            cells[name] = cell
    return cells


def compile_function(expression):
    """Liberty function to a Python expression over bit-parallel ints."""
    if expression.strip() in ("0", "1"):
        return compile("-" + expression.strip(), expression, "eval")
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(\)|\])\s+(v\[|\(|~)", r"\1 & \2", text)
    return compile(text.strip(), expression, "eval")


def truth_table(cell, pin, order):
    rows = 1 << len(order)
    values = {}
    for index, name in enumerate(order):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        values[name] = pattern
    return eval(compile_function(cell.outputs[pin]), {}, {"v": values}) & ((1 << rows) - 1)


def symmetry(cell):
    """Input pins that can be exchanged, as classes, and classes that can
    be exchanged with each other, so that gates compare whatever order
    synthesis gave their inputs."""
    if cell.symmetry is not None:
        return cell.symmetry
    inputs = cell.inputs
    functions = [f for f in cell.outputs.values() if f]
    if not inputs or len(inputs) > 9 or not functions:
        cell.symmetry = ([[p] for p in inputs], [])
        return cell.symmetry
    outputs = [p for p, f in cell.outputs.items() if f]
    reference = [truth_table(cell, p, inputs) for p in outputs]

    def same(order):
        return all(truth_table(cell, p, order) == t for p, t in zip(outputs, reference))

    classes = []
    for pin in inputs:
        for members in classes:
            order = list(inputs)
            a, b = order.index(members[0]), order.index(pin)
            order[a], order[b] = order[b], order[a]
            if same(order):
                members.append(pin)
                break
        else:
            classes.append([pin])
    swaps = []
    for i, first in enumerate(classes):
        for second in classes[i + 1:]:
            if len(first) != len(second) or len(first) < 2:
                continue
            order = list(inputs)
            for a, b in zip(first, second):
                x, y = order.index(a), order.index(b)
                order[x], order[y] = order[y], order[x]
            if same(order):
                swaps.append((classes.index(first), classes.index(second)))
    cell.symmetry = (classes, swaps)
    return cell.symmetry


def gate_key(cell, master, nets, pin):
    """Function, output pin and inputs in a canonical order."""
    classes, swaps = symmetry(cell)
    parts = [tuple(sorted(nets[p] or "" for p in members)) for members in classes]
    groups = {}
    for a, b in swaps:
        root = groups.get(a, a)
        groups[b] = root
        groups.setdefault(a, root)
    by_root = defaultdict(list)
    for index in groups:
        by_root[groups[index]].append(index)
    for members in by_root.values():
        members = sorted(set(members))
        values = sorted(parts[i] for i in members)
        for i, value in zip(members, values):
            parts[i] = value
    return (function_name(master), pin, tuple(parts))


# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-F]+|[(){}.,;\[\]:]|\d+")
        for statement in text.split(";"):
            words = [w if w.startswith("\\") else re.sub(r"\s+", "", w) for w in token.findall(statement)]
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule", "wire"):
                if head == "module" and len(words) > 1 and words[1] == "endmodule":
                    pass
                continue
            if head in ("input", "output"):
                names = self.declared(words[1:])
                (self.inputs if head == "input" else self.outputs).extend(names)
                continue
            if head == "endmodule":
                continue
            master = head
            name = words[1].lstrip("\\")
            if master not in self.cells and "." not in statement:
                continue
            instance = Instance(name, master)
            bus_widths = self.bus_widths(master)
            position = 2
            while position < len(words):
                if words[position] == "." and position + 1 < len(words):
                    pin = words[position + 1]
                    depth = 0
                    expression = []
                    position += 2
                    while position < len(words):
                        word = words[position]
                        if word == "(":
                            depth += 1
                            if depth == 1:
                                position += 1
                                continue
                        if word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(word)
                        position += 1
                    nets = [w.lstrip("\\") for w in expression if w not in ("{", "}", ",")]
                    if len(nets) == 1 and pin not in bus_widths:
                        instance.pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            instance.pins[f"{pin}[{index}]"] = net
                position += 1
            self.instances[name] = instance
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name in self.outputs:
            self.loads[name].append(("port", name))
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            for pin, net in instance.pins.items():
                if self.is_output(instance.master, pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def bus_widths(self, master):
        cell = self.cells.get(master)
        return cell.buses if cell else set()

    @staticmethod
    def declared(words):
        names = []
        width = None
        position = 0
        while position < len(words):
            word = words[position]
            if word == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                width = (high, low)
                position += 5
                continue
            if word in (",",):
                position += 1
                continue
            if width:
                high, low = width
                step = 1 if high >= low else -1
                names.extend(f"{word}[{i}]" for i in range(low, high + step, step))
            else:
                names.append(word)
            position += 1
        return names

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"eco_patch: no library cell {master}")
        base = pin.split("[")[0]
        return pin in cell.outputs or base in cell.outputs

    def kind(self, name):
        return self.cells[self.instances[name].master].kind


# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------


def register_name(name):
    """Register names carry the synthesized cell's kind after a $."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def function_name(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(L|R|SL)$", "", master)


# ----------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------


class Matcher:
    """Maps nets of the patched netlist to nets of the start netlist.

    A port, register or macro output maps by name. A gate output maps
    where the start netlist has a gate of the same function on the
    mapped inputs, so that unchanged logic is found wherever synthesis
    built it alike.
    """

    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.old_by_register = {}
        for name, instance in old.instances.items():
            if old.kind(name) != "comb":
                self.old_by_register[register_name(name)] = name
        self.gate_index = {}
        for name, instance in old.instances.items():
            cell = old.cells[instance.master]
            if cell.kind != "comb":
                continue
            for pin in cell.outputs:
                if pin in instance.pins:
                    key = gate_key(cell, instance.master, instance.pins, pin)
                    self.gate_index.setdefault(key, instance.pins[pin])
        self.memo = {}

    def old_register(self, new_name):
        return self.old_by_register.get(register_name(new_name))

    def map_net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                self.memo[current] = None
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = pin if pin in self.old.driver else None
                stack.pop()
                continue
            instance = self.new.instances[name]
            cell = self.new.cells[instance.master]
            if cell.kind != "comb":
                old_name = self.old_register(name)
                old_net = self.old.instances[old_name].pins.get(pin) if old_name else None
                self.memo[current] = old_net
                stack.pop()
                continue
            pending = [instance.pins[p] for p in cell.inputs if instance.pins.get(p) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            mapped = {p: self.memo[instance.pins[p]] for p in cell.inputs}
            if any(m is None for m in mapped.values()):
                self.memo[current] = None
            else:
                self.memo[current] = self.gate_index.get(gate_key(cell, instance.master, mapped, pin))
            stack.pop()
        return self.memo[net]


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------


class Simulator:
    """Bit-parallel evaluation of a net over named boundary values."""

    def __init__(self, netlist, boundary_name):
        self.netlist = netlist
        self.boundary_name = boundary_name
        self.code = {}
        self.supports = {}

    def evaluate(self, net, values, width):
        memo = {}
        stack = [net]
        mask = (1 << width) - 1
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                memo[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port" or self.netlist.kind(name) != "comb":
                memo[current] = values(self.boundary_name(self.netlist, name, pin))
                stack.pop()
                continue
            instance = self.netlist.instances[name]
            cell = self.netlist.cells[instance.master]
            pending = [instance.pins[p] for p in cell.inputs if instance.pins[p] not in memo]
            if pending:
                stack.extend(pending)
                continue
            function = cell.outputs[pin]
            key = (instance.master, pin)
            if key not in self.code:
                self.code[key] = compile_function(function)
            arguments = {p: memo[instance.pins[p]] for p in cell.inputs}
            memo[current] = eval(self.code[key], {}, {"v": arguments}) & mask
            stack.pop()
        return memo[net]

    def support(self, net):
        if net not in self.supports:
            self.supports[net] = self.find_support(net)
        return self.supports[net]

    def find_support(self, net):
        seen = set()
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name == "port" or self.netlist.kind(name) != "comb":
                found.add(self.boundary_name(self.netlist, name, pin))
                continue
            instance = self.netlist.instances[name]
            for p in self.netlist.cells[instance.master].inputs:
                stack.append(instance.pins[p])
        return found

    def cone(self, net):
        seen = []
        visited = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            seen.append(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "comb":
                continue
            instance = self.netlist.instances[driver[0]]
            for p in self.netlist.cells[instance.master].inputs:
                stack.append(instance.pins[p])
        return seen


# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------


def smt_function(expression, pins):
    """Liberty function to an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return pins[token]

    def conjunction():
        terms = [primary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Miters of nets of the two netlists, proved by z3 in one run."""

    def __init__(self, netlists):
        self.netlists = netlists
        self.defined = {}
        self.boundary = {}
        self.text = ["(set-option :timeout 20000)"]
        self.queries = []

    def term(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            symbol = f"{side}{len(self.defined)}"
            if driver is None:
                self.text.append(f"(define-fun {symbol} () Bool false)")
            elif driver[0] == "port" or netlist.kind(driver[0]) != "comb":
                name = boundary_name(netlist, *driver)
                if name not in self.boundary:
                    self.boundary[name] = f"b{len(self.boundary)}"
                    self.text.append(f"(declare-const {self.boundary[name]} Bool)")
                self.text.append(f"(define-fun {symbol} () Bool {self.boundary[name]})")
            else:
                instance = netlist.instances[driver[0]]
                cell = netlist.cells[instance.master]
                pending = [instance.pins[p] for p in cell.inputs if (side, instance.pins[p]) not in self.defined]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {p: self.defined[(side, instance.pins[p])] for p in cell.inputs}
                self.text.append(f"(define-fun {symbol} () Bool {smt_function(cell.outputs[driver[1]], pins)})")
            self.defined[(side, current)] = symbol
            stack.pop()
        return self.defined[(side, net)]

    def ask(self, label, claim):
        """Queue a claim; it holds where its negation is unsatisfiable."""
        self.text.append(f"(push 1) (assert (not {claim})) (check-sat) (pop 1)")
        self.queries.append(label)

    def run(self):
        if not self.queries:
            return {}
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(self.text), capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(self.queries):
            raise SystemExit(f"eco_patch: z3 answered {len(answers)} of {len(self.queries)} queries: {result.stderr[:400]}")
        return {label: answer == "unsat" for label, answer in zip(self.queries, answers)}


def boundary_name(netlist, name, pin):
    if name == "port":
        return "port:" + pin
    master = netlist.instances[name].master
    if netlist.cells[master].kind in ("seq", "gate"):
        return "reg:" + register_name(name) + "/" + pin
    if netlist.cells[master].kind == "comb":
        return "tie:" + function_name(master)
    return "macro:" + name + "/" + pin


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--routed", help="netlist of the start database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-equal", action="store_true",
                        help="fail unless the two netlists match register by register")
    parser.add_argument("--ignore-port", action="append", default=[])
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    for cell in read_liberty(arguments.macro_lib).values():
        cell.kind = "macro"
        cells[cell.name] = cell
    for name in ("TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"):
        if name in cells and "H" in name.split("x")[0][3:]:
            cells[name].outputs = {p: "1" for p in cells[name].outputs}
        elif name in cells:
            cells[name].outputs = {p: "0" for p in cells[name].outputs}
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    matcher = Matcher(old, new)
    old_simulator = Simulator(old, boundary_name)
    routed = Netlist(arguments.routed, cells) if arguments.routed else None
    routed_simulator = Simulator(routed, boundary_name) if routed else None
    new_simulator = Simulator(new, boundary_name)

    lines = []
    report = []
    random.seed(arguments.seed)
    width = arguments.patterns
    random_values = {}

    def values(name):
        if name == "tie:TIEHI":
            return (1 << width) - 1
        if name == "tie:TIELO":
            return 0
        if name not in random_values:
            random_values[name] = random.getrandbits(width)
        return random_values[name]

    # Boundary signals that only the patched netlist has
    old_boundary = {boundary_name(old, "port", p) for p in old.inputs}
    for name, instance in old.instances.items():
        if cells[instance.master].kind != "comb":
            for pin in instance.pins:
                if old.is_output(instance.master, pin):
                    old_boundary.add(boundary_name(old, name, pin))

    def differs(net, old_net):
        """True where the pin's function surely changed, None where a proof must decide."""
        if old_net is None or new_simulator.support(net) - old_boundary:
            return True
        if new_simulator.evaluate(net, values, width) != old_simulator.evaluate(old_net, values, width):
            return True
        return None

    # Endpoints of the patched netlist, by register, macro and port
    new_registers = []
    pins_to_compare = []
    for name, instance in sorted(new.instances.items()):
        cell = cells[instance.master]
        if cell.kind == "comb":
            continue
        old_name = matcher.old_register(name) if cell.kind in ("seq", "gate") else (name if name in old.instances else None)
        if old_name is None:
            if cell.kind == "macro":
                raise SystemExit(f"eco_patch: macro {name} is not in the start netlist")
            new_registers.append(name)
            continue
        old_instance = old.instances[old_name]
        for pin in cell.inputs if cell.kind != "macro" else sorted(instance.pins):
            if new.is_output(instance.master, pin) or pin not in instance.pins:
                continue
            pins_to_compare.append((name, old_name, pin, instance.pins[pin], old_instance.pins.get(pin)))
    for port in new.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in arguments.ignore_port):
            continue
        pins_to_compare.append(("port", "port", port, port, port if port in old.loads else None))

    changed = []
    restructured = []
    prover = Prover({"o": old, "n": new})
    for name, old_name, pin, net, old_net in pins_to_compare:
        if matcher.map_net(net) == old_net:
            continue
        if differs(net, old_net):
            changed.append((name, old_name, pin))
            continue
        prover.ask((name, old_name, pin), f"(= {prover.term('o', old_net)} {prover.term('n', net)})")
    for (name, old_name, pin), proved in prover.run().items():
        if proved:
            restructured.append((old_name, pin))
        else:
            changed.append((name, old_name, pin))
    changed.sort()

    if arguments.expect_equal:
        with open(arguments.report, "w") as handle:
            handle.write(f"new registers {len(new_registers)}\n")
            for name in new_registers:
                handle.write(f"  new      {name}\n")
            handle.write(f"changed pins  {len(changed)}\n")
            for name, old_name, pin in changed:
                handle.write(f"  changed  {old_name}/{pin}\n")
            handle.write(f"restructured  {len(restructured)} pins proved equal\n")
        verdict = "equal" if not new_registers and not changed else "DIFFERENT"
        print(f"eco compare: {len(new_registers)} new registers, {len(changed)} changed pins, "
              f"{len(restructured)} restructured pins proved equal: {verdict}")
        sys.exit(0 if verdict == "equal" else 1)

    # References into the start database, by instance and pin
    references = {}

    # Repair may have rebuilt logic around a start net while keeping its
    # driver's name, so each place in the routed netlist is checked to
    # carry the start net's function before the patch names it.
    def reference(old_net):
        if old_net in references:
            return references[old_net]
        candidates = []
        driver = old.driver.get(old_net)
        if driver and driver[0] != "port":
            candidates.append(("driver", driver[0], driver[1]))
        for load in old.loads.get(old_net, [])[:8]:
            if load[0] != "port":
                candidates.append(("load", load[0], load[1]))
        if driver and driver[0] == "port":
            candidates.append(("port", driver[1], None))
        words = []
        expected = old_simulator.evaluate(old_net, values, width)
        for kind, name, pin in candidates:
            if routed is not None:
                if kind == "port":
                    routed_net = name if name in routed.driver else None
                else:
                    routed_net = routed.instances[name].pins.get(pin) if name in routed.instances else None
                if routed_net is None or routed_simulator.evaluate(routed_net, values, width) != expected:
                    continue
            words += [kind, name] + ([pin] if pin else [])
        if not words:
            references[old_net] = None
            return None
        tag = f"r{len(references)}"
        lines.append(" ".join(["ref", tag] + [brace(w) for w in words]))
        references[old_net] = tag
        return tag

    # Copies of the new cones
    copies = {}
    created_nets = {}
    counter = [0]

    def new_net(label):
        counter[0] += 1
        tag = f"eco_net_{counter[0]}"
        lines.append(f"net {tag}")
        return tag

    def register_output(name, pin):
        key = (name, pin)
        if key not in created_nets:
            created_nets[key] = new_net(name)
        return created_nets[key]

    def build(net):
        """Net of the patched design in the database, copying what is missing."""
        stack = [net]
        result = {}
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            mapped = matcher.map_net(current)
            if mapped is not None and is_tie(old, mapped):
                mapped = None
            if mapped is not None and reference(mapped) is not None:
                result[current] = ("ref", reference(mapped))
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco_patch: net {current} has no driver")
            name, pin = driver
            if name == "port":
                raise SystemExit(f"eco_patch: port {pin} is not in the start netlist")
            cell = cells[new.instances[name].master]
            if cell.kind != "comb":
                result[current] = ("net", register_output(name, pin))
                stack.pop()
                continue
            instance = new.instances[name]
            pending = [instance.pins[p] for p in cell.inputs if instance.pins[p] not in result]
            if pending:
                stack.extend(pending)
                continue
            if name not in copies:
                counter[0] += 1
                copy = f"eco_{counter[0]}"
                copies[name] = copy
                lines.append(f"cell {copy} {instance.master}")
                for p in cell.inputs:
                    kind, tag = result[instance.pins[p]]
                    lines.append(f"attach {copy} {p} {kind} {tag}")
                for p in cell.outputs:
                    if p in instance.pins:
                        tag = new_net(copy)
                        created_nets[(name, p)] = tag
                        lines.append(f"attach {copy} {p} net {tag}")
            result[current] = ("net", created_nets[(name, pin)])
            stack.pop()
        return result[net]

    # Changed pins: one gate in front of the old logic where the new
    # function is the old one with a single new term, else the copied cone
    fronted = []
    copied = []
    prover = Prover({"o": old, "n": new})
    for name, old_name, pin in changed:
        if name == "port":
            continue
        new_net_name = new.instances[name].pins[pin]
        old_net_name = old.instances[old_name].pins[pin]
        front = None
        if pin != "CLK":
            front = find_front(new_simulator, old_simulator, new_net_name, old_net_name, values, width, old_boundary)
        if front:
            operation, term = front
            before, after, extra = prover.term("o", old_net_name), prover.term("n", new_net_name), prover.term("n", term)
            formula = {"and": f"(and {before} {extra})", "or": f"(or {before} {extra})",
                       "and_not": f"(and {before} (not {extra}))"}[operation]
            prover.ask((old_name, pin), f"(= {after} {formula})")
            fronted.append((old_name, pin, front))
        else:
            copied.append((old_name, pin, new_net_name))
    proofs = prover.run()
    for entry in list(fronted):
        if not proofs[(entry[0], entry[1])]:
            fronted.remove(entry)
            copied.append((entry[0], entry[1], new.instances[matcher_name(new, matcher, entry[0])].pins[entry[1]]))
    copied = [(old_name, pin, build(net)) for old_name, pin, net in copied]

    gates_in_front = {}
    inverted = {}
    for old_name, pin, (operation, term) in fronted:
        kind, tag = build(term)
        if operation == "and_not":
            if (kind, tag) not in inverted:
                counter[0] += 1
                inverter = f"eco_{counter[0]}"
                lines.append(f"cell {inverter} INVx2_ASAP7_75t_R")
                lines.append(f"attach {inverter} A {kind} {tag}")
                output = new_net(inverter)
                lines.append(f"attach {inverter} Y net {output}")
                inverted[(kind, tag)] = output
            kind, tag = "net", inverted[(kind, tag)]
        counter[0] += 1
        gate = f"eco_{counter[0]}"
        master = FRONT_MASTERS[operation]
        lines.append(f"cell {gate} {master}")
        lines.append(f"attach {gate} A pin {brace(old_name)} {pin}")
        lines.append(f"attach {gate} B {kind} {tag}")
        output = new_net(gate)
        lines.append(f"attach {gate} Y net {output}")
        lines.append(f"rewire {brace(old_name)} {pin} net {output}")
        gates_in_front[operation] = gates_in_front.get(operation, 0) + 1

    for old_name, pin, (kind, tag) in copied:
        lines.append(f"rewire {brace(old_name)} {pin} {kind} {tag}")

    for name, old_name, port in changed:
        if name == "port":
            kind, tag = build(port)
            lines.append(f"rewire_port {brace(port)} {kind} {tag}")

    # New registers and their cones
    for name in new_registers:
        instance = new.instances[name]
        cell = cells[instance.master]
        lines.append(f"register {brace(name)} {instance.master}")
        for pin in cell.inputs:
            if pin in instance.pins:
                kind, tag = build(instance.pins[pin])
                lines.append(f"attach {brace(name)} {pin} {kind} {tag}")
        for pin in cell.outputs:
            if pin in instance.pins:
                lines.append(f"attach {brace(name)} {pin} net {register_output(name, pin)}")

    # Registers of the start netlist that the patched one lacks
    new_register_names = {register_name(n) for n, i in new.instances.items() if cells[i.master].kind != "comb"}
    dropped = sorted(n for n, i in old.instances.items()
                     if cells[i.master].kind in ("seq", "gate") and register_name(n) not in new_register_names)

    # Patch file, in the order that the database must take it
    order = {"ref": 0, "net": 1, "register": 2, "cell": 2, "attach": 3, "rewire": 4, "rewire_port": 4}
    lines.sort(key=lambda line: order[line.split()[0]])
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    report.append(f"start netlist     {arguments.old}")
    report.append(f"patched netlist   {arguments.new}")
    report.append(f"new registers     {len(new_registers)}")
    for name in new_registers:
        report.append(f"  new      {name}")
    report.append(f"changed pins      {len(changed)}")
    for name, old_name, pin in changed:
        how = "gate in front" if any(f[0] == old_name and f[1] == pin for f in fronted) else "cone copied"
        report.append(f"  changed  {old_name}/{pin}  ({how})")
    report.append(f"restructured      {len(restructured)} pins proved equal, left as they are")
    for old_name, pin in restructured[:50]:
        report.append(f"  same     {old_name}/{pin}")
    report.append(f"gates in front    {sum(gates_in_front.values())} ({', '.join(f'{k} {v}' for k, v in sorted(gates_in_front.items())) or 'none'})")
    report.append(f"gates copied      {len(copies)}")
    report.append(f"start registers missing from the patched netlist  {len(dropped)}")
    for name in dropped:
        report.append(f"  dropped  {name}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  same")))


# Gate in front of a changed pin: the new function is OPERATION(old, term)
FRONT_MASTERS = {
    "and": "AND2x2_ASAP7_75t_R",
    "and_not": "AND2x2_ASAP7_75t_R",
    "or": "OR2x2_ASAP7_75t_R",
}


def is_tie(netlist, net):
    driver = netlist.driver.get(net)
    return bool(driver) and driver[0] != "port" and netlist.instances[driver[0]].master.startswith("TIE")


def brace(word):
    return "{" + word + "}"


def matcher_name(new, matcher, old_name):
    for name in new.instances:
        if matcher.old_register(name) == old_name:
            return name
    raise SystemExit(f"eco_patch: no patched register for {old_name}")


def find_front(new_simulator, old_simulator, new_net, old_net, values, width, old_boundary):
    """A net of the new cone whose one gate with the old function gives the new one."""
    mask = (1 << width) - 1
    target = new_simulator.evaluate(new_net, values, width)
    before = old_simulator.evaluate(old_net, values, width)
    if target == before:
        return None
    candidates = [(len(new_simulator.cone(net)), net) for net in new_simulator.cone(new_net)[1:]]
    for _, net in sorted(candidates):
        term = new_simulator.evaluate(net, values, width)
        if target == before & term:
            return ("and", net)
        if target == before | term:
            return ("or", net)
        if target == before & (~term & mask):
            return ("and_not", net)
    return None


if __name__ == "__main__":
    main()
