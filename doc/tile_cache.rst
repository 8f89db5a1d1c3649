Tile cache and prefetcher
=========================

The tile cache (``svm_tile_cache``, sources in ``rtl/cache/``) turns each
sample of the geometry stream into the 4 x 4 word window that the resampler
filters. It runs in clk_mem. Each view pipeline has its own instance, and both
hold 2,048 blocks.

A sample names a camera and a source coordinate. The window origin is word
column ``x0 = floor(u/2) - 1`` and row ``y0 = floor(v) - 1`` of that camera's
frame, and the window covers words ``x0 .. x0+3`` of rows ``y0 .. y0+3``. It
touches the block ``(bx0, by0) = (x0 >> 2, y0 >> 2)`` and, when ``x0 mod 4``
or ``y0 mod 4`` is not zero, its right, lower and lower right neighbours. At
most four blocks are therefore named, exactly one from each quadrant
(``block_x mod 2``, ``block_y mod 2``).

Structure
---------

The data store has 16 banks of 32-bit words, one word per block line in each
bank. Word ``(x, y)`` of a block is held in bank ``(x mod 4) + 4 (y mod 4)``,
so every window reads one word from each bank in one cycle. The bank
addresses are registered in the fabric (stage p0), and the words pass the two
registers of the EBR (p1 and p2). They are turned into window column order by
``x0 mod 4`` on their way into one fabric register (p3), and into window row
order by ``y0 mod 4`` on their way from p3 into the output buffer.

The lines are split into four quadrant arrays. A block of quadrant
``(block_x mod 2, block_y mod 2)`` can only live in that quadrant's lines, so
the four tag arrays are each looked up once per sample. Each quadrant has
``SETS = BLOCKS / (4 WAYS)`` sets of 16 ways, 32 sets at 2,048 blocks. With
``bxh = block_x >> 1`` and ``byh = block_y >> 1`` the set index is::

    set = (bxh + 9 byh + (SETS / 4) camera) mod SETS

A horizontal run of blocks falls into consecutive sets and the next block row
moves nine sets on, so a footprint that curves across source rows is still
spread. The tag holds the camera, ``byh`` and the bits of ``bxh`` above the set
index, 11 bits at 32 sets. A line is a ``(quadrant, set, way)`` triple, which is
also its word address in every data bank.

Samples are numbered by a 9-bit issue count as they pass the tag check, and
a retire count follows them in the same order when stage p0 hands their bank
addresses to the EBR. Each way holds a 5-bit stamp, the upper five bits of
the number of the last sample that named it, so one stamp value stands for a
group of 16 samples. A way is pinned while its stamp lies between the groups
of the retire and the issue count, both included, and the two counts differ.
A pinned way is never replaced, and a way holding the invalid tag is never
pinned. Because samples retire in order, every way whose last user is queued
or waiting for its bank read is pinned. The rule pins more ways than a
reference count per way would, in three cases:

* a way whose last user has retired stays pinned while the retire count is
  still in that user's group, for at most 15 samples,
* the counts are registered one cycle before stage m compares them, four
  cycles before the sample commits, so a way whose last user retired in
  those cycles is still taken as pinned,
* a stamp more than 512 samples old can fall inside the window of groups,
  and the way is then taken as pinned until the retire count leaves that
  group.

Each of them only changes a replacement choice or adds a replay, and none
lets a queued block be replaced. The test that the counts differ is needed
because the window of groups is never empty. Without it a miss in a set
whose every stamp lay in the group of both counts would be replayed for
ever, as the issue count moves only when a sample commits.

Replacement takes the lowest invalid way first. Otherwise it walks the 15-bit
pseudo-LRU tree of the set from the root. At each node it follows the node's
bit, unless every way on that side is pinned, in which case it takes the
other side. A set with every way pinned stalls the sample (see Stalls). Every
hit and every miss touches its way, which sets each node on the way's path
to point away from it. Tree node ``n`` has the children ``2n + 1`` (lower
ways) and ``2n + 2``, and a set bit points to the upper half. The reset and
the flush clear every tree to zero.

