# Geometry unit, out of context

This record covers the area and timing of `svm_geometry` with its
projection, synthesized alone. The first section is the unit on the
table-and-multiplier arithmetic of 40-bit rows (from d21fe33 on). The
sections after it record the earlier arithmetic (59-bit rows, CORDIC
projection) up to 619835b, with their own numbering of runs.

## Table-and-multiplier arithmetic

Every run synthesized one commit, taken with `git archive` into the build
folder, with `flow/ooc/run.sh` and the static placer, the two grade 8
seeds side by side after one synthesis, then the two grade 7 seeds side by
side on the same netlist. yosys's `cells_bb.v` declares MULT18X18D and
PDPW16KD:

    F="$(yosys-config --datdir)/ecp5/cells_bb.v rtl/svm_pkg.sv rtl/resample/svm_resampler_multiplier.sv \
       rtl/geometry/svm_projection_pkg.sv rtl/geometry/svm_projection_tables.sv \
       rtl/geometry/svm_geometry_math.sv rtl/geometry/svm_geometry_lookup.sv rtl/geometry/svm_geometry_fifo.sv \
       rtl/geometry/svm_geometry_divider.sv rtl/geometry/svm_projection_add_subtract.sv \
       rtl/geometry/svm_projection_delay.sv rtl/geometry/svm_projection_table.sv \
       rtl/geometry/svm_projection.sv rtl/geometry/svm_geometry.sv"
    PLACER=static flow/ooc/run.sh build/ooc/r5 svm_geometry 167 1 $F
    PLACER=static flow/ooc/run.sh build/ooc/r5 svm_geometry 167 2 $F
    SPEED=7 PLACER=static flow/ooc/run.sh build/ooc/r5 svm_geometry 167 1 $F
    SPEED=7 PLACER=static flow/ooc/run.sh build/ooc/r5 svm_geometry 167 2 $F

Runs A and B used `rtl/resample/mult18x18d_blackbox.sv` in place of
`cells_bb.v` and no `svm_projection_tables.sv`, which the projection gained
after them. The projection is that of its branch as merged at each commit:
its run C state (76875d1) in A and B, its run E state (34d8eb2) from C on. Every commit listed except B passed `tb/unit/geometry/run.sh rtl` (60
checks at A, 62 from C on) with no sample differing from
`ViewGeometry::pixel()`. B was committed after three of the harness's cases
(view 0: seam, ground with the held raster, panorama) and lint. The 15 short
top-level scenarios (`tb-top`) passed at C, D, E, F and G.

| Run | Commit | Change | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 | Worst path, grade 8 |
|---|---|---|---|---|---|---|---|
| A | f88708b | first unit on the projection RTL | 71.28 MHz | 77.86 MHz | not run | not run | term counter through a MULT18X18D made of `3 * term` into a lane's operand |
| B | 2cae248 | index by shifts and adds, operands registered a cycle before they load | 81.88 MHz | 88.56 MHz | not run | not run | output queue block output through the late test at the exit |
| C | 68929bd | head of the output queue registered in the fabric | 91.39 MHz | 90.40 MHz | 78.41 MHz | 77.24 MHz | interpolation half products (seed 1), z rounding (seed 2) |
| D | 36f3411 | interpolations in four parts over two stages, z rounding in a stage of its own | 103.71 MHz | 103.54 MHz | 84.88 MHz | 90.01 MHz | camera choice into the held operands (seed 1), restart line into `y^2` (seed 2) |
| E | 0e36c1f | registered copy of the camera in setup, `y^2` by a shifted addend | 100.19 MHz | 105.36 MHz | 91.37 MHz | 94.33 MHz | camera copy through the ground offsets and the operand choice |
| F | 44c9077 | ground offsets and the shared operand choice registered | 115.58 MHz | 103.69 MHz | 102.67 MHz | 93.91 MHz | bit length of a squared length (seed 1), quotient through the choice of samples (seed 2) |
| G | def5b6a | bit length from 8-bit groups, samples from the registered quotient | 117.14 MHz | 116.04 MHz | 98.60 MHz | 97.23 MHz | issue-ready flag through the slot issue into the credit (seed 1), pitch shift of the back part (seed 2) |
| G2 | 6b4cdb6 | queues deepened (bfda7a8), the SECOND_CAP clamp, baseline for H and I | 107.93 MHz | 112.50 MHz | not run | not run | slot ring block output into `fetch_1` |
| H | 8691bcf | slot ring held off after a reset, ground length in 50 bits with a 51-bit difference | 105.81 MHz | 107.16 MHz | not run | not run | bit count through the sign decode into a 51-bit lane adder |
| I | bdac425 | lane subtract flag registered | 108.97 MHz | 122.38 MHz | not run | not run | issue-ready through the slot issue into the pixel queue read pointer (seed 1), pixel queue read pointer into the decision fields (seed 2) |

