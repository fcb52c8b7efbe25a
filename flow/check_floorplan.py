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

# Starting utilization counts cells, taps and macros over the core, as the specification sizes the
# partitions. Fill and decap cells are left out, and so are the spare cells, which came after the
# outline was sized and are shown apart.
UTILIZATION = {"tlb_bank": (45.0, 55.0), "tlb_resp": (45.0, 55.0)}
SPARE = re.compile(r"^spare_g\d+_")
FRONT_END_UTILIZATION = 50.0    # the specification's sizing, shown and not judged

# Keep-out around SRAMs in a bank and around partitions at the top
MACRO_HALO_UM = {"tlb_bank": 1.0, "tlb_resp": 0.0, "tlb_top": 0.54}

# Share of SLVT cells, over every standard cell but taps, fill and decap
SLVT_MAX_PCT = 35.0
SLVT = re.compile(r"_SL$")

# Outlines as the specification gives them, to its 0.1 um, and the requirements' aspect ratios as
# long side over short side with the long direction. The bank area is fixed by its SRAMs at 50%, so
# the two ratios pull against each other (a 1:2.5 bank gives a 2.8:1 die); the specification settles
# at 2.7:1 and 1:2.6, 8% and 4% off, and 10% is what "about" allows here.
OUTLINES_UM = {"tlb_bank": (48.2, 125.0), "tlb_resp": (44.7, 125.0), "tlb_top": (356.0, 131.0)}
OUTLINE_TOLERANCE_UM = 0.05
ASPECTS = {"tlb_bank": ("tall", 2.5), "tlb_top": ("wide", 2.5)}
ASPECT_TOLERANCE = 0.10

# Top channels: the front end's east edge comes from the settings, the rest from the macros.
CHANNEL_MAX_UM = 12.0
PARTITION_ORDER = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_resp"]
PARTITION_LEVELS = {"tlb_bank": "tlb_bank", "tlb_resp": "tlb_resp"}

# Highest metal of each level's signals and supply; the top's mesh is on M8 and M9 and nothing
# but supply runs there.
SIGNAL_TOP_LAYER = {"tlb_bank": 5, "tlb_resp": 6, "tlb_top": 7}
SUPPLY_TOP_LAYER = {"tlb_bank": 5, "tlb_resp": 6, "tlb_top": 9}
MESH_LAYERS = {"tlb_top": {8, 9}}

