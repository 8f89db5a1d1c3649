# Tile cache, out-of-context timing at 167 MHz

The tile cache (`svm_tile_cache`) is placed and routed alone on the
LFE5U-85F, CABGA554, with `nextpnr-ecp5 --out-of-context`, at 167 MHz on
seeds 1 and 2 side by side. Runs 1 to 4 used 2,048 blocks in 8 ways and a
queue of 64. From run 5 on the cache has the trace model's sizing (16 ways,
32 sets per quadrant, queue of 128). Runs 1 to 6 missed the target, the last
of them (run 6h) at 159.13 and 156.10 MHz. Run 7 made the cache smaller and
meets 167 MHz at speed grade 8 on both seeds with the static placer (173.94
and 175.07 MHz at 76b9f6d). It misses it at grade 7 (154.75 MHz). Run 8
shortened the stamps to bring the cache towards its area ceiling of 10,000
logic cells. It packs into 13,739 logic cells, against 15,099 at d56ec8a, and
reaches 177.34 and 181.42 MHz at grade 8 and 159.69 and 160.26 MHz at grade 7
(e63abc5).

The runs were made with the flow in `flow/ooc/`:

    flow/ooc/run.sh build/cache3/ooc8 svm_tile_cache 167 1 rtl/svm_pkg.sv \
      rtl/cache/dp16kd_blackbox.sv rtl/cache/svm_tile_cache_bank.sv \
      rtl/cache/svm_tile_cache_channel.sv rtl/cache/svm_tile_cache_queue.sv \
      rtl/cache/svm_tile_cache.sv

and the same command with seed 2, `PLACER=static` and `SPEED=7`. Runs 1 to 4
were made in `build/cache/`, run 5 in `build/cache2/` and run 6 in
`build/cache3/`. After run 6h only comments changed in the RTL. The placement
picture `placement-seed1.png` was drawn from nextpnr's `--placed-svg` output
of the run 6h seed 1 run by `flow/ooc/placement_png.py`.

## Results

| Run | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | first RTL, tag check in one decide stage | 93.39 MHz | not run | decide stage to request store write, 16 LUT levels (2.19 ns logic, 8.51 ns routing) |
| 2 | tag check split into match, prepare, decide and write stages | 113.12 MHz | 119.79 MHz | data bank EBR output to flip-flop (4.26 ns clock-to-out, 4.28 ns routing) |
| 3 | data banks instantiated with the EBR output register | 113.66 MHz | 109.53 MHz | `window_valid` to pipeline enable to queue read enable (7.25 ns routing) |
| 4 | skid register at the output, queue read-ahead independent of pop | 119.27 MHz | 118.98 MHz | queue EBR output to flip-flop (4.10 ns clock-to-out, 3.92 ns routing) |

Lines from the run 4 seed 1 report:

    ERROR: Max frequency for clock 'clk': 119.27 MHz (FAIL at 167.00 MHz)
    clk-to-q 4.10 4.10 Source queue.storage.0.3.DOA4
    routing  2.67 6.77 Net queue.storage.0.3_DOA4[1] (22,70) -> (22,31)
    Total LUT4s:      8105/83640     9%
    Total DFFs:       5796/83640     6%
    DP16KD:             84/   208    40%

## Cause and fix

