#!/usr/bin/env python3
"""Judge a whole-device pack log against the pack limits of a speed grade."""
import argparse
import pathlib
import re
import sys

# logic cells, flip-flops, block RAMs and multipliers; grade 7 lets the logic grow by a tenth
limits = {
    "8": {"TRELLIS_COMB": 62000, "TRELLIS_FF": 58000, "DP16KD": 204, "MULT18X18D": 150},
    "7": {"TRELLIS_COMB": 68000, "TRELLIS_FF": 58000, "DP16KD": 204, "MULT18X18D": 150},
}


def parse(text):
    if "Device utilisation:" not in text:
        raise ValueError("no Device utilisation section")
    block = text.split("Device utilisation:", 1)[1]
    used = {}
    for line in block.splitlines()[1:]:
        line = line.strip()
        if line.startswith("Info:"):
            line = line[5:].strip()
        if not line:
            break
        match = re.fullmatch(r"(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
        if not match:
            raise ValueError(f"unparsed utilisation line: {line!r}")
        used[match.group(1)] = int(match.group(2))
    return used


def judge(text, grade):
    used = parse(text)
    rows, misses = [], []
    for name, limit in limits[grade].items():
        if name not in used:
            raise ValueError(f"no {name} line in the utilisation section")
        verdict = "within" if used[name] <= limit else "OVER"
        if verdict != "within":
            misses.append(f"{name} {used[name]} over {limit}")
        rows.append(f"| {name} | {used[name]} | {limit} | {verdict} |")
    return rows, misses


def report(text, grade):
    rows, misses = judge(text, grade)
    lines = [f"Pack limits of speed grade {grade}", "", "| Resource | Used | Limit | Result |", "|---|---|---|---|"]
    lines += rows
    lines += ["", "Result: " + ("within every limit" if not misses else f"{len(misses)} over the limit")]
    lines += [f"miss: {miss}" for miss in misses] + [f"misses: {len(misses)}"]
    return lines, misses


def selftest():
    good = ("Info: Device utilisation:\nInfo: \t          DP16KD:     180/    208    86%\n"
            "Info: \t      MULT18X18D:     120/    156    76%\n"
            "Info: \t      TRELLIS_FF:   50000/  83640    59%\n"
            "Info: \t    TRELLIS_COMB:   61000/  83640    72%\n\nInfo: Program finished normally.\n")
    cases = [
        ("within limits", good, "8", []),
        ("logic over the grade 8 limit", good.replace("61000", "62001"), "8", ["TRELLIS_COMB 62001 over 62000"]),
        ("same logic within the grade 7 limit", good.replace("61000", "62001"), "7", []),
        ("block RAM over", good.replace("180/", "205/"), "8", ["DP16KD 205 over 204"]),
        ("logic and flip-flops over", good.replace("61000", "70000").replace("50000", "58001"), "7",
         ["TRELLIS_COMB 70000 over 68000", "TRELLIS_FF 58001 over 58000"]),
        ("multiplier line missing", good.replace("MULT18X18D", "MULT9X9D"), "8", None),
        ("no utilisation section", "Info: Program finished normally.\n", "8", None),
        ("unparsed line", good.replace("50000/  83640    59%", "fifty thousand"), "8", None),
    ]
    failures = 0
    for name, text, grade, expected in cases:
        # an error ends without the closing line, so that the check list cannot take it for a known miss
        try:
            lines, misses = report(text, grade)
            outcome = "fail" if misses else "pass"
        except ValueError as error:
            lines, outcome = [f"FAIL: {error}"], "error"
        shown = [line for line in lines if line.startswith(("miss:", "misses:", "FAIL:"))]
        if expected is None:
            ok = outcome == "error"
        else:
            ok = shown == [f"miss: {miss}" for miss in expected] + [f"misses: {len(expected)}"]
        failures += not ok
        wanted = "error" if expected is None else "fail" if expected else "pass"
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {outcome}, expected {wanted}")
        print("\n".join("    " + line for line in shown))
    print(f"{failures} self-test failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path)
    parser.add_argument("--grade", choices=sorted(limits), default="8")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if args.log is None or not args.log.is_file():
        print(f"FAIL: no pack log {args.log}")
        return 1
    try:
        lines, misses = report(args.log.read_text(errors="replace"), args.grade)
    except ValueError as error:
        print(f"FAIL: {args.log}: {error}")
        return 1
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
