#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutants.tsv, and check that every row is caught."""
import argparse
import functools
import hashlib
import pathlib
import random
import re
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
table = root / "tests/mutants.tsv"
header = "id\tfile\tline\toperator\toriginal\tcheck\tstatus"

# fixed operator list: name, pattern, replacement
operators = {
    "equal-to-unequal": (r"==", "!="),
    "unequal-to-equal": (r"!=", "=="),
    "less-to-less-equal": (r"(?<![<=])<(?![<=])", "<="),
    "greater-equal-to-greater": (r">=", ">"),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "drop-negation": (r"!(?![=])", ""),
    "increment-constant": (r"(?<![\w'.])(\d+)(?![\w'.:)])", None),
    "csv-io-type": (r"LVCMOS33", "LVCMOS18"),
    "csv-swap-bank": (r",(\d),", None),
}

# operators of the RTL groups
rtl_operators = ["equal-to-unequal", "unequal-to-equal", "less-to-less-equal", "greater-equal-to-greater",
                 "and-to-or", "or-to-and", "drop-negation", "increment-constant"]

# file groups: where faults are drawn, their operators, and the check that must catch them
groups = {
    "memory": (["rtl/memory/svm_frame_rotation.sv", "rtl/memory/svm_capture.sv",
                "rtl/memory/svm_arbiter.sv", "rtl/memory/svm_sdram_controller.sv"], rtl_operators, "memory-smoke"),
    "cache": (["rtl/cache/svm_tile_cache.sv", "rtl/cache/svm_tile_cache_channel.sv",
               "rtl/cache/svm_tile_cache_queue.sv"], rtl_operators, "cache-smoke"),
    "resampler": (["rtl/resample/svm_resampler.sv"], rtl_operators, "resampler-rtl"),
    "constraints": (["constraints/pins.csv"], ["csv-io-type", "csv-swap-bank"], "pins"),
}


@functools.lru_cache(maxsize=None)
def committed(path):
    # draws read the committed file, so that a row always names a line that a clean clone has
    result = subprocess.run(["git", "show", f"HEAD:{path}"], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{path} is not committed")
    return tuple(result.stdout.splitlines())


def candidate_lines(path, operator):
    pattern = re.compile(operators[operator][0])
    lines = committed(path)
    found = []
    for number, text in enumerate(lines, start=1):
        code = text.split("//")[0]
        declaration = code.lstrip().startswith(("logic", "wire", "reg", "input", "output", "typedef", "int "))
        if operator == "increment-constant" and declaration:
            continue
        if code.strip() and not code.lstrip().startswith(("#", "import", "parameter", "localparam")) \
                and pattern.search(code):
            found.append(number)
    return found


def apply(text, operator):
    pattern, replacement = operators[operator]
    code, _, comment = text.partition("//")
    if operator == "increment-constant":
        mutated = re.sub(pattern, lambda match: str(int(match.group(1)) + 1), code, count=1)
    elif operator == "csv-swap-bank":
        mutated = re.sub(pattern, lambda match: f",{(int(match.group(1)) + 1) % 9},", code, count=1)
    else:
        mutated = re.sub(pattern, replacement, code, count=1)
    return mutated + ("//" + comment if comment else "")


def load():
    rows = []
    if table.exists():
        lines = table.read_text().splitlines()
        if not lines or lines[0] != header:
            sys.exit(f"{table}: bad header")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"{table}:{number}: expected 7 fields")
            rows.append(dict(zip(header.split("\t"), fields)))
    return rows


def save(rows):
    text = [header] + ["\t".join(row[key] for key in header.split("\t")) for row in rows]
    table.write_text("\n".join(text) + "\n")


def draw(rows, group, seed):
    files, allowed, check = groups[group]
    generator = random.Random(f"{seed}-{group}-{len(rows)}")
    taken = {(row["file"], row["line"]) for row in rows}
    choices = [(path, operator, number) for path in files for operator in allowed
               for number in candidate_lines(path, operator) if (path, str(number)) not in taken]
    if not choices:
        sys.exit(f"no line left to draw in group {group}")
    path, operator, number = generator.choice(choices)
    original = committed(path)[number - 1]
    digest = hashlib.sha256(original.encode()).hexdigest()[:12]
    row = dict(id=f"M{len(rows) + 1}", file=path, line=str(number), operator=operator,
               original=digest, check=check, status="drawn")
    rows.append(row)
    print(f"drew {row['id']}: {path}:{number} {operator}")


def check_row(row, work):
    path = root / row["file"]
    lines = path.read_text().splitlines()
    number = int(row["line"])
    if number > len(lines) or hashlib.sha256(lines[number - 1].encode()).hexdigest()[:12] != row["original"]:
        return "gone", "the drawn line changed since the draw"
    mutated = apply(lines[number - 1], row["operator"])
    if mutated == lines[number - 1]:
        return "error", "operator does not apply to the line"

    copy = work / row["id"]
    if copy.exists():
        shutil.rmtree(copy)
    files = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True, check=True).stdout
    for name in files.splitlines():
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (root / name).is_file():
            shutil.copy2(root / name, target)
    lines[number - 1] = mutated
    (copy / row["file"]).write_text("\n".join(lines) + "\n")

    result = subprocess.run([sys.executable, "scripts/run_checks.py", "--only", row["check"],
                             "--log-dir", str(copy / "build/checks")], cwd=copy,
                            capture_output=True, text=True)
    if "FAIL" in result.stdout and result.returncode != 0:
        return "caught", result.stdout.strip().splitlines()[0]
    return "survived", result.stdout.strip().splitlines()[0] if result.stdout.strip() else "no output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", metavar="GROUP", action="append", help="add a row drawn from GROUP")
    parser.add_argument("--seed", default="pleated-svm")
    parser.add_argument("--check", action="store_true", help="plant every row and fail unless each is caught")
    parser.add_argument("--work", default=root / "build/mutants", type=pathlib.Path)
    args = parser.parse_args()

    rows = load()
    if args.draw:
        for group in args.draw:
            if group not in groups:
                sys.exit(f"unknown group {group}")
            draw(rows, group, args.seed)
        save(rows)
    if args.check:
        active = [row for row in rows if row["status"] not in ("gone", "equivalent")]
        caught = 0
        planted, misses = [], []
        for row in active:
            verdict, detail = check_row(row, args.work)
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {verdict} ({detail})", flush=True)
            if verdict == "gone":
                continue
            planted.append(row)
            if verdict == "caught":
                caught += 1
            else:
                misses.append(f"{row['id']} {verdict}: {row['file']}:{row['line']} {row['operator']}")
        if len(planted) < 3 or not any(row["file"].startswith("constraints/") for row in planted):
            misses.append("fewer than three planted faults, or none in the constraints: draw more rows")
        print(f"{caught} passed, {len(misses)} failed")
        for text in misses:
            print(f"miss: {text}")
        print(f"misses: {len(misses)}")
        sys.exit(1 if misses else 0)

if __name__ == "__main__":
    main()
