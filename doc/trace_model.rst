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
it. With ``--stamp-group 16`` it is pinned as in the RTL instead, while the group of 16 sample numbers
of its last user lies between the groups of the oldest queued sample and of the next one issued and
the queue is not empty. A set whose 16 ways are all pinned stalls the tag check. True LRU over 16 ways
gave up to 14% less overfetch on the heavy panoramas but needs an age matrix per set, and both passed
the same runs.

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
table-and-multiplier arithmetic of the data path chapter. That run is the one given below. The runs of the channel
budget were driven by the bit-exact geometry as well.

At full size the model applies two rules of the sizing chapter (sections "Second-sample cap and the channels"
and "Refill credit"). SECOND_CAP values above 800 in view 0 and 500 in view 1 are replaced by the clamp
before the samples are made. Each channel has a refill credit that grows by 1,451/65,536 of a block a cycle
up to 64 blocks and loses one block for every refill. A sample waits while its window needs more blocks of
a channel than that channel's credit, and a pixel takes no second sample while either credit is below 32
blocks (``credit_capped`` in the report). ``--cap-clamp off`` and ``--credit off`` remove the rules, and
``--credit RATE,DEPTH,RESERVE`` sets other figures. The short configuration runs without them.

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
     - largest count of words asked of the channel in a 17,776-cycle window (one stripe period) that starts
       at or after the first active line, / 17,776
   * - channel_a_refill_burst, channel_b_refill_burst
     - at most 0.520
     - largest count of refill words asked in an 8,888-cycle window (to the writers' priority point) that
       starts at or after the first active line, / 8,888
   * - writer_deadline
     - 0
     - stripes whose last block was written after the stripe deadline
   * - pinned_eviction_view0, pinned_eviction_view1
     - 0
     - blocks replaced while a queued sample named them

The window lengths and limits come from the sizing chapter (section "Channel load window"). A refill is
counted in the cycle in which the tag check sends it and a stripe set in the cycle in which it is complete,
because those are the words the channel must carry within their deadlines. The channel peaks are judged
from the first active line on, because the cold fill of both caches after the frame boundary lies in
vertical blanking and is covered by the frame boundary lead. The report also gives the words on the bus in
the same windows (served_peak) and over all windows (served_peak_with_blanking). Words on the bus can run
above the words asked where the channel catches up on writes that it deferred. The queue depth is chosen from the largest queue occupancy reached after the first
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
   * - ``make -f model/trace/trace.mk BUILD=build/trace trace-channels``
     - every stand-in scene at the widest band that BLEND_BAND holds (3.99998 rad) and the steep panorama,
       once with the clamp and the credit and once without, summary in ``build/trace/channels/summary.txt``,
       fails when a run cannot run, a run with the rules misses a target or no run without them breaks the
       channel peak
     - about 1 min
   * - ``make release-trace``
     - the same sweep driven by the bit-exact geometry
     - about 3.5 min

``TRACE_SAMPLES=geometry`` with ``TRACE_GEOMETRY=yes`` drives either sweep from the bit-exact geometry.

The self-tests run a 64-block cache, which must fail footprint_view0, a direct-mapped 2,048-block
cache on a full-size panorama without the credit, which must fail overfetch_view0 (3.19 against 1.8 in the
run that set this test up), and the full-size panorama at 30 degrees pitch and the widest band without the
clamp and the credit, which must fail channel_a_peak and channel_a_refill_burst. An unknown option and a bad register set are refused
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

Before the SECOND_CAP clamp and the refill credit, the panorama with cameras pitched 60 degrees and a band
of 0.30 rad missed footprint (1,604 blocks on line 254 against 1,536), underran and passed 0.70 on both
channels at 16 ways. At 8 ways the panoramas at pitch 45 with band 0.30 and at pitch 60 with band 0.17 also
passed 0.70 at the stripe peak (0.711 and 0.762), so the sizing uses 16 ways rather than eight. With the
clamp the steep panorama's largest line touches under 1,500 blocks and nothing underruns, and with the
credit both channels stay under 0.70 (``runs/trace-sizing``).

The credit also lets smaller caches pass. With it every cache setting of the sweep meets every limit, and
the cost of a weaker cache shows as second samples dropped by the credit rather than as a failed check
(``runs/trace-sizing``). The sizing for the RTL was set before the credit and stays as it is.

The model leaves out these effects:

* the bit-exact geometry in the stand-in runs (the stand-in differs from it by well under a pixel, but
  per-line second sample counts can differ near band edges), which ``make release-trace`` uses instead,
* command-bus conflicts between activates and column commands, and the precharge that can start before
  a read burst ends,
* the 16-word refill buffers and their write scheduler in front of the cache banks,
* drifting camera clocks and a dropped link (the cameras are aligned, which is the channel worst case),
* ground-plane views of the stand-in scene (the case generator's ground case is run),
* the order in which geometry learns of the credit. The model drops the second sample of a pixel when its
  first sample reaches the tag check, while geometry would decide before it projects the pixel, up to the
  16 samples of the cache input buffer earlier.
