#!/usr/bin/env python3
"""Known-fail rows of the check list must fail on every outcome other than their listed misses."""
import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

root = pathlib.Path(__file__).resolve().parents[2]
list_header = "# name\tgroup\ttimeout\texpect\tcommand"

first = "probe: figure 1 over 0"
second = "probe: figure 2 over 0"
third = "probe: figure 3 over 0"

timeout_reason = r"time-?out|timed out"
exit_zero_reason = r"\bexit 0\b|but passed"
closing_reason = r"no closing line"
count_reason = r"count\b[^\n]*differs"


def unexpected(text):
    return r"unexpected miss\W+" + re.escape(text)


def absent(text):
    return r"(?<!un)expected miss\W+" + re.escape(text) + r"\W+absent"


def read_table(path, columns):
    if not path.is_file():
        raise ValueError(f"{path}: no such file")
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            raise ValueError(f"{path}: expected {columns} tab-separated fields in {line!r}")
        rows.append(fields)
    return rows


def emit(lines, tail="exit 1"):
    printed = f"printf '%s\\n' {' '.join(shlex.quote(line) for line in lines)}; " if lines else ""
    return printed + tail


def row(name, command, expect="known-fail", timeout=20, group="self"):
    return [name, group, str(timeout), expect, command]


class Judge:
    def __init__(self, runner, work):
        self.runner = runner
        self.work = work
        self.results = []
        self.lock = threading.Lock()

    def run(self, title, checks, misses, environment=None, misses_file=True):
        directory = self.work / re.sub(r"[^a-z0-9]+", "-", title.lower()).strip("-")
        shutil.rmtree(directory, ignore_errors=True)
        directory.mkdir(parents=True)
        (directory / "checks.tsv").write_text("\n".join([list_header] + ["\t".join(fields) for fields in checks]) + "\n")
        if misses_file:
            (directory / "known_misses.tsv").write_text(
                "\n".join(["# check\texpected miss"] + ["\t".join(fields) for fields in misses]) + "\n")
        start = time.monotonic()
        result = subprocess.run([sys.executable, str(self.runner), "--list", str(directory / "checks.tsv"),
                                 "--known-misses", str(directory / "known_misses.tsv"),
                                 "--log-dir", str(directory / "logs")],
                                cwd=root, capture_output=True, text=True, env=dict(os.environ, **(environment or {})))
        return parse(result, [fields[0] for fields in checks]), time.monotonic() - start

    def record(self, title, problems, summary, seconds):
        with self.lock:
            self.results.append(not problems)
            print(f"{'ok  ' if not problems else 'FAIL'} {title} ({seconds:.1f} s): {summary}", flush=True)
            for problem in problems:
                print(f"     {problem}", flush=True)

    def expect(self, title, checks, misses, verdicts, counts, environment=None):
        outcome, seconds = self.run(title, checks, misses, environment)
        problems = []
        for name, (verdict, reasons) in verdicts.items():
            got, text = outcome["verdicts"].get(name, ("absent", ""))
            if got != verdict:
                problems.append(f"{name}: {got}, expected {verdict}")
            for reason in reasons:
                if not re.search(reason, text):
                    problems.append(f"{name}: no line matching {reason!r}")
        known, passed, failed = counts
        if outcome["counts"] != counts:
            problems.append(f"closing counts {outcome['counts']}, expected {known} known misses, {passed} passed, "
                            f"{failed} failed")
        if (outcome["returncode"] != 0) != (failed > 0):
            problems.append(f"exit status {outcome['returncode']} with {failed} failed")
        if problems:
            problems += ["| " + line for line in outcome["output"].splitlines()[-12:]]
        summary = "; ".join(detail(name, outcome) for name in verdicts)
        self.record(title, problems, summary + f", exit {outcome['returncode']}", seconds)

    def refuse(self, title, checks, misses, misses_file=True):
        marker = self.work / "ran"
        marker.unlink(missing_ok=True)
        checks = [fields[:4] + [f"touch {shlex.quote(str(marker))}; " + fields[4]] for fields in checks]
        outcome, seconds = self.run(title, checks, misses, misses_file=misses_file)
        problems = []
        if outcome["returncode"] == 0:
            problems.append("exit status 0")
        if re.search(r"^usage:", outcome["output"], re.M):
            problems.append("refused on its command line, not on the lists")
        if outcome["counts"] is not None or marker.exists():
            problems.append("the list was run")
        if problems:
            problems += ["| " + line for line in outcome["output"].splitlines()[-12:]]
        message = (outcome["output"].strip().splitlines() or ["no message"])[-1]
        self.record(title, problems, f"refused, exit {outcome['returncode']} ({message})", seconds)