The tag check runs in the stages below, one sample per cycle and without
stalls. A replay empties every stage from s1 to e.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - s1
     - Window position read from the input buffer
   * - a
     - Window origin and the block of each quadrant
   * - b
     - Set and tag of each block
   * - r
     - Tags, stamps and tree bits read, set and block compared with the five samples ahead
   * - m
     - Tag match, invalid tag and pin test for every way
   * - p
     - Tree walk, lowest invalid way, ways of the samples two to five ahead with the same block
   * - d
     - Hit or victim as a one-hot way, pass or replay
   * - e
     - Commit or replay
   * - f
     - Tag, stamp and tree writes, request allocation, queue push with the sample read back from the input buffer

The tags, stamps and tree bits of a set are read in stage r and written in
stage f, so the five samples ahead of a sample may have changed its set
unseen. For each quadrant, stage r therefore compares the set and block with
those of the five samples ahead, and the results travel with the sample. A
sample that names the same block as one of them takes that sample's way as a
hit, whether the block hit or was allocated there. A sample that hits
another block of a set that one of them named keeps its hit, because only a
fill changes a tag, unless one of them has just filled the hit way. In that
case, and when it misses in such a set, the sample is replayed (see Stalls).
Every other victim comes from a set that no sample in flight has changed, so
every choice equals the one that a cache with an instant update would make in
sample order.

Each tree node has its own memory, and a touch writes only the nodes on the
path of its way. A hit that takes its way from a sample ahead has read the
tree before that sample's touch, and writing back a whole tree would undo
it.

The tags, stamps and tree bits are held in LUT RAM (``TRELLIS_DPR16X4``),
one 32 x 16 bit memory per quadrant and way and one 32 x 1 bit memory per
quadrant and tree node. The 11-bit tag and the 5-bit stamp fill four LUT RAMs
of each 16 sets exactly. The data banks are read through the output register
of their EBR.

The in-order queue of 128 entries is held in block RAM used as 512 x 36 bits
and read through the output register of the block, so a queue read takes two
cycles. An entry holds the sample, the parities of ``bx0`` and ``by0``, the
set of quadrant 3, the four way numbers and the miss count of each channel,
108 bits in three EBR. Quadrant 3 always names the block with the half
coordinates ``(bx0 >> 1, by0 >> 1)``, so the sets of quadrants 0, 1 and 2 are
that set plus 1, 9 or 10 (mod ``SETS``), depending on the two parities. These
sets, and ``x0 mod 4`` and ``y0 mod 4`` from the sample, are worked out again
as an entry leaves the block RAM. The queue reads ahead into a four-entry output stage held in LUT
RAM, and only the miss counts of that stage are kept in flip-flops as well,
because the pop decision reads them.

The input buffer is held in LUT RAM as well. The tag check reads only the
window position from a narrow copy of it, and the sample is read back from
the buffer when it commits. The output buffer and the samples of the bank
read stages are kept in flip-flops. After packing, a LUT RAM takes about six
LUT sites for 64 bits, so for these two it would cost more LUT sites than the
read multiplexer that it saves.

.. list-table:: Memory use for 2,048 blocks
   :header-rows: 1

   * - Store
     - Size
     - DP16KD
     - TRELLIS_DPR16X4
   * - Data banks
     - 16 x 2,048 x 32 bits
     - 64
     - 0
   * - Tags and stamps
     - 4 x 16 ways x 32 sets x 16 bits
     - 0
     - 512
   * - Tree bits
     - 4 x 15 nodes x 32 sets x 1 bit
     - 0
     - 120
   * - Queue
     - 128 x 108 bits
     - 3
     - 0
   * - Queue output stage
     - 4 x 123 bits
     - 0
     - 31
   * - Input buffer and its position copy
     - 16 x 81 bits and 16 x 23 bits
     - 0
     - 27
   * - Request stores
     - 2 x 32 requests
     - 0
     - 32
   * - Total
     -
     - 67
     - 722

