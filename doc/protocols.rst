Frame rotation and tile cache protocols
=======================================

Two protocols decide whether a view ever shows a torn, stale or foreign
picture: the ownership of the camera frame buffers between the tile writers
and the two views, and the tag, refill and replacement loop of each tile
cache. A third, the reset handshake and event toggles between each camera's
capture front end and clk_mem, decides whether a camera recovers from a
reset and whether a reset can pass for a camera event. This chapter gives
the rules of the three protocols, in the form that the Murphi (rumur) models
``protocols/frame_rotation.m``, ``protocols/tile_cache.m`` and
``protocols/capture_handshake.m`` check. The units that implement them are
described in the chapters Memory side (sections Camera capture and Frame
rotation) and Tile cache and prefetcher, which say where their mechanisms
differ in form from the models.

Frame rotation
--------------

Each camera owns three frame buffers in SDRAM (slots 0 to 2). Frame
rotation keeps the state of each buffer, one lock register per camera that
both views read, and the age of the newest complete frame. The link monitor
gives it the link state and the camera's measured period.

.. list-table:: Buffer states
   :header-rows: 1

   * - State
     - Meaning
     - Entered on
     - Left on
   * - free
     - holds nothing that anyone may read
     - reset, abandon, late stripe, supersede, release
     - frame start (grant)
   * - writing
     - the tile writer fills it with the frame in capture
     - frame start
     - last line (complete), abandon (free)
   * - complete
     - every line captured, the last stripe still on its way to SDRAM
     - last line
     - last stripe (written), late stripe (free, or failed if locked)
   * - written
     - the whole frame is in SDRAM
     - last stripe
     - supersede, release
   * - failed
     - locked, but its last stripe missed the writer deadline
     - late stripe while locked
     - release

A buffer is locked when the lock register names it. Only a complete,
written or failed buffer can be locked. After a boundary the previous lock
is held as releasing until both views have drained.

Messages
~~~~~~~~

Every event reaches frame rotation as a message on one of the channels
below. A message that arrives in a state that does not list it is a
protocol error, which the RTL reports through an assertion in simulation.
The last column gives the signal that carries the message in the memory
side. A message there is a one-cycle pulse that frame rotation handles in
the cycle it occurs, and frame start and grant are one step, because the
capture takes the free slot that frame rotation offers.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Legal when
     - Signal
   * - frame start
     - capture, rotation
     - no buffer of the camera is writing and no grant is outstanding
     - ``frame_open``
   * - grant (buffer)
     - rotation, tile writer
     - tile writer waits for a grant
     - ``free_slot``, ``free_available``
   * - last line (buffer)
     - capture, rotation
     - buffer is writing
     - ``frame_complete``
   * - abandon (buffer)
     - tile writer, rotation
     - buffer is writing
     - ``frame_abort``
   * - last stripe (buffer)
     - tile writer, rotation
     - buffer is complete
     - ``frame_written``
   * - late stripe (buffer)
     - tile writer, rotation
     - buffer is complete
     - none
   * - boundary
     - raster, rotation
     - the previous lock is released and both views have started reading
     - ``frame_boundary``
   * - frame end
     - rotation, view
     - view is reading
     - none, the views stop at ``frame_boundary``
   * - drained
     - view, rotation
     - rotation waits for this view to drain
     - ``cache_idle``, ``cache_flush``, ``cache_flush_done``
   * - read start (buffer or dropped)
     - rotation, view
     - view has drained and waits
     - ``frame_go``, ``locked_slot``, ``camera_shown``

Normal sequence
~~~~~~~~~~~~~~~

At a VSYNC seen with the link up, the capture sends frame start. Frame
rotation takes the lowest free buffer, marks it writing and grants it to the
tile writer, which writes the frame stripe by stripe. At the last line the
capture sends last line, the buffer becomes complete, its end time is
recorded, and it becomes the newest complete frame. The previous newest
complete frame is freed at that moment unless it is locked or releasing.
When the last stripe is in SDRAM the tile writer sends last stripe and the
buffer becomes written.