def detail(name, outcome):
    verdict, text = outcome["verdicts"].get(name, ("absent", ""))
    line = text.splitlines()[0] if text else ""
    shown = re.sub(r"^\S+\s+[\d.]+ s\s+", "", line)
    return f"{name} {shown}" if shown != line else f"{name} {verdict}"


def parse(result, names):
    output = result.stdout + result.stderr
    verdicts, counts, known, current = {}, None, None, None
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"known misses: (\d+)", line.strip())
        if match:
            known, current = int(match.group(1)), None
            continue
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip())
        if match:
            counts, current = (known, int(match.group(1)), int(match.group(2))), None
            continue
        words = line.split()
        if words and words[0] in names and not line[0].isspace():
            current = words[0]
            verdict = "FAIL" if re.search(r"\bFAIL\b", line) else "known" if "known miss" in line \
                else "ok" if re.search(r"\bok\b", line) else "unread"
            verdicts[current] = (verdict, line)
        elif current and not re.match(r"\s+\|", line):
            verdicts[current] = (verdicts[current][0], verdicts[current][1] + "\n" + line)
    return dict(returncode=result.returncode, verdicts=verdicts, counts=counts, output=output)


def generic(judge):
    # one known-fail row that lists two misses
    listed = [["probe", first], ["probe", second]]
    exact = [f"miss: {first}", f"miss: {second}"]

    def case(title, command, verdict, reasons=(), timeout=20):
        counts = (1, 0, 0) if verdict == "known" else (0, 0, 1)
        judge.expect(title, [row("probe", command, timeout=timeout)], listed, {"probe": (verdict, reasons)}, counts)

    case("exact set", emit(exact + ["misses: 2"]), "known")
    case("exact set in another order", emit(exact[::-1] + ["misses: 2"], "exit 3"), "known")
    case("time-out after the exact set", emit(exact + ["misses: 2"], "exec sleep 30"), "FAIL", [timeout_reason], 2)
    case("exit 0 with the exact set", emit(exact + ["misses: 2"], "exit 0"), "FAIL", [exit_zero_reason])
    case("build error", emit(["make: *** [build/probe] Error 1"], "exit 2"), "FAIL", [closing_reason])
    case("crash after the misses", emit(exact, "kill -KILL $$"), "FAIL", [closing_reason])
    case("exit 1 without a closing line", emit(exact), "FAIL", [closing_reason])
    case("two closing lines", emit(exact + ["misses: 2", "misses: 2"]), "FAIL")
    case("count above the lines", emit(exact + ["misses: 3"]), "FAIL", [count_reason])
    case("count below the lines", emit(exact + ["misses: 1"]), "FAIL", [count_reason])
    case("unexpected miss", emit(exact + [f"miss: {third}", "misses: 3"]), "FAIL", [unexpected(third)])
    case("expected miss absent", emit([f"miss: {first}", "misses: 1"]), "FAIL", [absent(second)])
    case("figure changed", emit([f"miss: {first}", f"miss: {third}", "misses: 2"]), "FAIL",
         [unexpected(third), absent(second)])
    case("no miss", emit(["misses: 0"]), "FAIL", [absent(first), absent(second)])

    # pass rows are judged by their exit status alone
    judge.expect("pass rows beside a known miss",
                 [row("steady", emit([f"miss: {first}", "misses: 1"], "exit 0"), "pass"),
                  row("broken", emit([], "exit 1"), "pass"),
                  row("stuck", "exec sleep 30", "pass", 2),
                  row("probe", emit(exact + ["misses: 2"]))],
                 listed, {"steady": ("ok", []), "broken": ("FAIL", []), "stuck": ("FAIL", [timeout_reason]),
                          "probe": ("known", [])}, (1, 1, 2))

    # lists that the loader must refuse
    judge.refuse("known-fail row without expected misses", [row("probe", emit(exact + ["misses: 2"]))], [])
    judge.refuse("expected miss of a check not in the list", [row("probe", emit(exact + ["misses: 2"]))],
                 listed + [["ghost", first]])
    judge.refuse("expected miss of a pass row", [row("probe", emit(exact + ["misses: 2"])),
                                                 row("steady", "true", "pass")], listed + [["steady", first]])
    judge.refuse("expected miss row of one field", [row("probe", emit(exact + ["misses: 2"]))],
                 listed + [["probe"]])
    judge.refuse("no known-miss file", [row("probe", emit(exact + ["misses: 2"]))], listed, misses_file=False)


