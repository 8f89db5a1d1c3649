#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
TOP = "pleated_svm_top.sv"
CONFIG_PACKAGE = "svm_config_pkg.sv"
DOC = ROOT / "doc" / "io_timing.rst"
SCK_CHAPTERS = ("doc/interface.rst", "doc/control.rst", "doc/clocks.rst")
CASES = ROOT / "tests" / "io_budget"
GRADES = (8, 7)


class Fault(Exception):
    pass


# device figures from the Trellis timing database, cells.json of each speed grade
DATABASE_FIGURES = {
    "oreg_clock_to_out": ("IOLOGIC:MODE=OREG", "path", "CLK", "IOLDO"),
    "tsreg_clock_to_out": ("IOLOGIC:MODE=TSREG", "path", "CLK", "IOLTO"),
    "oddr_clock_to_out": ("IOLOGIC:MODE=ODDRX1F", "path", "CLK", "IOLDO"),
    "ireg_setup": ("IOLOGIC:MODE=IREG", "setup", "CLK", "DI"),
    "ireg_hold": ("IOLOGIC:MODE=IREG", "hold", "CLK", "DI"),
    "iddr_setup": ("IOLOGIC:MODE=IDDRX1F", "setup", "CLK", "DI"),
    "iddr_hold": ("IOLOGIC:MODE=IDDRX1F", "hold", "CLK", "DI"),
    "lvcmos33_output": ("PIO:IOTYPE=LVCMOS33", "path", "PADDO", "PAD"),
    "lvcmos33_enable": ("PIO:IOTYPE=LVCMOS33", "path", "PADDT", "PAD"),
    "lvcmos33_input": ("PIO:IOTYPE=LVCMOS33", "path", "PAD", "PADDI"),
    "lvcmos18_input": ("PIO:IOTYPE=LVCMOS18", "path", "PAD", "PADDI"),
    "slice_clock_to_out": ("SLOGICB", "path", "CLK", "Q0"),
    "slice_setup": ("SLOGICB", "setup", "CLK", "M0"),
    "slice_hold": ("SLOGICB", "hold", "CLK", "M0"),
}

# every other figure, in ns, as (value or [min, max], source)
FIGURES = {
    # clocks
    "mem_period": (8.0, "clk_mem, 125 MHz"),
    "ctrl_period": (20.0, "clk_ctrl, 50 MHz"),
    "pix0_period": (1000 / 67.5, "clk_pix0, 67.5 MHz"),
    "pix1_period": (1000 / 33.75, "clk_pix1, 33.75 MHz"),
    "pll_uncertainty": (0.2, "assumed, duty cycle error and jitter of a PLL output"),
    "io_clock_skew": (0.5, "memory chapter, assumed, skew between I/O cells of one bank"),

    # cameras
    "camera_period": (1000 / 72.0072, "72 MHz plus the assumed 100 ppm drift"),
    "camera_duty": ([0.45, 0.55], "assumed, PCLK high time over the period"),
    "camera_jitter": (0.2, "assumed, PCLK edge jitter"),
    "deserializer_change": ([-0.5, 1.5], "assumed, outputs change after the launch edge"),
    "camera_board_skew": (0.2, "assumed, PCLK to data trace mismatch"),
    "camera_clock_network": ([1.5, 3.5], "assumed, PCLKT ball to IOLOGIC clock"),

    # SDRAM
    "sdram_board_flight": (0.4, "memory chapter, assumed, each way"),
    "sdram_input_setup": (1.5, "memory chapter, assumed, tIS"),
    "sdram_input_hold": (0.8, "memory chapter, assumed, tIH"),
    "sdram_access_time": (5.4, "memory chapter, assumed, tAC at CAS latency 3"),
    "sdram_output_hold": (2.7, "memory chapter, assumed, tOH"),
    "sdram_high_impedance": (5.4, "assumed, tHZ"),
    "sdram_low_impedance": (1.0, "assumed, tLZ"),
    "sdram_cas_latency": (3, "memory chapter, mode register"),

    # video
    "video_board_skew": (0.2, "assumed, clock to data trace mismatch"),
    "video_receiver_setup": (2.0, "assumed, head unit input setup"),
    "video_receiver_hold": (1.0, "assumed, head unit input hold"),

    # SPI
    "spi_sck_stated": (10.0, "MHz, the rate the interface chapter states"),
    "spi_duty": ([0.45, 0.55], "assumed, SCK high time over the period"),
    "spi_board_flight": (0.5, "assumed, each way"),
    "spi_route": ([0.5, 2.0], "assumed, ball to or from a fabric flop"),
    "spi_input_skew": (1.0, "assumed, SCK to MOSI or CS_N at the synchronizers"),
    "spi_slow_slew": (2.0, "assumed, SLOW slew and load on MISO"),
    "spi_master_output": ([0.0, 5.0], "assumed, master SCK edge to MOSI or CS_N"),
    "spi_master_setup": (10.0, "assumed, master MISO setup"),
    "spi_master_hold": (2.0, "assumed, master MISO hold"),
    "spi_chip_select_lead": (0.5, "assumed, CS_N lead and lag in SCK periods"),
    "spi_fetch": (2, "control chapter, clk_ctrl cycles for a register fetch"),

    # two-wire
    "twi_quarter": (125, "TWI_QUARTER, clk_ctrl cycles"),
    "twi_rise": (1000.0, "standard-mode limit, bus rise time"),
    "twi_fall": (100.0, "assumed, board fall time"),
    "twi_low": (4700.0, "standard-mode limit, tLOW"),
    "twi_high": (4000.0, "standard-mode limit, tHIGH"),
    "twi_data_setup": (250.0, "standard-mode limit, tSU;DAT"),
    "twi_data_hold": (0.0, "standard-mode limit, tHD;DAT"),
    "twi_start_hold": (4000.0, "standard-mode limit, tHD;STA"),
    "twi_start_setup": (4700.0, "standard-mode limit, tSU;STA"),
    "twi_stop_setup": (4000.0, "standard-mode limit, tSU;STO"),
    "twi_bus_free": (4700.0, "standard-mode limit, tBUF"),
    "twi_data_valid": (3450.0, "standard-mode limit, tVD;DAT"),

    # asynchronous pins
    "lock_low_pulse": (1000.0, "assumed, shortest LOCK low pulse of a link"),
}