The unit uses the 67 EBR that the sizing chapter counts for it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``BLOCKS``
     - 2048
     - Cache capacity in blocks. Must equal ``4 x WAYS x`` a power of two from 4 to 64.
   * - ``WAYS``
     - 16
     - Ways per set, a power of two.
   * - ``QUEUE_DEPTH``
     - 128
     - Samples held in the in-order queue, a power of two of at most 512.
   * - ``REQUEST_DEPTH``
     - 32
     - Block requests held per channel, from allocation to the end of the response.
   * - ``CAMERA_WIDTH``
     - 1280
     - Camera frame width in pixels (128 in the short configuration).
   * - ``CAMERA_HEIGHT``
     - 800
     - Camera frame height in pixels (80 in the short configuration).

Ports
-----

All ports are in clk_mem. Handshakes transfer when valid and ready are both
high. Channel index 0 is SDRAM channel A.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clk_mem
   * - ``reset``
     - in
     - 1
     - Synchronous, active high
   * - ``sample_valid``, ``sample_ready``
     - in, out
     - 1
     - Sample handshake
   * - ``sample``
     - in
     - ``sample_t``
     - Sample from geometry
   * - ``window_valid``, ``window_ready``
     - out, in
     - 1
     - Window handshake, ``window_valid`` selected from two flip-flops
   * - ``window``
     - out
     - ``window_t``
     - The sample unchanged and its 16 words, index ``row x 4 + column``, selected from two registers
   * - ``refill_request_valid``, ``refill_request_ready``
     - out, in
     - 2
     - Block request handshake per channel
   * - ``refill_request_address``
     - out
     - 2 x ``block_address_t``
     - Block requested on each channel
   * - ``refill_response_valid``
     - in
     - 2
     - One response word per channel
   * - ``refill_response_data``
     - in
     - 2 x 32
     - Response word
   * - ``refill_response_last``
     - in
     - 2
     - Marks word 15 of a block
   * - ``locked_slot``
     - in
     - 4 x ``slot_t``
     - Frame buffer read for each camera, stable while samples flow
   * - ``cache_idle``
     - out
     - 1
     - Registered. No sample inside the cache, no refill outstanding and both refill buffers empty
   * - ``cache_flush``
     - in
     - 1
     - Pulse, only while ``cache_idle`` is high
   * - ``cache_flush_done``
     - out
     - 1
     - One-cycle pulse ``SETS + 1`` cycles after ``cache_flush``

Normal operation
----------------

Every accepted sample produces exactly one window, and windows leave in the
order in which samples were accepted. The ``sample`` field of the window is
the accepted sample bit for bit.

For a sample of kind ``KIND_FETCH``, word ``row x 4 + column`` of the window
is word ``(x0 + column, y0 + row)`` of the frame that the refill ports
returned for camera ``sample.camera`` and slot ``locked_slot[camera]``, that
is word ``(x mod 4) + 4 (y mod 4)`` of the response for block
``(x >> 2, y >> 2)``. For any other kind the sample passes through the queue
in order, no block is looked up or requested, and the 16 words are zero.

With every block present and ``window_ready`` held high, the cache accepts
one sample per cycle and delivers one window per cycle. ``sample_ready`` then
stays high. A window whose blocks are all present appears 19 cycles after its
sample handshake (``window_valid`` high in the nineteenth cycle after the
handshake cycle) when the queue ahead of it is empty and no replay
intervenes. A miss adds the refill time of its slowest block.

Refills
-------

When a sample names a block that is not in the cache, a line is allocated and
one request for the block is queued on the block's channel
``(block_x ^ block_y) & 1``. The request address carries the sample's camera,
``locked_slot[camera]`` and the block coordinates. A sample that names a
block already allocated, whether its data have arrived or not, sends no
request and waits for it. A block is therefore requested once per residence
in the cache, and a block is requested again only after it has been
replaced. Two samples that name the same missing block, back to back or
further apart, cause one request.

