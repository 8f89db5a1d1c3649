# Capture crossing, whole-line cameras and the camera reset

Four faults of the capture unit and the link monitor were mended together,
because they meet in the same handshake and the same frame checks:

- the reset handshake took a cleared toggle as an event when `alive`
  resolved later than the toggle at clk_mem,
- a VSYNC in the first camera cycles after a camera reset was lost,
- a change of `vsync_low` was judged as a camera period and raised a link
  event,
- frame validity and the VSYNC window together accepted only a camera with a
  partial line in every frame.

## Causes and fixes

The camera side cleared its VSYNC, line, overflow and stripe toggles in the
cycle that `alive` fell, and clk_mem ignored toggles only while it saw
`alive` low. Both bits pass separate synchronizer flops, so a toggle that
resolved one cycle before `alive` was taken as the arrival of a half that
never came, and the writer then waited for good. The toggles are now never
cleared. clk_mem follows them only while `ack` is high and takes their values
as its reference when `ack` rises, and it sets its release toggles equal to
the completion toggles in that cycle. The camera side runs only once it sees
`ack` high and the release toggles equal to its completion toggles. `alive`
now comes from a register.

Writing the protocol model (`protocols/capture_handshake.m`) found two more
hazards of the handshake. An `ack` pulse that clk_mem raised for an `alive`
pulse that a camera reset cut short could reach the camera side after its
low phase and let it run while clk_mem had stopped. The low phase now
restarts while `ack` is seen high and lasts 16 cycles. A clk_mem reset in the
cycles after `ack` rose could end the pulse before the camera side saw it,
and both sides then waited for each other. The camera side now repeats its
low phase after 256 cycles of waiting.

A VSYNC before the handshake completes is held and starts its frame when the
camera side runs, unless a line begins first. CAM_CONFIG is now applied in
reset as well. Without that, a held VSYNC of a camera with `falling_edge` set
came from the noise of the other lane and started a false frame in the first
unit test run of the hold. A held VSYNC and one that applies a new
`vsync_low` are marked untimed, and the link monitor does not judge the
interval that they start.

Frame validity no longer compares the body of a frame with
`(CAMERA_HEIGHT - 1) * LINE_PERIOD_NOMINAL`. Every line interval is compared
with the frame's first interval within `GUARD_CYCLES`. The VSYNC window is
widened by half of the longest line (2,605 cycles at full size), so that a
camera with whole lines at 30 frames a second passes at either drift limit.

## Runs

The memory unit test was run from a working copy of
`tb/unit/memory/memory_test.cpp` that passes its command line to Verilator
and, in a second copy, builds the full-size configuration with camera
formats from the environment. The before column is the RTL at a193d19 (the
skew hook alone), the after column the RTL of this change.

| Run | Before | After |
|---|---|---|
| `camera-reset-phases`, no skew | pass | pass |
| `camera-reset-phases`, `alive` 1 to 3 cycles later than the toggles (6 of the 16 delay pairs) | camera 1 lost at its fourth reset and not shown again | pass |
| `camera-reset-phases`, `camera-reset`, `memory-reset`, each with all 16 delay pairs from 0 to 3 | 6 of 48 fail, those above | 48 pass |
| `camera-reset-vsync`, release 0 to 10 edges before the VSYNC | frame not published | published |
| `camera-reset-vsync`, release 11 to 30 edges before the VSYNC | published | published |
| other short scenarios (steady, flood, four splices, camera-reset, memory-reset) | pass | pass |
| full size, 833 lines of 2,880 and 2,881 byte clocks, +-100 ppm, 5 output frames | cameras never shown | every camera shown from the third boundary |
| full size, 840 lines of 2,857 and 832 of 2,885 byte clocks, +-100 ppm | cameras never shown | every camera shown from the third boundary |
| short, camera 0 VSYNC one line wide and active low, `vsync_low` set at 1.9 ms | link lost, 2 more drops | no link event, no frame lost |

```
before: FAIL memory camera-reset-phases: camera 1: not shown at the three boundaries after its reset ended at 4.483 ms
before: FAIL memory camera-reset-vsync: camera 0: the frame whose VSYNC came in the first cycle after the reset was not published (0 frames counted valid since)
before:   66.67 ms  boundaries 2  shown 0  link 8  valid 1 1 0 0  invalid 0 0 1 1  dropped 1 1 1 1
after:   166.67 ms  boundaries 5  shown f  link f  valid 4 4 4 4  invalid 0 0 0 0  dropped 1 1 1 1
```

The full-size runs also fail the working copy's own check that CAM_PERIOD is
within 15 cycles of the nominal period, because these cameras are not at the
nominal period. That check belongs to the short configuration.

The memory unit test of the test branch (merged at 21099ab) was then run
against the RTL before the mend (a193d19) and against c11c043:

| Target | Before | After |
|---|---|---|
| `tb-memory` (9 scenarios), `tb-memory-memory-reset` | pass | pass |
| `tb-memory-camera-reset-alive-1`, `-alive-2` | fail, 7 failures each | pass |
| `tb-memory-camera-reset-event-1`, `-event-2` | pass | pass |
| `tb-memory-camera-reset-vsync` (leads 0 to 12) | leads 0 to 10 not published | pass |
| `tb-memory-polarity-change` | link lost, frame 7 not published (3 failures) | 1 failure, see below |
| `tb-memory-whole` (three formats at both drift limits) | all 6 fail, link lost or no frame published | 6 pass |
| `tb-memory-held-line` | not run | pass |
| `tb-plant` | not run | 3 caught |

`tb-memory-polarity-change` still fails once after the mend:

```
FAIL memory polarity-change: output frame 7 camera 0: shows camera frame 6, newest complete frame is 4
```

Frame 6 starts at the VSYNC that applies the new polarity. It is captured
whole, its blocks match camera frame 6 and it is shown at the next boundary.
The scenario leaves frames 5 and 6 to its directed checks, which pass, but
the general judgement of the testbench does not count them as candidates and
so takes frame 4 as the newest complete frame. The directed checks (no link
loss, the link up at the second VSYNC, frames 7 and 8 published, at most one
frame invalid) pass.

A first timing change of c11c043 registered the link monitor's time-out from
the current timer value. `splice` and `splice-long` then failed, because the
stale time-out dropped the link again in the cycle after a relink:

```
FAIL memory splice: camera 2: shown again 3 output frames after the first VSYNC with link up
```

The time-out is now registered from the next timer value and both pass.
The timing of the memory unit is recorded in `runs/ooc-memory`.

The protocol model passed with 18,754,244 states in 1,459 s on four
threads. Its planted faults were caught: the toggles cleared as before
(98,894 states, 17 s), a low phase of 3 cycles (391,664 states, 61 s),
both on one thread, and no repeat of the low phase with one reset
(6,867,252 states, 519 s on four threads, and 1,960 s on one thread in a
first run).

## Not checked here

A camera whose whole-line period lies above the freshness limit of frame
rotation (4,167,099 cycles) but inside the new window is marked dropped at
some boundaries. The full-size runs above are five output frames long and
did not reach such a boundary. The handshake constants rest on the crossing
delays derived in the memory chapter and were not measured in a routed
design.
