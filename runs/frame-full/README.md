# Full-size frames of the whole core

The top-level runner drove `svm_core` in its full-size configuration (cameras of 1280 x 800, views of
1920 x 1080 and 1280 x 720) in four scenarios, and compared every pixel of every frame with the model
program. Command, from the repository root:

    make -f tb/tb.mk BUILD=build/frame_full TB_MODEL_BUILD=build/frame_full/model tb-top-full

The run was made at commit acaa281. `rtl/` and `model/` had no uncommitted change and are the same as at
ebc495c. The testbench, scene renderer and make changes described below were not yet committed. The
target runs the two limit self-tests on the short build, builds the full-size runner, renders the seam,
panorama and edge cases and then runs the four scenarios side by side (`TB_FULL_JOBS` 4, one core each).
It took 47 min 55 s of wall time, of which the longest scenario (`full_dropped_link`, 233 ms simulated)
took 46 min. A simulated millisecond takes 10 to 13 s on one core.

## Before the fix

The first run of the same four scenarios simulated to the end but failed every compared frame with
content. Every camera was shown as dropped in every output frame, and only two camera frames of each
camera were valid in 167 ms:

    view 0 frame 2: first difference at pixel (0,0), expected Y cb C 97, actual Y 40 C 80
    view 0 frame 2: 2073600 pixels compared, 2073590 differ, cameras dropped 0
    camera 0: 2 frames valid, 0 invalid, dropped from 6 output frames

The camera model was at fault, not the RTL. At full size it sent 833 lines of 2,880 byte clocks, a frame
of 2,399,040 byte clocks or 4,165,000 clk_mem cycles. The link monitor accepts a VSYNC period only
within 432 cycles (100 ppm and a guard of 16) of its nominal 4,166,667, so every period was a link event.
Two valid frames per camera and half the camera writes fit a link that fell at one VSYNC and rose at the
next. The camera model
now ends each frame with a blank tail of 960 byte clocks, which makes the frame 2,400,000 byte clocks
at full size and leaves the short configuration (366 x 84, exactly 53,375 cycles) unchanged.

| Scenario | Before: pixels differing, view 0 / view 1 | Valid frames a camera | After: pixels differing | Valid frames a camera |
|---|---|---|---|---|
| `full_both_views` | 6,220,770 / 2,764,794 | 2 | 0 / 0 | 4 |
| `full_panorama` | 6,220,790 / 2,764,799 | 2 | 0 / 0 | 4 |
| `full_edge` | 6,220,764 / 2,764,797 | 2 | 266,664 / 0 | 4 |
| `full_dropped_link` | 8,302,743 / 4,607,990 | 3 | 0 / 0 | 6 (camera 2: 4, and 1 invalid) |

Three other changes were made before the run. The runner now shows a camera only while its link is up
at the boundary, as the memory chapter states. It reads the counter block over SPI at every VSYNC of
view 0 and after the end, and it measures each channel's load at the SDRAM pins (verification chapter,
section "Counters and channel load"). The release coverage target took every scenario file other than
`full_both_views`, so it now leaves out every `full_` scenario.

## Results

Frame 0 of every run shows the reset values of the active set and is checked against the reset
substitute value alone. Frame 1 has no complete camera frame yet, so every camera is gray, and it is
compared with the model like the later frames. The counts are the
differences of the counter reads around each frame. The load is the frame's words over its clk_mem
cycles (one word a cycle is 500 MB/s, and the budget is 70%), and the window is the most words moved in
any 17,776 cycles of the run.

| Scenario | View | Frames compared | Pixels compared | Differ | Underrun | Late skipped | Late discarded | Substituted a frame | Capped | Gray a frame | Limits met |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `full_both_views` (seam) | 0 | 4 | 8,294,400 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |
| | 1 | 4 | 3,686,400 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |
| `full_panorama` | 0 | 4 | 8,294,400 | 0 | 0 | 0 | 0 | 30,799 | 0 | 0 | yes |
| | 1 | 4 | 3,686,400 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |
| `full_edge` | 0 | 4 | 8,294,400 | 266,664 | 199,802 | 184,542 | 89,332 | 909,571 to 911,301 | 0 | 0 | no |
| | 1 | 4 | 3,686,400 | 0 | 0 | 0 | 0 | 388,825 | 0 | 0 | yes |
| `full_dropped_link` (seam) | 0 | 6 | 12,441,600 | 0 | 0 | 0 | 0 | 0 | 0 | 1,032,610 and 1,030,886 in frames 3 and 4, else 0 | yes |
| | 1 | 6 | 5,529,600 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |

