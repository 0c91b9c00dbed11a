#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cells of a layout against their plan
# ==============================================================================

import argparse
import bisect
import collections
import os
import re
import sys

# Function, master, cells an island and the tie net of its inputs
FUNCTIONS = [
    ("flop",     "SDFHx1_ASAP7_75t_R",  2, "tielo"),
    ("nand2",    "NAND2x1_ASAP7_75t_R", 4, "tiehi"),
    ("nor2",     "NOR2x1_ASAP7_75t_R",  2, "tielo"),
    ("inv",      "INVx1_ASAP7_75t_R",   2, "tielo"),
    ("aoi22",    "AOI22x1_ASAP7_75t_R", 1, "tiehi"),
    ("oai22",    "OAI22x1_ASAP7_75t_R", 1, "tielo"),
    ("xnor2",    "XNOR2x1_ASAP7_75t_R", 1, "tielo"),
    ("buf",      "BUFx4_ASAP7_75t_R",   1, "tielo"),
    ("hold",     "HB1xp67_ASAP7_75t_R", 1, "tielo"),
    ("tiehi",    "TIEHIx1_ASAP7_75t_R", 1, None),
    ("tielo",    "TIELOx1_ASAP7_75t_R", 1, None),
    ("ringflop", "SDFHx1_ASAP7_75t_R",  2, "tielo"),
]
MASTER = {name: master for name, master, _, _ in FUNCTIONS}
PER_ISLAND = {name: count for name, _, count, _ in FUNCTIONS}
TIE_OF = {name: tie for name, _, _, tie in FUNCTIONS}
FLOPS = ("flop", "ringflop")
TIES = ("tiehi", "tielo")
GATES = [name for name, _, _, _ in FUNCTIONS if name not in FLOPS + TIES]
SERVED = ["flop"] + GATES

SOUTH_ISLANDS = [f"s{index:02d}" for index in range(16)]
CHANNEL_ISLANDS = [f"c{channel}{island}" for channel in range(4) for island in range(2)]
WEST_ISLANDS = [f"w{index:02d}" for index in range(3)]
ISLANDS = SOUTH_ISLANDS + CHANNEL_ISLANDS + WEST_ISLANDS

SPARE_NAME = re.compile(r"^spare_([a-z]\d\d)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATED = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NUMBER = re.compile(r"^([-+]?[\d,.]+%?|--|)$")

DEFAULT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram_256x128.lef"]

SHOWN_PER_REASON = 12


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF")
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
                macro["pins"][pin] = ["INOUT", "SIGNAL"]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin][0] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin][1] = words[1].rstrip(";")
    for name, macro in masters.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    if not masters:
        raise InputError("no LEF macros read")
    return masters


