# State machines that synthesis recoded without a reset state

The netlist smoke test of the release checks (`make -f flow/release/release.mk
release-netlist`, the short configuration's `svm_core` synthesized to generic
cells by `flow/release/netlist.tcl` and run under the top-level testbench in
`seam_both_views`) was run again on the current RTL. It had last passed at
a07e41e. At 6086911 it failed with every camera gray:

    camera 0: 0 frames valid, 0 invalid, dropped from 9 output frames
    view 0: 4 frames compared, 82944 pixels, 82942 differ
    FAIL top seam_both_views: 51 checks, 8 failures

## Cause

The clk_mem side of the capture handshake (`mem_state` in `svm_capture`)
follows the camera's `alive` bit while clk_mem is in reset, so its reset branch
depends on the state itself. Yosys extracted it as a state machine, found no
reset state and recoded it one-hot. Its flip-flops power up at zero, which is
no state of the one-hot code, and every transition of the recoded machine
starts from a valid state, so it stayed at zero, clk_mem never raised `ack`
and no camera frame was captured. The whole-device synthesis does the same
(`synth_ecp5` log: "mapping auto encoding to `one-hot` for this FSM" for
each `capture.mem_state`, with no "found reset state"), so the device would
have shown every camera as dropped from power-up. RTL simulation cannot show
it, because there the zero code is `MEM_WAIT_LOW`.

The SPI slave change of 9335176 wrote its reset state as `reset ? IGNORE :
HEADER` inside the branch for reset or CS_N high, after which Yosys found no
reset state for `spi.state` either. The control unit test passed on a generic
netlist of the register file, but the machine relied on that behaviour of
the recoding alone.

Runs of the netlist smoke test, each from its own worktree:

| Commit | Result |
|---|---|
| a07e41e | pass |
| 7a80d05 | pass |
| a193d19, cbffc94 | Yosys refused the capture unit's simulation-only skew hook, no netlist |
| f410115 | fail, 0 valid camera frames |
| 6086911 | fail, 0 valid camera frames |
| with the fix below | pass, 6 or 7 valid frames a camera |

The memory side alone reproduced it in 20 s: a generic netlist of
`svm_memory` with the short parameters under `memory_test --scenario steady`
failed with "camera 1: only 0 frames valid, 8 expected" and no SDRAM write.

## Fix

`mem_state` starts from the power-up value `MEM_WAIT_LOW`, so Yosys keeps it
as a plain register ("Register has an initialization value") and its
power-up code is a state. The SPI slave takes reset in a branch of its own,
and Yosys again finds its reset state (`IGNORE`). The memory netlist then
passes steady, camera-reset-phases and fresh-relink, and the netlist smoke
test passes.

The new check `fsm-reset-states` reads the whole-device synthesis log and
fails for any extracted state machine without a reset state. On the log of
f410115 it reports the four `capture.mem_state` machines, on that of 6086911
those four and `spi.state`, and with the fix every machine has a reset state.

## Not run

The netlist smoke test runs at release only, in one scenario. The four-state
run (Icarus) elaborates without the FSM passes and passed before and after
the fix, so it cannot see this class of fault.
