#!/usr/bin/env python3
import argparse
import csv
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
SHARE_MIN_PCT = 1.0
REACH_UM = 20.0

# The mix of a group, by the kind that ends each cell's name, as flow/spares.tcl places it
MIX = {
    "flop": "SDFHx1_ASAP7_75t_L",
    "inv0": "INVx1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "ao32": "AO32x1_ASAP7_75t_L",
    "ao221": "AO221x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
}
MIX_MASTERS = list(dict.fromkeys(MIX.values()))
TIE_KIND = "tie"
TIE_PIN = "L"
SPARE_NAME = re.compile(r"^(spare_g\d{3,})_(\w+)$")
TIE_NET = re.compile(r"^spare_g\d{3,}_low$")

# SPARE FLOPS
# The flop is on the clock tree and on a scan chain from placement on, and only its D is tied. These
# pins are judged by where they lead, not against the placed DEF, since the tree and the chains are
# built after it.
FLOP_KIND = "flop"
FLOP_DATA = "D"
FLOP_OUTPUT = "QN"
FLOP_LINKED = ("CLK", "SE", "SI", FLOP_OUTPUT)
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_INPUT_PORT = re.compile(r"^scan_in(?:\[(\d+)\])?$")
SCAN_OUTPUT_PORT = re.compile(r"^scan_out(?:\[(\d+)\])?$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
THROUGH_CLOCK = (BUFFER, INVERTER, CLOCK_GATE)
THROUGH_ENABLE = (BUFFER,)
THROUGH_CHAIN = (BUFFER, INVERTER)
TRACE_DEPTH = 64    # nets on the way back from a pin to its source
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
POWER_UNITS_MW = {"W": 1e3, "mW": 1.0, "uW": 1e-3, "nW": 1e-6, "pW": 1e-9, "fW": 1e-12}
SHOWN = 8       # faults listed per check


class Fault(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}


# LEF
def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        if not path.is_file():
            raise Fault(f"{path} is missing")
        macro = pin = site = None
        block = None
        with path.open() as lef:
            for number, line in enumerate(lef, start=1):
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                try:
                    if block:
                        if key == "END" and words[1:2] == [block]:
                            block = None
                    elif site:
                        if key == "SIZE":
                            sites[site] = (float(words[1]), float(words[3]))
                        elif key == "END":
                            site = None
                    elif pin:
                        if key == "DIRECTION":
                            macro.pins[pin][0] = words[1]
                        elif key == "USE":
                            macro.pins[pin][1] = words[1]
                        elif key == "END" and words[1:2] == [pin]:
                            pin = None
                    elif macro:
                        if key == "CLASS":
                            macro.kind = " ".join(words[1:])
                        elif key == "SIZE":
                            macro.size = (float(words[1]), float(words[3]))
                        elif key == "PIN":
                            pin = words[1]
                            macro.pins[pin] = [None, "SIGNAL"]
                        elif key == "END" and words[1:2] == [macro.name]:
                            if macro.size is None:
                                raise Fault(f"{path}: macro {macro.name} has no SIZE")
                            macros[macro.name] = macro
                            macro = None
                    elif key == "MACRO":
                        macro = Macro(words[1])
                    elif key == "SITE":
                        site = words[1]
                    elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        block = key
                    elif key in ("VIA", "LAYER", "VIARULE", "NONDEFAULTRULE"):
                        block = words[1]
                except (IndexError, ValueError):
                    raise Fault(f"cannot read {path} line {number}: {line.strip()!r}")
        if macro or pin:
            raise Fault(f"cannot read {path}: it ends inside macro {macro.name}")
    return macros, sites


# LIBERTY
def read_leakage(paths, masters):
    """{master: (mW, source)} for the masters asked for, from the first library that holds each."""
    leakage = {}
    for path in paths:
        if not path.is_file():
            raise Fault(f"{path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise Fault(f"cannot read {path}: {error}")
        unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([fpnum]?W)\s*"?\s*;', text)
        if not unit:
            raise Fault(f"cannot read {path}: no leakage_power_unit")
        scale = float(unit.group(1)) * POWER_UNITS_MW[unit.group(2)]
        for master in masters:
            if master in leakage:
                continue
            start = re.search(r'\bcell\s*\(\s*"?' + re.escape(master) + r'"?\s*\)\s*\{', text)
            if not start:
                continue
            body = group_body(text, start.end(), path)
            # cell_leakage_power stands at the cell's own level; without it, the groups with no when
            # condition give the state-independent leakage, one per supply pin.
            direct = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", strip_groups(body))
            if direct:
                leakage[master] = (float(direct.group(1)) * scale, "cell_leakage_power")
                continue
            values = [re.search(r"\bvalue\s*:\s*([-0-9.eE+]+)", group)
                      for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                      if not re.search(r"\bwhen\s*:", group)]
            if not values or not all(values):
                raise Fault(f"cannot read {path}: {master} has neither cell_leakage_power nor a leakage_power "
                            "group without a when condition")
            leakage[master] = (sum(float(value.group(1)) for value in values) * scale, "leakage_power")
    return leakage


def group_body(text, start, path):
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.start()]
    raise Fault(f"cannot read {path}: a cell group is not closed")


def strip_groups(body):
    """The cell's own attributes, with its nested groups taken out."""
    while True:
        shorter = re.sub(r"\{[^{}]*\}", ";", body)
        if shorter == body:
            return body
        body = shorter


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.rows = []
        self.components = {}     # name: (master, status, x, y, orient)
        self.nets = {}           # name: [(instance, pin)], ("PIN", port) for a port
        self.special = {}        # spare nets and nets that touch a spare, from SPECIALNETS, named pins only


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def is_spare_net(name, connections):
    return name.startswith("spare_g") or any(SPARE_NAME.match(instance) for instance, _ in connections)


ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"\s+STEP\s+(-?\d+)\s+(-?\d+)\s*;\s*$")
HEADER_KEYS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
               "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