At the frame boundary, frame rotation copies the newest complete frame into
the lock register, decides whether the camera is shown, moves the previous
lock to releasing if it names another buffer, and sends frame end to both
views. Each view stops issuing reads of the old frame, waits for its
outstanding refills and invalidates its cache, and then sends drained. When
both views have drained, the releasing buffer becomes free. A view gets
read start as soon as it has drained and the locked frame is written (or
failed), so both views read the same frame of every camera.

A camera is shown for an output frame when the lock names a frame, the link
monitor reports the link up at the boundary, the frame ended no more than
the freshness limit before the boundary, and its last stripe was written.
Otherwise the view gets read start with the camera marked dropped. The
freshness limit is the camera's measured period plus a guard of a few
cycles. The measured period is the last VSYNC-to-VSYNC interval that the
link monitor judged since the link came up (CAM_PERIOD). The link comes up
at a VSYNC, so the first period is known at the second VSYNC, and until
then the top of the link window is the limit. A camera of whole lines at a
drifting clock keeps its period while the link is up, and consecutive
periods differ by far less than the guard, so the measured period equals
the time from the end of the newest frame to the end of the next one.

Ownership rules
~~~~~~~~~~~~~~~

The following rules were decided while the protocol was checked. The RTL
must follow each of them.

FR-1
   Frame rotation sees the frame start, last line, abandon, last stripe and
   late stripe events of a camera in the order in which they occurred. With
   separate crossings for the capture's and the tile writer's events, the
   last stripe can arrive before the last line of the same frame. Events
   raised in clk_mem and handled in the cycle they occur meet this rule.

FR-2
   Where the events pass through a FIFO, it holds at least three events.
   Last line, late stripe and the frame start of a relinked camera can all
   be in flight at once.

FR-3
   The end time of a frame is taken when frame rotation receives its last
   line event in clk_mem. A frame whose last line event is still in the FIFO
   at the boundary is not complete at that boundary. The guard in the
   freshness limit covers this crossing delay.

FR-4
   At the boundary the new lock is chosen first. The previous lock is
   released only if it names another buffer, because a camera that
   completed no frame in the last output period is locked again on the same
   buffer.

FR-5
   The previous lock becomes free only after both views have drained.
   Until then a view may still have refills outstanding to it.

FR-6
   While the previous lock drains, the views hold two buffers of a camera,
   and the third may hold a frame whose last line reached frame rotation
   just after the boundary. A frame start that then finds no free buffer
   waits, and the releasing buffer is granted as soon as both views have
   drained. The tile writer keeps the first stripe in the stripe RAM until
   it has a grant, which the drain of a few microseconds allows. A frame
   start that finds no free buffer at any other time is an error and was
   never reached.

FR-7
   A newer complete frame frees the previous newest complete frame unless
   it is locked or releasing. That frame is always written by then, because
   its last stripe follows its last line within one writer deadline and the
   next last line comes at least a frame's active lines later.

FR-8
   A late last stripe invalidates its frame and is counted once. An
   unlocked frame becomes free. A locked frame becomes failed, the camera is
   marked dropped for that output frame, reads start without it, and the
   buffer is released at the next boundary. No older frame is kept as a
   fallback. The capture of the memory side never invalidates a complete
   frame, because the last stripe stays in the stripe RAM until it is
   copied, so this rule only bounds what frame rotation does if a last
   stripe is ever lost.

FR-9
   A link loss after the last line does not invalidate the complete frame,
   which can still be locked, but it is never chosen again at a boundary.
   The age of the newest frame saturates when the link goes down and stays
   saturated while it is down, because the window top that stands in for the first period
   of the new link would let the frame pass even when it ended more than
   the camera's period before the boundary (a camera that returns at
   another phase).

FR-10
   A VSYNC may arrive while the last stripe of the previous frame is still
   being written. The tile writer then holds two buffers.

FR-11
   A period measured before a link loss is never used after the link
   returns. With the period of the previous link, a camera that returns
   with a longer period is marked dropped while its first frame is fresh.

Tile cache
----------

