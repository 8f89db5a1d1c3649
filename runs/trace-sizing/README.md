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