| Scenario | Channel | Worst frame load | Window | Frame budget met |
|---|---|---|---|---|
| `full_both_views` | a, b | 28.2%, 28.2% (140.9 MB/s) | 51.8%, 50.7% | yes |
| `full_panorama` | a, b | 35.9%, 35.9% (179.6 MB/s) | 71.1%, 70.0% | yes |
| `full_edge` | a, b | 28.9%, 28.9% (144.6 MB/s) | 42.3%, 43.0% | yes |
| `full_dropped_link` | a, b | 28.2%, 28.2% (140.8 MB/s) | 51.8%, 50.8% | yes |

In `full_dropped_link` the link of camera 2 was lost from 70 ms to 100 ms. The boundaries at 100 ms and
133 ms showed it gray (frames 3 and 4), the one at 166.7 ms showed it again from the frame that began at
its first VSYNC after the relink, and camera 2 counted one invalid frame. Every camera of the drifting
scenarios ran at +100 or -100 ppm with no false gray.

## Edge view at 1080p: the miss and its fix

`full_edge` fails in view 0 only. In frames 2, 3 and 4 between 87,539 and 90,681 pixels differ from the
model, all of them on lines 560 to 975 and every one of them the view's SUBSTITUTE_COLOR:

    FAIL top full_edge: view 0 frame 2: first difference at pixel (492,560), expected Y be C 9a, actual Y 10 C f0
    view 0 frame 2 counters: underrun 67553, late skipped 62249, late discarded 30835, substituted 911280, capped 0, gray 0; model substituted 913683, capped 0, gray 0

The shortfall is not in the SDRAM channels or the cache capacity. The channels carry 28.9% of peak, and
the trace model run on the same register set with the bit-exact geometry (`svm_trace --samples geometry
--regs` of the edge case, 16 ways, pseudo-LRU, queue of 128) gives the same 0.289, a largest line
footprint of 431 blocks and no stall, with at least 5,684 cycles of slack on every line. The failing lines need 2,260 to 2,650 samples each (662 to 729 of them
second samples) and 347 to 414 blocks, which is inside the line budget of 3,703 samples and the 1,536
blocks allowed. Lines 976 to 1079 need as many samples and pass.

A second build of the same runner with the handshakes of the view 0 pipeline made readable (a Verilator
configuration file outside the repository, not kept) counted them per millisecond over frame 2. On the
failing lines geometry nearly always had a sample waiting, the tile cache held `sample_ready` low
against it in up to a third of the cycles and passed 0.67 to 0.74 windows a cycle, and the resampler
never held `window_ready` low. The refills agree with the trace model: each channel read about 180,800
words a frame besides the camera writes, 22,601 blocks in all, against the 22,668 blocks that the trace
model fetches for the two views. The stall is therefore in `svm_tile_cache` of view 0. Because it
fetches as many blocks as the trace model, the cause lies in how it accepts samples (tag pipeline,
in-order queue or refill timing) rather than in how much it fetches.

    probe ms cycles sample_blocked geometry_idle samples window_blocked windows pixels cache_idle_out
    probe 82 125000 0 60220 64780 0 64780 64780 60220
    probe 84 125000 41408 0 83592 0 83521 62716 41479
    probe 87 125000 39438 0 85562 0 85562 65062 39438

The samples are held back by set replays in the tag check. A third build of the runner at 80cc016
carried counters inside `svm_tile_cache` (a copy of the RTL under build/, not kept) and classified every
cycle in which `sample_ready` was low against a waiting sample, and every replay, over frame 2. On lines
560 to 975 of view 0 there were 308,346 such cycles. In every one of them the input buffer held 16
samples within twelve cycles of a replay. The queue never held more than 106 samples and a request store
never more than 7 requests, so the issue throttle never acted, and no sample met a set with every way
pinned. All 34,360 replays on those lines were set replays, in which a sample named another block of a
set that a sample ahead had named in the same quadrant, and in every one of them the sample ahead was
from the other camera (34,163 times the sample directly ahead). A replay held `sample_ready` low for about
nine cycles (308,346 cycles for 34,360 replays). Lines from the probe output, some fields left out:

    probe line 560 accepted 2582 blocked 1431 full 1431 thr_queue 0 thr_req 0 squash 159 sq_set 159 sq_set_cam 159 sq_pinned 0
    probe line 600 accepted 2584 blocked 1368 full 1368 thr_queue 0 thr_req 0 squash 152 sq_set 152 sq_set_cam 152 sq_pinned 0
    probe line 800 accepted 2612 blocked 0 full 0 thr_queue 0 thr_req 0 squash 0 sq_set 0 sq_set_cam 0 sq_pinned 0

