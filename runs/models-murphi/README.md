# Protocol model run

`make model` on 2026-12-20 at commit of this record, on the development machine with other jobs sharing it.
Both models finished exploring with no error, and the self-test caught each of its ten planted bugs.

| Model | States | Rules fired | Time |
|---|---|---|---|
| frame rotation (1 camera, 3 buffers, 2 views) | 2,228,298 | 8,846,736 | 22 s |
| tile cache (2 quadrants, 1 set of 2 ways, queue of 2, 2 channels) | 2,412,674 | 8,311,587 | 57 s |

The first tile cache model (refill start delay of 0 to 2 cycles, a liveness property and a progress
counter) passed 300 s with more than 15 million states and was cut down to a start delay of 0 to 1
cycle with deadlock freedom checked by rumur's deadlock detection; the protocol chapter gives the
argument and what the cut model leaves out.

Three counterexamples came up while the frame rotation model was written, each now a rule of the
protocol chapter (FR-1 event order per camera, FR-2 event FIFO of three, FR-6 grant waits for the
release) and a directed RTL test there. The RTL differs from FR-6: a VSYNC that finds no free buffer
is counted invalid rather than waiting, which is listed in the known issues. The tile cache RTL's
forwarding and replay pipeline is not covered by the model.

## Tile cache model with group stamps (e63abc5)

The cache's stamps were cut to the group of 16 samples, so the tile cache model was extended to
choose its victims by the same rule. Each way carries its stamp as an age in groups behind the issue
count, with groups of two samples counted modulo three, and the pin counts stay for the invariants.
A new invariant checks that every way with queued users is pinned by its stamp. The model was run
alone on three threads, while other jobs shared the machine:

    make -C protocols OUT=$PWD/build/model TIMEOUT=1500 \
      RUMUR_FLAGS="--colour off --deadlock-detection stuttering --threads 3" check-tile_cache

| Model | States | Rules fired | Time |
|---|---|---|---|
| tile cache with stamps (2 quadrants, 1 set of 2 ways, queue of 2, 2 channels) | 17,816,514 | 59,048,355 | 1,237 s |

No error was found and every cover was hit, among them "stamp pins a way that no queued sample
names" (6,359,824 times). The model is seven times larger than without stamps, so `make model` now
allows 1,800 s a model. A first run with groups counted modulo four, and without the term below, was
stopped by the 300 s limit at about 8 million states with no result.

The first stamp rule of the cache had no term for an empty queue. Working out the rule for the model
showed that its window of groups is never empty, so that a miss in a set whose stamps all lay in the
current group would wait for ever once the queue had drained. The term was added to the cache and
the model before the run above. The six tile cache self-tests were run on the extended model:

| Fault | Report | States | Time |
|---|---|---|---|
| replace_pinned_way | invariant "queued block not held" | 106 | 0 s |
| flush_with_queued_samples | flush with a pinned way | 252,466 | 32 s |
| present_on_first_word | sample reads a word never refilled | 130,658 | 9 s |
| miss_request_dropped | deadlock | 3,128 | 0 s |
| pin_skips_issue_group (new) | invariant "stamp rule misses a queued way" | 1 | 0 s |
| pin_when_empty (new, the rule without the term) | deadlock | 2,249,084 | 129 s |

`pin_when_empty` on one thread had not reached the deadlock after 8.3 million states and 1,358 s
and was stopped, so it now runs on two threads. The frame rotation model and its six self-tests did
not change and were not run again. The model still leaves out the cache's tag pipeline and replay,
the one-cycle-old counts of stage m and the retire at the bank read rather than at the queue exit.

## Frame rotation against the measured period (2026-12-22)

Frame rotation now judges freshness by the camera's own period as the link monitor last judged it,
plus the guard, and by the top of the link window until the first period of a link is judged. The
model was changed to match: a camera picks a period of 2, 3 or 4 ticks when its link comes up and
keeps it while the link is up, the link is up from the first VSYNC, the measured period is the
VSYNC-to-VSYNC interval, unknown until the second VSYNC and cleared at a link loss, and the
property compares a shown frame's age with the period the camera sends. The guard is zero ticks,
because in the model a frame ends exactly one tick after its VSYNC.

The first run with the rule as first written failed the freshness property: a frame from before a
link loss was shown after the link returned at another phase, older than the camera's period,
because the window top stood in for the unknown period. In cycles that frame can be up to the window
width plus the guard (about 6,092 cycles at full size) past its period. The rule FR-9 was added,
in the model and in `svm_frame_rotation`: the age of the newest frame is held saturated while the
link is down. The rule as first written stays as the planted fault `age_kept_at_link_loss`.

    make -C protocols OUT=$PWD/build/model \
      RUMUR_FLAGS="--colour off --deadlock-detection stuttering --threads 4" check-frame_rotation

| Model | States | Rules fired | Time |
|---|---|---|---|
| frame rotation before (f410115) | 2,228,298 | 8,846,736 | 22 s |
| frame rotation after (5ba554b) | 3,824,290 | 14,879,672 | 37 s |

No error, and every cover was hit. The eight frame rotation self-tests were run one by one
(`make -C protocols OUT=$PWD/build/model selftest-<fault>`):

| Fault | Report | States |
|---|---|---|
| fresh_limit_nominal | healthy camera marked dropped | 107,991 |
| fresh_limit_late | shown frame ended too long ago | 127,718 |
| period_kept_at_link_loss (new) | healthy camera marked dropped | 351,522 |
| age_kept_at_link_loss (new) | shown frame ended too long ago | 86,010 |
| release_before_drain | view reads a buffer that is not fully written | 127,639 |
| relock_releases_lock | view reads a buffer that is not fully written | 165,051 |
| grant_ignores_release | no free buffer at frame start | 298,733 |
| read_start_ignores_failure | liveness "time advances" violated | 2,609,294 |

Not run: the tile cache and capture handshake models and their self-tests, which this change does
not touch. Left open: the model does not show that the limit before the first measurement must be
the window top (a limit of 3 ticks passes as well), the guard and the jitter between VSYNC and frame
end are not modelled, and the link window check and time-out are left out, so a camera that stops
sending is modelled as a link loss.