Requests on one channel leave in allocation order, which is sample order,
and within one sample in quadrant order 0 to 3 (quadrant
``(block_x mod 2) + 2 (block_y mod 2)``). ``refill_request_valid`` stays
high until the request is taken, and the address does not change while it
waits.

A response is 16 words, row 0 words 0 to 3 first, with ``last`` on the
sixteenth. Gaps are allowed anywhere. The cache never refuses a word, and a
response may start in the cycle after the previous one ended. Both channels
may deliver at the same time. Each channel has a 16-word buffer in front of
the banks, and for every bank a write scheduler takes the channel A word
first and the channel B word in the next free cycle. A channel B word waits
at most one cycle, so a buffer entry is always free when its next word
arrives. An assertion checks that no buffered word is overwritten before it
is written. A block counts as arrived in the cycle after its last word is
written into its bank.

A sample waits in the queue until every block that it missed has arrived,
and it also waits behind every earlier sample. A sample that hits a block
still in flight therefore reads it only after the sample that requested it.

Stalls
------

``sample_ready`` is low in these cases:

* for ``SETS`` cycles after reset and after ``cache_flush`` while the tags are
  cleared,
* when the input buffer holds 16 samples that have not passed the tag
  check,
* while the tag check is held or replays (below).

The tag check stops issuing new samples when more than ``QUEUE_DEPTH - 12``
samples are queued or more than ``REQUEST_DEPTH - 21`` requests are held on
either channel, so that every sample already in the tag pipeline finds room.

When a sample misses in a set whose ways are all pinned, it is not entered in
the queue. The sample and every sample behind it in the tag pipeline are
replayed from the input buffer, and the check is tried again until a way is
unpinned. No refill request is sent for a sample until it passes, and the
order of windows is unchanged. The wait for an unpinned way ends because the
samples ahead drain from the queue.

A sample is replayed in the same way when, in some quadrant, it names another
block of a set that one of the five samples ahead named in that quadrant and
either misses there or hits a way that one of them has just filled. When it
comes back, the samples ahead have written the set. A replay costs about
nine cycles. Along a source line the blocks of one
quadrant fall into consecutive sets, so replays are rare there. In smoke test
runs of this RTL at 2,048 blocks, which follow curved lines, none of 21,299
samples was replayed. With random blocks at 512 blocks (``-GSPREAD=1
-GSEED=3``) 5,086 replays occurred for 21,311 samples at e63abc5, 323 of
them in the all-pinned phase, against 5,141 of 21,299 with the 9-bit stamps
of d56ec8a and 6,314 before the hit exception.

Seam pixels are where the rule matters. Their two samples come from two
cameras whose blocks lie far apart in the frames, so in about one quadrant
check in 32 the two blocks share a set, and then they do so for every pixel
of the stretch. Before the hit exception was added, every such sample was
replayed, hits included. In the 1080p edge view at full size this gave up to
194 replays a line, 34,360 on lines 560 to 975 of one frame, and the view fell
behind its raster. With the exception the same lines took 68 replays
(d56ec8a, ``runs/frame-full``).

The output buffer holds two windows, and ``window`` and ``window_valid`` are
selected from it by a read slot flag. The load of each slot depends on
flip-flops only, and ``window_ready`` moves only the read slot and the slot
flags. With both slots full the bank read pipeline stops, with its last
window waiting in the fabric register. The queue then fills and the stall
reaches ``sample_ready``. Refill responses are still taken while the output
is held. ``window`` does not change while ``window_valid`` is high and
``window_ready`` is low.

Frame boundary
--------------