The protocol works on the tables below, with the sizes of the 1080p cache.
The model keeps each table in the form given. The cache keeps two of them in
another form that behaves the same, as the last column says.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
     - Written by
     - In the cache
   * - tags, four quadrant arrays
     - per way: invalid, pending or present, and the block address
     - tag check (allocate), write scheduler (present), flush (invalid)
     - no present bit, see the arrival counts
   * - pin counts
     - per way: number of queued samples that name it
     - tag check (+1), queue exit (-1)
     - a stamp per way, see TC-4
   * - sample queue
     - per sample: the way of each quadrant it touches
     - tag check (push), exit (pop)
     - the same, with the misses per channel
   * - refill request queue, one per channel
     - quadrant, way and block address of each miss, in issue order
     - tag check (push), SDRAM controller (pop)
     - the same
   * - refill buffer, 16 words per channel
     - one slot per word index, with its quadrant and way
     - SDRAM read data
     - the same
   * - data banks, 16
     - word k of every block in bank k
     - write scheduler
     - the same
   * - arrival counts
     - per channel: blocks arrived and not yet claimed by the queue head
     - write scheduler (+1 at the last word of a block), queue exit
     - used instead of the present bits, not in the model

Cycle behaviour
~~~~~~~~~~~~~~~

Every decision in a cycle uses the tables as they were at the start of the
cycle, and every update lands at its end. No result of a cycle is bypassed
into a decision of the same cycle.

1. The queue head leaves when every way it names is present. It reads its
   window from the banks and decrements the pin count of each way it names.
2. The write scheduler writes, for each bank k, word k of channel 0's
   buffer if it holds one, otherwise word k of channel 1's buffer. The write
   of the last word of a block sets its way present.
3. Each channel delivers the next word of its current refill into its
   buffer. A channel that has started a refill delivers one word every
   cycle and cannot be held.
4. The tag check takes the held sample, or the new sample from geometry.
   For each quadrant the sample touches, a tag match (pending or present)
   is a hit. A miss takes a way whose pin count is zero. The sample is
   accepted when the queue was not full and every quadrant has a hit or a
   replaceable way. Then each miss marks its way pending with the new
   block address and pushes one request to the channel of that block, and
   every named way's pin count is incremented. Otherwise nothing is
   allocated, the sample is held and geometry stalls.

The cache's tag pipeline reads a set four cycles before it writes it and
merges the results of the five samples ahead, and it replays a sample that
cannot be placed instead of holding it. Both are meant to give exactly the
decisions of the single-cycle tag check above, which is the form the model
checks.

Pipeline rules
~~~~~~~~~~~~~~

TC-1
   Every tag decision equals that of a tag check that reads and writes the
   tags in one cycle, so a sample sees the allocations of every sample
   ahead of it. A block is never held in two ways.

TC-2
   A sample that hits a pending way sends no request and waits for the
   refill already in flight.

TC-3
   A sample is allocated whole or not at all. A quadrant whose set has no
   unpinned way, or a full queue, stops the whole sample, which is tried
   again with nothing allocated and no request sent.

TC-4
   A way is pinned while a queued sample names it, and a pinned way is
   never replaced. The pins used by the tag check are those at the start of
   the cycle, so the sample leaving the queue in the same cycle still pins
   its ways. Any unpinned way may be the victim. A pending way is always
   pinned. The cache pins by stamps instead of counts. A stamp is the group
   of the last user's sequence number, a group being a run of samples in
   issue order, and groups are counted modulo a small number. A way is
   pinned while its stamp lies between the groups of the oldest queued
   sample and of the issue count and the queue is not empty. This pins
   every way that a count would, and possibly more. The model keeps both,
   chooses victims by the stamps and checks that every way with queued
   users is pinned by its stamp.

TC-5
   A sample leaves only after the cycle in which its last block became
   present. Words of one channel are written in arrival order, so the write
   of the last word implies the whole block is in the banks. Counting the
   blocks arrived on each channel is equivalent, because each channel
   returns blocks in request order and the queue is in order.

TC-6
   When both channels hold word k, channel 0 writes first and channel 1 a
   cycle later. A channel's slot k is refilled no sooner than one block
   length (16 cycles) later, so channel 1 never lags by more than a cycle
   and no word is lost.

