#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import tomllib

# TARGETS
# Edges by port prefix, from the specification's Floorplan and the interface's port tables.
PIN_SIDES = {
    "tlb_bank": [
        (r"^(lkp_|cfg_)", "W", {"M4"}),
        (r"^(res_|bfill_)", "E", {"M4"}),
        (r"^(clk|rst_n|scan_)", "N", {"M5"}),
    ],
    "tlb_resp": [
        (r"^(res[0-3]_|sb_|bfill_|slot_req|cfg_)", "W", {"M4", "M6"}),
        (r"^(rsp_|miss_|fill_)", "E", {"M4", "M6"}),
        (r"^(clk|rst_n|scan_)", "N", {"M5"}),
    ],
    "tlb_top": [
        (r"^req_", "W", {"M4", "M6"}),
        (r"^(rsp_|miss_|fill_)", "E", {"M4", "M6"}),
        (r"^(clk|pclk|rst_n|preset_n|apb_|scan_)", "N", {"M5", "M7"}),
    ],
}

# Starting utilization of cells and macros over the core, with the room that taps and scan add
UTILIZATION = {"tlb_bank": (45.0, 60.0), "tlb_resp": (45.0, 60.0), "tlb_top": (None, None)}

# Keep-out around SRAMs in a bank and around partitions at the top
MACRO_HALO_UM = {"tlb_bank": 1.0, "tlb_resp": 0.0, "tlb_top": 0.54}
SUPPLY_NETS = {"VDD", "VSS"}
NON_SCAN_FLOPS = re.compile(r"^DFF(HQN|HQ|LQN|LQ)x")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
KEPT_FLOPS = re.compile(r"^DFFASRHQN")      # reset synchronizer, no scan twin
BUFFERS = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTERS = re.compile(r"^(INVx|CKINV)")
FILLERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lef(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, site = words[1], None
                elif len(words) >= 2 and words[0] == "SITE" and name is None:
                    site = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] in (name, site):
                    name, site = None, None
                elif len(words) >= 4 and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if name:
                        sizes[name] = size
                    elif site:
                        sites[site] = size
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return sizes, blocks, sites


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "units": 1000.0}
    section = None
    current = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parse_statement(design, section, statement)
                statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        master = words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            design["components"][name] = (master, float(placed.group(2)), float(placed.group(3)), placed.group(4))
        else:
            design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        design["pins"][name] = (layer.group(1) if layer else None,
                                (float(placed.group(2)), float(placed.group(3))) if placed else None,
                                special)
    elif section == "NETS":
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]


def box_of(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy)


