#!/usr/bin/env python3
"""Compare a resynthesized netlist with the routed one, register by register,
and plan the functional patch.

Registers, clock-gate enables, outputs and macro inputs are the compared
points. Each point's cone is simulated from the same random register, input
and macro values in both netlists: a point whose values differ has changed.
The patch copies the new netlist's cells for every changed or added point,
down to nets that already exist in the routed netlist with the same
structure (buffers, inverter pairs, sizes and swaps of like pins are seen
through), and lists the routed cells that no longer drive anything.
"""

import argparse
import os
import subprocess
import hashlib
import itertools
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1

# The scan enable is held at 0, as the sign-off compares the netlists
HELD_INPUTS = {"scan_en": 0}
SKIPPED_OUTPUTS = re.compile(r"^scan_out\[")
SKIPPED_PINS = {"SCD", "SCE"}


# Liberty: pin directions and output functions of every cell
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body.split("\n    }")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        sequential = "ff (" in body or "ff(" in body or "statetable" in body or "latch (" in body
        cells[name] = {"pins": pins, "sequential": sequential,
                       "gate": "clock_gating_integrated_cell" in body}
    return cells


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % name, "v['%s']" % name, expression)
    expression = expression.strip()
    if expression in ("0", "1"):
        return lambda v, e=int(expression): MASK if e else 0
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


def truth_table(function, inputs):
    table = 0
    for index, values in enumerate(itertools.product((0, 1), repeat=len(inputs))):
        local = dict(zip(inputs, values))
        expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        for name in sorted(inputs, key=len, reverse=True):
            expression = re.sub(r"\b%s\b" % name, str(local[name]), expression)
        expression = expression.replace("^", " != ")
        if eval(expression):
            table |= 1 << index
    return table


class CellKind:
    """A combinational cell's function, with the input orders that keep it"""

    def __init__(self, name, liberty):
        self.name = name
        self.inputs = sorted(p for p, (d, f) in liberty["pins"].items() if d == "input")
        self.outputs = {p: f for p, (d, f) in liberty["pins"].items() if d == "output"}
        self.sequential = liberty["sequential"]
        self.gate = liberty["gate"]
        self.evaluate = {}
        self.table = {}
        self.orders = [tuple(range(len(self.inputs)))]
        if self.sequential or len(self.outputs) != 1:
            return
        output, function = next(iter(self.outputs.items()))
        if function is None:
            return
        self.evaluate[output] = compile_function(function, self.inputs)
        self.table[output] = truth_table(function, self.inputs)
        if 1 < len(self.inputs) <= 5:
            self.orders = []
            pattern = re.compile(r"\b(%s)\b" % "|".join(self.inputs))
            for order in itertools.permutations(range(len(self.inputs))):
                renaming = {self.inputs[i]: self.inputs[j] for i, j in enumerate(order)}
                renamed = pattern.sub(lambda m: renaming[m.group(1)], function)
                if truth_table(renamed, self.inputs) == self.table[output]:
                    self.orders.append(order)

    def identity(self, output):
        function = self.outputs.get(output)
        return function is not None and function.strip() == "A" and self.inputs == ["A"]

    def inversion(self, output):
        function = self.outputs.get(output)
        return function is not None and function.replace(" ", "") == "!(A)" and self.inputs == ["A"]


# Gate-level Verilog as written by synthesis and by the router
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;\[\]:=]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            # The layout database keeps an escaped name's brackets escaped
            token = token[1:].replace("[", "\\[").replace("]", "\\]")
        yield token