TC-7
   The misses of one sample are pushed in a fixed quadrant order. A sample
   sends at most two requests to each channel, so a request queue of twice
   the sample queue depth never overflows. A smaller request queue needs
   the tag check to stop issuing before it fills.

TC-8
   A way's pin is released when the sample issues its window read. The
   refill latency (more than three cycles) is longer than the bank read, so
   a way replaced in that cycle is not overwritten before the read.

Frame boundary flush
~~~~~~~~~~~~~~~~~~~~

At the frame boundary the tag check stops taking new samples. The held
sample and the queued samples of the old frame complete normally. The tags
are invalidated in the first cycle that starts with an empty queue, no held
sample and an idle refill path (empty request queues, no refill in progress
and empty refill buffers). Samples of the new frame are taken from the
next cycle. The model shows that an empty queue implies an idle refill
path, because every pending way is pinned by a queued sample. The RTL still
waits for both and asserts the implication in simulation.

Capture handshake
-----------------

Each capture unit hands events to clk_mem as toggles (VSYNC, line, overflow
and one completion toggle per stripe RAM half) and gets the halves back as
release toggles. ``alive`` and ``ack`` carry the run state of the two sides.
Every bit passes its own two-flop synchronizer, so bits that change in one
source cycle can resolve in different destination cycles.

CH-1
   An event toggle changes only while the camera side runs and is never
   cleared. clk_mem takes a change as an event only while ``ack`` is high,
   and the values that it sees when ``ack`` rises are the reference for the
   run that follows. A reset of either side therefore changes no toggle and
   is never taken as an event.

CH-2
   clk_mem raises ``ack`` only after it has seen ``alive`` fall and rise,
   with no half left to write, and it sets each release toggle equal to its
   completion toggle in that cycle. The camera side runs only when it sees
   ``ack`` high and every release toggle equal to its completion toggle, so
   ``ack`` and the release toggles may arrive in either order.

CH-3
   The camera side raises ``alive`` only after ``ack`` has been seen low for
   a low phase that restarts whenever ``ack`` is seen high. The low phase is
   longer than an ``ack`` pulse for an earlier ``alive`` pulse takes to
   arrive, so the camera side never runs on such a pulse.

CH-4
   While the camera side waits for ``ack`` to rise it repeats its low phase
   after a fixed wait, because a clk_mem reset can end an ``ack`` pulse that
   the camera side never saw, after which clk_mem waits for ``alive`` to
   fall. The wait is longer than the round trip of the handshake.

Model checking
--------------

``make model`` translates each model with rumur (Debian package rumur),
compiles it with ``cc -O2 -mcx16`` and runs it, outside CI. It fails when a
model reports an error, when rumur's summary is missing, or when a model
runs past its time limit (1,800 s under ``make model``). Each model is checked at the smallest size at which
requests collide.

.. list-table:: Frame rotation model
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - cameras
     - 1
     - 4
   * - buffers per camera
     - 3
     - 3
   * - views
     - 2
     - 2
   * - output frame
     - 3 ticks
     - 33.3 ms
   * - camera frame
     - 2, 3 or 4 ticks, fixed while the link is up
     - any period in the link window, steady while the link is up
   * - VSYNC to last line
     - 1 tick
     - 800 lines
   * - measured period
     - the last VSYNC interval of the link, unknown until its second VSYNC
     - the same (CAM_PERIOD)
   * - freshness limit
     - measured period plus guard, 4 ticks until measured
     - measured period plus guard, window top until measured
   * - guard
     - 0 ticks
     - ``GUARD_CYCLES``
   * - camera event FIFO
     - 3
     - 3 or more

One camera is enough because cameras share only the boundary instant and
the read start. Each camera has its own buffers, lock and events, and a
second camera can only delay the read start, which the model already
delays in every order against the first camera's events.

