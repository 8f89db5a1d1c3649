# Cells by unit, whole device

`make synth-hierarchy` at commit ebc495c synthesized `pleated_svm_top` with the hierarchy kept
(`read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and summed the cells of
every instance with `scripts/hierarchy_stat.py`. A logic cell here is a LUT4, two per CCU2C and six per
DPR16X4, whose two RAM slices and write slice take six LUT sites after packing. That is close to
nextpnr's TRELLIS_COMB count but not the same, and synthesis across module
boundaries is weaker with the hierarchy kept, so the totals differ from the flattened run of
`runs/synth-full` (121,754 packed logic cells at 0c44bc0). Yosys reported 515.69 s and 1.7 GB at the end of the run.

| Unit | Count | Logic cells each | FF each | DP16KD each | MULT18X18D each | Requirements' LUTs, RAMs, multipliers each |
|---|---|---|---|---|---|---|
| Geometry (with the projection) | 2 | 37,178 | 23,657 | 32 | 30 | 7,500, 4, 14 |
| of which the projection | 2 | 8,274 | 6,636 | 0 | 11 | |
| Tile cache and prefetcher | 2 | 14,712 | 7,875 | 68 | 0 | 5,500, 36, 0 |
| Bicubic resampler and seam blender | 2 | 2,604 | 3,290 | 0 | 28 | 4,000, 0, 40 |
| Camera capture and tile writer (with link monitor) | 4 | 942 | 555 | 10 | 0 | 700, 10, 0 |
| SDRAM controller and arbiter | 2 | 788 | 470 | 0 | 0 | 1,500, 2, 0 |
| Frame rotation | 1 | 660 | 371 | 0 | 0 | 1,800, 4, 0 (with the arbiter) |
| Output timing and line FIFO | 2 | about 720 | about 600 | 3 | 0 | 600, 3, 0 |
| Registers, two-wire master, counters | 1 | 2,206 | 6,552 | 2 | 0 | 2,000, 2, 0 |
| Whole device | | 118,897 | 81,615 | 248 | 116 | 44,800, 136, 108 |

The device has 83,640 LUT4 and flip-flop sites, 208 DP16KD and 156 MULT18X18D.

The two geometry units take 63% of the logic cells and 58% of the flip-flops. Inside one unit the body
of `svm_geometry` (frame setup engine, row and length accumulators, keys, sort, cut, weights, issue part)
takes 19,659 logic cells and 10,729 flip-flops, the projection 8,274 and 6,636, the table
interpolations and the four inverse roots about 4,800 together, and the divider, the three queues and the
delay rings the rest. The tile caches are the second largest part, at twice their allowance and with
68 DP16KD each, 64 of them the data banks of 2,048 blocks. Everything outside the geometry units
takes about 44,500 logic cells, and about 9,900 without the caches and resamplers.

The flip-flops are as close to the limit as the logic: 81,615 of 83,640. The active and staging register
sets alone take 5,512.

The figures set the order of the next work: the geometry units first (bit-exact trimming and timing,
then a change of the arithmetic), then the tile caches. Neither the block RAM nor the flip-flops fit
unless both shrink.

## After the geometry and tile cache work (1fc9b55)

The same target at 1fc9b55, after the bit-exact geometry work (interpolations on MULT18X18D, step choice
inside the carry cells, timing stages) and the tile cache work (queue in three EBR, shorter paths), with
the same counting:

| Unit | ebc495c logic cells, FF, DP16KD, MULT18X18D | 1fc9b55 logic cells, FF, DP16KD, MULT18X18D |
|---|---|---|
| Geometry, each | 37,178, 23,657, 32, 30 | 34,767, 23,392, 31, 44 |
| Tile cache, each | 14,712, 7,875, 68, 0 | 14,218, 6,793, 67, 0 |
| Whole device | 118,897, 81,615, 248, 116 | 113,080, 78,921, 244, 144 |

Yosys reported 453.19 s. The geometry units still take 61% of the logic cells, and the design is 35% over
the device's LUT sites by this count. The 14 multipliers added to each geometry unit leave 12 of the
device's 156.
