# Freshness by the camera's own period, and two reset faults

Three faults were mended together. Each has a test that was written from the
specification against the unmended RTL of f410115, failed there, and passes
on the mended RTL of d78a926.

## Causes and fixes

Frame rotation showed a camera while its newest frame was at most the nominal
period plus drift and guard old (4,167,099 cycles at full size, 53,428 in the
short configuration). The link monitor accepts cameras of whole lines up to
4,169,705 (53,763), so a live camera with a period between the two was dropped
whenever one of its frames ended just after a boundary, and a fast camera whose
next frame was invalid was shown with a frame older than its own period. The
link monitor now hands frame rotation the last period it judged in its window
since the link came up plus `GUARD_CYCLES`, and the window top plus the guard
before that. The frame rotation model then found that the window top could
pass a frame from before a link loss when the camera returns at another
phase, so the age of the newest frame is held saturated while the link is
down (`runs/models-murphi`, rule FR-9 of the protocol chapter).

`svm_spi_slave` returned to its header state whenever reset or CS_N was high,
so a clk_ctrl reset that ended with CS_N low made it decode the rest of the
host's frame as a new command. A reset now leaves the slave ignoring the bus
until CS_N has been high.

The line FIFO counted an underrun at the fetch stage, so a missing pixel
fetched one or two cycles before a pixel-domain reset was counted although
the port sent blanking in its place. The count now steps as the port takes the
substitute.

## Tests, before and after

| Check | f410115 | d78a926 |
|---|---|---|
| `tb-memory-fresh`, fresh-whole, 8 seeds | 8 fail, each camera dropped once at 53,484 to 53,623 cycles | pass |
| `tb-memory-fresh`, fresh-invalid-slow, 8 seeds | 8 fail, camera 0 dropped at 53,508 to 53,659 cycles | pass |
| `tb-memory-fresh`, fresh-invalid-fast, 8 seeds | 8 fail, camera 0 shown at 53,369 cycles against a period of 53,081 | pass |
| `tb-memory-fresh`, fresh-relink, 8 seeds | not run (written after the mend) | pass; the copy without FR-9 fails every seed (`tb-plant-memory-relink`) |
| `tb-output-reset-underrun`, 2 seeds | 26 of 56 trials fail on each seed | pass |
| `tb-top-spi-frame-resets` | both scenarios fail, GRAY_COLOR of view 0 reads 0x123456 | pass |

    miss: memory fresh-whole: camera 0 dropped at boundary 8 (3413.3 us), newest frame 15 ended 53608 cycles before, period 53664
    miss: memory fresh-invalid-fast: camera 0 shown at boundary 6 (2560.0 us), newest frame 12 ended 53369 cycles before, over its period 53081 and the guard of 48
    miss: output reset-underrun: view 0, reset from raster line 66 column 97, pixel of column 96 missing: underrun count 1, 0 pixels substituted at the port
    miss: top reset_ctrl_in_spi_frame: register check queued at 900 us: register 0x218 read 00123456, expected 00808080 under mask ffffffff

The registered age compare of frame rotation has a simulation assertion
against the plain compare. A copy with `<=` in place of `<` stopped on it in
fresh-invalid-slow and fresh-invalid-fast ("registered age compare differs")
and passed steady and fresh-relink, which never meet a frame exactly at its
limit.

## Timing and area

Each unit alone, grade 8, nextpnr-ecp5 0.11.1 `--out-of-context`, clk_mem
constrained to 167 MHz (`runs/ooc-memory/run.sh`, `runs/ooc-control-output/run.sh`).

| Unit | Netlist | Seeds | clk_mem, MHz | At 167 MHz |
|---|---|---|---|---|
| memory side | f410115 | 1 to 4 | 168.89, 164.37, 167.31, 169.87 | 3 of 4 |
| memory side | compare unregistered | 1 to 4 | 151.13, 149.34, 162.39, 143.39 | 0 of 4 |
| memory side | d78a926 | 1 to 8 | 165.70, 157.43, 172.29, 173.94, 177.43, 172.41, 172.06, 160.41 | 5 of 8 |
| output | f410115 | 1 to 3 | 171.67, 176.68, 175.69 | 3 of 3 |
| output | substitute flag, window compare as before | 1 to 4 | 158.23, 157.98, 169.81, 161.13 | 1 of 4 |
| output | 3ac167e | 1 to 4 | 179.31, 178.54, 182.58, 182.15 | 4 of 4 |
| registers | f410115 | 1 to 3 | 167.14, 162.60, 174.22 | 2 of 3 |
| registers | 9335176 | 1 to 4 | 159.85, 163.72, 173.61, 181.13 | 2 of 4 |

`placement-memory-seed3.png` shows the placement of the memory side at
d78a926, seed 3 (172.29 MHz), drawn from nextpnr's `--placed-svg` with
`scripts/placement_png.py`.

Unregistered, the new age compare was the critical path of the memory side on
every seed (`frame_rotation.newest_age` to `next_shown`, 6.62 ns on seed 1).
With it registered, the failing seeds end in the SDRAM controller
(`second_due` to `refresh_pending`) and the capture unit (`interval_bad`),
which this change does not touch. The output unit with only the underrun flag
added failed on the line FIFO's window compare into `in_window_4`, which the
new netlist had mapped onto the flip-flop's set/reset input; the compare is
now registered a stage earlier. The registers unit's failing paths are the
status counters' pending sums in clk_mem, as on f410115; the SPI change is in
clk_ctrl, which meets 67 MHz with 101 to 103 MHz on every run.

The whole design packed at d78a926 (`synth-pack`) takes 103,684 logic cells
and 65,315 flip-flops, 159 and 84 more than at 7b70094, with 232 DP16KD and
142 MULT18X18D as before.

## Not run

The full-size scenarios (`tb-top-full`), the release checks and grade 7 were
not run. The tile cache and capture handshake models were not run again,
because this change does not touch them.