Time is abstracted into ticks of a third of an output frame. Every message
is delivered before the next tick, because crossings, the last stripe and
the cache drain take microseconds against a frame. The camera period is
chosen from two, three and four ticks when the link comes up and stays
fixed until the link is lost. A period of four ticks gives output frames
with no new camera frame and a period of two ticks output frames with two.
The link is up from the first VSYNC after a loss, which may come at any
moment, so a camera can return at another phase and with another period.
The guard is zero ticks. In the design it covers a few cycles of crossing
delay and measurement rounding, far below a tick, and in the model every
frame ends exactly one tick after its VSYNC, so the time between two frame
ends equals the measured period. A guard of one tick would pass a frame a
third of a period older than its period.

.. list-table:: Tile cache model
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - quadrants
     - 2
     - 4
   * - sets per quadrant
     - 1
     - 64 at eight ways
   * - ways
     - 2
     - 8 or more
   * - block addresses per quadrant
     - 3
     - every block of a frame
   * - words per block, banks
     - 2
     - 16
   * - channels
     - 2
     - 2
   * - sample queue
     - 2
     - set by the trace model
   * - request queue per channel
     - 4
     - twice the sample queue
   * - wait before a refill starts
     - 0 or 1 cycle
     - SDRAM latency and arbitration

Three block addresses in a set of two ways give conflicts and a set with
every way pinned, which two queued samples can cause. Two quadrants give
samples with two misses to one channel and to both channels. The channel of
a block is (quadrant + address) mod 2, like the checkerboard. Two words per
block make both channels write the same bank in the same cycle while a
channel returns to a bank no sooner than a block length later. A start
delay of zero or one cycle per request gives every relative phase of the
two channels.

.. list-table:: Capture handshake model
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - clock edges
     - one or two clk_mem edges per cam_pclk edge, in any sequence
     - 125 MHz against 72 MHz (1.74)
   * - synchronizer
     - two flops, the first may take a change one edge late
     - two flops
   * - event toggles
     - one (VSYNC, line and overflow alike) and two completion toggles
     - three and two
   * - ``LOW_CYCLES``
     - 6
     - 16
   * - ``RETRY_CYCLES``
     - 10
     - 256
   * - writer per half
     - 1 to 3 clk_mem cycles
     - one stripe of blocks
   * - resets
     - both sides at power-up, then two more of either side, each of any
       length and at any edge
     - any
   * - toggles at power-up
     - any value
     - any value

The late first flop lets every set of bits that change in one source cycle
arrive in every order. One or two clk_mem edges per camera edge cover the
real ratio and its drift and give both sides every relative phase. In the
model an ``ack`` pulse for an earlier ``alive`` pulse reaches the camera side
at most 4 camera cycles after ``alive`` falls, so a low phase of 6 cycles
meets CH-3, and a repeat after 10 cycles is longer than the round trip of
CH-4. The camera side may raise an event on any cycle that it runs, but a
toggle changes again only after clk_mem has seen its previous change.

The checks are listed below. An error in a message handler and a cover
that is never reached also fail a run. Every cover was reached.

.. list-table:: Properties
   :header-rows: 1

   * - Model
     - Property
     - Kind
   * - frame rotation
     - the writer fills no buffer that is locked, releasing or read by a view
     - ownership
   * - frame rotation
     - the writer ends no frame that a view reads
     - ownership
   * - frame rotation
     - a view reads only a fully written buffer, and only the current lock
     - data
   * - frame rotation
     - the lock is the newest complete frame at the boundary
     - order
   * - frame rotation
     - a view never shows an older frame after a newer one
     - order
   * - frame rotation
     - a shown frame ended within its camera's period plus the guard before the boundary, and a camera with unbroken valid frames is always shown
     - freshness
   * - frame rotation
     - a frame start finds a buffer, every invalid frame is counted once
     - ownership
   * - frame rotation
     - time can always advance and every view can always return to reading
     - deadlock
   * - tile cache
     - pin counts equal the queued samples that name each way, and a pending way is pinned
     - ownership
   * - tile cache
     - every way a queued sample names still holds that sample's block
     - ownership
   * - tile cache
     - a leaving sample reads words of its own blocks, refilled in its own frame
     - data
   * - tile cache
     - samples leave in the order they were accepted, and no refill word is lost
     - order
   * - tile cache
     - no state from which no input changes anything, and an empty queue has an idle refill path
     - deadlock
   * - capture handshake
     - every change that clk_mem takes as an event was sent as one by the camera side and not taken before
     - events
   * - capture handshake
     - the camera side fills only a half that clk_mem does not hold, and clk_mem writes only a half that the camera side handed over
     - ownership
   * - capture handshake
     - both sides run within 64 camera cycles after the last reset has ended
     - progress