SKIPPED_SECTIONS = {key: ["END", key] for key in ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "REGIONS",
                                                  "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES",
                                                  "PINPROPERTIES", "SLOTS")}
SKIPPED_SECTIONS["BEGINEXT"] = ["ENDEXT"]


def read_def(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    design = Design(path)
    section = skipped = None
    declared = {}
    statement, start = [], 0
    net, connections, listing = None, [], False
    ended = False

    def unreadable(number, text, why=""):
        return Fault(f"cannot read {path} line {number}{why}: {text.strip()[:100]!r}")

    with path.open(errors="replace") as source:
        for number, line in enumerate(source, start=1):
            # Sections not read
            if skipped:
                if line.split()[:len(skipped)] == skipped:
                    skipped = None
                continue

            # Header
            if section is None:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if key in SKIPPED_SECTIONS:
                    skipped = SKIPPED_SECTIONS[key]
                    continue
                if key in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise unreadable(number, line)
                    section = key
                    declared[key] = int(words[1])
                    read_count = 0
                    continue
                if key not in HEADER_KEYS or not line.rstrip().endswith(";"):
                    raise unreadable(number, line)
                if key == "DESIGN":
                    design.name = words[1]
                elif key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                        raise unreadable(number, line)
                    design.units = int(words[3])
                elif key == "ROW":
                    match = ROW.match(line.strip())
                    if not match or match.group(5) not in ORIENTS:
                        raise unreadable(number, line)
                    name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                    design.rows.append((name, site, int(x), int(y), orient, int(across), int(up),
                                        int(step_x), int(step_y)))
                continue

            # End of a section
            if line.startswith("END"):
                words = line.split()
                if words[:2] == ["END", section]:
                    if statement or net is not None:
                        raise unreadable(start, " ".join(statement) or net, ", the statement is not closed")
                    if read_count != declared[section]:
                        raise Fault(f"cannot read {path}: {section} declares {declared[section]} and holds "
                                    f"{read_count}")
                    section = None
                    continue

            # Components, one statement each, perhaps over several lines
            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if not statement:
                    start = number
                    if words[0] != "-":
                        raise unreadable(number, line)
                elif words[0] == "-":
                    raise unreadable(start, " ".join(statement), ", the statement is not closed")
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name, component = parse_component(statement)
                if name is None:
                    raise unreadable(start, " ".join(statement))
                design.components[name] = component
                read_count += 1
                statement = []
                continue

            # Nets: the connections come before the first '+', and the wiring after it is not read.
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("- "):
                if net is not None:
                    raise unreadable(start, net, ", the net is not closed")
                words = stripped.split()
                net, connections, listing, start = unescape(words[1]), [], True, number
                words = words[2:]
            elif net is None:
                raise unreadable(number, line)
            elif listing:
                words = stripped.split()
            else:
                words = None
            if listing:
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        try:
                            close = words.index(")", index)
                        except ValueError:
                            raise unreadable(number, line)
                        if close - index < 3:
                            raise unreadable(number, line)
                        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                        index = close + 1
                    elif word == "+" or word == ";":
                        listing = False
                        break
                    else:
                        raise unreadable(number, line)
            if stripped.endswith(";") and (stripped == ";" or stripped[-2].isspace()):
                if section == "NETS":
                    design.nets[net] = connections
                elif is_spare_net(net, connections):
                    design.special[net] = [(instance, pin) for instance, pin in connections
                                           if instance not in ("*", "PIN")]
                read_count += 1
                net = None
    if skipped or section:
        raise Fault(f"cannot read {path}: it ends inside {skipped or section}")
    if not ended:
        raise Fault(f"cannot read {path}: no END DESIGN")
    if design.name is None or design.units is None:
        raise Fault(f"cannot read {path}: no DESIGN or UNITS line")
    for key in ("COMPONENTS", "NETS"):
        if key not in declared:
            raise Fault(f"cannot read {path}: no {key} section")
    return design


def parse_component(words):
    if len(words) < 4 or words[0] != "-":
        return None, None
    name, master = unescape(words[1]), words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words):
            return None, None
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                return None, None
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                return None, None
            status, orient = key, place[4]
            index += 7
        else:
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
    return name, (master, status, x, y, orient)


