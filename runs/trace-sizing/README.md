# Trace model sizing run

Full-size run of the trace model that set the tile cache ways, replacement and queue depth. Command,
from the repository root:

    make -f model/trace/trace.mk BUILD=build/trace trace-full

It ran 161 runs (23 scenes by 7 cache settings) in 2 min 37 s on three cores. The samples came from the
stand-in double-precision projection of `model/trace/samples.cpp`, not from the bit-exact geometry,
which had no sources in the tree at the time. The seam, panorama and ground scenes with the `case-`
prefix are the case generator's full-size register sets. The edge, seam and panorama scenes with a
pitch (`-p`) and band (`-b`, radians) come from the stand-in calibration of `model/trace/scene.cpp`,
because the case generator has no edge case and no pitch or band setting.

## Outcome

The first sweep used 8 ways with LRU, as in the architecture's minimum. Three stand-in panoramas failed:
pitch 45 with band 0.30 and pitch 60 with band 0.17 passed 0.70 at the stripe peak, and pitch 60 with
band 0.30 also broke the footprint rule and underran. The two milder ones are conflict misses. Their
footprints of 1,241 and 1,306 blocks fit in three quarters of the cache, but with 64 sets of 8 ways in each
quadrant array some sets overflow, and the extra refills land in the same 142 us as the aligned camera stripes.
16 ways removes them. Pseudo-LRU at 16 ways passes the same runs as LRU with slightly more overfetch,
so the cheaper tree is kept for the RTL.

| Setting | Runs passing | Worst 1080p overfetch | Worst channel peak | Underrun pixels |
|---|---|---|---|---|
| 4 ways, LRU | 17 of 23 | 2.497 | 0.977 | 593,455 |
| 8 ways, LRU | 20 of 23 | 1.851 | 0.974 | 178,570 |
| 8 ways, pseudo-LRU | 20 of 23 | 1.906 | 0.973 | 185,736 |
| 16 ways, LRU | 22 of 23 | 1.229 | 0.980 | 21,817 |
| 16 ways, pseudo-LRU | 22 of 23 | 1.385 | 0.979 | 12,303 |
| 16 ways, pseudo-LRU, queue 64 | 22 of 23 | 1.295 | 0.933 | 51,983 |
| 16 ways, pseudo-LRU, queue 128 (chosen) | 22 of 23 | 1.318 | 0.953 | 33,871 |

The worst figures of every row come from the one run that fails at every setting. Without it, the
chosen setting's worst 1080p overfetch is 0.968 and its worst channel peak is 0.678 (stand-in panorama,
pitch 60, band 0.17).

| Scene, chosen setting | Overfetch 1080p | Footprint 1080p / 720p | Channel a average / peak | Result |
|---|---|---|---|---|
| case-panorama | 0.692 | 984 / 346 | 0.358 / 0.476 | pass |
| case-ground | 0.661 | 685 / 537 | 0.352 / 0.458 | pass |
| case-seam | 0.161 | 313 / 288 | 0.282 / 0.364 | pass |
| edge-p60 | 0.211 | 557 / 556 | 0.299 / 0.440 | pass |
| panorama-p45-b0.30 | 0.968 | 1,241 / 1,066 | 0.421 / 0.655 | pass |
| panorama-p60-b0.17 | 0.804 | 1,306 / 1,074 | 0.387 / 0.678 | pass |
| panorama-p60-b0.30 | 1.318 | 1,604 / 1,289 | 0.458 / 0.949 | fail |

The queue depth of 128 comes from the unbounded-queue runs at 16 ways, whose largest occupancy after the
first active pixel was 160 samples among the passing scenes (refill latency up to 278 cycles on the
ground case). At depth 128 those scenes stall the geometry for at most a few thousand cycles a frame
and have no underrun. At depth 64 they still pass, but the stall cycles grow (see the CSV files).

## Miss

