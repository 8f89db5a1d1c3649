#!/usr/bin/env python3
"""Synthesize and pack every unit alone and set its figures beside its area ceiling."""
import argparse
import concurrent.futures
import csv
import hashlib
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "scripts"))
from budgets import INPUTS  # noqa: E402
from pack_limits import parse  # noqa: E402

resources = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def sources():
    files = []
    for line in (root / "rtl/files.f").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            files.append(line)
    if not files:
        sys.exit("FAIL: rtl/files.f lists no sources")
    # the block RAM primitive is missing from yosys's ECP5 black boxes
    return ["rtl/cache/dp16kd_blackbox.sv"] + files


def parse_module(text):
    share = 1
    if "/" in text:
        text, share = text.split("/")
        share = int(share)
    name, *assignments = text.split(":")
    parameters = dict(assignment.split("=", 1) for assignment in assignments)
    return name, parameters, share


def utilisation(log):
    used = parse(log)
    for name in resources:
        if name not in used:
            raise ValueError(f"no {name} line")
    return used


def run_module(text, build, files):
    name, parameters, _ = parse_module(text)
    hasher = hashlib.sha256(text.encode())
    for file in files:
        hasher.update(file.encode() + b"\0" + (root / file).read_bytes())
    key = hasher.hexdigest()[:16]
    folder = build / f"{name}-{key}"
    folder.mkdir(parents=True, exist_ok=True)
    pack_log = folder / "pack.log"
    if pack_log.is_file() and "Program finished normally" in pack_log.read_text(errors="replace"):
        return text, utilisation(pack_log.read_text(errors="replace"))

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    netlist = folder / f"{name}.json"
    script = (f"read_slang -D SYNTHESIS {overrides} --top {name} {datdir}/ecp5/cells_bb.v {' '.join(files)}; "
              f"synth_ecp5 -nowidelut -top {name} -json {netlist}")
    with open(folder / "yosys.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"yosys failed for {text}, see {folder / 'yosys.log'}")
    with open(pack_log, "w") as log:
        status = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--out-of-context",
                                 "--pack-only", "--json", str(netlist)], cwd=root, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    text_log = pack_log.read_text(errors="replace")
    if status or "Program finished normally" not in text_log:
        raise RuntimeError(f"nextpnr packing failed for {text}, see {pack_log}")
    return text, utilisation(text_log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=pathlib.Path, default=root / "flow/area/units.csv")
    parser.add_argument("--build", type=pathlib.Path, default=root / "build/unit_area")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="run only the units whose name contains this text")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    units = list(csv.DictReader(args.units.open()))
    for unit in units:
        if unit["unit"] not in INPUTS["ceilings"]:
            sys.exit(f"FAIL: {unit['unit']} has no ceiling in scripts/budgets.py")
        unit["name"] = unit["unit"] + (f", {unit['instance']}" if unit["instance"] else "")
    if args.only:
        units = [unit for unit in units if args.only.lower() in unit["name"].lower()]
    if not units:
        sys.exit("FAIL: no unit selected")
    files = sources()
    modules = sorted({module for unit in units for module in unit["modules"].split()})

    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_module, module, args.build, files) for module in modules]
        for future in concurrent.futures.as_completed(futures):
            try:
                module, used = future.result()
                results[module] = used
            except (RuntimeError, ValueError) as error:
                failures.append(str(error))

    lines = ["| Unit | Count | Logic cells | FF | EBR | MULT18X18D | Result |", "|---|---|---|---|---|---|---|"]
    totals = [0, 0, 0, 0]
    misses = []
    for unit in units:
        each = [0, 0, 0, 0]
        complete = True
        for module in unit["modules"].split():
            if module not in results:
                complete = False
                continue
            share = parse_module(module)[2]
            for index, name in enumerate(resources):
                each[index] += results[module][name] / share
        if not complete:
            lines.append(f"| {unit['name']} | {unit['count']} | | | | | not measured |")
            continue
        ceilings = INPUTS["ceilings"][unit["unit"]][1:5]
        cells = []
        over = []
        for index, (value, ceiling) in enumerate(zip(each, ceilings)):
            cells.append(f"{round(value):,} of {ceiling:,}")
            if round(value) > ceiling:
                over.append(f"{resources[index]} {round(value):,} over {ceiling:,}")
            totals[index] += round(value) * int(unit["count"])
        if over:
            misses.append(f"{unit['name']}: " + ", ".join(over))
        lines.append(f"| {unit['name']} | {unit['count']} | " + " | ".join(cells) +
                     f" | {'within' if not over else 'OVER'} |")
    lines.append("| Sum of units | | " + " | ".join(f"{value:,}" for value in totals) + " | |")
    text = "\n".join(lines)
    print(text)
    for failure in failures:
        print(f"FAIL: {failure}")
    for miss in misses:
        print(f"over its ceiling: {miss}")
    if args.out:
        args.out.write_text(text + "\n")
    return 1 if failures or misses else 0


if __name__ == "__main__":
    sys.exit(main())