A camera has unbroken valid frames when its last written frame was written
on time and, from that frame's VSYNC on, no frame was made invalid and the
link stayed up. The period in the freshness property is the one that the
camera sends, not the measured one.

The tile cache has no liveness property. Each channel starts its head
request within one cycle and a refill is delivered in a fixed number of
cycles, so while no sample leaves, every table that can change does so a
bounded number of times. A pipeline that stops for good therefore reaches a
state that every input leaves unchanged, which rumur reports as a deadlock.
The planted lost request below shows this check at work.

Every data word in the tile cache model carries the block address and
frame it was read for. A boundary relabels every in-flight request and
buffered word as belonging to the old frame, which is equivalent to a frame
counter because the data check only compares with the current frame.

Results
~~~~~~~

Every run below used rumur v2025.02.02 on the 15-core machine while other
jobs shared it. The frame rotation row was run on 2026-12-22 at 5ba554b with
the model's own rule and four threads
(``make -C protocols check-frame_rotation`` with ``--threads 4`` added to
``RUMUR_FLAGS``). It found no error and hit every cover, among them a frame
shown at its measured period, a frame shown before the first measurement, a
frame older than its period dropped with the link up, and a frame from
before a link loss held back. The tile cache row comes from ``make model``
at the top of the checkout on 2026-12-20 with 15 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - frame rotation
     - 3,824,290
     - 14,879,672
     - 37 s
   * - tile cache
     - 2,412,674
     - 8,311,587
     - 57 s

The tile cache row is the model without stamps. With the stamps of TC-4
the tile cache model was run again alone on 2026-12-21 at e63abc5, on three
threads while other jobs shared the machine. It explored 17,816,514 states
and fired 59,048,355 rules in 1,237 s with no error, and every cover was
hit, among them a stamp that pins a way no queued sample names. Because of
that growth ``make model`` allows each model 1,800 s. Other runs of the
tile cache without stamps took 39 s to 115 s as the load changed. Its first
version, with a start delay of up to two cycles, a liveness property and a
progress counter, had explored more than 15 million states after 285 s and
was cut down to the size above. The frame rotation model spends most of
its time on the two liveness properties. Without them the same states are
explored in 9 s.

The capture handshake model was run alone with ``make model``'s rule
(``check-capture_handshake``) on four threads while other jobs shared the
machine. It explored 18,754,244 states and fired 981,772,614 rules in
1,459 s with no error, and every cover was hit: a camera reset while both
sides run, a clk_mem reset with ``ack`` high before the camera side has seen
it, the camera side running on an ``ack`` pulse that a clk_mem reset ends,
and a stripe arriving while clk_mem sees ``alive`` low. The same model with
one reset instead of two explored 7,234,792 states in 519 s.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame rotation model leaves out the other three cameras, real time and
the size of the drift, the stripes before the last one (a missed deadline
during the frame is an abandon), the boundary lead in vertical blanking,
register apply, the switch of the boundary source at a pixel domain reset,
and the bounds of two frames for a dropped camera to turn gray and to
recover. Its freshness check uses the age that frame rotation keeps.

The link monitor is reduced to the measured period. Its window check never
fires because the period is fixed while the link is up, and a camera that
stops sending is a link loss at any moment up to its next VSYNC. In the
design the time-out comes at the window top, when the newest frame is still
younger than the shortest period, because its active lines take most of the
frame. The untimed VSYNC is left out. An interval that starts at one is not
measured, so the design learns the first period one VSYNC later, with the
window top as the limit until then. In the model a frame of the current
link is at most three ticks old before the first measurement, so a limit of
three ticks in place of the window top also passes (two ticks fail). The
model therefore shows that the limit before the first measurement must be
at least the longest period less the active lines, not that it must be the
window top. Jitter between a VSYNC and the end of its frame is left out,
and the guard that covers it in the design is not checked.

