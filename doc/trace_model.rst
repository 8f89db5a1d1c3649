Trace model of the tile caches and SDRAM channels
=================================================

Cache sizing for the RTL
------------------------

The tile cache RTL of both views must follow this sizing. It is the configuration that passed every
edge, seam and case-generator run of the full-size record ``runs/trace-sizing`` and every panorama run
except the one listed under known misses.

.. list-table::
   :header-rows: 1

   * - Item
     - 1080p cache (view 0)
     - 720p cache (view 1)
   * - Blocks
     - 2,048
     - 2,048
   * - Ways
     - 16
     - 16
   * - Sets per quadrant array
     - 32
     - 32
   * - Set index of block (bx, by) of a camera
     - (bx/2 + 9 (by/2) + 8 camera) mod 32
     - same
   * - Replacement
     - tree pseudo-LRU per set, pin-aware
     - same
   * - In-order queue depth
     - 128 samples
     - 128 samples

The quadrant array of a block is (bx mod 2) + 2 (by mod 2), so the four blocks of a window never share
a set. The set index puts a horizontal run of blocks in consecutive sets, and the row term 9 moves the
next block row by nine sets so that a footprint that curves across source rows is still spread. A row
term of 0 or 1 thrashed on the ground and panorama cases in the hash sweep (overfetch 2.5 to 4.0 at 4
and 8 ways), because a curve whose slope matches the hash maps every block to one set.

Replacement takes an invalid way first. Otherwise it walks the tree of 15 bits of the set, and at each
node it turns away from a half whose ways are all pinned. A way is pinned while any queued sample names
it. A set whose 16 ways are all pinned stalls the tag check. True LRU over 16 ways gave up to 14% less
overfetch on the heavy panoramas but needs an age matrix per set, and both passed the same runs.

Model
-----

The model is cycle-approximate at clk_mem (125 MHz) and runs one output frame of both views at once
against two SDRAM channels and four camera writers. It is C++ (``model/trace``), built by
``model/trace/trace.mk``.

Each view issues one sample per cycle in raster order. A seam pixel issues two, and a substituted pixel
takes one cycle without a fetch. Issue is held back by the line FIFO. Pixel p may enter only after the
raster has read pixel p - 3,072 (1.6 lines at 1080p). A pixel whose raster deadline has already passed
is skipped without a fetch, as geometry does.

The window of a sample is words floor(u/2) - 1 to floor(u/2) + 2 by rows floor(v) - 1 to floor(v) + 2.
Its one, two or four blocks are looked up at once. If any needed set has no way to give, nothing is
changed and the view stalls for the cycle. Otherwise hits and misses pin their ways, every miss is sent
to the channel (bx xor by) and 1, and the sample enters the in-order queue. The queue head leaves when
all its blocks have arrived, at most one sample a cycle, and then unpins them. The pixel reaches the
line FIFO a fixed pipeline latency after its last sample leaves.

Samples come from a stand-in double-precision projection (``model/trace/samples.cpp``) that applies the
camera weight rules of the contract: ranking by off-axis angle, a_cut from the band, the third camera
and the field limit, the minification factor from 1.75:1 to 2:1, the window coverage test and the
second-sample cap. ``--samples geometry`` switches to the bit-exact geometry of ``model/geometry`` when
the model is built with ``TRACE_GEOMETRY=yes``. The sizing sweep of the full-size record was first
driven by the stand-in and then repeated with the bit-exact geometry, last at commit 3bfde5f with the
table-and-multiplier arithmetic of the data path chapter. That run is the one given below.

SDRAM channels
--------------

Each channel is a 32-bit SDR device at 125 MHz with four banks and rows of 512 words. A block is two
bursts of eight from one row. Blocks are placed with the memory map of the contract (block_sdram_address
in ``rtl/svm_pkg.sv``, mirrored in ``model/trace/sdram.cpp``). Reads use frame slot 1 and the writers
slot 0.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles
     - Source
   * - CAS latency
     - 3
     - specification's
   * - tRCD, tRP
     - 3, 3
     - assumed
   * - tRAS, tRC
     - 6, 9
     - assumed
   * - Write recovery before precharge
     - 2
     - assumed
   * - Refresh cycle time
     - 9
     - assumed
   * - Refresh interval
     - 1,953
     - 4,096 rows in 64 ms
   * - Bus turnaround from read data to write data
     - 1
     - assumed

The arbiter keeps rows open (open-page). A request goes to the bank it needs as soon as the command
bus is free after the previous request's column commands, so an activate in another bank is hidden under
the data of the previous block, and a conflict in the same bank waits for the burst, tRAS and tRC. A
refresh precharges all banks and leaves them closed. Requests are ranked in three classes: writers whose
stripe is half way to its deadline, then refills of both views, then the other writers. Within a class a
row hit goes first, then the oldest request. Refills of one view to one channel stay in order.

