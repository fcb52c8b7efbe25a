#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_TEXT = re.compile(r"^([0-9.]+) % .*?, ([0-9.]+) mV")


class Fault(Exception):
    pass


def read_report(path):
    """Sign-off's worst drop per rail, as (percent, mV), from the ir check of report.json."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    try:
        items = json.loads(path.read_text())["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise Fault(f"cannot read the ir check in {path}: {error}")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Fault(f"cannot read {path}: {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        raise Fault(f"cannot read {path}: the ir check has no drop item")
    return drops


def read_voltages(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    low = high = None
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise Fault(f"cannot read {path} line 1: not the voltage header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                volts = float(row[5])
            except ValueError:
                raise Fault(f"cannot read {path} line {number}: {','.join(row)!r}")
            low = volts if low is None else min(low, volts)
            high = volts if high is None else max(high, volts)
    if low is None:
        raise Fault(f"cannot read {path}: no voltage in it")
    return low, high


def read_level(root, level):
    """{rail: (drop in mV, supply in V)}."""
    folder = root / level
    rails = {}
    for rail, (percent, millivolts) in read_report(folder / "report.json").items():
        low, high = read_voltages(folder / "ir" / f"{rail}.voltage.csv")
        # A ground rail rises from 0 and a supply rail falls from the supply, which follows from the
        # lowest node and sign-off's percentage (five digits, where its mV have three).
        if low < high / 2:
            drop = high
            supply = high / percent * 100 if percent > 0 else None
        else:
            supply = low / (1 - percent / 100)
            drop = supply - low
        if not supply:
            raise Fault(f"{folder}: {rail} shows no drop, so its supply is unknown")
        # The report gives three significant digits of mV, so a larger difference than its rounding
        # means the files are of different runs.
        rounding = 0.5 * 10 ** (math.floor(math.log10(millivolts)) - 2) if millivolts > 0 else 0.0
        if abs(drop * 1000 - millivolts) > rounding + 0.001:
            raise Fault(f"{folder}: {rail} drops {drop * 1000:.3f} mV in its voltage file and {millivolts} mV "
                        "in report.json")
        rails[rail] = (drop * 1000, supply)
    return rails


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the partitions and the top per rail.")
    parser.add_argument("root", type=Path, help="sign-off's output folder, with one folder per level")
    parser.add_argument("--partitions", nargs="+", default=["tlb_bank", "tlb_resp"])
    parser.add_argument("--top", default="tlb_top")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for each rail")
    arguments = parser.parse_args()

    levels = arguments.partitions + [arguments.top]
    found = {}
    faults = []
    for level in levels:
        try:
            found[level] = read_level(arguments.root, level)
        except Fault as fault:
            faults.append(str(fault))

    supplies = sorted({round(supply, 3) for rails in found.values() for _, supply in rails.values()})
    if len(supplies) > 1:
        faults.append(f"the levels' IR runs use different supplies: {', '.join(f'{s:.3f} V' for s in supplies)}")
    supply = supplies[0] if supplies else None
    limit_mv = supply * arguments.limit * 10 if supply else None

    # TABLE
    rails = sorted({rail for level_rails in found.values() for rail in level_rails})
    print(f"static IR drop by level, mV (% of supply); supply {f'{supply:.3f} V' if supply else 'unknown'}, "
          f"limit {arguments.limit:g}% per rail")
    print(f"{'rail':6}" + "".join(f"{level:>18}" for level in levels) + f"{'worst + top':>18}{'limit':>10}")
    for rail in rails:
        cells = []
        for level in levels:
            if level in found and rail in found[level]:
                drop, level_supply = found[level][rail]
                cells.append(f"{drop:.2f} ({100 * drop / 1000 / level_supply:.2f}%)")
            else:
                cells.append("-")
                if level in found:
                    faults.append(f"{level} has no drop figure for {rail}")
        total = "-"
        if supply and all(level in found and rail in found[level] for level in levels):
            worst = max(found[level][rail][0] for level in arguments.partitions)
            total_mv = worst + found[arguments.top][rail][0]
            total = f"{total_mv:.2f} ({100 * total_mv / 1000 / supply:.2f}%)"
            if total_mv > limit_mv:
                faults.append(f"{rail}: {total_mv:.2f} mV is over the limit of {limit_mv:.2f} mV")
        limit = f"{limit_mv:.2f}" if limit_mv else "-"
        print(f"{rail:6}" + "".join(f"{cell:>18}" for cell in cells) + f"{total:>18}{limit:>10}")
    if not rails:
        faults.append("no rail has a drop figure")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"ir_sum: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