SUPPLY_NETS = {"VDD", "VSS"}
NON_SCAN_FLOPS = re.compile(r"^DFF(HQN|HQ|LQN|LQ)x")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
KEPT_FLOPS = re.compile(r"^DFFASRHQN")      # reset synchronizer, no scan twin
BUFFERS = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTERS = re.compile(r"^(INVx|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_DECAP = re.compile(r"^(FILLER|DECAP)")
METAL = re.compile(r"^M(\d+)$")


# READERS
def read_lef(paths):
    library = {"sizes": {}, "blocks": set(), "sites": {}, "pins": {}, "obstructions": {}, "vias": {}}
    for path in paths:
        macro = pin = site = via = None
        in_obstruction = in_properties = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif macro is None and site is None and via is None:
                    if key == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif key == "MACRO" and len(words) > 1:
                        macro = words[1]
                        library["pins"][macro] = {}
                        library["obstructions"][macro] = set()
                    elif key == "SITE" and len(words) > 1:
                        site = words[1]
                    elif key == "VIA" and len(words) > 1:
                        via = words[1]
                        library["vias"][via] = set()
                elif site is not None:
                    if key == "SIZE":
                        library["sites"][site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                elif via is not None:
                    if key == "LAYER":
                        library["vias"][via].add(words[1])
                    elif key == "END" and words[1:2] == [via]:
                        via = None
                elif pin is not None:
                    if key == "DIRECTION":
                        library["pins"][macro][pin]["direction"] = words[1]
                    elif key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
                        library["pins"][macro][pin]["shapes"].append((layer, tuple(numbers[-4:])))
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                elif in_obstruction:
                    if key == "LAYER":
                        library["obstructions"][macro].add(words[1])
                    elif key == "END":
                        in_obstruction = False
                elif key == "SIZE":
                    library["sizes"][macro] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and words[1:2] == ["BLOCK"]:
                    library["blocks"].add(macro)
                elif key == "PIN":
                    pin = words[1]
                    library["pins"][macro][pin] = {"direction": None, "shapes": []}
                elif key == "OBS":
                    in_obstruction = True
                elif key == "END" and words[1:2] == [macro]:
                    macro = None
    return library


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "units": 1000.0, "vias": {},
              "signal_layers": set(), "signal_vias": set(), "supply_shapes": []}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "UNITS":
                design["units"] = float(words[3])
            elif section is None and words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif section is None and words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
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
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        design["pins"][name] = (layer.group(1) if layer else None,
                                (float(placed.group(2)), float(placed.group(3))) if placed else None,
                                special, direction.group(1) if direction else None)
    elif section == "NETS":
        connections = statement.partition(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["nets"][name] = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in pins]
        for piece in wiring_pieces(statement):
            design["signal_layers"].add(piece.split()[0])
            design["signal_vias"].update(vias_in(piece))
    elif section == "SPECIALNETS":
        for piece in wiring_pieces(statement):
            shape = re.search(r"\+ SHAPE (\w+)", piece)
            design["supply_shapes"].append((piece.split()[0], shape.group(1) if shape else "",
                                            piece.count("("), vias_in(piece)))
    elif section == "VIAS":
        design["vias"][name] = set(re.findall(r"\bM\d+\b", statement.split(None, 2)[2]))


def wiring_pieces(statement):
    """Each wire or via of a net's routing, beginning with its layer."""
    return re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", statement)[1:]


def vias_in(piece):
    words = piece.replace(";", " ").split()
    found = []
    for index in range(1, len(words)):
        if words[index - 1] == ")" and re.match(r"^[A-Za-z]\w*$", words[index]) and \
                words[index] not in ("RECT", "MASK", "VIRTUAL", "NEW"):
            found.append(words[index])
    return found


def read_setting(settings_path, level, name):
    with open(settings_path) as settings:
        found = re.search(r"^%s\.%s\s*=\s*(.*)$" % (re.escape(level), name), settings.read(), re.M)
    return found.group(1).strip() if found else None


# GEOMETRY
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


def metal_number(layer):
    found = METAL.match(layer or "")
    return int(found.group(1)) if found else None


def layer_span(numbers):
    numbers = sorted(numbers)
    if not numbers:
        return "none"
    if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return "M%d-M%d" % (numbers[0], numbers[-1])
    return " ".join("M%d" % number for number in numbers)


def aspect_text(width, height):
    return "%.2f:1" % (width / height) if width >= height else "1:%.2f" % (height / width)


# REPORT
class Report:
    def __init__(self):
        self.rows = []

    def add(self, figure, target, result, passed, details=()):
        self.rows.append((figure, target, result, passed, list(details)))

    def failed(self):
        return [row for row in self.rows if row[3] is False]

    def print(self):
        verdicts = {True: "PASS", False: "FAIL", None: "-"}
        widths = [max(len(row[index]) for row in self.rows + [("figure", "target", "result")])
                  for index in range(3)]
        line = "%%-%ds  %%-%ds  %%-%ds  %%s" % tuple(widths)
        print(line % ("figure", "target", "result", "verdict"))
        for figure, target, result, passed, details in self.rows:
            print(line % (figure, target, result, verdicts[passed]))
            for detail in details[:5]:
                print("    %s" % detail)
            if len(details) > 5:
                print("    and %d more" % (len(details) - 5))


# CHECKS
def check(level, def_path, library, settings_path, limits_path):
    report = Report()
    sizes, blocks, sites = library["sizes"], library["blocks"], library["sites"]
    design = read_def(def_path)
    units = design["units"]
    components = design["components"]
    if "die" not in design or not design["rows"]:
        report.add("DEF contents", "die area and rows", "missing", False)
        return report
    die = [value / units for value in design["die"]]

    # PLACEMENT
    unplaced = sorted(name for name, component in components.items() if component[1] is None)
    report.add("placed instances", "all", "%d of %d unplaced" % (len(unplaced), len(components)) if unplaced
               else "%d placed" % len(components), not unplaced, unplaced[:1])
    unknown = sorted({component[0] for component in components.values() if component[0] not in sizes})
    if unknown:
        report.add("LEF masters", "every master", "%d without a size" % len(unknown), False, unknown)
        return report

    # OUTLINE AND ASPECT
    width, height = die[2] - die[0], die[3] - die[1]
    outline_check(report, "die", width, height, OUTLINES_UM[level], ASPECTS.get(level))

    # UTILIZATION
    rows = design["rows"]
    site_height = min(sites.get(row[0], (0.0, 0.0))[1] for row in rows)
    if site_height <= 0.0:
        report.add("utilization", "rows on a known site", "no LEF site size", False)
        return report
    core = (min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
            max(row[1] + row[3] * row[4] for row in rows) / units,
            max(row[2] for row in rows) / units + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: component for name, component in components.items() if component[0] in blocks}
    cells = {name: component for name, component in components.items() if name not in macros}
    macro_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in macros.values())
    cell_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for name, component in cells.items()
                    if not FILL_DECAP.match(component[0]) and not SPARE.match(name))
    spare_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for name, component in cells.items()
                     if SPARE.match(name))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    result = "%.1f%% (cells and taps %.0f, macros %.0f, core %.0f um2; spares %.0f apart)" % (
        utilization, cell_area, macro_area, core_area, spare_area)
    # The target is the starting figure: after routing, clock and hold buffers have been added, so a
    # routed DEF shows it without a verdict.
    if level in UTILIZATION:
        low, high = UTILIZATION[level]
        if design["signal_layers"]:
            report.add("utilization, routed", "as placed %.0f to %.0f%%" % (low, high), result, None)
        else:
            report.add("utilization", "%.0f to %.0f%%" % (low, high), result, low <= utilization <= high)

    # VT MIX
    logic = [component[0] for component in cells.values() if not PHYSICAL.match(component[0])]
    slvt = sum(1 for master in logic if SLVT.search(master))
    share = 100.0 * slvt / len(logic) if logic else 0.0
    report.add("SLVT share of cells", "<= %.0f%%" % SLVT_MAX_PCT,
               "%.1f%% (%d of %d, no tap, fill or decap)" % (share, slvt, len(logic)),
               bool(logic) and share <= SLVT_MAX_PCT)

    # KEEP-OUTS
    macro_boxes = {name: box_of(component, sizes, units) for name, component in macros.items()}
    outside = [name for name, box in macro_boxes.items()
               if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    names = sorted(macro_boxes)
    overlaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            one, other = macro_boxes[first], macro_boxes[second]
            if min(one[2], other[2]) > max(one[0], other[0]) + 1e-6 and \
               min(one[3], other[3]) > max(one[1], other[1]) + 1e-6:
                overlaps.append("%s and %s overlap" % (first, second))
    report.add("macros", "inside the die, apart", "%d macros, %d outside, %d overlaps" % (
        len(macros), len(outside), len(overlaps)), not outside and not overlaps,
        ["%s lies outside the die" % name for name in outside] + overlaps)
    intruders = []
    for name, component in cells.items():
        if PHYSICAL.match(component[0]) or component[1] is None:
            continue
        box = box_of(component, sizes, units)
        if any(gap(box, macro_box) < MACRO_HALO_UM[level] - 1e-6 for macro_box in macro_boxes.values()):
            intruders.append(name)
    report.add("cells in macro halos", "none within %.2f um" % MACRO_HALO_UM[level], str(len(intruders)),
               not intruders, sorted(intruders)[:1])

    # MACRO ORIENTATION
    if level == "tlb_bank":
        centre = (die[0] + die[2]) / 2.0
        wrong = []
        for name, component in macros.items():
            orient, box = component[3], macro_boxes[name]
            if ".u_tag." in name and (orient not in ("FN", "FS") or box[2] > centre):
                wrong.append("tag SRAM %s is %s at x %.2f: the west column must face east" % (name, orient, box[0]))
            elif ".u_data." in name and (orient not in ("N", "S") or box[0] < centre):
                wrong.append("data SRAM %s is %s at x %.2f: the east column must face west" % (name, orient, box[0]))
        report.add("SRAM columns", "tags west facing east, data east facing west",
                   "%d misplaced" % len(wrong), not wrong, wrong)

    # PARTITIONS AT THE TOP
    if level == "tlb_top":
        top_checks(report, macros, macro_boxes, cells, sizes, units, die, settings_path)

    # PIN SIDES
    pin_faults = []
    tolerance = 0.5
    for name, (layer, place, special, _) in design["pins"].items():
        if special or name in SUPPLY_NETS:
            continue
        rule = next((rule for rule in PIN_SIDES[level] if re.match(rule[0], name)), None)
        if rule is None:
            pin_faults.append("pin %s has no side in the targets" % name)
            continue
        if place is None:
            pin_faults.append("pin %s is not placed" % name)
            continue
        x, y = place[0] / units, place[1] / units
        edges = {"W": abs(x - die[0]), "E": abs(die[2] - x), "S": abs(y - die[1]), "N": abs(die[3] - y)}
        side = min(edges, key=edges.get)
        if side != rule[1] or edges[side] > tolerance:
            pin_faults.append("pin %s lies on the %s edge, target %s" % (name, side, rule[1]))
        if layer not in rule[2]:
            pin_faults.append("pin %s is on %s, target %s" % (name, layer, "/".join(sorted(rule[2]))))
    signal_pins = sum(1 for pin in design["pins"].values() if not pin[2])
    report.add("pin edges and layers", "as planned", "%d pins, %d off" % (signal_pins, len(pin_faults)),
               not pin_faults, pin_faults)

    # SCAN FLOPS
    flops = {name: component[0] for name, component in cells.items()
             if NON_SCAN_FLOPS.match(component[0]) or SCAN_FLOPS.match(component[0])}
    plain = sorted(name for name, master in flops.items() if NON_SCAN_FLOPS.match(master))
    scan = {name for name, master in flops.items() if SCAN_FLOPS.match(master)}
    kept = sum(1 for component in cells.values() if KEPT_FLOPS.match(component[0]))
    report.add("non-scan flops", "none", "%d (%d scan, %d kept synchronizer flops)" % (len(plain), len(scan), kept),
               not plain, plain[:1])
    enabled = scan_enable_loads(design, components)
    spares = {name for name in scan if SPARE.match(name)}
    loose = sorted(name for name in scan if name not in enabled)
    report.add("scan flops off scan_en", "none, spare flops too", "%d (%d of them spare flops)" % (
        len(loose), len(spares & set(loose))), not loose, loose[:1])

    # LAYERS
    layer_checks(report, level, design, library, macros, limits_path, settings_path)
    return report


def outline_check(report, what, width, height, outline, aspect):
    target_width, target_height = outline
    report.add("%s outline" % what, "%.1f x %.1f um" % outline, "%.3f x %.3f um" % (width, height),
               abs(width - target_width) <= OUTLINE_TOLERANCE_UM + 1e-6 and
               abs(height - target_height) <= OUTLINE_TOLERANCE_UM + 1e-6)
    if aspect is None:
        report.add("%s aspect" % what, "none set", aspect_text(width, height), None)
        return
    direction, ratio = aspect
    long_side, short_side = (width, height) if direction == "wide" else (height, width)
    measured = long_side / short_side
    target = ("%.1f:1" if direction == "wide" else "1:%.1f") % ratio
    report.add("%s aspect" % what, "%s within %.0f%%" % (target, 100 * ASPECT_TOLERANCE), aspect_text(width, height),
               abs(measured / ratio - 1.0) <= ASPECT_TOLERANCE + 1e-9)


def top_checks(report, macros, macro_boxes, cells, sizes, units, die, settings_path):
    missing = [name for name in PARTITION_ORDER if name not in macro_boxes]
    if missing:
        report.add("partitions", "placed as macros", "missing %s" % ", ".join(missing), False)
        return
    xs = [macro_boxes[name][0] for name in PARTITION_ORDER]
    report.add("partition order", "west to east", " ".join(PARTITION_ORDER) if xs == sorted(xs) else "out of order",
               xs == sorted(xs))

    # Each partition's outline, from its abstract
    for master in sorted({macros[name][0] for name in PARTITION_ORDER}):
        level = PARTITION_LEVELS.get(master)
        if level is None:
            report.add("%s outline" % master, "a partition", "unknown master", False)
            continue
        outline_check(report, master, sizes[master][0], sizes[master][1], OUTLINES_UM[level], ASPECTS.get(level))

    # Channels, west to east: the front end's east edge is a setting, the rest comes from the macros.
    front_end = read_setting(settings_path, "tlb_top", "FRONT_END_WIDTH")
    easts = [float(front_end) if front_end else None] + [macro_boxes[name][2] for name in PARTITION_ORDER[:-1]]
    wests = [macro_boxes[name][0] for name in PARTITION_ORDER]
    for number, (west, east) in enumerate(zip(easts, wests)):
        if west is None:
            report.add("channel %d" % number, "<= %.0f um" % CHANNEL_MAX_UM,
                       "no FRONT_END_WIDTH in %s" % settings_path, False)
            continue
        report.add("channel %d" % number, "<= %.0f um" % CHANNEL_MAX_UM,
                   "%.3f um (x %.3f to %.3f)" % (east - west, west, east), 0.0 < east - west <= CHANNEL_MAX_UM)

    # Front end's own sizing, for the record
    if front_end is not None:
        east = float(front_end)
        area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in cells.values()
                   if not FILL_DECAP.match(component[0]) and component[1] is not None
                   and component[1] / units + sizes[component[0]][0] / 2 < east)
        report.add("front end utilization", "about %.0f%%, not judged" % FRONT_END_UTILIZATION,
                   "%.1f%% (%.0f of %.0f um2 west of x %.3f)" % (
                       100.0 * area / (east * (die[3] - die[1])), area, east * (die[3] - die[1]), east), None)


