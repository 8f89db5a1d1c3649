Memory side
===========

The memory side takes the four camera streams into SDRAM and serves the block
reads of the two tile caches. It contains, per camera, a capture unit with its
stripe RAM and tile writer and a link monitor, and per SDRAM channel a port
arbiter and an SDRAM controller. One frame rotation unit decides which stored
frame of each camera the views read. Everything except the capture front ends
runs in clk_mem (125 MHz). The top module is ``svm_memory`` in
``rtl/memory/``.

Ports
-----

Array ports are indexed by camera ``[c]`` (0 to 3), view ``[v]`` (0 is the
1080p cache and 1 the 720p cache) and SDRAM channel ``[h]`` (0 is SDRAM a).
Every clk_mem output is driven from a register unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_mem``, ``reset``
     - in
     - clk_mem
     - Memory clock and its active-high synchronous reset
   * - ``cam_pclk[c]``, ``cam_reset[c]``
     - in
     - cam_pclk[c]
     - Camera byte clock and the synchronous reset of that camera domain
   * - ``cam_data_rise[c][7:0]``, ``cam_data_fall[c][7:0]``
     - in
     - cam_pclk[c]
     - Data bits from the IDDRX1F cells (Q0 sampled at the rising edge, Q1 at the falling edge)
   * - ``cam_hsync_rise[c]``, ``cam_hsync_fall[c]``
     - in
     - cam_pclk[c]
     - HSYNC from the IDDRX1F cells
   * - ``cam_vsync_rise[c]``, ``cam_vsync_fall[c]``
     - in
     - cam_pclk[c]
     - VSYNC from the IDDRX1F cells
   * - ``cam_lock[c]``
     - in
     - none
     - Deserializer LOCK pin level, synchronized inside
   * - ``cam_config[c][3:0]``
     - in
     - clk_ctrl
     - CAM_CONFIG fields (bit 0 falling_edge, 1 hsync_low, 2 vsync_low, 3 enable), synchronized inside
   * - ``refill_request_valid[v][h]``, ``refill_request_ready[v][h]``, ``refill_request_address[v][h]``
     - in, out, in
     - clk_mem
     - Refill request of cache v on channel h (``svm_pkg::block_address_t``). Ready is combinational from valid
   * - ``refill_response_valid[v][h]``, ``refill_response_data[v][h][31:0]``, ``refill_response_last[v][h]``
     - out
     - clk_mem
     - Refill response, 16 words of one block in request order, no backpressure
   * - ``frame_boundary``
     - in
     - clk_mem
     - Frame boundary pulse from the output timing unit
   * - ``cache_idle[v]``
     - in
     - clk_mem
     - Cache v has no refill outstanding, empty refill buffers and an empty queue
   * - ``cache_flush[v]``
     - out
     - clk_mem
     - One-cycle pulse, asserted on both views in the same cycle
   * - ``cache_flush_done[v]``
     - in
     - clk_mem
     - One-cycle pulse from cache v after its tags are invalid
   * - ``frame_go``
     - out
     - clk_mem
     - One-cycle pulse, the new locks are in place and both caches are flushed
   * - ``locked_slot[c][1:0]``, ``camera_shown[c]``
     - out
     - clk_mem
     - Buffer and shown flag of camera c, changed only in the cycle that frame_go is asserted
   * - ``link_up[c]``
     - out
     - clk_mem
     - Link monitor state (STATUS.link_up)
   * - ``cam_period[c]``
     - out
     - clk_mem
     - Last measured frame period in clk_mem cycles (CAM_PERIOD)
   * - ``frame_valid_event[c]``, ``frame_invalid_event[c]``, ``camera_dropped_event[c]``
     - out
     - clk_mem
     - One-cycle pulse per camera frame published, per camera frame made invalid and per output frame
       with the camera dropped. The register file counts them (CAM_FRAMES_VALID, CAM_FRAMES_INVALID,
       CAM_DROPPED) and sets the STICKY bits from the last two
   * - ``sdram_cke[h]``, ``sdram_cs_n[h]``, ``sdram_ras_n[h]``, ``sdram_cas_n[h]``, ``sdram_we_n[h]``
     - out
     - clk_mem
     - SDRAM control, each from its own register
   * - ``sdram_ba[h][1:0]``, ``sdram_a[h][11:0]``, ``sdram_dqm[h][3:0]``
     - out
     - clk_mem
     - SDRAM bank, address and byte masks, registered
   * - ``sdram_dq_out[h][31:0]``, ``sdram_dq_oe[h]``
     - out
     - clk_mem
     - Write data and output enable, registered
   * - ``sdram_dq_in[h][31:0]``
     - in
     - clk_mem
     - Read data, taken into a register with no logic in front of it

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Parameter
     - Default
     - Meaning
   * - ``CAMERA_WIDTH``, ``CAMERA_HEIGHT``
     - 1280, 800
     - Camera frame in pixels. The width must be a multiple of 8 and the height a multiple of 8
   * - ``LINE_PERIOD_NOMINAL``
     - 5000
     - Camera line period in clk_mem cycles (40.0 us, assumed), used for the writer urgency and the
       write time-out only
   * - ``FRAME_PERIOD_NOMINAL``
     - 4166667
     - Camera frame period in clk_mem cycles (33.33 ms)
   * - ``DRIFT_PPM``
     - 100
     - Largest difference between a camera clock and clk_mem, in ppm (assumed in the sizing chapter)
   * - ``GUARD_CYCLES``
     - 16
     - Guard added to every period and time window
   * - ``REFILL_OUTSTANDING``
     - 8
     - Requests accepted per refill port whose response has not finished
   * - ``INIT_CYCLES``
     - 25000
     - SDRAM power-up wait with CKE low (200 us)
   * - ``REFRESH_INTERVAL``
     - 1900
     - Cycles between refresh requests
   * - ``READ_LATENCY``
     - 4
     - Cycles from a READ command leaving the output register to its first word in the capture register (see the I/O timing budget)
   * - ``T_RCD``, ``T_RP``, ``T_RAS``, ``T_RC``, ``T_WR``, ``T_MRD``, ``T_RFC``, ``T_RRD``
     - 3, 3, 6, 8, 2, 2, 9, 2
     - SDRAM timing in clk_mem cycles, from the assumed figures in the SDRAM section