def database_directory(override=None):
    if override:
        return pathlib.Path(override)
    for base in (os.environ.get("TRELLIS_DB"), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        if base and (pathlib.Path(base) / "ECP5" / "timing").is_dir():
            return pathlib.Path(base)
    raise Fault("no Trellis timing database (set TRELLIS_DB)")


def load_database(directory):
    figures = {}
    for grade in GRADES:
        path = directory / "ECP5" / "timing" / f"speed_{grade}" / "cells.json"
        try:
            cells = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Fault(f"cannot read the Trellis timing database {path}: {error}")
        values = {}
        for name, (cell, kind, first, second) in DATABASE_FIGURES.items():
            found = []
            for entry in cells.get(cell, []):
                if kind == "path" and entry.get("type") == "IOPath" \
                        and entry.get("from_pin") == first and entry.get("to_pin") == second:
                    found += [entry["rising"], entry["falling"]]
                if kind in ("setup", "hold") and entry.get("type") == "SetupHold" \
                        and entry.get("pin") == second and entry.get("clock") == ["posedge", first]:
                    found.append(entry[kind])
            if not found:
                raise Fault(f"{name}: {cell} {first} {second} not in {path}")
            low = min(triple[0] for triple in found) / 1000
            high = max(triple[2] for triple in found) / 1000
            values[name] = [low, high] if kind == "path" else high
        figures[grade] = values
    return figures


def figure_table(database, overrides):
    tables = {}
    for grade in GRADES:
        table = {name: value for name, (value, _) in FIGURES.items()}
        table.update(database[grade])
        tables[grade] = table
    for name, value in overrides.items():
        if name not in tables[GRADES[0]]:
            raise Fault(f"unknown figure {name}")
        for grade in GRADES:
            tables[grade][name] = value
    return tables


def low(value):
    return value[0] if isinstance(value, list) else value


def high(value):
    return value[1] if isinstance(value, list) else value


# budgets, each check a list of signed terms whose sum is the margin
def camera_checks(f):
    period = f["camera_period"]
    change = f["deserializer_change"]
    network = f["camera_clock_network"]
    buffer = f["lvcmos18_input"]
    common = [
        ("LVCMOS18 input, clock min (Trellis)", low(buffer)),
        ("clock network, min", low(network)),
        ("LVCMOS18 input, data max (Trellis)", -high(buffer)),
    ]
    late = [
        ("LVCMOS18 input, clock max (Trellis)", -high(buffer)),
        ("clock network, max", -high(network)),
        ("LVCMOS18 input, data min (Trellis)", low(buffer)),
    ]
    checks = []

    # launched on the rising edge, sampled on the falling edge
    checks.append(("launch rising, sample falling, setup", [
        ("falling edge, shortest high time", low(f["camera_duty"]) * period),
        ("PCLK jitter", -f["camera_jitter"]),
        *common,
        ("deserializer change, latest", -high(change)),
        ("board skew", -f["camera_board_skew"]),
        ("IDDRX1F setup (Trellis)", -f["iddr_setup"]),
    ], True))
    checks.append(("launch rising, sample falling, hold", [
        ("next launch", period),
        ("deserializer change, earliest", low(change)),
        ("falling edge, longest high time", -high(f["camera_duty"]) * period),
        ("PCLK jitter", -f["camera_jitter"]),
        *late,
        ("board skew", -f["camera_board_skew"]),
        ("IDDRX1F hold (Trellis)", -f["iddr_hold"]),
    ], True))

    # launched on the falling edge, sampled on the next rising edge
    checks.append(("launch falling, sample rising, setup", [
        ("rising edge, shortest low time", (1 - high(f["camera_duty"])) * period),
        ("PCLK jitter", -f["camera_jitter"]),
        *common,
        ("deserializer change, latest", -high(change)),
        ("board skew", -f["camera_board_skew"]),
        ("IDDRX1F setup (Trellis)", -f["iddr_setup"]),
    ], True))
    checks.append(("launch falling, sample rising, hold", [
        ("next launch, shortest high time", low(f["camera_duty"]) * period),
        ("deserializer change, earliest", low(change)),
        ("PCLK jitter", -f["camera_jitter"]),
        *late,
        ("board skew", -f["camera_board_skew"]),
        ("IDDRX1F hold (Trellis)", -f["iddr_hold"]),
    ], True))

    # the edge select exists because of this one
    checks.append(("launch rising, sample rising, hold", [
        ("deserializer change, earliest", low(change)),
        *late,
        ("board skew", -f["camera_board_skew"]),
        ("IDDRX1F hold (Trellis)", -f["iddr_hold"]),
    ], False))
    return checks


def sdram_clock(f, latest, sign=1):
    pick = high if latest else low
    corner = "max" if latest else "min"
    return [
        ("SDRAM clock, falling edge of clk_mem", sign * f["mem_period"] / 2),
        (f"ODDRX1F clock to out, {corner} (Trellis)", sign * pick(f["oddr_clock_to_out"])),
        (f"LVCMOS33 output, clock {corner} (Trellis)", sign * pick(f["lvcmos33_output"])),
    ]


def read_window(f, edge):
    period = f["mem_period"]
    latency = f["sdram_cas_latency"]
    flight = f["sdram_board_flight"]
    setup = [
        ("capture edge", edge * period),
        *sdram_clock(f, True, -1),
        ("board flight, clock", -flight),
        (f"{latency - 1} cycles to the word", -(latency - 1) * period),
        ("tAC", -f["sdram_access_time"]),
        ("board flight, data", -flight),
        ("LVCMOS33 input, max (Trellis)", -high(f["lvcmos33_input"])),
        ("IREG setup (Trellis)", -f["ireg_setup"]),
        ("I/O clock skew", -f["io_clock_skew"]),
        ("clk_mem duty and jitter", -f["pll_uncertainty"]),
    ]
    hold = [
        *sdram_clock(f, False),
        ("board flight, clock", flight),
        (f"{latency} cycles to the next word", latency * period),
        ("tOH", f["sdram_output_hold"]),
        ("board flight, data", flight),
        ("LVCMOS33 input, min (Trellis)", low(f["lvcmos33_input"])),
        ("capture edge", -edge * period),
        ("IREG hold (Trellis)", -f["ireg_hold"]),
        ("I/O clock skew", -f["io_clock_skew"]),
        ("clk_mem duty and jitter", -f["pll_uncertainty"]),
    ]
    return setup, hold


def capture_edge(f):
    for edge in range(1, 12):
        setup, hold = read_window(f, edge)
        if sum(value for _, value in setup) >= 0 and sum(value for _, value in hold) >= 0:
            return edge
    return None


def sdram_checks(f, edge):
    period = f["mem_period"]
    output = f["lvcmos33_output"]
    launch = f["oreg_clock_to_out"]
    checks = [
        ("command and write data setup", [
            *sdram_clock(f, False),
            ("OREG clock to out (Trellis)", -high(launch)),
            ("LVCMOS33 output, max (Trellis)", -high(output)),
            ("I/O clock skew", -f["io_clock_skew"]),
            ("clk_mem duty and jitter", -f["pll_uncertainty"]),
            ("tIS", -f["sdram_input_setup"]),
        ], True),
        ("command and write data hold", [
            ("next launch", period),
            ("OREG clock to out (Trellis)", low(launch)),
            ("LVCMOS33 output, min (Trellis)", low(output)),
            *sdram_clock(f, True, -1),
            ("I/O clock skew", -f["io_clock_skew"]),
            ("clk_mem duty and jitter", -f["pll_uncertainty"]),
            ("tIH", -f["sdram_input_hold"]),
        ], True),
    ]
    setup, hold = read_window(f, edge)
    checks.append((f"read capture setup, edge {edge}", setup, True))
    checks.append((f"read capture hold, edge {edge}", hold, True))

    # turnarounds, counted from the launch of the last READ or the last write word
    latency = f["sdram_cas_latency"]
    top_latency = f["top_read_latency"]
    checks.append(("read to write turnaround", [
        (f"WRITE {8 + top_latency} cycles after the second READ", (8 + top_latency) * period),
        ("TSREG clock to out (Trellis)", low(f["tsreg_clock_to_out"])),
        ("LVCMOS33 enable, min (Trellis)", low(f["lvcmos33_enable"])),
        *sdram_clock(f, True, -1),
        ("board flight, clock", -f["sdram_board_flight"]),
        (f"{latency + 7} cycles to the last word", -(latency + 7) * period),
        ("tHZ", -f["sdram_high_impedance"]),
        ("board flight, data", -f["sdram_board_flight"]),
    ], True))
    checks.append(("write to read turnaround", [
        ("READ one cycle after the last word", period),
        *sdram_clock(f, False),
        (f"{latency - 1} cycles to the first word", (latency - 1) * period),
        ("tLZ", f["sdram_low_impedance"]),
        ("board flight, data", f["sdram_board_flight"]),
        ("enable released one cycle after the last word", -period),
        ("TSREG clock to out (Trellis)", -high(f["tsreg_clock_to_out"])),
        ("LVCMOS33 enable, max (Trellis)", -high(f["lvcmos33_enable"])),
    ], True))
    return checks


def video_checks(f, period_name):
    period = f[period_name]
    output = f["lvcmos33_output"]
    clock = f["oddr_clock_to_out"]
    return [
        ("setup", [
            ("half period", period / 2),
            ("PLL duty and jitter", -f["pll_uncertainty"]),
            ("ODDRX1F clock to out, min (Trellis)", low(clock)),
            ("LVCMOS33 output, clock min (Trellis)", low(output)),
            ("OREG clock to out (Trellis)", -high(f["oreg_clock_to_out"])),
            ("LVCMOS33 output, data max (Trellis)", -high(output)),
            ("I/O clock skew", -f["io_clock_skew"]),
            ("board skew", -f["video_board_skew"]),
            ("receiver setup", -f["video_receiver_setup"]),
        ], True),
        ("hold", [
            ("half period", period / 2),
            ("PLL duty and jitter", -f["pll_uncertainty"]),
            ("OREG clock to out (Trellis)", low(f["oreg_clock_to_out"])),
            ("LVCMOS33 output, data min (Trellis)", low(output)),
            ("ODDRX1F clock to out, max (Trellis)", -high(clock)),
            ("LVCMOS33 output, clock max (Trellis)", -high(output)),
            ("I/O clock skew", -f["io_clock_skew"]),
            ("board skew", -f["video_board_skew"]),
            ("receiver hold", -f["video_receiver_hold"]),
        ], True),
    ]


def spi_checks(f, rate):
    period = 1000 / rate
    cycle = f["ctrl_period"]
    duty = f["spi_duty"]
    route = f["spi_route"]
    lead = f["spi_chip_select_lead"] * period
    seen = [("sampling uncertainty, one clk_ctrl cycle", -cycle),
            ("input skew", -f["spi_input_skew"]),
            ("flop setup and hold (Trellis)", -(f["slice_setup"] + f["slice_hold"]))]
    return [
        ("SCK high phase sampled", [("shortest high time", low(duty) * period), *seen], True),
        ("SCK low phase sampled", [("shortest low time", (1 - high(duty)) * period), *seen], True),
        ("MOSI setup", [
            ("shortest low time", (1 - high(duty)) * period),
            ("master output, latest", -high(f["spi_master_output"])),
            ("input skew", -f["spi_input_skew"]),
            ("flop setup (Trellis)", -f["slice_setup"]),
        ], True),
        ("MOSI hold", [
            ("shortest high time", low(duty) * period),
            ("master output, earliest", low(f["spi_master_output"])),
            ("sampling uncertainty, one clk_ctrl cycle", -cycle),
            ("input skew", -f["spi_input_skew"]),
            ("flop hold (Trellis)", -f["slice_hold"]),
        ], True),
        ("CS_N lead and lag", [
            ("master lead, half a period", lead),
            ("sampling uncertainty, one clk_ctrl cycle", -cycle),
            ("input skew", -f["spi_input_skew"]),
        ], True),
        ("MISO setup at the master", [
            ("next sampling edge", period),
            ("board flight, SCK", -f["spi_board_flight"]),
            ("LVCMOS33 input, max (Trellis)", -high(f["lvcmos33_input"])),
            ("route to synchronizer", -high(route)),
            ("synchronizer and edge detect, 3 cycles", -3 * cycle),
            ("flop clock to out (Trellis)", -high(f["slice_clock_to_out"])),
            ("route to MISO ball", -high(route)),
            ("LVCMOS33 output, max (Trellis)", -high(f["lvcmos33_output"])),
            ("SLOW slew and load", -f["spi_slow_slew"]),
            ("board flight, MISO", -f["spi_board_flight"]),
            ("master setup", -f["spi_master_setup"]),
        ], True),
        ("MISO hold at the master", [
            ("LVCMOS33 input, min (Trellis)", low(f["lvcmos33_input"])),
            ("route to synchronizer", low(route)),
            ("synchronizer and edge detect, 2 cycles", 2 * cycle),
            ("flop clock to out (Trellis)", low(f["slice_clock_to_out"])),
            ("route to MISO ball", low(route)),
            ("LVCMOS33 output, min (Trellis)", low(f["lvcmos33_output"])),
            ("master hold", -f["spi_master_hold"]),
        ], True),
        ("first read word fetched", [
            ("eight turnaround bits", 8 * period),
            ("synchronizer and edge detect, 3 cycles", -3 * cycle),
            ("register fetch", -f["spi_fetch"] * cycle),
            ("load into the shift register", -cycle),
        ], True),
    ]


def highest_sck(f, names):
    low_rate, high_rate = 0.1, 200.0
    if not all(sum(v for _, v in terms) >= 0
               for name, terms, _ in spi_checks(f, low_rate) if name in names):
        return 0.0
    for _ in range(60):
        rate = (low_rate + high_rate) / 2
        if all(sum(v for _, v in terms) >= 0
               for name, terms, _ in spi_checks(f, rate) if name in names):
            low_rate = rate
        else:
            high_rate = rate
    return low_rate


SPI_CAPTURE = ("SCK high phase sampled", "SCK low phase sampled", "MOSI setup", "MOSI hold",
               "CS_N lead and lag")
SPI_READ = ("MISO setup at the master", "MISO hold at the master", "first read word fetched")


def twi_checks(f):
    quarter = f["twi_quarter"] * f["ctrl_period"]
    sync = 2 * f["ctrl_period"]
    return [
        ("SCL low", [("two quarters", 2 * quarter), ("fall time", -f["twi_fall"]),
                     ("tLOW", -f["twi_low"])], True),
        ("SCL high", [("two quarters after SCL is seen high", 2 * quarter), ("synchronizer", sync),
                      ("tHIGH", -f["twi_high"])], True),
        ("data setup", [("one quarter", quarter), ("SDA rise time", -f["twi_rise"]),
                        ("tSU;DAT", -f["twi_data_setup"])], True),
        ("data hold", [("one quarter", quarter), ("fall time", -f["twi_fall"]),
                       ("tHD;DAT", -f["twi_data_hold"])], True),
        ("START hold", [("two quarters", 2 * quarter), ("fall time", -f["twi_fall"]),
                        ("tHD;STA", -f["twi_start_hold"])], True),
        ("repeated START setup", [("two quarters after SCL is seen high", 2 * quarter),
                                  ("synchronizer", sync), ("tSU;STA", -f["twi_start_setup"])], True),
        ("STOP setup", [("two quarters after SCL is seen high", 2 * quarter), ("synchronizer", sync),
                        ("tSU;STO", -f["twi_stop_setup"])], True),
        ("bus free", [("three quarters", 3 * quarter), ("SDA rise time", -f["twi_rise"]),
                      ("tBUF", -f["twi_bus_free"])], True),
        ("slave data sampled", [("three quarters to the sample", 3 * quarter),
                                ("fall time", -f["twi_fall"]), ("tVD;DAT", -f["twi_data_valid"]),
                                ("SDA rise time", -f["twi_rise"])], True),
    ]


def async_checks(f):
    return [
        ("LOCK low seen by the link monitor", [
            ("shortest LOCK low pulse", f["lock_low_pulse"]),
            ("one clk_mem cycle", -f["mem_period"]),
            ("flop setup and hold (Trellis)", -(f["slice_setup"] + f["slice_hold"])),
        ], True),
        ("LOCK low seen in LINK_CONTROL", [
            ("shortest LOCK low pulse", f["lock_low_pulse"]),
            ("one clk_ctrl cycle", -f["ctrl_period"]),
            ("flop setup and hold (Trellis)", -(f["slice_setup"] + f["slice_hold"])),
        ], True),
    ]


def top_facts(sources):
    text = sources[TOP]
    package_text = sources[CONFIG_PACKAGE]
    facts = {}
    for name, clock in (("sdram_a_clock", "clk_mem"), ("sdram_b_clock", "clk_mem"),
                        ("vid0_clock", "clk_pix0"), ("vid1_clock", "clk_pix1")):
        match = re.search(r"ODDRX1F\s+" + name + r"\s*\(([^;]*)\);", text)
        if not match:
            raise Fault(f"device top has no ODDRX1F {name}")
        ports = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        if ports.get("D0") != "1'b0" or ports.get("D1") != "1'b1":
            raise Fault(f"{name} is not forwarded inverted (D0 {ports.get('D0')}, D1 {ports.get('D1')})")
        if ports.get("SCLK") != clock:
            raise Fault(f"{name} is clocked by {ports.get('SCLK')}, the budget expects {clock}")

    for module in ("svm_output_register", "svm_input_register"):
        bodies = [match.group(1) for source in sources.values()
                  for match in re.finditer(r"^module\s+" + module + r"\b(.*?)^endmodule", source, re.S | re.M)]
        if len(bodies) != 1:
            raise Fault(f"{module} is defined {len(bodies)} times in rtl/")
        if not re.search(r"\(\*\s*syn_useioff\s*\*\)\s*logic", bodies[0]):
            raise Fault(f"{module} has no syn_useioff register")
    for kind, name, clock in (("svm_output_register", "command_register", "clk_mem"),
                              ("svm_output_register", "data_register", "clk_mem"),
                              ("svm_output_register", "tristate_register", "clk_mem"),
                              ("svm_input_register", "capture_register", "clk_mem"),
                              ("svm_output_register", "vid0_register", "clk_pix0"),
                              ("svm_output_register", "vid1_register", "clk_pix1")):
        pattern = kind + r"\s*#\([^;]*?\)\s*" + name + r"\s*\(\s*\.clk\((\w+)\)"
        match = re.search(pattern, text)
        if not match:
            raise Fault(f"device top has no {kind} {name}")
        if match.group(1) != clock:
            raise Fault(f"{name} is clocked by {match.group(1)}, the budget expects {clock}")

    iddr = re.findall(r"IDDRX1F\s+\w+\s*\([^;]*\.SCLK\(cam_pclk\[camera\]\)", text)
    if len(iddr) != 3:
        raise Fault(f"expected IDDRX1F on camera data, HSYNC and VSYNC, found {len(iddr)}")

    match = re.search(r"SDRAM_READ_LATENCY\(svm_config_pkg::FULL_SDRAM_READ_LATENCY\s*\+\s*(\d+)\)", text)
    if not match:
        raise Fault("cannot read the SDRAM read latency of the device top")
    extra = int(match.group(1))
    match = re.search(r"FULL_SDRAM_READ_LATENCY\s*=\s*(\d+)\s*;", package_text)
    if not match:
        raise Fault("cannot read FULL_SDRAM_READ_LATENCY")
    facts["unit_read_latency"] = int(match.group(1))
    facts["read_latency_extra"] = extra
    facts["top_read_latency"] = int(match.group(1)) + extra
    return facts


INTERFACES = (
    ("camera", "Camera ports", "ns"),
    ("sdram", "SDRAM channels", "ns"),
    ("video0", "Video port 0 (1080p)", "ns"),
    ("video1", "Video port 1 (720p)", "ns"),
    ("spi", "SPI bus", "ns"),
    ("twi", "Two-wire buses", "us"),
    ("async", "Asynchronous pins", "ns"),
)


def evaluate(tables, facts):
    results = {key: {} for key, _, _ in INTERFACES}
    notes = {}
    faults = []
    for grade in GRADES:
        f = dict(tables[grade])
        f["top_read_latency"] = facts["top_read_latency"]
        edge = capture_edge(f)
        notes[("edge", grade)] = edge
        if edge is None:
            faults.append(f"grade {grade}: SDRAM read data have no capture edge with positive margins")
            sdram = sdram_checks(f, facts["unit_read_latency"])
        else:
            sdram = sdram_checks(f, edge)
            derived = 1 + edge + 1
            if edge != facts["unit_read_latency"] or derived != facts["top_read_latency"]:
                faults.append(f"grade {grade}: read latency, the budget captures at edge {edge} "
                              f"({derived} cycles through the I/O registers), the device top uses "
                              f"{facts['unit_read_latency']} + {facts['read_latency_extra']}")
        results["camera"][grade] = camera_checks(f)
        results["sdram"][grade] = sdram
        results["video0"][grade] = video_checks(f, "pix0_period")
        results["video1"][grade] = video_checks(f, "pix1_period")
        results["spi"][grade] = spi_checks(f, f["spi_sck_stated"])
        results["twi"][grade] = twi_checks(f)
        results["async"][grade] = async_checks(f)
        notes[("sck_capture", grade)] = highest_sck(f, SPI_CAPTURE)
        notes[("sck_read", grade)] = highest_sck(f, SPI_READ)
        notes[("sck_12.5", grade)] = sum(v for _, v in spi_checks(f, 12.5)[5][1])
        camera = results["camera"][grade]
        notes[("network_max", grade)] = high(f["camera_clock_network"]) + min(
            sum(v for _, v in camera[1][1]), sum(v for _, v in camera[3][1]))
    for key, title, _ in INTERFACES:
        for grade in GRADES:
            for name, terms, checked in results[key][grade]:
                margin = sum(value for _, value in terms)
                if checked and margin < 0:
                    faults.append(f"grade {grade}: {title}, {name}: margin {margin:.3f} ns")
    return results, notes, faults


def number(value, unit):
    if unit == "us":
        value /= 1000
    text = f"{value:+.3f}" if unit == "ns" else f"{value:+.2f}"
    return text.replace("-", "\u2212")


def rst_table(key, results, unit):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 34 42 12 12", "",
             "   * - Check", "     - Term", f"     - Grade 8 ({unit})", f"     - Grade 7 ({unit})"]
    checks = {grade: results[key][grade] for grade in GRADES}
    for index, (name, terms, checked) in enumerate(checks[GRADES[0]]):
        label = name if checked else f"{name} (not used)"
        for row, (term, _) in enumerate(terms):
            values = [checks[grade][index][1][row][1] for grade in GRADES]
            lines += [f"   * - {label if row == 0 else ''}".rstrip(), f"     - {term}"]
            lines += [f"     - {number(value, unit)}" for value in values]
        margins = [sum(v for _, v in checks[grade][index][1]) for grade in GRADES]
        lines += ["   * -", "     - **margin**"]
        lines += [f"     - **{number(value, unit)}**" for value in margins]
    return "\n".join(lines)