def signal_pins(macro, direction):
    return [pin for pin, (way, use) in macro["pins"].items()
            if way == direction and use not in ("POWER", "GROUND")]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.scale = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.net_of = {}
        self.port_net = {}
        self.plain_names = None
        self.connections = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read()
        self.connect()

    def fail(self, text):
        raise InputError(f"{self.path}: {text}")

    def read(self):
        if not os.path.isfile(self.path):
            self.fail("no such DEF")
        declared, ended = {}, False
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit():
                        self.fail(f"unparsed line '{line.strip()[:80]}'")
                    declared[keyword] = int(words[1])
                if keyword == "UNITS":
                    self.scale = int(words[3])
                elif keyword == "ROW":
                    self.read_row(words, line)
                elif keyword == "COMPONENTS":
                    self.read_components(lines)
                elif keyword == "PINS":
                    self.read_ports(lines)
                elif keyword == "NETS":
                    self.read_nets(lines)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
        if not ended:
            self.fail("no END DESIGN, the file is cut short")
        if self.scale is None:
            self.fail("no UNITS DISTANCE MICRONS")
        found = {"COMPONENTS": self.components, "PINS": self.ports, "NETS": self.connections}
        for section, items in found.items():
            if section not in declared:
                self.fail(f"no {section} section")
            if declared[section] != len(items):
                self.fail(f"{len(items)} {section} read, {declared[section]} declared")
        self.rows = [tuple(value / self.scale for value in row[:3]) + row[3:] for row in self.rows]

    def read_row(self, words, line):
        try:
            x, y = int(words[3]), int(words[4])
            columns, lines, step = int(words[7]), int(words[9]), int(words[11])
        except (IndexError, ValueError):
            self.fail(f"unparsed row '{line.strip()[:80]}'")
        if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or lines != 1:
            self.fail(f"unparsed row '{line.strip()[:80]}'")
        self.rows.append((x, x + columns * step, y, words[1]))

    def statements(self, lines, section):
        text = []
        for line in lines:
            stripped = line.strip()
            if not text and stripped.startswith("END "):
                if stripped != f"END {section}":
                    self.fail(f"'{stripped}' inside {section}")
                return
            if stripped:
                text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text)
                text = []
        self.fail(f"file ends inside {section}")

    def read_components(self, lines):
        for text in self.statements(lines, "COMPONENTS"):
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                self.fail(f"unparsed component '{text[:80]}'")
            placed = PLACEMENT.search(text)
            if placed:
                status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
            elif "UNPLACED" in fields:
                status, x, y, orient = "UNPLACED", None, None, None
            else:
                self.fail(f"unparsed component '{text[:80]}'")
            if fields[2] not in self.masters:
                self.fail(f"{fields[1]}: master {fields[2]} is in no LEF read")
            self.components[fields[1]] = (fields[2], status, x, y, orient)

    def read_ports(self, lines):
        for text in self.statements(lines, "PINS"):
            fields = text.split()
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
            if len(fields) < 2 or fields[0] != "-" or not direction:
                self.fail(f"unparsed pin '{text[:80]}'")
            self.ports[fields[1]] = direction.group(1)

    def read_nets(self, lines):
        """Connections of each net. Routing is skipped because it is most of a routed DEF."""
        name, head, routed = None, [], False
        for line in lines:
            stripped = line.strip()
            if name is None:
                if not stripped:
                    continue
                if stripped.startswith("END "):
                    if stripped != "END NETS":
                        self.fail(f"'{stripped}' inside NETS")
                    return
                if not stripped.startswith("- "):
                    self.fail(f"unparsed net line '{stripped[:80]}'")
                words = stripped.split(None, 2)
                if len(words) < 2:
                    self.fail(f"unparsed net line '{stripped[:80]}'")
                name, rest, head, routed = words[1], (words[2] if len(words) > 2 else ""), [], False
            else:
                rest = stripped
            if not routed:
                before, plus, _ = rest.partition("+")
                head.append(before)
                routed = bool(plus)
            if stripped.endswith(";"):
                text = " ".join(head)
                connections = CONNECTION.findall(text)
                if CONNECTION.sub("", text).strip(" ;"):
                    self.fail(f"net {name}: unparsed connections '{text.strip()[:80]}'")
                if name in self.connections:
                    self.fail(f"net {name} declared twice")
                self.connections[name] = connections
                name = None
        self.fail("file ends inside NETS")

    def connect(self):
        for net, connections in self.connections.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in self.ports:
                        self.fail(f"net {net}: no port {pin}")
                    self.port_net[pin] = net
                    outgoing = self.ports[pin] == "INPUT"
                else:
                    if instance not in self.components:
                        self.fail(f"net {net}: no instance {instance}")
                    pins = self.masters[self.components[instance][0]]["pins"]
                    if pin not in pins:
                        self.fail(f"net {net}: {self.components[instance][0]} has no pin {pin}")
                    if (instance, pin) in self.net_of:
                        self.fail(f"{instance} {pin} on nets {self.net_of[(instance, pin)]} and {net}")
                    self.net_of[(instance, pin)] = net
                    outgoing = pins[pin][0] == "OUTPUT"
                # A second driver is kept as a load, so a spare output tied onto
                # a driven net is reported as loaded rather than stopping the read.
                if outgoing and net not in self.driver:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    # Geometry in microns
    def outline(self, instance):
        master, _, x, y, orient = self.components[instance]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x / self.scale, y / self.scale
        return x0, y0, x0 + width, y0 + height

    def centre(self, instance):
        x0, y0, x1, y1 = self.outline(instance)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def master(self, instance):
        return self.components[instance][0]

    def by_plain(self):
        if self.plain_names is None:
            self.plain_names = {name.replace("\\", ""): name for name in self.components}
        return self.plain_names

    def is_macro(self, instance):
        return self.masters[self.master(instance)]["class"] == "BLOCK"

    def placed(self, instance):
        return self.components[instance][1] != "UNPLACED"

    def output_nets(self, instance):
        macro = self.masters[self.master(instance)]
        return [self.net_of[(instance, pin)] for pin in signal_pins(macro, "OUTPUT")
                if (instance, pin) in self.net_of]

    def tree(self, net, passes):
        """Nets reached from a net through cells whose master matches passes, each with
        the parities of the inverters on the way."""
        reached = collections.defaultdict(set)
        todo = [(net, 0)] if net is not None else []
        while todo:
            net, parity = todo.pop()
            if parity in reached[net]:
                continue
            reached[net].add(parity)
            for instance, _ in self.loads[net]:
                if instance == "PIN" or not passes.match(self.master(instance)):
                    continue
                flipped = parity ^ (INVERTER.match(self.master(instance)) is not None)
                for output in self.output_nets(instance):
                    todo.append((output, flipped))
        return reached

    def source(self, net):
        """Driver of a net behind buffers and inverters, with the parity of the inverters."""
        driver, parity, seen = self.driver.get(net), 0, set()
        while driver is not None and driver[0] != "PIN" and driver[0] not in seen:
            master = self.master(driver[0])
            inputs = signal_pins(self.masters[master], "INPUT")
            if not REPEATER.match(master) or len(inputs) != 1:
                break
            seen.add(driver[0])
            parity ^= INVERTER.match(master) is not None
            driver = self.driver.get(self.net_of.get((driver[0], inputs[0])))
        return driver, parity


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such scan chain table")
    place = {}
    members = collections.defaultdict(dict)
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                raise InputError(f"{path}:{number}: unparsed row")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            if instance in place or position in members[chain]:
                raise InputError(f"{path}:{number}: {instance} or chain {chain} position {position} listed twice")
            place[instance] = (chain, position)
            members[chain][position] = instance
    for chain, positions in members.items():
        if sorted(positions) != list(range(len(positions))):
            raise InputError(f"{path}: chain {chain} has gaps in its positions")
    if not place:
        raise InputError(f"{path}: no scan chains")
    return place, members


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