In run 1 the hit test, the victim choice, the replay decision and the request
allocation all sat in one cycle. The fix keeps only the merge with the
sample one cycle ahead in the decide stage. The older samples are merged and
the victim is chosen one stage earlier, and the writes, the requests and the
queue push are registered after the decision. The hazard window grew to five
samples, which the merge covers (see the reference manual, section "Tile
cache and prefetcher", Structure).

From run 2 on, the limit is the block RAM. An inferred DP16KD has no output
register, so its 4.1 to 4.3 ns clock-to-out leaves under 2 ns for routing to
the next flip-flop, and the EBR columns lie far from the logic. Run 3 put the
data banks (64 of the 84 EBR) on their own output register by instantiating
DP16KD with `REGMODE_B` set to `OUTREG`. That moved the worst path to the
output stall, which run 4 broke with a skid register. The remaining worst
paths are the queue EBR and, next in the list, the tag EBR, both still
inferred without the output register.

## Run 5: trace model sizing, tags in LUT RAM

Run 5 places the cache as the trace model sizes it: 16 ways, 32 sets per
quadrant, the additive set index, tree pseudo-LRU and a queue of 128. The
tags, stamps and tree bits moved to LUT RAM, and the queue is read through
the EBR output register. The command is the run 4 command with the build
folder `build/cache2/ooc1`, on seeds 1 and 2 side by side, then
`PLACER=static` on seed 1 (`build/cache2/ooc2`) and `SPEED=7` on seed 1
(`build/cache2/ooc3`).

| Run | Placer, grade | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 4 | heap, 8 | 119.27 MHz | 118.98 MHz | queue EBR output to flip-flop (4.10 ns clock-to-out, 3.92 ns routing) |
| 5 | heap, 8 | 104.56 MHz | 109.66 MHz | stage m merge into the tree bits of stage p (seed 1), stage d victim choice to `e_way` (seed 2) |
| 5 | static, 8 | 108.87 MHz | not run | stage d victim choice from `e_way_number` to the one-hot `e_way` (2.26 ns logic, 6.24 ns routing, 12 levels) |
| 5 | heap, 7 | 93.16 MHz | not run | the same stage d path (2.64 ns logic, 7.30 ns routing) |

Lines from the run 5 seed 1 report:

    ERROR: Max frequency for clock 'clk': 104.56 MHz (FAIL at 167.00 MHz)
    clk-to-q 0.40 0.40 Source written_2_TRELLIS_FF_Q_92.Q
    routing  3.78 6.59 Net m_forward_LUT4_Z_15_D[1] (27,35) -> (72,4)
    setup    0.00 9.56 Source p_tree_TRELLIS_FF_Q_27.DI
    Total LUT4s:     15923/83640    19%
    DP16KD:             68/   208    32%
    TRELLIS_RAMW:      725/ 10455     6%

The EBR paths are gone from the top of the list. The worst path now runs
through the merge logic, in nine LUT levels with 1.62 ns of logic and
7.54 ns of routing on seed 1 (1.44 ns and 7.27 ns in eight levels on seed 2).
The route that crosses the device (3.78 ns) comes from a merge signal that
the tree bits, the pins and the forward of one quadrant share. The LUT RAM
and the merge logic of each quadrant are spread widely, so these stages need
fewer levels and less fan-out.

Utilisation from `synth_ecp5 -nowidelut` for run 5:

| Cell | Run 4 | Run 5 |
|---|---|---|
| LUT4 | 7,063 | 10,153 |
| TRELLIS_FF | 5,796 | 7,018 |
| DP16KD | 84 | 68 |
| TRELLIS_DPR16X4 | 53 | 725 |
| CCU2C | 362 | 710 |

The 68 EBR are 64 for the data and 4 for the queue. The 725 LUT RAMs are 640
for the tags and stamps, 32 for the tree bits and 53 for the request stores.
nextpnr counts 15,923 LUT4 after packing, because every LUT RAM takes LUT
sites of its own.

## Run 6: forwarding and replay in the tag check

Run 5 failed in the tag pipeline. Its worst paths merged the results of the
five samples in flight into the tags, pins and tree bits read for a sample,
in nine to twelve LUT levels with 6 to 7.5 ns of routing:

    seed 1, stage m merge into the tree bits
    clk-to-q  0.40  0.40 Source written_2_TRELLIS_FF_Q_92.Q
    routing   3.78  6.59 Net m_forward_LUT4_Z_15_D[1] (27,35) -> (72,4)
    setup     0.00  9.56 Source p_tree_TRELLIS_FF_Q_27.DI
    seed 2, stage d way number to the one-hot way
    clk-to-q  0.40  0.40 Source e_way_number_TRELLIS_FF_Q_7.Q
    routing   1.77  2.16 Net d_passes_LUT4_Z_1_B[2] (64,23) -> (69,4)
    setup     0.00  9.12 Source e_way_TRELLIS_FF_Q_30.M

The cause is the merge itself. The decision for a sample waits for the
decision of the sample one ahead, so the tree walk, the victim choice and
the decoding of the way all sat in one cycle, and every merge signal fanned
out to the tags, pins and tree bits of a quadrant. Run 6 removes the merge.
Stage r compares set and block with the five samples ahead, and a sample
that names the same block as one of them takes its way, which comes as a
registered one-hot vector. A sample that names another block of one of
their sets is replayed, so every other hit and victim comes from a set that
no sample in flight has changed. The tree bits moved to one LUT RAM per node
with a write on the touched path only, because a forwarded hit reads a tree
older than the touch ahead of it. Stage m now holds only the per-way compares,
stage p the walk and the lowest invalid way, and stage d a one-hot choice.
The tag and stamp reads stay registered.

Each later step took the worst path of the run before it:

| Run | Build folder | Change | Seed 1 | Seed 2 | Worst path after the change |
|---|---|---|---|---|---|
| 5 | `build/cache2/ooc1` | before | 104.56 MHz | 109.66 MHz | stage m merge (seed 1), stage d victim to `e_way` (seed 2) |
| 6a | `build/cache3/ooc1` | forwarding and replay, one-hot ways, tree per node, two-entry output buffer, registered tag writes | 118.26 MHz | 119.89 MHz | clear sweep start into the stage f write registers (seed 1), bank EBR output to the window rotation, 4.95 ns routing (seed 2) |
| 6b | `build/cache3/ooc2` | fabric register p3 behind the EBR, sweep state in flip-flops | 122.84 MHz | 129.42 MHz | arrival count to queue pop (seed 1), `sample_ready` to accept to the buffer count (seed 2) |
| 6c | `build/cache3/ooc3` | arrival flags and input buffer room in flip-flops | 130.82 MHz | 137.61 MHz | pipeline enable to pop to the arrival flags |
| 6d | `build/cache3/ooc4` | arrival count worked out with and without pop, pipeline enable registered | 133.53 MHz | 125.77 MHz | queue head to bank read address, 4.43 ns routing (seed 1), `clearing` fan-out into the sweep start (seed 2) |
| 6e | `build/cache3/ooc5` | bank address register p0, separate sweep flag | 147.78 MHz | 140.90 MHz | block done to the arrival flags (seed 1), set and tag adders in stage a (seed 2) |
| 6f | `build/cache3/ooc6` | stage b for set and tag, block arrival registered | 158.15 MHz | 153.85 MHz | pop into the queue output stage (seed 1), lowest invalid way and candidate in stage p (seed 2) |
| 6g | `build/cache3/ooc7` | queue output stage with the arriving word placed before the shift, final candidate choice in stage d | 148.74 MHz | 147.84 MHz | `commit` fan-out into the tag and tree write enables |
| 6h | `build/cache3/ooc8` | write enables from flip-flops | 159.13 MHz | 156.10 MHz | see below |

Run 6h, all on the same netlist:

| Placer, grade | Seed | Result | Worst path |
|---|---|---|---|
| heap, 8 | 1 | 159.13 MHz | block arrival flag through the arrival count into `arrived_two` (2.32 ns logic, 3.96 ns routing) |
| heap, 8 | 2 | 156.10 MHz | stage p lowest invalid way into `d_found`, six LUT levels (1.48 ns logic, 4.93 ns routing) |
| static, 8 | 1 | 159.59 MHz | queue head misses through `head_ready` and pop into the queue output stage (1.12 ns logic, 5.15 ns routing) |
| heap, 7 | 1 | 143.16 MHz | stage p pins through the tree walk into `d_victim` (1.50 ns logic, 5.49 ns routing, 2.59 ns of it on the first net) |

Lines from the run 6h seed 1 report:

    clk-to-q  0.40  0.40 Source block_arrived_TRELLIS_FF_Q.Q
    setup     0.00  6.28 Source arrived_two_TRELLIS_FF_Q.DI
    2.32 ns logic, 3.96 ns routing
    ERROR: Max frequency for clock 'clk': 159.13 MHz (FAIL at 167.00 MHz)
    DP16KD:          68/   208    32%
    TRELLIS_FF:    7875/ 83640     9%
    TRELLIS_COMB: 15290/ 83640    18%
    TRELLIS_RAMW:   813/ 10455     7%

Utilisation from `synth_ecp5 -nowidelut`:

| Cell | Run 5 | Run 6h |
|---|---|---|
| LUT4 | 10,153 | 8,442 |
| TRELLIS_FF | 7,018 | 7,875 |
| DP16KD | 68 | 68 |
| TRELLIS_DPR16X4 | 725 | 813 |
| CCU2C | 710 | 650 |

The 813 LUT RAMs are 640 for the tags and stamps, 120 for the tree bits (two
per node and quadrant) and 53 for the request stores. The flip-flops grew by
the bank address and word registers of p0 and p3 (720 bits) and the second
output slot.

The new stages cost latency. A window whose blocks are present leaves 19
cycles after its sample (16 in run 5). Stage b adds one cycle to the tag
check, p0 and p3 one each to the bank read. A replay takes about nine cycles.
In the smoke test the replays change little on a sweep along source lines
(0 replays in 21,299 samples at 2,048 blocks, run 5 also 0) but many on
random blocks at 512 blocks (6,314 against 365 in run 5 at `-GBLOCKS=512
-GSPREAD=1 -GSEED=3`, of which 322 and 358 fall in the all-pinned phase).
There the refills dominate, and the stall cycles stay within 1.3 % of run 5
(650,754 against 642,864).

The fix tried after run 5, with the set and tag compares in stage r and a flat
priority choice per tree node, replaced a pinned line at `-GBLOCKS=512
-GSPREAD=1 -GSEED=3`. Its cause was found by running it and the run 5 RTL
side by side on that configuration. The first different victim was in
quadrant 2 at cycle 8,760, with the stamp pins of stage p empty in the
failing version. The edit had removed the line
`assign window_span = issue_sequence - retire_sequence;`, so the window of
queued stamps was always empty and only the merged ways of the samples in
flight were pinned. The checks built into that version found its early
relations equal to those of the run 5 merge on every valid sample of the
run. Run 6 uses such compares in stage r.

## Run 7: where the cells go, and 167 MHz

Run 7 kept the behaviour at the ports and the trace model's sizing, and
changed how the cache stores what it carries. The cells were counted with

    yosys -p "read_slang -D SYNTHESIS --empty-blackboxes --keep-hierarchy -I rtl \
      --top svm_tile_cache FILES; synth_ecp5 -nowidelut -noflatten -top svm_tile_cache; stat"

on the files of the run command, and each LUT of the body was charged to the
flip-flops or memories that it feeds, by a script in the build folder that
is not kept. Comb counts a LUT4 as one and a CCU2C and a `TRELLIS_DPR16X4`
as two each.

| Part | Comb, ebc495c | Comb, 76b9f6d | FF, ebc495c | FF, 76b9f6d |
|---|---|---|---|---|
| Tags and stamps, their set multiplexers and read registers | 2,688 | 2,688 | 1,280 | 1,280 |
| Window rotation, p3 and the two-slot output buffer | 2,645 | 2,643 | 1,698 | 1,698 |
| Queue and its four-entry output stage | 812 | 171 | 537 | 59 |
| Refill channels, both | 450 | 474 | 1,468 | 1,482 |
| Everything else | 4,865 | 4,838 | 2,892 | 2,274 |
| Whole cache | 11,460 | 10,814 | 7,875 | 6,793 |

| Memory and packing | ebc495c | 84b26d9 | 76b9f6d |
|---|---|---|---|
| TRELLIS_DPR16X4 | 813 | 1,020 | 850 |
| DP16KD | 68 | 67 | 67 |
| Comb as counted above | 11,460 | 10,561 | 10,814 |
| Flip-flops | 7,875 | 5,287 | 6,793 |
| TRELLIS_COMB after packing | 15,290 | 15,245 | 14,820 |

The queue's output stage (508 flip-flops and 788 LUTs of shifting) now sits
in LUT RAM, and pop only moves a read slot. The sample no longer rides
through the nine tag stages. The tag check reads the window position from a
narrow copy of the input buffer, and the sample is read back from the buffer
when it commits. The queue entry shrank from 127 to 108 bits, which fits
three EBR in the 36-bit mode. It keeps the set of quadrant 3, the way numbers and the two parities,
and the other three sets (plus 1, 9 or 10) and the window shifts are worked
out again as the entry leaves the block RAM. The invalid tag is recognised by
its seven row bits, which saved 111 LUTs.

At 84b26d9 the output buffer and the samples of the bank read stages sat in
LUT RAM as well, which gave the lowest comb and flip-flop counts (10,561 and
5,287). After packing, though, nextpnr gives a `TRELLIS_DPR16X4` about six LUT
sites, not two, and that tree took 15,245 `TRELLIS_COMB`, hardly fewer than
the 15,290 of ebc495c. The output buffer alone back in flip-flops
(`ram_style = "logic"`) took 14,957 and 6,473, and with the samples too
(76b9f6d) 14,820 and 6,793. The device runs out of LUT sites long before it
runs out of flip-flops, so 76b9f6d keeps both in flip-flops.

### Timing

All runs below are `flow/ooc/run.sh` at 167 MHz with `PLACER=static`, seeds 1
and 2 side by side at grade 8, with the run 5 command and the build folder
named. A commit in parentheses holds the netlist's sources, and the other
runs were made on working trees between commits.

| Run | Build folder | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|
| 7a | `build/ooc0` | before, ebc495c | 159.59 MHz | 164.88 MHz | queue head miss count through pop into the queue output stage |
| 7b | `build/ooc2` | output buffer and queue output stage in LUT RAM, sample read back at commit | 156.20 MHz | 150.99 MHz | LUT RAM head through pop into the queue count (1), p3 shift fan-out into the rotation (2) |
| 7c | `build/ooc4` | miss counts of the output stage in flip-flops, a select register per rotation row and column | 160.13 MHz | 164.45 MHz | arrival count through two adders into its flags (1), rotation (2) |
| 7d | `build/ooc6` | arrival flags from compares of the present count | 176.37 MHz | 154.94 MHz | p3 placed by the EBR, 3.21 ns into the rotation |
| 7e | `build/ooc7` | lines of the output stage in flip-flops, queue read from a registered flag (3e8ced5) | 162.42 MHz | 168.38 MHz | rotation into the output buffer |
| 7f | `build/ooc8` | column rotation on the way into p3, lines back in LUT RAM, pop from its own copy of the bank hold | 164.15 MHz | 161.11 MHz | pop into the queue output count |
| 7g | `build/ooc9` | registered head flag, both output counts prepared, sample ring written in every cycle (38be8ba) | 175.53 MHz | 184.54 MHz | refill word index into the buffer enables (1), throttle (2) |
| 7h | `build/ooc10` | queue in three EBR, sets rebuilt with two adders in series | 151.84 MHz | 152.72 MHz | queue EBR through the set adders into the output stage |
| 7i | `build/ooc11` | parities stored, three adders side by side (daa74ab) | 170.27 MHz | 174.86 MHz | clear sweep start into the tree write registers (1), tag compare (2) |
| 7j | `build/ooc12` | held request count in a register of its own (84b26d9) | 174.73 MHz | 183.42 MHz | queue output stage through the bank address multiplexers into p0 (1), queue count (2) |
| 7k | `build/ooc13` | output buffer in flip-flops | 173.28 MHz | 172.50 MHz | not examined |
| 7l | `build/varV2/build/ooc` | bank-read samples in flip-flops as well | 177.46 MHz | 155.50 MHz | refill word index through the held request count, 2.69 ns route |
| 7m | `build/ooc15` | flag for the last word of a response | 160.36 MHz | 187.30 MHz | block arrival through two adders in series into the arrival count |
| 7n | `build/ooc16` | change of the arrival count on a pop from a table (76b9f6d) | 173.94 MHz | 175.07 MHz | stage m pin compare (1), bank write select into an EBR address (2) |

The grade 7 runs were made on seed 1 only, with `SPEED=7` and the same
netlist as the grade 8 runs in the same folder:

| Run | Seed 1, grade 7 | Worst path |
|---|---|---|
| 7i | 145.39 MHz | difference of the request pointers through the throttle compare, two carry chains in series |
| 7j | 146.78 MHz | refill word index through the held request count, 1.96 ns logic and 4.85 ns routing |
| 7m | 154.30 MHz | block arrival through the arrival count |
| 7n | 154.75 MHz | issue count through the stamp compare of stage m into the pin flags |

Lines from the run 7n seed 1 report at grade 8:

    clk-to-q  0.40  0.40 Source pin_issue_TRELLIS_FF_Q_6.Q
    routing   2.72  3.11 Net pin_issue[6] (77,50) -> (94,42)
    setup     0.00  5.75 Source p_pinned_TRELLIS_FF_Q_17.DI
    1.44 ns logic, 4.31 ns routing
    Max frequency for clock 'clk': 173.94 MHz (PASS at 167.00 MHz)
    DP16KD:         67/   208    32%
    TRELLIS_FF:   6793/ 83640     8%
    TRELLIS_COMB: 14820/ 83640    17%
    TRELLIS_RAMW:   850/ 10455     8%

Every failing result of run 7 had three or more logic levels and 4 to 5.5 ns
of routing, so the fixes took logic levels out of the paths into and out of
pop, the counts and the rotation. Pop had three LUT levels in front of it and
fanned out to the queue stage, the arrival counts and, while the bank-read
samples sat in LUT RAM, their write enable. Its inputs are now the miss counts and flags in
flip-flops, a registered head flag and a flip-flop of its own that holds
`!advance`, and every register it steers has both results prepared. The
rotation had four LUT levels behind p3, whose flip-flops the placer puts next
to the EBR. The column half now lies in front of p3. Two other variants were
placed and left. A fifth bank read stage behind the column rotation (one
cycle more latency, 512 more flip-flops) gave 160.28 and 164.64 MHz, limited
by a 5.67 ns route from p0 to an EBR address. The column rotation into p3
with the lines of the output stage in flip-flops gave 185.74 and 163.59 MHz,
limited by pop into those flip-flops.

### Tests

Every run 7 commit passed `tb-cache` at 512, 1,024 and 2,048 blocks (d9af006
at 2,048 only) and the smoke test. The top-level scenarios (`tb-top`, 15
scenarios against the model) passed on 35ba66a, 38be8ba, daa74ab, 84b26d9 and
76b9f6d, and `tb-plant` on 35ba66a, 3e8ced5, 84b26d9 and 76b9f6d. The nine
planted smoke-test faults of `tb/unit/cache_smoke/faults.sh` were all caught
on daa74ab and on 76b9f6d. At 84b26d9 and at 76b9f6d the smoke test with `-GBLOCKS=512
-GSPREAD=1 -GSEED=3` gives the 6,314 replays (322 in the all-pinned phase)
and 650,754 stall cycles of run 6h, with every victim equal to the reference
walk. Lint failed on 38be8ba, on two column-shift bits of p2 that no longer
had a reader, and d9af006 fixed it.

`scripts/mutate.py --check` passed at a1588f8 with M3, M6 and M15 caught. M12
was gone with its line and M8 was already gone, so both were marked as such.
M13, drawn next, was equivalent (queue address bit 7 moved onto bit 8, both
zero at 128 entries, in a branch that only synthesis reads). M14 was caught at
e683e28 and then gone with its line at 76b9f6d, and M15 was drawn after it.

## Run 8: group stamps, and the area ceiling

The specification's area budget allows each cache 10,000 packed logic cells
(`TRELLIS_COMB`), 7,000 flip-flops, 67 EBR and no multiplier, synthesized
alone with `synth_ecp5 -nowidelut` and packed by nextpnr. At d56ec8a the cache
packed into 15,099 logic cells, 6,801 flip-flops and 67 DP16KD, and placed
alone it reached 164.88 and 169.81 MHz, so seed 1 missed 167 MHz. The trials
below were synthesized and packed, not placed, with

    yosys -p "read_slang -D SYNTHESIS --empty-blackboxes -I rtl [-G WAYS=8] \
      --top svm_tile_cache FILES; synth_ecp5 -nowidelut -top svm_tile_cache \
      -json build/TRIAL/svm_tile_cache.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
      --json build/TRIAL/svm_tile_cache.json --pack-only

on the files of the run command. The working trees between d56ec8a and
e63abc5 are named by their change.

| Trial | LUT4 | CCU2C | TRELLIS_DPR16X4 | Flip-flops | TRELLIS_COMB packed |
|---|---|---|---|---|---|
| d56ec8a, before | 7,921 | 684 | 850 | 6,801 | 15,099 |
| d56ec8a with `-G WAYS=8` | 7,595 | 431 | 842 | 5,663 | 13,967 |
| 5-bit group stamps | 7,790 | 426 | 722 | 6,533 | 13,684 |
| 5-bit group stamps with `-G WAYS=8` | 7,278 | 298 | 714 | 5,523 | 12,612 |
| group stamps, nothing pinned with nothing in flight | 7,845 | 426 | 722 | 6,534 | 13,739 |
| shifts copied per bank row and column (e63abc5) | 7,855 | 423 | 722 | 6,538 | 13,739 |
| e63abc5 with whole-tree writes, not taken | 8,093 | 420 | 634 | 6,998 | 13,439 |

Every trial used 67 DP16KD and no multiplier. The last trial kept the tree
of a set in one LUT RAM per quadrant, written whole at every touch, with the
trees of the five samples ahead in flip-flops to forward the nearest one in
the same set. It saved 300 cells for 460 flip-flops, two below the ceiling
of 7,000, and was neither placed nor simulated. A LUT RAM packs into six logic
cells, four for its bits and two for its write port, and the carry chains
take about 706 cells more than twice their CCU2C count.

Of the plan's candidates, the tags and stamps were already in LUT RAM and
the pins already compared stamps with the retire count. That left fewer
ways and the width of what each way stores. Eight ways saved 1,132 cells,
mostly in the per-way compares, the victim choice and the forwarding, but
no LUT RAM, because the same 2,048 entries sit in 64 sets. The trace sizing
run passed 20 of 23 scenes at 8 ways with tree pseudo-LRU and 22 of 23 at 16
ways (`runs/trace-sizing`), so 8 ways were not taken and the trace model was
not run again. Even with group stamps, 8 ways would leave the cache at
12,612 cells.

The stamp was the sequence number of the last user, 9 bits, so a way entry of
11 tag bits and 9 stamp bits took five LUT RAMs per 16 sets. A stamp now keeps
the upper five bits, the group of 16 samples, and an entry fills four LUT
RAMs. The tags take 512 LUT RAMs instead of 640, and the read multiplexers,
the read registers and the stage m compares shrink with them. A way stays
pinned while its stamp lies between the groups of the retire and issue
counts, both included, which pins every way that the exact stamps pinned.
The first version had no other term, and working out the stamp rule in the
Murphi model showed that its window of groups is never empty. Once the
queue had drained, a miss in a set whose 16 stamps all lay in the group of
both counts would be replayed for ever, because only a commit moves the
issue count. No way is pinned now while the counts are equal, which costs 55
cells. The self-test `pin_when_empty` of the model plants the old rule.

Placed, the version without that term reached 171.73 and 170.44 MHz, and
the version with it 148.32 MHz on seed 1, limited by the column shift of p2:

    clk-to-q  0.40  0.40 Source p2_column_select_TRELLIS_FF_Q.Q
    routing   5.21  5.61 Net p2_column_select[0] (88,21) -> (43,21)
    0.75 ns logic, 5.99 ns routing

The select register per column of run 7c had been merged by synthesis into
one pair of flip-flops, which drove all 512 multiplexers of the first step,
and the seed 1 miss at d56ec8a ran from the same register. A copy of the
shift per bank row (column rotation) and per window column (row rotation)
now sits in an `always_ff` marked `keep`, and each rotation is written as a
step by one and a step by two, so that synthesis keeps the two-LUT form. A
first try with a copy per window word lost that form and took 14,750 cells.

| Run | Build folder | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|
| d56ec8a | recorded in `runs/frame-full` | before | 164.88 MHz | 169.81 MHz | p2 column select into the p3 bank word registers, 5.49 ns routing |
| 8a | `build/ooc-s5` | 5-bit group stamps | 171.73 MHz | 170.44 MHz | not examined |
| 8b | `build/ooc-s5b` | nothing pinned with nothing in flight | 148.32 MHz | not run | p2 column select, 5.21 ns route, into the column rotation |
| 8c | `build/ooc-r8a` | shift copies, rotations in two explicit steps | 177.34 MHz | 181.42 MHz | as 8d |
| 8d | `build/ooc-r8` | e63abc5 | 177.34 MHz | 181.42 MHz | stage p lowest invalid way into `d_found`, six LUT levels (1.48 ns logic, 4.16 and 4.04 ns routing) |

All runs are `flow/ooc/run.sh` at 167 MHz with `PLACER=static`, seeds side by
side. Run 8c used a working tree that differs from e63abc5 in comments and
line breaks only, and gave the same figures. At grade 7 (`SPEED=7`, same
netlist as 8d) the cache reached 159.69 MHz on seed 1 and 160.26 MHz on seed
2, against 154.75 MHz on seed 1 at 76b9f6d. Both grade 7 paths run from
`e_way` through the test of stage d whether the sample one ahead filled the
hit way, and the AND of the four quadrants, into `e_passes` (1.50 ns logic,
4.76 and 4.74 ns routing in six LUT levels). A trial on a copy of e63abc5
kept the four pass flags in flip-flops of their own, with the AND in
`commit`, and wrote the lowest invalid way as a flat OR per way. It behaved
as e63abc5 in the smoke test at 512 random blocks, and at grade 7 it
reached 147.58 and 156.57 MHz, limited now by the pin flags of stage p
through the tree walk into `d_victim` (5.28 and 4.89 ns routing). It was not
taken.

Lines from the run 8d seed 1 report at grade 8:

    clk-to-q  0.40  0.40 Source p_invalid_TRELLIS_FF_Q_51.Q
    setup     0.00  5.64 Source d_found_TRELLIS_FF_Q_3.DI
    1.48 ns logic, 4.16 ns routing
    Max frequency for clock 'clk': 177.34 MHz (PASS at 167.00 MHz)
    DP16KD:          67/   208    32%
    TRELLIS_FF:    6538/ 83640     7%
    TRELLIS_COMB: 13739/ 83640    16%
    TRELLIS_RAMW:   722/ 10455     6%

`placement-run8-seed1.png` is the placement of run 8d seed 1, drawn by the
flow.

| Figure | d56ec8a | e63abc5 | Ceiling or target |
|---|---|---|---|
| Packed logic cells (`TRELLIS_COMB`) | 15,099 | 13,739 | 10,000 |
| Flip-flops | 6,801 | 6,538 | 7,000 |
| DP16KD | 67 | 67 | 67 |
| Multipliers | 0 | 0 | 0 |
| `TRELLIS_DPR16X4` | 850 | 722 | |
| Grade 8, seeds 1 and 2 | 164.88, 169.81 MHz | 177.34, 181.42 MHz | 167 MHz |
| Grade 7, seed 1 (seed 2) | not placed (154.75 MHz at 76b9f6d) | 159.69 (160.26) MHz | 167 MHz |
| Smoke test at 512 random blocks: replays, of them all-pinned | 5,141, 327 | 5,086, 323 | |
| Same run: requests, stall cycles | 32,593, 655,513 | 32,053, 648,556 | |
| Same run: victims that exact pins would change | 40 of 32,593 | 81 of 32,053 | |
| Smoke test at 1,024 random blocks: replays, requests, stall cycles | 1,686, 11,375, 215,681 | 1,714, 11,354, 218,304 | |
| Same run: victims that exact pins would change | 792 of 11,375 | 1,036 of 11,354 | |

### Where the cells go

The cache stays 3,739 logic cells above its ceiling. Charged by the script
of run 7 to the registers and memories that they feed, the packed cells of
e63abc5 are:

| Part | Logic cells |
|---|---|
| Tag and stamp LUT RAMs (512 x 6) | 3,072 |
| Tag and stamp read multiplexers (two sets per LUT RAM address) | 1,024 |
| Rotation into p3 and into the output buffer, and the output slot multiplexer | 2,643 |
| Tree bit LUT RAMs (120 x 6) | 720 |
| Bank write multiplexers of the two channels | 700 |
| Request stores, queue output stage, input buffer and its copy (90 LUT RAMs x 6) | 540 |
| Everything else | 5,040 |

The first six rows come to 8,699 cells and are set by 2,048 blocks in 16
ways of four quadrant arrays, one window per cycle and 16 banks. The 67 EBR
hold the data and the queue, so the tags can only be in LUT RAM or
flip-flops. The stage m pin compares alone are 256 CCU2C in 128 carry
chains.

### Tests

At e63abc5 `tb-cache` passed at 2,048, 1,024 and 512 blocks on seeds 1 and 7,
the smoke test passed at 2,048 blocks and at 512 and 1,024 random blocks
(`-GSPREAD=1 -GSEED=3`) with every victim equal to the reference walk of the
group rule, and `make lint` passed. `tb/unit/cache_smoke/faults.sh` caught
nine of ten planted faults in its first run. The stamps-ignored fault was
missed because its pattern no longer matched the split line. With the
pattern fixed it was caught, by the reference walk before any pinned line
was replaced, and its expected message now allows both. The new fault, the
issue group taken as unpinned, was caught as a replaced pinned line. A
second full run on the RTL of e63abc5 caught all ten, and `cache-smoke`,
`tb-planted`, `tb-cache`, `trace-model` and `lint` passed through
`scripts/run_checks.py --only`.

The 15 short top-level scenarios of `tb-top` passed against the model at
e63abc5 (run on one core, 18 minutes). `scripts/mutate.py --check` caught M3,
M6 and M17, the only active rows. The Murphi model of the cache loop was
extended to the group stamps and run again (`runs/models-murphi`).

`make pack` of the whole device at e63abc5 gives 113,683 `TRELLIS_COMB`,
75,578 flip-flops, 244 DP16KD and 144 MULT18X18D, against 116,386 logic cells
at 538804b. The two caches account for the difference of 2,703. The device
still does not fit.

With the heap placer, the default of `flow/ooc/run.sh`, the same netlist
reached 168.46 MHz on seed 1 and 154.85 MHz on seed 2. Seed 1 runs from
`sample_ready` through `accept` into the input buffer count (2.19 and 2.31 ns
routes), and seed 2 from the queue EBR (placed at row 70, 2.70 ns route)
through the set adders into the LUT RAM of the queue output stage. Neither
path passes logic that run 8 changed.

## Open

* The ceiling of 10,000 logic cells per cache is missed by 3,739 at
  e63abc5, and the customer's budget of 5,500 LUTs and 36 EBR by more. The
  64 data banks hold 1 Mbit with one read per bank and cycle, so 2,048
  blocks cannot fit in 36 EBR, and the 67 EBR leave none for the tags. The
  parts named in run 8 take 8,699 cells before any control logic. Whole-tree
  writes of the tree bits saved 300 cells in a synthesis trial but took the
  flip-flops to 6,998.
* Each refill channel keeps 16 words of 43 bits in flip-flops, although a
  channel A word waits no cycle and a channel B word at most one. Two entries
  per channel would save about 1,200 flip-flops for an estimated 500 LUTs of
  write multiplexing, which was not built. The 16-word buffer is the
  architecture's, so it was left.
* 167 MHz is not met at grade 7 (159.69 and 160.26 MHz at e63abc5). Both
  worst paths run from the way of the sample one ahead through the hit test
  of stage d and the AND of the four quadrants into `e_passes`, and with
  those cut the tree walk of stage p is next (run 8 trial).
* Only the static placer on seeds 1 and 2 was run at grade 8 for runs 7 and
  8. With the heap placer seed 2 misses at e63abc5 (154.85 MHz), on the queue
  EBR placed far from its output stage.
* The group stamps change replacement choices. In the smoke test 81 of
  32,053 victims at 512 random blocks would differ with exact pins and 1,036
  of 11,354 at 1,024, against 40 and 792 with the 9-bit stamps. The trace
  model with the same rule (`--stamp-group 16`, c3efeea) passes the same 22
  of 23 full-size scenes as with exact pins (`runs/trace-sizing`). The
  full-size RTL frames were not run with group stamps.
* The 36-bit mode of the queue EBR with both output registers was timed by
  nextpnr. It was not checked against a vendor simulation model, because none
  is installed.
* The 1,024-block configuration was simulated but not placed.