def summary_table(notes):
    rows = [
        ("SDRAM read capture edge after the READ launch", "edge", "{:d}"),
        ("Highest SCK for writes (MHz)", "sck_capture", "{:.2f}"),
        ("Highest SCK for reads (MHz)", "sck_read", "{:.2f}"),
        ("MISO setup margin at 12.5 MHz (ns)", "sck_12.5", "{:+.3f}"),
        ("Largest camera clock network delay (ns)", "network_max", "{:.3f}"),
    ]
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 60 20 20", "",
             "   * - Result", "     - Grade 8", "     - Grade 7"]
    for label, key, form in rows:
        lines.append(f"   * - {label}")
        for grade in GRADES:
            value = notes[(key, grade)]
            text = "none" if value is None else form.format(value)
            lines.append(f"     - {text.replace('-', chr(0x2212))}")
    return "\n".join(lines)


def all_tables(results, notes):
    tables = {key: rst_table(key, results, unit) for key, _, unit in INTERFACES}
    tables["summary"] = summary_table(notes)
    return tables


def sck_statements(text):
    # every figure in MHz that a sentence gives after naming SCK
    flat = " ".join(text.split())
    rates = []
    for sentence in re.split(r"(?<=[a-z)])\. ", flat):
        for match in re.finditer(r"\bsck\b(.*)", sentence, re.IGNORECASE):
            rates += [float(rate) for rate in re.findall(r"(\d+(?:\.\d+)?) MHz", match.group(1))]
    return rates