The replays follow the seam. A seam pixel sends two samples from two cameras whose blocks lie far apart
in their frames, and the camera term of the set index does not keep them apart. In about one quadrant
check in 32 the two blocks share a set, and they keep sharing it while neither sample crosses into
another block. Every sample of such a stretch was replayed, hits included. Lines 520 to 975 took up to
194 replays a line (1,746 of the line's 3,703 cycles), lines 760 to 800 almost none, and lines 0 to 510
none, because they have no seam pixels. Lines 976 to 1079 took 8,400 replays, at most 132 a line,
and kept up. A count of the same rule on the bit-exact geometry of the trace model, without the cache
(a small program, not kept), gives 138 to 189 replays a line on lines 559 to 639 and 50,943 over the
frame, every one between samples of two cameras.

The trace model looks a sample up in one step and never replays, which is why it showed no stall. The
tile cache chapter lists the replay as a departure from the model, but a hit did not need it. A sample
ahead that hits changes no tag, and one that misses changes only the way that it fills. From d56ec8a a
hit in a set that a sample ahead named stands unless that sample filled the hit way, and a miss there is
still replayed, because its victim depends on stamps and tree bits not yet written. The smoke test's
reference walk still finds every victim equal to the tree walk of a cache updated one sample at a time,
and with either half of the new condition removed the smoke test fails on a wrong window word
(`-GBLOCKS=512 -GSPREAD=1 -GSEED=3`). The same probe on d56ec8a counted 68 replays and 216 held cycles
on lines 560 to 975.

`full_edge` was run again at d56ec8a with `make -f tb/tb.mk BUILD=build/frame
TB_MODEL_BUILD=build/frame/model TB_FULL_THREADS=2 TB_JOBS=2 tb-top-full_edge` in 23 min 45 s of wall
time, the runner build included, and it passes:

    full_edge: view 0: 4 frames compared, 8294400 pixels, 0 differ
    full_edge: view 0 totals: underrun 0, late skipped 0, late discarded 0, substituted 2742226, capped 0, gray 2073600
    full_edge: sdram a: worst frame 28.9% of peak, worst stripe period 42.0%, budget 70%
    full_edge: PASS top full_edge: 58 checks, 0 failures

| View 0 of `full_edge` | Before | After, d56ec8a |
|---|---|---|
| Pixels differing in frames 2 to 4 (before: run at acaa281) | 266,664 | 0 |
| Underrun, late skipped, late discarded (before: run at acaa281) | 199,802, 184,542, 89,332 | 0, 0, 0 |
| Replays on lines 560 to 975 of frame 2 (probe, before: 80cc016) | 34,360 | 68 |
| Cycles with `sample_ready` held low there (probe, before: 80cc016) | 308,346 | 216 |
| Worst frame load, channels a and b | 28.9%, 28.9% | 28.9%, 28.9% |
| Limits met | no | yes |

The change costs 279 LUT4 and 8 flip-flops in the cache (7,921 LUT4 and 6,801 flip-flops alone). Placed
alone with `flow/ooc/run.sh` at 167 MHz, the static placer and speed grade 8, the cache reached 164.88
MHz on seed 1 and 169.81 MHz on seed 2, against 173.94 and 175.07 MHz at 76b9f6d, whose cache is the
same as that of 80cc016. Seed 1 misses 167 MHz. Its worst path runs from the column select of p2 to the
bank word registers of p3 (0.57 ns logic, 5.49 ns routing), which the change does not touch.

## Rerun of the other scenarios after the fix

`full_both_views`, `full_panorama` and `full_dropped_link` were run again at 2d5d0ee, which holds the
replay fix, with `make -j3 -f tb/tb.mk BUILD=build/frame_full3 TB_MODEL_BUILD=build/frame_full3/model
TB_FULL_THREADS=2` and the three targets, in 36 min 19 s of wall time. All three pass with the same
outcome as before the fix:

| Scenario | Frames compared, view 0 / view 1 | Differ | Underrun, late skipped, late discarded | Worst frame load, a / b | Window, a / b |
|---|---|---|---|---|---|
| `full_both_views` | 4 / 4 | 0 | 0, 0, 0 | 28.2% / 28.2% | 51.8% / 50.7% |
| `full_panorama` | 4 / 4 | 0 | 0, 0, 0 | 35.9% / 35.9% | 71.7% / 70.7% |
| `full_dropped_link` | 6 / 6 | 0 | 0, 0, 0 | 28.2% / 28.2% | 51.8% / 50.8% |

The stripe-period window of the panorama reached 71.7% on channel a in this run.

## Not run or not checked

The stripe-period window is printed and not judged. It covers the whole frame, the first line fill after
the boundary included, and in the panorama it reached 71.1% of peak on channel a, which is above the 70%
that the sizing chapter allows for the aligned-stripe peak in active lines. Where in the frame that
window lay was not recorded. The ground-plane view, the capped seam case and the steep wide-band
panorama were not run at full size. Each scenario ran once, with one camera phase draw, and with the
geometry counts of a frame read across the first lines of the next. Verilator's `--threads` was measured
on the first 20 to 40 ms of `full_both_views`, side by side on the shared machine: two threads gave 1.6
to 1.9 times the single-thread rate and four threads 1.5 times. Four single-thread runs side by side finish soonest within six cores, so the target keeps
one thread (`TB_FULL_THREADS`).

At d56ec8a only `full_edge` was run again. The other three full-size scenarios were not, and neither
was the limit self-test pair of `tb-top-full`. The probe runs were stopped after frame 2 and were not
compared with the model. Before the commit, `tb-cache`, `tb/unit/cache_smoke/run.sh`, `tb-plant`,
`make lint` and the 15 scenarios of `tb-top` passed on the changed RTL, with `tb-top` at two jobs. The
smoke test's planted fault `evict` in `tb/unit/cache_smoke/faults.sh` no longer applies, because it edits
the replay condition that changed, so `faults.sh` at d56ec8a ends with one of its nine faults not
caught and fails. The other eight are caught. The fault that it stood for, a hit kept
although a sample ahead filled its way, was planted by hand in both halves of the new condition, and
the smoke test failed on a wrong window word each time. The planted fault M15 of `tests/mutants.tsv`
names line 982 of `svm_tile_cache.sv`, which moved to line 996, so the mutation check will count it as
gone. Neither file was changed here. Grade 7 was not placed after the change.

## Stripe-period window in active lines

The runner's channel check at d565bc5 counts a stripe-period window (17,776 cycles) and a half-window of
READ words (8,888 cycles) only while it lies in the active lines of view 0, and `channel_budget 70` now
judges both, the READ words against 52.0% (sizing chapter, section "Channel load window"). `full_panorama`
was run again with the runner of d565bc5 and the RTL of 99f3ef9, one scenario on two Verilator threads:

    make -f tb/tb.mk BUILD=build/frame TB_MODEL_BUILD=build/frame/model TB_FULL_THREADS=2 TB_JOBS=2 tb-top-full_panorama

It took 29 min 46 s, the runner build included, and passes with 74 checks:

    full_panorama: sdram a: worst frame 35.9% of peak, worst stripe period in active lines 47.7%, worst refill burst 21.8%, budget 70%, refill burst limit 52.0%
    full_panorama: sdram b: worst frame 35.9% of peak, worst stripe period in active lines 47.3%, worst refill burst 22.1%, budget 70%, refill burst limit 52.0%
    full_panorama: PASS top full_panorama: 74 checks, 0 failures

| `full_panorama`, channel a / b | 2d5d0ee, whole frame | d565bc5, active lines |
|---|---|---|
| Worst frame load | 35.9% / 35.9% | 35.9% / 35.9% |
| Worst stripe-period window | 71.7% / 70.7% (not judged) | 47.7% / 47.3% |
| Worst READ words over half a stripe period | not measured | 21.8% / 22.1% |
| Pixels differing, underrun | 0, 0 | 0, 0 |

The windows of 71% and more therefore lay in vertical blanking, where the caches fill their first lines
after the frame boundary. That fill is covered by the frame boundary lead, not by the window.
`full_both_views`, `full_edge`, `full_dropped_link` and the limit self-tests at full size were not run
again. The short `tb-top-limits` passed at d565bc5 and shows the window failing at a budget of 20%. The
SECOND_CAP clamp and the refill credit are not in the RTL, so this run does not cover them.

## Relinks, outages, ground and capped views (c376a2a)

Four scenarios were added to `tb-top-full` and run side by side at c376a2a, with the previous geometry
(the table-and-multiplier geometry was merged afterwards), every camera at +-100 ppm:

    make -k -j4 -f tb/tb.mk BUILD=build/full1 TB_MODEL_BUILD=build/full1_model tb-top-full_relink_phases \
      tb-top-full_outages tb-top-full_ground tb-top-full_seam_capped

The runner can now drop a link at a point of the camera's own frame (a line gap or the middle of an active
line) and bring it back at a worst phase (just after a VSYNC pulse, just before the next VSYNC, or mid-frame),
and for every outage it judges the gray and recovery bounds of the specification: gray within two output
frames of the loss, shown again within two frames of the first VSYNC with the link up, and within three of
the relink. Every frame is compared with the model as before, which shows that no spliced or torn camera
frame is shown and that every shown frame is the newest complete one within a camera period.