| Run | LUT4 | CCU2C | DPR16X4 | Logic cells | Flip-flops | Blocks | MULT18X18D |
|---|---|---|---|---|---|---|---|
| A | 16,034 | 3,618 | 508 | 27,806 | 15,097 | 21 | 46 |
| B | 16,573 | 3,756 | 508 | 28,705 | 15,645 | 21 | 43 |
| C | 16,610 | 3,788 | 508 | 28,816 | 15,647 | 21 | 43 |
| D | 16,635 | 3,819 | 528 | 29,025 | 16,635 | 21 | 43 |
| E | 16,587 | 3,817 | 528 | 28,973 | 16,869 | 21 | 43 |
| F | 16,675 | 3,817 | 528 | 29,061 | 17,145 | 21 | 43 |
| G | 16,799 | 3,809 | 528 | 29,153 | 17,590 | 21 | 43 |
| G2 | 17,198 | 3,813 | 582 | 29,888 | 17,735 | 25 | 43 |
| H | not kept | not kept | not kept | 30,361 | 17,749 | 25 | 43 |
| I | 17,379 | 3,996 | 559 | 30,331 | 17,750 | 25 | 43 |

LUT4, CCU2C and DPR16X4 come from yosys `stat`; logic cells
(TRELLIS_COMB), flip-flops, blocks (DP16KD and PDPW16KD together) and
multipliers from nextpnr's utilisation of the placed netlist.

Before and after, the unit with its projection:

| | Target | Earlier arithmetic, 619835b (run 28) | This arithmetic, def5b6a (run G) |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | at most 11,000 (aim 7,500) | 35,109 | 29,153 |
| Flip-flops | at most 9,000 | 22,616 | 17,590 |
| Block RAM | at most 8 | 31 | 21 |
| MULT18X18D | at most 44 | 44 | 43 |
| Grade 8, seeds 1 and 2 | at least 167 MHz | 124.22 and 101.01 MHz | 117.14 and 116.04 MHz |
| Grade 7 | recorded | 108.72 MHz (seed 1) | 98.60 and 97.23 MHz |

Only the multiplier ceiling is met.

Lines from the reports:

    run G, grade 8, seed 1
    ERROR: Max frequency for clock 'clk': 117.14 MHz (FAIL at 167.00 MHz)
    clk-to-q  0.40  0.40 Source issue_ready_TRELLIS_FF_Q.Q
    routing  2.60  2.99 Net credit_open_LUT4_A_D[1] (78,53) -> (37,43)
    setup  0.00  8.54 Source credit_open_TRELLIS_FF_Q.DI
    1.94 ns logic, 6.59 ns routing

    run G, grade 8, seed 2
    ERROR: Max frequency for clock 'clk': 116.04 MHz (FAIL at 167.00 MHz)
    clk-to-q  0.40  0.40 Source source_s[3]_TRELLIS_FF_Q.Q
    setup  0.00  8.62 Source shifted_4_TRELLIS_FF_Q_2.DI
    2.48 ns logic, 6.14 ns routing

    run A, grade 8, seed 1
    ERROR: Max frequency for clock 'clk': 71.28 MHz (FAIL at 167.00 MHz)
    clk-to-q  0.40  0.40 Source term_TRELLIS_FF_Q.Q
    logic  3.07  5.08 Source lane_terms[1].lines.0.4_DO_1_LUT4_C_Z_..._MULT18X18D_P3.P0
    setup  0.00  14.03 Source lane_a[0]_TRELLIS_FF_Q_40.DI
    5.55 ns logic, 8.48 ns routing

The placement of run G, grade 8, seed 1, drawn by `flow/ooc/run.sh` from
nextpnr's placed SVG, is `placement-seed1.png`.

### Causes and fixes

A first placement, of the working tree after d21fe33 with a registered
stand-in in place of the projection and tables written for the trial (not
a commit), reached 55.23 and 57.40 MHz. Its worst path was the
minification pitch, a variable shift of the root, its rounding and
saturation in one stage for each of the nearest two cameras. From 2e825c9
the back part forms the pitch once per slot, the shift over two stages.

Run A (f88708b) failed on the setup engine. Synthesis had turned the index
`3 * term` of the view rotation into a MULT18X18D without registers, and the
path ran from the term counter through it and the operand choice into a
lane's shift register (14.03 ns, 8.48 ns of it routing). From 2cae248 the
index is shifts and adds, and a lane loads operands that were registered a
cycle earlier, one cycle more per term.

Run B (2cae248) failed on the output queue: its block RAM output (4.10 ns
clock to output) went through the late test of the exit into `out_late`.
From 68929bd a register takes the queue's head first.

Run C (68929bd) failed on seed 1 on a table interpolation, whose half
products summed five shifted steps in one stage, and on seed 2 on the z
rounding, a fine shift, a 43-bit rounding and the saturation compares in one
stage. From 36f3411 an interpolation sums four parts in pairs over two
stages (one cycle more), and z takes a stage for the shift and one for the
rounding.

Run D (36f3411) failed on the setup engine again: on seed 1 from the camera
number through the choice of its rotation and position into the held
operands (7.15 ns of routing), on seed 2 from the restart line through the
shifted square into `front_square`. From 0e36c1f the engine reads a copy of
the camera's registers made a cycle after the camera changes, and the
square adds a shifted addend one bit a cycle. Run E (0e36c1f) failed on
both seeds from that copy through the ground offsets and the operand choice
(7.25 and 6.82 ns of routing). From 44c9077 the offsets and the shared
choice are registers of their own, and a load waits four cycles.