Every camera writes a stripe of four lines (160 blocks, 80 to each channel) when its fourth line ends,
with a deadline of one stripe period. The camera line is 2,880 byte clocks at 72 MHz (40.0 us, the
architecture's assumed period). All four cameras start their frames together, so their stripes are
always aligned, which is the worst case for the channel peak.

Measures and limits
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measure
   * - overfetch_view0
     - at most 1.8
     - blocks fetched x 64 bytes / (1,920 x 1,080 x 2 bytes)
   * - footprint_view0, footprint_view1
     - under 1,536 blocks
     - distinct blocks touched by the samples of one output line, largest line
   * - underrun_view0, underrun_view1
     - 0
     - pixels that reached the line FIFO after the raster read them
   * - channel_a_average, channel_b_average
     - under 0.70
     - data words on the bus / cycles of the output frame
   * - channel_a_peak, channel_b_peak
     - under 0.70
     - largest count of data words in a 17,750-cycle (142 us) window that starts after the first
       active line, / 17,750
   * - writer_deadline
     - 0
     - stripes whose last block was written after the stripe deadline
   * - pinned_eviction_view0, pinned_eviction_view1
     - 0
     - blocks replaced while a queued sample named them

The channel peak is judged from the first active line on, because the cold fill of both caches after
the frame boundary lies in vertical blanking. The report also gives the peak over all windows
(peak_with_blanking). The queue depth is chosen from the largest queue occupancy reached after the first
active pixel with an unbounded queue, together with the stall cycles and underruns of runs at depths 64
and 128.

Overfetch and channel limits are full-size figures. The short configuration keeps 8 by 4 pixel blocks
on a camera ten times smaller, so its overfetch and channel load are not comparable, and the short runs
report them as SKIP while still judging footprint, underrun, pinned eviction and writer deadline.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Contents
     - Time
   * - ``make -f model/trace/trace.mk BUILD=build/trace trace-test``
     - unit tests, short runs of the stand-in and the case generator's scenes, self-tests of the checks,
       refusal of bad input
     - about 10 s
   * - ``make -f model/trace/trace.mk BUILD=build/trace trace-full``
     - full-size sweep of 161 runs on three cores (``TRACE_JOBS``), summary in
       ``build/trace/full/summary.txt``, fails when a run cannot run or the chosen sizing misses a target
     - about 3 min
   * - ``make release-trace``
     - the same sweep driven by the bit-exact geometry
     - about 3.5 min

The self-tests run a 64-block cache, which must fail footprint_view0, and a direct-mapped 2,048-block
cache on a full-size panorama, which must fail overfetch_view0 (3.19 against 1.8 in the run that set
this test up). An unknown option and a bad register set are refused
with exit code 2.

Scenes
------

The case generator (``tests/cases/svm_scene.cpp``) gives the seam, panorama, ground and edge cases
with its own calibration. It has no pitch or band setting, so the sweep uses the stand-in scene of
``model/trace/scene.cpp``: four 190 degree lenses of 386 px/rad on 1280 x 800, front, rear,
left and right on a haul-truck-like body, all pitched down by the swept angle with small mounting
errors. Its views are:

.. list-table::
   :header-rows: 1

   * - Scene
     - View 0 (1080p)
     - View 1 (720p)
   * - edge
     - perspective, 130 degree field, facing forward, centre 65 degrees off the front camera axis
     - same, facing the rear camera
   * - seam
     - perspective, 100 degree field, facing front-left, elevation minus the pitch
     - same, facing rear-right
   * - panorama
     - 360 degree cylinder, slope 0.35 to -1.2
     - same at 1280 x 720

Both panorama views read at once, which is heavier than the case generator's panorama case (its 720p
view is a perspective).

Results with the bit-exact geometry
-----------------------------------

With the chosen sizing and the samples of the bit-exact geometry (``make release-trace`` at 3bfde5f,
record ``runs/trace-sizing``), 22 of the 23 scenes meet every limit.

.. list-table::
   :header-rows: 1

   * - Figure over the 22 passing scenes
     - Worst
     - Limit
   * - overfetch_view0
     - 0.969 (panorama, pitch 45, band 0.30)
     - 1.8
   * - footprint_view0, footprint_view1
     - 1,306 and 1,028 blocks
     - 1,536
   * - channel_a_peak, channel_b_peak
     - 0.678 and 0.658 (panorama, pitch 60, band 0.17)
     - 0.70
   * - underrun_view0, underrun_view1, writer_deadline
     - 0
     - 0

Known misses and limits of the model
------------------------------------

The panorama with cameras pitched 60 degrees and a band of 0.30 rad misses footprint (1,609 blocks on
line 263 against 1,536 with the bit-exact geometry, 1,604 on line 254 with the stand-in), underruns
(37,885 pixels) and passes 0.70 on both channels (0.937 and 0.950) at 16 ways. Its overfetch of 1.306 is
within 1.8. The line touches more blocks than three quarters of the cache at any associativity, so no
way count fixes it. It needs the band or SECOND_CAP reduced for steep camera pitch, and the
specification has to state that limit.
At 8 ways the panoramas at pitch 45 with band 0.30 and at pitch 60 with band 0.17 also pass 0.70 at the
stripe peak (0.711 and 0.762), so the sizing uses 16 ways rather than eight.

The model leaves out these effects:

* the bit-exact geometry in the stand-in runs (the stand-in differs from it by well under a pixel, but
  per-line second sample counts can differ near band edges), which ``make release-trace`` uses instead,
* command-bus conflicts between activates and column commands, and the precharge that can start before
  a read burst ends,
* the 16-word refill buffers and their write scheduler in front of the cache banks,
* drifting camera clocks and a dropped link (the cameras are aligned, which is the channel worst case),
* ground-plane views of the stand-in scene (the case generator's ground case is run).