# CONNECTIVITY
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                if connection[0] != "PIN":
                    self.net_of.setdefault(connection, net)

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise Fault(f"{self.design.path}: a net names {instance}, which is no component")
        return self.macros[component[0]]

    def direction(self, instance, pin):
        master = self.master(instance)
        if pin not in master.pins:
            raise Fault(f"{self.design.path}: a net names {instance} {pin}, a pin that {master.name} lacks")
        return master.pins[pin][0]

    def outputs(self, instance):
        return [pin for pin, (direction, use) in self.master(instance).pins.items()
                if direction == "OUTPUT" and use not in SUPPLY_USES]

    def drivers(self, net):
        connections = self.design.nets.get(net, [])
        cells = [connection for connection in connections
                 if connection[0] != "PIN" and self.direction(*connection) == "OUTPUT"]
        return cells or [connection for connection in connections if connection[0] == "PIN"]

    def through(self, instance, kinds):
        """The input pin by which a signal passes the instance, if its master is of one of the kinds."""
        master = self.master(instance)
        if not any(kind.match(master.name) for kind in kinds):
            return None
        if CLOCK_GATE.match(master.name):
            return "CLK" if "CLK" in master.pins else None
        inputs = [pin for pin, (direction, use) in master.pins.items()
                  if direction == "INPUT" and use not in SUPPLY_USES]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, net, kinds):
        """What drives the net, back through the kinds of cell given: ("PIN", port), the (instance, pin)
        where the trace stops, or a text where it cannot go on."""
        seen = set()
        while len(seen) < TRACE_DEPTH:
            if net in seen:
                return f"a loop at net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"{len(drivers)} drivers of net {net}"
            driver = drivers[0]
            pin = None if driver[0] == "PIN" else self.through(driver[0], kinds)
            if pin is None:
                return driver
            if (driver[0], pin) not in self.net_of:
                return f"{driver[0]} with its {pin} open"
            net = self.net_of[(driver[0], pin)]
        return f"more than {TRACE_DEPTH} cells"

    def loads(self, instance, pin):
        """The pins that an output reaches, on through buffers and inverters; ports as ("PIN", port)."""
        start = self.net_of.get((instance, pin))
        reached, seen, nets = [], set(), [start] if start else []
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for connection in self.design.nets[net]:
                if connection[0] == "PIN":
                    reached.append(connection)
                elif self.direction(*connection) == "OUTPUT":
                    continue
                elif self.through(connection[0], THROUGH_CHAIN) == connection[1]:
                    nets.extend(self.net_of[(connection[0], output)] for output in self.outputs(connection[0])
                                if (connection[0], output) in self.net_of)
                else:
                    reached.append(connection)
        return reached

    def is_scan_flop(self, instance):
        pins = self.master(instance).pins
        return all(pin in pins for pin in ("CLK", "SE", "SI"))

    def is_scan_input(self, connection):
        if connection[0] == "PIN":
            return bool(SCAN_OUTPUT_PORT.match(connection[1]))
        return connection[1] == "SI" and self.is_scan_flop(connection[0])

    def chain(self, flop):
        """(chain, position) of a scan flop, its position counted from 1 at the scan input port, or
        (None, why not)."""
        position, instance, seen = 1, flop, {flop}
        while True:
            where = "its SI" if instance == flop else f"the chain ahead of it, at {instance} SI,"
            if (instance, "SI") not in self.net_of:
                return None, f"{where} is open"
            source = self.source(self.net_of[(instance, "SI")], THROUGH_CHAIN)
            if isinstance(source, tuple):
                if source[0] == "PIN" and SCAN_INPUT_PORT.match(source[1]):
                    return int(SCAN_INPUT_PORT.match(source[1]).group(1) or 0), position
                if source[0] != "PIN" and source[0] not in seen and self.is_scan_flop(source[0]):
                    seen.add(source[0])
                    position += 1
                    instance = source[0]
                    continue
            return None, f"{where} leads back to {self.describe(source)}, not to a scan input port"

    def describe(self, connection):
        if isinstance(connection, str):
            return connection
        if connection[0] == "PIN":
            return f"port {connection[1]}"
        return f"{connection[0]} {connection[1]} ({self.design.components[connection[0]][0]})"


