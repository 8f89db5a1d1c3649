# Recovery after a memory stall, cause

The scenario `memory_stall_mid_frame` (check `tb-top-memory-stall`) holds every refill request for
150 us from 2,285 us, 100 us into the active lines of a frame of the short configuration. At 538804b and
again at 69fc591 the output is back on time only 23.71 lines (84.3 us) after the release in view 0 and
4.27 lines (20.2 us) in view 1, against one line.

## Run

The run was made at 69fc591 on a copy of the RTL outside the repository, with two probes added and
nothing else changed: `svm_geometry` wrote every sample it handed to the tile cache (clk_mem cycle,
position, kind) and the raster position it received every 64 cycles, and `svm_tile_cache` wrote every
window it handed to the resampler. The scenario result was the same as without the probes:

    view 0 frame 5: memory held 150.0 us from 2285.0 us, 10366 pixels substituted, the last 23.71 lines (84.3 us) after the release
    view 0 totals: underrun 10366, late skipped 9763, late discarded 603, substituted 0, capped 0, gray 20736
    view 1 frame 5: memory held 150.0 us from 2285.0 us, 2337 pixels substituted, the last 4.27 lines (20.2 us) after the release

Samples leaving geometry in view 0, counted in windows of 1,000 clk_mem cycles from the release, with the
lead of the first sample of each window over the raster position in raster pixels:

| Cycles after the release | Samples | Late | Fetched | Lead of the first sample |
|---|---|---|---|---|
| 0 to 999 | 1,000 | 744 | 256 | -7,131 |
| 1,000 to 1,999 | 1,000 | 1,000 | 0 | -6,400 |
| 5,000 to 5,999 | 1,000 | 1,000 | 0 | -3,600 |
| 9,000 to 9,999 | 1,000 | 1,000 | 0 | -752 |
| 10,000 to 10,999 | 982 | 19 | 963 | -52 |
| 11,000 to 11,999 | 1,000 | 0 | 1,000 | 548 |

## Cause

The samples issued before the stall are not the cause. Only 256 fetched samples leave geometry after the
release, the content of its output queue, and they leave within the first 256 cycles. The cause is the
rate at which late pixels are skipped. Geometry walks every pixel it missed and sends each as a late
sample, one a cycle, while the raster moves on by 0.54 pixels a cycle at 1080p rates (67.5 MHz against
125 MHz). The pipeline therefore gains only 0.46 pixels a cycle on the raster, and from 7,131 pixels
behind it needs about 10,000 cycles (80 us, 22.5 lines of the short view) to be on time again. The
output is back on time 23.71 lines after the release because the first fetched pixels also need their
refills. By the same arithmetic (not run), a 150 us stall at full size leaves geometry about 9,700 pixels behind and costs about 5.7 lines of 1080p.

## Fix

Geometry must restart at the raster's current position instead of walking the missed pixels. When the
late rule finds the pixel at the head late, the pixel loop leaves the rest of the line and starts again
at the first pixel of the line after the raster's line, which it can because every line starts from the
frame terms and the line number. The pixels left out are not sent at all: the line FIFO substitutes and
counts them as underrun, and geometry adds their number to VIEW_LATE_SKIPPED in one step. Recovery then
takes at most the rest of the raster's line, within the one line the specification allows. Samples that
waited in a queue past their deadline leave without a fetch as well.

## Latency from geometry to the resampler

The same run gives the latency from a sample leaving geometry to its window leaving the tile cache (every
sample, both views, the stall included):

| View | Minimum | Median | 99th percentile | 99.9th percentile | Largest |
|---|---|---|---|---|---|
| 0 | 19 | 19 | 149 | 469 | 18,623 |
| 1 | 19 | 19 | 342 | 18,380 | 18,712 |

The minimum of 19 cycles is a hit through the tag check and the data banks. The refill latency of the
sizing chapter (96 cycles for a miss that meets every delay once) lies inside the 99th percentile of
view 0. These figures feed the derivation of LATE_MARGIN in the output chapter once the new geometry's
own latency is measured.

## After the fix

The new geometry (bfda7a8) restarts at the line after the raster's line when the pixel at its head is
late, and sends a sample whose deadline passes in its output queue without a fetch. With the same
scenario the output is back on time 2.17 short lines after the release in view 0 and 0.45 in view 1
(CI run at bfda7a8), against 23.71 and 4.27, still above the one line of the specification in view 0. A
short line is 240 pixels (444 clk_mem cycles), and after a restart the setup engine forms the new line's
start terms before its first pixel, which is a large part of a short line; this was not traced further.
At full size the same 150 us hold (`full_memory_stall`, bfda7a8) is back on time 0.94 lines after the
release in view 0 and 0.51 in view 1, with the underrun counts equal to the substituted pixels and every
other pixel equal to the model (`runs/frame-full`). LATE_MARGIN is still the value chosen earlier and not
derived from these latencies.