def check(level, def_path, lef_paths, settings_path, limits_path):
    faults = []
    notes = []
    sizes, blocks, sites = read_lef(lef_paths)
    design = read_def(def_path)
    units = design["units"]
    die = [value / units for value in design["die"]]
    components = design["components"]

    # PLACEMENT
    unplaced = [name for name, component in components.items() if component[1] is None]
    if unplaced:
        faults.append("%d instances are not placed, first %s" % (len(unplaced), unplaced[0]))
    unknown = sorted({component[0] for component in components.values() if component[0] not in sizes})
    if unknown:
        faults.append("no LEF size for masters %s" % ", ".join(unknown[:5]))
        return faults, notes

    # UTILIZATION
    rows = design["rows"]
    if not rows:
        faults.append("the DEF has no rows")
        return faults, notes
    site_height = min(sites.get(row[0], (0.0, 0.0))[1] for row in rows)
    if site_height <= 0.0:
        faults.append("no LEF site size for the rows")
        return faults, notes
    core = (min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
            max(row[1] + row[3] * row[4] for row in rows) / units,
            max(row[2] for row in rows) / units + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: component for name, component in components.items() if component[0] in blocks}
    cells = {name: component for name, component in components.items() if name not in macros}
    macro_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in macros.values())
    cell_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in cells.values()
                    if not FILLERS.match(component[0]))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    notes.append("utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
                 % (utilization, cell_area, macro_area, core_area))
    low, high = UTILIZATION[level]
    if low is not None and not low <= utilization <= high:
        faults.append("utilization %.1f%% outside %.0f to %.0f%%" % (utilization, low, high))

    # KEEP-OUTS
    macro_boxes = {name: box_of(component, sizes, units) for name, component in macros.items()}
    for name, box in macro_boxes.items():
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            faults.append("macro %s lies outside the die" % name)
    names = sorted(macro_boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            one, other = macro_boxes[first], macro_boxes[second]
            if min(one[2], other[2]) > max(one[0], other[0]) + 1e-6 and \
               min(one[3], other[3]) > max(one[1], other[1]) + 1e-6:
                faults.append("macros %s and %s overlap" % (first, second))
    intruders = 0
    for name, component in cells.items():
        if FILLERS.match(component[0]) or component[1] is None:
            continue
        box = box_of(component, sizes, units)
        for macro_box in macro_boxes.values():
            if gap(box, macro_box) < MACRO_HALO_UM[level] - 1e-6:
                intruders += 1
                break
    if intruders:
        faults.append("%d cells lie within the %.2f um halo of a macro" % (intruders, MACRO_HALO_UM[level]))

    # MACRO ORIENTATION
    centre = (die[0] + die[2]) / 2.0
    for name, component in macros.items():
        orient = component[3]
        box = macro_boxes[name]
        if level == "tlb_bank" and ".u_tag." in name:
            if orient not in ("FN", "FS") or box[2] > centre:
                faults.append("tag SRAM %s is %s at x %.2f: the west column must face east" % (name, orient, box[0]))
        elif level == "tlb_bank" and ".u_data." in name:
            if orient not in ("N", "S") or box[0] < centre:
                faults.append("data SRAM %s is %s at x %.2f: the east column must face west" % (name, orient, box[0]))
    if level == "tlb_top":
        order = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_resp"]
        missing = [name for name in order if name not in macro_boxes]
        if missing:
            faults.append("partitions not placed as macros: %s" % ", ".join(missing))
        else:
            xs = [macro_boxes[name][0] for name in order]
            if xs != sorted(xs):
                faults.append("partitions are not in west-to-east order %s" % " ".join(order))

    # PIN SIDES
    tolerance = 0.5
    for name, (layer, place, special) in design["pins"].items():
        if special or name in SUPPLY_NETS:
            continue
        rule = next((rule for rule in PIN_SIDES[level] if re.match(rule[0], name)), None)
        if rule is None:
            faults.append("pin %s has no side in the targets" % name)
            continue
        if place is None:
            faults.append("pin %s is not placed" % name)
            continue
        x, y = place[0] / units, place[1] / units
        edges = {"W": abs(x - die[0]), "E": abs(die[2] - x), "S": abs(y - die[1]), "N": abs(die[3] - y)}
        side = min(edges, key=edges.get)
        if side != rule[1] or edges[side] > tolerance:
            faults.append("pin %s lies on the %s edge, target %s" % (name, side, rule[1]))
        if layer not in rule[2]:
            faults.append("pin %s is on %s, target %s" % (name, layer, "/".join(sorted(rule[2]))))

    # SCAN FLOPS
    flops = {name: component[0] for name, component in cells.items()
             if NON_SCAN_FLOPS.match(component[0]) or SCAN_FLOPS.match(component[0])}
    plain = sorted(name for name, master in flops.items() if NON_SCAN_FLOPS.match(master))
    if plain:
        faults.append("%d flops are not scan flops, first %s" % (len(plain), plain[0]))
    scan = {name for name, master in flops.items() if SCAN_FLOPS.match(master)}
    notes.append("%d scan flops, %d kept synchronizer flops" % (
        len(scan), sum(1 for component in cells.values() if KEPT_FLOPS.match(component[0]))))
    enabled = scan_enable_loads(design, components)
    loose = sorted(name for name in scan if name not in enabled)
    if loose:
        faults.append("%d scan flops have SE off the scan_en tree, first %s" % (len(loose), loose[0]))

    # ROUTING LAYERS
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    top_layer = limits.get("routing", {}).get("top_layer")
    with open(settings_path) as settings:
        found = re.search(r"^%s\.MAX_ROUTING_LAYER\s*=\s*(\S+)" % re.escape(level), settings.read(), re.M)
    if not found:
        faults.append("%s sets no MAX_ROUTING_LAYER" % settings_path)
    elif found.group(1) != top_layer:
        faults.append("MAX_ROUTING_LAYER is %s, the limit is %s" % (found.group(1), top_layer))
    return faults, notes


def scan_enable_loads(design, components):
    """Instances whose SE pin hangs on scan_en through buffers and an even number of inverters."""
    nets = design["nets"]
    outputs = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == "Y":
                outputs[instance] = net
    loads = set()
    frontier = [("scan_en", False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in seen or net not in nets:
            continue
        seen.add((net, inverted))
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = components.get(instance, ("",))[0]
            if pin == "SE" and not inverted:
                loads.add(instance)
            elif pin == "A" and instance in outputs and BUFFERS.match(master):
                frontier.append((outputs[instance], inverted))
            elif pin == "A" and instance in outputs and INVERTERS.match(master):
                frontier.append((outputs[instance], not inverted))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's flow settings (make include)")
    parser.add_argument("--limits", help="the level's locked limits")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns")
    args = parser.parse_args()
    settings = args.settings or "flow/%s.mk" % args.level
    limits = args.limits or "signoff/%s.limits.toml" % args.level
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    if not lefs:
        print("check_floorplan: no LEF file given or found")
        return 1
    for path in [args.def_file, settings, limits]:
        if not os.path.isfile(path):
            print("check_floorplan: %s is missing" % path)
            return 1
    faults, notes = check(args.level, args.def_file, lefs, settings, limits)
    for note in notes:
        print("note: %s" % note)
    for fault in faults:
        print("FAIL: %s" % fault)
    print("check_floorplan %s: %s" % (args.level, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