class Regions:
    """Rows by region: the channels between SRAMs, the west column, the south rows."""

    def __init__(self, layout):
        macros = sorted(layout.outline(name) for name in layout.components
                        if layout.is_macro(name) and layout.placed(name))
        if not macros:
            layout.fail("no placed macros to find the channels by")
        if not layout.rows:
            layout.fail("no rows")
        ys = sorted({row[2] for row in layout.rows})
        self.pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0.27)
        gaps = [(left[2], right[0]) for left, right in zip(macros, macros[1:]) if right[0] > left[2]]
        west, east = macros[0][0], max(macro[2] for macro in macros)

        def gap_of(row):
            for index, (x0, x1) in enumerate(gaps):
                if row[0] >= x0 - 1e-6 and row[1] <= x1 + 1e-6:
                    return index
            return None

        used = sorted({gap_of(row) for row in layout.rows} - {None})
        self.channels = len(used)
        self.rows = collections.defaultdict(list)
        for row in layout.rows:
            gap = gap_of(row)
            if gap is not None:
                region = f"channel {used.index(gap)}"
            elif row[1] <= west + 1e-6:
                region = "west column"
            elif row[0] >= east - 1e-6:
                region = "east column"
            else:
                region = "south"
            self.rows[round(row[2], 3)].append((row[0], row[1], region))

    def region_of(self, outline):
        """Region of the rows under a cell, None when it is off the rows or on two regions."""
        x0, y0, x1, y1 = outline
        found = set()
        y = y0
        while y < y1 - 1e-6:
            regions = [region for left, right, region in self.rows.get(round(y, 3), [])
                       if left <= x0 + 1e-6 and x1 <= right + 1e-6]
            if not regions:
                return None
            found.update(regions)
            y += self.pitch
        return found.pop() if len(found) == 1 else None


# ------------------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------------------