The tile cache model leaves out two quadrants and every set but one, the
set index, ways beyond two, the replacement policy (any unpinned way may be
chosen), the prefetcher, late-pixel substitution, the resampler and the
bank read latency (TC-8). It checks the single-cycle form of the tag
check, so the merges of the cache's tag pipeline, the replay, the input
buffer, the issue throttle and the output back-pressure are not covered by
it. Its stamps use groups of two samples counted modulo three, against 16
samples modulo 32 in the cache, which is the smallest form in which a
stamp can age out of the window and come back into it. The one-cycle-old
counts of the cache's stage m, and the time between the queue exit and the
bank read, are not modelled. Blocks have two words instead of
sixteen, and TC-6 for sixteen words rests on the argument given there.
Refill data of a channel returns in request order, and the SDRAM
controller and arbiter are abstracted into a start delay of zero or one
cycle. Geometry may offer any sample in any cycle.

The capture handshake model leaves out the frame checks, the stripe RAM,
the descriptors, the held VSYNC and the untimed flag, which cross as held
buses and not through synchronizers, and the link monitor. The register
stage between a completion toggle and the writer's ready flag is left out,
because clk_mem cannot raise ``ack`` within a low phase of leaving its run
state, so that stage is empty whenever ``ack`` rises. Skew between
synchronizers beyond one edge is not modelled, and the design's
``LOW_CYCLES`` and ``RETRY_CYCLES`` rest on the delays derived in the
chapter Memory side, section Camera capture.

Self-test
~~~~~~~~~

``make selftest`` plants one fault at a time into a copy of a model and
fails unless rumur reports the expected violation. Each copy is checked
with one thread, so its counterexample is the shortest, unless the fault
names its own count. The eight frame rotation faults were caught on
2026-12-22 at 5ba554b (``make -C protocols -j4`` with their ``selftest-``
rules), in 1 s to 3 s each and 51 s for ``read_start_ignores_failure``. The
four tile cache faults without stamps were caught in the 2026-12-20 run of
``make model``, and the two stamp faults with the tile cache model with
stamps. One thread had not reached the deadlock of ``pin_when_empty`` after
8.3 million states and 1,358 s, so that fault is checked with two threads.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Report
   * - release_before_drain: the previous lock is freed at the boundary
     - frame rotation
     - view reads a buffer that is not fully written
   * - relock_releases_lock: a lock is released even when locked again
     - frame rotation
     - view reads a buffer that is not fully written
   * - grant_ignores_release: no wait for the draining lock
     - frame rotation
     - no free buffer at frame start
   * - fresh_limit_nominal: freshness limit fixed at the nominal period
     - frame rotation
     - healthy camera marked dropped
   * - fresh_limit_late: freshness limit fixed at the longest period
     - frame rotation
     - shown frame ended too long ago
   * - period_kept_at_link_loss: the period measured before a link loss is
       used after the link returns (FR-11)
     - frame rotation
     - healthy camera marked dropped
   * - age_kept_at_link_loss: the age of the newest frame runs on while the
       link is down (FR-9)
     - frame rotation
     - shown frame ended too long ago
   * - read_start_ignores_failure: reads wait for a failed frame
     - frame rotation
     - liveness "time advances" violated
   * - replace_pinned_way: victims ignore pins
     - tile cache
     - queued block not held
   * - flush_with_queued_samples: flush without waiting for the queue
     - tile cache
     - flush with a pinned way
   * - present_on_first_word: present on the first word written
     - tile cache
     - sample reads a word never refilled
   * - miss_request_dropped: the miss of quadrant 1 sends no request
     - tile cache
     - deadlock
   * - pin_skips_issue_group: a stamp in the group of the issue count is not pinned
     - tile cache
     - stamp rule misses a queued way
   * - pin_when_empty: ways stay pinned by their stamps while the queue is empty
     - tile cache
     - deadlock
   * - toggles_cleared: the toggles are cleared when the camera side stops, and
       clk_mem follows them only while it sees ``alive`` high (the design
       before CH-1 and CH-2)
     - capture handshake
     - clk_mem takes an event that the camera never sent
   * - low_phase_once: no repeat of the low phase (CH-4), one reset
     - capture handshake
     - handshake does not complete after the last reset
   * - short_low_phase: a low phase of 3 cycles (CH-3)
     - capture handshake
     - clk_mem writes a half that the camera owns