def sck_faults(stated, edits):
    faults = []
    for name in SCK_CHAPTERS:
        path = ROOT / name
        if not path.exists():
            faults.append(f"{name} is missing")
            continue
        text = path.read_text()
        for chapter, old, new in edits:
            if chapter == name:
                if old not in text:
                    raise Fault(f"case edit target not found in {name}: {old!r}")
                text = text.replace(old, new, 1)
        rates = sck_statements(text)
        if not rates:
            faults.append(f"{name} states no SCK limit")
        for rate in sorted(set(rates)):
            if rate != stated:
                faults.append(f"{name} states SCK at {rate:g} MHz, the budget is computed at {stated:g} MHz")
    return faults


def run(case=None, database_override=None):
    case = case or {}
    sources = {str(path.relative_to(RTL)): path.read_text() for path in sorted(RTL.rglob("*.sv"))}
    for name in (TOP, CONFIG_PACKAGE):
        if name not in sources:
            raise Fault(f"rtl/{name} is missing")
    for name, old, new in case.get("rtl_edit", []):
        if old not in sources.get(name, ""):
            raise Fault(f"case edit target not found in rtl/{name}: {old!r}")
        sources[name] = sources[name].replace(old, new, 1)
    facts = top_facts(sources)
    directory = database_directory(case.get("database") and ROOT / case["database"]
                                   or database_override)
    tables = figure_table(load_database(directory), case.get("figures", {}))
    results, notes, faults = evaluate(tables, facts)
    faults += sck_faults(FIGURES["spi_sck_stated"][0], case.get("chapter_edit", []))

    doc = DOC.read_text() if DOC.exists() else None
    for old, new in case.get("doc_edit", []):
        if doc is None or old not in doc:
            raise Fault(f"case edit target not found in the timing document: {old!r}")
        doc = doc.replace(old, new, 1)
    if not case.get("figures"):
        if doc is None:
            faults.append(f"{DOC.relative_to(ROOT)} is missing")
        else:
            for key, table in all_tables(results, notes).items():
                if table not in doc:
                    faults.append(f"{DOC.relative_to(ROOT)} is stale: the {key} table differs")
    return tables, facts, results, notes, faults


