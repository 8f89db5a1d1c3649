#!/usr/bin/env python3
"""Plant the faults that the top-level port and reset checks must catch, run their scenarios, judge the logs."""
import concurrent.futures
import os
import re
import pathlib
import shutil
import subprocess
import sys

# file, text, faulty text, what the runner must report and in which scenario
FAULTS = [
    ("output/svm_raster.sv", "      vid_d <= BLANK;\n      vid_hsync <= 1'b0;",
     "      vid_d <= 16'h0000;\n      vid_hsync <= 1'b0;",
     "reset_pix0_mid_frame", "not blank while clk_pix0 is in reset"),
    ("control/svm_registers.sv", "    if (reset_ctrl_board) begin\n      link_pdb <= '0;",
     "    if (reset_ctrl) begin\n      link_pdb <= '0;",
     "reset_ctrl_during_copy", "PDB of link 0 fell"),
    ("control/svm_spi_slave.sv", "    if (reset || cs_n) begin",
     "    if (reset || reset_tail != '0 || cs_n) begin",
     "reset_ctrl_during_copy", "IRQ_ENABLE written in the first cycle after the reset"),
    ("control/svm_spi_slave.sv", "  assign sck_rise = sck && !sck_previous;",
     "  assign sck_rise = sck && !sck_previous;\n\n  logic [7:0] reset_tail;\n\n"
     "  always_ff @(posedge clk)\n    reset_tail <= {reset_tail[6:0], reset};",
     None, None),
    ("memory/svm_capture.sv", "    if (cam_reset || !running) begin\n      vsync_toggle <= 1'b0;",
     "    if (!running && !cam_reset) begin\n      vsync_toggle <= 1'b0;",
     "reset_camera_mid_frame", "wrote its stripe RAM while cam 2 is in reset"),
    ("control/svm_registers.sv", "  parameter int TWI_QUARTER = 125", "  parameter int TWI_QUARTER = 60",
     "dropped_and_relink", "two-wire protocol: device 40 at [0-9.]* us: SCL low for"),
    ("control/svm_registers.sv", "    .write_data(twi_control[twi_selected][23:16]),",
     "    .write_data(twi_control[twi_selected][22:15]),",
     "dropped_and_relink", "two-wire master 0: 1 writes, register 10 holds"),
    ("memory/svm_capture.sv", "      frame_clean <= 1'b0;\n      half <= 1'b0;",
     "      frame_clean <= 1'b0;\n      half <= 1'b0;\n      capturing <= 1'b1;",
     "reset_camera_mid_frame", "before the first VSYNC after the reset"),
    ("memory/svm_link_monitor.sv", "  wire healthy = lock_sync && clock_active;",
     "  wire healthy = clock_active;",
     "dropped_and_relink", "STATUS.link_up of camera 3 while LOCK is low"),
    ("memory/svm_sdram_controller.sv", "      ready <= 1'b0;\n      sdram_cke <= 1'b0;",
     "      ready <= 1'b0;\n      sdram_cke <= 1'b1;",
     "reset_mem_mid_traffic", "SDRAM CKE 3, CS_N 3, DQ enable 0 while clk_mem is in reset"),
]


def plant(target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", target)
    for name, text, faulty, _, _ in FAULTS:
        path = target / name
        source = path.read_text()
        if source.count(text) != 1:
            sys.exit(f"fault target not found once in rtl/{name}: {text!r}")
        path.write_text(source.replace(text, faulty))


def run(runner, model, folder, jobs):
    scenarios = sorted({scenario for _, _, _, scenario, _ in FAULTS if scenario})

    def one(scenario):
        runs = folder / "runs" / scenario
        shutil.rmtree(runs, ignore_errors=True)
        runs.mkdir(parents=True)
        with open(folder / f"{scenario}.log", "w") as log:
            return subprocess.run([runner, f"tb/scenarios/{scenario}.scn", model, str(runs)], stdout=log,
                                  stderr=subprocess.STDOUT, timeout=1200).returncode

    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        codes = dict(zip(scenarios, pool.map(one, scenarios)))
    missed = 0
    for _, _, _, scenario, message in FAULTS:
        if not scenario:
            continue
        text = (folder / f"{scenario}.log").read_text()
        found = codes[scenario] != 0 and any(re.search(message, line) for line in text.splitlines()
                                             if line.startswith("miss:"))
        print(f"{'caught' if found else 'MISSED'} {scenario}: {message}")
        missed += not found
    print(f"{len([f for f in FAULTS if f[3]]) - missed} caught, {missed} missed")
    return missed == 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--plant":
        plant(pathlib.Path(sys.argv[2]))
    elif len(sys.argv) == 5 and sys.argv[1] == "--run":
        jobs = int(os.environ.get("TB_JOBS", "3"))
        sys.exit(0 if run(sys.argv[2], sys.argv[3], pathlib.Path(sys.argv[4]), jobs) else 1)
    else:
        sys.exit("usage: port_faults.py --plant FOLDER | --run RUNNER MODEL FOLDER")


if __name__ == "__main__":
    main()
