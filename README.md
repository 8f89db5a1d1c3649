# pleated-svm

Surround-view warp controller for haul trucks and loaders. Four fisheye
cameras arrive on 1.8 V parallel ports, and two virtual views leave on 16-bit
YCbCr ports to the head unit: 1080p30 (view 0) and 720p30 (view 1). Every
output pixel is computed in fixed point from the calibrations that the vehicle
computer writes over SPI: the pixel's ray for a perspective, ground-plane or
cylindrical panorama view, the rotation into each candidate camera, the odd
fisheye polynomial, bicubic YUV 4:2:2 resampling from tile caches fed by two
SDRAM channels, and seam blending by angular distance. The device is an
LFE5U-85F in CABGA554, to be closed on speed grade 8 and then on grade 7 at the
same rates.

Test command: `make test`

`make test` runs the check list `tests/checks.tsv` and ends with a line
`N passed, N failed`. The whole-device synthesis and packing run in a lane
of their own beside the other checks. On a clean clone at 538804b with an
empty HOME, `.ci/run` took 21 min 24 s (31 passed, 0 failed, 2 known misses),
of which the synthesis and packing lane took 12 min 0 s. The list has since
gained `tb-memory-camera-first-cycle` (about 2 s after the memory test build),
and `planted-faults` has become a known miss; a whole CI run has not been
repeated. A check listed as a known miss still runs and is reported; it does
not fail the run. Other
targets: `make lint`, `make model` (Murphi protocol models, outside CI),
`make synth` and `make pack` (whole device), `make synth-hierarchy` (cells by
unit) and `make -f tb/tb.mk tb-top-full` (full-size frames, about 48 minutes).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `svm_core` and its units, `pleated_svm_top` for the device, generated register package |
| constraints/ | pin table and the LPF generated from it |
| doc/ | reference manual (reStructuredText) |
| model/ | C++ reference model (bit-exact and double precision) and the cache and SDRAM trace model |
| protocols/ | Murphi models of frame rotation and the tile cache |
| tb/ | Verilator testbench, device models, unit tests |
| tests/ | check list, planted-fault table, cases written here (`tests/cases/`) |
| flow/ | synthesis, place-and-route and out-of-context scripts |
| runs/ | records of the runs that decided something |
| scripts/ | generators and checkers |

The manual starts at `doc/interface.rst` (ports, registers, what is seen at
them), then `doc/clocks.rst`, `doc/pins.rst`, `doc/sizing.rst`,
`doc/datapath.rst` and the unit chapters. `doc/known_issues.rst` lists every
missed target, failing test and part not yet built.

## Status

Figures below name the commit and run that made them.

