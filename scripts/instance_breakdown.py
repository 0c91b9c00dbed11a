#!/usr/bin/env python3
# ==============================================================================
# instance_breakdown.py : placed instances by class, area and power
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef"]

CLASSES = [
    ("tap",           "Tap cells (TAPCELL)"),
    ("endcap",        "Endcaps (PHY_EDGE_ROW)"),
    ("sram",          "SRAMs"),
    ("flop",          "Flops"),
    ("flop_inverter", "Inverters at flop outputs"),
    ("inverter",      "Other inverters"),
    ("port_buffer",   "Port buffers"),
    ("clock",         "Clock tree buffers and gates"),
    ("hold",          "Hold buffers"),
    ("repair",        "Timing repair cells"),
    ("tie",           "Tie cells"),
    ("logic",         "Logic"),
    ("spare",         "Spare cells (spare_*)"),
]

UNITS = {
    "u_bitmap":      "bitmaps and summary",
    "g_bank[*]":     "mask banks",
    "g_notice[*]":   "notice stages",
    "u_queue":       "write-back queue",
    "u_xbar_north":  "through bus, north stage",
    "u_xbar_south":  "through bus, south stage",
    "u_select":      "mask select",
    "u_scanner":     "scanner",
    "u_ring":        "ring node",
    "u_regs":        "core registers",
    "u_ack":         "acknowledgment counter",
    "u_status_cdc":  "status crossing",
    "u_control_cdc": "control crossing",
    "top":           "reset flops of the top level",
}

# Prefixes the layout tool gives the cells it adds while repairing timing.
# A prefix not listed here stops the script rather than falling into logic.
REPAIR_PREFIXES = {
    "rebuffer":  "buffers and inverter pairs of rebuffered nets",
    "remap":     "gates of logic cones rebuilt by setup repair",
    "split":     "buffers that split loads off a critical net",
    "load_slew": "buffers that repair slew at loads",
    "max_cap":   "buffers that repair load capacitance",
    "wire":      "buffers on long wires",
    "clone":     "cloned gates",
}

