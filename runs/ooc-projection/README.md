# Camera projection, out-of-context timing at 167 MHz

The projection (`svm_projection`) is now the table-and-multiplier pipeline
of the chapter "Geometry RTL", section "Projection pipeline", which takes
the three 40-bit rows of a camera ray and matches `project_rows()` of the
model. Its runs are the first part of this record. The second part keeps
runs 1 to 6 of the CORDIC projection it replaced.

## Table-and-multiplier projection

The projection (1280 x 800) was synthesized with `read_slang` and
`synth_ecp5 -nowidelut` and placed and routed alone on the LFE5U-85F,
CABGA554, with `nextpnr-ecp5 --out-of-context` and the heap placer, at
167 MHz on seeds 1 and 2 side by side, at speed grades 8 and 7. The last
run, E, was made at commit 34d8eb2 with

    flow/ooc/run.sh build/projection/ooc-r8 svm_projection 167 1 rtl/svm_pkg.sv \
      rtl/geometry/svm_projection_pkg.sv $(yosys-config --datdir)/ecp5/cells_bb.v \
      rtl/resample/svm_resampler_multiplier.sv rtl/geometry/svm_projection_add_subtract.sv \
      rtl/geometry/svm_projection_delay.sv rtl/geometry/svm_projection_table.sv \
      rtl/geometry/svm_projection_tables.sv rtl/geometry/svm_projection.sv

and the same command with seed 2, and both again with `SPEED=7`. yosys's
`cells_bb.v` supplies the declarations of MULT18X18D and PDPW16KD, as in
the full-device flow. Runs A to C had `rtl/resample/mult18x18d_blackbox.sv`
in its place and no `svm_projection_tables.sv`. Run E differs from run D
in signal names only. After run E only comments changed in the RTL. The
placement picture `placement-seed1.png` was drawn by
`scripts/placement_png.py`, which `flow/ooc/run.sh` calls, from nextpnr's
`--placed-svg` output of run E, grade 8, seed 1.

| Run | Commit | Change | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 | Worst path, grade 8 |
|---|---|---|---|---|---|---|---|
| A | 4ddddfb | first RTL equal to `project_rows()` | 195.12 MHz | 194.86 MHz | not run | not run | table block output to the fabric data register |
| B | d1d6bf0 | carry-cell negation and add-or-subtract, rings of 16 entries, top byte a stage earlier | 195.27 MHz | 193.20 MHz | 166.83 MHz | 161.52 MHz | block output (seed 1), cosine clamp on the flip-flops' LSR (seed 2) |
| C | 76875d1 | cosine clamp decided from the selected bits | 184.77 MHz | 192.57 MHz | 161.39 MHz | 166.67 MHz | block output on both seeds |
| D | fe8bcaa | tables as PDPW16KD read through the block output register | 206.14 MHz | 203.96 MHz | 177.71 MHz | 183.82 MHz | multiplier output to the cosine clamp (seed 1), magnitudes to the top byte (seed 2) |
| E | 34d8eb2 | names of the exponent flag and of registers named by stage | 217.39 MHz | 208.25 MHz | 186.95 MHz | 183.15 MHz | normalization rounding (seed 1), magnitudes to the top byte (seed 2) |

| Run | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | MULT18X18D | Block RAM | Latency |
|---|---|---|---|---|---|---|---|---|
| A | 1,899 | 459 | 3,353 | 3,103 | 61 | 20 | 3 DP16KD | 65 |
| B | 1,512 | 431 | 2,832 | 3,136 | 52 | 20 | 3 DP16KD | 64 |
| C | 1,512 | 431 | 2,832 | 3,136 | 52 | 20 | 3 DP16KD | 64 |
| D | 1,509 | 430 | 2,827 | 3,045 | 52 | 20 | 3 PDPW16KD | 64 |
| E | 1,509 | 430 | 2,827 | 3,045 | 52 | 20 | 3 PDPW16KD | 64 |