``cache_idle`` is registered. It is high when no sample is anywhere in the
cache, every request has finished its response and both refill buffers are
empty. It is low in the cycle after a sample handshake, and it rises at the
earliest in the second cycle after the last window is taken. Frame
rotation pulses ``cache_flush`` only while ``cache_idle`` is high, and an
assertion checks that no refill is outstanding at that point. The cache then
writes an invalid tag into every way of every set, one set per cycle in all
four quadrants, and pulses ``cache_flush_done`` for one cycle in the cycle
after the last set is written. Set ``s`` is written in cycle ``s + 1``
counted from the cycle of the flush pulse, so ``cache_flush_done`` is high in
cycle ``SETS + 1``.

.. list-table::
   :header-rows: 1

   * - ``BLOCKS``
     - ``SETS``
     - ``cache_flush_done`` high in cycle
   * - 2,048
     - 32
     - 33
   * - 1,024
     - 16
     - 17
   * - 512
     - 8
     - 9

``sample_ready`` is low from the cycle after the flush pulse until
``cache_flush_done``. After the flush every block misses, so no data of a
previous frame is returned. The same clear runs after reset, without
``cache_flush_done``.

A sample accepted in the cycle of the flush pulse is held in the input
buffer and checked after the clear.

A flush pulse that arrives while ``cache_idle`` is low is a protocol error.
The assertion fires in simulation, and the resulting cache contents are
undefined.

Assumptions
-----------

Geometry sends ``KIND_FETCH`` only for samples whose window lies inside the
frame (``x0 >= 0``, ``x0 + 3 <= W/2 - 1``, ``y0 >= 0``, ``y0 + 3 <= H - 1``). A
simulation assertion checks this. ``locked_slot`` must not change while any
sample of the frame is inside the cache.

Departures from the trace model
-------------------------------

The ways, set index, tree replacement and queue depth follow the trace model
(section "Cache sizing for the RTL" of its reference). Three differences
remain. A sample whose set has every way pinned is replayed from the input
buffer, which costs about nine cycles, where the model holds it for one
cycle. A sample that misses in a set that one of the five samples ahead
named in another block, or hits a way that one of them has just filled, is
replayed as well, where the model has no pipeline.
The pin rule is conservative in the three cases given under Structure, where
the model pins by a count of queued users, so a victim can differ from the
model's choice. The model's ``--stamp-group 16`` applies the cache's rule
without the pipeline. With it the trace sizing run at c3efeea passed the
same 22 of 23 scenes, with a worst 1080p overfetch of 0.972 against 0.969
and channel peaks of 0.641 and 0.601 against 0.679 and 0.659
(``runs/trace-sizing``).

Resources
---------

The figures below are for 2,048 blocks at commit e63abc5. Synthesis is
``synth_ecp5 -nowidelut`` with the hierarchy kept, and comb counts a LUT4 as
one, a CCU2C as two and a ``TRELLIS_DPR16X4`` as two.

.. list-table::
   :header-rows: 1

   * - Part
     - Comb
     - Flip-flops
     - TRELLIS_DPR16X4
     - DP16KD
   * - Whole cache
     - 10,284
     - 6,538
     - 722
     - 67
   * - Own body (tag check, replacement, rotation, output buffer)
     - 9,639
     - 4,997
     - 659
     - 0
   * - Queue
     - 171
     - 59
     - 31
     - 3
   * - Each refill channel
     - 237
     - 741
     - 16
     - 0
   * - Data banks
     - 0
     - 0
     - 0
     - 64

Synthesized flat and packed by nextpnr, the cache takes 13,739
``TRELLIS_COMB``, 6,538 ``TRELLIS_FF``, 722 ``TRELLIS_RAMW``, 67 DP16KD and no
multiplier. A LUT RAM takes six logic cells after packing, four for its bits
and two for its write port, and the 423 CCU2C take 1,552 logic cells, 706
more than twice their count. The parts that grow with the block count and the
window take most of the logic cells:

