#!/usr/bin/env python3
# ==============================================================================
# compare_views.py : abstract and timing views of two releases
# ==============================================================================

import argparse
import re
import sys
import traceback
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 5
CHANGE_PS = 1.0
TIME_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint", "retaining_rise", "retaining_fall",
               "retain_rise_slew", "retain_fall_slew", "rise_propagation", "fall_propagation")
TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LOAD_SCALE = {"ff": 1.0, "pf": 1e3}
SUPPLY_USES = {"POWER", "GROUND"}


class Unparsed(Exception):
    pass


def report(state, item, text):
    print(f"{state:<5} {item:<9} {text}")


def listing(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            for token in re.findall(r'"[^"]*"|\S+', line):
                if token.startswith("#"):
                    break
                tokens.append(token)
    return tokens


def number(token):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise Unparsed(f"'{token}' is not a number") from None


def statement(tokens, at):
    end = tokens.index(";", at)
    return tokens[at:end], end + 1


def read_shapes(tokens, at):
    """Shapes of a PORT or OBS up to its END, each as (layer, kind, points)."""
    shapes, layer = [], None
    while tokens[at] != "END":
        words, at = statement(tokens, at)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            continue
        if keyword not in ("RECT", "POLYGON", "VIA"):
            continue
        if layer is None and keyword != "VIA":
            raise Unparsed(f"{keyword} before any LAYER")
        kind, values = keyword, words[1:]
        if values[:1] == ["MASK"]:
            kind, values = f"{keyword} MASK {values[1]}", values[2:]
        if keyword == "RECT":
            if len(values) != 4:
                raise Unparsed(f"RECT with {len(values)} values")
            x1, y1, x2, y2 = map(number, values)
            points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif keyword == "POLYGON":
            points = tuple(map(number, values))
        else:
            points = tuple(map(number, values[:2])) + tuple(values[2:])
        shapes.append((layer or "", kind, points))
    return shapes, at + 1


def read_pin(tokens, at):
    name = tokens[at + 1]
    pin = {"direction": "", "use": "SIGNAL", "ports": []}
    at += 2
    while not (tokens[at] == "END" and tokens[at + 1] == name):
        if tokens[at] == "PORT":
            shapes, at = read_shapes(tokens, at + 1)
            pin["ports"].append(tuple(sorted(shapes)))
            continue
        words, at = statement(tokens, at)
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = " ".join(words[1:])
    pin["ports"] = tuple(sorted(pin["ports"]))
    return name, pin, at + 2


def read_macro(tokens, at):
    name = tokens[at + 1]
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obs": []}
    at += 2
    while not (tokens[at] == "END" and tokens[at + 1] == name):
        keyword = tokens[at]
        if keyword == "PIN":
            pin_name, pin, at = read_pin(tokens, at)
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            shapes, at = read_shapes(tokens, at + 1)
            macro["obs"] += shapes
        else:
            words, at = statement(tokens, at)
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unparsed("SIZE is not 'SIZE w BY h'")
                macro["size"] = (number(words[1]), number(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (number(words[1]), number(words[2]))
    if macro["size"] is None:
        raise Unparsed(f"macro {name} has no SIZE")
    return name, macro, at + 2


def read_lef(path):
    tokens = lef_tokens(path)
    macros = {}
    try:
        for at, token in enumerate(tokens):
            if token == "MACRO" and (at == 0 or tokens[at - 1] == ";" or tokens[at - 2] == "END"):
                name, macro, _ = read_macro(tokens, at)
                macros[name] = macro
    except (IndexError, ValueError) as error:
        raise Unparsed(f"cut short or malformed ({error})") from None
    if not macros:
        raise Unparsed("no MACRO")
    return macros


def show_size(size):
    return f"{size[0]} BY {size[1]}"


def compare_macro(old, new):
    failed = False

    # outline
    if old["size"] == new["size"] and old["origin"] == new["origin"]:
        report("PASS", "size", show_size(new["size"]))
    else:
        failed = True
        report("FAIL", "size", f"{show_size(old['size'])} origin {old['origin'][0]} {old['origin'][1]} -> "
                               f"{show_size(new['size'])} origin {new['origin'][0]} {new['origin'][1]}")

    # signal and supply pins apart
    def split(macro, supply):
        return {name: pin for name, pin in macro["pins"].items() if (pin["use"] in SUPPLY_USES) == supply}
    signal = {"old": split(old, False), "new": split(new, False)}
    supply = {"old": split(old, True), "new": split(new, True)}

    def pin_faults(pair):
        missing = set(pair["old"]) - set(pair["new"])
        extra = set(pair["new"]) - set(pair["old"])
        common = sorted(set(pair["old"]) & set(pair["new"]))
        changed = [name for name in common
                   if (pair["old"][name]["direction"], pair["old"][name]["use"])
                   != (pair["new"][name]["direction"], pair["new"][name]["use"])]
        moved = [name for name in common if pair["old"][name]["ports"] != pair["new"][name]["ports"]]
        notes = []
        if missing:
            notes.append(f"missing in new: {listing(missing)}")
        if extra:
            notes.append(f"extra in new: {listing(extra)}")
        if changed:
            notes.append(f"direction or use changed: {listing(changed)}")
        return notes, moved, common

    notes, moved, common = pin_faults(signal)
    if notes:
        failed = True
        report("FAIL", "pins", "; ".join(notes))
    else:
        report("PASS", "pins", f"{len(common)} signal pins, same names, directions and uses")

    if moved:
        failed = True
        first = moved[0]
        old_shapes = Counter(shape for port in old["pins"][first]["ports"] for shape in port)
        new_shapes = Counter(shape for port in new["pins"][first]["ports"] for shape in port)

        def show(shapes):
            return ", ".join(f"{layer} {' '.join(map(str, points))}" for layer, _, points in sorted(shapes)) or "none"
        report("FAIL", "shapes", f"{len(moved)} of {len(common)} pins differ: {listing(moved)}")
        print(f"{'':<16}{first}: {show((old_shapes - new_shapes).elements())} -> "
              f"{show((new_shapes - old_shapes).elements())}")
    else:
        shapes = sum(len(port) for name in common for port in new["pins"][name]["ports"])
        report("PASS", "shapes", f"{shapes} port shapes on {len(common)} pins, exact")

    notes, moved, common = pin_faults(supply)
    if not supply["old"] and not supply["new"]:
        failed = True
        report("FAIL", "supply", "no POWER or GROUND pin in either abstract")
    elif notes or moved:
        failed = True
        report("FAIL", "supply", "; ".join(notes + ([f"shapes differ: {listing(moved)}"] if moved else [])))
    else:
        shapes = sum(len(port) for name in common for port in new["pins"][name]["ports"])
        report("PASS", "supply", f"{listing(common)} with {shapes} shapes, exact")

    # obstructions are reported only
    lost = Counter(old["obs"]) - Counter(new["obs"])
    gained = Counter(new["obs"]) - Counter(old["obs"])
    report("INFO", "obs", f"{sum(lost.values())} of {len(old['obs'])} old and {sum(gained.values())} of "
                          f"{len(new['obs'])} new OBS shapes have no equal in the other")
    return failed


def compare_lef(old_path, new_path):
    print(f"abstract: {old_path} -> {new_path}")
    old, new = read_lef(old_path), read_lef(new_path)
    failed = False
    if set(old) != set(new):
        failed = True
        report("FAIL", "macros", f"{listing(old)} -> {listing(new)}")
    for name in sorted(set(old) & set(new)):
        if len(old) > 1:
            print(f"macro {name}")
        failed |= compare_macro(old[name], new[name])
    return failed


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "names", "simple", "complex", "groups")

    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.simple, self.complex, self.groups = {}, {}, []


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(path)
    root = Group("", [])
    stack = [root]
    at, count = 0, len(tokens)
    try:
        while at < count:
            word = tokens[at]
            if word == "}":
                stack.pop()
                if len(stack) < 1:
                    raise Unparsed("unbalanced '}'")
                at += 1
            elif word == ";":
                at += 1
            elif tokens[at + 1] == ":":
                end = at + 2
                while tokens[end] not in (";", "}"):
                    if tokens[end] in ("{", "("):
                        raise Unparsed(f"attribute {word} has no ';'")
                    end += 1
                stack[-1].simple[word] = " ".join(unquote(t) for t in tokens[at + 2:end])
                at = end + (tokens[end] == ";")
            elif tokens[at + 1] == "(":
                close = tokens.index(")", at + 2)
                args, current = [], []
                for token in tokens[at + 2:close]:
                    if token == ",":
                        args.append(" ".join(current))
                        current = []
                    else:
                        current.append(unquote(token))
                if current or args:
                    args.append(" ".join(current))
                if close + 1 < count and tokens[close + 1] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    at = close + 2
                else:
                    stack[-1].complex.setdefault(word, []).append(args)
                    at = close + 1 + (close + 1 < count and tokens[close + 1] == ";")
            else:
                raise Unparsed(f"unexpected '{word}' after '{' '.join(tokens[max(0, at - 4):at])}'")
    except (IndexError, ValueError):
        raise Unparsed(f"cut short near token {at} of {count}") from None
    if len(stack) != 1:
        raise Unparsed(f"{len(stack) - 1} groups not closed (file cut short?)")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unparsed(f"{len(libraries)} library groups")
    return libraries[0]


def unit_scale(text, scales, what):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in scales:
        raise Unparsed(f"{what} '{text}' is not understood")
    return float(match.group(1)) * scales[match.group(2).lower()]


def numbers(text):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unparsed(f"'{text[:40]}' is not a list of numbers") from None


def read_table(group, templates, time, load):
    """(variables, axes, rows) in ps and fF, rows indexed by index_1."""
    template = templates.get(group.names[0] if group.names else "", None)
    variables, axes = [], []
    if group.complex.get("index_3") or (template and template.complex.get("index_3")):
        raise Unparsed(f"{group.kind} is a table of three dimensions")
    for position in (1, 2):
        index = group.complex.get(f"index_{position}") or (template and template.complex.get(f"index_{position}"))
        if not index:
            break
        variable = template.simple.get(f"variable_{position}", "") if template else ""
        scale = load if "capacitance" in variable else time if "transition" in variable or "time" in variable else 1.0
        variables.append(variable)
        axes.append([value * scale for value in numbers(index[0][0])])
    values = group.complex.get("values")
    if not values:
        raise Unparsed(f"{group.kind} table without values")
    rows = [[value * time for value in numbers(row)] for row in values[0]]
    if len(axes) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    shape = [len(axes[0]) if axes else 1, len(axes[1]) if len(axes) > 1 else 1]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise Unparsed(f"{group.kind} table does not fit its index")
    return tuple(variables), axes, rows


def read_library(path):
    library = parse_liberty(path)
    time = unit_scale(library.simple.get("time_unit"), TIME_SCALE, "time_unit")
    loads = library.complex.get("capacitive_load_unit")
    if not loads or len(loads[0]) != 2:
        raise Unparsed("no capacitive_load_unit")
    load = unit_scale(" ".join(loads[0]), LOAD_SCALE, "capacitive_load_unit")
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}

    cells = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        pins = {}
        members = [group for group in cell.groups if group.kind == "pin"]
        for bus in (group for group in cell.groups if group.kind in ("bus", "bundle")):
            members += [group for group in bus.groups if group.kind == "pin"]
        for group in members:
            arcs, others = {}, 0
            for timing in (group for group in group.groups if group.kind == "timing"):
                related = " ".join(sorted(timing.simple.get("related_pin", "").split()))
                # the condition tells the early arc of an output from its late one
                condition = timing.simple.get("sdf_cond") or timing.simple.get("when") or ""
                key = (related or "-", timing.simple.get("timing_type", "combinational"),
                       timing.simple.get("timing_sense", "-"), condition)
                while key in arcs:
                    key = key[:3] + (key[3] + "+",)
                tables = {}
                for table in timing.groups:
                    if table.kind in TIME_TABLES:
                        tables[table.kind] = read_table(table, templates, time, load)
                    else:
                        others += 1
                arcs[key] = tables
            capacitance = {name: float(group.simple[name]) * load
                           for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                           if name in group.simple}
            for name in group.names:
                pins[name] = {"direction": group.simple.get("direction", ""), "arcs": arcs,
                              "capacitance": capacitance, "others": others}
        cells[cell.names[0] if cell.names else ""] = pins
    if not cells:
        raise Unparsed("no cell")
    return cells


def interpolate(axis, value):
    """Segment and weight for linear inter- or extrapolation along an axis."""
    if len(axis) == 1:
        return 0, 0, 0.0
    segment = 0
    while segment < len(axis) - 2 and value > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    return segment, segment + 1, (value - low) / (high - low) if high != low else 0.0


def lookup(axes, rows, point):
    if not axes:
        return rows[0][0]
    first, second, weight = interpolate(axes[0], point[0])
    if len(axes) == 1:
        return rows[first][0] * (1 - weight) + rows[second][0] * weight
    left, right, across = interpolate(axes[1], point[1])

    def along(row):
        return rows[row][left] * (1 - across) + rows[row][right] * across
    return along(first) * (1 - weight) + along(second) * weight


def table_change(old, new):
    """Signed change of largest size, new less old at old's index points; None if the axes differ."""
    old_variables, old_axes, old_rows = old
    new_variables, new_axes, new_rows = new
    if old_variables != new_variables or len(old_axes) != len(new_axes) or len(old_axes) > 2:
        return None
    if old_axes == new_axes and [len(row) for row in old_rows] == [len(row) for row in new_rows]:
        changes = [b - a for old_row, new_row in zip(old_rows, new_rows) for a, b in zip(old_row, new_row)]
    else:
        changes = []
        for row, first in enumerate(old_axes[0]):
            for column, second in enumerate(old_axes[1] if len(old_axes) == 2 else [None]):
                point = (first,) if second is None else (first, second)
                changes.append(lookup(new_axes, new_rows, point) - old_rows[row][column])
    return max(changes, key=abs)


def arc_name(pin, key):
    related, kind, sense, condition = key
    text = f"{pin} {related} {kind}"
    if sense != "-":
        text += f" {sense}"
    if condition:
        text += f" [{condition}]"
    return text


def compare_corner(corner, old_path, new_path):
    print(f"corner {corner}: {old_path} -> {new_path}")
    old_cells, new_cells = read_library(old_path), read_library(new_path)
    faults = []
    if set(old_cells) != set(new_cells):
        faults.append(f"cells {listing(old_cells)} -> {listing(new_cells)}")

    largest = {}
    over = Counter()
    compared = Counter()
    arcs_over, arcs_total, resampled, others = 0, 0, 0, 0
    capacitance = (0.0, "-")
    pins_compared = 0
    for cell in sorted(set(old_cells) & set(new_cells)):
        old_pins, new_pins = old_cells[cell], new_cells[cell]
        for name in sorted(set(old_pins) - set(new_pins)):
            faults.append(f"pin {name} missing in new")
        for name in sorted(set(new_pins) - set(old_pins)):
            faults.append(f"pin {name} extra in new")
        for name in sorted(set(old_pins) & set(new_pins)):
            old_pin, new_pin = old_pins[name], new_pins[name]
            pins_compared += 1
            others += old_pin["others"] + new_pin["others"]
            if old_pin["direction"] != new_pin["direction"]:
                faults.append(f"pin {name} direction {old_pin['direction']} -> {new_pin['direction']}")
            for attribute in sorted(set(old_pin["capacitance"]) & set(new_pin["capacitance"])):
                change = new_pin["capacitance"][attribute] - old_pin["capacitance"][attribute]
                if abs(change) > abs(capacitance[0]):
                    capacitance = (change, f"{name} {attribute}")
            for key in sorted(set(old_pin["arcs"]) - set(new_pin["arcs"])):
                faults.append(f"arc {arc_name(name, key)} missing in new")
            for key in sorted(set(new_pin["arcs"]) - set(old_pin["arcs"])):
                faults.append(f"arc {arc_name(name, key)} extra in new")
            for key in sorted(set(old_pin["arcs"]) & set(new_pin["arcs"])):
                old_tables, new_tables = old_pin["arcs"][key], new_pin["arcs"][key]
                arcs_total += 1
                for kind in sorted(set(old_tables) ^ set(new_tables)):
                    side = "missing in new" if kind in old_tables else "extra in new"
                    faults.append(f"table {kind} of arc {arc_name(name, key)} {side}")
                worst = 0.0
                for kind in set(old_tables) & set(new_tables):
                    change = table_change(old_tables[kind], new_tables[kind])
                    if change is None:
                        faults.append(f"table {kind} of arc {arc_name(name, key)} has other axes")
                        continue
                    resampled += old_tables[kind][1] != new_tables[kind][1]
                    compared[kind] += 1
                    if abs(change) > CHANGE_PS:
                        over[kind] += 1
                    if abs(change) > abs(largest.setdefault(kind, (0.0, "-"))[0]):
                        largest[kind] = (change, arc_name(name, key))
                    worst = max(worst, abs(change))
                arcs_over += worst > CHANGE_PS

    # table for the corner
    rows = [("table", "compared", "largest change", f"arcs > {CHANGE_PS:g} ps", "where")]
    for kind in [kind for kind in TIME_TABLES if kind in compared]:
        change, where = largest[kind]
        rows.append((kind, str(compared[kind]), f"{change:+.2f} ps", str(over[kind]), where if change else "-"))
    rows.append(("all arcs", str(arcs_total), f"{max((v[0] for v in largest.values()), key=abs, default=0.0):+.2f} ps",
                 str(arcs_over), ""))
    rows.append(("pin capacitance", str(pins_compared), f"{capacitance[0]:+.4f} fF", "", capacitance[1]))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        print("  " + "  ".join(row[column].ljust(widths[column]) if column in (0, 4) else
                              row[column].rjust(widths[column]) for column in range(5)).rstrip())
    if resampled:
        print(f"  {resampled} tables have other index points in new and were compared at old's points")
    if others:
        print(f"  {others} tables other than delay, transition and constraint were not compared")

    if faults:
        report("FAIL", corner, f"{len(faults)} structural differences")
        for fault in faults[:SHOWN]:
            print(f"{'':<16}{fault}")
        if len(faults) > SHOWN:
            print(f"{'':<16}and {len(faults) - SHOWN} more")
    else:
        report("PASS", corner, f"same pins and arcs ({arcs_total} arcs)")
    return bool(faults)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def corner_name(path, taken):
    match = re.search(r"_([A-Za-z0-9]+)\.lib$", path)
    name = match.group(1) if match else f"corner{len(taken) + 1}"
    return name if name not in taken else f"{name}{len(taken) + 1}"


def main():
    parser = argparse.ArgumentParser(description="Compares the abstract and the timing views of two releases.")
    parser.add_argument("--lef-old")
    parser.add_argument("--lef-new")
    parser.add_argument("--lib-old", action="append", default=[], help="repeat once for each corner")
    parser.add_argument("--lib-new", action="append", default=[], help="in the order of --lib-old")
    args = parser.parse_args()
    if bool(args.lef_old) != bool(args.lef_new):
        parser.error("--lef-old and --lef-new go together")
    if len(args.lib_old) != len(args.lib_new):
        parser.error("every --lib-old needs its --lib-new")
    if not args.lef_old and not args.lib_old:
        parser.error("nothing to compare")

    status = 0
    jobs = []
    if args.lef_old:
        jobs.append(("abstract", compare_lef, (args.lef_old, args.lef_new)))
    taken = []
    for old, new in zip(args.lib_old, args.lib_new):
        taken.append(corner_name(new, taken))
        jobs.append((taken[-1], compare_corner, (taken[-1], old, new)))

    for label, check, inputs in jobs:
        try:
            status = max(status, 1 if check(*inputs) else 0)
        except (OSError, UnicodeDecodeError, Unparsed) as error:
            report("FAIL", label, f"not compared: {error}")
            status = 2
        except Exception:
            # a fault of this script must not read as a difference (exit 1)
            traceback.print_exc()
            report("FAIL", label, "not compared: the comparison itself failed")
            status = 2
        print()

    print(f"compare_views: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
