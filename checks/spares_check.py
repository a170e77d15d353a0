#!/usr/bin/env python3
import argparse
import csv
import gzip
import math
import re
import sys
from collections import Counter, defaultdict

STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_(x(\d+)y(\d+))_(\d+)$")
TIE = re.compile(r"^TIE(LO|HI)")
PLACEMENT = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}

SHARE_LOW = 1.0      # percent of the standard cells
SHARE_HIGH = 2.0
REACH_UM = 25.0      # logic cell centre to the nearest complete island
REGION_UM = 20.0
LINES_PER_KIND = 8

REGIONS = [
    (re.compile(r"u_evaluator\.g_lane"), "lanes"),
    (re.compile(r"u_evaluator\."), "fitter"),
    (re.compile(r"u_coder\."), "coder and packer"),
    (re.compile(r"u_packer\."), "coder and packer"),
    (re.compile(r"u_formatter\."), "formatter"),
    (re.compile(r"u_control\.u_ring_node"), "ring node"),
    (re.compile(r"u_control\."), "control"),
    (re.compile(r"u_input\."), "input"),
    (re.compile(r"u_sector_fifo\."), "sector FIFO"),
    (re.compile(r"u_metadata\."), "metadata"),
    (re.compile(r"u_r(es|aw)_bank\d*\."), "SRAM banks"),
    (re.compile(r"u_freeze\."), "control"),
    (re.compile(r"u_\w*reset_sync\."), "control"),
]


class Findings:
    def __init__(self):
        self.kinds = defaultdict(list)

    def add(self, kind, message):
        self.kinds[kind].append(message)

    def __len__(self):
        return sum(len(messages) for messages in self.kinds.values())

    def print(self):
        for kind, messages in self.kinds.items():
            for message in messages[:LINES_PER_KIND]:
                print(f"FAILURE: {message}")
            if len(messages) > LINES_PER_KIND:
                print(f"FAILURE: {len(messages) - LINES_PER_KIND} more of the kind above ({kind})")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path, buffering=1 << 20)


# DEF
class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Net:
    __slots__ = ("pins", "use")

    def __init__(self):
        self.pins = []
        self.use = "SIGNAL"


class Def:
    def __init__(self, path):
        self.dbu = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.declared = {}
        self.seen = set()
        self.errors = []
        self.read(path)

    def error(self, line_number, text):
        if len(self.errors) < 20:
            self.errors.append(f"line {line_number}: {text}")

    def read(self, path):
        section = None
        statement = []
        net = None
        routing = False
        with open_text(path) as stream:
            for number, line in enumerate(stream, 1):
                if section == "NETS" and routing:
                    if "+ USE " in line:
                        self.net_use(net, line.split())
                    if line.rstrip().endswith(";"):
                        net = None
                        routing = False
                    continue
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        self.error(number, f"unterminated statement in {section}")
                    statement = []
                    section = None
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                        section = words[0]
                        self.seen.add(section)
                        try:
                            self.declared[section] = int(words[1])
                        except (IndexError, ValueError):
                            self.error(number, f"no count after {section}")
                    elif words[0] == "DIEAREA" and len(words) >= 9:
                        self.die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        try:
                            self.dbu = int(words[3])
                        except (IndexError, ValueError):
                            self.error(number, "unreadable UNITS")
                    continue
                if section == "COMPONENTS":
                    if not statement and words[0] != "-":
                        self.error(number, "component line without '-'")
                        continue
                    statement.extend(words)
                    if statement[-1] == ";":
                        self.component(number, statement)
                        statement = []
                elif section == "NETS":
                    if net is None or words[0] == "-":
                        if words[0] != "-" or len(words) < 2:
                            self.error(number, "net line without '-'")
                            continue
                        net = Net()
                        if words[1] in self.nets:
                            self.error(number, f"net {words[1]} given twice")
                        self.nets[words[1]] = net
                        words = words[2:]
                    routing = self.net_words(number, net, words)
                    if words and words[-1] == ";":
                        net = None
                        routing = False

        if section is not None:
            self.errors.append(f"no END {section}")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.seen:
                self.errors.append(f"no {name} section")
        if self.dbu is None:
            self.errors.append("no UNITS DISTANCE MICRONS")
        if "COMPONENTS" in self.seen and self.declared.get("COMPONENTS") != len(self.components):
            self.errors.append(f"COMPONENTS declares {self.declared.get('COMPONENTS')}, {len(self.components)} read")
        if "NETS" in self.seen and self.declared.get("NETS") != len(self.nets):
            self.errors.append(f"NETS declares {self.declared.get('NETS')}, {len(self.nets)} read")

    def component(self, number, words):
        if len(words) < 4:
            self.error(number, "short component statement")
            return
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in PLACEMENT and words[index - 1] == "+":
                try:
                    status = word
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    self.error(number, f"unreadable placement of {name}")
                    return
                break
        if name in self.components:
            self.error(number, f"component {name} given twice")
        self.components[name] = Component(master, status, x, y, orient)

    def net_words(self, number, net, words):
        """Connections up to the first '+'; true when routing follows on later lines."""
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    self.error(number, "unreadable connection")
                    return False
                net.pins.append((words[index + 1], words[index + 2]))
                index += 4
            elif word == "+":
                self.net_use(net, words[index:])
                return words[-1] != ";"
            elif word == ";":
                return False
            else:
                self.error(number, f"unexpected '{word}' in a net")
                return False
        return False

    @staticmethod
    def net_use(net, words):
        for index, word in enumerate(words[:-1]):
            if word == "USE" and words[index - 1] == "+":
                net.use = words[index + 1]


