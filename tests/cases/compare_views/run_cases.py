#!/usr/bin/env python3
# ==============================================================================
# run_cases.py : compare_views.py on faulty copies of the ECO views
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SCRIPT = os.path.join(ROOT, "scripts", "compare_views.py")


def read_def_head(path):
    """Database units, track steps by (layer, axis) and the row pitch."""
    units, steps, rows = None, {}, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:1] == ["TRACKS"]:
                steps.setdefault((words[-2], words[1]), Decimal(words[6]))
            elif words[:1] == ["ROW"]:
                rows.append(Decimal(words[4]))
    if units is None or len(rows) < 2:
        raise ValueError(f"{path}: no UNITS or fewer than two ROWs before COMPONENTS")
    return units, steps, sorted(set(rows))[1] - sorted(set(rows))[0]


def shift_pin(source, target, def_path):
    """Copy of a LEF with the rect of its first one-rect signal pin moved by one track."""
    units, steps, _ = read_def_head(def_path)
    lines = open(source).read().split("\n")
    width = next(Decimal(line.split()[1]) for line in lines if line.strip().startswith("SIZE "))
    start = None
    for at, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            start, rects, layer, signal = at, [], None, True
        elif start is None:
            continue
        elif words[:1] == ["USE"] and words[1] != "SIGNAL":
            signal = False
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append(at)
        elif words[:1] == ["END"] and words[1:2] == [lines[start].split()[1]]:
            if signal and len(rects) == 1:
                break
            start = None
    else:
        raise ValueError(f"{source}: no signal pin with one rect")

    name = lines[start].split()[1]
    x1, y1, x2, y2 = map(Decimal, lines[rects[0]].split()[1:5])
    # a pin on the left or right edge sits on a horizontal track, so it moves in y
    axis = "Y" if x1 == 0 or x2 == width else "X"
    if (layer, axis) not in steps:
        raise ValueError(f"{def_path}: no TRACKS {axis} for {layer}")
    step = steps[(layer, axis)] / units
    if axis == "Y":
        y1, y2 = y1 + step, y2 + step
    else:
        x1, x2 = x1 + step, x2 + step
    indent = lines[rects[0]][:len(lines[rects[0]]) - len(lines[rects[0]].lstrip())]
    lines[rects[0]] = f"{indent}RECT  {x1} {y1} {x2} {y2} ;"
    open(target, "w").write("\n".join(lines))
    return name, f"pin {name} on {layer} moved by {step} um in {axis.lower()}"


def grow_size(source, target, def_path):
    """Copy of a LEF one placement row taller."""
    units, _, pitch = read_def_head(def_path)
    text = open(source).read()
    match = re.search(r"^(\s*SIZE\s+)(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{source}: no SIZE")
    height = Decimal(match.group(3)) + pitch / units
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)} BY {height} ;" + text[match.end():]
    open(target, "w").write(text)
    return f"SIZE {match.group(2)} BY {match.group(3)} -> {match.group(2)} BY {height}"


def drop_arc(source, target):
    """Copy of a Liberty file without the last timing group of its first pin."""
    lines = open(source).read().split("\n")
    start = next(at for at, line in enumerate(lines) if line.strip().startswith("pin("))
    name = re.search(r'pin\("?([^")]+)', lines[start]).group(1)
    depth, timings, at = 0, [], start
    while True:
        if lines[at].strip().startswith("timing()") and depth == 1:
            timings.append(at)
        depth += lines[at].count("{") - lines[at].count("}")
        if depth == 0:
            break
        at += 1
    if len(timings) < 2:
        raise ValueError(f"{source}: pin {name} has fewer than two timing groups")
    first = timings[-1]
    depth, last = 0, first
    while True:
        depth += lines[last].count("{") - lines[last].count("}")
        if depth == 0:
            break
        last += 1
    kind = next(line.split(":")[1].strip(" ;") for line in lines[first:last] if "timing_type" in line)
    del lines[first:last + 1]
    open(target, "w").write("\n".join(lines))
    return name, kind, f"{kind} arc of pin {name} removed ({last + 1 - first} lines)"


def cut_short(source, target):
    lines = open(source).read().split("\n")
    open(target, "w").write("\n".join(lines[:len(lines) // 2]))
    return f"first {len(lines) // 2} of {len(lines)} lines"


def main():
    parser = argparse.ArgumentParser(description="Runs compare_views.py on faulty copies and checks that each fails.")
    parser.add_argument("--old", default="build/conilon_dbt/11_final", help="stem of the release views")
    parser.add_argument("--new", default="build/conilon_dbt_eco1/11_final", help="stem of the ECO views")
    parser.add_argument("--out", default="build/conilon_dbt_eco1/compare_cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # faulty copies
    lef, slow = f"{args.new}.lef", f"{args.new}_slow.lib"
    shifted, grown = os.path.join(args.out, "shifted_pin.lef"), os.path.join(args.out, "grown_size.lef")
    dropped, short = os.path.join(args.out, "no_arc_slow.lib"), os.path.join(args.out, "cut_short_slow.lib")
    try:
        pin, note = shift_pin(lef, shifted, f"{args.new}.def")
        print(f"{shifted}: {note}")
        print(f"{grown}: {grow_size(lef, grown, f'{args.new}.def')}")
        arc_pin, arc_kind, note = drop_arc(slow, dropped)
        print(f"{dropped}: {note}")
        print(f"{short}: {cut_short(slow, short)}")
    except (OSError, ValueError, StopIteration) as error:
        print(f"run_cases: {error}")
        return 1

    # name, arguments, exit status and a line the output must hold
    cases = [
        ("same_lef", ["--lef-old", lef, "--lef-new", lef], 0, r"^PASS  shapes "),
        ("shifted_pin", ["--lef-old", lef, "--lef-new", shifted], 1,
         rf"^FAIL  shapes +1 of \d+ pins differ: {re.escape(pin)}$"),
        ("grown_size", ["--lef-old", lef, "--lef-new", grown], 1, r"^FAIL  size "),
        ("no_arc", ["--lib-old", slow, "--lib-new", dropped], 1,
         rf"^ +arc {re.escape(arc_pin)} \S+ {arc_kind} .*missing in new$"),
        ("cut_short_lib", ["--lib-old", slow, "--lib-new", short], 2, r"^FAIL  slow +not compared: .*not closed"),
        ("no_lef", ["--lef-old", lef, "--lef-new", os.path.join(args.out, "absent.lef")], 2,
         r"^FAIL  abstract +not compared: .*No such file"),
    ]
    failed = 0
    for name, arguments, expected, pattern in cases:
        run = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
        log = os.path.join(args.out, f"{name}.log")
        open(log, "w").write(run.stdout + run.stderr)
        found = [line for line in run.stdout.split("\n") if re.search(pattern, line)]
        good = run.returncode == expected and found
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<14} exit {run.returncode} (expected {expected})  "
              f"{found[0].strip() if found else 'expected line missing, see ' + log}")

    print(f"run_cases: {len(cases) - failed} of {len(cases)} cases behaved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