| Scenario | Frames compared | Differing pixels | Result |
|---|---|---|---|
| `full_relink_phases`: cameras 0, 1, 2 lost at 70 ms, back after 20 ms or more just after a VSYNC, just before one, mid-frame | 9 + 9 | 0 | pass |
| `full_outages`: cameras 0 and 1 lost for 5 ms from a line gap and from mid-line at 60 ms, cameras 2 and 3 for 34 ms at 130 ms | 9 + 9 | 0 | pass |
| `full_ground`: ground views in both views | 4 + 4 | 0 | pass |
| `full_seam_capped`: seam views capped by SECOND_CAP in both views | 4 + 4 | 0 | pass |

Recovery figures, identical in both views, in output frames:

| Outage | Gray after the loss | Shown again after the first VSYNC with the link up | Shown again after the relink |
|---|---|---|---|
| camera 0, back just after a VSYNC | 0.90 | 1.60 | 2.59 |
| camera 1, back just before a VSYNC | 0.90 | 1.21 | 1.21 |
| camera 2, back mid-frame | 0.90 | 1.39 | 1.89 |
| camera 2, 34 ms from a line gap | 0.10 | 1.39 | 2.08 |
| camera 3, 34 ms from mid-line | 0.10 | 1.56 | 2.08 |

The relink just after a VSYNC is the worst case of the three-frame arithmetic of the specification: the
camera's first VSYNC with the link up comes a whole camera frame after the relink, and it is shown 2.59
frames after the relink. The 5 ms outages are shorter than the fifth of a frame below which the runner does
not judge the bounds; the comparison shows cameras 0 and 1 gray in output frames 2 and 3 and shown again
from frame 4. No pixel underran or was late in any of the four runs. The worst stripe period in active
lines carried 47.5% of peak and the worst refill burst 22.7% (limits 70% and 52%). The 34 ms and relink
runs simulated 335 ms each in about 90 minutes on one core.

