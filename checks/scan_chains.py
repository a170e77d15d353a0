#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 17
CLOCKS = ["core_clk"] * (CHAINS - 1) + ["ring_clk"]
TRACE_LIMIT = 64

KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed", "unsigned", "tri"}
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


# NETLIST READING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\s+|\\(\S+)(?:\s*(\[\d+\]))?|([A-Za-z0-9_$']+(?:\s*\[[^\]]*\])?)|(.)", flags=re.S)


def tokens(text):
    """Identifiers (escaped ones keep their backslash unless plain), bit selects, constants and punctuation."""
    for match in TOKEN.finditer(text):
        escaped, select, plain, other = match.groups()
        if escaped is not None:
            base = escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped
            yield base + (select or "")
        elif plain is not None:
            yield re.sub(r"\s+", "", plain)
        elif other is not None:
            yield other


def bus_bits(name, range_text):
    if not range_text:
        return [name]
    high, low = (int(value) for value in range_text.strip("[] ").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


class Netlist:
    def __init__(self, path):
        self.ports = {}          # bit name: direction
        self.cells = {}          # instance: (master, {pin: [nets]})
        self.aliases = {}        # assigned net: source net
        text = strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
        body = modules[0]
        for statement in body.split(";")[1:]:
            self.read_statement(statement.strip())

    def read_statement(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:wire\s*)?(\[[^\]]*\])?\s*(.*)$", statement, flags=re.S)
            for name in re.split(r"\s*,\s*", match.group(2).strip()):
                for bit in bus_bits(name.lstrip("\\").strip(), match.group(1)):
                    self.ports[bit] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = [item for item in tokens(left) if item not in "{},"]
            right_bits = [item for item in tokens(right) if item not in "{},"]
            for target, source in zip(left_bits, right_bits):
                self.aliases[target] = source
        else:
            self.read_instance(statement)

    def read_instance(self, statement):
        items = list(tokens(statement))
        if len(items) < 3 or items[2] != "(":
            raise SystemExit(f"unparsed statement: {statement[:120]}")
        master, name = items[0], items[1]
        pins = {}
        index = 3
        while index < len(items):
            if items[index] == ".":
                pin = items[index + 1]
                depth = 0
                index += 2
                nets = []
                while index < len(items):
                    item = items[index]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif item not in "{},":
                        nets.append(item)
                    index += 1
                pins[pin] = nets
            index += 1
        self.cells[name.lstrip("\\")] = (master, pins)


def output_pins(model_paths):
    """Output pin names of every cell and macro model, by module name."""
    outputs = {}
    for path in model_paths:
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b)", body, flags=re.S):
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.findall(r"\w+", declaration) if word not in KEYWORDS)
            outputs[name] = pins
    return outputs


def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


# TRACING
class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        unknown = set()
        for name, (master, pins) in netlist.cells.items():
            model = model_name(master)
            if model not in outputs:
                unknown.add(master)
                continue
            for pin in outputs[model]:
                for net in pins.get(pin, []):
                    self.drivers[net] = (name, pin)
        if unknown:
            raise SystemExit("no model for cells: " + " ".join(sorted(unknown)[:10]))

    def master(self, name):
        return self.netlist.cells[name][0]

    def pin_net(self, name, pin):
        nets = self.netlist.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        """Follows assigns to the net's driver: ('port', name), ('cell', name, pin) or ('none', net)."""
        for _ in range(TRACE_LIMIT):
            if net in self.netlist.ports and self.netlist.ports[net] == "input":
                return ("port", net)
            if net in self.drivers:
                return ("cell",) + self.drivers[net]
            if net not in self.netlist.aliases:
                return ("none", net)
            net = self.netlist.aliases[net]
        return ("none", net)

    def through_buffers(self, net, clock_gates=False):
        """Walks back through buffers, inverters and optionally clock gates; returns the source and inversions."""
        inversions = 0
        for _ in range(TRACE_LIMIT):
            found = self.source(net)
            if found[0] != "cell":
                return found, inversions
            master = self.master(found[1])
            if re.match(r"(BUF|HB)", master):
                net = self.pin_net(found[1], "A")
            elif master.startswith("INV"):
                inversions += 1
                net = self.pin_net(found[1], "A")
            elif clock_gates and master.startswith("ICG"):
                net = self.pin_net(found[1], "CLK")
            else:
                return found, inversions
            if net is None:
                return ("none", found[1]), inversions
        return ("none", net), inversions


