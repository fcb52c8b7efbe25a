#!/usr/bin/env python3
"""Count what fills a spot of the top's global route: cells placed there by kind, and the nets that
cross the spot's busiest cut of each layer by bus, against the free tracks of that cut.

usage: band_demand.py FOLDER [--lef LEF ...] [--adjustments "M2 0.10 ..."] [--spot "x1 y1 x2 y2"]
                      [--rst OUT.rst] [--png OUT.png]

FOLDER holds what flow/band_demand.tcl writes: placed.def, route.guide and route.log. The free tracks
are the layer's tracks clear of the supply shapes and the partitions' obstructions, less the layer
adjustment, scaled to the router's own resource of the layer over the die. The picture shades each
gcell of the north band and the rows below it by its horizontal guides against that supply.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DEFAULT_ADJUSTMENT = 0.25
GCELL_UM = 0.57
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOPS = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PARTITION_BUSES = [
    (re.compile(r"^lkp_"), "lookup port"),
    (re.compile(r"^sb_"), "lane side-band"),
    (re.compile(r"^cfg_"), "configuration"),
    (re.compile(r"^(bfill_|slot_)"), "fill broadcast and slot"),
    (re.compile(r"^res\d?_"), "results"),
    (re.compile(r"^scan_"), "scan"),
    (re.compile(r"^(rst_n|rst_n_async)$"), "resets"),
]
PORT_BUSES = [
    (re.compile(r"^apb_"), "APB"),
    (re.compile(r"^scan_"), "scan"),
    (re.compile(r"^(rst_n|preset_n)$"), "resets"),
    (re.compile(r"^req_"), "lane requests"),
]


def fail(message):
    sys.exit("band demand: %s" % message)


# DEF
def read_def(path):
    if not path.is_file():
        fail("%s is missing" % path)
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks[(layer, axis)].append((int(start) / units, int(count), int(step) / units))
    section = lambda name: text[text.index("\n%s " % name):text.index("\nEND %s" % name)]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
        pins[match.group(1)] = match.group(2)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)(.*?);", section("NETS"), re.M | re.S):
        name, connections = match.group(1), match.group(2)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    special = defaultdict(list)
    body = section("SPECIALNETS")
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)((?: \+ SHAPE \w+)?)((?: \( [-\d* ]+ \))+)", body):
        layer, width = match.group(1), int(match.group(2)) / units
        points, last = [], (None, None)
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(4)):
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            points.append((x, y))
            last = (x, y)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width / 2
            special[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return {"units": units, "die": die, "tracks": tracks, "components": components, "pins": pins, "nets": nets,
            "special": special}


def read_lef_obstructions(paths):
    """Per macro, its size and the obstructions on each layer."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail("%s is missing" % path)
        macro = layer = None
        in_obs = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "obs": defaultdict(list)}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                macros[macro]["obs"][layer].append(tuple(float(v) for v in words[1:5]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return macros


def read_guides(path):
    if not path.is_file():
        fail("%s is missing" % path)
    guides = defaultdict(list)
    net = None
    units = 1000.0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] in ("(", ")"):
            continue
        if len(words) == 1:
            net = words[0]
            continue
        if len(words) != 5 or net is None:
            fail("%s:%d: cannot read '%s'" % (path, number, line))
        x1, y1, x2, y2 = (int(v) / units for v in words[:4])
        guides[net].append((x1, y1, x2, y2, words[4]))
    return guides


# CLASSES
def kind_of(name, master):
    if master.startswith(("tlb_bank", "tlb_resp")):
        return "partition"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("TAPCELL") or name.startswith("PHY_"):
        return "taps"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("u_station"):
        return "bus stations"
    if name.startswith(("u_config", "u_apb_reset_sync", "u_main_reset_sync")):
        return "configuration and resets"
    if name.startswith("u_frontend"):
        return "front-end flops" if FLOPS.match(master) else "front-end logic"
    if name.startswith(("rebuffer", "load_slew", "max_length", "split", "wire", "input_buffer", "output_buffer",
                        "max_cap", "fanout")) or BUFFERS.match(master):
        return "repeaters"
    if FLOPS.match(master):
        return "other flops"
    return "unnamed logic"


class Design:
    def __init__(self, data):
        self.components = data["components"]
        self.nets = data["nets"]
        self.pins = data["pins"]
        self.by_instance = defaultdict(list)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.by_instance[instance].append((pin, net))

    def master(self, instance):
        return self.components.get(instance, ("",))[0]

    def ends(self, net, seen=None, depth=0):
        """Loads and drivers of a net, followed through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen or depth > 12:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
                continue
            master = self.master(instance)
            if BUFFERS.match(master) and not instance.startswith("clkbuf"):
                for other_pin, other_net in self.by_instance[instance]:
                    if other_net != net and other_pin not in ("VDD", "VSS"):
                        found.extend(self.ends(other_net, seen, depth + 1))
            else:
                found.append((instance, pin))
        return found

    def bus_of(self, net):
        if net.startswith("clknet") or net in ("clk", "pclk"):
            return "clock"
        if net.startswith("spare_"):
            return "spare ties"
        ends = self.ends(net)
        classes = set()
        for instance, pin in ends:
            master = self.master(instance)
            if instance == "PIN":
                for pattern, bus in PORT_BUSES:
                    if pattern.match(pin):
                        classes.add(bus)
            elif master.startswith("tlb_bank") or master.startswith("tlb_resp"):
                for pattern, bus in PARTITION_BUSES:
                    if pattern.match(pin):
                        classes.add(bus)
            elif instance.startswith("u_station"):
                classes.add("lane side-band")
            elif instance.startswith("u_config"):
                classes.add("configuration")
            elif master.startswith(("ICG", "clkbuf")) or pin == "CLK":
                classes.add("clock")
        for bus in ("clock", "scan", "resets", "APB", "lookup port", "lane side-band", "configuration",
                    "fill broadcast and slot", "results", "lane requests"):
            if bus in classes:
                return bus
        kinds = {kind_of(instance, self.master(instance)) for instance, _ in ends if instance != "PIN"}
        if kinds & {"front-end flops", "front-end logic"}:
            return "front end's own logic"
        return "other logic"


# SUPPLY
def track_positions(tracks, layer, axis, low, high):
    positions = set()
    for start, count, step in tracks.get((layer, axis), []):
        first = max(0, int((low - start) / step) - 1)
        for index in range(first, count):
            position = start + index * step
            if position > high:
                break
            if position >= low:
                positions.add(round(position, 4))
    return sorted(positions)


class Shapes:
    """Rectangles of one layer, binned on a coarse grid."""

    BIN_UM = 2.0

    def __init__(self, rectangles):
        self.bins = defaultdict(list)
        for box in rectangles:
            for column in range(int(box[0] // self.BIN_UM), int(box[2] // self.BIN_UM) + 1):
                for row in range(int(box[1] // self.BIN_UM), int(box[3] // self.BIN_UM) + 1):
                    self.bins[(column, row)].append(box)

    def covers(self, x, y, clearance):
        for x1, y1, x2, y2 in self.bins.get((int(x // self.BIN_UM), int(y // self.BIN_UM)), ()):
            if x1 - clearance <= x <= x2 + clearance and y1 - clearance <= y <= y2 + clearance:
                return True
        return False


def read_router_resources(path):
    if not path.is_file():
        fail("%s is missing" % path)
    text = path.read_text()
    start = text.rfind("Layer         Resource")
    if start < 0:
        fail("%s has no table of resources" % path)
    resources = {}
    for line in text[start:].splitlines()[2:]:
        words = line.split()
        if not words or words[0].startswith("-"):
            break
        resources[words[0]] = int(words[1])
    missing = [layer for layer in LAYERS if layer not in resources]
    if missing:
        fail("%s gives no resource for %s" % (path, ", ".join(missing)))
    return resources


def blocked(shapes, x, y, clearance):
    return shapes.covers(x, y, clearance)


# PICTURE
def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    if ratio is None:
        return (60, 60, 60)
    if ratio >= 1.0:
        return (230, 0, 0)
    if ratio >= 0.9:
        return (250, 140, 0)
    if ratio >= 0.75:
        return (240, 220, 0)
    shade = int(40 + 160 * ratio / 0.75)
    return (20, shade, 40)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="output of flow/band_demand.tcl")
    parser.add_argument("--lef", action="append", default=[], help="partitions' abstracts")
    parser.add_argument("--adjustments", default="", help="layer and adjustment pairs, as LAYER_ADJUSTMENTS")
    parser.add_argument("--spot", default="81 125.01 108 130.95", help="x1 y1 x2 y2 in um")
    parser.add_argument("--band-south", type=float, default=125.01)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--png", type=Path)
    args = parser.parse_args()

    data = read_def(args.folder / "placed.def")
    guides = read_guides(args.folder / "route.guide")
    macros = read_lef_obstructions(args.lef)
    design = Design(data)
    spot = [float(v) for v in args.spot.split()]
    if len(spot) != 4:
        fail("--spot takes four numbers")
    adjustments = {layer: DEFAULT_ADJUSTMENT for layer in LAYERS}
    words = args.adjustments.split()
    for layer, value in zip(words[::2], words[1::2]):
        adjustments[layer] = float(value)

    # Blockages: supply shapes and the partitions' obstructions
    rectangles = defaultdict(list)
    for layer, shapes in data["special"].items():
        rectangles[layer].extend(shapes)
    for name, (master, x, y) in data["components"].items():
        if master in macros:
            for layer, boxes in macros[master]["obs"].items():
                for x1, y1, x2, y2 in boxes:
                    rectangles[layer].append((x + x1, y + y1, x + x2, y + y2))

    rectangles = defaultdict(lambda: Shapes([]), {layer: Shapes(boxes) for layer, boxes in rectangles.items()})

    # Calibration: the tracks counted here over the whole die against the router's own resource of
    # each layer, which also takes off what cell pins and vias take
    router = read_router_resources(args.folder / "route.log")
    die = data["die"]
    scale_of = {}
    for layer in LAYERS:
        counted = 0.0
        columns, rows = int((die[2] - die[0]) / GCELL_UM), int((die[3] - die[1]) / GCELL_UM)
        if layer in HORIZONTAL:
            for row in range(rows):
                positions = track_positions(data["tracks"], layer, "Y", row * GCELL_UM, (row + 1) * GCELL_UM - 1e-6)
                for column in range(0, columns, 4):
                    counted += 4 * sum(1 for y in positions
                                       if not blocked(rectangles[layer], (column + 0.5) * GCELL_UM, y, 0.02))
        else:
            for column in range(columns):
                positions = track_positions(data["tracks"], layer, "X", column * GCELL_UM, (column + 1) * GCELL_UM - 1e-6)
                for row in range(0, rows, 4):
                    counted += 4 * sum(1 for x in positions
                                       if not blocked(rectangles[layer], x, (row + 0.5) * GCELL_UM, 0.02))
        counted *= 1.0 - adjustments.get(layer, DEFAULT_ADJUSTMENT)
        if counted <= 0:
            fail("no tracks counted on %s" % layer)
        scale_of[layer] = router[layer] / counted

    # Cells in the spot
    cells = Counter()
    for name, (master, x, y) in data["components"].items():
        if spot[0] <= x < spot[2] and spot[1] <= y < spot[3]:
            cells[kind_of(name, master)] += 1
    # Cut lines: every gcell edge across the spot, on each layer
    x1, y1, x2, y2 = spot
    x_cuts = [x1 + GCELL_UM * (k + 0.5) for k in range(int((x2 - x1) / GCELL_UM))]
    y_cuts = [y1 + GCELL_UM * (k + 0.5) for k in range(int((y2 - y1) / GCELL_UM))]
    bus_of = {}
    demand = defaultdict(lambda: defaultdict(list))   # layer -> bus -> per-cut counts
    supply = defaultdict(list)
    for layer in LAYERS:
        cuts = x_cuts if layer in HORIZONTAL else y_cuts
        for cut in cuts:
            if layer in HORIZONTAL:
                positions = track_positions(data["tracks"], layer, "Y", y1, y2)
                free = sum(1 for y in positions if not blocked(rectangles[layer], cut, y, 0.02))
            else:
                positions = track_positions(data["tracks"], layer, "X", x1, x2)
                free = sum(1 for x in positions if not blocked(rectangles[layer], x, cut, 0.02))
            supply[layer].append(free * (1.0 - adjustments.get(layer, DEFAULT_ADJUSTMENT)) * scale_of[layer])
    for net, boxes in guides.items():
        crossing = defaultdict(set)
        for bx1, by1, bx2, by2, layer in boxes:
            if layer in HORIZONTAL:
                if by2 <= y1 or by1 >= y2:
                    continue
                for index, cut in enumerate(x_cuts):
                    if bx1 < cut < bx2:
                        crossing[layer].add(index)
            elif layer in VERTICAL:
                if bx2 <= x1 or bx1 >= x2:
                    continue
                for index, cut in enumerate(y_cuts):
                    if by1 < cut < by2:
                        crossing[layer].add(index)
        if not crossing:
            continue
        bus = bus_of.setdefault(net, design.bus_of(net))
        for layer, indices in crossing.items():
            for index in indices:
                demand[layer][bus].append(index)

    # Tables
    lines = []
    buses = sorted({bus for layer in demand for bus in demand[layer]})
    lines.append("Cells placed in the spot (x %.2f to %.2f um, y %.2f to %.2f um):" % (x1, x2, y1, y2))
    lines.append("")
    for kind, count in sorted(cells.items(), key=lambda item: -item[1]):
        lines.append("    %-28s %5d" % (kind, count))
    lines.append("")
    lines.append("Nets at the spot's busiest cut of each layer, by bus, against the free tracks there: the tracks")
    lines.append("clear of the grid and the partitions' obstructions, less the layer adjustment, scaled to the")
    lines.append("router's own resource of the layer (horizontal layers cut across x, vertical layers across y):")
    lines.append("")
    header = "    %-26s" % "bus" + "".join("%7s" % layer for layer in LAYERS)
    lines.append(header)
    worst = {}
    for layer in LAYERS:
        cuts = x_cuts if layer in HORIZONTAL else y_cuts
        totals = [sum(1 for bus in demand[layer] for index in demand[layer][bus] if index == k) for k in range(len(cuts))]
        worst[layer] = max(range(len(cuts)), key=lambda k: (totals[k], -supply[layer][k])) if cuts else None
    for bus in buses:
        row = "    %-26s" % bus
        for layer in LAYERS:
            k = worst[layer]
            row += "%7d" % sum(1 for index in demand[layer][bus] if index == k)
        lines.append(row)
    row_total = "    %-26s" % "all nets"
    row_supply = "    %-26s" % "free tracks"
    row_cut = "    %-26s" % "cut at (um)"
    row_scale = "    %-26s" % "router's share"
    for layer in LAYERS:
        k = worst[layer]
        row_total += "%7d" % sum(1 for bus in demand[layer] for index in demand[layer][bus] if index == k)
        row_supply += "%7.1f" % supply[layer][k]
        row_cut += "%7.1f" % ((x_cuts if layer in HORIZONTAL else y_cuts)[k])
        row_scale += "%7.2f" % scale_of[layer]
    lines += [row_total, row_supply, row_cut, row_scale, ""]
    text = "\n".join(lines)
    print(text)
    if args.rst:
        args.rst.write_text(text + "\n")

    # Congestion picture: horizontal use against supply in each gcell of the die's upper part
    if args.png:
        die = data["die"]
        columns = int((die[2] - die[0]) / GCELL_UM)
        low = int((args.band_south - 10 * GCELL_UM) / GCELL_UM) * GCELL_UM
        rows = int((die[3] - low) / GCELL_UM)
        use = Counter()
        for net, boxes in guides.items():
            cells_used = set()
            for bx1, by1, bx2, by2, layer in boxes:
                if layer not in HORIZONTAL or by2 <= low:
                    continue
                for column in range(max(0, round(bx1 / GCELL_UM)), min(columns, round(bx2 / GCELL_UM))):
                    for row in range(max(0, round((by1 - low) / GCELL_UM)), min(rows, round((by2 - low) / GCELL_UM))):
                        centre = low + (row + 0.5) * GCELL_UM
                        if by1 <= centre <= by2 and bx1 < (column + 1) * GCELL_UM and bx2 > column * GCELL_UM:
                            cells_used.add((column, row, layer))
            for key in cells_used:
                use[key[:2]] += 1
        capacity = {}
        for row in range(rows):
            gy1 = low + row * GCELL_UM
            for column in range(columns):
                centre = (column + 0.5) * GCELL_UM
                total = 0.0
                for layer in HORIZONTAL:
                    positions = track_positions(data["tracks"], layer, "Y", gy1, gy1 + GCELL_UM - 1e-6)
                    free = sum(1 for y in positions if not blocked(rectangles[layer], centre, y, 0.02))
                    total += free * (1.0 - adjustments.get(layer, DEFAULT_ADJUSTMENT)) * scale_of[layer]
                capacity[(column, row)] = total
        scale = 2
        width, height = columns * scale, rows * scale * 2
        pixels = bytearray(width * height * 3)
        for row in range(rows):
            for column in range(columns):
                total = capacity[(column, row)]
                ratio = use[(column, row)] / total if total > 0 else None
                rgb = colour(ratio)
                for dy in range(2 * scale):
                    for dx in range(scale):
                        offset = (((rows - 1 - row) * 2 * scale + dy) * width + column * scale + dx) * 3
                        pixels[offset:offset + 3] = bytes(rgb)
        write_png(args.png, pixels, width, height)
        over = sum(1 for key, total in capacity.items() if total > 0 and use[key] > total)
        print("picture: %s, %d x %d gcells from y %.2f um, %d gcells over their horizontal supply" % (
            args.png, columns, rows, low, over))


if __name__ == "__main__":
    main()