Run F (44c9077) failed on seed 1 on the bit length of a 48-bit squared
length and its pair count in one stage, and on seed 2 on the divider's
quotient through the choice of the samples into their registers (7.88 ns of
routing). From def5b6a the bit length comes from 8-bit groups over two
stages and the samples are formed from the divider's result registered once.

Run G (def5b6a) is the committed RTL. It fails on seed 1 on the credit loop,
from the flag that the next issue line is ready through the slot issue into
the credit register (6.59 ns of routing), and on seed 2 on the pitch shift of
the back part, the amount's subtraction and the overflow test in one stage.
These were not fixed.

Run G2 (6b4cdb6) is the baseline for the two mends that follow, on the
same flow: its worst path leaves the slot ring's block output into
`fetch_1`. Run H (8691bcf) holds the slot ring's output off for
`LATENCY + 2` cycles after a reset and widens the ground lanes to 51 bits,
and lost a few MHz: the sign decode of the bit count sat in front of a
51-bit adder (9.45 ns, 6.47 ns of it routing). From bdac425 that decode is
a registered flag per lane, and run I (bdac425) is back at or above G2 on
both seeds, with 443 more logic cells than G2. Grade 7 was not run for G2,
H or I.

### Area

At run G the unit is about two and a half times the ceiling of 11,000 logic
cells and takes 17,590 flip-flops against 9,000. The timing stages added
since run A cost about 2,500 flip-flops and 1,350 logic cells. By yosys `stat`, cell names and the
removal of parts in trial syntheses (not committed), the largest parts
outside the projection are the setup engine's operand choice (about 3,400
LUT4 before 5282285 chose the shared operands once, a trial with constant
operands at that state), the four key roots with their normalization and
interpolation and the four z roundings (about 3,500 cells in all), the
issue part's twelve row accumulators with their next-line registers (960
flip-flops, about 900 cells), the three reciprocals and three arc cosines
on LUT products (about 2,500 cells), the divider of the share (about 900
cells and 990 flip-flops) and the pixel queue and rings in distributed RAM
(528 DPR16X4 in the unit). The projection is 2,827 logic cells and 3,045
flip-flops alone (its record, run E). No part alone would bring the unit
under the ceiling, so meeting it needs a smaller structure (for example a
front part shared between cameras over two cycles, which 1080p does not
leave time for) rather than trimming.

The blocks cannot meet 8. A table lookup reads a 36-bit base-and-step word,
which an ECP5 block gives on one port only (PDPW16KD), so each of the 12
lookups of the unit (sine 2, key roots 4, arc cosines 3, reciprocals 3)
takes a block of its own, and the projection adds 3; the output queue and
the slot ring take the rest. A ground view alone needs 10 lookups a pixel.

### Where the body's logic goes, measured at 0e36c1f

A separate read-only analysis synthesized a copy of the unit at 0e36c1f with the hierarchy kept
(`synth_ecp5 -noflatten`) and charged every flip-flop to its signal and every LUT to the registers it
feeds, split evenly where logic is shared. The body of `svm_geometry` takes about 18,300 logic cells and
9,500 flip-flops of the unit's 29,000 and 16,900; the projection takes 2,133 and 2,229, the pixel queue
1,491 and 209, the divider 830 and 904, and each table lookup 430 to 520 logic cells.

| Part of the body | LUT equivalents | Flip-flops |
|---|---|---|
| Setup engine operand choice (held operands, rotation and position selects) | 2,560 | 563 |
| Setup engine lanes, ground root, frame and line terms | 2,036 | 2,654 |
| z rows and their turn, z scale and key | 2,888 | 1,212 |
| Lengths and root normalization | 2,076 | 1,152 |
| Reciprocals, sort, arc cosine and cut | 2,274 | 1,069 |
| Issue rows (12 accumulators) and issue ray | 2,227 | 961 |
| Issue decision, late rule and restart | 728 | 308 |
| Back part: pitch, bound, weight multiply, combine | 1,633 | 920 |
| Output, exit, events and pixel loop | 951 | 627 |

Its ranked list of changes that keep every result sums to about 3,000 to 4,000 logic cells. Only one was
measured: carrying the z scale in 19 bits and a flag instead of 43 bits saves 517 logic cells and 152
flip-flops, exact by argument and not simulated. The others are estimates: the setup engine's terms in one
distributed RAM per lane (800 to 1,200), camera fields from a small per-camera RAM (300 to 400), a divider
stepping every second cycle (350 and 570 flip-flops), one z adder per camera in the front (300), a narrower
pitch shift (200). Reaching 11,000 therefore needs a different structure, most of all a setup engine on a
multiplier instead of three bit-serial lanes with wide operand choices, and fewer per-camera lanes in the
front part, whose four keys, roots and z roundings are needed only because the ground view gives every
camera a length of its own.

### Not run or not checked

- Every run fails 167 MHz at both grades. nextpnr reports only the worst
  path of a clock, so how many paths lie between each result and 167 MHz
  is not known.
