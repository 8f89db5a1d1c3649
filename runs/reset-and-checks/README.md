# Short resets, the ground length, the status snapshot and the known-miss judging

Four faults outside the capture unit were found and mended together with the
tests that show them. Each test was run on the RTL of 6b4cdb6 with the new
testbench, and again on the mended RTL. The capture unit's faults have their
own record in `runs/capture-handshake`.

## Causes and fixes

The geometry unit kept each slot in `side_delay`, a ring of `LATENCY + 2`
(66) entries of distributed RAM without reset, while the projection computed.
A reset shorter than the ring left the slots written before it, and they came
out after it with their valid bit set. The output queue's senders count their
credits from the reset, so the queue later took more entries than it holds.
From 1ae94b8 the back part ignores the ring for `LATENCY + 2` cycles after any
reset, as the projection already did for its own valid chain. The other
rings, queues and delay lines of every unit were read for the same fault and
are cleared by reset or qualified by a valid bit that reset clears.

The ground length was stepped in a 48-bit accumulator that wrapped, while the
datapath chapter saturates it at 2^48 - 1. From 8691bcf the line terms come
from the saturated line point, the length is stepped in 50 bits with a 51-bit
signed difference and held at 2^48. The wider lanes first put the sign decode
of the bit count in front of a 51-bit adder, and bdac425 registers that flag
(`runs/ooc-geometry`, runs H and I).

`svm_registers` cleared its snapshot acknowledge in reset while the request
toggle of `svm_status_counters` kept its value, so the first cycle after a
reset took the last snapshot again. From d7574d4 the acknowledge follows the
synchronized request while clk_ctrl is in reset.

`run_checks.py` reported a known-fail row as a known miss whatever made it
fail. From 07079f0 each known miss lists its expected miss lines in
`tests/known_misses.tsv`, every known-fail command prints `miss:` lines and a
closing `misses: N`, and any other outcome fails.

## Runs

| Test | 6b4cdb6 | After the mend |
|---|---|---|
| `reset_board_short_pulses` (RESET_N low 10, then 45 clk_mem cycles) | stops on "svm_geometry_fifo: write to a full queue" at 3526.752 us | pass at ede2471, 2 frames of each view substituted after each pulse, then equal to the model |
| `ground_far` (ground points out to 75 m) | 492 pixels of view 0 and 312 of view 1 differ, gray where the model computes a pixel | pass at ede2471 |
| `tb-control-reset-snapshot`, seed 1 | 4 of 8 board resets and 3 DOMAIN_RESET.ctrl writes leave STICKY set (0xf04, 0x0f2) | pass, seeds 1 and 2 |
| `known-miss-judging` (32 cases) | 25 judged wrongly by the runner of 6b4cdb6 given an ignored `--known-misses` | 32 of 32 at 8736469 |

## Places read for the stale-slot fault

| Unit | Place | Outcome |
|---|---|---|
| Geometry | `side_delay` slot ring | fault, mended |
| Geometry | other rings (position, line pitch, root, camera, rank), `lens_delay`, `back_delay`, `raw_delay`, divider tags | data only, or qualified by valid flops that reset clears |
| Geometry | pixel and output queues, credits, restart, late count, events, accumulators | reset |
| Geometry | `setup_done` | now reset, so the setup engine waits for `frame_go` |
| Projection | valid chain without reset | covered by its `blank` counter over the full depth |
| Projection | simulation-only gain check chain | now cleared by reset |
| Tile cache | tag, stamp and tree RAMs | the clear sweep restarts on every reset cycle and issue waits for it |
| Tile cache | input buffer, request store, queues, response buffer, pipeline valid flags | pointers, counts and valid bits reset |
| Resampler | all stages | every valid stage gated by reset |
| Output | line FIFO write pipeline and ring, underrun Gray count, position sync, boundary, raster delays | reset, swept by a pixel reset, or Gray coded; frame toggles are never reset on either side |
| Control | counter RAM, pending counts, apply copy, two-wire start pulses, commit handshake | cleared by the first lap, reset, or four-phase on levels that both resets clear |
| Control | snapshot handshake | fault, mended |

## Not checked

The board-reset scenario covers one phase of the frame, and it needs a 10 us
refill hold after the set-up to fill the output queues; a wrong credit count
that never meets a full queue is not detected. The random-start-value case of
the register file test passed before the snapshot fix too, so the STICKY
value seen at the top level with random start values is not reproduced.
Grade 7 was not placed for the geometry unit.