def layer_checks(report, level, design, library, macros, limits_path, settings_path):
    # Macros' own pins and obstructions stay at or below the layers of the level that made them,
    # because the top routes over the partitions on what they leave free.
    faults = []
    for master in sorted({component[0] for component in macros.values()}):
        cap = SIGNAL_TOP_LAYER[PARTITION_LEVELS.get(master, level)]
        layers = {layer for pin in library["pins"].get(master, {}).values() for layer, _ in pin["shapes"]}
        layers |= library["obstructions"].get(master, set())
        highest = max((metal_number(layer) or 0 for layer in layers), default=0)
        if highest > cap:
            faults.append("%s reaches M%d, above M%d" % (master, highest, cap))
        elif highest == 0:
            faults.append("%s has no metal in its abstract" % master)
    if macros:
        report.add("macro abstract layers", "at most their level's top layer",
                   "%d masters, %d above" % (len({component[0] for component in macros.values()}), len(faults)),
                   not faults, faults)

    # Supply wiring. Sign-off's routing check holds a routed level to its top supply layer, so only
    # the placed DEF is judged on that; the top's mesh is judged at every stage.
    routed = bool(design["signal_layers"])
    layers, straps, unknown = set(), set(), set()
    for layer, shape, points, vias in design["supply_shapes"]:
        number = metal_number(layer)
        if number is None:
            unknown.add(layer)
            continue
        layers.add(number)
        if shape in ("STRIPE", "RING", "") and points == 2 and not vias:
            straps.add(number)
    cap = SUPPLY_TOP_LAYER[level]
    mesh = MESH_LAYERS.get(level, set())
    target = "M1-M%d" % cap + (", mesh on %s" % layer_span(mesh) if mesh else "")
    if routed:
        target += ", top layer judged by sign-off"
    result = "%s, straps on %s" % (layer_span(layers), layer_span(straps))
    if unknown:
        result = "unknown layers %s" % " ".join(sorted(unknown))
    passed = not unknown and bool(layers) and mesh <= straps and (routed or max(layers) <= cap)
    report.add("supply wiring layers", target, result, None if passed and routed and not mesh else passed)

    # Signal wiring: sign-off's routing check holds it to the level's top layer, so it is shown here
    # and not judged.
    vias = dict(library["vias"])
    vias.update(design["vias"])
    numbers = {metal_number(layer) for layer in design["signal_layers"]}
    unread = sorted(via for via in design["signal_vias"] if via not in vias)
    for via in design["signal_vias"]:
        numbers |= {metal_number(layer) for layer in vias.get(via, ())}
    numbers.discard(None)
    target = "M1-M%d" % SIGNAL_TOP_LAYER[level]
    if unread:
        report.add("signal wiring layers", target, "%d vias not defined" % len(unread), False, unread)
    elif numbers:
        report.add("signal wiring layers", target + ", judged by sign-off", layer_span(numbers), None)
    else:
        report.add("signal wiring layers", target + ", judged by sign-off", "not routed", None)

    # Routing layer setting
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    top_layer = limits.get("routing", {}).get("top_layer")
    setting = read_setting(settings_path, level, "MAX_ROUTING_LAYER")
    report.add("MAX_ROUTING_LAYER", "the limits' %s" % top_layer, setting or "not set",
               setting is not None and setting == top_layer)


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
    report = check(args.level, args.def_file, read_lef(lefs), settings, limits)
    print("%s, %s" % (args.level, args.def_file))
    report.print()
    failed = report.failed()
    print("check_floorplan %s: %s" % (args.level, "FAIL (%d)" % len(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