The stand-in panorama at pitch 60 with band 0.30 fails at every setting:

    view 0 footprint_max 1604 at_line 254 queue_max 128 stall_set 0 stall_queue 107017
    view 0 underrun_pixels 33871 late_lines 33 late_skipped 25374 worst_slack -3334 at_line 276
    check footprint_view0 FAIL value 1604.000 limit 1536.000 (largest line footprint in blocks, line 254)
    check channel_a_peak FAIL value 0.949 limit 0.700 (words a cycle in the worst 17750-cycle window of active lines, from cycle 1276612)

Its lines touch more than three quarters of the 2,048 blocks, so more ways cannot fix it. A band of 0.17
at the same pitch passes. The fix is a limit on the band or SECOND_CAP for steeply pitched cameras in
the specification, which has not been written or run.

## Not checked

The bit-exact geometry did not drive any run. Drifting camera clocks and a dropped link were not run
(the cameras are aligned, the channel worst case). The SDRAM timing values other than CAS latency are
assumed. The stand-in has no ground-plane scene, and only the case generator's ground case was run.

## Files

`summary.txt` is the sweep summary printed by `tests/model/trace_full.sh`. Each CSV holds one cache
setting, one line per scene, in the format written by `svm_trace --csv`.

## Rerun with the bit-exact geometry

The same 161 runs were repeated with the samples of the bit-exact geometry model (`--samples geometry`,
built with `TRACE_GEOMETRY=yes`) at commit 11796cf, whose geometry arithmetic is that of 88ac7bc:

    TRACE_SAMPLES=geometry TRACE_JOBS=4 make -f model/trace/trace.mk BUILD=build/trace_geo2 TRACE_GEOMETRY=yes trace-full

The outcome is the same as with the stand-in projection. At 16 ways, tree pseudo-LRU and a 128-sample
queue, 22 of 23 scenes meet every limit, and the panorama at 60 degrees pitch with a 0.30 rad band misses
again (the command exits with its failure). Over the 22 passing scenes (`geometry-plru-w16-q128.csv` as
committed by e67a4a5):

| Figure | Worst | Limit |
|---|---|---|
| 1080p overfetch | 0.969 | 1.8 |
| 720p overfetch | 1.171 | 1.65 |
| Line footprint, 1080p cache | 1,306 blocks | 1,536 |
| Line footprint, 720p cache | 1,029 blocks | 1,536 |
| Channel a peak (aligned stripes) | 0.679 | 0.70 |
| Channel b peak (aligned stripes) | 0.659 | 0.70 |
| Underrun pixels | 0 | 0 |
| Late writer stripes | 0 | 0 |

The ground case needs 151 queue entries with an unbounded queue and passes with 128, at the cost of
stall cycles that stay inside the line. The miss is a limit of the supported range rather than of the
cache: at that pitch and band a line touches 1,610 blocks, more than three quarters of any cache of
2,048 blocks, so it stays listed in the known issues until the supported band is narrowed at steep
pitches or the scene is shown to need it.

## Channel window, SECOND_CAP clamp and refill credit