The short configuration of the simulations (``SHORT`` of ``svm_core``) uses
``CAMERA_WIDTH`` 128, ``CAMERA_HEIGHT`` 80, ``LINE_PERIOD_NOMINAL`` 635,
``FRAME_PERIOD_NOMINAL`` 53375 (366 byte clocks a line, 84 lines a frame, at
72 MHz against 125 MHz), ``GUARD_CYCLES`` 48 and ``INIT_CYCLES`` 2,000.
``REFRESH_INTERVAL``, the register file's ``TWI_QUARTER`` and ``DRIFT_PPM``
keep their full-size values, and the geometry's ``LATE_MARGIN`` is 32. The
memory unit test builds ``svm_memory`` with the same figures except
``INIT_CYCLES`` 1,000. The full-size build of that test sets no parameter.

Camera capture
--------------

The camera port follows the parallel port of The PANOPTIC Camera: A Plenoptic
Sensor with Real-Time Omnidirectional Capability, section 6.1. VSYNC marks the
start of a frame and a byte is taken on every pixel clock while HSYNC is
active. Both clock edges are sampled in the device top, and the capture unit
takes data and syncs from the rising-edge (Q0) or falling-edge (Q1) outputs as
``falling_edge`` selects. ``hsync_low`` and ``vsync_low`` invert the syncs
before use.

The CAM_CONFIG fields are synchronized into cam_pclk and are applied together
at the leading edge of VSYNC, so every frame is captured with one setting. A
value is applied only after it has been equal for two cycles. The fields are
also applied in every cycle of a reset of the camera domain, so the first
VSYNC after a reset is taken on the selected edge and with the selected
polarity. The edge that applies a new ``vsync_low`` is still detected with
the old one, so the time from that VSYNC to the next is not a camera period.
The capture unit marks such a VSYNC as untimed, and the link monitor does not
judge the interval that it starts. A frame starts only while ``enable`` is
set.

Bytes are packed four to a word in arrival order (bits 7:0 first), which gives
the YUYV word of the memory map. Each line is written into the stripe RAM,
which holds two stripes of four lines. A line that does not carry exactly
``2 * CAMERA_WIDTH`` bytes makes its frame invalid. Lines after the
``CAMERA_HEIGHT``-th and before the next VSYNC are ignored.

A stripe is handed to clk_mem by a completion toggle together with a
descriptor (frame tag, block row, a flag for the last stripe, a flag for
clean lines). The descriptor is stable from the toggle until the half is
released. clk_mem hands the half back with a release toggle once every word
of it has been copied out. When the first byte of a stripe finds its half not
yet released, the writer has missed its deadline. The camera side then stops
writing that frame and raises an overflow toggle, and clk_mem makes the frame
invalid.

A reset of one domain alone is recovered by a four-phase handshake between the
two sides, ``alive`` from a register in cam_pclk and ``ack`` from a register
in clk_mem. The constants of the camera side are given in the table below.

* The camera side drops ``alive`` in reset and whenever it sees ``ack`` fall.
  It raises ``alive`` once it has seen ``ack`` low for ``LOW_CYCLES``
  consecutive cycles. It runs once it sees ``ack`` high and each release
  toggle equal to its completion toggle. While it waits for ``ack`` to rise,
  it repeats the low phase every ``RETRY_CYCLES`` cycles.
* The clk_mem side drops ``ack`` in reset and when it sees ``alive`` low. It
  waits for ``alive`` to fall and then to rise, and raises ``ack`` only when
  no stripe is left to write. In the cycle that it raises ``ack`` it sets its
  release toggles equal to the completion toggles that it sees, which
  releases both halves.

While either side is in reset or has not finished the handshake, no event is
taken, and the frame in progress is made invalid in the cycle after clk_mem
stops following the toggles. Capture resumes at the first
VSYNC after the handshake, or at a VSYNC held over it as described below. The
section Resets gives the sequence for each domain.