| Requirement or target | State |
|---|---|
| RTL frames equal the bit-exact model on synthetic fisheye scenes | Met in simulation. The 15 short top-level scenarios (three view types, seam cap, drift limits, falling-edge camera, dropped and relinked camera, spliced outage, a reset of each domain alone, overlapping pixel-domain resets, writes during a pending commit) pass at 1fc9b55 (CI run on a clean clone). At 77066c0 they also check every port behind a domain while it is in reset, an SPI write in the first clk_ctrl cycle after a reset, what each reset keeps, two-wire transfers and a LOCK loss, and at 7a80d05 each camera domain is reset in turn, which found a camera lost for good after its reset, now fixed (`tb-top`, run with three jobs). A VSYNC in the first 11 camera cycles after a camera reset is still lost (`tb-memory-camera-first-cycle`, a known miss). At full size every compared frame of the seam, panorama, dropped-link (2d5d0ee) and edge (d56ec8a) scenarios equals the model bit for bit in both views (`runs/frame-full`). |
| Model coordinates within 1/16 source pixel of the double-precision mapping | Met: worst 0.0073 px over 792 calibration and view cases (`geometry-model`, 29de7c0). |
| Trace model: 1080p overfetch at most 1.8, line footprint under three quarters of the cache, channels under 70% at every peak | Met on all 23 full-size scenes and on the 12 scenes at the widest blend band, driven by the bit-exact geometry at 70e0460 (`runs/trace-sizing`), with the SECOND_CAP clamp and refill credit of the sizing chapter: worst overfetch 1.003, 1,519 of 1,536 blocks, 0.677 of peak asked over a stripe period. Without the two rules the steep wide-band panorama and four widest-band panoramas miss. Neither rule is built in the RTL yet. |
| Protocol models of frame rotation and the tile cache | Done: no error at 2.2 million states (frame rotation) and 17.8 million (tile cache with group stamps, e63abc5), twelve planted bugs caught (`runs/models-murphi`). |
| Full frames of edge, seam and panorama views in RTL with drifting clocks and a dropped link, no underrun, channels under budget | Met in simulation on the runs made (`runs/frame-full`). The edge view (+-100 ppm) at d56ec8a, after the tile cache stopped replaying hits, and seam, panorama (cameras at +-100 ppm) and seam with camera 2 dropped for 30 ms at 2d5d0ee: every compared frame equals the model, no underrun or late pixel, each channel at most 35.9% of peak over a frame against 70%. The stripe-period peak reached 71.7% in the panorama and is not judged yet. |
| Every unit timed alone a third above its clock (167 MHz for clk_mem) at grade 8 | Met by the memory side (179/171 MHz, c6ad182), register file and output timing (8c3659b) and resampler (206/207 MHz, 11796cf). Met by the tile cache (177.34/181.42 MHz, e63abc5, after a miss on one seed at d56ec8a). Missed by the projection (168/160 MHz, f3ac691) and the geometry unit as a whole (124.22/101.01 MHz, 619835b). |
| Whole design fits the LFE5U-85F | Not met: packed at 1fc9b55 it takes 115,859 of 83,640 logic cells (138%), 76,088 flip-flops (90%), 244 of 208 block RAMs and 144 of 156 multipliers (`runs/synth-full`), and 116,386 logic cells at 538804b after the cache replay fix (CI run on a clean clone). With the tile cache's group stamps `make pack` gives 113,683 logic cells, 75,578 flip-flops, 244 block RAMs and 144 multipliers at e63abc5 (`runs/ooc-tile-cache`, run 8). The two geometry units take 61% of the logic (`runs/synth-hierarchy`); bit-exact trimming gave about 2,400 cells each, so the geometry arithmetic itself must change. |
| Place and route on grade 8, every clock met | Not met: the design does not fit, see `runs/pnr-grade8-first`. |
| Grade 7 at the same rates | Not started for the whole device. Alone at grade 7: tile cache 159.69/160.26 MHz (e63abc5), geometry unit 108.72 MHz (619835b), resampler 180/176 MHz; the others as in the known issues. |
| Design review findings | Each has a row in `doc/design_review.rst`. The directed points of R9, S1 and S2 run on the RTL (`geometry-rtl`, 60 checks). The memory stall of R11 runs (`tb-top-memory-stall`): counts match and late pixels are skipped, but the output is back on time 23.7 lines after the release in view 0, a known miss. |
| Pins and banks | 227 ports on their balls and I/O standards, checked against the Trellis package data in CI. |
| External interface timing budgets | Every margin positive at both grades with the assumed figures marked (`doc/io_timing.rst`). |
| Planted faults caught by CI | Not met: the pin table and tile cache refill channel rows are caught, but M18, drawn in the capture unit when the frame rotation row's line moved, survives, so `planted-faults` is a known miss; six rows shown equivalent and nine gone with their lines (`tests/mutants.tsv`). |
| Release checks (crossings, four-state run, netlist smoke test, line coverage, four seeds) | Built (`make release`): line coverage of the top-level scenarios 91.1%, the four-state run and the netlist smoke test pass (a07e41e, not rerun since); the routed crossing check and the four seeds wait for a design that fits. |

## Known issues

See `doc/known_issues.rst`.