def scratch(path, links=(), copies=()):
    shutil.rmtree(path, ignore_errors=True)
    path.mkdir(parents=True)
    for name in links:
        (path / name).symlink_to(root / name)
    for name in copies:
        target = path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (root / name).is_dir():
            shutil.copytree(root / name, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(root / name, target)
    return path


def in_tree(fields, tree):
    return fields[:4] + [f"cd {shlex.quote(str(tree))} && {fields[4]}"]


def failing(judge, title, fields, misses, reasons=(), environment=None):
    judge.expect(title, [fields], misses, {fields[0]: ("FAIL", reasons)}, (0, 0, 1), environment)


def planted_faults(judge, fields, misses):
    listed = set()
    for _, text in misses:
        ids = set(re.findall(r"\bM\d+\b", text))
        if len(ids) != 1:
            judge.record(f"{fields[0]}: listed miss {text!r}", ["names no single planted fault"], "unread", 0)
            return
        listed |= ids

    # the mutant table and its files are copied into a repository of their own, with every check of an active
    # row replaced by a command that passes (the fault survives) only for the ids in survivors/
    tree = scratch(judge.work / "planted-tree", copies=["scripts", "tests/checks.tsv", "tests/known_misses.tsv",
                                                        "tests/mutants.tsv"])
    shutil.copy2(judge.runner, tree / "scripts/run_checks.py")
    rows = [dict(zip(["id", "file", "check", "status"], [line[0], line[1], line[5], line[6]]))
            for line in read_table(root / "tests/mutants.tsv", 7)[1:]]
    active = [mutant for mutant in rows if mutant["status"] not in ("gone", "equivalent")]
    for mutant in active:
        target = tree / mutant["file"]
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / mutant["file"], target)
    survivors = tree / "survivors"
    survivors.mkdir()
    stand_in = f"test -e {shlex.quote(str(survivors))}/\"${{PWD##*/}}\""
    checked = {mutant["check"] for mutant in active}
    lines = []
    for line in (tree / "tests/checks.tsv").read_text().splitlines():
        columns = line.split("\t")
        if len(columns) == 5 and columns[0] in checked:
            columns[4] = stand_in
        lines.append("\t".join(columns))
    (tree / "tests/checks.tsv").write_text("\n".join(lines) + "\n")
    subprocess.run(["git", "init", "-q"], cwd=tree, check=True)
    subprocess.run(["git", "add", "-A"], cwd=tree, check=True)

    ids = [mutant["id"] for mutant in active]
    if not listed <= set(ids):
        judge.record(f"{fields[0]}: listed survivors", [f"{sorted(listed - set(ids))} not active"], "unread", 0)
        return

    def survive(title, which, reasons=None):
        for marker in survivors.iterdir():
            marker.unlink()
        for name in which:
            (survivors / name).touch()
        moved = in_tree(fields, tree)
        if reasons is None:
            judge.expect(title, [moved], misses, {fields[0]: ("known", [])}, (1, 0, 0))
        else:
            failing(judge, title, moved, misses, reasons)

    survive(f"{fields[0]}: the listed survivors {', '.join(sorted(listed))}", listed)
    for mutant in active:
        if mutant["id"] not in listed:
            survive(f"{fields[0]}: {mutant['id']} ({mutant['file']}) survives too", listed | {mutant["id"]},
                    [r"unexpected miss\W+[^\n]*\b" + mutant["id"] + r"\b"])
    for name in sorted(listed):
        caught = r"(?<!un)expected miss\W+[^\n]*\b" + name + r"\b[^\n]*absent"
        survive(f"{fields[0]}: listed survivor {name} caught", listed - {name},
                [caught if listed - {name} else exit_zero_reason])


