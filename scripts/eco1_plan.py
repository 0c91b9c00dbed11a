#!/usr/bin/env python3
# ============================================================================
# eco1_plan.py : ECO 1 cones from the two synthesized netlists
# ============================================================================
"""Compares release 1.1's synthesized netlist with ECO 1's and plans the
cells, nets and reconnections that take release 1.1's routed database
(read as the netlist written from it) to ECO 1's logic. Writes the plan as
JSON, as a Tcl dictionary and as a summary."""

import argparse
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def rtl_name(instance):
    """Register name without the synthesis type suffix ($_DFF_P_ and such)"""
    return instance.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.buses = set()

    def evaluator(self, pin):
        """Bit-parallel function of one output over the inputs, in pin order"""
        text = self.outputs[pin]
        text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v[{self.inputs.index(m.group(1))}]", text)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        if text.strip() in ("0", "1"):
            text = "-1" if text.strip() == "1" else "0"
        return eval(f"lambda v: ({text}) & MASK", {"MASK": MASK})

    def cubes(self, pin):
        """Cover of one output for a BLIF .names table, in pin order"""
        text = self.outputs[pin].replace(" ", "")
        if text == "0":
            return []
        if text == "1":
            return [""]
        cover = []
        for term in text.split("+"):
            if term.startswith("(") and term.endswith(")"):
                term = term[1:-1]
            cube = ["-"] * len(self.inputs)
            for literal in term.split("*"):
                name = literal.lstrip("!")
                if name not in self.inputs or literal.count("!") > 1:
                    return self.minterms(pin)
                cube[self.inputs.index(name)] = "0" if literal.startswith("!") else "1"
            cover.append("".join(cube))
        return cover

    def minterms(self, pin):
        evaluate = self.evaluator(pin)
        cover = []
        for row in itertools.product((0, 1), repeat=len(self.inputs)):
            if evaluate([MASK if bit else 0 for bit in row]) & 1:
                cover.append("".join(str(bit) for bit in row))
        return cover


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                direction = None
                if match.group(1) == "bus":
                    cell.buses.add(pin)
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line) or "state_function" in line:
                cell.sequential = True
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and direction == "output":
                function = match.group(1)
                if re.search(r"\bIQN?\b", function):
                    cell.sequential = True
                cell.outputs[pin] = function
    for cell in cells.values():
        cell.inputs.sort()
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if not tokens or tokens[0] in ("module", "endmodule"):
                if tokens and tokens[0] == "endmodule" and len(tokens) > 1:
                    tokens = tokens[1:]
                else:
                    continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                fail(f"{path}: assign statements are not handled")
            else:
                self.instance(tokens)

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if kind in ("input", "output", "inout"):
                if msb is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
            if msb is not None:
                self.widths[name] = (msb, lsb)

    def expression(self, tokens):
        """Bits of a connection, most significant first"""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            match = re.match(r"(\d+)'b([01_xXzZ]+)", token)
            if match:
                bits.extend(f"1'b{digit}" for digit in match.group(2).replace("_", ""))
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == "]":
                    bits.append(f"{token}[{tokens[position + 2]}]")
                    position += 4
                else:
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
                    position += 6
                continue
            if token in self.widths:
                msb, lsb = self.widths[token]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(token)
            position += 1
        return bits

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            fail(f"{self.path}: cannot read instance {name}")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.expression(tokens[position + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """A netlist with its drivers, registers, clock gates and macros"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.clock_gates = {}
        self.macros = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin.split("[", 1)[0] in cell.outputs:
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
            if master.startswith("ICG"):
                self.clock_gates[name] = master
            elif cell.buses:
                self.macros[name] = master
            elif cell.sequential:
                if not re.match(r"(DFFHQNx|SDFHx)\d_ASAP7_75t_", master):
                    fail(f"{netlist.path}: register {name} is a {master}")
                rtl = rtl_name(name)
                if rtl in self.registers:
                    fail(f"{netlist.path}: two registers named {rtl}")
                self.registers[rtl] = name
            else:
                self.gates[name] = master
        self.value = {}

    def leaf(self, net):
        """What a net is outside the combinational logic, or None for a gate output"""
        if net.startswith("1'b"):
            return ("constant", net[3:])
        driver = self.driver.get(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return ("port", net)
            fail(f"{self.netlist.path}: net {net} has no driver")
        name, pin = driver
        if name in self.gates:
            return None
        if name in self.macros:
            return ("macro", name, pin)
        if name in self.clock_gates:
            return ("gated_clock", name, pin)
        return ("register", rtl_name(name), pin)

    def simulate(self, net, leaf_value):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.value[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs if pins[input_pin] not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.value[current] = evaluator(cell, pin)([self.value[pins[input_pin]] for input_pin in cell.inputs])
        return self.value[net]

    def sinks(self):
        """Every data input that the ECO may have to reconnect, with its net"""
        result = {}
        for rtl, name in self.registers.items():
            result[("register", rtl, "D")] = self.netlist.instances[name][1]["D"]
        for name in self.clock_gates:
            result[("clock_gate", name, "ENA")] = self.netlist.instances[name][1]["ENA"]
        for name in self.macros:
            cell = self.cells[self.macros[name]]
            for pin, net in self.netlist.instances[name][1].items():
                if pin.split("[", 1)[0] in cell.inputs and pin != "clk":
                    result[("macro", name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", port, "")] = port
        return result


_evaluators = {}


def evaluator(cell, pin):
    if (cell.name, pin) not in _evaluators:
        _evaluators[(cell.name, pin)] = cell.evaluator(pin)
    return _evaluators[(cell.name, pin)]


# ----------------------------------------------------------------------------
# Functional classes by SAT sweeping
# ----------------------------------------------------------------------------

class Sweep:
    """Every gate output of both netlists and every sink, merged into
    classes of equal function by ABC's SAT sweeping. Register outputs,
    ports and macro outputs are the shared inputs."""

    def __init__(self, folder, abc):
        self.folder = folder
        self.abc = abc
        self.leaves = {}
        self.lines = []
        self.outputs = []

    def leaf_signal(self, leaf):
        if leaf[0] == "constant":
            return "const1" if leaf[1] == "1" else "const0"
        if leaf not in self.leaves:
            self.leaves[leaf] = f"leaf{len(self.leaves)}"
        return self.leaves[leaf]

    def add(self, prefix, design, override=None, every_net=True, sinks=None):
        """Writes one copy of a design's logic; override maps leaves to constants"""
        names = {}

        def signal(net):
            leaf = design.leaf(net)
            if leaf is not None:
                if override and leaf in override:
                    return override[leaf]
                return self.leaf_signal(leaf)
            if net not in names:
                names[net] = f"{prefix}{len(names)}"
            return names[net]

        for name, master in design.gates.items():
            cell = design.cells[master]
            pins = design.netlist.instances[name][1]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                inputs = [signal(pins[input_pin]) for input_pin in cell.inputs]
                self.lines.append(f".names {' '.join(inputs)} {signal(net)}")
                self.lines.extend(f"{cube} 1".strip() for cube in cell.cubes(pin))
                if every_net:
                    self.outputs.append(((prefix, net), signal(net)))
        for sink, net in (sinks or {}).items():
            name = f"{prefix}sink{len(self.outputs)}"
            self.lines.append(f".names {signal(net)} {name}")
            self.lines.append("1 1")
            self.outputs.append(((prefix, sink), name))

    def run(self):
        os.makedirs(self.folder, exist_ok=True)
        path = f"{self.folder}/eco1_sweep"
        with open(f"{path}.blif", "w") as stream:
            stream.write(".model eco1_sweep\n")
            stream.write(".inputs " + " ".join(self.leaves.values()) + "\n")
            stream.write(".outputs " + " ".join(name for _, name in self.outputs) + "\n")
            stream.write(".names const0\n.names const1\n1\n")
            stream.write("\n".join(self.lines) + "\n.end\n")
        script = f"read_blif {path}.blif; strash; &get -n; &fraig -x; &w {path}.aig"
        result = subprocess.run([self.abc, "-c", script], capture_output=True, text=True)
        with open(f"{path}.log", "w") as stream:
            stream.write(result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"SAT sweeping failed, see {path}.log")
        with open(f"{path}.aig", "rb") as stream:
            header = stream.readline().split()
            if header[0] != b"aig":
                fail(f"{path}.aig is not an AIGER file")
            inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
            if inputs != len(self.leaves) or latches or outputs != len(self.outputs):
                fail(f"{path}.aig has {inputs} inputs and {outputs} outputs, "
                     f"against {len(self.leaves)} and {len(self.outputs)}")
            literals = [int(stream.readline()) for _ in range(outputs)]
        self.literal = {key: literal for (key, _), literal in zip(self.outputs, literals)}
        self.leaf_literal = {leaf: 2 * (index + 1) for index, leaf in enumerate(self.leaves)}


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def tcl_value(value):
    """A JSON value as a Tcl list element, for the layout tool, which has no JSON reader"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = "" if value is None else str(value)
    if any(character in text for character in "{}\\"):
        fail(f"name {text} cannot be written for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.1 synthesized netlist")
    parser.add_argument("--new", required=True, help="ECO synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist written from release 1.1's routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip-register", required=True,
                        help="register whose value 0 must leave every endpoint as in release 1.1")
    parser.add_argument("--siblings", nargs="*", default=[], metavar="NEW=SIBLING",
                        help="new register and the existing register whose clock it takes")
    parser.add_argument("--scan-outputs", default="scan_out", help="output ports that the layout gives to the chains")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie", nargs=2, default=["TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"])
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", required=True, help="folder for the sweep's files")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True, help="the plan as a Tcl dictionary")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    cells = read_liberty(args.liberty)
    old = Design(Netlist(args.old), cells)
    new = Design(Netlist(args.new), cells)
    routed = Design(Netlist(args.routed), cells)

    # Registers, clock gates and SRAMs by name
    lost = sorted(set(old.registers) - set(new.registers))
    if lost:
        fail(f"registers of release 1.1 missing from the ECO netlist: {lost[:5]}")
    added_registers = sorted(set(new.registers) - set(old.registers))
    if set(routed.registers) != set(old.registers):
        fail("the routed database and release 1.1's netlist have different registers")
    siblings = dict(pair.split("=", 1) for pair in args.siblings)
    if sorted(siblings) != added_registers:
        fail(f"new registers {added_registers} need a sibling each, given {sorted(siblings)}")
    if not (set(old.clock_gates) == set(new.clock_gates) == set(routed.clock_gates)) \
            or not (set(old.macros) == set(new.macros) == set(routed.macros)):
        fail("clock gates or SRAMs differ between the netlists")

    # Sinks; the scan outputs carry the chains in the layout only
    def sinks_of(design):
        return {sink: net for sink, net in design.sinks().items()
                if not (sink[0] == "port" and sink[1].split("[", 1)[0] == args.scan_outputs)}

    old_sinks = sinks_of(old)
    new_sinks = sinks_of(new)
    routed_sinks = sinks_of(routed)
    if set(old_sinks) - set(new_sinks):
        fail(f"sinks lost in the ECO netlist: {sorted(set(old_sinks) - set(new_sinks))[:5]}")
    if set(old_sinks) != set(routed_sinks):
        fail("the routed database and release 1.1's netlist have different sinks")
    common = {sink: net for sink, net in new_sinks.items() if sink in old_sinks}

    # The skip register's polarity, from random values on the leaves: with
    # the register at the value that turns the change off, every sink must
    # match release 1.1. The sweep below then proves it.
    if args.skip_register not in new.registers:
        fail(f"no register {args.skip_register} in the ECO netlist")
    skip_leaf = ("register", args.skip_register, "QN")
    generator = random.Random(12)
    leaf_values = {}

    def value_of(leaf, override=None):
        if override and leaf in override:
            return override[leaf]
        if leaf[0] == "constant":
            return MASK if leaf[1] == "1" else 0
        if leaf not in leaf_values:
            leaf_values[leaf] = generator.getrandbits(WIDTH)
        return leaf_values[leaf]

    mismatches = {}
    for polarity, level in (("stored", MASK), ("complemented", 0)):
        new.value = {}
        mismatches[polarity] = sum(
            old.simulate(old_sinks[sink], value_of) != new.simulate(net, lambda leaf: value_of(leaf, {skip_leaf: level}))
            for sink, net in common.items())
    polarity = min(mismatches, key=mismatches.get)
    skip_off = "const1" if polarity == "stored" else "const0"

    # Sweep: the routed database (r), release 1.1's synthesis (s), ECO 1's
    # synthesis (e) and ECO 1's with the skip register off (z)
    sweep = Sweep(args.work, args.abc)
    sweep.add("r", routed, sinks=routed_sinks)
    sweep.add("s", old, every_net=False, sinks=old_sinks)
    sweep.add("e", new, sinks=new_sinks)
    sweep.add("z", new, override={skip_leaf: skip_off}, every_net=False, sinks=common)
    sweep.run()
    literal = sweep.literal

    endpoints = sorted(sink for sink in new_sinks
                       if sink not in old_sinks or literal[("s", sink)] != literal[("e", sink)])
    unlike = sorted(sink for sink in old_sinks if literal[("r", sink)] != literal[("s", sink)])
    if unlike:
        fail(f"{len(unlike)} sinks of the routed database differ from release 1.1's synthesis, such as {unlike[:5]}")
    inverted = [sink for sink in common if literal[("z", sink)] == literal[("s", sink)] ^ 1]
    different = [sink for sink in common if literal[("z", sink)] not in (literal[("s", sink)], literal[("s", sink)] ^ 1)]
    if inverted or different:
        for sink in inverted[:10]:
            print(f"  inverted against release 1.1: {sink}", file=sys.stderr)
        for sink in different[:10]:
            print(f"  differs from release 1.1: {sink}", file=sys.stderr)
        fail(f"with {args.skip_register} off, {len(inverted)} sinks are inverted and {len(different)} differ "
             "from release 1.1; a register may be stored in the other polarity")

    # Database nets by function: register, port and SRAM outputs, and every
    # gate output of the routed database. Net names alone are no guide,
    # because repair put inverter pairs behind some of them.
    def leaf_net(leaf):
        if leaf[0] == "register":
            return routed.netlist.instances[routed.registers[leaf[1]]][1].get(leaf[2])
        if leaf[0] == "port":
            return leaf[1]
        if leaf[0] == "macro":
            return routed.netlist.instances[leaf[1]][1].get(leaf[2])
        return None

    by_literal = {}
    for leaf, value in sweep.leaf_literal.items():
        if (leaf[0] == "register" and leaf[1] in added_registers) or leaf[0] == "gated_clock":
            continue
        net = leaf_net(leaf)
        if net is None:
            fail(f"leaf {leaf} has no net in the routed database")
        by_literal[value] = net
    for (prefix, net), value in sorted(literal.items(), key=lambda item: str(item[0])):
        if prefix == "r" and isinstance(net, str):
            by_literal.setdefault(value, net)

    # Cone copy from the ECO netlist
    planned_cells = {}
    planned_nets = {}
    order = []
    reused = set()
    statistics = defaultdict(int)

    def new_net():
        return {"new": f"eco1_net_{len(planned_nets)}"}

    def tie(level):
        key = f"tie{level}"
        if key not in planned_cells:
            planned_cells[key] = {"name": f"eco1_{len(planned_cells)}", "master": args.tie[int(level)],
                                  "source": "constant", "pins": {}}
            planned_cells[key]["pins"]["H" if level == "1" else "L"] = {"new": f"eco1_tie{level}"}
            order.append(key)
        return planned_cells[key]["pins"]["H" if level == "1" else "L"]

    def resolve(net):
        """Database net that carries a net of the ECO netlist"""
        if net in planned_nets:
            return planned_nets[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in added_registers:
                planned_nets[net] = new_net()
            elif leaf[0] == "constant":
                planned_nets[net] = tie(leaf[1])
            else:
                planned_nets[net] = {"net": leaf_net(leaf)}
                reused.add(leaf_net(leaf))
            return planned_nets[net]
        value = literal[("e", net)]
        if value in (0, 1):
            planned_nets[net] = tie(str(value))
            statistics["constants"] += 1
            return planned_nets[net]
        if value in by_literal:
            planned_nets[net] = {"net": by_literal[value]}
            reused.add(by_literal[value])
            return planned_nets[net]
        if value ^ 1 in by_literal:
            planned_nets[net] = new_net()
            key = f"inverter:{by_literal[value ^ 1]}"
            planned_cells[key] = {"name": f"eco1_{len(planned_cells)}", "master": args.inverter,
                                  "source": f"inverse of {by_literal[value ^ 1]}",
                                  "pins": {"A": {"net": by_literal[value ^ 1]}, "Y": planned_nets[net]}}
            reused.add(by_literal[value ^ 1])
            order.append(key)
            statistics["inverters"] += 1
            return planned_nets[net]
        planned_nets[net] = new_net()
        name, _ = new.driver[net]
        if name not in planned_cells:
            master, pins = new.netlist.instances[name]
            cell = cells[master]
            planned_cells[name] = {"name": f"eco1_{len(planned_cells)}", "master": master,
                                   "source": name, "pins": {}}
            for input_pin in cell.inputs:
                planned_cells[name]["pins"][input_pin] = resolve(pins[input_pin])
            order.append(name)
            statistics["copied"] += 1
        return planned_nets[net]

    plan_endpoints = []
    for sink in endpoints:
        kind, name, pin = sink
        if kind == "register" and name in added_registers:
            continue
        if kind == "register":
            instance = routed.registers[name]
        elif kind == "port":
            instance, pin = "PIN", name
        else:
            instance = name
        old_net = name if kind == "port" else routed.netlist.instances[instance][1].get(pin)
        if old_net is None:
            fail(f"{instance}/{pin} is not connected in the routed database")
        plan_endpoints.append({"kind": kind, "instance": instance, "pin": pin,
                               "old_net": old_net, "net": resolve(new_sinks[sink])})

    plan_registers = []
    for rtl in added_registers:
        name = new.registers[rtl]
        master, pins = new.netlist.instances[name]
        sibling = siblings[rtl]
        if sibling not in new.registers or sibling not in old.registers:
            fail(f"sibling {sibling} of {rtl} is not a register of both netlists")
        if pins["CLK"] != new.netlist.instances[new.registers[sibling]][1]["CLK"]:
            fail(f"{rtl} and its sibling {sibling} are on different clock nets in the ECO netlist")
        if pins["QN"] not in planned_nets:
            planned_nets[pins["QN"]] = new_net()
        plan_registers.append({"name": name, "rtl": rtl,
                               "master": re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master),
                               "sibling": routed.registers[sibling],
                               "D": resolve(pins["D"]), "QN": planned_nets[pins["QN"]]})

    # Output nets of the copied cells
    for name in order:
        if name not in new.netlist.instances:
            continue
        master, pins = new.netlist.instances[name]
        for pin in cells[master].outputs:
            net = pins.get(pin)
            if net is not None and net in planned_nets and "new" in planned_nets[net]:
                planned_cells[name]["pins"][pin] = planned_nets[net]
    for name in order:
        outputs = [pin for pin in planned_cells[name]["pins"] if pin in cells[planned_cells[name]["master"]].outputs]
        if not outputs:
            fail(f"planned cell {planned_cells[name]['name']} ({name}) drives nothing")

    # Dead logic once the endpoints are moved, by the same rules as the
    # layout stage: registers, clock gates, SRAMs, ties, taps and fill stay
    def is_output(instance, pin):
        return pin.split("[", 1)[0] in cells[routed.netlist.instances[instance][0]].outputs

    pins_of = {instance: list(pins.items()) for instance, (_, pins) in routed.netlist.instances.items()}
    loads = defaultdict(set)
    for instance, pins in pins_of.items():
        for pin, net in pins:
            if not is_output(instance, pin):
                loads[net].add((instance, pin))
    for port, direction in routed.netlist.ports.items():
        if direction == "output":
            loads[port].add(("PIN", port))
    for entry in plan_endpoints:
        if entry["kind"] != "port":
            loads[entry["old_net"]].discard((entry["instance"], entry["pin"]))
    kept = set(reused)
    removable = re.compile(r"^(?!SDFH|DFF|ICG|TAPCELL|FILLER|DECAP|fakeram|TIE)")
    removed = set()
    changed = True
    while changed:
        changed = False
        for instance, (master, _) in routed.netlist.instances.items():
            if instance in removed or not removable.match(master):
                continue
            outputs = [net for pin, net in pins_of[instance] if is_output(instance, pin)]
            if not outputs or any(loads[net] or net in kept for net in outputs):
                continue
            removed.add(instance)
            changed = True
            for pin, net in pins_of[instance]:
                if not is_output(instance, pin):
                    loads[net].discard((instance, pin))

    touched = set(reused)
    touched.update(entry["old_net"] for entry in plan_endpoints)
    for instance in removed:
        touched.update(net for _, net in pins_of[instance])
    new_nets = {target["new"] for target in planned_nets.values() if "new" in target}
    for cell in planned_cells.values():
        new_nets.update(target["new"] for target in cell["pins"].values() if "new" in target)

    plan = {
        "skip_register": args.skip_register,
        "skip_polarity": polarity,
        "cells": [planned_cells[name] for name in order],
        "registers": plan_registers,
        "endpoints": plan_endpoints,
        "expected_removed": sorted(removed),
        "expected_touched": sorted(touched),
        "new_nets": sorted(new_nets),
    }
    with open(args.json, "w") as stream:
        json.dump(plan, stream, indent=1)
        stream.write("\n")
    with open(args.tcl, "w") as stream:
        stream.write(tcl_value(plan)[1:-1] + "\n")

    # Summary
    kinds = defaultdict(int)
    for sink in endpoints:
        kinds[sink[0]] += 1
    masters = defaultdict(int)
    for cell in planned_cells.values():
        masters[cell["master"]] += 1
    rows = [
        ("endpoints", len(endpoints)),
        *[(f"  {kind}", count) for kind, count in sorted(kinds.items())],
        ("new registers", len(plan_registers)),
        ("gates to add", len(planned_cells)),
        ("  copied from the ECO netlist", statistics["copied"]),
        ("  inverters of existing nets", statistics["inverters"]),
        ("  tie cells", sum(1 for key in planned_cells if key.startswith("tie"))),
        ("cells to add", len(planned_cells) + len(plan_registers)),
        ("cells to remove", len(removed)),
        ("existing nets used by new cells", len(reused)),
        ("new nets", len(new_nets)),
        ("existing nets with changed pins", len(touched)),
        ("nets to route", len(touched) + len(new_nets)),
    ]
    lines = [f"release 1.1 netlist  {args.old}",
             f"ECO netlist          {args.new}",
             f"routed database      {args.routed}",
             f"skip register        {args.skip_register} ({polarity}; "
             f"{mismatches[polarity]} of {len(common)} sinks differ in simulation with it off)",
             ""]
    lines += [f"{label:<36}{count:>7}" for label, count in rows]
    lines += ["", "masters of the added cells:"]
    lines += [f"  {master:<34}{count:>7}" for master, count in sorted(masters.items())]
    lines += ["", "endpoints:"]
    lines += [f"  {kind:<12} {name} {pin}" for kind, name, pin in endpoints]
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("masters of the added cells:")]))


if __name__ == "__main__":
    main()