Not run: these four scenarios with the new geometry, other phases of the cameras against each other, and
outages between a fifth of a frame and 5 ms at full size.

## Table-and-multiplier geometry at full size (8411ba1 and bfda7a8)

The full-size scenarios were run again on the redesigned geometry, five side by side at 8411ba1:

    make -k -j5 -f tb/tb.mk BUILD=build/full2 TB_MODEL_BUILD=build/full2_model tb-top-full_both_views \
      tb-top-full_panorama tb-top-full_edge tb-top-full_dropped_link tb-top-full_memory_stall

`full_both_views` and `full_dropped_link` passed. `full_panorama` and `full_edge` failed in view 0 only,
with pixels substituted where the model had content:

    view 0 frame 3 counters: underrun 11795, late skipped 34917, late discarded 0, substituted 30665, capped 0, gray 0; model substituted 30799, capped 0, gray 0
    FAIL top full_edge: view 0 frame 2: first difference at pixel (1536,327), expected Y b2 C 9d, actual Y 10 C f0
    view 0 frame 2: 2073600 pixels compared, 226773 differ, cameras dropped 0

The 1080p geometry fell behind the raster and skipped pixels as late. Its issue credits came back only
when a pixel left the 32-entry pixel queue and a sample the 64-entry output queue, while the front part
takes about 47 cycles from the pixel loop to the queue and the projection 64, so by the credit loop the
unit could issue at most about 0.8 pixels and 0.87 samples a cycle. The short configuration did not show
it, because its 16-line FIFO lead hides a slow line. bfda7a8 deepens the queues to 64 and 128 (744 logic
cells and 4 EBR more, `runs/unit-area`). `full_memory_stall` of the first run did not stall, because at
40 ms the first frame with cameras had not begun and nothing was fetched; from bfda7a8 the hold starts at
80 ms. The three were run again at bfda7a8:

    make -k -j3 -f tb/tb.mk BUILD=build/full3 TB_MODEL_BUILD=build/full3_model tb-top-full_panorama \
      tb-top-full_edge tb-top-full_memory_stall