- The area shares above are from trial syntheses and cell names, which
  synthesis gives after one of the nets a cell drives, so they are
  approximate.
- The grade 7 runs of A and B were not made (B's was started after a merge
  had changed the sources and failed in elaboration).
- The whole-device synthesis and packing, `make test` and the release checks
  were not run on these commits.

## Earlier arithmetic, up to 619835b

These sections cover the area and timing work on `svm_geometry` outside the
projection (`svm_geometry*.sv`) on the earlier arithmetic. Every RTL state
listed in them passed the equivalence harness of its time (24 checks, and 25
with the carry-cell proof from commit 64b8a37 on), and the top-level
scenarios passed at 3974ac4, 1df2060, 724ddd5, 7a1fd50 and 619835b (15 of 15
each). None of the targets of this part was met. The multiplier count was
met up to run 20 and exceeded after the table interpolations moved to
MULT18X18D (33 outside the projection against 20). The whole unit did not
meet 167 MHz.

### Measuring the part alone

A synthesis with `svm_projection` as a black box stops in yosys with
"Module `svm_projection' is used with parameters but is not parametric", and
an empty module lets yosys remove the logic behind its outputs. The part was
therefore synthesized with a registered stand-in of the same ports (outputs
taken from the inputs through one register, about 70 flip-flops and no
multiplier), kept outside the repository in the build folder. `read_slang`
flattens by default, so `--best-effort-hierarchy` and `synth_ecp5 -noflatten`
were used for the split by module. TRELLIS_COMB is from
`nextpnr-ecp5 --pack-only` on the flattened netlist.

| State | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| target | | | 10,000 | 8,000 | | 8 | 20 |
| committed RTL | 27,297 | 7,286 | 43,785 | 23,649 | 9 | 43 | 20 |
| 1: delay rings, divider, pitch of the nearest two, line root | 23,510 | 6,035 | not packed | 15,762 | 308 | 42 | 20 |
| 2: rounding and normalization, tables of 2^k entries, step widths | 21,863 | 5,183 | not packed | 15,677 | 308 | 33 | 20 |
| 6: index multiplier removed, line differences, one-bit engine | 21,200 | 4,474 | not packed | 14,132 | 248 | 33 | 19 |
| 11: widths, shifts and bit lengths, unsigned multiplier operands | 17,697 | 4,076 | not packed | 13,897 | 247 | 32 | 19 |
| 19: pipelined for timing | 18,727 | 3,680 | 29,615 | 16,902 | 378 | 32 | 19 |
| 20: ground step product on two multipliers (the RTL as it stands) | 18,660 | 3,577 | 29,292 | 16,872 | 378 | 32 | 19 |

The committed RTL used 20 multipliers because `dot_operation * 3`, a row
index, was mapped to a MULT18X18D. The other 19 are those of the design.

### Whole unit

The runs used `flow/ooc/run.sh` with the placer set to static, speed grade 8,
on a copy of the sources in the build folder, the two seeds side by side
after one synthesis:

    F="rtl/svm_pkg.sv rtl/geometry/svm_geometry_math.sv rtl/geometry/svm_geometry_table.sv \
       rtl/geometry/svm_geometry_fifo.sv rtl/geometry/svm_geometry_root.sv rtl/geometry/svm_geometry_divider.sv \
       rtl/geometry/svm_projection.sv rtl/geometry/svm_projection_add_subtract.sv \
       rtl/geometry/svm_projection_adder_tree.sv rtl/geometry/svm_projection_delay.sv rtl/geometry/svm_geometry.sv"
    PLACER=static flow/ooc/run.sh build/geometry_opt/ooc20 svm_geometry 167 1 $F
    PLACER=static flow/ooc/run.sh build/geometry_opt/ooc20 svm_geometry 167 2 $F

| Run | RTL state | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| earlier record | committed | 31,304 | 10,408 | not placed | 30,670 | 43 | 31 | stopped while placing | not run |
| 5 | 6 | 22,469 | 7,386 | 41,751 | 20,104 | 33 | 30 | 30.08 MHz | not run |
| 13 | 13 | 19,739 | 6,499 | 37,169 | 22,689 | 32 | 30 | 46.60 MHz | 50.37 MHz |
| 19 | 19 | 20,009 | 6,564 | 38,099 | 22,849 | 32 | 30 | 72.14 MHz | 70.33 MHz |
| 20 | 20 | 19,910 | 6,458 | 37,740 | 22,819 | 32 | 30 | 83.15 MHz | 80.39 MHz |
| 21 | c4096ec | 19,946 | 6,501 | 37,894 | 22,881 | 32 | 30 | 95.51 MHz | 89.24 MHz |
| 22 | 1df2060 | 18,425 | 6,155 | 35,739 | 21,639 | 32 | 44 | 99.06 MHz | 93.11 MHz |
| 23 | 724ddd5 | 17,016 | 6,137 | 34,534 | 21,920 | 31 | 44 | 94.88 MHz | 102.44 MHz |
| 24 | 4d5ad22 | 17,019 | 6,119 | 34,075 | 22,591 | 33 | 44 | 95.17 MHz | 94.02 MHz |
| 25 | 7a1fd50 | 17,148 | 6,118 | 34,586 | 22,526 | 31 | 44 | 90.42 MHz | 112.74 MHz |
| 26 | 1afef03 | 17,133 | 6,116 | 34,565 | 22,552 | 31 | 44 | 113.55 MHz | 108.45 MHz |
| 27 | a43277a | 17,323 | 6,117 | 35,143 | 22,552 | 31 | 44 | 120.03 MHz | 111.68 MHz |
| 28 | 619835b | 17,287 | 6,119 | 35,109 | 22,616 | 31 | 44 | 124.22 MHz | 101.01 MHz |