class PointIndex:
    """Points by row for nearest-neighbour queries in Manhattan distance."""

    def __init__(self, points):
        rows = collections.defaultdict(list)
        for x, y, name in points:
            rows[y].append((x, name))
        self.ys = sorted(rows)
        self.rows = [sorted(rows[y]) for y in self.ys]
        self.xs = [[x for x, _ in row] for row in self.rows]

    def nearest(self, x, y, within=float("inf")):
        best, found = within, None
        above = bisect.bisect_left(self.ys, y)
        below = above - 1
        while True:
            up = self.ys[above] - y if above < len(self.ys) else None
            down = y - self.ys[below] if below >= 0 else None
            if up is not None and (down is None or up <= down):
                index, gap, above = above, up, above + 1
            elif down is not None:
                index, gap, below = below, down, below - 1
            else:
                break
            if gap > best:
                break
            xs = self.xs[index]
            at = bisect.bisect_left(xs, x)
            for candidate in (at - 1, at):
                if 0 <= candidate < len(xs):
                    distance = gap + abs(xs[candidate] - x)
                    if distance <= best:
                        best, found = distance, self.rows[index][candidate][1]
        return (best, found) if found is not None else (None, None)


def farthest(cells, targets):
    """Largest distance from a cell to its nearest target, with both names."""
    index = PointIndex(targets)
    worst = (-1.0, None, None)
    for x, y, name in cells:
        distance, target = index.nearest(x, y)
        if target is not None and distance > worst[0]:
            worst = (distance, name, target)
    return worst if worst[1] is not None else (None, None, None)


# ------------------------------------------------------------------------------
# Report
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


def microns(value):
    return "--" if value is None else f"{value:.1f}"


def plain(name):
    return name.replace("\\", "") if name else "--"


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "(no unit)"
    unit = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", unit)


class Faults:
    def __init__(self):
        self.by_reason = collections.OrderedDict()

    def add(self, reason, detail):
        self.by_reason.setdefault(reason, []).append(detail)

    def count(self):
        return sum(len(details) for details in self.by_reason.values())

    def lines(self):
        out = []
        for reason, details in self.by_reason.items():
            for detail in details[:SHOWN_PER_REASON]:
                out.append(f"FAIL {reason}: {detail}")
            if len(details) > SHOWN_PER_REASON:
                out.append(f"FAIL {reason}: {len(details) - SHOWN_PER_REASON} more like these")
        return out


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def spares_of(layout, faults, label):
    """Spares of a DEF by name, as (island, function, index)."""
    spares = {}
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in ISLANDS or match.group(2) not in MASTER:
            faults.add("count differs from the plan", f"{name} in the {label} DEF is no planned island and function")
            continue
        island, function, index = match.group(1), match.group(2), int(match.group(3))
        spares[name] = (island, function, index)
        master, status = layout.components[name][:2]
        if master != MASTER[function]:
            faults.add("spare of the wrong master", f"{name} is {master} in the {label} DEF, {MASTER[function]} planned")
        if status not in ("FIXED", "FIRM"):
            faults.add("spare not fixed", f"{name} is {status} in the {label} DEF")
    return spares


def ring_islands(layout, spares, ring_points, wanted, faults):
    """The ring flops must stand by the islands nearest the ring's registers on
    average (Manhattan distance from each register to an island's centre, the
    centre of the box of its cells other than ring flops), as the spare stage
    chose them. Each ring flop stands by the island whose centre is nearest it."""
    boxes = {}
    for name, (island, function, _) in spares.items():
        if function == "ringflop" or not layout.placed(name):
            continue
        x0, y0, x1, y1 = layout.outline(name)
        box = boxes.get(island, (x0, y0, x1, y1))
        boxes[island] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    centres = {island: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for island, box in boxes.items()}
    if not ring_points or not centres:
        faults.add("ring flops not by the nearest islands", "no ring registers or no island centres to rank")
        return []
    mean = {island: sum(abs(x - cx) + abs(y - cy) for x, y, _ in ring_points) / len(ring_points)
            for island, (cx, cy) in centres.items()}
    ranked = sorted(mean, key=lambda island: (mean[island], island))
    nearest = ranked[:wanted]
    standing = collections.defaultdict(list)
    for name, (_, function, _) in sorted(spares.items()):
        if function != "ringflop" or not layout.placed(name):
            continue
        x, y = layout.centre(name)
        island = min(centres, key=lambda item: (abs(x - centres[item][0]) + abs(y - centres[item][1]), item))
        standing[island].append(name)
        if island not in nearest:
            faults.add("ring flops not by the nearest islands",
                       f"{name} stands by island {island}, ranked {ranked.index(island) + 1} by mean distance "
                       f"from the ring registers; the {wanted} nearest are {', '.join(nearest)}")
    for island in nearest:
        if not standing[island]:
            faults.add("ring flops not by the nearest islands",
                       f"island {island}, ranked {ranked.index(island) + 1}, has no ring flop beside it")
    rows = [[rank, island, f"{mean[island]:.1f}", len(standing[island])]
            for rank, island in enumerate(ranked[:wanted + 3], 1)]
    return [f"Islands by mean distance from the {len(ring_points)} ring registers to their centres "
            f"(the {wanted} nearest must hold the ring flops), nearest first:\n",
            table(["Rank", "Island", "Mean (um)", "Ring flops by it"], rows)]