def pack_limits(judge, fields, misses):
    listed = {}
    for _, text in misses:
        match = re.search(r"\b([A-Z][A-Z0-9_]+)\b\D*?(\d+)", text)
        if not match:
            judge.record(f"{fields[0]}: listed miss {text!r}", ["names no resource and figure"], "unread", 0)
            return
        listed[match.group(1)] = int(match.group(2))
    resources = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
    resources += [name for name in listed if name not in resources]
    tree = scratch(judge.work / "pack-tree", links=["scripts"])
    (tree / "build/synth").mkdir(parents=True)
    (tree / "build/stamps").mkdir(parents=True)
    stamp = tree / "build/stamps/synth.sha256"
    stamp.write_text("synthesis stamp\n")

    def pack_log(title, used, reasons=None, stale=False):
        log = tree / "build/synth/pack.log"
        log.unlink(missing_ok=True)
        if used is not None:
            lines = ["Info: Device utilisation:"]
            for name in resources:
                total = max(2 * used[name], 100000)
                lines.append(f"Info: \t{name:>16}: {used[name]:>7}/{total:>7}   {100 * used[name] // total:>3}%")
            log.write_text("\n".join(lines + ["", "Info: Program finished normally.", ""]))
        now = time.time()
        os.utime(stamp, (now - 60, now - 60) if not stale else (now + 60, now + 60))
        moved = in_tree(fields, tree)
        if reasons is None:
            judge.expect(title, [moved], misses, {fields[0]: ("known", [])}, (1, 0, 0))
        else:
            failing(judge, title, moved, misses, reasons)

    figures = {name: listed.get(name, 1) for name in resources}
    pack_log(f"{fields[0]}: the listed figures", figures)
    name = next(iter(listed))
    raised = listed[name] + 1
    pack_log(f"{fields[0]}: {name} at {raised}", dict(figures, **{name: raised}),
             [r"unexpected miss\W+[^\n]*" + name + r"\D+" + str(raised) + r"\b",
              r"(?<!un)expected miss\W+[^\n]*" + name + r"\D+" + str(listed[name]) + r"\b[^\n]*absent"])
    others = [other for other in resources if other not in listed]
    if others:
        pack_log(f"{fields[0]}: {others[0]} over as well", dict(figures, **{others[0]: 10 ** 6}),
                 [r"unexpected miss\W+[^\n]*" + others[0]])
    pack_log(f"{fields[0]}: every resource within", {other: 1 for other in resources}, [exit_zero_reason])
    if "synth.sha256" in fields[4]:
        pack_log(f"{fields[0]}: the listed figures in a log older than the synthesis", figures, [], stale=True)
    pack_log(f"{fields[0]}: no pack log", None, [])


def camera_first_cycle(judge, fields, misses):
    # a copy of the RTL with a line that does not parse, built into a fresh directory
    tree = scratch(judge.work / "first-cycle-tree", links=["tb"], copies=["rtl"])
    with open(tree / "rtl/memory/svm_memory.sv", "a") as handle:
        handle.write("this line does not parse\n")
    failing(judge, f"{fields[0]}: build error", in_tree(fields, tree), misses, [closing_reason])


def memory_stall(judge, fields, misses):
    failing(judge, f"{fields[0]}: frame comparison broken (SVM_RUNNER_PLANT=compare)", fields, misses,
            [r"unexpected miss"], {"SVM_RUNNER_PLANT": "compare"})


cases = {"planted-faults": planted_faults, "pack-limits": pack_limits,
         "tb-memory-camera-first-cycle": camera_first_cycle, "tb-top-memory-stall": memory_stall}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", default=root / "scripts/run_checks.py", type=pathlib.Path,
                        help="check list runner under test")
    parser.add_argument("--work", default=root / "build/ci/known_miss_judging", type=pathlib.Path)
    args = parser.parse_args()
    judge = Judge(args.runner.resolve(), args.work.resolve())
    shutil.rmtree(judge.work, ignore_errors=True)
    judge.work.mkdir(parents=True)

    try:
        checks = read_table(root / "tests/checks.tsv", 5)
        misses = read_table(root / "tests/known_misses.tsv", 2)
    except ValueError as error:
        judge.record("check list", [str(error)], "not read", 0)
        checks, misses = [], []
    known_fail = {fields[0]: fields for fields in checks if fields[3] == "known-fail"}
    for name in known_fail:
        if name not in cases:
            judge.record(f"{name}: known-fail row", ["no case here shows it failing on another outcome"], "unread", 0)
    for name in cases:
        if checks and name not in known_fail:
            print(f"skip {name}: not a known-fail row of the check list")
    runs = [(cases[name], known_fail[name], [miss for miss in misses if miss[0] == name])
            for name in cases if name in known_fail]

    # the top-level scenario takes most of the time, so it runs beside the other cases
    def guarded(case, fields, rows):
        try:
            case(judge, fields, rows)
        except (OSError, ValueError, subprocess.CalledProcessError) as error:
            judge.record(f"{fields[0]}: case", [f"{type(error).__name__}: {error}"], "did not run", 0)

    beside = [threading.Thread(target=guarded, args=run) for run in runs if run[0] is memory_stall]
    for thread in beside:
        thread.start()
    generic(judge)
    for run in runs:
        if run[0] is not memory_stall:
            guarded(*run)
    for thread in beside:
        thread.join()

    failures = judge.results.count(False)
    print(f"{judge.results.count(True)} as expected, {failures} misjudged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