.. list-table:: Packed logic cells at e63abc5
   :header-rows: 1

   * - Part
     - logic cells
   * - Tag and stamp LUT RAMs (512 x 6)
     - 3,072
   * - Tag and stamp read multiplexers, one LUT per bit read
     - 1,024
   * - Window rotation into p3 and into the output buffer, and the output slot multiplexer
     - 2,643
   * - Tree bit LUT RAMs (120 x 6)
     - 720
   * - Data bank write multiplexers of the two channels
     - 700
   * - Request stores, queue output stage, input buffer and its copy in LUT RAM (90 x 6)
     - 540
   * - Everything else (pin compares, tree walk, forwarding and replay, counters, control)
     - 5,040

The cache stays above the ceiling of 10,000 logic cells. The parts listed
by name come to 8,699 logic cells on their own, and they are set by the 2,048
blocks of 16 ways, by the one window per cycle and by the 16 banks that
every window reads. At 8 ways the cache would take 12,612 (see
``runs/ooc-tile-cache``, run 8), and 8 ways fail two more trace model
scenes. It uses the 67 EBR that the sizing chapter counts for it, and it
stays within 7,000 flip-flops.

Placed alone on the LFE5U-85F with the static placer at 167 MHz, the cache
reaches 177.34 and 181.42 MHz on seeds 1 and 2 at speed grade 8, and
159.69 and 160.26 MHz at speed grade 7, which misses 167 MHz
(``flow/ooc/run.sh``, recorded in ``runs/ooc-tile-cache``).

Unit test
---------

A testbench for this unit must check at least the following, on the short
configuration (``CAMERA_WIDTH`` 128, ``CAMERA_HEIGHT`` 80) and with a refill
model that returns each block with a latency and gaps of its own choosing.

* Every window equals the reference window built from the frame data and is
  delivered in sample order, with the sample field unchanged, and non-fetch
  samples deliver zero words.
* Exactly one request is made for each block between its allocation and its
  replacement, and no request is made for a block of a non-fetch sample.
  Back-to-back samples on one missing block, and samples on a block whose
  refill is in flight, make no second request.
* Requests appear only on the block's own channel, carry the locked slot of
  the sample's camera and keep their address while ``refill_request_ready``
  is low.
* Both channels return words in the same cycles, on blocks that share every
  bank, and no word is lost (the assertion never fires and every window is
  right).
* With all blocks present and ``window_ready`` high, one window leaves per
  cycle.
* A set with every way pinned stalls the tag check without loss, reordering
  or a duplicate request, for example a run of samples on more than ``WAYS``
  blocks of one set with a slow refill model.
* No block named by a queued sample is replaced, and every victim equals the
  tree walk of a reference that applies the samples one at a time in commit
  order with the pin rule of this unit.
* ``window_ready`` held low for long periods gives no loss and takes every
  refill word.
* ``cache_flush`` in idle gives ``cache_flush_done`` after ``SETS + 1``
  cycles, and the next frame misses on every block, requesting it with the
  new locked slot.
* Samples in the first cycle after reset ends are not accepted before the
  clear finishes, and the first accepted sample is handled correctly.

The smoke test (``tb/unit/cache_smoke``) covers these points except the
check on the reset clear and the locked-slot change between frames, which it
exercises without checking timing. It checks the flush timing of the first
flush and that ``cache_idle`` is low while a sample is inside. It keeps a true count of queued users for every
line and the reference tree. The all-pinned case needs more than 16 blocks of
one set, which the short frame has only at 1,024 blocks or fewer, so at 2,048
blocks the test prints that it skipped that phase. Each run reports the
replays and how many victims would differ with exact counts in place of the
stamp rule.

.. list-table::
   :header-rows: 1

   * - Command
     - Contents
   * - ``tb/unit/cache_smoke/run.sh BUILD [-GBLOCKS=N] [-GSPREAD=1] [-GSEED=N]``
     - one configuration, prints ``PASS`` and the counts
   * - ``tb/unit/cache_smoke/faults.sh BUILD``
     - ten planted faults, each must fail with its expected message
