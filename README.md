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
`N passed, N failed`. The whole-device synthesis and packing, the unit
tests and the top-level scenarios each run in a lane of their own beside the
other checks. On a clean clone at 5758dcb with an
empty HOME, `.ci/run` took 10 min 40 s (44 passed, 0 failed, 3 known misses:
`planted-faults`, `pack-limits` and `tb-top-memory-stall`), of which the
unit lane took 10 min 39 s by the sum of its checks, the synthesis and packing
lane 7 min 39 s, the top-level lane 6 min 47 s and the main lane 4 min 36 s. A check listed as a known miss still runs and is reported. It passes
only when it fails with exactly the misses listed for it in
`tests/known_misses.tsv`, and any other outcome, including a time-out, a
build error or a pass, fails the run (`known-miss-judging` shows each listed
check failing on another outcome). Other targets: `make lint`, `make model` (Murphi protocol
models, outside CI), `make synth` and `make pack` (whole device),
`make unit-area` (every unit packed alone against its area ceiling, about
2 minutes), `make synth-hierarchy` (cells by unit) and
`make -f tb/tb.mk tb-top-full` (the nine full-size scenarios, about 90 minutes
on nine cores).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `svm_core` and its units, `pleated_svm_top` for the device, generated register package |
| constraints/ | pin table and the LPF generated from it |
| doc/ | reference manual (reStructuredText) |
| model/ | C++ reference model (bit-exact and double precision) and the cache and SDRAM trace model |
| protocols/ | Murphi models of frame rotation, the tile cache and the capture handshake |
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
| RTL frames equal the bit-exact model on synthetic fisheye scenes | Met in simulation with the table-and-multiplier geometry. The 18 short top-level scenarios (three view types, seam cap, drift limits, falling-edge camera, dropped and relinked camera with two-wire transfers and a LOCK loss, spliced outage, relinks at three camera frame phases, a reset of each domain alone with every port behind it checked, overlapping pixel-domain resets, RESET_N pulses of 10 and 45 clk_mem cycles while both views compute, ground points out to 75 m, writes during a pending commit) pass on a clean clone at 5758dcb (CI run). Two more scenarios cut an SPI frame that goes on with a DOMAIN_RESET.ctrl write and with a RESET_N pulse, and no register changes (`tb-top-spi-frame-resets`), and VIEW_UNDERRUN equals the pixels substituted at the port across pixel-domain resets in the active area (`tb-output-reset-underrun`), both in the same run. Three more cut a two-wire transfer with a DOMAIN_RESET.ctrl write, a RESET_N pulse and a loss of PLL A lock in a bit that the device drives low, and the next write reaches only its own register of the 256 (`tb-top-twi-bus-clear`, `runs/twi-bus-clear`). The geometry unit equals the model at every sample of its 62 cases, including the directed points of R9, S1 and S2 (`geometry-rtl`), and the projection on 400,000 rays (`projection-rtl`). Full-size frames of the new geometry equal the model bit for bit in the panorama, edge and memory stall scenarios at bfda7a8 and the seam and dropped-link scenarios at 8411ba1 (`runs/frame-full`); the first panorama and edge runs found the geometry's queues too shallow for one sample a cycle, fixed in bfda7a8. |
| Cameras of whole lines at 30 frames a second, camera resets and polarity changes | Met in simulation (CI run at 5758dcb): full-size cameras of 833 lines of 2,880 and 2,881 byte clocks and 840 lines of 2,857 at both drift limits are captured and shown (`tb-memory-whole-lines`), whole-line cameras anywhere in the link window are shown at every boundary while their newest frame is within their own period and dropped once it is older, also after a relink at another phase (`tb-memory-fresh`, four scenarios at eight seeds, `runs/freshness-and-frame-resets`), a camera reset loses no camera whatever order the crossing bits resolve in (`tb-memory-camera-reset-skew`, and the Murphi model of the handshake with three planted faults, `runs/capture-handshake`), a VSYNC up to 12 camera cycles after a camera reset starts a frame (`tb-memory-camera-reset-vsync`), and a change of `vsync_low` costs no link event (`tb-memory-polarity-change`). Open: a camera that changes its format with the link up can be judged once against its previous period. |
| Model coordinates within 1/16 source pixel of the double-precision mapping | Met: worst 0.0105 px over 9.0 million covered samples of 64 corner and 200 random calibrations (`geometry-model`, 4e81140), with 46% of the limit kept as margin. |
| Trace model: 1080p overfetch at most 1.8, line footprint under three quarters of the cache, channels under 70% at every peak | Met on all 23 full-size scenes at the RTL's sizing, driven by the bit-exact geometry (2eb2298, `runs/trace-sizing`): worst overfetch 0.999, 1,487 of 1,536 blocks, 0.653 of peak over a stripe period, no underrun. This relies on the SECOND_CAP clamp and the refill credit of the sizing chapter, which the trace model applies and the RTL does not have yet. |
| Protocol models of frame rotation, the tile cache and the capture handshake | Done: no error at 3.8 million states (frame rotation against the measured period, 5ba554b) and 17.8 million (tile cache with group stamps, e63abc5), eight frame rotation and six tile cache planted bugs caught (`runs/models-murphi`). The capture handshake model lets each crossing bit arrive in any order and passes at 18.8 million states with three planted faults caught (`runs/capture-handshake`). |
| Full frames of edge, seam and panorama views in RTL with drifting clocks and a dropped link, no underrun, channels under budget | Met in simulation on the runs made with the previous geometry (`runs/frame-full`): edge (d56ec8a), seam, panorama and dropped link (2d5d0ee), panorama again with the stripe-period window judged (47.7% of peak in active lines against 70%), and ground and capped seam views in both views with drifting cameras (c376a2a): every compared frame equals the model, no underrun. Relinks at three worst phases and outages of 5 and 34 ms from a line gap and mid-line pass at c376a2a, each camera gray within 0.90 frames and shown again within 1.60 frames of its first VSYNC with the link up (2.59 after a relink just after a VSYNC, inside the three-frame bound). The relink, outage and dropped-link scenarios pass again at fc6f85c with freshness by each camera's own period, with the same recovery figures. |
| Every unit timed alone a third above its clock (167 MHz for clk_mem) at grade 8 | Not met by the memory side on seeds 1 and 2 (165.70 and 157.43 MHz) at d78a926, with 5 of seeds 1 to 8 at 167 MHz or better, and by the register file's clk_mem on seeds 1 and 2 (159.85 and 163.72 MHz, 2 of 4 seeds at 9335176, and 1 of 3 seeds at f410115), each failing in logic that the last change did not touch (`runs/freshness-and-frame-resets`). Met by the output unit (178.54 to 182.58 MHz on four seeds, 3ac167e), resampler (206/207 MHz, 11796cf), tile cache (177.34/181.42 MHz, e63abc5) and projection (217.39/208.25 MHz, 34d8eb2). Missed by the geometry unit as a whole (108.97/122.38 MHz, bdac425, `runs/ooc-geometry`). |
| Every unit within its area ceiling (sizing chapter, "Area budget") | Met by every unit but two (`make unit-area`, `runs/unit-area`): the geometry takes 29,888 logic cells, 17,735 flip-flops, 25 EBR and 43 multipliers against 11,000, 9,000, 8 and 44 (bfda7a8; 30,331 logic cells alone at bdac425), and the tile cache 13,739 logic cells against 10,000. |
| Whole design fits the LFE5U-85F (62,000 logic cells, 58,000 flip-flops, 204 EBR, 150 multipliers at grade 8) | Not met: packed at 1aba219 (`make pack`, and the same in the clean-clone CI run at 5758dcb) the design takes 103,682 logic cells (124% of the device), 65,315 flip-flops, 232 of 208 EBR and 142 of 156 multipliers, against 103,564, 65,311, 232 and 142 at 5cd8356, and `pack-limits` fails on the logic cells, flip-flops and EBR. It is a known miss that stands only with these figures. The units alone sum to 101,883 logic cells, 65,727 flip-flops, 224 EBR and 142 multipliers. |
| Place and route on grade 8, every clock met | Not started for the whole design, which does not fit. With the geometry and caches replaced by stubs, the rest of the device meets every clock on seed 1 (`runs/pnr-grade8-stubs`). |
| Grade 7 at the same rates | Not started for the whole device. Alone at grade 7: tile cache 159.69/160.26 MHz (e63abc5), projection 186.95/183.15 MHz (34d8eb2), geometry unit 98.60/97.23 MHz (def5b6a), resampler 180/176 MHz. |
| Design review findings | Each has a row in `doc/design_review.rst`, with the review of the resource revision (R13 to R17) and of the new geometry (G1 to G8). G3, G4 and G7 are not fixed. After the memory stall of R11 the output is back on time 0.94 lines after the release at full size (`full_memory_stall`, bfda7a8), but 2.17 short lines in view 0 of the short configuration, so `tb-top-memory-stall` stays a known miss. |
| Pins and banks | 227 ports on their balls and I/O standards, checked against the Trellis package data in CI. |
| External interface timing budgets | Every margin positive at both grades with the assumed figures marked (`doc/io_timing.rst`), with one SPI clock limit of 10 MHz in every chapter. |
| Planted faults caught by CI | Not met: the pin table and tile cache refill channel rows are caught, but M18 in the capture unit's writer urgency survives, so `planted-faults` is a known miss (`tests/mutants.tsv`). The known miss stands only while M18 alone survives, and any other planted fault not caught fails CI (`known-miss-judging` shows it with M3 and M17). |
| Release checks (crossings, four-state run, netlist smoke test, line coverage, four seeds) | Built (`make release`). Run by hand at fc6f85c: line coverage 94.4% of 3,792 lines over the 21 short scenarios, and the four-state run passed (every control output known after reset, 3 min 27 s). The netlist smoke test failed there and at f410115 with no camera captured, because synthesis recoded the capture handshake state without a reset state, and passes with the fix of ab4df1b (`runs/fsm-power-up`); `fsm-reset-states` now checks every recoded state machine in CI. The routed crossing check and the four seeds wait for a design that fits. |

## Known issues

See `doc/known_issues.rst`.