def check_counts(spares, faults, label, ring_islands):
    found = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (island, function, index) in spares.items():
        found[island][function].append(index)
    with_ring = [island for island in ISLANDS if found[island]["ringflop"]]
    if len(with_ring) != ring_islands:
        faults.add("count differs from the plan",
                   f"{len(with_ring)} islands hold ring flops in the {label} DEF, {ring_islands} planned")
    for island in ISLANDS:
        if not any(found[island].values()):
            faults.add("count differs from the plan", f"island {island} has no spares in the {label} DEF")
            continue
        for function in MASTER:
            planned = PER_ISLAND[function] if function != "ringflop" or island in with_ring else 0
            indices = sorted(found[island][function])
            if indices != list(range(planned)):
                faults.add("count differs from the plan",
                           f"island {island} has {len(indices)} {function} in the {label} DEF "
                           f"(indices {','.join(map(str, indices)) or 'none'}), {planned} planned")
    return found


def check_connections(layout, spares, faults, label, clocks, scan_enable, chains):
    checked = collections.Counter()
    ties = {}
    for name, (island, function, _) in spares.items():
        if function in TIES:
            for net in layout.output_nets(name):
                ties[net] = (island, function)
    trees, gated = {}, {}
    for port in set(clocks.values()):
        root = layout.port_net.get(port)
        trees[port] = layout.tree(root, REPEATER)
        gated[port] = set(layout.tree(root, GATED)) - set(trees[port])

    # Repair rebuffers scan_en with inverter pairs as well as buffers, so SE
    # must be reached through an even count of inverters.
    enables = {net for net, parities in layout.tree(layout.port_net.get(scan_enable), REPEATER).items()
               if 0 in parities}
    if not enables:
        faults.add("scan enable not from its port", f"no port {scan_enable} in the {label} DEF")

    for name, (island, function, _) in sorted(spares.items()):
        macro = layout.masters[layout.master(name)]
        inputs = signal_pins(macro, "INPUT")
        if function in FLOPS:
            port = clocks[function]
            clock = layout.net_of.get((name, "CLK"))
            if clock is None or clock not in layout.driver:
                faults.add("flop unclocked", f"{name} CLK in the {label} DEF")
            elif clock in gated[port]:
                faults.add("flop on a gated clock", f"{name} CLK on {plain(clock)} in the {label} DEF")
            elif clock not in trees[port]:
                faults.add("flop off its clock tree", f"{name} CLK on {plain(clock)}, not on the tree of {port} "
                           f"in the {label} DEF")
            enable = layout.net_of.get((name, "SE"))
            if enable not in enables:
                faults.add("scan enable not from its port", f"{name} SE on {plain(enable)} in the {label} DEF")
            check_links(layout, name, chains, faults, label)
            checked["flop clocks"] += 1
            checked["flop scan enables"] += 1
            checked["flop scan links"] += 1
            inputs = ["D"]
        elif function in TIES:
            continue

        for pin in inputs:
            checked["inputs on tie nets"] += 1
            net = layout.net_of.get((name, pin))
            tie = ties.get(net)
            if net is None:
                faults.add("input not on a tie net of its island", f"{name} {pin} unconnected in the {label} DEF")
            elif tie is None or tie[0] != island:
                driver = layout.driver.get(net)
                source = f"driven by {plain(driver[0])} {driver[1]}" if driver else "undriven"
                faults.add("input not on a tie net of its island",
                           f"{name} {pin} on {plain(net)} ({source}) in the {label} DEF")
            elif tie[1] != TIE_OF[function]:
                faults.add("input on the wrong tie net",
                           f"{name} {pin} on the {tie[1]} net of {island}, {TIE_OF[function]} planned, "
                           f"in the {label} DEF")

        if function not in FLOPS:
            checked["gate outputs"] += 1
            for net in layout.output_nets(name):
                others = [item for item in layout.connections[net] if item[0] != name]
                if others:
                    shown = ", ".join(f"{plain(instance)} {pin}" for instance, pin in others[:3])
                    faults.add("output loaded", f"{name} drives {plain(net)} to {shown} in the {label} DEF")
    return checked