The VSYNC, line, overflow and completion toggles change only while the camera
side runs, and they are never cleared. clk_mem compares each with the value it
saw one cycle earlier and takes a change as an event only while ``ack`` is
high. The values that it sees when it raises ``ack`` are therefore the
reference for the run that follows, and no reset of either side is taken as
an event, whatever cycle each synchronized bit resolves in. The toggles stop
at the latest in the cycle that ``alive`` falls, and clk_mem takes the
reference no sooner than it sees ``alive`` rise ``LOW_CYCLES`` cycles later,
when every toggle has long reached it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Constant
     - Value
     - Reason
   * - ``LOW_CYCLES``
     - 16
     - An ``ack`` pulse that clk_mem raised for an earlier ``alive`` pulse
       reaches the camera side at most 74 ns (5.3 cycles) after ``alive``
       falls: 3 clk_mem cycles to see the fall, 1 to act and 3 camera cycles
       to see ``ack``. The low phase restarts while ``ack`` is seen high and
       lasts 222 ns, so the camera side never runs on such a pulse, also
       with the 3 clk_mem cycles of skew that a testbench can add.
   * - ``RETRY_CYCLES``
     - 256
     - A clk_mem reset can end an ``ack`` pulse before the camera side has
       seen it, and clk_mem then waits for ``alive`` to fall. The repeat
       ends that wait after 3.6 us. It is far longer than the round trip of
       the handshake (about 10 camera cycles), so clk_mem always finds
       ``alive`` high for long enough when it is ready to raise ``ack``.

A VSYNC that arrives after a reset but before the handshake has completed is
held, and its frame starts in the first cycle that the camera side runs,
unless a line begins first. After a reset of the camera domain alone, with no
stripe left to write, the handshake takes about 21 camera cycles
(``LOW_CYCLES``, 2 to 3 clk_mem cycles to see ``alive`` and 2 to 3 camera
cycles to see ``ack``), far less than the blank lines between VSYNC and the
first active line. A held VSYNC reaches clk_mem late and is marked untimed.

Tile writer
-----------

The tile writer in clk_mem writes each stripe as ``CAMERA_WIDTH / 8`` blocks,
in order of block column. Block (bx, by) goes to channel ``(bx xor by) and
1``. The writer copies the 16 words of a block (row 0 words 0 to 3, then rows
1 to 3) from the stripe RAM into a 16-word buffer of that channel, then
requests the block from the channel arbiter. The buffer is free again once the
SDRAM controller has taken its 16 words. The stripe RAM half is released after
the copy of its last block.

The stripe RAM is read through the output registers of its EBRs, so a word
arrives two cycles after its address. Each EBR holds 1024 words of 16 bits,
and the 10 EBRs form five banks of 32 bits. Under the ``SYNTHESIS`` macro the
banks are DP16KD instances with ``REGMODE_B`` set to ``OUTREG``, because
inferred block RAM leaves the output register unused. Synthesis then needs
the port list of the primitive (``rtl/cache/dp16kd_blackbox.sv``). Simulation
uses a behavioural model with the same latency.

The writer deadline is one stripe period, four line periods after the
completion toggle, because that is when the camera needs the half again. Each
half has a timer from its completion toggle until its last block has been
accepted by the arbiter. The writer requests with priority (``urgent``) while
any timer is at least two nominal line periods, half the deadline.

Frame validity
--------------

A frame starts at a VSYNC while the link monitor reports the link up (the
VSYNC that brings the link up counts) and capture is enabled. It is granted
the free buffer that frame rotation offers, at once or, when none is free, as
soon as one is (see Grant wait below). The frame is valid and published, with one
``frame_valid_event`` pulse, when its last stripe arrives and all of these hold:

* every one of its ``CAMERA_HEIGHT`` lines carried exactly ``2 * CAMERA_WIDTH`` bytes,
* its stripes arrived in order with block rows 0 to ``CAMERA_HEIGHT / 4 - 1``,
* every interval between the starts of two consecutive lines is within
  ``GUARD_CYCLES`` of its first interval (from the start of line 0 to the
  start of line 1),
* the link monitor reported no event since the VSYNC,
* no stripe missed its deadline.

The line check needs no line period, so a camera may use any whole line that
its sensor allows. Line starts are taken in clk_mem from the line toggle,
each at a clk_mem edge and possibly one cycle late in its synchronizer, so two
intervals of a steady camera differ by at most 3 cycles. The drift of the
camera clock moves a 40 us line by less than 0.001 cycle. A stall of more
than ``GUARD_CYCLES`` + 3 cycles between two line starts makes the frame
invalid, and so do a missing or extra line, a VSYNC within the frame and any
link event. A torn, short or stalled camera frame is therefore never
published. The interval timer holds more than twice
``FRAME_PERIOD_NOMINAL / (CAMERA_HEIGHT - 1)`` cycles (14 bits at full size,
longer than three of the longest lines with which a frame of 800 lines fits
the frame period), and a first interval that fills it makes the frame
invalid. The architecture measures from the VSYNC to the last line instead,
which needs both the line period and the number of blank lines after VSYNC,
and neither is known for a camera with whole lines.

A frame that fails any test is made invalid at the first cycle the failure is
known, with one ``frame_invalid_event`` pulse, and its buffer is returned free. It is never published. A VSYNC that arrives
before a started frame is complete makes that frame invalid.

Grant wait
~~~~~~~~~~

A frame start that finds no free buffer waits for one, as rule FR-6 of the
chapter Frame rotation and tile cache protocols requires. Its line and stripe checks run from the VSYNC as
usual, and a stripe that arrives before the grant stays in its stripe RAM
half. The writer copies halves in order, so it stops at that half until the
grant gives it a slot. A frame made invalid before its grant sends no abandon
to frame rotation, and its held halves are released unwritten. A grant that
falls in the cycle the frame is made invalid is sent together with an
abandon, and frame rotation then leaves the offered slot free. Halves held
until then are written into that free slot, which no view reads before a
later frame has rewritten it in full. This keeps the invalidation out of the
grant logic. A frame that reaches its last stripe
without a grant is made invalid.