# LEF
class Macro:
    def __init__(self):
        self.width = None
        self.height = None
        self.pins = {}     # name: (direction, use)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        name = pin_name = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, macro = words[1], Macro()
                    macros.setdefault(name, macro)
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                    macro.pins[pin_name] = tuple(pin)
                    pin = pin_name = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = name = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        pin[0] = words[1]
                    elif words[0] == "USE":
                        pin[1] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin_name, pin = words[1], ["", "SIGNAL"]
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
    return macros


# LIBERTY
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?)W')
SCALE_UW = {"": 1e6, "m": 1e3, "u": 1.0, "n": 1e-3, "p": 1e-6, "f": 1e-9}
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_leakage(paths, wanted):
    """Per cell: (cell_leakage_power or None, {when: summed leakage_power}), both in uW."""
    cells = {}
    for path in paths:
        scale = None
        cell = None
        group = None
        with open_text(path) as stream:
            for line in stream:
                if scale is None:
                    unit = UNIT.search(line)
                    if unit:
                        scale = float(unit.group(1)) * SCALE_UW[unit.group(2)]
                match = CELL.match(line)
                if match:
                    name = match.group(1)
                    cell = name if name in wanted and name not in cells else None
                    if cell:
                        if scale is None:
                            raise Unreadable(f"{path}: cell {name} before leakage_power_unit")
                        cells[cell] = [None, defaultdict(float)]
                    group = None
                    continue
                if cell is None:
                    continue
                if re.match(r"^\s*leakage_power\s*\(\s*\)\s*\{", line):
                    group = {"when": None, "value": None}
                    continue
                attribute = ATTRIBUTE.match(line)
                if group is not None:
                    if attribute and attribute.group(1) in ("when", "value"):
                        group[attribute.group(1)] = attribute.group(2).strip()
                    elif line.strip().startswith("}"):
                        if group["value"] is not None:
                            cells[cell][1][group["when"]] += float(group["value"]) * scale
                        group = None
                elif attribute and attribute.group(1) == "cell_leakage_power":
                    cells[cell][0] = float(attribute.group(2)) * scale
    return cells


def tied_leakage(macro, record):
    """The cell's leakage with every input but the clock low; the clock and state count as equally likely."""
    fixed, states = record
    if fixed is not None:
        return fixed, "cell_leakage_power"
    tied = {pin for pin, (direction, use) in macro.pins.items() if direction == "INPUT" and use != "CLOCK"}
    matching = []
    for when, value in states.items():
        if when is None:
            continue
        term = when.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        if any(symbol in term for symbol in "+|^()"):
            continue
        literals = [literal.strip() for literal in re.split(r"[*&]", term)]
        if not any(literal in tied for literal in literals):
            matching.append(value)
    if matching:
        return sum(matching) / len(matching), "inputs low"
    if None in states:
        return states[None], "default state"
    if states:
        return sum(states.values()) / len(states), "mean of states"
    return None, None


# MIX
def read_mix(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
        fields = rows[0].keys() if rows else []
    if list(fields) != ["master", "count", "use"]:
        raise Unreadable(f"{path}: header is not master,count,use")
    mix = {}
    for row in rows:
        count = int(row["count"])
        if not row["master"] or count < 1 or row["master"] in mix:
            raise Unreadable(f"{path}: bad row {row}")
        mix[row["master"]] = count
    return mix


# GEOMETRY
def centre(component, macro, dbu):
    width, height = macro.width * dbu, macro.height * dbu
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x + width / 2) / dbu, (component.y + height / 2) / dbu