class Netlist:
    def __init__(self, path, cells):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = {}
        self.parse(list(tokens_of(open(path).read())), cells)
        self.index()

    def parse(self, tokens, cells):
        position = 0

        def expand_bits(declaration_range, name):
            high, low = declaration_range
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                position += 1
                declaration_range = None
                if tokens[position] == "[":
                    declaration_range = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                for name in names:
                    bits = expand_bits(declaration_range, name) if declaration_range else [name]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
                position += 1
            elif token == "assign":
                target = tokens[position + 1]
                source = tokens[position + 3]
                self.assigns[target] = source
                position += 5
            elif token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        nets = []
                        while tokens[position] != ")":
                            if tokens[position] not in ("{", "}", ","):
                                nets.append(tokens[position])
                            position += 1
                        position += 1
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        elif nets:
                            for bit, net in enumerate(reversed(nets)):
                                pins["%s[%d]" % (pin, bit)] = net
                    else:
                        position += 1
                position += 2
                self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            kind = self.kinds.get(master)
            for pin, net in pins.items():
                if kind is not None and pin in kind.outputs:
                    self.driver[net] = (name, pin)
                elif kind is not None and pin.split("[")[0] in kind.inputs:
                    self.loads[net].append((name, pin))
                elif kind is None:
                    if self.macro_direction(master, pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for target, source in self.assigns.items():
            self.loads[source].append(("assign", target))

    kinds = {}
    macro_outputs = {}

    def macro_direction(self, master, pin):
        return "output" if pin.split("[")[0] in self.macro_outputs.get(master, ()) else "input"


def macro_outputs_of(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def anchor_value(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    return generator.getrandbits(PATTERNS)


def constant_value(net):
    if re.fullmatch(r"\d+'[bh]0+", net):
        return 0
    if re.fullmatch(r"\d+'b1", net):
        return MASK
    return None


class Evaluator:
    """Random values and structural hashes of a netlist's nets"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.hashes = {}

    def anchor(self, net):
        """The name under which a net's value is free, or None for logic"""
        netlist = self.netlist
        if net in HELD_INPUTS:
            return None
        if constant_value(net) is not None:
            return None
        if net not in netlist.driver:
            return "input:" + net if net in netlist.inputs else "undriven:" + net
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        kind = netlist.kinds.get(master)
        if kind is None:
            return "macro:%s/%s" % (instance, pin)
        if kind.sequential:
            return "register:%s/%s" % (instance, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in HELD_INPUTS:
                self.values[current] = MASK if HELD_INPUTS[current] else 0
                self.hashes[current] = "held:" + current
                stack.pop()
                continue
            constant = constant_value(current)
            if constant is not None:
                self.values[current] = constant
                self.hashes[current] = "const:%d" % (1 if constant else 0)
                stack.pop()
                continue
            anchor = self.anchor(current)
            if anchor is not None:
                self.values[current] = anchor_value(anchor)
                self.hashes[current] = anchor
                stack.pop()
                continue
            instance, output = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            kind = self.netlist.kinds[master]
            pending = [pins[p] for p in kind.inputs if pins.get(p) is not None and pins[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inputs = {p: self.values[pins[p]] if p in pins else 0 for p in kind.inputs}
            self.values[current] = kind.evaluate[output](inputs)
            self.hashes[current] = self.structure(kind, output, [pins.get(p) for p in kind.inputs])
        return self.values[net]

    def structure(self, kind, output, nets):
        hashes = [self.hashes[n] if n is not None else "const:0" for n in nets]
        if kind.identity(output):
            return hashes[0]
        if kind.inversion(output):
            inner = hashes[0]
            if inner.startswith("not:"):
                return inner[4:]
            return "not:" + inner
        if kind.table.get(output) in (0,):
            return "const:0"
        best = min(tuple(hashes[i] for i in order) for order in kind.orders)
        text = "%d/%d/%s" % (len(kind.inputs), kind.table[output], "|".join(best))
        return "fn:" + hashlib.sha256(text.encode()).hexdigest()[:24]


def write_blif(netlist, evaluator, outputs, anchors, path):
    """The cones of some points as one combinational BLIF model, register
    outputs, inputs and macro outputs as its inputs in the given order"""
    names = {}
    lines = [".model cones", ".inputs " + " ".join("a%d" % i for i in range(len(anchors))),
             ".outputs " + " ".join("o%d" % i for i in range(len(outputs)))]
    anchor_index = {anchor: i for i, anchor in enumerate(anchors)}
    stack = list(outputs)
    while stack:
        net = stack.pop()
        if net in names:
            continue
        evaluator.value(net)
        structure = evaluator.hashes[net]
        anchor = evaluator.anchor(net)
        if net in HELD_INPUTS or constant_value(net) is not None:
            names[net] = "n%d" % len(names)
            lines.append(".names %s" % names[net])
            if evaluator.values[net]:
                lines.append("1")
            continue
        if anchor is not None:
            names[net] = "a%d" % anchor_index[anchor]
            continue
        names[net] = "n%d" % len(names)
        instance, output = netlist.driver[net]
        master, pins = netlist.instances[instance]
        kind = Netlist.kinds[master]
        inputs = [pins.get(p, "1'b0") for p in kind.inputs]
        stack.extend(inputs)
        lines.append(("names", inputs, names[net], kind, output))
    text = []
    for line in lines:
        if isinstance(line, tuple):
            _, inputs, output_name, kind, output = line
            text.append(".names %s %s" % (" ".join(names[n] for n in inputs), output_name))
            table = kind.table[output]
            width = len(kind.inputs)
            for index in range(1 << width):
                if table >> index & 1:
                    bits = format(index, "0%db" % width) if width else ""
                    text.append(bits + (" 1" if width else "1"))
        else:
            text.append(line)
    for i, net in enumerate(outputs):
        text.append(".names %s o%d" % (names[net], i))
        text.append("1 1")
    text.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def failed_outputs(text):
    """Outputs that the equivalence check names as different"""
    found = re.search(r"Verification failed for at least \d+ outputs?:((?:\s+o\d+)+)", text)
    return [int(word[1:]) for word in found.group(1).split()] if found else []


def points(netlist):
    """Compared points: register and gate inputs, outputs and macro inputs"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kinds.get(master)
        if kind is None:
            for pin, net in pins.items():
                if netlist.macro_direction(master, pin) == "input":
                    found["macro:%s/%s" % (name, pin)] = net
        elif kind.sequential:
            for pin in kind.inputs:
                if pin in pins and pin not in SKIPPED_PINS and pin not in ("CLK", "RESET_B"):
                    found["register:%s/%s" % (name, pin)] = pins[pin]
    for output in netlist.outputs:
        if SKIPPED_OUTPUTS.match(output):
            continue
        net = netlist.assigns.get(output, output)
        found["output:" + output] = net
    return found


def tcl_word(text):
    return "{%s}" % text if re.search(r"[\s$\[\]\\{}\"]", text) else text


def tcl_spec(spec):
    kind, value = next(iter(spec.items()))
    if isinstance(value, list):
        return "{%s {%s}}" % (kind, " ".join(tcl_word(v) for v in value))
    return "{%s %s}" % (kind, tcl_word(str(value)))


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write("# Written by flow/eco/compare.py from the netlist comparison\n")
        out.write("set eco_prefix %s\n" % plan["prefix"])
        out.write("set eco_retire {\n%s}\n" % "".join("  %s\n" % tcl_word(n) for n in plan["retire"]))
        out.write("set eco_registers {\n")
        for register in plan["registers"]:
            out.write("  {%s %s {%s}}\n" % (tcl_word(register["name"]), register["master"], " ".join(
                "%s %s" % (pin, tcl_spec(spec)) for pin, spec in sorted(register["pins"].items()))))
        out.write("}\nset eco_cells {\n")
        for cell in plan["cells"]:
            out.write("  {%s %s {%s}}\n" % (tcl_word(cell["name"]), cell["master"], " ".join(
                "%s %s" % (pin, tcl_spec(spec)) for pin, spec in sorted(cell["pins"].items()))))
        out.write("}\nset eco_reconnect {\n")
        for move in plan["reconnect"]:
            kind, target = move["point"].split(":", 1)
            if kind == "output":
                instance, pin = "", target
            else:
                instance, pin = target.rsplit("/", 1)
            out.write("  {%s %s %s %s}\n" % (kind, tcl_word(instance) if instance else "{}", tcl_word(pin), tcl_spec(move["to"])))
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--tcl", help="the plan as Tcl lists, for the layout's patch stage")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    Netlist.kinds = {name: CellKind(name, cell) for name, cell in liberty.items()}
    Netlist.macro_outputs = macro_outputs_of(arguments.lef)
    new = Netlist(arguments.new, None)
    routed = Netlist(arguments.routed, None)
    unknown = {m for n in (new, routed) for m, _ in n.instances.values()
               if m not in Netlist.kinds and m not in Netlist.macro_outputs}
    if unknown:
        sys.exit("no Liberty or LEF for: " + " ".join(sorted(unknown)))

    new_points = points(new)
    routed_points = points(routed)
    new_values = Evaluator(new)
    routed_values = Evaluator(routed)

    # Points of both netlists, by the register or pin that they feed
    added = sorted(set(new_points) - set(routed_points))
    removed = sorted(set(routed_points) - set(new_points))
    changed = []
    same = 0
    for point in sorted(set(new_points) & set(routed_points)):
        if new_values.value(new_points[point]) != routed_values.value(routed_points[point]):
            changed.append(point)
        else:
            same += 1

    # Points that the simulation found equal but whose structure differs are
    # proved equal by a combinational equivalence check of their cones
    unproved = [p for p in sorted(set(new_points) & set(routed_points)) if p not in changed
                and new_values.hashes[new_points[p]] != routed_values.hashes[routed_points[p]]]
    proof = "no point needed a proof"
    anchors = set()
    for evaluator in (new_values, routed_values):
        for net in list(evaluator.values):
            anchor = evaluator.anchor(net)
            if anchor is not None:
                anchors.add(anchor)
    anchors = sorted(anchors)
    directory = os.path.dirname(os.path.abspath(arguments.report))
    new_blif = os.path.join(directory, "cones_new.blif")
    routed_blif = os.path.join(directory, "cones_routed.blif")
    found_by_proof = []
    while unproved:
        write_blif(new, new_values, [new_points[p] for p in unproved], anchors, new_blif)
        write_blif(routed, routed_values, [routed_points[p] for p in unproved], anchors, routed_blif)
        result = subprocess.run([arguments.abc, "-c", "cec %s %s" % (new_blif, routed_blif)],
                                capture_output=True, text=True, timeout=1800)
        failed = failed_outputs(result.stdout)
        if failed and not result.returncode:
            for index in sorted(failed, reverse=True):
                point = unproved.pop(index)
                changed.append(point)
                found_by_proof.append(point)
            continue
        if result.returncode or "Networks are equivalent" not in result.stdout:
            sys.exit("equivalence of %d unchanged-looking points not shown:\n%s%s" % (
                len(unproved), result.stdout[-3000:], result.stderr[-2000:]))
        proof = "%d points of other structure proved equal by a combinational check of their cones" % len(unproved)
        break
    changed.sort()
    same -= len(found_by_proof)

    # Every routed net by its structure, for reuse
    for net in list(routed.driver) + routed.inputs:
        routed_values.value(net)
    by_structure = defaultdict(list)
    for net, structure in routed_values.hashes.items():
        if not structure.startswith("const:"):
            by_structure[structure].append(net)

    # Routed nets by value, for nets whose structure differs but whose
    # function may exist; a match is kept only once a proof shows it equal
    # A net that is rarely 1 or rarely 0 is matched by its value and by the
    # registers, inputs and macro pins that it depends on
    def support(evaluator, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            structure = evaluator.hashes.get(current)
            if structure is None:
                evaluator.value(current)
                structure = evaluator.hashes[current]
            anchor = evaluator.anchor(current)
            if anchor is not None or current not in netlist.driver or structure.startswith(("const:", "held:")):
                memo[current] = frozenset([anchor]) if anchor is not None else frozenset()
                stack.pop()
                continue
            master, pins = netlist.instances[netlist.driver[current][0]]
            inputs = [pins[p] for p in Netlist.kinds[master].inputs if p in pins]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            memo[current] = frozenset().union(*(memo[n] for n in inputs))
        return memo[net]

    def rare(value):
        ones = bin(value).count("1")
        return not PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64

    routed_support = {}
    new_support = {}
    by_value = defaultdict(list)
    for net, structure in list(routed_values.hashes.items()):
        if structure.startswith("const:") or structure.startswith("held:"):
            continue
        value = routed_values.values[net]
        key = (value, support(routed_values, routed, net, routed_support)) if rare(value) else value
        by_value[key].append(net)

    new_registers = sorted({p.split(":", 1)[1].rsplit("/", 1)[0] for p in added if p.startswith("register:")})
    rejected = set()

    def cones():
        """Cells to copy, down to nets that exist in the routed netlist"""
        copied = {}
        reused = {}
        tentative = {}
        wanted = [new_points[p] for p in changed + added]
        for register in new_registers:
            master, pins = new.instances[register]
            wanted.extend(net for pin, net in pins.items() if pin not in ("CLK", "RESET_B")
                          and pin in Netlist.kinds[master].inputs)
        seen = set()
        while wanted:
            net = wanted.pop()
            if net in seen or constant_value(net) is not None or net in HELD_INPUTS:
                continue
            seen.add(net)
            new_values.value(net)
            structure = new_values.hashes[net]
            anchor = new_values.anchor(net)
            if anchor is not None and anchor.startswith("register:"):
                if anchor.split(":", 1)[1].rsplit("/", 1)[0] in new_registers:
                    continue
            driver_master = new.instances[new.driver[net][0]][0] if net in new.driver else None
            tie = driver_master is not None and Netlist.kinds.get(driver_master) is not None \
                and not Netlist.kinds[driver_master].inputs
            if structure in by_structure and not tie:
                reused[net] = by_structure[structure]
                continue
            value = new_values.values[net]
            key = (value, support(new_values, new, net, new_support)) if rare(value) else value
            if not tie and net not in rejected and key in by_value:
                first = by_value[key][0]
                reused[net] = [n for n in by_value[key] if routed_values.hashes[n] == routed_values.hashes[first]]
                tentative[net] = first
                continue
            if anchor is not None:
                sys.exit("no routed net for %s (%s)" % (net, anchor))
            instance, _ = new.driver[net]
            master, pins = new.instances[instance]
            copied[instance] = (master, pins)
            kind = Netlist.kinds[master]
            wanted.extend(pins[p] for p in kind.inputs if p in pins)
        return copied, reused, tentative

    while True:
        copied, reused, tentative = cones()
        if not tentative:
            break
        order = sorted(tentative)
        write_blif(new, new_values, order, anchors, new_blif)
        write_blif(routed, routed_values, [tentative[n] for n in order], anchors, routed_blif)
        result = subprocess.run([arguments.abc, "-c", "cec %s %s" % (new_blif, routed_blif)],
                                capture_output=True, text=True, timeout=1800)
        failed = failed_outputs(result.stdout)
        if failed and not result.returncode:
            rejected.update(order[index] for index in failed)
            continue
        if result.returncode or "Networks are equivalent" not in result.stdout:
            sys.exit("reuse of %d nets not shown:\n%s%s" % (len(order), result.stdout[-3000:], result.stderr[-2000:]))
        proof += "; %d nets of other structure reused after a proof, %d candidates refused" % (
            len(tentative), len(rejected))
        break

    # Routed cells that drive nothing once the changed points are reconnected:
    # walk back from every pin that still reads a net
    reconnected = {(point.split(":", 1)[1].rsplit("/", 1)[0], point.rsplit("/", 1)[1])
                   for point in changed if not point.startswith("output:")}
    moved_outputs = {point[7:] for point in changed if point.startswith("output:")}

    def live_cells(skip_reconnected):
        live = set()
        stack = [net for nets in reused.values() for net in nets] if skip_reconnected else []
        for instance, (master, pins) in routed.instances.items():
            kind = Netlist.kinds.get(master)
            if kind is not None and not kind.sequential:
                continue
            for pin, net in pins.items():
                if kind is not None and pin in kind.outputs:
                    continue
                if kind is None and routed.macro_direction(master, pin) == "output":
                    continue
                if skip_reconnected and (instance, pin) in reconnected:
                    continue
                stack.append(net)
        for output in routed.outputs:
            if not (skip_reconnected and output in moved_outputs):
                stack.append(routed.assigns.get(output, output))
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net not in routed.driver:
                continue
            visited.add(net)
            instance, _ = routed.driver[net]
            master, pins = routed.instances[instance]
            kind = Netlist.kinds.get(master)
            if kind is None or kind.sequential or instance in live:
                continue
            live.add(instance)
            stack.extend(pins[p] for p in kind.inputs if p in pins)
        return live, visited

    live_before, nets_before = live_cells(False)
    live_after, nets_after = live_cells(True)
    retired = live_before - live_after
    dead_nets = nets_before - nets_after
    for instance, (master, pins) in routed.instances.items():
        if Netlist.kinds.get(master) is not None and not Netlist.kinds[master].outputs \
                and any(net in dead_nets for net in pins.values()):
            retired.add(instance)

    plan = {
        "prefix": arguments.prefix,
        "registers": [],
        "cells": [],
        "reconnect": [],
        "retire": sorted(retired),
    }

    # New registers' outputs keep the synthesized names, which equivalence
    # pairs registers by; every other new net takes the prefix
    register_outputs = set()
    for register in new_registers:
        master, pins = new.instances[register]
        register_outputs.update(net for pin, net in pins.items() if pin in Netlist.kinds[master].outputs)

    def new_name(new_net):
        return new_net if new_net in register_outputs else arguments.prefix + new_net

    def routed_net(new_net):
        if new_net in reused:
            return {"routed": reused[new_net]}
        if constant_value(new_net) is not None:
            return {"constant": 1 if constant_value(new_net) else 0}
        if new_net in HELD_INPUTS:
            return {"routed": [new_net]}
        return {"new": new_name(new_net)}

    for register in new_registers:
        master, pins = new.instances[register]
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK":
                connections[pin] = {"clock": new.driver[net][0]}
            elif pin == "RESET_B":
                connections[pin] = {"tie": 1 if constant_value(net) or new.instances[new.driver[net][0]][0].startswith("sg13g2_tiehi") else 0}
            else:
                connections[pin] = routed_net(net)
            if pin in Netlist.kinds[master].outputs:
                connections[pin] = {"new": new_name(net)}
        plan["registers"].append({"name": arguments.prefix + register, "synthesized": register,
                                  "master": master, "pins": connections})
    for instance, (master, pins) in sorted(copied.items()):
        connections = {}
        for pin, net in pins.items():
            if pin in Netlist.kinds[master].outputs:
                connections[pin] = {"new": new_name(net)}
            else:
                connections[pin] = routed_net(net)
        plan["cells"].append({"name": arguments.prefix + instance, "master": master, "pins": connections})
    for point in changed:
        net = new_points[point]
        kind, target = point.split(":", 1)
        plan["reconnect"].append({"point": point, "from": routed_points[point], "to": routed_net(net)})

    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    if arguments.tcl:
        write_tcl(plan, arguments.tcl)

    # Report
    by_master = defaultdict(int)
    for master, _ in copied.values():
        by_master[master] += 1
    retired_by_master = defaultdict(int)
    for instance in retired:
        retired_by_master[routed.instances[instance][0]] += 1
    register_points = lambda items: [p for p in items if p.startswith("register:")]
    with open(arguments.report, "w") as report:
        report.write("netlist comparison, new %s against routed %s\n" % (arguments.new, arguments.routed))
        report.write("random patterns per point %d\n" % PATTERNS)
        report.write("%s\n" % proof)
        report.write("changed points that only the proof found: %s\n\n" % (" ".join(found_by_proof) or "none"))
        report.write("points compared %d, unchanged %d, changed %d, added %d, removed %d\n" % (
            len(set(new_points) & set(routed_points)), same, len(changed), len(added), len(removed)))
        report.write("registers added %d, removed %d\n\n" % (len(new_registers), len(
            {p.split(":", 1)[1].rsplit("/", 1)[0] for p in removed if p.startswith("register:")})))
        for title, items in (("changed", changed), ("added", added), ("removed", removed)):
            report.write("%s points\n" % title)
            for point in items:
                report.write("  %s\n" % point)
            report.write("\n")
        report.write("cells copied from the new netlist %d (registers %d, logic %d)\n" % (
            len(copied) + len(new_registers), len(new_registers), len(copied)))
        for master in sorted(by_master):
            report.write("  %-24s %d\n" % (master, by_master[master]))
        report.write("nets of the new cones taken from the routed netlist %d\n" % len(reused))
        report.write("connections moved to new cones %d\n" % len(changed))
        report.write("routed cells retired %d\n" % len(retired))
        for master in sorted(retired_by_master):
            report.write("  %-24s %d\n" % (master, retired_by_master[master]))
    print(open(arguments.report).read())


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
