#!/usr/bin/env python3
"""Reads back the three projection tables from the packed netlist and compares them with the
memory images.

The projection is synthesized as in the out-of-context flow and packed by nextpnr, and each
block's INITVAL words are read through its DOA and DOB pins to the table's data bits, as a
36-bit block holds them: DOA pin n reads bit n of 18-bit word 2w, DOB pin n bit n of word
2w + 1. That reading is first applied to a ROM that yosys infers and maps by itself from the
same memory image, so a wrong reading fails there too.
"""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
# block name: memory image, data and address signals of svm_projection
TABLES = {"root_table": ("geometry_rsqrt.mem", "root_word", "root_index"),
          "square_table": ("geometry_angle_square.mem", "square_word", "angle_row"),
          "ratio_table": ("geometry_angle_over_sine.mem", "ratio_word", "angle_row")}
RTL = ["rtl/svm_pkg.sv", "rtl/geometry/svm_projection_pkg.sv", "rtl/resample/svm_resampler_multiplier.sv",
       "rtl/geometry/svm_projection_add_subtract.sv", "rtl/geometry/svm_projection_delay.sv",
       "rtl/geometry/svm_projection_table.sv", "rtl/geometry/svm_projection_tables.sv",
       "rtl/geometry/svm_projection.sv"]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL: {command[0]} stopped with status {result.returncode}, see {log}")


def read_memory(path):
    values = [int(line.split("//")[0], 16) for line in path.read_text().splitlines() if line.split("//")[0].strip()]
    return values + [0] * (512 - len(values))


def word(cell, index):
    value = int(cell["parameters"][f"INITVAL_{index // 16:02X}"], 2)
    return (value >> (20 * (index % 16))) & 0x3FFFF


def compare(name, cell, pins, memory):
    """pins maps a DOA or DOB pin to the data bit it drives"""
    errors = 0
    for address in range(512):
        for pin, bit in pins.items():
            half = word(cell, 2 * address + (pin[2] == "B"))
            if (half >> int(pin[3:])) & 1 != (memory[address] >> bit) & 1:
                errors += 1
    used = sorted(set(pins.values()))
    print(f"{name}: {len(used)} data bits on {len(pins)} pins, {errors} bits differ over 512 words")
    return errors == 0 and len(used) > 0


def bit_names(module, signal):
    """net bit to index of signal, named whole or one bit at a time"""
    names = {}
    for name, net in module["netnames"].items():
        if name == signal:
            for index, bit in enumerate(net["bits"]):
                names[bit] = index
        elif name.startswith(signal + "[") and name.endswith("]") and name[len(signal) + 1:-1].isdigit():
            names[net["bits"][0]] = int(name[len(signal) + 1:-1])
    return names


def inferred_reading(build, memory_path):
    wrapper = build / "inferred.sv"
    wrapper.write_text(f"""module inferred (input logic clk, input logic [8:0] address, output logic [35:0] data);
  logic [35:0] entries [512];
  initial $readmemh("{memory_path}", entries);
  always_ff @(posedge clk) data <= entries[address];
endmodule
""")
    netlist = build / "inferred.json"
    run(["yosys", "-q", "-p", f"read_slang {wrapper}; synth_ecp5 -nowidelut -top inferred -json {netlist}"],
        build / "inferred.log")
    module = json.loads(netlist.read_text())["modules"]["inferred"]
    data = bit_names(module, "data")
    blocks = [cell for cell in module["cells"].values() if cell["type"] == "DP16KD"]
    if len(blocks) != 1:
        sys.exit(f"FAIL: the inferred ROM took {len(blocks)} blocks, not one")
    pins = {pin: data[bits[0]] for pin, bits in blocks[0]["connections"].items()
            if pin.startswith("DO") and bits[0] in data}
    return compare(f"inferred {memory_path.name}", blocks[0], pins, read_memory(memory_path))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", help="work folder")
    parser.add_argument("--tables", default="model/tables", help="folder of the memory images to compare with")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    tables = ROOT / arguments.tables
    for tool in ("yosys", "nextpnr-ecp5", "yosys-config"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            sys.exit(f"FAIL: {tool} not found")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()

    status = inferred_reading(build, ROOT / "model/tables/geometry_rsqrt.mem")

    netlist, packed = build / "svm_projection.json", build / "packed.json"
    files = " ".join([f"{datdir}/ecp5/cells_bb.v"] + RTL)
    run(["yosys", "-q", "-p", f"read_slang -D SYNTHESIS -I rtl --top svm_projection {files}; "
         f"synth_ecp5 -nowidelut -top svm_projection -json {netlist}"], build / "synth.log")
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--out-of-context", "--json",
         str(netlist), "--pack-only", "--write", str(packed)], build / "pack.log")
    modules = json.loads(packed.read_text())["modules"]
    if len(modules) != 1:
        sys.exit(f"FAIL: {len(modules)} modules in the packed netlist")
    module = next(iter(modules.values()))
    for table, (memory, data_signal, address_signal) in TABLES.items():
        cells = [cell for name, cell in module["cells"].items() if name.startswith(table + ".")
                 and cell["type"] == "DP16KD"]
        if len(cells) != 1:
            print(f"FAIL: {table} has {len(cells)} blocks in the packed netlist, not one")
            status = False
            continue
        cell = cells[0]
        if cell["parameters"].get("REGMODE_B") != "OUTREG" and cell["parameters"].get("REGMODE_A") != "OUTREG":
            print(f"FAIL: {table} does not use the block output register")
            status = False
        data, address = bit_names(module, data_signal), bit_names(module, address_signal)
        pins = {pin: data[bits[0]] for pin, bits in cell["connections"].items()
                if pin.startswith("DO") and bits and bits[0] in data}
        for pin, bits in cell["connections"].items():
            if pin.startswith("ADB") and bits and bits[0] in address and address[bits[0]] != int(pin[3:]) - 5:
                print(f"FAIL: {table} address bit {address[bits[0]]} enters {pin}")
                status = False
        status = compare(table, cell, pins, read_memory(tables / memory)) and status

    print("PASS: every table image reads back as its memory image" if status else "FAIL: table image")
    sys.exit(0 if status else 1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL: {error!r}")