def check_links(layout, name, chains, faults, label):
    """SI and QN of a spare flop against its neighbours in the chain table."""
    chain_of, members = chains
    if name not in chain_of:
        return
    chain, position = chain_of[name]
    by_plain = layout.by_plain()
    before = members[chain].get(position - 1)
    after = members[chain].get(position + 1)

    driver, parity = layout.source(layout.net_of.get((name, "SI")))
    if before is None:
        linked = driver is not None and driver[0] == "PIN" and not parity
    else:
        linked = driver == (by_plain.get(before), "QN") and not parity
    if not linked:
        shown = "nothing" if driver is None else f"{plain(driver[0])} {driver[1]}" + (" inverted" if parity else "")
        faults.add("flop off a chain", f"{name} SI from {shown} in the {label} DEF, "
                   f"the chain table has {before or 'the scan-in port'} before it")

    if after is None:
        reached = layout.tree(layout.net_of.get((name, "QN")), REPEATER)
        ports = [net for net, parities in reached.items() if 0 in parities
                 and any(instance == "PIN" for instance, _ in layout.loads[net])]
        if not ports:
            faults.add("flop off a chain", f"{name} QN reaches no scan-out port in the {label} DEF")
    elif after in by_plain:
        driver, parity = layout.source(layout.net_of.get((by_plain[after], "SI")))
        if driver != (name, "QN") or parity:
            faults.add("flop off a chain", f"{after} SI not from {name} QN in the {label} DEF")


def check_fixed(placed, final, placed_spares, final_spares, faults):
    """Spares of both DEFs in the same place, master and orientation, and how many were compared."""
    for label, spares, other in (("final", placed_spares, final_spares), ("placed", final_spares, placed_spares)):
        missing = collections.defaultdict(list)
        for name, (island, _, _) in spares.items():
            if name not in other:
                missing[island].append(name)
        for island, names in sorted(missing.items()):
            faults.add(f"spare missing from the {label} DEF",
                       f"{len(names)} of island {island}, first {min(names)}")
    for name in sorted(set(placed_spares) & set(final_spares)):
        before, after = placed.components[name], final.components[name]
        if before[0] != after[0]:
            faults.add("spare changed master", f"{name} {before[0]} to {after[0]}")
        if (before[2], before[3]) != (after[2], after[3]):
            faults.add("spare moved", f"{name} from ({before[2]} {before[3]}) to ({after[2]} {after[3]})")
        if before[4] != after[4]:
            faults.add("spare changed orientation", f"{name} {before[4]} to {after[4]}")
    return len(set(placed_spares) & set(final_spares))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Checks the spare cells of a placed and a final DEF against the plan.")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--final", required=True, help="final routed DEF")
    parser.add_argument("--chains", required=True, help="scan chain table (chain, position, instance)")
    parser.add_argument("--lef", action="append",
                        help="cell or macro LEF, repeated (default: the kit's cell LEFs and the SRAM)")
    parser.add_argument("--report", help="report file (default: standard output only)")
    parser.add_argument("--limit", type=float, default=40.0, help="largest distance to a spare in um")
    parser.add_argument("--ring-islands", type=int, default=2, help="islands that hold ring flops")
    parser.add_argument("--ring-chain", type=int, default=15, help="scan chain of the ring clock")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in DEFAULT_LEFS]
    faults = Faults()
    try:
        out = body(args, lefs, faults)
    except (InputError, OSError, ValueError, UnicodeDecodeError) as error:
        out = []
        faults.add("unreadable input", str(error))

    out.extend(faults.lines())
    total = faults.count()
    out.append(f"spare check: FAIL ({total} faults)" if total else "spare check: all passed")
    text = "\n".join(out) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
        print("\n".join(line for line in out if line.startswith(("FAIL", "spare check:"))))
    else:
        print(text, end="")
    return 1 if total else 0


