#!/usr/bin/env python3
"""Name the spare flops of a metal-only change as the registers they hold.

A copy of the layout's netlist gets each spare flop listed in the change's
register list (spare name, register name a line) renamed to the register's
name, as synthesis names a flop, so that equivalence pairs it with the
patched RTL's register. Each spare must appear exactly once.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_names.py NETLIST REGISTERS OUT")
    netlist, registers, out = sys.argv[1:]
    text = open(netlist).read()
    pairs = [line.split() for line in open(registers) if line.strip()]
    if not pairs:
        sys.exit(f"eco names: {registers} lists no register")
    for words in pairs:
        if len(words) != 2:
            sys.exit(f"eco names: expected 'spare register': {' '.join(words)}")
        spare, register = words
        pattern = r"(?m)^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()"
        text, count = re.subn(pattern, lambda m: m.group(1) + "\\" + register + "$_DFF_P_ " + m.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"eco names: {spare} found {count} times in {netlist}")
        print(f"eco names: {spare} is {register}")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