The projection in these runs is `svm_projection*.sv` as committed at the
time of each run. From run 21 on, the sources were taken from the named
commit with `git archive`. The file list adds the multiplier wrapper and its
port list from run 21 on and the select-and-add from run 23 on, and the
grade 7 run reuses the netlist of the grade 8 runs:

    F="rtl/svm_pkg.sv rtl/resample/mult18x18d_blackbox.sv rtl/resample/svm_resampler_multiplier.sv \
       rtl/geometry/svm_geometry_math.sv rtl/geometry/svm_geometry_table.sv rtl/geometry/svm_geometry_fifo.sv \
       rtl/geometry/svm_geometry_root.sv rtl/geometry/svm_geometry_divider.sv rtl/geometry/svm_geometry_select_add.sv \
       rtl/geometry/svm_projection.sv rtl/geometry/svm_projection_add_subtract.sv \
       rtl/geometry/svm_projection_adder_tree.sv rtl/geometry/svm_projection_delay.sv rtl/geometry/svm_geometry.sv"
    PLACER=static flow/ooc/run.sh build/ooc/run28/out svm_geometry 167 1 $F
    PLACER=static flow/ooc/run.sh build/ooc/run28/out svm_geometry 167 2 $F
    SPEED=7 PLACER=static flow/ooc/run.sh build/ooc/run28/out svm_geometry 167 1 $F

| Grade 7, seed 1 | Run 25 | Run 26 | Run 27 | Run 28 |
|---|---|---|---|---|
| Fmax at 167 MHz | 73.61 MHz, FAIL | 95.47 MHz, FAIL | 110.71 MHz, FAIL | 108.72 MHz, FAIL |

### Causes and fixes

Run 5 failed on the interpolation of the sine table. The shift-and-add
product was a chain of twelve adders in one stage behind the block RAM,
whose output alone takes 4.26 ns:

    clk-to-q 4.26  4.26 Source table_sine.entries.0.0.DOB0
    routing  1.68  8.31 Net table_sine.next_last_LUT4_C_Z_CCU2C_A0_S1[1]
    ...
    ERROR: Max frequency for clock 'clk': 30.08 MHz (FAIL at 167.00 MHz)

Every table interpolation is now one module (`svm_geometry_interpolate`)
that registers the block RAM output, takes the difference in its own stage
and sums the product in two stages of four terms, six cycles in all (from
b01b1f0 on the product runs on a MULT18X18D, with the same latency). The
roots, the rounding of z, the sort, the cut, the reciprocal normalization,
the block normalization, the minification bound, the weight and the pair
sum were each split so that no stage holds more than two adders in series.
The front part grew from 23 to 35 stages, the issue part from 6 to 8 and the
back part from 25 to 30.

Run 13 failed on the issue decision: the pixel queue's block RAM output ran
through the late rule and the pair decision to the pop, and from the pop to
the 472 flip-flops of the x and y accumulators:

    clk-to-q 4.10  4.10 Source pixel_queue.entries.0.8.DOA16
    ...
    routing  2.88 17.99 Net window_open_LUT4_B_Z_LUT4_D_Z[1]
    ...
    ERROR: Max frequency for clock 'clk': 46.60 MHz (FAIL at 167.00 MHz)

The pixel queue now keeps the decision fields in distributed RAM, read at
once, with the pixel's raster line and first and last column precomputed,
and the rest of the entry in block RAM at the read pointer. The decision is
a register formed a cycle ahead, the raster position is registered once
more, and the pixel loop's window test is a register made a cycle ahead.

Run 19 failed on both seeds on the high part of the ground step product,
six shift-and-add terms in a chain behind the step length register:

    clk-to-q 0.40  0.40 Source root_value_TRELLIS_FF_Q_5.Q
    routing  1.56  1.96 Net ground_step[18]
    ...
    ERROR: Max frequency for clock 'clk': 72.14 MHz (FAIL at 167.00 MHz)

The second multiplier of cameras 0 and 1, idle in ground views, now takes
`(rs - 2^17)` times the top six bits of S, so the pitch product is the sum of
two products and the frame constant `S 2^17`.

Run 20, the RTL as it stands, fails on both seeds on the decision of the
next pixel: the read of the queue's distributed RAM at the next read
pointer, the late rule (the line difference, its wrap, the column
difference and their comparisons) and the SECOND_CAP comparison, in one
stage before the decision register:

    clk-to-q 0.40  0.40 Source pixel_queue.next_heads.0.2_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    logic    0.18  1.49 Source pixel_queue.next_heads.0.24$DPRAM_COMB3.F
    ...
    setup    0.00 12.03 Source decision_TRELLIS_FF_Q_3.DI
    ERROR: Max frequency for clock 'clk': 83.15 MHz (FAIL at 167.00 MHz)