Directed tests
--------------

Each counterexample is written down below as a directed test for the RTL
testbench. The first three frame rotation tests come from counterexamples
of the first frame rotation model, which led to FR-1, FR-2 and FR-6. The
other tests come from the planted faults and from the collisions that the
covers reach. The tile cache model found no violation of the rules above.
None of these tests is built under its name in the testbench. The memory
unit test's scenarios reach some of the same cases with random timing, and
which of them each one reaches has not been traced.

.. list-table:: Frame rotation
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected outcome
   * - last_stripe_after_last_line
     - End a frame with the slowest crossing of the last line event and a last stripe finished in the same cycle as it arrives.
     - Frame rotation sees last line before last stripe, the buffer goes complete then written, no protocol error, invalid count unchanged.
   * - relink_event_burst
     - Make the last stripe of a frame miss its deadline, drop and restore the link right after its last line and send a VSYNC within microseconds.
     - Last line, late stripe and frame start are handled in that order, no event is lost, the invalid count rises by one.
   * - frame_start_during_drain
     - With A locked, B written and C being written, put C's last line just before a boundary, drop and restore the link and send a VSYNC before the views have drained.
     - B is locked, A is granted to the new frame only after both views report drained, the first stripe goes to A after the grant, no frame is dropped.
   * - release_after_drain
     - Hold view 1's outstanding refills past a boundary that locks a newer frame, and start a camera frame meanwhile.
     - No SDRAM write reaches the old lock while a refill to it is outstanding, and it is freed only after both views drain.
   * - relock_same_frame
     - Run a camera at the slow drift limit until an output frame passes with no new camera frame.
     - The same buffer is locked again and shown if fresh, it is never granted to the writer, the next frame start gets the third buffer.
   * - healthy_camera_at_slow_limit
     - Run a camera at the slow drift limit with its last line one full period before a boundary.
     - The camera is shown at every boundary and never marked dropped.
   * - stale_frame_dropped
     - Stop a camera's VSYNC after a frame while keeping its link up.
     - The frame is shown until its end lies more than the freshness limit before a boundary, then the camera is marked dropped.
   * - locked_frame_late_stripe
     - Lock a complete frame at a boundary and make its last stripe miss the writer deadline.
     - The camera is marked dropped for that output frame, both views start reading the other cameras, the invalid count rises by one, the buffer is freed at the next boundary.

.. list-table:: Tile cache
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected outcome
   * - pinned_way_kept
     - Fill every way of one set with blocks named by queued samples whose refills are held back, then send a sample that misses in that set.
     - The tag check stalls geometry until the head leaves, no pinned way is replaced, every sample reads its own blocks.
   * - boundary_with_queued_samples
     - Raise the boundary while samples wait for refills in flight.
     - No new sample is taken, the tags are invalidated only after the queue is empty and the refill path idle, the first sample of the new frame misses and reads new-frame data.
   * - present_after_last_word
     - Return a block on channel 1 in the same cycle phase as a block on channel 0, so that its words wait a cycle each, with a sample waiting on it.
     - The sample leaves only after the last word is in the banks, and its window matches memory.
   * - two_misses_one_channel
     - Send a sample whose two missing blocks map to the same channel.
     - Two requests go to that channel in quadrant order, both blocks are refilled, the sample leaves once.
   * - refill_bank_collision
     - Return blocks on both channels in step, back to back.
     - Every bank takes channel 0's word first and channel 1's a cycle later, no refill word is lost, both blocks become present.
