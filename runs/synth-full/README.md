# Whole-device synthesis and packing

Synthesis of `pleated_svm_top` at commit 0c44bc0 with `flow/synth.tcl` (yosys read_slang with
SYNTHESIS defined, `synth_ecp5 -nowidelut`) took 13 min 20 s and 2.6 GB. nextpnr-ecp5 then packed it
for the LFE5U-85F in CABGA554 at speed grade 8 (`--pack-only`) without error.

| Cell | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, two per CCU2C, distributed RAM) | 121,754 | 83,640 | 145% |
| TRELLIS_FF | 78,542 | 83,640 | 93% |
| TRELLIS_RAMW | 2,674 | 10,455 | 25% |
| DP16KD | 248 | 208 | 119% |
| MULT18X18D | 116 | 156 | 74% |
| IOLOGIC and SIOLOGIC | 152 and 40 | 224 and 141 | |
| TRELLIS_IO | 227 | 365 | 62% |

Yosys counted 64,375 LUT4, 17,062 CCU2C, 2,674 TRELLIS_DPR16X4 and 78,818 flip-flops. Every SDRAM and
video register marked for an I/O cell was packed into one (192 IOLOGIC and SIOLOGIC components,
including the 40 IDDRX1F camera inputs and the four forwarded clocks).

The design does not fit. An earlier synthesis of the tree before the geometry and projection were shrunk
(at the commit before d5aa373) took 39 min and gave 89,147 LUT4, 24,876 CCU2C, 92,797 flip-flops and
270 DP16KD. The two geometry units are the cause: after the shrink each still takes about 29,300
combinational cells and 32 EBR outside the projection, and about 8,500 cells inside it, against a plan of
7,500 LUTs and 4 EBR per unit. Without the geometry units the rest of the design needs about 184 EBR and
about 45,000 combinational cells.

What the next attempt changes: the geometry arithmetic, in the model first and then in the RTL. The
ranking and weights need only 12-bit results but read five interpolated tables per camera, each using
both ports of a block RAM, and 80-bit length accumulators; a key comparison in place of the third
camera's angle and tables without interpolation would remove most of that, at a cost in weight accuracy
that the model's accuracy and weight tests must measure before the RTL follows.

## Second synthesis (1fc9b55)

The check list's `synth-pack` on a clean clone at 1fc9b55, after the geometry and tile cache work, took
656.87 s of yosys time and 2.4 GB, and packed without error:

| Cell | 0c44bc0 | 1fc9b55 | Available | Share at 1fc9b55 |
|---|---|---|---|---|
| TRELLIS_COMB | 121,754 | 115,859 | 83,640 | 138% |
| TRELLIS_FF | 78,542 | 76,088 | 83,640 | 90% |
| TRELLIS_RAMW | 2,674 | 3,024 | 10,455 | 28% |
| DP16KD | 248 | 244 | 208 | 117% |
| MULT18X18D | 116 | 144 | 156 | 92% |

Yosys counted 57,928 LUT4, 16,445 CCU2C, 3,024 DPR16X4 and 76,364 flip-flops. The design still does not
fit, and no placement was tried. The bit-exact trimming of the geometry units gave about 2,400 logic cells
each, far from the roughly 22,000 each that a fit at 85% of the device would need, so the change of the geometry arithmetic described above
is still the next step (`runs/synth-hierarchy`).

## With the table-and-multiplier geometry (8411ba1)

The CI run on a clean clone at 8411ba1 synthesized and packed the whole device with the redesigned
geometry, the tile cache's group stamps and the memory side's event counters moved to the register file
(`synth-pack`, 608.6 s). `scripts/pack_limits.py` then judged the pack log against the grade 8 limits:

| Resource | 1fc9b55 | 8411ba1 | Grade 8 pack limit | Device |
|---|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 115,859 | 100,791 | 62,000 | 83,640 |
| Flip-flops | 76,088 | 64,783 | 58,000 | 83,640 |
| DP16KD | 244 | 224 | 204 | 208 |
| MULT18X18D | 144 | 142 | 150 | 156 |

    Result: TRELLIS_COMB 100791 over 62000; TRELLIS_FF 64783 over 58000; DP16KD 224 over 204

The design is still 20% over the device's logic cells and over the block RAMs, so place and route was not
tried. `runs/unit-area` gives the same picture unit by unit: the two geometry units (29,153 logic cells and
21 EBR each) and the two caches (13,739 logic cells each) are the parts over their ceilings.
