# Units alone against their area ceilings

`make unit-area` (scripts/unit_area.py) synthesizes every unit alone with `synth_ecp5 -nowidelut`, packs
it with `nextpnr-ecp5 --out-of-context --pack-only` and sets the packed figures beside the ceilings of
the sizing chapter. A unit made of two modules (capture with its link monitor, SDRAM controller with its
arbiter port) is the sum of both, and `svm_output`, which holds the output timing of both views, is
counted as two units.

## Baseline at 69fc591

Before the geometry and tile cache redesign. The run took 1 min 40 s with three jobs.

| Unit | Count | Logic cells | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|
| Camera capture, tile writer and link monitor | 4 | 1,037 of 1,000 | 563 of 600 | 10 of 10 | 0 of 0 | OVER |
| SDRAM controller and arbiter port | 2 | 862 of 900 | 464 of 500 | 0 of 0 | 0 of 0 | within |
| Frame rotation | 1 | 724 of 800 | 371 of 400 | 0 of 0 | 0 of 0 | within |
| Geometry, view 0 | 1 | 35,176 of 11,000 | 22,616 of 9,000 | 31 of 8 | 44 of 44 | OVER |
| Geometry, view 1 | 1 | 35,097 of 11,000 | 22,612 of 9,000 | 31 of 8 | 44 of 44 | OVER |
| Tile cache and prefetcher, 2,048 blocks | 2 | 15,099 of 10,000 | 6,801 of 7,000 | 67 of 67 | 0 of 0 | OVER |
| Resampler and seam blender | 2 | 2,949 of 3,000 | 3,290 of 3,500 | 0 of 0 | 28 of 28 | within |
| Output timing and line FIFO | 2 | 874 of 900 | 599 of 650 | 3 of 3 | 0 of 0 | within |
| Registers, two-wire masters, counters | 1 | 2,423 of 2,500 | 6,545 of 6,600 | 2 of 2 | 0 of 0 | within |
| Sum of units | | 117,136 | 76,704 | 244 | 144 | |

The script exits 1 on this run, which names the four units over their ceilings. The sum is close to the
whole-device pack of the same commit (116,386 logic cells in the CI run at 538804b), so packing the units
alone neither hides nor adds much logic. The first two runs failed before any figure: yosys's ECP5 black
boxes lack DP16KD, so the script now reads `rtl/cache/dp16kd_blackbox.sv` first, as the whole-device flow
does.

The capture unit is 37 logic cells over its ceiling of 1,000, the only unit outside the geometry and the
caches.

## After the redesign, at 8411ba1

With the table-and-multiplier geometry, the group stamps of the tile cache and the memory side's event
counters moved to the register file. The run took 1 min 45 s with three jobs.

| Unit | Count | Logic cells | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|
| Camera capture, tile writer and link monitor | 4 | 965 of 1,000 | 499 of 600 | 10 of 10 | 0 of 0 | within |
| SDRAM controller and arbiter port | 2 | 862 of 900 | 464 of 500 | 0 of 0 | 0 of 0 | within |
| Frame rotation | 1 | 567 of 800 | 243 of 400 | 0 of 0 | 0 of 0 | within |
| Geometry, view 0 | 1 | 29,153 of 11,000 | 17,590 of 9,000 | 21 of 8 | 43 of 44 | OVER |
| Geometry, view 1 | 1 | 29,032 of 11,000 | 17,571 of 9,000 | 21 of 8 | 43 of 44 | OVER |
| Tile cache and prefetcher, 2,048 blocks | 2 | 13,739 of 10,000 | 6,538 of 7,000 | 67 of 67 | 0 of 0 | OVER |
| Resampler and seam blender | 2 | 2,949 of 3,000 | 3,290 of 3,500 | 0 of 0 | 28 of 28 | within |
| Output timing and line FIFO | 2 | 874 of 900 | 599 of 650 | 3 of 3 | 0 of 0 | within |
| Registers, two-wire masters, counters | 1 | 2,423 of 2,500 | 6,545 of 6,600 | 2 of 2 | 0 of 0 | within |
| Sum of units | | 101,883 | 65,727 | 224 | 142 | |

The capture unit came under its ceiling when its event counters left (1,037 to 965 logic cells), and
frame rotation fell from 724 to 567. The tile cache is 3,739 logic cells over its ceiling
(`runs/ooc-tile-cache`, run 8). The geometry fell from about 35,100 to 29,150 logic cells and from 31 to
21 EBR, still about 2.6 times its ceiling; its block RAMs follow from one block per 36-bit table read
(review finding G5), and `runs/ooc-geometry` lists where its logic goes. The sum is 122% of the device's
logic cells and 224 of 208 EBR, so the whole device still does not fit.

The geometry's pixel queue grew from 32 to 64 entries and its output queue from 64 to 128 at bfda7a8, so
that the unit can issue one sample a cycle (`runs/frame-full`). Rerun for the geometry alone:

| Unit | Count | Logic cells | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|
| Geometry, view 0 | 1 | 29,888 of 11,000 | 17,735 of 9,000 | 25 of 8 | 43 of 44 | OVER |
| Geometry, view 1 | 1 | 29,749 of 11,000 | 17,716 of 9,000 | 25 of 8 | 43 of 44 | OVER |
