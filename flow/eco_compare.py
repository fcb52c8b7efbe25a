import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def read_def(path):
    """Statements of each section, by name, and the lines outside the sections."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"eco compare: {path} is missing ({error.strerror})")
    header = []
    sections = {}
    section = None
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in SECTIONS and len(words) >= 2:
                section = words[0]
                sections[section] = {}
            else:
                header.append(" ".join(words))
            continue
        if words[:2] == ["END", section]:
            if statement:
                sys.exit(f"eco compare: cannot read {path}: statement without ';' at the end of {section}")
            section = None
            continue
        statement += words
        if words[-1] == ";":
            if statement[0] != "-" or len(statement) < 2:
                sys.exit(f"eco compare: cannot read {path}: '{' '.join(statement[:4])}' in {section}")
            sections[section][statement[1]] = statement
            statement = []
    if section is not None:
        sys.exit(f"eco compare: cannot read {path}: {section} has no end")
    if "NETS" not in sections or "COMPONENTS" not in sections:
        sys.exit(f"eco compare: cannot read {path}: no NETS or COMPONENTS section")
    return header, sections


def read_tech(path):
    """Routing and cut layers in order, and each via's layers."""
    layers = []
    vias = {}
    via = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"eco compare: {path} is missing ({error.strerror})")
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] in ("ROUTING", "CUT") and layer not in layers:
            layers.append(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
            via = layer = None
    return layers, vias


def block_vias(statements):
    """Layers of the vias defined in the DEF itself."""
    vias = {}
    for name, words in statements.items():
        found = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                found += words[index + 1:index + 4]
            elif word == "RECT":
                found.append(words[index + 1])
        vias[name] = found
    return vias


def routing(words):
    """The connections of a net, and its wiring as a count of segments, vias and patches."""
    connections = set()
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.add(" ".join(words[index + 1:end]))
        index = end + 1
    shapes = Counter()
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if last is None and "*" in values[:2]:
                raise ValueError("a path starts with '*'")
            point = (values[0] if values[0] != "*" else last[0], values[1] if values[1] != "*" else last[1],
                     *values[2:])
            if last is not None:
                shapes[("wire", layer, tuple(sorted([last, point])))] += 1
            last = point
            index = end + 1
            continue
        if word == "RECT":
            shapes[("rect", layer, last[:2], tuple(words[index + 2:index + 6]))] += 1
            index += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "USE", "WEIGHT", "SOURCE", "NONDEFAULTRULE"):
            index += 2
            continue
        if word in ("+", ";", "TAPER", "VIRTUAL"):
            index += 1
            continue
        # A via at the last point; the path then goes on from it.
        if last is None:
            raise ValueError(f"'{word}' follows no point")
        shapes[("via", word, last[:2])] += 1
        index += 1
    return connections, shapes


def main():
    parser = argparse.ArgumentParser(description="Compares a metal-only variant's DEF with its start.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, help="metal and via layers that may change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        touched = set(Path(args.nets).read_text().split())
    except OSError as error:
        sys.exit(f"eco compare: {args.nets} is missing ({error.strerror})")
    allowed = set(args.layers.split())
    order, vias = read_tech(args.tech)
    start_header, start = read_def(args.start)
    final_header, final = read_def(args.final)
    vias.update(block_vias(start.get("VIAS", {})))
    vias.update(block_vias(final.get("VIAS", {})))

    lines = []
    faults = []

    # EVERYTHING BUT THE NETS
    if start_header != final_header:
        faults.append("the header differs (outline, rows, tracks or units)")
    for section in SECTIONS[:-1]:
        before = start.get(section, {})
        after = final.get(section, {})
        changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
        lines.append(f"{section.lower()}: {len(after)}, {len(changed)} differ")
        for name in changed[:20]:
            lines.append(f"  {name}")
        if changed:
            faults.append(f"{len(changed)} {section.lower()} differ")

    # NETS
    before = start["NETS"]
    after = final["NETS"]
    differ = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    stray = [name for name in differ if name not in touched]
    lines.append(f"nets: {len(after)}, {len(after) - len(differ)} as released, {len(differ)} differ, "
                 f"{len(stray)} of them untouched")
    for name in stray[:20]:
        lines.append(f"  untouched but changed: {name}")
    if stray:
        faults.append(f"{len(stray)} untouched nets differ")

    # LAYERS
    removed = Counter()
    added = Counter()
    lines.append("\ntouched nets: pins gained and lost, shapes removed and added")
    for name in sorted(touched):
        try:
            old_pins, old_shapes = routing(before.get(name, ["-", name, ";"]))
            new_pins, new_shapes = routing(after.get(name, ["-", name, ";"]))
        except (ValueError, IndexError) as error:
            sys.exit(f"eco compare: cannot read the wiring of net {name}: {error}")
        gone = old_shapes - new_shapes
        new = new_shapes - old_shapes
        lines.append(f"  {name}: +{len(new_pins - old_pins)} -{len(old_pins - new_pins)} pins, "
                     f"{sum(gone.values())} shapes removed, {sum(new.values())} added")
        for counter, shapes in ((removed, gone), (added, new)):
            for shape, count in shapes.items():
                kind = shape[0]
                if kind == "via":
                    if shape[1] not in vias:
                        faults.append(f"via {shape[1]} of net {name} is defined nowhere")
                        continue
                    for layer in vias[shape[1]]:
                        counter[layer] += count
                else:
                    counter[shape[1]] += count
    changed = [layer for layer in order if removed[layer] or added[layer]]
    changed += sorted((set(removed) | set(added)) - set(order))
    lines.append("\nlayer    shapes removed    shapes added")
    for layer in changed:
        lines.append(f"{layer:8} {removed[layer]:14} {added[layer]:15}")
    outside = [layer for layer in changed if layer not in allowed]
    if outside:
        faults.append(f"layers outside {args.layers} changed: {' '.join(outside)}")

    verdict = "FAIL" if faults else "PASS"
    summary = (f"eco compare: {len(after)} nets, {len(touched)} touched, {len(after) - len(differ)} wired as "
               f"released, {len(stray)} untouched but changed; layers changed: {' '.join(changed) or 'none'}; "
               f"{verdict}")
    lines.append("")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(summary)
    Path(args.report).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"fault: {fault}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
