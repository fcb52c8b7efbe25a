#!/usr/bin/env python3
"""Write a copy of a final netlist without its spare flops.

usage: spare_strip.py NETLIST OUT

The spare flops are scan flops that no chain holds, and the scan shift bench counts every scan flop
of a netlist against the chain report. Their pins reach only their group's tie net, so the copy
shifts as the netlist does.
"""
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^\s*SDF\w+\s+spare_g\d+_flop\s*\(.*?\);\n", re.M | re.S)


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    netlist, out = Path(argv[1]), Path(argv[2])
    if not netlist.is_file():
        print(f"spare strip: {netlist} is missing")
        return 1
    text, count = SPARE_FLOP.subn("", netlist.read_text())
    if not count:
        print(f"spare strip: {netlist} holds no spare flop")
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"spare strip: {count} spare flops left out of {netlist}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
