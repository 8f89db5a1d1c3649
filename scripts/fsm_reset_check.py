#!/usr/bin/env python3
"""Fail when synthesis extracted a state machine for which it found no reset state."""
import argparse
import pathlib
import re
import sys

# A recoded state machine without a reset state starts from the all-zero power-up value of its
# flip-flops, which is no state of a one-hot code, and then never leaves it.
EXTRACT = re.compile(r"^Extracting FSM `(.+)' from module `(.+)'\.$")
RESET = re.compile(r"^  found reset state: ")
FSM_PASS = re.compile(r"^[\d.]+ Executing FSM_EXTRACT pass")


def judge(text):
    lines = text.splitlines()
    if not any(FSM_PASS.match(line) for line in lines):
        raise ValueError("no FSM_EXTRACT pass in the log")
    machines, current = [], None
    for line in lines:
        match = EXTRACT.match(line)
        if match:
            current = {"name": match.group(1), "reset": False}
            machines.append(current)
        elif current is not None and RESET.match(line):
            current["reset"] = True
        elif current is not None and not line.startswith("  "):
            current = None
    if not machines:
        raise ValueError("the FSM_EXTRACT pass extracted no state machine")
    return machines


def report(text):
    machines = judge(text)
    misses = [f"{machine['name']} has no reset state" for machine in machines if not machine["reset"]]
    lines = [f"{len(machines)} state machines extracted, {len(machines) - len(misses)} with a reset state"]
    lines += [f"miss: {miss}" for miss in misses] + [f"misses: {len(misses)}"]
    return lines, misses


def selftest():
    header = "4.13.4. Executing FSM_EXTRACT pass (extracting FSM from design).\n"
    good = (header + "Extracting FSM `\\spi.state' from module `\\top'.\n"
            "  found $dff cell for state register: $driver$spi.state\n"
            "  found reset state: 3'000 (guessed from mux tree)\n"
            "  transition:      3'000 2'-0 ->      3'000 1'0\n\n")
    missing = (header + "Extracting FSM `\\capture.mem_state' from module `\\top'.\n"
               "  found $dff cell for state register: $driver$capture.mem_state\n"
               "  found ctrl input: \\reset\n"
               "  transition:       2'00 3'-00 ->       2'01 5'10110\n")
    cases = [
        ("every machine with a reset state", good, "pass"),
        ("a machine without a reset state", good + missing, "miss"),
        ("a reset line of the next machine is not borrowed", missing + good.replace(header, ""), "miss"),
        ("no FSM_EXTRACT pass", good.replace(header, ""), "error"),
        ("no machine extracted", header + "\n", "error"),
    ]
    failures = 0
    for name, text, expected in cases:
        try:
            _, misses = report(text)
            outcome = "miss" if misses else "pass"
        except ValueError:
            outcome = "error"
        ok = outcome == expected
        failures += not ok
        print(f"{'ok' if ok else 'FAIL'}: {name}: {outcome}, expected {expected}")
    print(f"selftest: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=pathlib.Path, help="Yosys log of the whole-device synthesis")
    parser.add_argument("--selftest", action="store_true", help="show that the check fails on bad logs")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if args.log is None:
        parser.error("--log is required")
    if not args.log.is_file():
        print(f"FAIL: {args.log} is missing")
        return 1
    try:
        lines, misses = report(args.log.read_text(errors="replace"))
    except ValueError as error:
        print(f"FAIL: {args.log}: {error}")
        return 1
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
