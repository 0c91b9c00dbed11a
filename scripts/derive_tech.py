#!/usr/bin/env python3
# ============================================================================
# derive_tech.py : technology set-up for the M1 to M7 stack
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

TOP_LAYER = "M7"
DROPPED_BY_NAME = {"M8", "M9", "V7", "V8"}
ROUTING_LAYERS = [f"M{n}" for n in range(1, 8)]
CUT_LAYERS = [f"V{n}" for n in range(1, 7)]
RULE_SECTIONS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def fail(message):
    sys.exit(f"derive_tech: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path.read_text()


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def lef_blocks(text):
    """Split a LEF into (kind, name, lines) blocks for LAYER, VIA and VIARULE, and ("text", None, lines) between them."""
    lines = text.splitlines(keepends=True)
    blocks = []
    loose = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            loose.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{kind} {name} has no END line")
        if loose:
            blocks.append(("text", None, loose))
            loose = []
        blocks.append((kind, name, lines[index:end + 1]))
        index = end + 1
    if loose:
        blocks.append(("text", None, loose))
    return blocks


def named_layers(lines):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(lines), re.MULTILINE))


def derive_lef(text):
    blocks = lef_blocks(text)
    order = [name for kind, name, _ in blocks if kind == "LAYER"]
    for name in ROUTING_LAYERS + CUT_LAYERS + sorted(DROPPED_BY_NAME):
        if name not in order:
            fail(f"technology LEF has no layer {name}")

    # Everything stacked above M7 goes, V9 and Pad too, because without M9
    # they would read as a cut and a metal directly on top of M7.
    dropped = set(order[order.index(TOP_LAYER) + 1:])
    if not DROPPED_BY_NAME <= dropped:
        fail(f"layers {sorted(DROPPED_BY_NAME - dropped)} do not lie above {TOP_LAYER}")

    kept = []
    removed = []
    for kind, name, lines in blocks:
        if kind == "text":
            kept.append(lines)
            continue
        if kind == "LAYER" and name in dropped:
            removed.append(f"LAYER {name}")
            continue
        uses = named_layers(lines[1:])
        if kind in ("VIA", "VIARULE") and uses & dropped:
            removed.append(f"{kind} {name}")
            continue
        body = "".join(lines[1:])
        stray = [layer for layer in dropped if re.search(rf"\b{re.escape(layer)}\b", body)]
        if stray:
            fail(f"{kind} {name} refers to {sorted(stray)} and can't be cut by line")
        kept.append(lines)
    derived = re.sub(r"\n{3,}", "\n\n", "".join("".join(lines) for lines in kept))
    return derived, sorted(dropped), removed


# ----------------------------------------------------------------------------
# RC values for the estimate
# ----------------------------------------------------------------------------

def derive_set_rc(text):
    kept = []
    seen_layers = set()
    seen_vias = set()
    for line in text.splitlines():
        layer = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)", line)
        via = re.match(r"^\s*set_layer_rc\s+-via\s+(\S+)", line)
        if layer:
            if layer.group(1) in ROUTING_LAYERS:
                seen_layers.add(layer.group(1))
                kept.append(line)
        elif via:
            if via.group(1) in CUT_LAYERS:
                seen_vias.add(via.group(1))
                kept.append(line)
        elif re.match(r"^\s*set_wire_rc\b", line) or line.startswith("#") or not line.strip():
            kept.append(line)
        else:
            fail(f"setRC.tcl line not understood: {line}")
    missing = sorted(set(ROUTING_LAYERS) - seen_layers) + sorted(set(CUT_LAYERS) - seen_vias)
    if missing:
        fail(f"setRC.tcl gives no values for {missing}")
    return "\n".join(kept).strip("\n") + "\n"


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def derive_rules(text, keep_count):
    """Cut OpenRCX pattern rules, which number metals from 1, to the first keep_count metals."""
    lines = text.splitlines()
    count_line = [n for n, line in enumerate(lines) if line.startswith("LayerCount")]
    if len(count_line) != 1:
        fail("extraction rules have no single LayerCount line")
    layer_count = int(lines[count_line[0]].split()[1])
    if layer_count < keep_count:
        fail(f"extraction rules hold {layer_count} metals, fewer than {keep_count}")

    # Sections open with "Metal N KIND", then a WIDTH Table line; tables open
    # with "Metal N KIND a [UNDER b]" and close with END DIST.
    output = []
    index = 0
    section = None
    while index < len(lines):
        line = lines[index]
        if index == count_line[0]:
            output.append(f"LayerCount {keep_count}")
            index += 1
            continue
        header = re.match(r"^Metal (\d+) (\w+)$", line)
        table = re.match(r"^Metal (\d+) (\w+)((?: \w+ \d+| \d+)+)$", line)
        if header:
            if header.group(2) not in RULE_SECTIONS:
                fail(f"extraction rules: unknown section '{line}'")
            width = lines[index + 1] if index + 1 < len(lines) else ""
            if not width.startswith("WIDTH Table"):
                fail(f"extraction rules: no width table after '{line}'")
            section = {"metal": int(header.group(1)), "kind": header.group(2),
                       "lines": [line, width], "tables": 0}
            output.append(section)
            index += 2
            continue
        if table:
            end = index
            while end < len(lines) and lines[end].strip() != "END DIST":
                end += 1
            if end == len(lines):
                fail(f"extraction rules: '{line}' has no END DIST")
            others = [int(value) for value in re.findall(r"\d+", table.group(3))]
            if int(table.group(1)) <= keep_count and max(others) <= keep_count:
                if section is None:
                    fail(f"extraction rules: '{line}' lies outside a section")
                section["lines"].extend(lines[index:end + 1])
                section["tables"] += 1
            index = end + 1
            continue
        if section is not None and line.strip() == "" and section["lines"][-1] != "":
            section["lines"].append("")
        elif section is None or line.startswith("END DensityModel"):
            section = None
            output.append(line)
        elif line.strip():
            fail(f"extraction rules line not understood: {line}")
        index += 1

    # The top metal's sections take the shape that files written for a stack
    # of this height have: empty UNDER and DIAGUNDER tables, no OVERUNDER.
    text_lines = []
    present = set()
    for item in output:
        if isinstance(item, str):
            if item.startswith("END DensityModel"):
                while "" in text_lines[-1:]:
                    text_lines.pop()
            text_lines.append(item)
            continue
        if item["metal"] > keep_count:
            continue
        if item["tables"] == 0:
            if item["kind"] == "OVERUNDER":
                continue
            if item["kind"] in ("UNDER", "DIAGUNDER"):
                item["lines"] = [item["lines"][0], "WIDTH Table 0 entries: ", ""]
            else:
                fail(f"extraction rules: Metal {item['metal']} {item['kind']} has no table left")
        present.add((item["metal"], item["kind"]))
        text_lines.extend(item["lines"])
    wanted = {(metal, kind) for metal in range(1, keep_count + 1) for kind in RULE_SECTIONS if kind != "OVERUNDER"}
    missing = sorted(wanted - present)
    if missing:
        fail(f"extraction rules lack the sections {missing}")
    return "\n".join(text_lines) + "\n", layer_count


