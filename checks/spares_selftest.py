#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares_check as check

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares_check.py")
MOVE_UM = 60.0


class Unsuitable(Exception):
    pass


# FAULTY COPIES
class Edit:
    def __init__(self):
        self.drop = set()                 # components
        self.restyle = {}                 # component: text -> text
        self.unpin = set()                # (instance, pin)
        self.pin = defaultdict(list)      # net: [(instance, pin)]
        self.cut = None                   # fraction of the file kept


def write_copy(source, target, edit, good):
    if edit.cut is not None:
        size = os.path.getsize(source)
        with open(source) as stream, open(target, "w") as out:
            kept = 0
            for line in stream:
                kept += len(line)
                if kept > size * edit.cut:
                    break
                out.write(line)
        return

    unpin = set(edit.unpin)
    for name in edit.drop:
        unpin.update((name, pin) for pin in good.pins_of[name])
    touched = {good.pin_net[key] for key in unpin if key in good.pin_net} | set(edit.pin)
    dropped = {net for net in touched if not edit.pin.get(net)
               and all(key in unpin for key in good.layout.nets[net].pins)}

    section = None
    buffer = []
    mode = "copy"
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            words = line.split()
            if section is None:
                if words[:1] == ["COMPONENTS"]:
                    line = f"COMPONENTS {int(words[1]) - len(edit.drop)} ;\n"
                    section = "COMPONENTS"
                elif words[:1] == ["NETS"]:
                    line = f"NETS {int(words[1]) - len(dropped)} ;\n"
                    section = "NETS"
                out.write(line)
                continue
            if words[:2] == ["END", section]:
                section = None
                out.write(line)
                continue
            if section == "COMPONENTS":
                buffer.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(buffer)
                buffer = []
                name = text.split()[1]
                if name in edit.drop:
                    continue
                if name in edit.restyle:
                    text = edit.restyle[name](text)
                out.write(text)
                continue
            if words[:1] == ["-"] and not buffer:
                net = words[1]
                mode = "drop" if net in dropped else "edit" if net in touched else "copy"
            if mode == "copy":
                out.write(line)
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                if mode == "edit":
                    out.write(rewrite_net("".join(buffer), unpin, edit.pin))
                buffer = []
                mode = "copy"


def rewrite_net(text, unpin, additions):
    end = re.search(r"\s[+;](?=\s|$)", text)
    head, tail = text[: end.start()], text[end.start():]
    words = head.split()
    name = words[1]
    pairs = [(words[index + 1], words[index + 2]) for index in range(2, len(words), 4)]
    pairs = [pair for pair in pairs if pair not in unpin] + additions.get(name, [])
    return "    - " + name + "".join(f" ( {inst} {pin} )" for inst, pin in pairs) + tail


def shift(dx):
    def restyle(text):
        def moved(match):
            return f"{match.group(1)} ( {int(match.group(2)) + dx} {match.group(3)} )"
        return re.sub(r"(\+ (?:FIXED|PLACED)) \( (-?\d+) (-?\d+) \)", moved, text, count=1)
    return restyle