Outside the drain after a frame boundary a camera has at most two busy
buffers (the lock and the newest complete frame), so the wait can only occur
between a boundary and its ``frame_go``. It needs a frame that completed just
after the boundary, and its VSYNC, before ``frame_go``. The grant then comes in
the cycle after ``frame_go`` frees the previous lock. At full size the
boundary is followed by ``frame_go`` within the write time-out and the cache
drain and flush, 20,016 + 4,192 + 512 = 24,720 cycles, while the first stripe
completes no sooner than four line periods (20,000 cycles) after the VSYNC.
A stripe therefore waits at most 4,720 cycles, and the writer keeps 15,280 of
its 20,000-cycle deadline for it, more than the 9,280 cycles of the worst
case under Writer deadline. When every lock is written before the caches
have drained, as in normal operation, ``frame_go`` follows the boundary
within 4,704 cycles and no stripe waits at all. Should the third stripe still
find its half held, the deadline rule makes the frame invalid.

Link monitor
------------

Each link monitor in clk_mem watches:

* pixel clock activity, from a toggle at one eighth of cam_pclk (the clock is
  lost when no edge of it is seen for 64 cycles),
* the LOCK pin, synchronized by two registers,
* the VSYNC period, which must be ``FRAME_PERIOD_NOMINAL`` within the frame
  tolerance,
* a VSYNC time-out, when no VSYNC arrives within the nominal period plus the
  frame tolerance.

A camera sends frames of whole lines, so its frame period differs from the
requirements' 2,400,000 byte clocks (4,166,667 cycles at 30 frames a second)
by up to half a line as well as by the drift. A frame holds
``CAMERA_HEIGHT`` lines, so a line is at most ``FRAME_PERIOD_NOMINAL /
CAMERA_HEIGHT`` cycles (3,000 byte clocks at full size). The frame tolerance
is the sum of the terms below, each rounded up.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Term
     - Cycles
     - Full size
     - Short
   * - Drift
     - ``FRAME_PERIOD_NOMINAL * DRIFT_PPM / 10^6``
     - 417
     - 6
   * - Whole-line rounding
     - ``FRAME_PERIOD_NOMINAL / (2 * CAMERA_HEIGHT)``
     - 2,605
     - 334
   * - Guard
     - ``GUARD_CYCLES``
     - 16
     - 48
   * - Frame tolerance
     - sum
     - 3,038
     - 388
   * - Period window
     - nominal minus to plus the tolerance
     - 4,163,629 to 4,169,705
     - 52,987 to 53,763

The sizing chapter's camera (833 lines of 2,880 byte clocks, 4,165,000
cycles) and a camera of 833 lines of 2,881 byte clocks (4,166,446 cycles) are
inside the window at either drift limit.

Loss of the clock, LOCK low, a period outside the window and the time-out are
link events. An event takes ``link_up`` low in the next cycle and makes the
frame in progress invalid. ``link_up`` returns high at the first VSYNC seen
with LOCK high and the clock active, without a new period measurement, and
the frame that starts at that VSYNC can be shown. A period is judged only
when it was measured from a VSYNC seen with the clock active, which is always
the case while the link is up (a simulation assertion checks this).

The interval that starts at an untimed VSYNC (a new ``vsync_low`` or a VSYNC
held over the capture handshake) is not judged, its time-out is twice the
longest period, and it updates neither CAM_PERIOD nor the period that frame
rotation judges freshness by. The capture unit sends the
untimed flag one cycle after the VSYNC event. CAM_PERIOD holds the last
judged interval between two VSYNCs seen with the clock active, in clk_mem
cycles.

Camera events
-------------

The memory side keeps no event totals. A frame published, a frame made
invalid and an output frame with the camera dropped each leave as one
``frame_valid_event``, ``frame_invalid_event`` or ``camera_dropped_event``
pulse in clk_mem, and the status counters of the register file, also in
clk_mem, count each pulse once. The pulses are decided in clk_mem from the
VSYNC, line and stripe toggles of the capture unit, so no event crosses a
clock domain as a level. A clk_mem reset clears the counts in the register
file, and the memory side sends no pulse while it is in reset.

Frame rotation
--------------

