#!/usr/bin/env python3
"""Sum the cells of a hierarchical yosys stat by instance path.

A logic cell is a LUT4, two per CCU2C and six per TRELLIS_DPR16X4, whose two RAM
slices and write slice take six LUT sites after packing. The sum is close to, but
not the same as, nextpnr's TRELLIS_COMB count.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\S+)\s*$", re.M)


def tally(text, depth):
    blocks = re.split(r"\n=== (.+?) ===\n", text)
    if len(blocks) < 3:
        raise ValueError("no module sections")
    totals = collections.defaultdict(collections.Counter)
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            continue
        path = name.split("$", 1)[1] if "$" in name else name
        key = ".".join(path.split(".")[:depth])
        for match in CELL.finditer(body):
            count, cell = int(match.group(1)), match.group(2)
            if cell == "LUT4":
                totals[key]["logic"] += count
            elif cell == "CCU2C":
                totals[key]["logic"] += 2 * count
            elif cell == "TRELLIS_DPR16X4":
                totals[key]["logic"] += 6 * count
                totals[key]["dpr"] += count
            elif cell.startswith("TRELLIS_FF"):
                totals[key]["ff"] += count
            elif cell == "DP16KD":
                totals[key]["ebr"] += count
            elif cell == "MULT18X18D":
                totals[key]["mult"] += count
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--min-logic", type=int, default=100)
    args = parser.parse_args()
    try:
        totals = tally(open(args.stat).read(), args.depth)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {args.stat}: {error}")
    print(f"| Instance | Logic cells | FF | DPR16X4 | DP16KD | MULT18X18D |")
    print(f"|---|---|---|---|---|---|")
    whole = collections.Counter()
    for key, value in sorted(totals.items(), key=lambda item: -item[1]["logic"]):
        whole.update(value)
        if value["logic"] >= args.min_logic or value["ebr"] or value["mult"]:
            print(f"| {key} | {value['logic']:,} | {value['ff']:,} | {value['dpr']:,} | {value['ebr']} | {value['mult']} |")
    print(f"| all | {whole['logic']:,} | {whole['ff']:,} | {whole['dpr']:,} | {whole['ebr']} | {whole['mult']} |")


if __name__ == "__main__":
    main()