# GOOD LAYOUT
class Good:
    def __init__(self, path, args):
        self.layout = check.Def(path)
        if self.layout.errors:
            raise Unsuitable(f"good DEF unreadable: {self.layout.errors[0]}")
        self.macros = check.read_lef(args.lef)
        self.mix = check.read_mix(args.mix)
        self.pin_net = {}
        self.pins_of = defaultdict(list)
        for net, record in self.layout.nets.items():
            for inst, pin in record.pins:
                self.pin_net[(inst, pin)] = net
                self.pins_of[inst].append(pin)
        self.islands = defaultdict(list)
        for name in self.layout.components:
            match = check.SPARE.match(check.plain(name))
            if match:
                self.islands[match.group(1)].append(name)
        if not self.islands:
            raise Unsuitable("good DEF has no spares")
        self.dbu = self.layout.dbu
        self.centroids = {}
        for island, members in self.islands.items():
            points = [self.centre(name) for name in members]
            self.centroids[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def centre(self, name):
        component = self.layout.components[name]
        return check.centre(component, self.macros[component.master], self.layout.dbu)

    def master(self, name):
        return self.layout.components[name].master

    def spare_of(self, pattern):
        for island in sorted(self.islands):
            for name in sorted(self.islands[island]):
                if re.match(pattern, self.master(name)):
                    return island, name
        raise Unsuitable(f"no spare of a master like {pattern}")

    def tie_net(self, name):
        for pin, (direction, use) in self.macros[self.master(name)].pins.items():
            if direction == "INPUT" and use != "CLOCK" and (name, pin) in self.pin_net:
                return pin, self.pin_net[(name, pin)]
        raise Unsuitable(f"{name} has no tied input")

    def design_net(self):
        spares = {name for members in self.islands.values() for name in members}
        for net, record in self.layout.nets.items():
            if record.use != "SIGNAL" or len(record.pins) < 2:
                continue
            if all(inst in self.layout.components and inst not in spares for inst, _ in record.pins):
                return net
        raise Unsuitable("no design net")

    def sink(self, net):
        for inst, pin in self.layout.nets[net].pins:
            if self.macros.get(self.master(inst), check.Macro()).pins.get(pin, ("",))[0] == "INPUT":
                return inst, pin
        raise Unsuitable(f"no input pin on {net}")

    def lonely_island(self):
        """An island with a logic cell at its centroid and no other island within the reach plus margin."""
        others = self.centroids
        cells = []
        for name, component in self.layout.components.items():
            if (check.STANDARD.search(component.master) and not check.NOT_LOGIC.match(component.master)
                    and not name.startswith("spare_") and component.x is not None):
                cells.append(self.centre(name))
        for island, (x, y) in sorted(others.items()):
            gap = min(math.dist((x, y), point) for other, point in others.items() if other != island)
            if gap > check.REACH_UM + 2 and any(math.dist((x, y), cell) < 1.0 for cell in cells):
                return island
        raise Unsuitable("no island stands alone enough to be moved")


# FAULTS
def faults(good):
    nand_island, nand = good.spare_of(r"NAND2")
    nand_pin, nand_tie = good.tie_net(nand)
    design = good.design_net()
    found = []

    edit = Edit()
    edit.drop.add(nand)
    count = good.mix[good.master(nand)]
    found.append(("island short of a NAND2", edit,
                  rf"island {nand_island} holds {count - 1} {good.master(nand)}, the mix asks for {count}"))

    island = good.lonely_island()
    x, _ = good.centroids[island]
    right = good.layout.die[2] / good.dbu if good.layout.die else 0.0
    step = MOVE_UM if x + MOVE_UM < right else -MOVE_UM
    edit = Edit()
    for name in good.islands[island]:
        edit.restyle[name] = shift(round(step * good.dbu))
    found.append((f"island {island} moved {step:+.0f} um", edit,
                  rf"\d+ logic cells lie more than {check.REACH_UM:g} um from every complete island"))

    edit = Edit()
    edit.restyle[nand] = lambda text: text.replace("+ FIXED", "+ PLACED", 1)
    found.append(("spare PLACED", edit, rf"{re.escape(nand)} is PLACED, not FIXED"))

    edit = Edit()
    edit.unpin.add((nand, nand_pin))
    edit.pin[design].append((nand, nand_pin))
    found.append(("spare input on a design net", edit,
                  rf"{re.escape(nand)} {nand_pin} is on {re.escape(design)}, not on a spare tie net"))

    output = [pin for pin, (direction, _) in good.macros[good.master(nand)].pins.items() if direction == "OUTPUT"][0]
    edit = Edit()
    edit.unpin.add((nand, output))
    edit.pin[design].append((nand, output))
    found.append(("spare output on a design net", edit,
                  rf"{re.escape(nand)} {output} reaches \d+ other pins on {re.escape(design)}"))

    edit = Edit()
    islands = sorted(good.islands)
    for island in islands[: (len(islands) + 1) // 2]:
        edit.drop.update(good.islands[island])
    found.append((f"{(len(islands) + 1) // 2} of {len(islands)} islands removed", edit,
                  rf"spares are [\d.]+% of the standard cells, outside {check.SHARE_LOW:g}% to {check.SHARE_HIGH:g}%"))

    edit = Edit()
    for members in good.islands.values():
        edit.drop.update(members)
    found.append(("no spares", edit, r"no spare cells"))

    sink = good.sink(design)
    edit = Edit()
    edit.unpin.add(sink)
    edit.pin[nand_tie].append(sink)
    found.append(("design pin on a tie net", edit, rf"\d+ design pins sit on spare tie net {re.escape(nand_tie)}"))

    other = good.master(nand).replace("xp5_", "xp67_")
    if other == good.master(nand) or other not in good.macros:
        raise Unsuitable(f"no twin of {good.master(nand)} outside the mix")
    edit = Edit()
    edit.restyle[nand] = lambda text: text.replace(f" {good.master(nand)} ", f" {other} ", 1)
    found.append(("master outside the mix", edit, rf"{re.escape(nand)} is a {other}, which is not in the mix"))

    _, flop = good.spare_of(r"SDF|DFF")
    edit = Edit()
    edit.unpin.add((flop, "CLK"))
    found.append(("spare flop clock open", edit, rf"{re.escape(flop)} CLK is on no net"))

    edit = Edit()
    edit.cut = 0.9
    found.append(("DEF cut short", edit, r"DEF .*: no END NETS"))
    return found


def run_check(path, args):
    command = [sys.executable, CHECK, path, "--mix", args.mix, "--lef", *args.lef, "--liberty", *args.liberty]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Faults planted in copies of a DEF with spares")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0

    # GOOD DEF
    status, output = run_check(args.def_file, args)
    if status == 0 and "spares check: PASS" in output:
        print(f"good DEF: passes ({args.def_file})")
        passed += 1
    else:
        print(f"good DEF: FAILS, so the faults prove nothing ({args.def_file})")
        print(output, end="")
        failed += 1

    # FAULTS
    try:
        good = Good(args.def_file, args)
        planted = faults(good)
    except (check.Unreadable, Unsuitable, OSError) as error:
        print(f"faults: cannot be planted ({error})")
        planted = []
        failed += 1
    for number, (title, edit, expected) in enumerate(planted, 1):
        path = os.path.join(args.work, f"fault_{number:02d}.def")
        write_copy(args.def_file, path, edit, good)
        status, output = run_check(path, args)
        lines = [line for line in output.splitlines() if re.match(r"FAILURE: " + expected, line)]
        if status == 1 and lines:
            print(f"fault {number} ({title}): caught: {lines[0]}")
            passed += 1
            os.remove(path)
        else:
            print(f"fault {number} ({title}): MISSED (exit {status}, no line like 'FAILURE: {expected}'), kept {path}")
            print(output, end="")
            failed += 1

    print(f"spares-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