def body(args, lefs, faults):
    masters = read_lef(lefs)
    placed = Layout(args.placed, masters)
    final = Layout(args.final, masters)
    chain_of, chains = read_chains(args.chains)
    regions = Regions(final)
    clocks = {"flop": args.clock, "ringflop": args.ring_clock}
    limit = args.limit

    placed_spares = spares_of(placed, faults, "placed")
    final_spares = spares_of(final, faults, "final")
    if not placed_spares:
        faults.add("no spares", f"none in the placed DEF {args.placed}")
    if not final_spares:
        faults.add("no spares", f"none in the final DEF {args.final}")
    found = check_counts(placed_spares, faults, "placed", args.ring_islands)
    check_counts(final_spares, faults, "final", args.ring_islands)
    compared = check_fixed(placed, final, placed_spares, final_spares, faults)
    checked = [check_connections(layout, spares, faults, label, clocks, args.scan_enable, (chain_of, chains))
               for layout, spares, label in ((placed, placed_spares, "placed"), (final, final_spares, "final"))]

    out = [f"Placed DEF {os.path.abspath(args.placed)}, final DEF {os.path.abspath(args.final)}, "
           f"scan chains {os.path.abspath(args.chains)}.\n"]

    # Counts by island and function
    functions = list(MASTER)
    out.append("Spares of the placed DEF by island and function:\n")
    rows = []
    totals = collections.Counter()
    for island in ISLANDS:
        counts = [len(found[island][function]) for function in functions]
        totals.update(dict(zip(functions, counts)))
        rows.append([island] + counts + [sum(counts)])
    rows.append(["Total"] + [totals[function] for function in functions] + [sum(totals.values())])
    planned = [PER_ISLAND[function] * (args.ring_islands if function == "ringflop" else len(ISLANDS))
               for function in functions]
    rows.append(["Plan"] + planned + [sum(planned)])
    out.append(table(["Island"] + functions + ["Total"], rows))

    # Islands, boxes and regions
    members = collections.defaultdict(list)
    for name, (island, _, _) in placed_spares.items():
        if placed.placed(name):
            members[island].append(name)
    out.append(f"Islands by the region of their rows ({regions.channels} channels found between SRAMs) "
               "and their bounding boxes in um:\n")
    rows = []
    for island in ISLANDS:
        planned = {"s": "south", "c": f"channel {island[1]}", "w": "west column"}[island[0]]
        if not members[island]:
            rows.append([island, planned, "--", 0, "--", "--", "--", "--"])
            continue
        outlines = {name: placed.outline(name) for name in members[island]}
        where = {name: regions.region_of(outline) for name, outline in outlines.items()}
        names = sorted({region or "off the rows" for region in where.values()})
        box = [min(item[0] for item in outlines.values()), max(item[2] for item in outlines.values()),
               min(item[1] for item in outlines.values()), max(item[3] for item in outlines.values())]
        rows.append([island, planned, ", ".join(names), len(members[island])] + [f"{value:.2f}" for value in box])
        if island.startswith("c"):
            outside = sorted(name for name, region in where.items() if region != planned)
            if outside:
                faults.add("channel island outside its channel",
                           f"{island}: {len(outside)} cells off the rows of {planned}, first {outside[0]} "
                           f"in {where[outside[0]] or 'no row'}")
    out.append(table(["Island", "Planned", "Found", "Cells", "x from", "x to", "y from", "y to"], rows))

    # Connections checked
    out.append(f"Connections checked in each DEF, with {compared} spares found in both "
               "and compared for place, master and orientation:\n")
    rows = [[item, checked[0][item], checked[1][item]]
            for item in ("inputs on tie nets", "gate outputs", "flop clocks", "flop scan enables", "flop scan links")]
    out.append(table(["Check", "Placed DEF", "Final DEF"], rows))

    # Reach of each function
    functional = [name for name in final.components
                  if name not in final_spares and final.placed(name)
                  and not PHYSICAL.match(final.master(name)) and not final.is_macro(name)]
    cells = [final.centre(name) + (name,) for name in functional]
    spare_points = collections.defaultdict(list)
    for name, (_, function, _) in placed_spares.items():
        if placed.placed(name):
            spare_points[function].append(placed.centre(name) + (name,))
    out.append(f"Largest distance from a functional cell of the final DEF ({len(cells):,} cells) "
               f"to the nearest spare of each function, against {limit:g} um:\n")
    rows = []
    for function in SERVED:
        distance, cell, spare = farthest(cells, spare_points[function])
        verdict = "PASS" if distance is not None and distance <= limit else "FAIL"
        rows.append([function, len(spare_points[function]), microns(distance), plain(cell), plain(spare), verdict])
        if verdict == "FAIL":
            faults.add("spare too far", f"{function}: {plain(cell)} is {microns(distance)} um from {plain(spare)}"
                       if distance is not None else f"{function}: no placed spares")
    out.append(table(["Function", "Spares", "Farthest (um)", "Farthest cell", "Nearest spare", "Verdict"], rows))

    # Ring node registers and their flops
    plain_final = final.by_plain()
    ring = [plain_final[name] for name in chains.get(args.ring_chain, {}).values()
            if name in plain_final and plain_final[name] not in final_spares]
    if not ring:
        faults.add("ring flop too far", f"no functional flops on chain {args.ring_chain} in the final DEF")
    ring_points = [final.centre(name) + (name,) for name in ring]
    index = PointIndex(spare_points["ringflop"])
    served = {name: [] for _, _, name in spare_points["ringflop"]}
    if ring and not served:
        faults.add("ring flop too far", "no placed ring flops")
    for x, y, name in ring_points if served else []:
        distance, spare = index.nearest(x, y)
        served[spare].append((distance, name))
    out.append(f"Ring node registers ({len(ring)} functional flops on chain {args.ring_chain}) "
               f"by their nearest ring flop, against {limit:g} um:\n")
    rows = []
    for spare in sorted(served):
        if not served[spare]:
            rows.append([spare, 0, "--", "--", "--"])
            continue
        distance, register = max(served[spare])
        verdict = "PASS" if distance <= limit else "FAIL"
        rows.append([spare, len(served[spare]), microns(distance), plain(register), verdict])
        if verdict == "FAIL":
            faults.add("ring flop too far", f"{plain(register)} is {microns(distance)} um from {spare}")
    out.append(table(["Ring flop", "Registers", "Farthest (um)", "Farthest register", "Verdict"], rows)
               if rows else "No ring flops placed.\n")
    out.extend(ring_islands(final, final_spares, ring_points, args.ring_islands, faults))

    # Spares within reach of each unit
    units = collections.defaultdict(list)
    for x, y, name in cells:
        unit = unit_of(name)
        if unit != "(no unit)":
            units[unit].append((x, y, name))
    out.append(f"Spares within {limit:g} um of a placed cell of each unit:\n")
    rows = []
    for unit in sorted(units, key=lambda item: (-len(units[item]), item)):
        index = PointIndex(units[unit])
        counts = []
        for function in SERVED + ["ringflop"]:
            counts.append(sum(1 for x, y, _ in spare_points[function] if index.nearest(x, y, limit)[1] is not None))
        rows.append([unit, f"{len(units[unit]):,}"] + counts)
    out.append(table(["Unit", "Cells"] + SERVED + ["ringflop"], rows))

    # Scan links of the spare flops
    out.append("Scan links of the spare flops, with the kind of cell on either side:\n")
    rows = []

    def kind(chain, position):
        name = chains[chain].get(position)
        if name is None:
            return "port"
        return "spare" if name.startswith("spare_") else "functional"

    for name, (island, function, index) in sorted(placed_spares.items()):
        if function not in FLOPS:
            continue
        place = chain_of.get(name)
        if place is None:
            faults.add("flop off a chain", name)
            rows.append([name, "--", "--", "--", "--", "--"])
            continue
        chain, position = place
        partner = f"spare_{island}_{function}_{1 - index}"
        beside = chain_of.get(partner)
        together = beside is not None and beside[0] == chain and abs(beside[1] - position) == 1
        if not together:
            faults.add("flop not beside its island partner",
                       f"{name} at chain {chain} position {position}, {partner} at "
                       + (f"chain {beside[0]} position {beside[1]}" if beside else "no chain"))
        if (chain == args.ring_chain) != (function == "ringflop"):
            faults.add("flop off a chain", f"{name} ({function}) on chain {chain}, the ring clock's chain "
                       f"is {args.ring_chain}")
        rows.append([name, chain, position, kind(chain, position - 1), kind(chain, position + 1),
                     "yes" if together else "no"])
    out.append(table(["Flop", "Chain", "Position", "Before", "After", "Beside partner"], rows)
               if rows else "No spare flops.\n")
    return out


if __name__ == "__main__":
    sys.exit(main())
