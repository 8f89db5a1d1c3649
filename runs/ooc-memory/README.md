# Out-of-context timing of svm_memory

The whole memory side (`svm_memory`, four capture units, four link monitors,
frame rotation, two arbiters and two SDRAM controllers) is synthesized with
`read_slang` and `synth_ecp5 -nowidelut` at full size and placed and routed
with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --out-of-context`).
clk_mem is constrained to 167 MHz and each cam_pclk to 96 MHz through the
pre-pack script `clocks.py`, because `flow/ooc/run.sh` takes a single
frequency for every clock. The stripe RAM instantiates DP16KD under the
`SYNTHESIS` macro, so synthesis reads the primitive's port list
(`rtl/cache/dp16kd_blackbox.sv`) first.

```
runs/ooc-memory/run.sh build/<name>/ooc-memory 8 1 2 3
runs/ooc-memory/run.sh build/<name>/ooc-memory 7 1
```

The script places and routes the seeds side by side and prints PASS only
when all five clocks meet their targets. It printed FAIL for the grade 7
run below. The steps of this round were run with the same commands from a
working folder, before the script existed.

## Result

clk_mem meets 167 MHz at grade 8 on seeds 1, 2 and 3, and the camera domains
meet 96 MHz on every run. At grade 7, clk_mem reaches 150.49 MHz on seed 1
and misses the target.

| Run | Grade | Seed | clk_mem | cam_pclk, worst of four |
|---|---|---|---|---|
| before this round | 8 | 1 | 110.94 MHz FAIL | 114.22 MHz PASS |
| before this round | 8 | 2 | 108.37 MHz FAIL | 116.59 MHz PASS |
| after all fixes | 8 | 1 | 173.94 MHz PASS | 132.00 MHz PASS |
| after all fixes | 8 | 2 | 170.59 MHz PASS | 127.99 MHz PASS |
| after all fixes | 8 | 3 | 168.38 MHz PASS | 134.59 MHz PASS |
| after all fixes | 7 | 1 | 150.49 MHz FAIL | 113.51 MHz PASS |
| after the functional fixes | 8 | 1 | 179.08 MHz PASS | 146.11 MHz PASS |
| after the functional fixes | 8 | 2 | 170.68 MHz PASS | 136.05 MHz PASS |

The last two rows come from the round below. Seed 3 and grade 7 were not
placed again after it.

The "before" rows were placed from the netlist of the commit that first
added the memory side, in the same flow. They differ from the last rows of
the first round below (106.62 and 109.82 MHz), and the cause of the
difference was not examined.

```
ERROR: Max frequency for clock     'clk_mem': 110.94 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source channel[0].arbiter.command_address_TRELLIS_FF_Q_18.Q
Info: Max frequency for clock     'clk_mem': 173.94 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source camera[2].capture.mem_running_TRELLIS_FF_Q.Q
Info: Max frequency for clock     'clk_mem': 170.59 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source camera[2].capture.buffer_full_TRELLIS_FF_Q_1.Q
```

## Functional fixes

Four functional faults were fixed in the RTL: the reset handshake between a
camera domain and clk_mem, the SDRAM pin values before the first reset, the
grant wait of a frame start that finds no free buffer, and a time-out on the
wait for written locks. The first placement of the fixed netlist failed on
seed 2.

```
ERROR: Max frequency for clock     'clk_mem': 162.73 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source camera[1].link_monitor.link_event_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.14 Source camera[1].capture.active_slot_TRELLIS_FF_Q_1.CE
```

The late grant excluded a frame that was being made invalid in the same
cycle, which put the whole invalidate term (link event, overflow, descriptor
checks) in front of the grant and the enable of active_slot. The grant now
reads registers only. A grant that meets an invalidation is sent together
with the abandon, and frame rotation takes an abandon with an open as a
cancelled open.

| Run | Seed | clk_mem | Worst clk_mem path |
|---|---|---|---|
| before the functional fixes | 2 | 170.59 MHz PASS | capture buffer_full to the arbiter pick |
| grant gated by the invalidation | 1 | 170.56 MHz PASS | not examined |
| grant gated by the invalidation | 2 | 162.73 MHz FAIL | link_event, invalidate, grant, active_slot enable |
| grant from registers only | 1 | 179.08 MHz PASS | link_event to frame_abort (5.58 ns) |
| grant from registers only | 2 | 170.68 MHz PASS | writer_state to the block_column reset (5.86 ns) |

The fixed netlist has 3,592 LUT4, 1,001 CCU2C, 64 DPR16X4 (5,722 LUTs),
3,527 flip-flops and 40 EBR, 156 LUTs and 32 flip-flops more than before.
Grade 7 and seeds other than 1 and 2 were not run in this round.

## Steps of this round

Each group of fixes was placed on seeds 1 and 2 at grade 8 before the next
one. nextpnr reports one worst path per clock, so each step shows the next
path only after the previous one is gone.

| Step | Change | Seed 1 | Seed 2 | Worst path after the step |
|---|---|---|---|---|
| 0 | none | 110.94 | 108.37 | arbiter command address, row compare, command choice, bank waits |
| 1 | controller choice from registered lookahead | 116.13 | 122.23 | stripe RAM EBR output, bank multiplexer, block buffer |
| 2 | stripe RAM banks with a fabric register per EBR | 145.60 | 125.61 | writer buffer_full, arbiter choice, chosen address and ready |
| 3 | arbiter choice registered one cycle ahead | 160.26 | 156.37 | EBR output to its fabric register (4.26 ns clock-to-out, 1.98 ns route), capture frame checks |
| 4 | EBR output registers (DP16KD `OUTREG`) | 139.16 | 158.00 | capture descriptor checks to frame_abort, controller wait loads |
| 5 | descriptor and line count checks registered | 153.05 | 155.74 | copy start condition, capture line count |
| 6 | filling flag per channel buffer, registered mem_running | 156.96 | 148.85 | block channel from the descriptor to the copy start |
| 7 | block channel kept in a register | 163.67 | 162.55 | controller refresh choice to wait loads, capture body window |
| 8 | per-bank choice flags, line edge registered | 156.54 | 157.80 | frame rotation free slot to the descriptor row check |
| 9 | descriptor checks for both outcomes of an open | 161.66 | 163.72 | free slot and descriptor checks to frame_abort |
| 10 | refused opens kept out of frame_abort | 172.41 | 165.81 | frame rotation free slot to the capture open |
| 11 | free slot offered from a register | 173.94 | 170.59 | capture arrival to descriptor check, writer request to arbiter pick |

Figures are clk_mem in MHz. Steps 4 and 8 lost frequency. In step 4 the
fabric registers of step 2 went away and the next paths, already close to
6 ns, were placed worse. The worst path of step 8 was one that step 5 had
made, from the open of a frame into the row check, and step 9 removed it.

## Causes and fixes

The SDRAM controller chose its command from the arbiter's command register
through the bank multiplexer, the row compare and every bank wait, and
loaded the waits through a maximum in the same cycle. The choice now reads
only registers. Per-bank flags for the first burst, a precharge and an
activate, and the flags for a refresh, are computed two cycles ahead from
the row compare and waits that are at most two. Any command, and any change
of the offered command, blocks the choice for two cycles, so the flags are
exact whenever they are used. The waits are loaded without the maximum, the
counters count down, the write data pop is a register, the head and burst
banks have one-hot copies, and per-port response valid and last leave the
controller from registers. Simulation assertions check every load and every
command chosen against the waits of that cycle. The smoke test shows the
cost: commands waited 157,086 and 157,156 cycles in total on the two
channels, against 154,551 and 154,572 before (1.6% and 1.7% more), with the
same bursts and activates within 0.1%.

The stripe RAM was inferred as 5120 by 32 bits in ten EBRs behind a bank
multiplexer. An EBR without its output register has a clock-to-out of
4.26 ns in the timing model, which left no time for the multiplexer. Each
bank half is now one EBR of 1024 by 16 bits. Step 2 put a fabric register
behind each EBR, but the route to it still took 1.98 ns (step 3). The
DP16KD instances now use their own output register, which synthesis does
not infer, so they are instantiated under `SYNTHESIS`. Their pins follow
what synthesis connects for an inferred block of 1024 by 16 bits, with
`REGMODE_B` set to `OUTREG`. The capture unit waits one cycle more for the
data.

The arbiter's round robin ran from the writers' buffer flags through the
priority to every ready and to the chosen address. The pick is now
registered every cycle and taken in the next one if the chosen register is
empty and the requester still asserts valid.

In the capture unit, the frame checks ran from next_row, active_tag and
line_count through the compares to frame_abort, and the tile writer's copy
start ran from the descriptor through the channel compare. The tag and row
checks are now made when the descriptor is taken, for both outcomes of an
open in that cycle. The line count and body window compares are registered
from their next values, the channel of the current block is a register that
toggles with the block column, and each channel buffer has a filling flag.
The line edge is registered, which moves every line start one cycle later
alike. A refused open no longer feeds frame_abort, because a frame is never
active when an open is decided (a simulation assertion checks this).
Assertions compare each registered check with the plain compare in every
cycle it is used.

Frame rotation's free slot was combinational from the slot states into the
capture unit's open. It is now offered from a register. A slot can only
join the free set from one cycle to the next, except by an open of the same
camera a frame later, so the offer is still free when it is taken. Rotation
marks the slot that the capture unit saw, and an assertion checks at every
open that it is free.

## Resources

| Netlist | LUT4 | CCU2C | DPR16X4 | LUTs | FF | EBR |
|---|---|---|---|---|---|---|
| before this round | 3,677 | 1,036 | 64 | 5,877 | 3,313 | 40 |
| after all fixes | 3,466 | 986 | 64 | 5,566 | 3,495 | 40 |

LUTs count LUT4 plus two per CCU2C and two per DPR16X4. The controller lost
160 LUTs (658 to 498 when synthesized alone) with the maximum and the wait
compares, and the capture unit gained 10 (710 to 720). The registered flags
and copies add 182 flip-flops.

## First round

The first netlist had a MULT18X18D on the arbiter's path, from
`svm_pkg::block_sdram_address()` applied after the request mux, and two more
in each capture unit from the stripe RAM line base. The arbiter maps the
chosen request with adders one cycle later (a simulation assertion compares
the result with the package function), and the line base is a table of eight
constants. The controller's commands pass one stage register before the pins,
the capture unit's descriptor check is registered, and the arbiter chooses
only into an empty register.

| Run | Seed | clk_mem | cam_pclk, worst of four |
|---|---|---|---|
| first netlist | 1 | 69.08 MHz FAIL | 106.01 MHz PASS |
| after arbiter, capture and stripe address fixes | 1 | 91.12 MHz FAIL | 115.09 MHz PASS |
| after arbiter, capture and stripe address fixes | 2 | 90.87 MHz FAIL | 104.32 MHz PASS |
| after the arbiter choice is decoupled from the controller | 1 | 106.62 MHz FAIL | 108.90 MHz PASS |
| after the arbiter choice is decoupled from the controller | 2 | 109.82 MHz FAIL | 122.94 MHz PASS |

## Not checked

Grade 7 misses 167 MHz. Its worst path on seed 1 runs from a capture unit's
next_row through the row increment to the descriptor check (6.19 ns of
logic and routing). Seed 4 was not run, and seed 3 passed with 0.05 ns of
slack. Hold was not examined separately. Cross-domain paths are not
constrained, and nextpnr's `set_false_path` does nothing, so the descriptor
crossing's one-period bound is not shown by these runs. The DP16KD pin
connections were compared with synthesis of an inferred block but not
simulated, because the smoke test runs the behavioural model of the stripe
RAM. A synthesis run without `SYNTHESIS` infers the stripe RAM without
output registers, the structure of step 3, whose EBR path limited clk_mem to
160.26 MHz.

## Capture handshake mend (c11c043)

The capture unit's reset handshake, held VSYNC, line interval check and the
link monitor's wider VSYNC window (`runs/capture-handshake`) changed the
capture and link monitor logic. Seeds 1 to 8 at grade 8 were placed for the
RTL before the mend (a193d19, whose extra lines exist only in simulation),
for the first mended netlist (cbffc94) and for the final one (c11c043),
with `runs/ooc-memory/run.sh` in four seeds at a time.

| Seed | Before (a193d19) | cbffc94 | c11c043 |
|---|---|---|---|
| 1 | 171.73 PASS | 171.56 PASS | 168.89 PASS |
| 2 | 172.24 PASS | 160.64 FAIL | 164.37 FAIL |
| 3 | 168.49 PASS | 170.68 PASS | 167.31 PASS |
| 4 | 168.18 PASS | 159.85 FAIL | 169.87 PASS |
| 5 | 173.67 PASS | 166.39 FAIL | 168.95 PASS |
| 6 | 174.67 PASS | not run | 159.62 FAIL |
| 7 | 162.84 FAIL | not run | 177.37 PASS |
| 8 | 158.78 FAIL | not run | 167.50 PASS |

Figures are clk_mem in MHz. The cbffc94 netlist failed on seed 2 through the
invalidation of a frame (mem_running and interval_bad to the reset of
frame_abort and drop_waiting, 6.22 ns) and on seed 4 in the SDRAM
controller. c11c043 makes the frame invalid from a register one cycle after
clk_mem stops, drops the mem_running gate from the toggle compares of the
invalidation and registers the link monitor's period compares. Its two
failing seeds fail in the tile writer:

```
seed 2: writer_state to block_column LSR, 6.08 ns (1.76 ns logic, 4.32 ns routing)
seed 6: buffer_full to copy_word LSR, 6.26 ns (1.76 ns logic, 4.50 ns routing)
```

Before the mend the failing seeds were the writer's buffer_full to the
arbiter's grant (seed 7) and a stripe RAM output to the block buffer
(seed 8). The unit is at the edge of 167 MHz on either netlist, with the
worst of eight seeds at 158.78 MHz before and 159.62 MHz after.

| Netlist | LUT4 | CCU2C | DPR16X4 | LUTs | FF | EBR |
|---|---|---|---|---|---|---|
| c11c043 | 3,652 | 889 | 64 | 5,558 | 3,271 | 40 |

Grade 7 was not placed in this round.