Run 21 forms the late rule's thresholds from the raster position alone in
registers and keeps whether the line's count is below SECOND_CAP as a
register. Seed 1 still failed on the decision, now on the distributed RAM
read, the column comparison and the kind logic (10.47 ns, 7.60 ns of it
routing), and seed 2 on the fit test of z, a 58-bit bit length and its
comparison in one stage:

    clk-to-q 0.40  0.40 Source z_full[2]_TRELLIS_FF_Q_28.Q
    ...
    setup    0.00 11.21 Source z_over_TRELLIS_FF_Q_2.DI
    ERROR: Max frequency for clock 'clk': 89.24 MHz (FAIL at 167.00 MHz)

For run 22 the comparisons of the head and the two entries after it are
registered a cycle before the decision, which picks the entry that will be
the head from them (a third copy of the decision fields in distributed RAM),
and the pop, the empty flag and both credits became single registers. Every
fit test (z, pitch) and the window test were split over two stages, and the
19 multipliers of the body moved their operands and products into the
MULT18X18D's own registers. Run 22 failed on the key, from the multiplier's
output register through the rounding and the clamp (2.83 ns of routing out
of the DSP), and on the divider's quotient through the choice of samples to
the output credit:

    clk-to-q 0.58  0.58 Source key_multipliers[0].multiplier.multiplier.P17
    routing  2.83  3.40 Net key_raw[125]
    ...
    ERROR: Max frequency for clock 'clk': 99.06 MHz (FAIL at 167.00 MHz)

For run 23 the key rounding and clamp, the ground pitch sum, the turn of the
panorama products (for z and for the x and y rows), the samples after the
divider and the cosine of the line slope each got a stage of their own.
Moving the x and y operands to the queue head put a distributed RAM read,
the choice of the slot's camera and the rotation multiplexer in front of the
multipliers, which failed on both seeds (94.88 and 102.44 MHz). Run 24 reads
the head into a register a cycle ahead, and also finds the bit lengths of
the inverse roots, the block normalization and the reciprocals from 8-bit
groups over two stages. Synthesis then put the head copy into block RAM,
whose output (4.10 ns) failed on the same path:

    clk-to-q 4.10  4.10 Source pixel_queue.heads.0.1.DOA2
    ...
    setup    0.04 10.51 Source row_multipliers[0].lanes[1].multiplier.multiplier.A3
    ERROR: Max frequency for clock 'clk': 95.17 MHz (FAIL at 167.00 MHz)

Run 25 keeps the head in distributed RAM. Seed 1 failed on the enable of the
front accumulators: the issue, an and of the state, the window and the
credit, reached about a thousand flip-flops spread over the die (9 ns of
routing). Seed 2 failed on the decode of the finished product into the
enables of the setup's result registers:

    clk-to-q 0.40  0.40 Source state_TRELLIS_FF_Q_3.Q
    routing  4.40  5.93 Net window_open_LUT4_A_Z[0]
    ...
    setup    0.00 11.06 Source length_pixel[2]_TRELLIS_FF_Q_62.CE
    ERROR: Max frequency for clock 'clk': 90.42 MHz (FAIL at 167.00 MHz)

Run 26 steps the accumulators a cycle after the issue under a registered
copy of it, and stores each setup result a cycle after its product under
enables registered with it. Both seeds then failed on the pop in front of
the head register: the choice of the read address, the distributed RAM read
and its bank multiplexer:

    clk-to-q 0.40  0.40 Source pixel_queue.empty_TRELLIS_FF_Q.Q
    ...
    routing  2.61  6.76 Net window_open_LUT4_A_Z_LUT4_D_1_Z[2]
    ...
    setup    0.00  8.81 Source pixel_queue.head_TRELLIS_FF_Q_4.DI
    ERROR: Max frequency for clock 'clk': 113.55 MHz (FAIL at 167.00 MHz)

Run 27 keeps two copies of the head fields, read at the head and at the
entry after it, so that the pop only chooses between the two reads. Seed 1
then failed on the choice of the longer ground step, a 54-bit comparison in
front of the radicand of the step root, and seed 2 on the projection's valid
bit, which drives the side queue's read address into its block RAM:

    clk-to-q 0.40  0.40 Source length_column_column_TRELLIS_FF_Q_2.Q
    ...
    setup    0.00  8.33 Source root_radicand_TRELLIS_FF_Q_47.DI
    ERROR: Max frequency for clock 'clk': 120.03 MHz (FAIL at 167.00 MHz)

    clk-to-q 0.40  0.40 Source projection.blank_TRELLIS_FF_Q.Q
    ...
    setup    0.00  8.95 Source side_queue.entries.0.0_DOB17_TRELLIS_FF_Q.DI
    ERROR: Max frequency for clock 'clk': 111.68 MHz (FAIL at 167.00 MHz)