def region_of(name):
    name = plain(name)
    for pattern, region in REGIONS:
        if pattern.match(name):
            return region
    return None


# CLOCK ROOTS
def clock_root(net_name, layout, macros, pin_net):
    """Follows the tree back through buffers, inverters and clock gates to a port, or to the last net reached."""
    gated = False
    seen = set()
    while net_name not in seen and len(seen) < 100:
        seen.add(net_name)
        pins = layout.nets[net_name].pins
        drivers = [(inst, pin) for inst, pin in pins if inst in layout.components
                   and macros.get(layout.components[inst].master, Macro()).pins.get(pin, ("",))[0] == "OUTPUT"]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if not drivers:
            return (ports[0] if ports else net_name), gated
        inst, _ = drivers[0]
        macro = macros[layout.components[inst].master]
        inputs = [pin for pin, (direction, use) in macro.pins.items() if direction == "INPUT"]
        if "CLK" in inputs:
            through = "CLK"
            gated = gated or len(inputs) > 1
        elif len(inputs) == 1:
            through = inputs[0]
        else:
            return net_name, gated
        if (inst, through) not in pin_net:
            return net_name, gated
        net_name = pin_net[(inst, through)]
    return net_name, gated


# CHECK
def check(args):
    findings = Findings()

    try:
        mix = read_mix(args.mix)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        findings.add("input", f"mix file unreadable: {error}")
        return findings
    try:
        macros = read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        findings.add("input", f"LEF unreadable: {error}")
        return findings
    for master in mix:
        if master not in macros or macros[master].width is None:
            findings.add("input", f"mix master {master} has no LEF macro with a SIZE")
    try:
        layout = Def(args.def_file)
    except (OSError, UnicodeDecodeError) as error:
        findings.add("input", f"DEF unreadable: {error}")
        return findings
    for error in layout.errors:
        findings.add("input", f"DEF {args.def_file}: {error}")
    if layout.errors or findings.kinds:
        return findings
    dbu = layout.dbu
    print(f"read {args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets")

    # CELL CLASSES
    spares = {}
    islands = defaultdict(list)
    standard = []
    no_size = Counter()
    for name, component in layout.components.items():
        if not STANDARD.search(component.master) or NOT_LOGIC.match(component.master):
            continue
        standard.append(name)
        macro = macros.get(component.master)
        if macro is None or macro.width is None:
            no_size[component.master] += 1
        if plain(name).startswith("spare_"):
            match = SPARE.match(plain(name))
            if not match:
                findings.add("name", f"{name} starts with spare_ but is not named spare_x<c>y<r>_<nn>")
                continue
            spares[name] = match.group(1)
            islands[match.group(1)].append(name)
    for master, count in no_size.items():
        findings.add("input", f"no LEF SIZE for {master} ({count} cells)")
    if not spares:
        findings.add("count", "no spare cells (spare_x<c>y<r>_<nn>) in the DEF")
        return findings
    if no_size:
        return findings

    # TAKEN BY A CHANGE
    # A metal-only change takes spares in place: each listed one must be a
    # spare of the listed master, and only those may leave their ties. An
    # island that gave a cell is no longer complete.
    taken = {}
    if args.taken:
        try:
            with open(args.taken) as stream:
                for number, line in enumerate(stream, 1):
                    words = line.split()
                    if not words:
                        continue
                    if len(words) != 2:
                        findings.add("input", f"{args.taken} line {number}: expected 'name master': {line.strip()}")
                        continue
                    taken[words[0]] = words[1]
        except OSError as error:
            findings.add("input", f"taken list unreadable: {error}")
            return findings
        if not taken:
            findings.add("input", f"taken list {args.taken} is empty")
            return findings
        for name, master in taken.items():
            if name not in spares:
                findings.add("taken", f"{name} is listed as taken but is not a spare in the DEF")
            elif layout.components[name].master != master:
                findings.add("taken", f"{name} is listed as a {master} but is a {layout.components[name].master}")
        print(f"taken by the change: {len(taken)} spares in "
              f"{len({spares[name] for name in taken if name in spares})} islands")

    # MIX AND ISLANDS
    complete = []
    for name in spares:
        master = layout.components[name].master
        if master not in mix:
            findings.add("mix", f"{name} is a {master}, which is not in the mix")
    for island, members in sorted(islands.items()):
        held = Counter(layout.components[name].master for name in members)
        short = [(master, held[master], count) for master, count in mix.items() if held[master] < count]
        for master, have, count in short:
            findings.add("mix", f"island {island} holds {have} {master}, the mix asks for {count}")
        if not short:
            complete.append(island)

    # SHARE
    share = 100.0 * len(spares) / len(standard)
    print(f"spares: {len(spares)} of {len(standard)} standard cells ({share:.2f}%), "
          f"{len(islands)} islands, {len(complete)} complete")
    if not SHARE_LOW <= share <= SHARE_HIGH:
        findings.add("share", f"spares are {share:.2f}% of the standard cells, outside {SHARE_LOW:g}% to {SHARE_HIGH:g}%")

    # PLACEMENT
    for name in spares:
        component = layout.components[name]
        if component.status != "FIXED":
            findings.add("fixed", f"{name} is {component.status}, not FIXED")
    unplaced = [name for name in standard if layout.components[name].x is None]
    if unplaced:
        findings.add("input", f"{len(unplaced)} standard cells have no placement (e.g. {unplaced[0]})")
        return findings

    # COVERAGE AND REGIONS
    centroids = {}
    for island, members in islands.items():
        points = [centre(layout.components[name], macros[layout.components[name].master], dbu) for name in members]
        centroids[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    targets = [(island, centroids[island]) for island in sorted(complete)]
    # After a change, reach is judged on the islands as the base layers hold
    # them, which the change cannot move; how far each cell now is from an
    # island that gave nothing is printed for the next change.
    untouched = [(island, centroids[island]) for island in sorted(complete)
                 if not any(name in taken for name in islands[island])]
    far_untouched = []
    worst_untouched = (-1.0, None)
    region_counts = {island: Counter() for island in islands}
    far = []
    worst = (-1.0, None, None, None)
    area_standard = 0.0
    area_spares = 0.0
    for name in standard:
        component = layout.components[name]
        macro = macros[component.master]
        area = macro.width * macro.height
        area_standard += area
        if name in spares:
            area_spares += area
            continue
        x, y = centre(component, macro, dbu)
        nearest, nearest_island = math.inf, None
        for island, (cx, cy) in targets:
            distance = (x - cx) ** 2 + (y - cy) ** 2
            if distance < nearest:
                nearest, nearest_island = distance, island
        nearest = math.sqrt(nearest)
        if nearest > worst[0]:
            worst = (nearest, name, (x, y), nearest_island)
        if nearest > REACH_UM:
            far.append(name)
        if taken:
            spare_free = min(math.hypot(x - cx, y - cy) for _, (cx, cy) in untouched) if untouched else math.inf
            if spare_free > worst_untouched[0]:
                worst_untouched = (spare_free, name)
            if spare_free > REACH_UM:
                far_untouched.append(name)
        region = region_of(name)
        if region:
            for island, (cx, cy) in centroids.items():
                if (x - cx) ** 2 + (y - cy) ** 2 <= REGION_UM ** 2:
                    region_counts[island][region] += 1
    if not targets:
        findings.add("reach", "no complete island, so no logic cell is covered")
    else:
        distance, name, (x, y), island = worst
        print(f"largest distance: {distance:.1f} um, {name} at ({x:.1f}, {y:.1f}) um to island {island}")
        if far:
            findings.add("reach", f"{len(far)} logic cells lie more than {REACH_UM:g} um from every complete island, "
                         f"the farthest {name} at ({x:.1f}, {y:.1f}) um is {distance:.1f} um from island {island}")
    if taken:
        print(f"after the change: {len(untouched)} islands gave nothing; {len(far_untouched)} logic cells lie more than "
              f"{REACH_UM:g} um from all of them, the farthest {worst_untouched[1]} at {worst_untouched[0]:.1f} um")
    print(f"spare area: {area_spares:.2f} um2, {100 * area_spares / area_standard:.2f}% of "
          f"{area_standard:.1f} um2 of standard cells")

    # CONNECTIONS
    pin_net = {}
    for net_name, net in layout.nets.items():
        for inst, pin in net.pins:
            if inst == "PIN" or inst == "*":
                continue
            if inst not in layout.components:
                findings.add("input", f"net {net_name} names {inst}, which is not a component")
                continue
            pin_net[(inst, pin)] = net_name

    tie_nets = {}
    for name in spares:
        master = layout.components[name].master
        if TIE.match(master):
            for pin, (direction, _) in macros[master].pins.items():
                net_name = pin_net.get((name, pin))
                if direction == "OUTPUT" and net_name:
                    tie_nets.setdefault(net_name, set()).add(TIE.match(master).group(1))
    for net_name, levels in tie_nets.items():
        if len(levels) > 1:
            findings.add("tie", f"tie net {net_name} is driven both low and high")
        design = [f"{inst}/{pin}" if inst != "PIN" else f"port {pin}"
                  for inst, pin in layout.nets[net_name].pins if inst not in spares]
        if design:
            findings.add("design", f"{len(design)} design pins sit on spare tie net {net_name} (e.g. {design[0]})")

    used = set()
    flops = 0
    clocked = Counter()
    clock_nets = set()
    gated = 0
    tied_clocks = 0
    for name in sorted(spares):
        master = layout.components[name].master
        macro = macros.get(master)
        for pin, (direction, use) in macro.pins.items():
            net_name = pin_net.get((name, pin))
            if direction == "INPUT" and use == "CLOCK":
                flops += 1
                if net_name is None:
                    findings.add("clock", f"{name} {pin} is on no net")
                elif net_name in tie_nets:
                    tied_clocks += 1
                elif layout.nets[net_name].use == "CLOCK":
                    clock_nets.add(net_name)
                    root, behind_gate = clock_root(net_name, layout, macros, pin_net)
                    clocked[root] += 1
                    gated += behind_gate
                else:
                    findings.add("clock", f"{name} {pin} is on {net_name}, which is not a clock net")
            elif name in taken:
                if direction == "INPUT" and net_name is not None and net_name not in tie_nets:
                    used.add(name)
            elif direction == "INPUT":
                if net_name is None:
                    findings.add("tie", f"{name} {pin} is on no net")
                elif net_name not in tie_nets:
                    findings.add("tie", f"{name} {pin} is on {net_name}, not on a spare tie net")
            elif direction == "OUTPUT" and net_name and not TIE.match(master):
                others = [f"{inst}/{other}" if inst != "PIN" else f"port {other}"
                          for inst, other in layout.nets[net_name].pins if (inst, other) != (name, pin)]
                if others:
                    findings.add("output", f"{name} {pin} reaches {len(others)} other pins on {net_name} "
                                 f"(e.g. {others[0]})")
    for name in sorted(set(taken) & set(spares) - used):
        findings.add("taken", f"{name} is listed as taken but all its inputs are still tied")
    roots = ", ".join(f"{root} {count}" for root, count in clocked.most_common())
    print(f"spare flops: {flops}, {sum(clocked.values())} clocked from {len(clock_nets)} clock nets "
          f"(roots {roots or 'none'}; {gated} behind clock gates), {tied_clocks} with the clock tied")

    # LEAKAGE
    try:
        leakage = read_leakage(args.liberty, set(mix) | {layout.components[name].master for name in spares})
    except (OSError, Unreadable) as error:
        findings.add("input", f"Liberty unreadable: {error}")
        return findings
    total = 0.0
    sources = Counter()
    for master, count in Counter(layout.components[name].master for name in spares).items():
        value, source = (None, None)
        if master in leakage:
            value, source = tied_leakage(macros[master], leakage[master])
        if value is None:
            findings.add("input", f"no leakage for {master} in the TT Liberty files")
            continue
        total += value * count
        sources[source] += count
    how = ", ".join(f"{count} by {source}" for source, count in sources.most_common())
    print(f"spare leakage at TT: {total:.4f} uW ({how})")

    # ISLAND TABLE
    rows = []
    for island in sorted(islands, key=lambda name: tuple(int(part) for part in re.findall(r"\d+", name))[::-1]):
        counts = region_counts[island]
        region = max(sorted(counts), key=lambda key: counts[key]) if counts else "none"
        x, y = centroids[island]
        rows.append((island, f"{x:.2f}", f"{y:.2f}", len(islands[island]), region))
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["island", "x_um", "y_um", "cells", "region"])
            writer.writerows(rows)
        print(f"wrote {args.csv}")
    per_region = Counter(row[4] for row in rows)
    print(f"{'region':<12} islands")
    for region, count in sorted(per_region.items(), key=lambda item: (-item[1], item[0])):
        print(f"{region:<12} {count:>7}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Spare cell islands of a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--taken", help="spares that a metal-only change took, one 'name master' a line")
    args = parser.parse_args()
    try:
        findings = check(args)
    except Exception as error:
        findings = Findings()
        findings.add("crash", f"check stopped: {type(error).__name__}: {error}")
    findings.print()
    if findings:
        print(f"spares check: FAIL ({len(findings)} findings)")
        return 1
    print("spares check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