# JUDGING
class Level:
    def __init__(self, name):
        self.name = name
        self.checks = []        # (check, verdict text, faults)
        self.figures = {}
        self.fault = None
        self.states = {}        # spare: unused, in use, faulty, or tie for the tie cells
        self.flops = {}         # spare flop: (clock net, scan chain, position in it)

    @property
    def passed(self):
        return self.fault is None and all(not faults for _, _, faults in self.checks)


def box_of(component, macros, units):
    master, _, x, y, orient = component
    width, height = macros[master].size
    width, height = round(width * units), round(height * units)
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


def tiles(box, size):
    for tx in range(box[0] // size, (box[2] - 1) // size + 1):
        for ty in range(box[1] // size, (box[3] - 1) // size + 1):
            yield tx, ty


def judge(design, reference, macros, sites, leakage, patched=frozenset()):
    level = Level(design.name)
    units = design.units
    components = design.components

    # Masters
    unknown = defaultdict(int)
    for master, *_ in components.values():
        if master not in macros:
            unknown[master] += 1
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:SHOWN])
        raise Fault(f"{design.path}: no LEF macro for {listed}")
    unplaced = [name for name, component in components.items() if component[2] is None]
    if unplaced:
        raise Fault(f"{design.path}: {len(unplaced)} components are not placed, {', '.join(unplaced[:SHOWN])}")

    # Cells and groups
    logic = [name for name, (master, *_) in components.items()
             if macros[master].kind.startswith("CORE") and not NOT_LOGIC.match(master)]
    spares = {name for name in components if SPARE_NAME.match(name)}
    groups = defaultdict(dict)
    for name in spares:
        group, kind = SPARE_NAME.match(name).groups()
        groups[group][kind] = name
    share = 100.0 * len(spares) / len(logic) if logic else None
    mix = defaultdict(int)
    for name in spares:
        mix[components[name][0]] += 1
    area = sum(macros[components[name][0]].size[0] * macros[components[name][0]].size[1] for name in spares)
    missing_leakage = sorted({components[name][0] for name in spares} - set(leakage))
    sources = sorted({leakage[components[name][0]][1] for name in spares if components[name][0] in leakage})
    level.figures = {
        "groups": len(groups), "spares": len(spares), "logic": len(logic), "share": share, "mix": dict(mix),
        "area": area,
        "leakage": None if missing_leakage else sum(leakage[components[name][0]][0] for name in spares),
        "leakage_source": " and ".join(sources), "distance": None, "farthest": None, "fewest": None,
    }

    # SHARE
    if share is None:
        level.checks.append(("share", "", ["the level has no standard cell"]))
    elif share < SHARE_MIN_PCT:
        level.checks.append(("share", "", [f"{share:.2f}% of the standard cells are spares, under "
                                           f"{SHARE_MIN_PCT:g}%"]))
    else:
        level.checks.append(("share", f"{len(spares)} of {len(logic)} standard cells ({share:.2f}%) are spares, "
                                      f"at least {SHARE_MIN_PCT:g}%", []))
    if missing_leakage:
        level.checks.append(("leakage", "", [f"no leakage figure for {', '.join(missing_leakage)} in the Liberty "
                                             "files given"]))

    # MIX
    faults = []
    complete = {}
    for group in sorted(groups):
        kinds = groups[group]
        lacking = [kind for kind in MIX if kind not in kinds]
        wrong = [f"{kinds[kind]} is {components[kinds[kind]][0]}, not {MIX[kind]}"
                 for kind in MIX if kind in kinds and components[kinds[kind]][0] != MIX[kind]]
        strange = [kinds[kind] for kind in kinds if kind not in MIX]
        if lacking:
            faults.append(f"{group} lacks {', '.join(f'{kind} ({MIX[kind]})' for kind in lacking)}")
        faults.extend(wrong)
        faults.extend(f"{name} is not a kind of the mix" for name in strange)
        if not lacking and not wrong:
            boxes = [box_of(components[kinds[kind]], macros, units) for kind in MIX]
            complete[group] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes))
    if not groups:
        faults.append("no spare group")
    level.checks.append(("mix", f"{len(complete)} groups, each with the ten kinds of the mix", faults))

    # REACH
    faults = []
    reach = round(REACH_UM * units)
    buckets = defaultdict(list)
    boxes = list(complete.values())
    for index, box in enumerate(boxes):
        for tile in tiles(box, reach):
            buckets[tile].append(index)
    farthest, worst, fewest = None, -1.0, None
    beyond = 0
    for name in logic:
        if name in spares:
            continue
        x0, y0, x1, y1 = box_of(components[name], macros, units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        tx, ty = int(x // reach), int(y // reach)
        near = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.update(buckets.get((tx + dx, ty + dy), ()))
        within = [distance(boxes[index], x, y) for index in near]
        within = [value for value in within if value <= reach]
        nearest = min(within) if within else min((distance(box, x, y) for box in boxes), default=math.inf)
        if nearest > reach:
            beyond += 1
        if nearest > worst:
            farthest, worst = name, nearest
        fewest = len(within) if fewest is None else min(fewest, len(within))
    if farthest is None:
        faults.append("no standard cell beside the spares to judge")
    elif not boxes:
        faults.append("no complete group to reach")
    else:
        level.figures.update(distance=worst / units, farthest=farthest, fewest=fewest)
        if beyond:
            faults.append(f"{beyond} {'cell lies' if beyond == 1 else 'cells lie'} farther than {REACH_UM:g} um "
                          f"from every complete group, the farthest {farthest} ({components[farthest][0]}) at "
                          f"{worst / units:.2f} um")
    verdict = ""
    if farthest is not None and boxes:
        verdict = (f"farthest cell {farthest} ({components[farthest][0]}) at {worst / units:.2f} um from a "
                   f"complete group, at most {REACH_UM:g} um; every cell has {fewest} or more within "
                   f"{REACH_UM:g} um")
    level.checks.append(("reach", verdict, faults))

    # PLACEMENT
    faults = []
    spans = rows_by_height(design, sites)
    if not spans:
        faults.append("the DEF has no rows")
    else:
        core = (min(span[1] for span in spans), min(span[3] for span in spans),
                max(span[2] for span in spans), max(span[4] for span in spans))
        by_y = defaultdict(list)
        for span in spans:
            by_y[span[3]].append(span)
    spare_boxes = {name: box_of(components[name], macros, units) for name in spares}
    for name in sorted(spares):
        master, status, x, y, orient = components[name]
        box = spare_boxes[name]
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if not spans:
            continue
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} at ({x / units:g}, {y / units:g}) lies outside the core")
            continue
        row = next((span for span in by_y.get(y, []) if span[1] <= box[0] and box[2] <= span[2]
                    and box[3] <= span[4]), None)
        if row is None:
            faults.append(f"{name} at ({x / units:g}, {y / units:g}) is on no row")
            continue
        name_of_row, row_x, _, _, _, row_orient, step = row
        if step and (x - row_x) % step:
            faults.append(f"{name} at x {x / units:g} is off the site grid of {name_of_row} "
                          f"({(x - row_x) % step} units past a site)")
        if orient != row_orient:
            faults.append(f"{name} is {orient} on {name_of_row}, a row of {row_orient}")

    # Any component over a spare, fill and macros included
    tile_size = round(10 * units)
    spare_tiles = defaultdict(list)
    for name, box in spare_boxes.items():
        for tile in tiles(box, tile_size):
            spare_tiles[tile].append(name)
    pairs = set()
    for other, component in components.items():
        box = box_of(component, macros, units)
        for tile in tiles(box, tile_size):
            for name in spare_tiles.get(tile, ()):
                if name != other and overlap(spare_boxes[name], box) and (other, name) not in pairs:
                    pairs.add((name, other))
    for name, other in sorted(pairs):
        what = "macro" if macros[components[other][0]].kind.startswith("BLOCK") else "cell"
        faults.append(f"{name} overlaps {what} {other} ({components[other][0]})")
    level.checks.append(("placement", f"{len(spares)} spare cells fixed in the core, on rows, on the site grid, "
                                      "in the rows' orientation, overlapping nothing", faults))

    # TIES
    # The flop's D belongs on the tie net, but the flop rule below judges the flop's pins.
    faults = []
    pin_nets = spare_pin_nets(design)
    for group in sorted(groups):
        tie_net = f"{group}_low"
        allowed = set()
        for kind, name in sorted(groups[group].items()):
            if kind == FLOP_KIND:
                allowed.add((name, FLOP_DATA))
                allowed.update((name, pin) for pin in FLOP_LINKED)
                continue
            master = macros[components[name][0]]
            used = untied = False
            for pin, (direction, use) in sorted(master.pins.items()):
                if use in SUPPLY_USES:
                    continue
                nets = pin_nets.get((name, pin), [])
                tied = kind == TIE_KIND and pin == TIE_PIN or direction == "INPUT"
                if tied:
                    allowed.add((name, pin))
                    if not nets:
                        faults.append(f"{name} {pin} is not tied")
                        untied = True
                    elif nets != [tie_net]:
                        faults.append(f"{name} {pin} is on {', '.join(nets)}, not on its tie net {tie_net}")
                        used = True
                elif nets:
                    faults.append(f"{name} {pin} has a connection ({', '.join(nets)})")
                    used = True
            # A metal-only patch may wire the spares that it names, and only those.
            if name in patched:
                faults = [fault for fault in faults if not (fault.startswith(f"{name} ") and
                                                            ("not on its tie net" in fault or "has a connection" in fault))]
                if not used:
                    faults.append(f"{name} is named by a patch but unused")
                level.states[name] = "patched"
                continue
            level.states[name] = ("tie" if kind == TIE_KIND else "in use" if used else "faulty" if untied
                                  else "unused")
        if tie_net not in design.nets:
            faults.append(f"{group} has no net {tie_net}")
        else:
            for instance, pin in design.nets[tie_net]:
                if (instance, pin) not in allowed:
                    faults.append(f"{tie_net} also holds {instance} {pin}")
    for (name, pin), nets in sorted(pin_nets.items()):
        if name in components and name in spares and pin not in macros[components[name][0]].pins:
            faults.append(f"{name} has no pin {pin}, yet {', '.join(nets)} names it")
    level.checks.append(("ties", f"{len(groups)} tie nets, each with its tie cell's {TIE_PIN}, its gates' inputs "
                                 f"and its flop's {FLOP_DATA} only; every gate output open", faults))

    # FLOPS
    # A spare flop is unused while it is clocked from the clock port, enabled from the scan enable
    # port, on a scan chain from a scan input port, and its D is tied and its QN reaches scan inputs
    # alone. One whose D leaves the tie net, or whose QN reaches anything but a scan input, is in use
    # and fails the check, as a gate in use fails the ties check.
    faults = []
    netlist = Netlist(design, macros)
    for group in sorted(groups):
        name = groups[group].get(FLOP_KIND)
        if name is None or components[name][0] != MIX[FLOP_KIND]:
            continue
        tie_net = f"{group}_low"
        uses, wrong = [], []
        data = pin_nets.get((name, FLOP_DATA), [])
        if not data:
            wrong.append(f"{name} {FLOP_DATA} is not tied")
        elif data != [tie_net]:
            uses.append(f"{name} is in use: its {FLOP_DATA} is on {', '.join(data)}, off its tie net {tie_net}")
        loads = netlist.loads(name, FLOP_OUTPUT)
        uses.extend(f"{name} is in use: its {FLOP_OUTPUT} reaches {netlist.describe(load)}, not a scan input"
                    for load in loads if not netlist.is_scan_input(load))
        if not loads:
            wrong.append(f"{name} is off the scan chains: its {FLOP_OUTPUT} reaches no scan input")
        clock = netlist.net_of.get((name, "CLK"))
        source = netlist.source(clock, THROUGH_CLOCK) if clock else "nothing: CLK is open"
        if source != ("PIN", CLOCK_PORT):
            wrong.append(f"{name} is not clocked: its CLK leads back to {netlist.describe(source)}, not to port "
                         f"{CLOCK_PORT}")
        enable = netlist.net_of.get((name, "SE"))
        source = netlist.source(enable, THROUGH_ENABLE) if enable else "nothing: SE is open"
        if source != ("PIN", SCAN_ENABLE_PORT):
            wrong.append(f"{name} is off the scan enable: its SE leads back to {netlist.describe(source)}, not "
                         f"through buffers to port {SCAN_ENABLE_PORT}")
        chain, position = netlist.chain(name)
        if chain is None:
            wrong.append(f"{name} is off the scan chains: {position}")
            position = None
        if name in patched:
            if not uses:
                wrong.append(f"{name} is named by a patch but unused")
            faults.extend(wrong)
            level.states[name] = "patched"
            level.flops[name] = (clock or "", chain, position)
            continue
        faults.extend(uses + wrong)
        level.states[name] = "in use" if uses else "faulty" if wrong else "unused"
        level.flops[name] = (clock or "", chain, position)
    unused = sum(level.states[name] == "unused" for name in level.flops)
    in_use = sum(level.states[name] == "in use" for name in level.flops)
    level.figures.update(flops_unused=unused, flops_in_use=in_use,
                         patched=sum(state == "patched" for state in level.states.values()))
    level.checks.append(("flops", f"{unused} spare flops unused: clocked from port {CLOCK_PORT}, SE from port "
                                  f"{SCAN_ENABLE_PORT}, {FLOP_DATA} tied, on a scan chain, {FLOP_OUTPUT} to scan "
                                  f"inputs only; {in_use} in use", faults))

    # UNCHANGED SINCE PLACEMENT
    faults = []
    before = {name for name in reference.components if SPARE_NAME.match(name)}
    if reference.name != design.name:
        faults.append(f"{reference.path} is of {reference.name}, not {design.name}")
    elif not before:
        faults.append(f"{reference.path} holds no spare cell")
    else:
        scale = design.units / reference.units
        faults.extend(f"{name} is gone since placement" for name in sorted(before - spares))
        faults.extend(f"{name} is new since placement" for name in sorted(spares - before))
        for name in sorted(before & spares):
            old, new = reference.components[name], components[name]
            old = (old[0], old[1], None if old[2] is None else round(old[2] * scale),
                   None if old[3] is None else round(old[3] * scale), old[4])
            if old[0] != new[0]:
                faults.append(f"{name} was {old[0]}, is {new[0]}")
            if old[2:] != new[2:]:
                faults.append(f"{name} moved from ({place_text(old, units)}) to ({place_text(new, units)})")
            if old[1] != new[1]:
                faults.append(f"{name} was {old[1]}, is {new[1]}")
        old_pins, new_pins = spare_pin_nets(reference), pin_nets
        linked = {(name, pin) for name in before | spares for pin in FLOP_LINKED
                  if SPARE_NAME.match(name).group(2) == FLOP_KIND}
        for key in sorted((set(old_pins) | set(new_pins)) - linked):
            if key[0] in patched:
                continue
            if key[0] in before | spares and old_pins.get(key) != new_pins.get(key):
                faults.append(f"{key[0]} {key[1]} was on {', '.join(old_pins.get(key, [])) or 'no net'}, is on "
                              f"{', '.join(new_pins.get(key, [])) or 'no net'}")
        for net in sorted(name for name in set(reference.nets) | set(design.nets) if TIE_NET.match(name)):
            old = sorted(pin for pin in reference.nets.get(net, []) if pin[0] not in patched)
            new = sorted(pin for pin in design.nets.get(net, []) if pin[0] not in patched)
            if old != new:
                changed = ", ".join(" ".join(pin) for pin in sorted(set(old) ^ set(new))[:4])
                faults.append(f"{net} held {len(old)} pins at placement and holds {len(new)}, changed: {changed}")
    level.checks.append(("unchanged", f"{len(spares)} spare cells and their tie nets as in {reference.path.name}, "
                                      f"the flops' {', '.join(FLOP_LINKED)} aside", faults))
    return level


def rows_by_height(design, sites):
    """One span per row and step up: (name, x0, x1, y0, y1, orient, step)."""
    spans = []
    for name, site, x, y, orient, across, up, step_x, step_y in design.rows:
        if site not in sites:
            raise Fault(f"{design.path}: row {name} is of site {site}, which no LEF defines")
        width, height = (round(value * design.units) for value in sites[site])
        for j in range(up):
            y0 = y + j * step_y
            spans.append((name, x, x + (across - 1) * step_x + width, y0, y0 + height, orient, step_x))
    return spans


def spare_pin_nets(design):
    found = defaultdict(list)
    for source in (design.nets, design.special):
        for net, connections in source.items():
            for instance, pin in connections:
                if SPARE_NAME.match(instance) and net not in found[(instance, pin)]:
                    found[(instance, pin)].append(net)
    return {key: sorted(nets) for key, nets in found.items()}


def place_text(component, units):
    _, _, x, y, orient = component
    return f"{x / units:g}, {y / units:g} {orient}"


# REPORT
def print_level(level):
    prefix = f"spares {level.name}"
    if level.fault:
        print(f"{prefix}: FAIL, {level.fault}")
        return
    figures = level.figures
    share = f"{figures['share']:.2f}%" if figures["share"] is not None else "-"
    print(f"{prefix}: {figures['groups']} groups, {figures['spares']} spare cells, {share} of "
          f"{figures['logic']} standard cells")
    mix = ", ".join(f"{figures['mix'].get(master, 0)} {master}" for master in MIX_MASTERS)
    print(f"{prefix}: mix {mix}")
    leakage = (f"{figures['leakage']:.6f} mW at TT ({figures['leakage_source']})"
               if figures["leakage"] is not None else "leakage unknown")
    print(f"{prefix}: {figures['area']:.3f} um2, {leakage}")
    if "flops_unused" in figures:
        print(f"{prefix}: spare flops {figures['flops_unused']} unused, {figures['flops_in_use']} in use")
    if figures.get("patched"):
        print(f"{prefix}: {figures['patched']} spare cells wired by a patch")
    for check, verdict, faults in level.checks:
        if not faults:
            print(f"{prefix}: {check} PASS, {verdict}")
            continue
        print(f"{prefix}: {check} FAIL, {len(faults)} faults")
        for fault in faults[:SHOWN]:
            print(f"{prefix}:   {fault}")
        if len(faults) > SHOWN:
            print(f"{prefix}:   and {len(faults) - SHOWN} more")
    print(f"{prefix}: {'PASS' if level.passed else 'FAIL'}")


COLUMNS = ["Level", "Groups", "Spare cells", "Standard cells", "Share (%)"] + \
    [master.replace("_ASAP7_75t_L", "") for master in MIX_MASTERS] + \
    ["Area (um2)", "Leakage TT (mW)", "Farthest (um)", "Farthest cell", "Fewest groups in reach", "Flops unused",
     "Flops in use", "Result"]


def table_rows(levels):
    rows = []
    for level in levels:
        figures = level.figures
        if level.fault or not figures:
            rows.append([level.name] + ["-"] * (len(COLUMNS) - 2) + ["FAIL"])
            continue

        def shown(value, form):
            return "-" if value is None else format(value, form)

        rows.append([level.name, str(figures["groups"]), str(figures["spares"]), str(figures["logic"]),
                     shown(figures["share"], ".2f")]
                    + [str(figures["mix"].get(master, 0)) for master in MIX_MASTERS]
                    + [f"{figures['area']:.3f}", shown(figures["leakage"], ".6f"), shown(figures["distance"], ".2f"),
                       figures["farthest"] or "-", shown(figures["fewest"], "d"),
                       shown(figures.get("flops_unused"), "d"), shown(figures.get("flops_in_use"), "d"),
                       "PASS" if level.passed else "FAIL"])
    return rows


def write_table(path, levels):
    rows = table_rows(levels)
    if path.suffix == ".csv":
        with path.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(COLUMNS)
            writer.writerows(rows)
        return
    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    path.write_text("\n".join(line.rstrip() for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judge the spare cell targets of each level's final DEF against "
                                                 "the placed DEF in which its groups were placed.")
    parser.add_argument("defs", nargs="+", type=Path, metavar="FINAL_DEF PLACED_DEF",
                        help="pairs: a level's final DEF, then its placed DEF")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="technology, cell, macro LEF")
    parser.add_argument("--liberty", action="append", type=Path, default=[],
                        help="typical-corner Liberty file of the spare cells' Vt, .lib or .lib.gz")
    parser.add_argument("--table", action="append", type=Path, default=[], help="figures table, .csv or .rst")
    parser.add_argument("--patch", action="append", default=[], metavar="LEVEL=PATCH",
                        help="a metal-only patch on a level: the spares that its 'use' lines name may be wired")
    parser.add_argument("--list", type=Path, help="CSV of every spare cell: level, name, cell, place, state, and "
                                                  "a flop's clock net, scan chain and position in it")
    arguments = parser.parse_args()
    if len(arguments.defs) % 2:
        parser.error("the DEFs go in pairs: final, then placed")
    for path in arguments.table:
        if path.suffix not in (".csv", ".rst"):
            parser.error(f"{path}: a table is .csv or .rst")

    patched = defaultdict(set)
    for entry in arguments.patch:
        level_name, _, path = entry.partition("=")
        if not path:
            parser.error(f"--patch {entry}: give LEVEL=PATCH")
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            parser.error(f"--patch {entry}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if words[:1] == ["use"]:
                if len(words) != 3:
                    parser.error(f"{path}:{number}: cannot read the 'use' line")
                patched[level_name].add(words[1])

    library = None
    try:
        if not arguments.lef or not arguments.liberty:
            raise Fault("no LEF or no Liberty file given")
        library = read_lef(arguments.lef)
    except Fault as fault:
        library_fault = str(fault)

    levels = []
    leakage = {}
    spares = []
    for final, placed in zip(arguments.defs[0::2], arguments.defs[1::2]):
        level = Level(final.parent.name if final.name == "6_final.def" else final.stem)
        try:
            if library is None:
                raise Fault(library_fault)
            design = read_def(final)
            level.name = design.name
            places = [(name, *design.components[name]) for name in sorted(design.components)
                      if SPARE_NAME.match(name)]
            reference = read_def(placed)
            masters = {design.components[name][0] for name in design.components if SPARE_NAME.match(name)}
            if masters - set(leakage):
                leakage.update(read_leakage(arguments.liberty, sorted(masters - set(leakage))))
            level = judge(design, reference, *library, leakage, frozenset(patched.get(design.name, ())))
            for name, master, _, x, y, orient in places:
                clock, chain, position = level.flops.get(name, ("", None, None))
                spares.append((design.name, name, master, f"{x / design.units:g}", f"{y / design.units:g}", orient,
                               level.states.get(name, "-"), clock, "" if chain is None else chain,
                               "" if position is None else position))
        except Fault as fault:
            level.fault = str(fault)
        print_level(level)
        levels.append(level)

    for path in arguments.table:
        path.parent.mkdir(parents=True, exist_ok=True)
        write_table(path, levels)
    if arguments.list:
        arguments.list.parent.mkdir(parents=True, exist_ok=True)
        with arguments.list.open("w", newline="") as stream:
            stream.write(f"# Generated by flow/check_spares.py from {', '.join(str(path) for path in arguments.defs[0::2])}\n")
            writer = csv.writer(stream)
            writer.writerow(["level", "name", "cell", "x_um", "y_um", "orientation", "state", "clock_net", "scan_chain",
                             "scan_position"])
            writer.writerows(spares)
    passed = sum(level.passed for level in levels)
    print(f"spares: {passed} of {len(levels)} levels pass")
    return 0 if passed == len(levels) else 1


if __name__ == "__main__":
    sys.exit(main())
