#!/usr/bin/env python3
"""Run the check list and print one line per check and a closing count."""
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

root = pathlib.Path(__file__).resolve().parent.parent


def load(path):
    checks = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
        name, group, timeout, expect, command = fields
        if expect not in ("pass", "known-fail"):
            sys.exit(f"{path}:{number}: expect must be pass or known-fail")
        checks.append(dict(name=name, group=group, timeout=int(timeout), expect=expect, command=command))
    if not checks:
        sys.exit(f"{path}: no checks")
    names = collections.Counter(check["name"] for check in checks)
    repeated = sorted(name for name, count in names.items() if count > 1)
    if repeated:
        sys.exit(f"{path}: check listed twice: {', '.join(repeated)}")
    return checks


def load_misses(path, checks):
    known = {check["name"] for check in checks if check["expect"] == "known-fail"}
    misses = collections.defaultdict(set)
    lines = path.read_text().splitlines() if path.is_file() else []
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            sys.exit(f"{path}:{number}: expected a check name and a miss text, tab-separated")
        name, text = fields[0], fields[1].strip()
        if name not in known:
            sys.exit(f"{path}:{number}: {name} is not a known-fail check of the check list")
        if text in misses[name]:
            sys.exit(f"{path}:{number}: {name} lists this miss twice")
        misses[name].add(text)
    unlisted = sorted(known - set(misses))
    if unlisted:
        sys.exit(f"{path}: no expected miss listed for {', '.join(unlisted)}")
    return misses


def run(check, log_dir):
    log = log_dir / f"{check['name']}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["bash", "-c", check["command"]], cwd=root, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=check["timeout"],
                                    env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.monotonic() - start


# a known-fail check must stop non-zero with exactly the listed miss lines and one closing count
def judge_known(code, text, expected):
    lines = [line.rstrip() for line in text.splitlines()]
    found = [line[len("miss:"):].strip() for line in lines if line.startswith("miss:")]
    closing = [line for line in lines if line.startswith("misses:")]
    if code == 0:
        return "exit 0, listed as a known miss but passed"
    status = f"exit {code}"
    if not closing:
        return f"{status}, no closing line"
    if len(closing) > 1:
        return f"{status}, {len(closing)} closing lines"
    count = re.fullmatch(r"misses: (\d+)", closing[0])
    if not count:
        return f"{status}, closing line unparsed: {closing[0]!r}"
    reasons = []
    if int(count.group(1)) != len(found):
        reasons.append(f"count {count.group(1)} differs from {len(found)} miss line{'' if len(found) == 1 else 's'}")
    reasons += [f'unexpected miss "{miss}"' for miss in sorted(set(found) - expected)]
    reasons += [f'expected miss "{miss}" absent' for miss in sorted(expected - set(found))]
    return ", ".join([status] + reasons) if reasons else None


def report(check, code, seconds, log_dir, expected):
    log = log_dir / f"{check['name']}.log"
    status = f"time-out after {check['timeout']} s" if code is None else "pass" if code == 0 else f"exit {code}"
    if check["expect"] == "known-fail":
        reason = status if code is None else judge_known(code, log.read_text(errors="replace"), expected)
        if reason is None:
            result, verdict = "known", f"known miss ({status})"
        else:
            result, verdict = "failed", f"FAIL ({reason})"
    elif code == 0:
        result, verdict = "ok", "ok"
    else:
        result, verdict = "failed", f"FAIL ({status})"
    print(f"{check['name']:<32} {seconds:7.1f} s  {verdict}", flush=True)
    if result == "failed":
        for line in log.read_text(errors="replace").splitlines()[-25:]:
            print("    | " + line, flush=True)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=root / "tests/checks.tsv", type=pathlib.Path)
    parser.add_argument("--known-misses", default=root / "tests/known_misses.tsv", type=pathlib.Path)
    parser.add_argument("--group", action="append", help="run only these groups")
    parser.add_argument("--only", action="append", help="run only these checks")
    parser.add_argument("--log-dir", default=root / "build/checks", type=pathlib.Path)
    parser.add_argument("--side-group", action="append", default=None,
                        help="run this group in a lane of its own beside the others (default: device, unit, top)")
    args = parser.parse_args()
    if args.side_group is None:
        args.side_group = ["device", "unit", "top"]

    checks = load(args.list)
    misses = load_misses(args.known_misses, checks)
    if args.group:
        checks = [check for check in checks if check["group"] in args.group]
        if not checks:
            sys.exit("no check in the selected groups")
    if args.only:
        checks = [check for check in checks if check["name"] in args.only]
        if len(checks) != len(set(args.only)):
            sys.exit("unknown check in --only")
    args.log_dir.mkdir(parents=True, exist_ok=True)

    # each side group runs in a lane of its own beside the main lane; a lane keeps its list order
    side = [group for group in args.side_group if any(check["group"] == group for check in checks)]
    lanes = [[check for check in checks if check["group"] not in side]]
    lanes += [[check for check in checks if check["group"] == group] for group in side]
    lock = threading.Lock()
    outcome = {}

    def run_lane(lane):
        for check in lane:
            code, seconds = run(check, args.log_dir)
            with lock:
                outcome[check["name"]] = report(check, code, seconds, args.log_dir, misses[check["name"]])

    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # a check whose lane died before it ran counts as failed
    counts = collections.Counter(outcome.get(check["name"], "failed") for check in checks)
    print(f"known misses: {counts['known']}")
    print(f"{counts['ok']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


if __name__ == "__main__":
    main()