The sizing chapter now derives the window of the 70% channel budget from the stripe RAM, the refill queue
and the line FIFO (one stripe period, 17,776 cycles, with refills limited to 4,626 words a channel in the
8,888 cycles to the writers' priority point), clamps SECOND_CAP at 800 in view 0 and 500 in view 1, and
adds a refill credit per channel (1,451/65,536 of a block a cycle, 64 blocks deep, second samples stop
below 32). The trace model at 70e0460 judges the words asked of each channel over those windows from the
first active line and applies the clamp and the credit at full size. Its samples came from the bit-exact
geometry, whose arithmetic is that of 88ac7bc. Commands, from the repository root:

    TRACE_SAMPLES=geometry TRACE_JOBS=1 make -f model/trace/trace.mk BUILD=build/trace_run TRACE_GEOMETRY=yes trace-channels
    TRACE_SAMPLES=geometry TRACE_JOBS=1 make -f model/trace/trace.mk BUILD=build/trace_run TRACE_GEOMETRY=yes trace-full

They took 2 min 5 s and 14 min 30 s on one core and both ended with PASS.

Before the change the model counted words on the bus over 17,750 cycles. Counting them let a window
collect writes that the arbiter had deferred from the stripe before, so a run could show more than 70%
while asking for less. The window now counts a refill when the tag check sends it and a stripe set when
it is complete, and the old figure is kept as `served_peak`.

### Widest blend band

`trace-channels` runs the 12 stand-in scenes at the widest band that BLEND_BAND holds (3.99998 rad), where
every pixel two cameras cover asks for a second sample, and the steep panorama. Each runs once as designed
and once with the line's caps (1,400 and 1,280) and no credit (`channels-summary.txt`):

    design panorama-p60-widest 0.667 0.677 0.421 0.419 994850 33201 0 0 1519 PASS
    design panorama-p60-b0.30 0.671 0.672 0.419 0.414 75235 7105 0 0 1473 PASS
    line-cap panorama-p45-widest 1.031 1.051 0.905 0.904 446893 0 0 466789 1693 FAIL
    line-cap panorama-p60-b0.30 1.007 1.181 0.938 0.938 0 0 0 33983 1610 FAIL

(fields: peak a, peak b, refill burst a, refill burst b, capped and credit-capped pixels of view 0,
credit-capped pixels of view 1, underrun pixels, largest 1080p footprint, result)

| Worst over the 13 scenes | Line's caps, no credit | Clamp and credit |
|---|---|---|
| Channel peak, words asked over 17,776 cycles | 1.181 (steep panorama) | 0.677 |
| Refill burst over 8,888 cycles (limit 0.520) | 1.010 | 0.421 |
| Underrun pixels in one scene | 809,982 | 0 |
| Largest 1080p line footprint (limit 1,536) | 1,771 | 1,519 |
| Scenes passing | 8 of 13 | 13 of 13 |

The edge and seam scenes pass either way. The five panoramas fail without the rules, with channel peaks
from 0.724 at pitch 15 to 1.181 in the steep panorama, and four of them underrun.

### Steep panorama

| Panorama, pitch 60, band 0.30 rad, 16 ways | Before (11796cf) | Clamp alone | Clamp and credit (70e0460) |
|---|---|---|---|
| Largest 1080p line footprint | 1,610 | 1,487 | 1,473 |
| Underrun pixels, view 0 | 33,983 | 0 | 0 |
| Channel a / b, words asked, worst stripe period | not measured | 0.775 / 0.782 | 0.671 / 0.672 |
| Channel a / b, words on the bus, worst stripe period | 0.945 / 0.951 (17,750 cycles) | 0.752 / 0.778 | 0.671 / 0.665 |
| Refill burst a / b (limit 0.520) | not measured | 0.536 / 0.572 | 0.419 / 0.414 |
| Second samples, view 0 | 804,261 | 741,707 | 734,602 |
| Capped by SECOND_CAP / by the credit, view 0 | 0 / none | 75,235 / none | 75,235 / 7,105 |
| Cycles the tag check waited for credit, view 0 | none | none | 4,086 |
| Result | fail | fail (channel peak) | pass |

The clamp-alone column comes from a run of the same build with `--credit off`. The clamp brings the footprint under three quarters of the cache and ends the underrun. The
channels stay above 70% until the credit holds the refills, at the cost of 7,105 second samples in a frame.

### Sweep

With the clamp and the credit every setting of the sweep passes all 23 scenes (`summary-window.txt`), so the
pass count no longer separates cache settings. The second samples dropped by the credit do:

| Setting | Scenes passing, before / now | Worst channel peak, now | Second samples dropped by the credit |
|---|---|---|---|
| 4 ways, LRU | 19 / 23 | 0.680 | 788,132 |
| 8 ways, pseudo-LRU | 20 / 23 | 0.676 | 162,028 |
| 16 ways, pseudo-LRU, queue 128 (chosen) | 22 / 23 | 0.672 | 58,608 |

At the chosen setting (`window-plru-w16-q128.csv`) the worst figures are an overfetch of 1.003 at 1080p
and 1.171 at 720p, line footprints of 1,473 and 1,168 blocks, a refill burst of 0.419 and no underrun.
The clamp caps 212,358 seam pixels of the stand-in seam view at pitch 60 and 21,014 of the edge view at
pitch 60, which kept their second samples under the line's cap of 1,400. The credit drops second samples
even in light scenes, 2,184 in view 0 of the case generator's seam scene at a channel peak of 0.364.

### Not checked

The clamp and the credit exist only in the trace model. The bit-exact geometry did not apply them itself:
the model rewrote SECOND_CAP before the geometry read it, and dropped the second sample of a pixel that
geometry had already made. No RTL run has either rule. The depth of 64 and the reserve of 32 were chosen
and not tuned against seam quality. Each scene ran with one camera phase, aligned cameras and the SDRAM
timing assumed in the trace model chapter.

### Files

`window-plru-w16-q128.csv` and `summary-window.txt` were written by `tests/model/trace_full.sh` in the
sweep above, and `channels-design.csv`, `channels-line-cap.csv` and `channels-summary.txt` by
`tests/model/trace_channels.sh`. The columns after `writer_margin` are the refill bursts of both channels
and the second samples dropped by the credit in each view.

## Stamp groups of the RTL

The tile cache RTL now pins a way by the group of 16 sample numbers of its last user, and keeps it
pinned until the retire count leaves that group (reference manual, "Tile cache and prefetcher",
Structure). The trace model gained the same rule as `--stamp-group 16`, and `trace_full.sh` runs it as
the set `plru-w16-q128-g16`, which is now the sizing that the script judges. The whole sweep was run
again with the bit-exact geometry at c3efeea:

    TRACE_SAMPLES=geometry TRACE_JOBS=3 make -f model/trace/trace.mk BUILD=build/trace_geo TRACE_GEOMETRY=yes trace-full

It took 4 min 34 s on three cores for 184 runs. Every set that ran before gave the same figures as at
11796cf, and `summary-geometry.txt` is this run's summary. The 8-way sets pass 20 of 23 scenes again,
failing the panoramas at pitch 45 with band 0.30 and at pitch 60 with bands 0.17 and 0.30. With stamp
groups (`geometry-plru-w16-q128-g16.csv`) the same 22 scenes pass and the same panorama misses, on its
footprint of 1,624 blocks, but without underrun. Over the 22 passing scenes:

| Figure | Exact pins | Stamp groups | Limit |
|---|---|---|---|
| 1080p overfetch | 0.969 | 0.972 | 1.8 |
| 720p overfetch | 1.171 | 1.173 | 1.65 |
| Line footprint, 1080p and 720p cache | 1,306 and 1,029 blocks | 1,306 and 1,029 blocks | 1,536 |
| Channel a peak (aligned stripes) | 0.679 | 0.641 | 0.70 |
| Channel b peak (aligned stripes) | 0.659 | 0.601 | 0.70 |
| Largest stall of the tag check, view 0 and view 1 | 6,946 and 7,085 cycles | 6,946 and 7,085 cycles | |
| Underrun pixels | 0 | 0 | 0 |

The model's stamp rule has no pipeline, so it does not include the one-cycle-old counts of the RTL's
stage m, and its retire is the queue exit rather than the bank read. The command still exits with its
failure, on the one panorama.

## Rerun with the table-and-multiplier geometry

The geometry arithmetic was replaced by the table-and-multiplier form of the data path chapter
(section "Geometry"), which moves the source coordinates by hundredths of a pixel at most. The same 161 runs were repeated with it at commit 3bfde5f, three at a time:

    make release-trace

which runs `TRACE_SAMPLES=geometry make -f model/trace/trace.mk BUILD=build/trace TRACE_GEOMETRY=yes
trace-full`. It took 3 min 31 s. `summary-geometry.txt` and `geometry-plru-w16-q128.csv` now hold this
run. The outcome is unchanged: 22 of 23 scenes meet every limit at the chosen sizing, and the command
exits with the same miss.

| Figure over the 22 passing scenes | Geometry of 88ac7bc (run at 11796cf) | Geometry of 3bfde5f | Limit |
|---|---|---|---|
| 1080p overfetch | 0.969 | 0.969 | 1.8 |
| 720p overfetch | 1.171 | 1.171 | 1.65 |
| Line footprint, 1080p cache | 1,306 blocks | 1,306 blocks | 1,536 |
| Line footprint, 720p cache | 1,029 blocks | 1,028 blocks | 1,536 |
| Channel a peak (aligned stripes) | 0.679 | 0.678 | 0.70 |
| Channel b peak (aligned stripes) | 0.659 | 0.658 | 0.70 |
| Underrun pixels | 0 | 0 | 0 |
| Late writer stripes | 0 | 0 | 0 |

Both channel peaks and the 1080p footprint come from the panorama at 60 degrees pitch with a 0.17 rad
band. The ground case still needs 151 queue entries with an unbounded queue and passes with 128.

The panorama at 60 degrees pitch with a 0.30 rad band misses again, with the new geometry as with the
old. Its 1080p overfetch (1.306) is within 1.8, but a line touches more than three quarters of the
cache and both channels pass 0.70 at the stripe peak:

    view 0 footprint_max 1609 at_line 263 queue_max 128 stall_set 0 stall_queue 107388
    view 0 underrun_pixels 37885 late_lines 38 late_skipped 28434 worst_slack -3489 at_line 282
    check footprint_view0 FAIL value 1609.000 limit 1536.000 (largest line footprint in blocks, line 263)
    check channel_a_peak FAIL value 0.937 limit 0.700 (words a cycle in the worst 17750-cycle window of active lines, from cycle 1315835)
    check channel_b_peak FAIL value 0.950 limit 0.700 (words a cycle in the worst 17750-cycle window of active lines, from cycle 1097304)

The criteria were not changed. The scene stays listed as a miss until the supported band is narrowed at
steep pitches or the scene is shown to need it. As before, drifting camera clocks, a dropped link and a
ground view of the stand-in scene were not run.


## All rules together at 2eb2298

After the table-and-multiplier geometry, the group stamps and the channel rules met in one tree, both
sweeps were run again from the repository root at 2eb2298, driven by the bit-exact geometry:

    TRACE_SAMPLES=geometry TRACE_JOBS=3 make -f model/trace/trace.mk BUILD=build/trace_final TRACE_GEOMETRY=yes trace-full
    TRACE_SAMPLES=geometry TRACE_JOBS=3 make -f model/trace/trace.mk BUILD=build/trace_final TRACE_GEOMETRY=yes trace-channels

Both ended with PASS, in about 4 and 1 minutes on three cores. `summary-geometry.txt`,
`geometry-plru-w16-q128-g16.csv` and the three `channels-*` files were replaced by this run's output.
With the SECOND_CAP clamp and the refill credit every set passes all 23 scenes, the steep wide-band
panorama included. At the RTL's sizing (16 ways, pseudo-LRU, queue of 128, stamp groups of 16):

| Figure | Worst over 23 scenes | Limit |
|---|---|---|
| 1080p overfetch | 0.999 | 1.8 |
| Line footprint, 1080p and 720p cache | 1,487 and 1,168 blocks | 1,536 |
| Channel peak, words asked over a stripe period | 0.653 | 0.70 |
| Underrun pixels | 0 | 0 |

At the widest blend band (`channels-summary.txt`) every design run passes, with a worst channel peak of
0.673 and a refill burst of 0.419, and five panoramas fail with the line's caps and no credit, as before.
The clamp and the credit are rules of the trace model only; the RTL has neither.