Each camera has three buffers (slots 0 to 2). A slot is free, writing,
complete or written, and independently it can be held by the readers. The
writer takes the lowest free slot that is not held and not the newest
complete frame. The slot is offered from a register, so the offer reflects
the slot states one cycle earlier. A slot can only join the free set from
one cycle to the next (apart from the open of the same camera's next frame),
so the offer is still free when it is taken, and a simulation assertion
checks this at every open. A frame that ends valid makes its slot the
newest, and the slot of the previous newest frame becomes free. The slot of
an invalid frame becomes free at once. A slot is written when every block
write of its frame has been accepted by the channel's controller, which
executes in order, so a later read of the same block returns the new data.

At ``frame_boundary`` the unit locks, for every camera, the newest complete
frame (or keeps its previous lock when there is none) and decides
``camera_shown``. A camera is shown when the link is up and the newest frame
ended no more than the camera's own period plus ``GUARD_CYCLES`` cycles before
the boundary. The period is the last interval that the link monitor judged
inside its window since the link came up, and the top of the window (4,169,705
cycles at full size) until one has been judged. The age is measured by a
saturating counter from the cycle the frame became complete, and the guard
covers the variation of the crossing delay from the camera's last line to
that cycle. The age is held saturated while the link is down, so a frame
that completed before a link loss is never chosen at a boundary after the
loss. A camera that is not shown gets one ``camera_dropped_event`` pulse.

A camera of steady format sends frames of equal length, so the end of the
next frame follows the end of the newest one by the measured period. A
boundary that finds the newest frame older than the period plus the guard
therefore means that the next frame was invalid or never came, and the
camera is dropped. Until a period has been judged after the link comes up, a
shown frame is at most the longest accepted period plus the guard old. A
camera whose format changes while its link stays up can be shown once with
a frame up to the difference of the two periods older than its new period,
or dropped once.

After the boundary the unit waits until both ``cache_idle`` inputs are high
and every newly locked slot is written. It then pulses ``cache_flush`` to both
caches, waits for ``cache_flush_done`` from each, releases the slots held by
the previous locks, updates ``locked_slot`` and ``camera_shown`` and pulses
``frame_go``. Until then the old locks are held, so no writer can take a
buffer that a refill of the previous frame may still read.

The wait for the written slots is bounded by a write time-out of
``4 * LINE_PERIOD_NOMINAL + GUARD_CYCLES`` cycles from the boundary (20,016
at full size). A locked frame completed before the boundary, so while the
writer keeps its deadline of one stripe period the time-out is never reached.
If it is reached, every camera whose locked slot is still not written is
taken out of the output frame, and with both caches idle ``frame_go``
follows the boundary by exactly the time-out plus 4 cycles. Its ``camera_shown`` goes low with
``frame_go``, it gets one ``camera_dropped_event`` pulse, and the views draw it as a dropped camera (the marked gray) for that
output frame while the other cameras are shown as usual. Its slot stays held
until the next ``frame_go``. The camera is shown again from the next boundary
whose newest frame is written and fresh. A time-out costs the frame boundary
lead at most 2,240 cycles more than the writer deadline of the sizing
chapter (section Frame boundary lead), 73,655 cycles (589.2 us) in all,
within the 1,333.3 us lead.

A ``frame_boundary`` that arrives before ``frame_go`` of the previous boundary
is ignored. After reset no slot is locked, ``camera_shown`` is low for every
camera and the first boundary starts the sequence as usual.

Port arbiter
------------

Each channel has one arbiter for six requesters: the refill ports of both
caches and the four tile writers. It holds a chosen request and, behind it,
the command offered to the SDRAM controller with its SDRAM location. Every
cycle the arbiter picks one requester and registers the pick. The pick is
taken in the next cycle if the chosen register is then empty and the
requester still asserts valid, so a request is taken one cycle after its
valid at the earliest. Requesters are picked in this order:

#. urgent tile writers, by round robin,
#. refill ports whose outstanding count is below ``REFILL_OUTSTANDING``, by
   round robin,
#. other tile writers, by round robin.

``refill_request_ready`` is asserted for exactly one cycle, in the cycle the
request is taken, and never before the SDRAM controller has finished its
initialization. A port counts a request from that cycle until the cycle its
``refill_response_last`` is asserted. Responses return in request order on
each port because the controller executes commands in order.

The SDRAM location is computed by adders in the arbiter, because
``svm_pkg::block_sdram_address()`` maps to a multiplier in synthesis. A
simulation assertion compares the two for every command.

SDRAM controller
----------------

Each channel is one 32-bit SDR SDRAM of 4 banks, 4096 rows and 512 columns,
run at 125 MHz with CAS latency 3 and burst length 8. A block is two bursts of
eight words at column base and column base plus 8. The controller keeps rows
open (open-page policy) and closes a row only for a command to another row of
the same bank or for a refresh. Activates and precharges for the next command
are issued while the current block is on the data bus whenever the next
command uses another bank.

The command choice reads registers only. Its conditions for the offered
command and for a refresh are computed two cycles ahead from the bank state
and the waits, and they hold only while nothing changes. After any command,
and after a new command is offered, the choice therefore waits two cycles,
and a wait counts as expired when it is at most two. The second burst of a
block is never delayed. Commands for one block are spaced by tRP and tRCD,
three cycles each, so the lookahead costs no cycle between blocks. It adds
two cycles to a command that finds the controller idle. Each wait is loaded
without a maximum. Simulation assertions check that no load shortens a wait
that is still running and that every command chosen meets the waits as they
are in that cycle.

Timing figures (assumed, typical of a 133 MHz SDR SDRAM at CAS latency 3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed
     - Cycles at 8 ns
   * - tRCD
     - 18 ns
     - 3
   * - tRP
     - 18 ns
     - 3
   * - tRAS
     - 42 ns
     - 6
   * - tRC
     - 60 ns
     - 8
   * - tWR
     - 12 ns
     - 2
   * - tMRD
     - 2 clocks
     - 2
   * - tRFC
     - 66 ns
     - 9
   * - tRRD
     - 12 ns
     - 2

A command chosen in one cycle passes one stage register and reaches the pins
from the output registers in the next. The first word of a write leaves with
its WRITE command, and the 16 words are taken from the tile writer buffer in
16 consecutive cycles. A read burst follows the previous one without a gap.
A write after a read waits ``8 + READ_LATENCY`` cycles from the second READ,
so the last read word is in the capture register before ``sdram_dq_oe`` is
asserted. The controller decodes the read words per refill port, so
``refill_response_valid`` and ``refill_response_last`` leave from registers.

Initialization holds CKE low for ``INIT_CYCLES`` with DQM high, raises CKE,
precharges all banks, issues two refreshes and loads the mode register (burst
length 8, sequential, CAS latency 3). No command is accepted before it ends.

A refresh request is raised every ``REFRESH_INTERVAL`` cycles. A pending
refresh is served after the block in progress ends and before any command
that has not issued its first READ or WRITE. It precharges all banks and
issues one AUTO REFRESH. The 64 ms over 4096 rows gives 1953 cycles, and the
interval leaves room for one block of waiting.

Resets
------

The SDRAM pins leave their registers with the values below in reset and,
because the registers are configured to the same values, from the end of
device configuration until the first reset edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Reset and power-up value
   * - ``sdram_cke``
     - low
   * - ``sdram_dqm``
     - high on all four bytes
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - high (command inhibit)
   * - ``sdram_dq_oe``
     - low
   * - ``sdram_ba``, ``sdram_a``
     - zero

A reset of clk_mem alone returns every unit of the memory side to its reset
state. Every slot becomes free, no camera is shown, no event pulse is sent
and ``refill_request_ready`` stays low. Each SDRAM controller restarts its
power-up sequence with CKE low and DQM high, and the SDRAM contents are
not relied on afterwards. ``ack`` is low in reset, so every capture unit drops
``alive`` and stops its frame. The clk_mem side follows
``alive`` during its reset as well, because in a reset of more than a few
camera cycles the camera side can finish its low phase and raise ``alive``
again before clk_mem leaves reset. It therefore leaves reset waiting for
``alive`` to fall when the camera side has not yet answered, and waiting for
it to rise when it has, and the handshake completes by itself in either case.
A reset that ends an ``ack`` pulse before the camera side has seen it leaves
clk_mem waiting for ``alive`` to fall, and the camera side's repeated low
phase ends that wait. Capture resumes at the first VSYNC after the handshake,
or at a VSYNC held over it, and a camera is shown again at the first boundary
after a frame has completed and been written.

A reset of one camera domain alone takes ``alive`` low. The clk_mem side
drops ``ack``, makes the frame in progress invalid (counted once), still
writes the halves that had arrived and raises ``ack`` again once they are
written and ``alive`` has risen. The pixel clock activity stops while the
camera domain is in reset, so the link monitor takes the link down after 64
cycles. The camera is shown as dropped until a frame that started at a VSYNC
seen with the link up has been written. The other cameras, the views and
the SDRAM traffic continue. A VSYNC in the first cycle after the camera reset
ends is held over the handshake, brings the link up and starts a frame that
is shown at the first boundary after it has been written, as the clock and
reset plan asks for an access in the first cycle after a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Writer and views on one frame buffer
     - Never happens. A slot held by a lock, the slot of the newest complete
       frame and a slot being written are never given to the writer.
   * - Refill of a locked frame that is still being written
     - Never happens. ``frame_go`` waits until every locked slot of a shown
       camera is written, and geometry issues no sample before ``frame_go``.
   * - Refill port and urgent writer in the same cycle
     - The urgent writer is chosen.
   * - Refill port and writer that is not urgent
     - The refill is chosen.
   * - Both refill ports
     - Round robin, the port not chosen last goes first.
   * - Several writers of one class
     - Round robin over the four cameras.
   * - Refill port at ``REFILL_OUTSTANDING``
     - Not eligible, its ready stays low, other requesters are served.
   * - Refresh and a pending command
     - The block in progress completes. The refresh is then issued before any
       command that has not issued its first READ or WRITE, including the
       pending one, which follows after tRFC.
   * - Frame boundary during a pending sequence
     - Ignored, as stated under frame rotation.
   * - Frame start while the views drain the previous lock
     - The start waits, and the previous lock is granted in the cycle after
       ``frame_go``. Its stripes wait in the stripe RAM until then.
   * - Locked frame still not written at the write time-out
     - ``frame_go`` goes ahead with that camera dropped for the output frame.
   * - Two blocks in the same bank, other row
     - The second waits for the precharge of the first. Activates for
       another bank are issued during the first block.

Writer deadline
---------------

A stripe at full size is 160 blocks, 80 per channel, so four aligned
cameras put 320 blocks on a channel within one stripe period of 20,000 cycles
(four lines of 5000 cycles, assumed 40 us). A block takes 16 data cycles. A
block in a bank whose row is open or can be opened during the previous block
costs nothing more. A row miss in the same bank costs about 8 cycles (tWR or
the read tail, tRP and tRCD) and a switch from read to write costs
``READ_LATENCY`` + 1 cycles. In the worst case of 29 cycles a block, the
320 blocks need 9,280 cycles, which fits in the 10,000 cycles left after the
writers turn urgent at half the deadline. The margin is small in this worst
case and rests on the assumed line period. At the architecture's shortest
line of 36.0 us, half the deadline is 9,000 cycles and the worst case does
not fit. This is an open point (see below).

A tile writer supplies one block per channel every 32 cycles at most, since
its stripe RAM port delivers one word a cycle for both channels. Four writers
together can keep a channel busy.

I/O timing budget
-----------------

The SDRAM clock is forwarded by an ODDRX1F in the device top with its data
inputs set so that it rises at the falling edge of clk_mem. Commands, address
and write data leave registers in the I/O cells at the rising edge, so the
SDRAM samples them half a cycle later. Every figure below is assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - Clock-to-out of an output register (LVCMOS33)
     - 2.5 ns to 4.0 ns
   * - Skew between the clock pin and a command or data pin of one bank
     - 0.5 ns
   * - Board flight, each way
     - 0.4 ns
   * - SDRAM input setup and hold (tIS, tIH)
     - 1.5 ns, 0.8 ns
   * - SDRAM access time tAC at CAS latency 3, output hold tOH
     - 5.4 ns, 2.7 ns
   * - Input register setup and hold at the pad, after the input delay
     - 0.5 ns, 0.5 ns

Outputs. The SDRAM edge comes 4.0 ns after the launch, less 0.5 ns of skew,
so setup is 4.0 - 0.5 - 1.5 = 2.0 ns. The next launch comes 8.0 ns after
the previous one, so hold is 8.0 - 4.0 - 0.5 - 0.8 = 2.7 ns.

Inputs. Time is counted from the launch of the READ command (0 ns). The
SDRAM samples it at S0 between 6.9 ns and 8.4 ns (4.0 ns plus clock-to-out
and flight). Word 0 is driven tAC after S0 + 16 ns and held tOH after S0 +
24 ns, so at the device pins it is valid from 8.4 + 16 + 5.4 + 0.4 = 30.2 ns
to 6.9 + 24 + 2.7 + 0.4 = 34.0 ns. The clk_mem edge at 32.0 ns lies in this
window with 1.8 ns before and 2.0 ns after it, which leaves 1.3 ns and
1.5 ns after the input register's own needs. That edge is four cycles after
the launch, so ``READ_LATENCY`` is 4. The clock insertion delay to the input
register must be matched by the input delay cells (DELAYG) on ``dq`` so that
the sampling point stays at 32.0 ns. When the board figures are known and
the window does not hold the edge, a PLL A phase of clk_mem for the capture
register is the fallback, with ``READ_LATENCY`` set to match.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - ``cam_config``
     - clk_ctrl to cam_pclk
     - Two registers, used only when equal for two cycles, applied at VSYNC
       and in reset. The bits of one write resolve at most one cycle apart,
       so a mixed value never lasts two cycles
   * - ``alive``, ``ack``
     - both ways
     - Two registers, each driven from a register, four-phase handshake
       under Camera capture, ``alive`` followed in clk_mem reset
   * - VSYNC, line, overflow and stripe completion toggles
     - cam_pclk to clk_mem
     - Two registers, one toggle per event, never cleared, taken only while
       ``ack`` is high
   * - Stripe descriptors, frame tag, frame enable, untimed flag
     - cam_pclk to clk_mem
     - Held stable from the toggle until released or until the next VSYNC,
       read at least one clk_mem cycle after the toggle is seen. Their
       routed delay must stay below one clk_mem period
   * - Release toggles
     - clk_mem to cam_pclk
     - Two registers, set equal to the completion toggles as ``ack`` rises.
       The camera side runs only when it sees them equal, so they may arrive
       before or after ``ack``
   * - Pixel clock activity
     - cam_pclk to clk_mem
     - Two registers on a toggle at one eighth of cam_pclk
   * - ``cam_lock``
     - pin to clk_mem
     - Two registers
   * - Stripe RAM
     - cam_pclk to clk_mem
     - Dual-clock EBR, a half is read only while clk_mem owns it

Where related bits cross through separate flops (``alive`` and the toggles,
``ack`` and the release toggles, the CAM_CONFIG fields), the result is the
same for every order in which they resolve. The capture handshake model of
the chapter Frame rotation and tile cache protocols checks this for the first
two. Pixel clock activity and LOCK are independent levels.

Resources
---------

Synthesis with ``synth_ecp5 -nowidelut`` of each unit alone at full size
gives the figures below. LUTs are counted as LUT4 plus two per CCU2C and two
per TRELLIS_DPR16X4.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - LUTs
     - FF
     - EBR
     - Budget (LUTs, EBR)
   * - ``svm_capture``
     - 471
     - 99
     - 16
     - 701
     - 448
     - 10
     - 700, 10
   * - ``svm_sdram_controller``
     - 372
     - 62
     - 0
     - 496
     - 395
     - 0
     - 1,500, 2
   * - ``svm_arbiter``
     - 274
     - 6
     - 0
     - 286
     - 69
     - 0
     - with frame rotation
   * - ``svm_frame_rotation``
     - 385
     - 103
     - 0
     - 591
     - 247
     - 0
     - two arbiters and rotation 1,800, 4
   * - ``svm_link_monitor``
     - 71
     - 79
     - 0
     - 229
     - 115
     - 0
     - in the register unit's 2,000
   * - ``svm_memory``
     - 3,834
     - 925
     - 64
     - 5,812
     - 3,363
     - 40
     - 7,600 and the link monitors, 50

The capture unit is 1 LUT (0.1%) over its budget. The frame rotation, link
monitor and ``svm_memory`` rows were synthesized at d78a926, the capture row
at c11c043, and the other rows after the
functional fixes recorded in ``runs/ooc-memory/README.md`` (the arbiter row
in an earlier run), each with the DP16KD port list read first. Their RTL did
not change since.

Verification
------------

``tb/unit/memory_smoke/run.sh BUILD_DIR`` runs the short configuration with
four camera models at slightly different byte clocks, two behavioural SDRAM
models that check the command protocol, two caches that read blocks of the
locked frames through the whole output frame and a lock outage of camera 2.
It checks every word read against the camera pattern, that no frame is torn
(every word of one camera in one output frame carries the same frame number),
the frame counts that it keeps from the event pulses, the outage and the
recovery. It was seen to fail with
``READ_LATENCY`` changed to 5 and with frame rotation ignoring the held
lock.

The testbench then places its own frame boundaries for directed cases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Checks
   * - frame_start_during_drain (Frame rotation and tile cache protocols,
       section Directed tests)
     - Camera 1 holds a lock A, a written frame B and a frame C in capture. The
       boundary comes just before the last line of C ends, the link drops
       and returns before the next VSYNC, and view 1 stays busy until the
       first stripe of the new frame has arrived. B is locked and shown, the
       new frame waits with its first stripe held and no write to A, A is
       granted only after ``frame_go``, and the new frame is shown at the next
       boundary with no frame counted invalid.
   * - Write time-out
     - The written report of camera 3 is held off across a boundary that
       locks its newest frame. ``frame_go`` comes at the time-out with camera
       3 dropped and counted, the others shown, and camera 3 is shown again
       from its next frame.
   * - clk_mem reset with the cameras running
     - 250 cycles of reset, long enough for the camera side to finish its
       low phase inside it. Every camera is shown again within four frames
       and no refill request is taken during the reset.
   * - Camera 0 reset in mid-frame
     - 625 cycles of camera reset. The cut frame is counted invalid, camera 0
       is shown again within four frames and the other cameras count no
       invalid frame. A single reset time meets the stripe toggles in one
       state only. The memory unit test's ``camera-reset-phases`` meets
       them in each.
   * - SDRAM power-up pins
     - CKE low, DQM high and RAS_N, CAS_N and WE_N high before the first
       clock edge, and DQM high whenever CKE is low.

Every directed case but the camera reset was seen to fail with its fix taken
out of a copy of the RTL: the clk_mem handshake reset to its old form (no camera shown after the
clk_mem reset), the power-up value of ``sdram_dqm`` removed, the late grant
removed (the frame started during the drain counted invalid), and the write
time-out removed (no ``frame_go``, the testbench stops at its 20 ms limit).
The smoke test does not cover CAM_CONFIG changes, short or long lines,
deadline overflow or the refresh against a pending command by a directed
case.

The SDRAM models check tRCD, tRP, tRAS, tRC, tWR, tRRD, tRFC and tMRD as well
as the command protocol. Their figures are parameters of the testbench
(``-GT_RAS=12`` and so on), and each check was seen to fail with its figure
raised above the one the controller keeps. The simulation assertions of the
controller, the capture unit and frame rotation were seen to fail with a
wait predicted as expired at three, with the choice waiting one cycle
instead of two, with a wrong line count flag and with the reader's hold
left out of the free slot. The testbench prints, per channel, the bursts, the
activates and the cycles a command waited at the controller.

In Verilator simulations every capture unit reads two plusargs at time 0,
``+capture_alive_delay=N`` and ``+capture_event_delay=N`` (N from 0 to 3,
default 0). They delay the synchronized ``alive`` bit, or every synchronized
event bit, by N more clk_mem cycles, so that a testbench can make the bits of
the crossing arrive in either order. A Verilator testbench of a unit that
contains the capture unit must therefore pass its command line to
``commandArgs``. The hook does not exist under ``SYNTHESIS`` or in other
simulators, where the Yosys elaborations of the release flow would refuse
the plusargs.

Open points
-----------

* The writer deadline has little margin with the assumed line period and no
  margin at the 36.0 us line, as derived above.
* Frame validity does not check the time from VSYNC to the first line.
* Lines after the ``CAMERA_HEIGHT``-th before the next VSYNC are ignored, not
  treated as a link event.
* A polarity change through CAM_CONFIG can cost the frame that starts at the
  VSYNC that applies it, because that edge is detected with the old
  polarity.
* ``LOW_CYCLES`` and ``RETRY_CYCLES`` of the capture handshake rest on the
  crossing delays derived under Camera capture. The model checks the protocol
  with smaller constants at one or two clk_mem cycles a camera cycle.
* The grant that falls in the cycle its frame is made invalid, and so is
  cancelled by frame rotation, is not reached by any test.
* frame_go waits for ``cache_idle`` with no time-out, so a cache that never
  becomes idle stops the rotation. Only the wait for written locks is
  bounded.
* The SDRAM output registers in the I/O cells of the device top start from
  zero at configuration, which drives DQM low and a LOAD MODE code while CKE
  is low. Their configuration values must equal the power-up values under
  Resets.
* The descriptor crossing needs a maximum delay constraint of one clk_mem
  period in the device top.
* All I/O figures are assumed.
* clk_mem meets 167 MHz out of context at grade 8 on 5 of seeds 1 to 8
  (165.70 MHz on seed 1, 157.43 MHz on seed 2 at worst, d78a926,
  ``runs/freshness-and-frame-resets``), failing in the SDRAM controller and
  the capture unit, and not at grade 7 (150.49 MHz on seed 1, before the
  functional fixes, ``runs/ooc-memory/README.md``).
* The capture unit is over its LUT budget, as given under Resources.
* A synthesis run without the ``SYNTHESIS`` macro infers the stripe RAM
  without output registers. That structure limited clk_mem to 160.26 MHz in
  step 3 of the record.
* The DP16KD pin connections of the stripe RAM were compared with those that
  synthesis makes for an inferred block, but they are not simulated.