LUT4, CCU2C, TRELLIS_FF, DPR16X4, MULT18X18D and the blocks come from
yosys `stat`, TRELLIS_COMB from nextpnr's utilisation. Before each commit
the RTL compared equal with the model on every output: `projection-test`
(200,000 rays at 1280 x 800 and 200,000 at 128 x 80) for runs A, D and
E, 40,000 rays at 1280 x 800 for run B and 100,000 for run C. The RTL of
runs D and E also passed `projection-plant` with all eleven plants caught,
and that of run D compared equal on two runs of 1,000,000 rays at
1280 x 800 (seeds 11 and 12).

Lines from the run E reports, grade 8 and grade 7, seed 1:

    Info: Max frequency for clock 'clk': 217.39 MHz (PASS at 167.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source aligned_5[0]_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  4.60 Source normal_6[0]_TRELLIS_FF_Q_17.DI
    Info: 2.03 ns logic, 2.57 ns routing

    Info: Max frequency for clock 'clk': 186.95 MHz (PASS at 167.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source aligned_5[0]_TRELLIS_FF_Q_5.Q
    Info:      setup  0.00  5.35 Source normal_6[0]_TRELLIS_FF_Q_17.DI
    Info: 2.34 ns logic, 3.01 ns routing

from run D, grade 8, seed 1:

    Info: Max frequency for clock 'clk': 206.14 MHz (PASS at 167.00 MHz)
    Info:   clk-to-q  0.58  0.58 Source cosine_multiplier.multiplier.P16
    Info:    routing  1.66  2.24 Net cosine_product[16] (36,10) -> (56,8)
    Info: 1.30 ns logic, 3.55 ns routing

and from run B, grade 7, seed 2:

    ERROR: Max frequency for clock 'clk': 161.52 MHz (FAIL at 167.00 MHz)
    Info:   clk-to-q  5.05  5.05 Source square_table.entries.0.0.DOB3
    Info:      setup  0.00  6.19 Source square_table.data_TRELLIS_FF_Q_28.M

### Causes and fixes

The three tables were inferred from their memory files in runs A to C,
and yosys does not use the block output register of a DP16KD. The read
data then left the block 4.26 ns (grade 8) or 5.05 ns (grade 7) after the
clock and crossed one route to a fabric register. That path met 167 MHz
at grade 8 on every seed but missed it at grade 7 on both seeds of runs B
and C. Run D instantiates each table as a PDPW16KD with `REGMODE` `OUTREG`.
The DP16KD declaration in `rtl/cache/dp16kd_blackbox.sv`, which both flows
read, has no `INITVAL` parameters, while yosys's own declaration of
PDPW16KD has them, so the pseudo-dual-port block is used. Its contents
are generated into `rtl/geometry/svm_projection_tables.sv` by
`tb/unit/projection/gen_projection_tables.py`, and `projection-tables`
reads every table back from nextpnr's packed netlist.

In run B the clamp of the cosine at `2^20`, a comparison of the rounded
value, was mapped onto the flip-flops' LSR six LUTs deep. The clamp is now
a flag formed from the selected product bits beside the incrementer.

Runs A and B differ in area only. The row magnitudes, the angle table
position and the coordinate sums moved onto the carry-cell
add-or-subtract, which holds the operation XOR in the carry cells' own
LUTs. Deep delays chain 16-entry rings without a read multiplexer, and the
one- and two-bit delays are flip-flops, because a ring costs about six
TRELLIS_COMB for each DPR16X4 (measured on a 16-bit ring of 14 stages).

### Before and after

| | CORDIC, run 6 | Tables, run E | Aim |
|---|---|---|---|
| TRELLIS_COMB | 8,492 | 2,827 | about 2,000 |
| TRELLIS_FF | 6,031 | 3,045 | |
| DPR16X4 | 98 | 52 | |
| MULT18X18D | 11 | 20 | 17 |
| Block RAM | 0 | 3 | 2 |
| Latency | 96 | 64 | |
| Input | 24-bit normalized ray | three 40-bit rows | |
| Grade 8, seeds 1 and 2 | 167.93 MHz, 160.13 MHz | 217.39 MHz, 208.25 MHz | 167 MHz |
| Grade 7, seeds 1 and 2 | not run | 186.95 MHz, 183.15 MHz | recorded |

### Not met and not checked

The area aim is not met. The projection packs into 2,827 TRELLIS_COMB
against about 2,000. By count of the widths, not measured per module,
about 500 LUT4 select the camera register fields (166 bits, three LUT4
each, because `-nowidelut` excludes the PFU multiplexers), the block
normalization of three 40-bit rows takes about 400 and the rings about
330 TRELLIS_COMB.

The model forms the gain and both offsets as 18 x 36 products, so the
projection uses 20 MULT18X18D, not 17. It uses three blocks, not two,
because a block delivers at most 36 bits a cycle and each ray reads three
36-bit table words.

`projection-tables` compares the blocks with the memory files as the
packed netlist holds them. The reading of the DP16KD image (DOA from word
2w, DOB from word 2w + 1) is the one yosys uses for its own mapping, and
the check confirms it on a ROM that yosys maps itself, but no bitstream
was read back and nothing ran on a board.

Seeds 3 and more were not run, and hold was not examined separately.
The full-device synthesis was not run on this branch, because the
geometry unit on it still instantiates the previous projection ports.

## CORDIC projection, runs 1 to 6

The camera projection (`svm_projection`, 1280 x 800, `TAG_BITS` 1) was
synthesized with `read_slang` and `synth_ecp5 -nowidelut` and placed and
routed alone on the LFE5U-85F, CABGA554, speed grade 8, with
`nextpnr-ecp5 --out-of-context` and the heap placer, at 167 MHz on seeds 1
and 2 side by side. Grade 7 was not run.

The runs were made with the flow in `flow/ooc/`. Runs 1 to 5 used

    flow/ooc/run.sh build/projection/ooc5 svm_projection 167 1 rtl/svm_pkg.sv \
      rtl/geometry/svm_projection_delay.sv rtl/geometry/svm_projection_adder_tree.sv \
      rtl/geometry/svm_projection.sv

and run 6 the same command with `rtl/geometry/svm_projection_add_subtract.sv`
added after the package, each with seeds 1 and 2. Run 6 is the committed
RTL. It meets 167 MHz on seed 1 only, by 0.03 ns, and fails on seed 2.

### Results

| Run | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | first RTL, CORDIC steps as an adder, a subtractor and a multiplexer | stopped while placing | not run | none reported |
| 2 | CORDIC steps as one carry chain with the operation bit below the LSB | 156.59 MHz | 158.28 MHz | camera multiplexer, `k9 << 10` saturation, `horner_start` |
| 3 | `k9` registered before its saturation, Horner and coordinate sums as one carry chain each | 167.20 MHz | 151.40 MHz | Horner product register, sum and saturation into the flip-flops' LSR |
| 4 | Horner saturation in a stage of its own, `h` clamp one stage later, rounding half folded into the last angle iteration | 139.66 MHz | 154.01 MHz | decision ring, write address minus offset, RAM read, 2.43 ns route to the output register |
| 5 | ring read address registered, read data through two registers | 171.00 MHz | 169.06 MHz | multiplier: `angle_pipe` through MULT18X18D to `correction_product` (seed 1), `horner` to `horner_product` (seed 2) |
| 6a | CORDIC steps as CCU2C instances, narrowed vectoring y, replay two iterations a stage, decisions in six 4-bit rings | 168.95 MHz | not run | multiplier: `horner[0]` through MULT18X18D |
| 6 | 6a with camera, valid and the product angle in rings, chains without carry in | 167.93 MHz | 160.13 MHz | multiplier: `quarter[0]` to `horner_product[0]` (seed 1), product angle to `linear_product` (seed 2) |

| Run | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | MULT18X18D | Latency |
|---|---|---|---|---|---|---|---|
| 1 | 5,410 | 5,198 | not placed | 7,066 | 130 | 11 | 92 |
| 2 | 3,895 | 3,134 | 11,951 | 7,070 | 130 | 11 | 92 |
| 3 | 3,893 | 3,134 | 11,949 | 7,088 | 130 | 11 | 92 |
| 4 | 4,074 | 3,105 | 12,580 | 7,362 | 218 | 11 | 96 |
| 5 | 4,045 | 3,039 | 12,283 | 7,605 | 210 | 11 | 96 |
| 6a | 1,241 | 2,867 | 8,341 | 6,454 | 87 | 11 | 96 |
| 6 | 1,272 | 2,886 | 8,492 | 6,031 | 98 | 11 | 96 |

LUT4, CCU2C, TRELLIS_FF, DPR16X4 and MULT18X18D come from yosys `stat`,
TRELLIS_COMB (LUT4 plus the two halves of each CCU2C plus the RAM logic)
from nextpnr's utilisation. The RTL of runs 1, 4, 5, 6a and 6 passed the
equivalence harness (`tb/unit/projection/`, 200,000 projections at each
frame size) with zero mismatches. The RTL of runs 2 and 3 passed shorter
runs of 20,000 and 40,000 projections at 1280 x 800 only, before it was
changed again.

Lines from the run 3 seed 1 report, whose worst path is the multiplier:

    Info: Max frequency for clock 'clk': 167.20 MHz (PASS at 167.00 MHz)
    routing  1.41  1.81 Net horner[0][30] (11,5) -> (14,10)
    logic    3.07  4.88 Source quarter[4]_MULT18X18D_A9.P32
    routing  1.11  5.98 Net quarter[4]_MULT18X18D_A9_P9[32] (14,10) -> (14,7)

Lines from the run 4 seed 1 report:

    ERROR: Max frequency for clock 'clk': 139.66 MHz (FAIL at 167.00 MHz)
    clk-to-q 0.40 0.40 Source g_azimuth[2].decision_delay.g_ring.write_address_TRELLIS_FF_Q_2.Q
    routing  2.43 6.86 Net g_azimuth[2].decision_delay.g_ring.ring.0.4_DO_CCU2C_S0_S1[3] (17,24) -> (62,26)
    setup    0.00 7.16 Source g_azimuth[2].decision_delay.g_ring.output_register_TRELLIS_FF_Q.DI

### Causes and fixes

Yosys builds `up ? x + y : x - y` as an adder, a subtractor and a
multiplexer. The CORDICs hold 66 such steps of 30 to 32 bits, so run 1 had
5,198 carry cells. Writing each step as `{x, 1} + {y ^ s, s}` gives one carry
chain with the operation bit entering below the least significant bit, and
cut the carry cells to 3,134 and the LUT4 to 3,895 in run 2.

Run 2 failed on the camera register multiplexer feeding the saturation of
`k9 << 10` in one cycle. The coefficient is now registered first. The
Horner steps and the coordinate sum each had three operands (the product,
the rounding half and the coefficient or principal point). Because the
coefficient sits above bit 18 and the half below it, the two are one
operand, so each sum is a single carry chain.

Run 3 met 167 MHz on seed 1 but not on seed 2, where yosys had mapped the
Horner saturation onto the flip-flops' LSR after the sum, and the LSR net
took most of the period. The saturation now has its own stage (four more
cycles of latency), and the `h` clamp follows its sum one stage later. The
rounding half of `rnd(angle, 7)` is added in the last off-axis iteration
with the arctangent constant, so `a` needs only compares.

Run 4 moved the worst path into the delay rings. Each decision of the
azimuth CORDIC has its own 128-entry ring, whose read address was the write
address minus a constant on a carry chain, followed by the RAM read and a
long route to the output register. The read address is now a register of
its own and the read data passes two registers, which is run 5. Both seeds
then pass, and the worst path on each is the multiplier again:

    Info: Max frequency for clock 'clk': 171.00 MHz (PASS at 167.00 MHz)
    clk-to-q 0.40 0.40 Source angle_pipe_TRELLIS_FF_Q_27.Q
    setup    0.00 5.85 Source correction_product_TRELLIS_FF_Q_32.M
    3.46 ns logic, 2.39 ns routing

    Info: Max frequency for clock 'clk': 169.06 MHz (PASS at 167.00 MHz)
    3.46 ns logic, 2.45 ns routing

### Run 6, area

The CORDICs held most of the logic, one LUT4 per bit for the operation
XOR in front of the carry chain. Run 6 instantiates the CCU2C cells of
every CORDIC step directly, with the operation on C and the XOR in the
cell's own LUT, so a step costs one carry half per bit. The y path of
both vectoring CORDICs narrows from 30 or 31 bits to 11 or 12 bits over
the iterations (the bound is derived in the "Projection pipeline"
section). The replay runs two iterations a stage, which removes 11
register stages of 64 bits, and its decisions come from six rings four
bits wide instead of 22 one-bit rings. The 11 stages are given back as a
ring on `a` before the polynomial, so `LATENCY` stays at 96. In run 6 the
camera and valid pipes, the product angle and the tag share rings, and a
reset now holds `out_valid` low for `LATENCY` cycles instead of clearing
a valid pipe.

nextpnr's packer adds a CCU2C to feed a chain whose carry in is a
constant and another to take a carry out that is connected, even to
nothing. Unpacked, the run 6 netlist has 2,886 CCU2C, but nextpnr packs
429 more (858 TRELLIS_COMB) in front of and behind the chains. The chains
of run 6 start with a half that generates the subtract carry from its A
input, so they need no carry in, but slang and yosys still tie the
unconnected carry in to 0 and give the unconnected carry out a net, so the
added cells remain. This was read from the packed netlist of
`nextpnr-ecp5 --pack-only --write`, not from a placement.

| | Run 5 | Run 6 | Target |
|---|---|---|---|
| TRELLIS_COMB | 12,283 | 8,492 | 7,000 |
| TRELLIS_FF | 7,605 | 6,031 | 5,000 |
| DPR16X4 | 210 | 98 | |
| MULT18X18D | 11 | 11 | 11 |
| Fmax seed 1 | 171.00 MHz | 167.93 MHz | 167 MHz + 0.3 ns |
| Fmax seed 2 | 169.06 MHz | 160.13 MHz | 167 MHz + 0.3 ns |

Lines from the run 6 seed 2 report:

    ERROR: Max frequency for clock 'clk': 160.13 MHz (FAIL at 167.00 MHz)
    routing  1.19  1.59 Net product_angle[15] (60,11) -> (62,10)
    logic    3.07  4.65 Source product_angle_delay.g_ring.output_register_MULT18X18D_A9_1.P22
    routing  1.59  6.24 Net product_angle_delay.g_ring.output_register_MULT18X18D_A9_1_P9[22] (62,10) -> (62,25)

### Not met and not checked

Run 6 meets none of the area targets and has lost the timing of run 5.
TRELLIS_COMB is 8,492 against 7,000, TRELLIS_FF 6,031 against 5,000, and
seed 2 fails at 160.13 MHz. Seed 1 passes by 0.03 ns, not by 0.3 ns.

The worst path on both seeds runs through a MULT18X18D (3.07 ns inside the
block, 1.2 to 1.6 ns of routing on each side). Yosys does not pack
registers into MULT18X18D (the netlist sets no `REG_*_CLK` parameter), and
no register stage was added before or after the products, so the margin
on these paths depends on the placement alone. Instantiating MULT18X18D
with its input and output registers, or adding a fabric register on each
side of every product, is the next step. A MULT18X18D declaration for
read_slang would clash with the one in yosys's `cells_bb.v`, which the
full-device flow reads, so the instantiation needs one declaration that both flows can read.

The packer's feed cells (858 TRELLIS_COMB) are the largest single waste
left. Linking the chains of one stage into one chain (the first half of
each chain ignores its carry in) would remove most of them. The remaining
flip-flops are mostly the CORDIC registers (x of the two vectoring
CORDICs, about 1,300, the angle, about 590, and the replay, about 740) and
the two gain adder trees (about 790 with their operands). Running the
vectoring CORDICs two iterations a stage, forming the angle from the
decisions at the end, and two adder levels a stage in the gain trees were
considered and not done.

`projection-plant` fails. Its new plant that makes every vectoring y one
bit narrower than the derived width is not caught by 40,000 projections
(the other five plants are). The derivation uses the looser x bounds of
`2^29` and `2^30`, so the narrower width may still be exact, but that was
neither proved nor refuted, and the plant stays in as a miss.

Seeds 3 and 4 and grade 7 were not run, and hold was not examined
separately. The full-device synthesis (`flow/synth.tcl`) does not define
`SYNTHESIS`, so there the projection falls back to the behavioural
add-or-subtract and its area is larger than recorded here. The CCU2C
declaration in `svm_projection_add_subtract.sv` is read only when
`SYNTHESIS` is defined.