# ----------------------------------------------------------------------------
# Routing set-up
# ----------------------------------------------------------------------------

def derive_tracks(text):
    kept = []
    seen = set()
    for line in text.splitlines():
        match = re.match(r"^\s*make_tracks\s+(\S+)", line)
        if match:
            if match.group(1) in ROUTING_LAYERS:
                seen.add(match.group(1))
                kept.append(line)
        elif line.strip():
            fail(f"make_tracks.tcl line not understood: {line}")
        elif kept and kept[-1] != "":
            kept.append("")
    missing = sorted(set(ROUTING_LAYERS) - seen)
    if missing:
        fail(f"make_tracks.tcl has no tracks for {missing}")
    return "\n".join(kept).strip("\n") + "\n"


def platform_defaults(config):
    values = {}
    for name, value in re.findall(r"^export\s+(\w+)\s*\??=\s*(\S+)\s*$", config, re.MULTILINE):
        values.setdefault(name, value)
    return values


def derive_fastroute(text, defaults):
    def resolve(match):
        name = match.group(1)
        if name not in defaults:
            fail(f"fastroute.tcl reads {name}, which config.mk does not set")
        value = defaults[name]
        if name == "MAX_ROUTING_LAYER":
            value = TOP_LAYER
        if value not in ROUTING_LAYERS:
            fail(f"{name} is {value}, outside M1 to {TOP_LAYER}")
        return value

    output = re.sub(r"\$::env\((\w+)\)", resolve, text)
    for layer in re.findall(r"\b(M\d+)\b", output):
        if layer not in ROUTING_LAYERS:
            fail(f"fastroute.tcl names {layer}")
    if "set_global_routing_layer_adjustment" not in output:
        fail("fastroute.tcl has no layer adjustment")
    return output.strip("\n") + "\n"


# ----------------------------------------------------------------------------
# Final check
# ----------------------------------------------------------------------------

def check_outputs(files, dropped):
    pattern = re.compile(r"\b(" + "|".join(sorted(dropped)) + r")\b")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            found = pattern.search(line)
            if found:
                fail(f"{path}:{number} still names {found.group(1)}")
    rules = files[-1].read_text()
    for metal in re.findall(r"^Metal (\d+)", rules, re.MULTILINE):
        if int(metal) > len(ROUTING_LAYERS):
            fail(f"{files[-1]} still holds Metal {metal}")
    for numbers in re.findall(r"^Metal \d+ \w+((?: \w+ \d+| \d+)+)$", rules, re.MULTILINE):
        if max(int(value) for value in re.findall(r"\d+", numbers)) > len(ROUTING_LAYERS):
            fail(f"{files[-1]} still couples to a metal above {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Derive the M1 to M7 technology set-up from the ASAP7 kit.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    platform = args.platform
    args.out.mkdir(parents=True, exist_ok=True)

    lef, dropped, removed = derive_lef(read(platform / "lef" / "asap7_tech_1x_201209.lef"))
    set_rc = derive_set_rc(read(platform / "setRC.tcl"))
    tracks = derive_tracks(read(platform / "openRoad" / "make_tracks.tcl"))
    fastroute = derive_fastroute(read(platform / "fastroute.tcl"), platform_defaults(read(platform / "config.mk")))
    rules, metals = derive_rules(read(platform / "rcx_patterns.rules"), len(ROUTING_LAYERS))

    outputs = {
        "asap7_tech_m7.lef": lef,
        "setRC.tcl": set_rc,
        "make_tracks.tcl": tracks,
        "fastroute.tcl": fastroute,
        "rcx_patterns.rules": rules,
    }
    paths = []
    for name, text in outputs.items():
        path = args.out / name
        path.write_text(text)
        paths.append(path)
    check_outputs(paths, dropped)

    report = [f"dropped layers: {' '.join(dropped)}",
              f"dropped from the technology LEF: {', '.join(removed)}",
              f"extraction rules: {metals} metals cut to {len(ROUTING_LAYERS)}",
              f"kept: {' '.join(ROUTING_LAYERS)} and {' '.join(CUT_LAYERS)}"]
    (args.out / "derive_tech.log").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