def trace_chain(tracer, index, errors):
    """Walks chain `index` back from its output port; returns its flops from scan_in on and the inversions."""
    flops = []
    inversions = 0
    seen = set()
    net = f"scan_out[{index}]"
    while True:
        found, inverted = tracer.through_buffers(net)
        inversions += inverted
        if found[0] == "port":
            if found[1] != f"scan_in[{index}]":
                errors.append(f"chain {index}: starts at {found[1]}")
            break
        if found[0] == "none":
            state = "is a constant" if re.match(r"\d*'[bh]", found[1]) else "is not driven"
            errors.append(f"chain {index}: {found[1]} {state}, {len(flops)} flops from the output")
            return None
        name, pin = found[1], found[2]
        master = tracer.master(name)
        if not master.startswith("SDF") or pin != "QN":
            errors.append(f"chain {index}: after {len(flops)} flops from the output, "
                          f"{name} ({master}, pin {pin}) drives the chain")
            return None
        if name in seen:
            errors.append(f"chain {index}: loops at {name}")
            return None
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = tracer.pin_net(name, "SI")
        if net is None:
            errors.append(f"chain {index}: {name} has no scan input")
            return None
    flops.reverse()
    return flops, inversions


def check_flop(tracer, index, name, errors):
    found, inversions = tracer.through_buffers(tracer.pin_net(name, "SE"))
    if found != ("port", "scan_en") or inversions % 2:
        errors.append(f"chain {index}: scan enable of {name} comes from {found[1]}")
    found, inversions = tracer.through_buffers(tracer.pin_net(name, "CLK"), clock_gates=True)
    falling = tracer.master(name).startswith("SDFL") != (inversions % 2 == 1)
    if found != ("port", CLOCKS[index]) or falling:
        edge = "falling" if falling else "rising"
        errors.append(f"chain {index}: {name} is clocked by the {edge} edge of {found[1]}")


def read_report(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            chains.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
        elif fields:
            raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    return chains


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for output pins")
    parser.add_argument("--report", help="the stitch's chain list: chain, position, flop")
    parser.add_argument("--out", required=True, help="chain table for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist, output_pins(arguments.models))
    errors = []
    chains = []
    for index in range(CHAINS):
        traced = trace_chain(tracer, index, errors)
        chains.append(traced)
        if traced is None:
            print(f"chain {index:2}: broken")
            continue
        flops, inversions = traced
        for name in flops:
            check_flop(tracer, index, name, errors)
        parity = "inverted" if inversions % 2 else "true"
        print(f"chain {index:2}: {len(flops):5} flops, {inversions:5} inversions ({parity}), {CLOCKS[index]}")

    # every scan flop on one chain; spare flops stay off until a metal change takes them
    scan_flops = {name for name, (master, _) in netlist.cells.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    spare_flops = [name for name, (master, _) in netlist.cells.items()
                   if master.startswith("SDF") and name.startswith("spare_")]
    print(f"{len(spare_flops)} spare flops left off the chains")
    on_chains = [name for traced in chains if traced for name in traced[0]]
    missing = scan_flops - set(on_chains)
    if len(on_chains) != len(set(on_chains)):
        errors.append("a flop stands on two chains")
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    plain = sorted(name for name, (master, _) in netlist.cells.items()
                   if re.match(r"(DFF|DHL|DLL)", master))
    print(f"{len(scan_flops)} scan flops, {len(on_chains)} on the chains; {len(plain)} flops and latches without scan"
          + (f" ({', '.join(plain[:8])}{', ...' if len(plain) > 8 else ''})" if plain else ""))

    # the stitch's own list, where given
    if arguments.report:
        listed = read_report(arguments.report)
        for index, traced in enumerate(chains):
            if traced and listed.get(index, []) != traced[0]:
                errors.append(f"chain {index}: the netlist's order differs from {arguments.report} "
                              f"({len(traced[0])} flops traced, {len(listed.get(index, []))} listed)")

    with open(arguments.out, "w") as table:
        table.write(f"// generated by checks/scan_chains.py from {arguments.netlist}\n")
        table.write("// per chain: inversion parity (bit 31), flops (bits 30:0)\n")
        for traced in chains:
            flops, inversions = traced if traced else ([], 0)
            table.write(f"{(inversions % 2) << 31 | len(flops):08x}\n")

    for error in errors[:20]:
        print(error)
    if errors:
        print(f"scan chain trace: FAIL ({len(errors)} errors)")
        return 1
    print(f"scan chain trace: PASS ({CHAINS} chains, {len(on_chains)} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