Run 28 registers the comparison of the two ground steps, and registers the
projection's results once before they read the side queue (the back part is
a stage longer). Run 28, the RTL as it stands, fails on both seeds. Seed 1
fails on the camera choice of the setup engine's second operand, from the
camera counter through the rotation multiplexer and the one-hot and-or tree
into the lane shift register, and seed 2 on the decision, where the pop,
which also enables the 472 flip-flops of the issue-side x and y
accumulators, selects among the registered candidates:

    clk-to-q 0.40  0.40 Source dot_camera_TRELLIS_FF_Q_1.Q
    routing  2.95  3.35 Net dot_camera[1]
    ...
    setup    0.00  8.05 Source lane_b[0]_TRELLIS_FF_Q_90.DI
    ERROR: Max frequency for clock 'clk': 124.22 MHz (FAIL at 167.00 MHz)

    clk-to-q 0.40  0.40 Source decision_TRELLIS_FF_Q_1.Q
    routing  2.68  3.85 Net slot_1_TRELLIS_FF_Q_5_DI[0]
    routing  3.09  7.11 Net cap_open_LUT4_C_Z[3]
    ...
    setup    0.00  9.90 Source decision_TRELLIS_FF_Q_1.DI
    ERROR: Max frequency for clock 'clk': 101.01 MHz (FAIL at 167.00 MHz)

At grade 7 run 28 fails on the decode of the product number into the
one-hot operand selects of the setup engine (9.20 ns, 108.72 MHz).

These were not fixed. The next steps are a register copy of the rotation of
the camera in setup (it changes only between products), the one-hot selects
decoded a cycle earlier from the next product number, and stepping the
issue-side accumulators a cycle after the pop, as the front accumulators
step a cycle after the issue, so that the pop drives only the queue and the
decision. Every run since 21 moved the worst path to a different place, and
nextpnr reports only the worst path, so how many paths stand between
101 MHz and 167 MHz is not known.

### Area

From commit ebc495c on, each step was counted with a hierarchical synthesis
of the whole unit, projection included (`read_slang --best-effort-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`, yosys `stat` per module), with comb =
LUT4 + 2 CCU2C + 2 DPR16X4. These counts differ from the flattened ones of
the runs above, where synthesis also optimizes across module boundaries.

| Step | Commit | comb | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| starting point | ebc495c | 35,152 | 23,611 | 32 | 30 |
| decision thresholds and interpolation products on MULT18X18D | b01b1f0 | 32,643 | 23,055 | 32 | 44 |
| timing (decision, fit tests, window) and multipliers with their own registers | 1df2060 | 32,970 | 22,415 | 32 | 44 |
| accumulators choose their step in the carry cells | 64b8a37 | 31,904 | 22,415 | 32 | 44 |
| setup operands under registered one-hot selects | a094cb5 | 31,635 | 22,439 | 32 | 44 |
| frame steps in their derived widths | b22956d | 31,494 | 22,105 | 32 | 44 |
| timing (key, pitch, panorama rows, samples, line cosine) | 724ddd5 | 31,646 | 22,696 | 31 | 44 |
| timing (roots, normalization, reciprocals, head register) | 7a1fd50 | 31,790 | 23,302 | 31 | 44 |
| timing (result stores, accumulator step) | 1afef03 | 31,767 | 23,328 | 31 | 44 |
| timing (pixel queue head from two copies) | a43277a | 32,087 | 23,328 | 31 | 44 |
| timing (ground step comparison, projection results) | 619835b | 32,065 | 23,392 | 31 | 44 |

The decision thresholds alone added 148 comb cells and 46 flip-flops to the
body of the unit. The 14 interpolation products on MULT18X18D saved 2,657
comb cells and 602 flip-flops, each interpolation keeping its six-cycle
latency. Moving the operands and products of the body's 19 multipliers into
the MULT18X18D registers removed about 1,300 flip-flops by the count of the
registers removed, of which the timing changes of the same commit took back
about half. The select-and-add in the carry cells removed the multiplexers
in front of 20 accumulator adders of 59 to 80 bits (1,066 cells). The
one-hot operand selects of the setup engine saved 269 cells, and the derived
widths of the frame steps 334 flip-flops. The timing stages of the last five steps cost about 1,300
flip-flops and 600 comb cells.

By module, at ebc495c and at 619835b (comb, then flip-flops):

| Part | ebc495c | 619835b |
|---|---|---|
| body of `svm_geometry` | 19,664, 10,729 | 17,118, 10,942 |
| select-and-add of the accumulators | in the body | 1,328, 0 |
| `svm_projection` | 7,818, 6,636 | 7,834, 6,636 |
| inverse roots (four) | 1,936, 1,264 | 1,315, 1,324 |
| reciprocals (four) | 972, 672 | 364, 524 |
| arc cosines (three) | 816, 540 | 288, 408 |
| sine and cosine | 792, 422 | 186, 296 |
| angle over sine | 300, 182 | 89, 138 |
| divider | 897, 1,030 | 897, 1,030 |
| pixel queue | 775, 636 | 1,460, 620 |
| delay rings of the body | 890, 1,060 | 894, 1,034 |
| side and output queues | 292, 440 | 292, 440 |