| Scenario | Commit | Frames compared | Differing pixels | Underrun, late skipped | Worst stripe period | Result |
|---|---|---|---|---|---|---|
| `full_both_views` | 8411ba1 | 4 + 4 | 0 | 0, 0 | 35.7% | pass |
| `full_dropped_link` | 8411ba1 | 6 + 6 | 0 | 0, 0 | 36.2% | pass |
| `full_panorama` | 8411ba1 | 4 + 4 | 92,684 | 32,040, 93,086 | | fail |
| `full_edge` | 8411ba1 | 4 + 4 | 679,174 | 695,487, 2,320,532 | | fail |
| `full_panorama` | bfda7a8 | 4 + 4 | 0 | 0, 0 | 47.8% | pass |
| `full_edge` | bfda7a8 | 4 + 4 | 0 | 0, 0 | 42.3% | pass |
| `full_memory_stall` | bfda7a8 | 4 + 4 | 0 outside the stall | 8,592 and 2,531, as substituted | 35.8% | pass |

In `full_panorama` at bfda7a8 the 720p view capped 684 pixels at the channel budget's clamp of 500 second
samples a line, with the RTL equal to the model. In `full_memory_stall` every refill request is held for
150 us from 80 ms; the output is back on time 0.94 lines (27.8 us) after the release in view 0 and 0.51
lines (22.6 us) in view 1, inside the one line of the specification, and the underrun counts equal the
substituted pixels:

    view 0 frame 2: memory held 150.0 us from 80000.0 us, 8592 pixels substituted, the last 0.94 lines (27.8 us) after the release
    view 1 frame 2: memory held 150.0 us from 80000.0 us, 2531 pixels substituted, the last 0.51 lines (22.6 us) after the release

Not run on the new geometry: `full_both_views` and `full_dropped_link` after the SECOND_CAP clamp and the
deeper queues, and the relink, outage, ground and capped scenarios (run at c376a2a with the previous
geometry). The edge case's refill burst reached 16.6% and the panorama's 22.1% against 52.0%.

## Relinks and outages with freshness by the camera's own period (fc6f85c)

Frame rotation now judges freshness by each camera's measured period and holds the age of a frame from
before a link loss saturated while the link is down (`runs/freshness-and-frame-resets`). The three
full-size scenarios with link losses were run side by side at fc6f85c to see that the new rule costs no
recovery time:

    make -k -j3 -f tb/tb.mk BUILD=build/full3 TB_MODEL_BUILD=build/full3_model tb-top-full_relink_phases \
      tb-top-full_outages tb-top-full_dropped_link

| Scenario | Frames compared | Differing pixels | Result |
|---|---|---|---|
| `full_relink_phases` | 9 + 9 | 0 | pass |
| `full_outages` | 9 + 9 | 0 | pass |
| `full_dropped_link` | 6 + 6 | 0 | pass |

Recovery figures, identical in both views and equal to those at c376a2a, in output frames:

| Outage | Gray after the loss | Shown again after the first VSYNC with the link up | Shown again after the relink |
|---|---|---|---|
| camera 0, back just after a VSYNC | 0.90 | 1.60 | 2.59 |
| camera 1, back just before a VSYNC | 0.90 | 1.21 | 1.21 |
| camera 2, back mid-frame | 0.90 | 1.39 | 1.89 |
| camera 2, 34 ms from a line gap | 0.10 | 1.39 | 2.08 |
| camera 3, 34 ms from mid-line | 0.10 | 1.56 | 2.08 |
| camera 2 of `full_dropped_link`, back at a set time | 0.90 | 1.39 | 2.00 |

No pixel underran or was late in any of the three runs. The 335 ms runs took 72 minutes of wall time on
one core each. The other six full-size scenarios were not run again.