def report(tables, facts, results, notes):
    for key, title, unit in INTERFACES:
        print(title)
        for index, (name, _, checked) in enumerate(results[key][GRADES[0]]):
            margins = [sum(v for _, v in results[key][grade][index][1]) for grade in GRADES]
            flag = "" if checked else "  (not used)"
            print(f"  {name:48s}" + "".join(f"  g{g} {number(m, unit):>9s}" for g, m in zip(GRADES, margins))
                  + flag)
    print(f"device top read latency {facts['unit_read_latency']} + {facts['read_latency_extra']}")
    for grade in GRADES:
        print(f"grade {grade}: read capture edge {notes[('edge', grade)]}, "
              f"SCK limit {notes[('sck_capture', grade)]:.2f} MHz for writes and "
              f"{notes[('sck_read', grade)]:.2f} MHz for reads, MISO margin at 12.5 MHz "
              f"{notes[('sck_12.5', grade)]:.3f} ns, camera clock network tolerated up to "
              f"{notes[('network_max', grade)]:.3f} ns")


def selftest(directory):
    passed = failed = 0
    script = [sys.executable, str(pathlib.Path(__file__).resolve())]
    clean = subprocess.run(script + ["--check"], capture_output=True, text=True)
    if clean.returncode == 0:
        print("pass committed figures close every budget")
        passed += 1
    else:
        print(f"FAIL committed figures: {clean.stdout.strip().splitlines()[-1:]}{clean.stderr.strip()}")
        failed += 1
    cases = sorted(directory.glob("*.json"))
    if not cases:
        print(f"FAIL no cases in {directory}")
        failed += 1
    for path in cases:
        try:
            expect = json.loads(path.read_text())["expect"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {path.name}: cannot read the case: {error}")
            failed += 1
            continue
        outcome = subprocess.run(script + ["--check", "--case", str(path)], capture_output=True, text=True)
        output = outcome.stdout + outcome.stderr
        if outcome.returncode != 0 and expect in output:
            print(f"pass {path.stem}: --check fails with {expect!r}")
            passed += 1
        else:
            print(f"FAIL {path.stem}: exit {outcome.returncode}, {expect!r} not reported")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="exit non-zero on any negative margin")
    parser.add_argument("--selftest", action="store_true", help="show --check failing on bad inputs")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES, help="folder of bad inputs")
    parser.add_argument("--case", type=pathlib.Path, help="apply one bad input")
    parser.add_argument("--database", help="Trellis database folder")
    parser.add_argument("--rst", metavar="INTERFACE", help="print one interface table")
    parser.add_argument("--figures", action="store_true", help="print every figure and its source")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(0 if selftest(args.cases) else 1)
    try:
        case = json.loads(args.case.read_text()) if args.case else None
        tables, facts, results, notes, faults = run(case, args.database)
    except (Fault, OSError, ValueError) as error:
        print(f"io_budget: {error}", file=sys.stderr)
        sys.exit(2)

    if args.figures:
        for name in list(FIGURES) + list(DATABASE_FIGURES):
            source = FIGURES[name][1] if name in FIGURES else "Trellis timing database"
            print(f"{name:24s}" + "".join(f"  g{g} {json.dumps(tables[g][name]):>18s}" for g in GRADES)
                  + f"  {source}")
        return
    if args.rst:
        tables_rst = all_tables(results, notes)
        if args.rst not in tables_rst:
            sys.exit(f"unknown interface {args.rst}, one of {', '.join(tables_rst)}")
        print(tables_rst[args.rst])
        return
    report(tables, facts, results, notes)
    for fault in faults:
        print(f"FAIL {fault}")
    if args.check and faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
