#!/usr/bin/env python3
"""Run the check list and print one line per check and a closing count."""
import argparse
import collections
import os
import pathlib
import shlex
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
    return checks


def run(check, log_dir):
    log = log_dir / f"{check['name']}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["bash", "-c", check["command"]], cwd=root, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=check["timeout"],
                                    env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
            status = "pass" if result.returncode == 0 else f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            status = f"time-out after {check['timeout']} s"
    return status, time.monotonic() - start


def report(check, status, seconds, log_dir):
    ok = status == "pass"
    if check["expect"] == "known-fail":
        if ok:
            result, verdict = "fixed", "FAIL (listed as a known miss but passed; update the list)"
        else:
            result, verdict = "known", f"known miss ({status})"
    elif ok:
        result, verdict = "ok", "ok"
    else:
        result, verdict = "failed", f"FAIL ({status})"
    print(f"{check['name']:<32} {seconds:7.1f} s  {verdict}", flush=True)
    if not ok and check["expect"] == "pass":
        tail = (log_dir / f"{check['name']}.log").read_text(errors="replace").splitlines()[-25:]
        print("\n".join("    | " + line for line in tail), flush=True)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=root / "tests/checks.tsv", type=pathlib.Path)
    parser.add_argument("--group", action="append", help="run only these groups")
    parser.add_argument("--only", action="append", help="run only these checks")
    parser.add_argument("--log-dir", default=root / "build/checks", type=pathlib.Path)
    parser.add_argument("--side-group", action="append", default=None,
                        help="run this group in a lane of its own beside the others (default: device)")
    args = parser.parse_args()
    if args.side_group is None:
        args.side_group = ["device"]

    checks = load(args.list)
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
            status, seconds = run(check, args.log_dir)
            with lock:
                outcome[check["name"]] = report(check, status, seconds, args.log_dir)

    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # a check whose lane died before it ran counts as failed
    counts = collections.Counter(outcome.get(check["name"], "failed") for check in checks)
    failed = counts["failed"] + counts["fixed"]
    print(f"known misses: {counts['known']}")
    print(f"{counts['ok']} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