The setup engine keeps its serial form. Replacing the three 42-bit lanes by a
MULT18X18D multiply-accumulate over 18-bit limbs was considered and not
done: the 14 interpolations take all 14 multipliers that the device leaves
for each unit, and the limb multiplexers would take as many inputs as the
present operand multiplexers, so only the cycle count would fall. Removing the operand vectors `2 O + C` and
`2 O + R + (W - 1) C` by linearity was measured by deleting them from a copy
(708 comb cells, 251 flip-flops), but a split product needs an 80-bit partial
sum register and adder, which would take back about half. The setup takes
2,715 cycles from `frame_go` to the first pixel with the perspective and
ground registers and 2,824 with the panorama registers of view 0 (unit
testbench, printed by the testbench), against about 5,300 of vertical
blanking in the short configuration.

The flip-flops of the long delay lines are now rings in distributed RAM,
the divider keeps 35 bits of partial remainder and passes its tag through a
ring, and the minification pitch is formed for the nearest two cameras after
the sort instead of for all four. The line start registers and their adders
are gone: each row and length steps from the last pixel of a line straight
to the first pixel of the next by a line difference from the frame setup.
The z rows advance at stage 10 instead of being delayed there, the line
root reuses root 0, and the setup engine takes one bit a cycle with one
accumulator. The rows are 59 bits and the lengths 80 bits, the bounds being
derived in the chapter "Geometry RTL", section "Widths".

The pipelining for timing (states 11 to 19) added 3,005 flip-flops and, by
the count below, about 1,000 combinational cells to the part, mostly in the
interpolations and the pixel queue.

Counted by the names of the synthesized cells of state 19 (LUT4 as one, CCU2C
as two and DPR16X4 as six, 28,355 in all), the largest groups are the frame
setup engine with its operand vectors and the ground step root (about
4,200), the accumulators of lengths and rows (about 4,100), the delay rings
and the pixel queue's distributed RAM (378 DPR16X4, about 2,300), the four
inverse roots (about 1,900) and the four reciprocals (about 1,900). Each of
them alone is a large part of the target, so the target of 10,000 is not
reachable by further trimming of this micro-architecture.

The 8 DP16KD cannot hold the tables. Each interpolation reads two 18-bit
entries a cycle, which is both ports of a block, and a ground view makes
eleven lookups a pixel (four inverse roots, three arc cosines, four
reciprocals) plus one angle over sine a slot, so the five tables need 17
blocks before any queue, and the queues take 15 more (pixel queue 9, side
and output queue 3 each). One reciprocal could go without a change of the
arithmetic, by taking the reciprocal of a field limit once a frame, if the
interpolated reciprocal is monotonic, which was not checked. Meeting the
budget needs a change of the bit-exact arithmetic, for example the ranking
angle of the third camera replaced by a comparison of keys (one arc cosine
of two blocks less) and tables without interpolation, whose single entries
fit one port. Such changes move the ranking angles and the weights, not the
coordinates. Their cost in accuracy was not measured, because no variant of
the model was built.

### Not run or not checked

- Every run from 21 to 26 fails 167 MHz. nextpnr reports only the worst path
  of a clock, so the paths behind the last reported ones are not known.
- The hierarchical counts above are of yosys `stat` before packing; the
  TRELLIS_COMB of the runs is from nextpnr's packing of the flattened netlist.
- The synthesis-only path of `svm_geometry_table` (reading only the first
  `2^k` entries of a memory image) is not simulated. Simulation reads the
  whole image and asserts that the parameter `LAST` equals its last entry.
- The carry-cell select-and-add is proved equal to its behavioural form at
  widths 3, 4, 59 and 80 only; the unit uses 59, 68 and 80. Its synthesized
  form is not simulated in the unit testbench, which runs the behavioural
  branch.
- The width bounds for register values outside the supported ranges rest on
  the derivation, not on a run. The assertion on the frame steps was seen to
  fire with the column step cut to 30 bits, and holds on the register sets
  of the unit testbench.
- The setup cycle count (2,715 and 2,824) is from the unit testbench at the
  short view sizes; it does not depend on the view size, but no top-level
  run measured it.
- The late rule now sees the raster position of three cycles before and the
  window test the window end of two cycles before (one and one before run
  21). The harness holds the raster in its late case, so it does not cover
  this.
- In the cycle of `frame_go` the decision register takes the line's count of
  second projections as zero, and a change of SECOND_CAP reaches the
  registered comparison a cycle later. The harness starts each view with
  empty queues, so a `frame_go` with pixels still queued is not covered.
- An entry of the pixel queue becomes visible two cycles after its write,
  which adds two cycles to a queue that was empty.
- The projection is instantiated with a 9-bit tag (8 before), whose top bit
  says whether the slot had a ray, so its tag ring is one bit wider.
- The groups of cells counted by name for state 19 are approximate, because
  synthesis names a cell after one of the nets it drives.
- `scripts/mutate.py --check` was not run, because no row of
  `tests/mutants.tsv` names a file changed here. Neither the whole check
  list (`make test`), the whole-device synthesis nor the release checks
  (netlist smoke test, four-state run) were run on these commits.