HOLD_PATHS = [
    ("port_d",       "input port to flop D"),
    ("spare_si",     "scan link from or to a spare flop"),
    ("flop_si",      "flop to scan-in SI"),
    ("port_si",      "scan-in port to SI"),
    ("sram",         "into SRAM pins"),
    ("sram_gate",    "ahead of a gate into SRAM pins"),
    ("logic_d",      "logic to flop D"),
    ("other",        "other"),
]

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_NAME = re.compile(r"^spare_[a-z0-9]+_([a-z0-9]+)_\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
TOOL_NAME = re.compile(r"^([a-z][a-z_]*?)_?\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|sram_clock_buf_)")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")

NUMBER = re.compile(r"^([-+]?[\d,.]+%?|--|)$")

RELATIVE_TOLERANCE = 1e-6


class BreakdownError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise BreakdownError(f"{path}: no such LEF")
        macro, name, pin, definitions = None, None, None, False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = {"size": None, "class": None, "pins": {}}
                masters[name] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
            elif pin is None and words[0] == "SIZE":
                macro["size"] = float(words[1]) * float(words[3])
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
    for name, macro in masters.items():
        if macro["size"] is None:
            raise BreakdownError(f"LEF macro {name} has no SIZE")
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def statements(lines, path, section):
    """Statements of one DEF section, each as its text up to the semicolon."""
    text = []
    for line in lines:
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            if stripped.split()[1] != section:
                raise BreakdownError(f"{path}: '{stripped}' inside {section}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text) if len(text) > 1 else stripped
            text = []
    raise BreakdownError(f"{path}: file ends inside {section}")


def net_statements(lines, path):
    """Name, connections and use of each net, leaving the routes unread."""
    name, head, use, in_routes = None, [], None, False
    for line in lines:
        stripped = line.strip()
        if name is None:
            if stripped.startswith("END "):
                if stripped != "END NETS":
                    raise BreakdownError(f"{path}: '{stripped}' inside NETS")
                return
            if not stripped.startswith("- "):
                raise BreakdownError(f"{path}: unparsed net line '{stripped[:80]}'")
            words = stripped.split(None, 2)
            name, stripped = words[1], (words[2] if len(words) > 2 else "")
            head, use, in_routes = [], None, False
        if not in_routes:
            before, plus, after = stripped.partition("+")
            head.append(before.rstrip(";"))
            in_routes = bool(plus)
        match = re.search(r"\+ USE (\w+)", stripped)
        if match:
            use = match.group(1)
        if stripped.endswith(";"):
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
            yield name, connections, use
            name = None
    raise BreakdownError(f"{path}: file ends inside NETS")


def read_def(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: no such DEF")
    components, ports, nets = {}, {}, {}
    declared = {}
    ended = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                declared[words[0]] = int(words[1])
            if words[0] == "COMPONENTS":
                for text in statements(lines, path, "COMPONENTS"):
                    fields = text.split()
                    if fields[0] != "-" or len(fields) < 3:
                        raise BreakdownError(f"{path}: unparsed component '{text[:80]}'")
                    status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)", text)
                    components[fields[1]] = (fields[2], status.group(1) if status else "UNPLACED")
            elif words[0] == "PINS":
                for text in statements(lines, path, "PINS"):
                    fields = text.split()
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if fields[0] != "-" or not direction:
                        raise BreakdownError(f"{path}: unparsed pin '{text[:80]}'")
                    ports[fields[1]] = direction.group(1)
            elif words[0] == "NETS":
                for name, connections, use in net_statements(lines, path):
                    nets[name] = (connections, use)
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
    if not ended:
        raise BreakdownError(f"{path}: no END DESIGN, the file is cut short")
    for section, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section not in declared:
            raise BreakdownError(f"{path}: no {section} section")
        if declared[section] != len(found):
            raise BreakdownError(f"{path}: {len(found)} {section} read, {declared[section]} declared")
    return components, ports, nets


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        self.use = {}
        for net, (connections, use) in nets.items():
            self.use[net] = use
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in ports:
                        raise BreakdownError(f"net {net}: no port {pin}")
                    outgoing = ports[pin] == "INPUT"
                else:
                    if instance not in components:
                        raise BreakdownError(f"net {net}: no instance {instance}")
                    pins = masters[components[instance][0]]["pins"]
                    if pin not in pins:
                        raise BreakdownError(f"net {net}: {components[instance][0]} has no pin {pin}")
                    outgoing = pins[pin] == "OUTPUT"
                    self.net_of[(instance, pin)] = net
                if outgoing:
                    if net in self.driver:
                        raise BreakdownError(f"net {net}: two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0]

    def pins(self, instance, direction):
        pins = self.masters[self.master(instance)]["pins"]
        return [self.net_of[(instance, pin)] for pin, way in pins.items()
                if way == direction and (instance, pin) in self.net_of]

    def input_net(self, instance):
        nets = self.pins(instance, "INPUT")
        return nets[0] if len(nets) == 1 else None

    def output_net(self, instance):
        nets = self.pins(instance, "OUTPUT")
        return nets[0] if len(nets) == 1 else None

    def is_flop(self, instance):
        return instance != "PIN" and FLOP.match(self.master(instance)) is not None

    def on_flop_qn(self, instance):
        driver = self.driver.get(self.input_net(instance))
        return driver is not None and self.is_flop(driver[0]) and driver[1] == "QN"

    def is_sram(self, instance):
        return instance != "PIN" and self.masters[self.master(instance)]["class"] == "BLOCK"


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def unit_of(name):
    plain = name.replace("\\", "")
    if "." not in plain:
        return "top"
    return re.sub(r"\[\d+\]", "[*]", plain.split(".")[0])


def origin_of(name):
    if SYNTHESIS_NAME.match(name):
        return "synthesis"
    match = TOOL_NAME.match(name)
    return match.group(1) if match else "named in the RTL"


def hold_path(netlist, instance):
    """Which kind of path a hold buffer, or a chain of them, delays."""
    def is_hold(name):
        return name != "PIN" and HOLD_NAME.match(name) is not None

    def sinks_of(net):
        sinks, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for load, pin in netlist.loads[current]:
                if is_hold(load):
                    todo.append(netlist.output_net(load))
                else:
                    sinks.append((load, pin))
        return sinks

    sinks = sinks_of(netlist.output_net(instance))
    source = instance
    while is_hold(source):
        net = netlist.input_net(source)
        if net not in netlist.driver:
            raise BreakdownError(f"hold buffer {instance}: undriven input")
        source = netlist.driver[net][0]
    from_port = source == "PIN" or PORT_BUFFER_NAME.match(source) is not None

    if any(netlist.is_sram(load) for load, _ in sinks):
        return "sram"
    if sinks and all(load != "PIN" and not netlist.is_flop(load) for load, _ in sinks):
        for load, _ in sinks:
            if any(netlist.is_sram(item) for item, _ in sinks_of(netlist.output_net(load))):
                return "sram_gate"
    flop_pins = {pin for load, pin in sinks if netlist.is_flop(load)}
    spare_link = SPARE_NAME.match(source) is not None or any(
        pin == "SI" and SPARE_NAME.match(load) for load, pin in sinks)
    if "SI" in flop_pins and spare_link and not from_port:
        return "spare_si"
    if "SI" in flop_pins:
        if from_port:
            return "port_si"
        return "flop_si" if netlist.is_flop(source) else "other"
    if "D" in flop_pins:
        return "port_d" if from_port else "logic_d"
    return "other"


def classify(netlist):
    """Class and detail of every instance, fill and decap as class 'fill'."""
    result, unknown = {}, []
    for instance, (master, status) in netlist.components.items():
        if master not in netlist.masters:
            raise BreakdownError(f"{instance}: master {master} is in no LEF read")
        if status not in ("PLACED", "FIXED"):
            raise BreakdownError(f"{instance}: not placed ({status})")
        output = netlist.output_net(instance)
        tool = TOOL_NAME.match(instance)
        prefix = tool.group(1) if tool else None

        spare = SPARE_NAME.match(instance)

        if FILL.match(master):
            found = ("fill", master.split("_")[0])
        elif spare:
            found = ("spare", spare.group(1))
        elif TAP.match(master):
            found = ("endcap" if instance.startswith("PHY_EDGE_ROW") else "tap", None)
        elif netlist.masters[master]["class"] == "BLOCK":
            found = ("sram", None)
        elif FLOP.match(master):
            found = ("flop", unit_of(instance))
        elif CLOCK_NAME.match(instance) or CLOCK_GATE.match(master) or \
                (output is not None and netlist.use.get(output) == "CLOCK"):
            found = ("clock", "clock gates" if CLOCK_GATE.match(master) else
                     "inverters" if INVERTER.match(master) else "buffers")
        elif PORT_BUFFER_NAME.match(instance) and BUFFER.match(master):
            found = ("port_buffer", instance.rstrip("0123456789"))
        elif HOLD_NAME.match(instance):
            found = ("hold", hold_path(netlist, instance))
        elif TIE.match(master):
            found = ("tie", None)
        elif INVERTER.match(master) and netlist.on_flop_qn(instance):
            found = ("flop_inverter", origin_of(instance))
        elif prefix in REPAIR_PREFIXES:
            found = ("repair", prefix)
        elif prefix is not None:
            found = None
        elif INVERTER.match(master):
            found = ("inverter", origin_of(instance))
        else:
            found = ("logic", origin_of(instance))

        if found is None:
            unknown.append(f"{instance} ({master})")
        else:
            result[instance] = found
    if unknown:
        shown = ", ".join(unknown[:10])
        raise BreakdownError(f"{len(unknown)} instances left unclassified: {shown}")
    return result


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def read_power(path, components):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: no such file")
    power = {}
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed power")
            if abs(internal + switching + leakage - total) > RELATIVE_TOLERANCE * max(abs(total), 1e-6):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    names = {instance.replace("\\", ""): instance for instance in components}
    missing = set(names) - set(power)
    extra = set(power) - set(names)
    if missing or extra:
        raise BreakdownError(f"{path}: {len(missing)} instances of the DEF missing, "
                             f"{len(extra)} not in the DEF")
    result = {}
    for plain, instance in names.items():
        cell, internal, switching, leakage = power[plain]
        if cell != components[instance][0]:
            raise BreakdownError(f"{path}: {plain} is {cell}, the DEF has {components[instance][0]}")
        result[instance] = (internal, switching, leakage)
    return result


def read_report(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: no such report")
    figures = json.load(open(path)).get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "pad_power_mw"]
    absent = [name for name in wanted if name not in figures]
    if absent:
        raise BreakdownError(f"{path}: no figure {', '.join(absent)}")
    return {name: figures[name] for name in wanted}


def close(a, b):
    return abs(a - b) <= RELATIVE_TOLERANCE * max(abs(a), abs(b), 1.0)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    numeric = [index > 0 and all(NUMBER.match(str(row[index])) for row in rows)
               for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            text.append(str(cell).rjust(width) if numeric[index] else str(cell).ljust(width))
        return " ".join(text).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def milliwatts(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "--"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Placed instances of a build by class, with area and power.")
    parser.add_argument("build", help="build folder holding 11_final.def")
    parser.add_argument("instances", nargs="?", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--report", help="report.json of that run (default: beside its power folder)")
    parser.add_argument("--def", dest="def_file", help="DEF to read (default: BUILD/11_final.def)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"),
                        help="kit folder holding lef/ (default: the ASAP7 kit under FLOW_HOME)")
    parser.add_argument("--max-placed", type=int,
                        help="ceiling on placed instances without fill; a count above it fails")
    parser.add_argument("--growth", type=int,
                        help="instances that a reference build gained from this DEF's stage to its final "
                             "layout; the count plus this projects the final count, which --max-placed judges")
    args = parser.parse_intermixed_args()

    def_file = args.def_file or os.path.join(args.build, "11_final.def")
    masters = read_lef([os.path.join(args.platform, "lef", name) for name in CELL_LEFS])
    components, ports, nets = read_def(def_file)
    netlist = Netlist(components, ports, nets, masters)
    classes = classify(netlist)

    power = None
    if args.instances:
        power = read_power(args.instances, components)
        report_path = args.report or os.path.join(os.path.dirname(os.path.dirname(
            os.path.abspath(args.instances))), "report.json")
        report = read_report(report_path)

    # Sums by class and detail
    def empty():
        return [0, 0.0, 0.0, 0.0, 0.0]

    by_class = collections.defaultdict(empty)
    by_detail = collections.defaultdict(empty)
    for instance, (name, detail) in classes.items():
        size = masters[components[instance][0]]["size"]
        parts = power[instance] if power else (0.0, 0.0, 0.0)
        for key in (name, (name, detail)):
            totals = by_class[key] if key == name else by_detail[key]
            totals[0] += 1
            totals[1] += size
            for index, value in enumerate(parts):
                totals[2 + index] += value

    placed = [by_class[name] for name, _ in CLASSES]
    placed_count = sum(totals[0] for totals in placed)
    placed_area = sum(totals[1] for totals in placed)
    expected = sum(1 for name, _ in classes.values() if name != "fill")
    if placed_count != expected or placed_count + by_class["fill"][0] != len(components):
        raise BreakdownError(f"class counts add to {placed_count}, {expected} instances placed")

    out = []
    out.append(f"Build {os.path.abspath(args.build)}, DEF {os.path.basename(def_file)}.\n")

    out.append("Instances by class, fill and decap apart:\n")
    rows = [[label, count(by_class[name][0]), area(by_class[name][1]),
             percent(by_class[name][0], placed_count)] for name, label in CLASSES]
    rows.append(["Total placed", count(placed_count), area(placed_area), "100.0%"])
    rows.append(["Fill and decap", count(by_class["fill"][0]), area(by_class["fill"][1]), ""])
    out.append(table(["Class", "Instances", "Area (um2)", "Share"], rows))

    def detail_rows(name, labels, power_column):
        rows = []
        for detail, label in labels:
            totals = by_detail[(name, detail)]
            row = [label, count(totals[0]), area(totals[1])]
            if power_column:
                row.append(milliwatts(sum(totals[2:])))
            rows.append(row)
        return rows

    power_header = ["Power (mW)"] if power else []

    units = sorted({detail for name, detail in classes.values() if name == "flop"},
                   key=lambda unit: (-by_detail[("flop", unit)][0], unit))
    out.append("Flops by unit:\n")
    labels = [(unit, f"{unit} ({UNITS[unit]})" if unit in UNITS else unit) for unit in units]
    rows = detail_rows("flop", labels, power)
    rows.append(["Total", count(by_class["flop"][0]), area(by_class["flop"][1])] +
                ([milliwatts(sum(by_class["flop"][2:]))] if power else []))
    out.append(table(["Unit", "Flops", "Area (um2)"] + power_header, rows))

    # Inverter cells by origin, including those counted in other classes
    inverters = collections.defaultdict(lambda: [0, 0, 0])
    for instance, (name, detail) in classes.items():
        if INVERTER.match(components[instance][0]):
            column = {"flop_inverter": 0, "inverter": 1}.get(name, 2)
            inverters[origin_of(instance)][column] += 1
    out.append("Inverter cells by origin, the last column counted in other classes:\n")
    rows = [[origin] + [count(value) for value in values]
            for origin, values in sorted(inverters.items(), key=lambda item: (-sum(item[1]), item[0]))]
    rows.append(["Total"] + [count(sum(values[column] for values in inverters.values())) for column in range(3)])
    out.append(table(["Origin", "At flop outputs", "Other", "Elsewhere"], rows))

    out.append("Clock tree cells:\n")
    labels = [(detail, detail) for detail in ("buffers", "clock gates", "inverters")]
    out.append(table(["Kind", "Cells", "Area (um2)"] + power_header, detail_rows("clock", labels, power)))

    out.append("Timing repair cells by name prefix:\n")
    rows = []
    for prefix, meaning in REPAIR_PREFIXES.items():
        totals = by_detail[("repair", prefix)]
        if totals[0]:
            rows.append([prefix, count(totals[0]), area(totals[1])] +
                        ([milliwatts(sum(totals[2:]))] if power else []) + [meaning])
    out.append(table(["Prefix", "Cells", "Area (um2)"] + power_header + ["Cells of"], rows)
               if rows else "No timing repair cells.\n")

    out.append("Hold buffers by the path they delay:\n")
    rows = detail_rows("hold", HOLD_PATHS, power)
    rows.append(["Total", count(by_class["hold"][0]), area(by_class["hold"][1])] +
                ([milliwatts(sum(by_class["hold"][2:]))] if power else []))
    out.append(table(["Path", "Buffers", "Area (um2)"] + power_header, rows))

    if power:
        out.extend(power_tables(by_class, by_detail, report))

    spares = sorted({detail for name, detail in classes.values() if name == "spare"})
    if spares:
        out.append("Spare cells by function:\n")
        rows = detail_rows("spare", [(detail, detail) for detail in spares], power)
        rows.append(["Total", count(by_class["spare"][0]), area(by_class["spare"][1])] +
                    ([milliwatts(sum(by_class["spare"][2:]))] if power else []))
        out.append(table(["Function", "Cells", "Area (um2)"] + power_header, rows))

    judged = placed_count
    if args.growth is not None:
        judged = placed_count + args.growth
        out.append(f"Projected final count: {placed_count:,} placed now plus {args.growth:,} grown "
                   f"by the reference build from this stage, {judged:,}")
    if args.max_placed is not None:
        verdict = "PASS" if judged <= args.max_placed else "FAIL"
        what = "Projected final instances" if args.growth is not None else "Placed instances"
        out.append(f"{what} without fill: {judged:,} of at most {args.max_placed:,}: {verdict}")

    print("\n".join(out))
    return 0 if args.max_placed is None or judged <= args.max_placed else 1


def power_tables(by_class, by_detail, report):
    sums = [sum(by_class[name][index] for name, _ in CLASSES + [("fill", "")]) for index in (2, 3, 4)]
    instance_total = sum(sums)
    sram = by_class["sram"]
    sram_liberty = sum(sram[2:])
    added = report["power_mw"] - instance_total
    checks = [
        ("internal_power_mw", sums[0], report["internal_power_mw"]),
        ("switching_power_mw", sums[1], report["switching_power_mw"]),
        ("leakage_power_mw", sums[2], report["leakage_power_mw"]),
        ("macro_power_mw", sram_liberty + added, report["macro_power_mw"]),
        ("power_mw", instance_total + added, report["power_mw"]),
        ("clock_power_mw", sum(by_class["clock"][2:]), report["clock_power_mw"]),
        ("sequential_power_mw", sum(by_class["flop"][2:]) + sum(
            sum(by_detail[("spare", function)][2:]) for function in ("flop", "ringflop")),
         report["sequential_power_mw"]),
        ("power_mw by group", report["clock_power_mw"] + report["sequential_power_mw"] +
         report["combinational_power_mw"] + report["macro_power_mw"] + report["pad_power_mw"],
         report["power_mw"]),
    ]
    for name, ours, theirs in checks:
        if not close(ours, theirs):
            raise BreakdownError(f"{name}: instances add to {ours:.6f} mW, the report gives {theirs:.6f} mW")
    if added < -RELATIVE_TOLERANCE or (added > RELATIVE_TOLERANCE and not sram[0]):
        raise BreakdownError(f"{added:.6f} mW of the report's total is in no instance")

    cells_total = instance_total - sram_liberty
    out = ["Power in the workload run by class, with each class's share of the "
           "standard cells and of the whole:\n"]
    rows = []
    for name, label in CLASSES + [("fill", "Fill and decap")]:
        if name == "sram":
            continue
        totals = by_class[name]
        rows.append([label] + [milliwatts(value) for value in totals[2:]] +
                    [milliwatts(sum(totals[2:])), percent(sum(totals[2:]), cells_total),
                     percent(sum(totals[2:]), report["power_mw"])])
    cell_parts = [sums[index] - sram[2 + index] for index in range(3)]
    rows.append(["Standard cells"] + [milliwatts(value) for value in cell_parts] +
                [milliwatts(cells_total), "100.0%", percent(cells_total, report["power_mw"])])
    rows.append(["SRAMs, Liberty"] + [milliwatts(value) for value in sram[2:]] +
                [milliwatts(sram_liberty), "", percent(sram_liberty, report["power_mw"])])
    rows.append(["SRAMs, estimate added", "", "", "", milliwatts(added), "", percent(added, report["power_mw"])])
    rows.append(["Total"] + [milliwatts(value) for value in sums] +
                [milliwatts(report["power_mw"]), "", "100.0%"])
    out.append(table(["Class", "Internal", "Switching", "Leakage", "Total (mW)", "Of cells", "Of all"], rows))

    out.append("Sums of the instances against the run's report:\n")
    rows = [[name, f"{ours:.4f}", f"{theirs:.4f}"] for name, ours, theirs in checks]
    out.append(table(["Figure", "Instances (mW)", "Report (mW)"], rows))
    return out


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"instance_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
