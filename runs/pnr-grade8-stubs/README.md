# Whole device with the geometry and tile caches stubbed, grade 8

While the geometry and the tile caches were being redesigned, the rest of the device was placed and
routed once to find top-level timing faults early. The run used the RTL of b47ad2d (unchanged since 69fc591) copied
outside the repository, with `svm_geometry` replaced by a counter that sends one
sample a cycle and `svm_tile_cache` by a one-stage pass-through that issues a refill request for one sample
in eight and keeps the last refill words. Everything else (capture, link monitors, frame rotation, both
SDRAM controllers and arbiters, resamplers, output timing, registers, I/O registers and clocks) is the
real design. The stubs are not part of the repository, and the figures say nothing about the geometry or
the caches.

The netlist came from `flow/synth.tcl` (94 s) and was placed and routed by `flow/pnr.sh` for the
LFE5U-85F-8 in CABGA554, seed 1, static placer, every clock constrained through the LPF, in about 8
minutes. `scripts/pnr_summary.py` found every clock by name and met:

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| clk_mem | 125.00 | 134.23 |
| clk_ctrl | 50.00 | 109.78 |
| clk_pix0 | 67.50 | 136.63 |
| clk_pix1 | 33.75 | 128.98 |
| cam0_pclk | 72.01 | 116.63 |
| cam1_pclk | 72.01 | 126.89 |
| cam2_pclk | 72.01 | 119.18 |
| cam3_pclk | 72.01 | 123.30 |

nextpnr reported no hold violation. Utilisation: 16,604 TRELLIS_COMB, 13,164 TRELLIS_FF, 48 DP16KD,
56 MULT18X18D, 227 TRELLIS_IO, 152 IOLOGIC and 40 SIOLOGIC.

The clk_mem margin is only 7%, and the worst path is inside frame rotation, nine LUT levels from
`next_valid` through `write_expired` and `flush_done_seen` to the clock enable of `dropped`, with
1.84 ns of logic and 5.61 ns of routing:

    Info: Max frequency for clock                 '$glbnet$clk_mem': 134.23 MHz (PASS at 125.00 MHz)
    Info:    routing  1.19  6.66 Net core.memory.frame_rotation.flush_done_seen_..._LUT4_D_Z[2] (96,45) -> (107,43)
    Info:      setup  0.00  7.45 Source core.memory.frame_rotation.dropped_TRELLIS_FF_Q_65.CE
    Info: 1.84 ns logic, 5.61 ns routing

This path will lose more in the full device, so frame rotation needs a register stage on it before the
whole-device runs. Only seed 1 was run; grade 7 was not run.
