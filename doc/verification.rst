Verification
============

The controller is verified in Verilator by C++ testbenches that drive the
RTL through its own ports. Each unit with a specification has a unit test
that checks the rules of its chapter, and a top-level runner drives
``svm_core`` with device models and compares both views with the reference
model program bit for bit. Every test prints one ``PASS`` or ``FAIL`` line
with its check count and exits non-zero on any failure. Checks are written
from the specification chapters and the register table, never from the RTL.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/models/bits.h``
     - Packed-field access, checker, seeded random generator
   * - ``tb/models/samples.h``
     - ``sample_t`` and ``block_address_t`` packing, stored-word pattern
   * - ``tb/models/sdram_device.h``
     - SDR SDRAM device with timing, burst and bus checks
   * - ``tb/models/camera_port.h``
     - Deserializer port with its own clock, link state and frame log
   * - ``tb/models/spi_master.h``
     - Register bus master, register-set files, COMMIT and raw frames
   * - ``tb/models/twi_slave.h``
     - Two-wire device with one register byte per address
   * - ``tb/models/video_sink.h``
     - Raster checks and frame capture of a video port
   * - ``tb/top/clocks.h``
     - Clock scheduler on a picosecond time line
   * - ``tb/top/runner.cpp``
     - Top-level scenario runner around ``svm_core``
   * - ``tb/top/port_faults.py``
     - Faults planted in a copy of ``rtl/`` for the runner's port and reset checks
   * - ``tb/scenarios/*.scn``
     - Top-level scenario descriptions
   * - ``tb/scenarios/limits/*.scn``
     - Short runs on which the underrun and channel budget checks must fail
   * - ``tb/unit/cache/``
     - Tile cache unit test
   * - ``tb/unit/memory/``
     - Memory side unit test
   * - ``tb/unit/control/``
     - Register file unit test (``svm_registers``)
   * - ``tb/unit/output/``
     - Output timing unit test (``svm_output``), short and full-size builds
   * - ``tb/unit/geometry/``
     - Geometry unit test (``svm_geometry``) against the model, with the
       directed review points
   * - ``tb/unit/control_output.mk``
     - Build, run and planted-fault targets of the two tests above
   * - ``tb/tb.mk``
     - Build and run targets, one per test

Clocks
~~~~~~

Every clock is an exact rational clock, so edge n of a clock at f Hz lies at
``phase + floor(n 10^12 / 2f)`` ps and no rounding accumulates. Edges that fall
on the same picosecond are applied in one evaluation.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Phase
   * - clk_mem
     - 125 MHz
     - 0
   * - clk_ctrl
     - 50 MHz
     - 0
   * - clk_pix0
     - 67.5 MHz
     - 0
   * - clk_pix1
     - 33.75 MHz, exactly half clk_pix0
     - 0
   * - cam_pclk[c]
     - 72 MHz x (1 + ppm / 10^6)
     - random, 1 to 14 ns

The camera drift used is the +-100 ppm of the sizing chapter.

Device models
~~~~~~~~~~~~~

The camera model counts byte clocks from its own start, so the camera keeps
its frame timing while the link is down. A frame is ``line_clocks x
frame_lines`` byte clocks and a blank tail (366 x 84 in the short
configuration, 2,880 x 833 and 960 at full size). Both give the nominal
frame period of the link monitor (53,375 and 4,166,667 clk_mem cycles) to
within a cycle, because the monitor accepts no more than the drift and a
guard of a few cycles. VSYNC is active for the first line, the active lines
start at line 2 (line 8 at full size) and HSYNC is active for the ``2 W``
data bytes of each active line, Y0 U Y1 V. Polarities and the launching edge follow the
camera's CAM_CONFIG. The IDDRX1F view of the port is modelled as the contract
gives it: at each rising edge the core sees the pin value at that edge and at
the previous falling edge. The edge that is not the sampling edge carries
random values, so a capture that uses the wrong edge fails. While the link is
down LOCK is low and the pixel clock stops at the pin, or, in the noisy
variant, keeps running with random data and syncs. The model logs every frame
with its VSYNC time, the time of its last active byte and whether the link was
up for all of it. One line of one frame can be sent without HSYNC at
unchanged timing, which makes that frame invalid.

Camera content is either a hash of (camera, frame, row, word), which makes
every stored word name its frame, or a scene renderer file modified per frame
(luma XOR a per-frame pattern, and the frame number in the luma of the first
32 pixels of row 0), so a stale or spliced frame changes the output.

The two-wire device model answers at its own address with one register byte
per address. Given the time of each step it also checks the master against
the standard-mode limits of the I2C-bus specification: SCL low at least
4.7 us and high at least 4.0 us, SDA set up 250 ns before SCL rises, START
held and STOP set up 4.0 us, a repeated START set up 4.7 us and 4.7 us of
bus free time before a START. A START or STOP after the second bit of a byte
is a protocol error. The register file unit test steps it without time, so
there only the byte rule applies.

In the top-level runner a camera can also lose LOCK alone (``lock_drop``),
with its pixel clock and data running on, so that only the LOCK input tells
the link monitor. With the scenario key ``pdb`` each deserializer model has
no clock and no LOCK while its PDB pin is low, and each serializer's LOCK
follows its PDB pin.

The SDRAM device sits at the core's registered pins. A READ launched at edge
k returns word i at the capture register at edge ``k + READ_LATENCY + i``
with ``READ_LATENCY`` 4, as the I/O timing budget of the memory chapter
derives it. It checks:

* the power-up sequence (CKE low with DQM high for ``INIT_CYCLES``, PRECHARGE
  ALL, two AUTO REFRESH, LOAD MODE with burst length 8, sequential, CAS
  latency 3), and no other command before it ends,
* tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC and tMRD in clk_mem cycles,
* ACTIVE only on an idle bank, READ and WRITE only on an open row, no auto
  precharge, no burst cut by a later command or by PRECHARGE of its bank,
* REFRESH only with every bank idle and at most 1,953 cycles apart,
* DQ driven and DQM low for every word of a WRITE, and DQ never driven from
  CAS latency to one cycle after the last word of a READ.

No command other than NOP or DESELECT may come while CKE is low. A reset of the
controller restarts the power-up check and keeps the contents, as a real
device would. The memory unit test times it from the reset it drives, and the
top-level runner from the first CKE fall after it writes DOMAIN_RESET.mem.

Tile cache unit test
--------------------

``tb/unit/cache/cache_test.cpp`` drives ``svm_tile_cache`` in the short
configuration at three sizes (2,048, 1,024 and 512 blocks). A refill model
answers each channel in request order with its own latency and random gaps,
and the stored word of camera c, slot s, word x, row y is a hash of all four.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
     - Covers
   * - Repeated window
     - Six equal samples, then 30 nearby ones
     - One request per block named, windows right
     -
   * - Refill collision
     - 200 windows on 2 x 2 block groups, both channels answering in the same cycles
     - Every window right, no word lost
     - R12
   * - Hit throughput and latency
     - 400 samples on resident blocks
     - One window a cycle, ``sample_ready`` high, first window 15 cycles after its handshake
     -
   * - Random traffic
     - 3,000 and 6,000 samples on 1 and 4 cameras, 10% non-fetch kinds, ready 70 to 80%
     - Windows in order and right
     -
   * - Line sweep
     - 40 curved lines of 120 samples
     -
     -
   * - Pinned set
     - Three rounds over more than ``WAYS`` blocks of one set, refill latency 150 to 250
     - No loss, order kept, no duplicate request
     -
   * - ``window_ready`` held low
     - Six holds of 400 cycles with refills flowing
     - No loss, held window unchanged
     -
   * - Reset in traffic
     - Reset of 5 cycles with refills in flight, a sample offered in the first cycle after
     - No transfer during reset, no acceptance for ``SETS`` cycles, then right windows
     -
   * - Flush
     - Flush when idle with new locked slots, a sample offered during the clear
     - ``cache_flush_done`` after ``SETS + 1`` cycles, every block fetched again with the new slot
     -

Checked on every cycle: windows in acceptance order with the sample field
unchanged, fetch windows equal to the reference words and other kinds all
zero, each request on the block's own channel with the locked slot of its
camera, inside the frame and named by an accepted fetch sample, the address
held while ready is low, no second request for a block whose refill is in
flight, and ``cache_idle`` high only with no sample inside and no refill
outstanding. The pinned-set test needs more than eight blocks of one
quadrant and set, which the short frame gives only at 512 blocks, so the two
larger builds skip it and say so.

Memory side unit test
---------------------

``tb/unit/memory/memory_test.cpp`` drives ``svm_memory`` in the short
configuration (``GUARD_CYCLES`` 48, ``INIT_CYCLES`` 1,000) with four camera
models, two SDRAM devices, both views' refill ports and a frame boundary
every 28,800 clk_pix0 cycles. Cameras 0 and 2 run at +100 ppm and cameras 1
and 3 at -100 ppm, camera 1 is sampled on the falling edge and camera 2 has
both syncs active low. After each ``frame_go`` view 0 reads every block of
every shown camera and view 1 about 15% of them. Each block read is compared
with the SDRAM contents at the address of the memory map and matched to the
camera frame it came from.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Expected
     - Covers
   * - ``steady``
     - 12 output frames
     - Newest complete frame locked for both views, no invalid frame, no false drop
     - R10
   * - ``flood``
     - Both views request on every cycle
     - Writers meet their deadline (no invalid frame), at most 8 requests outstanding per port
     -
   * - ``splice``
     - Link of camera 2 lost in the gap after line 56 for 256 us, back mid-frame
     - No spliced frame shown, frame counted invalid, shown again within two output frames of the first VSYNC with the link up
     - R6, R4
   * - ``splice-short``
     - Camera 0, after line 30, 64 us
     - As ``splice``
     - R6
   * - ``splice-long``
     - Camera 3, after line 70, 435 us
     - As ``splice``
     - R6
   * - ``splice-noise``
     - Camera 1, clock running with noise
     - As ``splice``, no frame started while LOCK is low
     - R6
   * - ``camera-reset``
     - cam 1 domain reset for 5 us in a frame
     - Frame invalid and counted, camera 1 back after a complete frame, the others undisturbed
     -
   * - ``memory-reset``
     - clk_mem reset for 2 us with both views flooding, a request in the first cycle after
     - No refill accepted during reset, a request in the first cycle after it served, capture resumes and cameras are shown again
     -
   * - ``camera-reset-phases``
     - cam 1 domain reset six times for 5 us, each two output frames and four camera lines after the
       previous, so that the reset meets the stripe toggles in each of their states
     - As ``camera-reset``, the frame at the first VSYNC after each reset published, and camera 1 shown
       again at one of the three boundaries after each reset. Fails on the capture unit before 7a80d05
     -
   * - ``camera-reset-phases`` with ``+capture_alive_delay=N`` or ``+capture_event_delay=N``, N 1 or 2
     - As ``camera-reset-phases``, with the synchronized ``alive`` bit or every synchronized event bit of
       the capture crossing held N more clk_mem cycles by the simulation-only skew of ``svm_capture``
     - As ``camera-reset-phases``, whatever the order in which the bits arrive
     -
   * - ``camera-reset-vsync``
     - cam 0 domain reset 13 times, three camera frames apart, held 20 us and 200 us in turn, and
       released so that 0 to 12 camera cycles (the lead) run before the first byte of the next VSYNC.
       ``--release-lead N`` runs one lead
     - The frame that begins at that VSYNC published, and shown at the first boundary after it
     -
   * - ``polarity-change``
     - Camera 0 sends VSYNC active low and one line (366 byte clocks) wide on the rising-edge lane.
       Its CAM_CONFIG keeps the reset value until line 40 of a frame after 1.58 ms, where
       ``vsync_low`` and ``enable`` are set
     - At most the first frame after the write lost or invalid. The link up from the second VSYNC
       and never lost after the write, and the frames at the second and third VSYNC published and
       shown at the first boundary after each
     -
   * - ``whole-lines`` (full-size build)
     - Camera 0 alone in the build with the parameter defaults, in six runs: 833 lines of 2,880 byte
       clocks, 833 of 2,881 and 840 of 2,857, each at +100 and -100 ppm. Its first VSYNC comes at
       0.6 ms, and the run ends at 67.5 ms, past the third VSYNC
     - The link up from the first VSYNC and never lost, no frame invalid, frame 2 published and shown
       at the first boundary after it, CAM_PERIOD within 15 cycles of the period the camera sends
     -
   * - ``held-line`` (full-size build)
     - Camera 0 as in ``whole-lines`` with 833 lines of 2,880 byte clocks and 960 more, +100 ppm.
       Line 400 of frame 2 comes three line periods late, and the blanking is shortened to match
     - Frame 2 counted invalid once and never published, the link kept
     -
   * - ``fresh-whole``, seeds 1 to 8
     - Four cameras of 84 lines of 368 byte clocks (HSYNC over the 256 bytes of lines 2 to 81), each
       at its own drift drawn from -100 to +100 ppm, so the period is 53,663 to 53,672 cycles and
       the frame ends move about 334 cycles later against the boundaries every frame. Frame 12 of
       each is placed a few microseconds before boundary 4, so that frame 14, 15 or 16 ends 40 to 180
       cycles after a boundary
     - The freshness rule below at every boundary. At the boundary just before that late frame the
       newest frame is more than 53,444 cycles old (the nominal period with 100 ppm and the guard,
       53,428, plus 16) and less than the camera's period plus the guard less 16, and the camera must
       be shown there
     - R10, R4
   * - ``fresh-invalid-slow``, seeds 1 to 8
     - Cameras 0 and 1 as in ``fresh-whole``, cameras 2 and 3 of 84 lines of 364 byte clocks (53,078
       to 53,089 cycles) at random phases. Frame 12 of camera 0 ends 150 to 330 cycles before
       boundary 5, and frame 12 of camera 1 is placed so that at boundary 6 it is 24 to about 90
       cycles older than the camera's period plus the guard. Frame 13 of both has no HSYNC on line 42
     - The freshness rule at every boundary. Frame 13 of cameras 0 and 1 counted invalid and never
       published. At boundary 6 camera 0 is shown with frame 12 older than 53,444 cycles, and camera
       1 is dropped with frame 12 younger than the top of the link window plus the guard (53,811)
     - R10, R4
   * - ``fresh-invalid-fast``, seeds 1 to 8
     - Cameras 0 and 1 of 84 lines of 364 byte clocks, cameras 2 and 3 of 368 at random phases. Frame
       12 of camera 0 ends 30 to 70 cycles before boundary 5, and frame 12 of camera 1 its period
       plus 4 to 27 cycles before it. Frame 13 of both has no HSYNC on line 42
     - The freshness rule at every boundary. Frame 13 of cameras 0 and 1 counted invalid and never
       published. Camera 1 is shown at boundary 5 with frame 12 older than its period, and camera 0
       is dropped at boundary 6 with frame 12 at most 53,428 cycles old
     - R10, R4
   * - ``fresh-relink``, seeds 1 to 8
     - Camera 0 of 84 lines of 364 byte clocks, camera 1 of 368, camera 2 of 368 and camera 3 of
       364 at random phases. Frame 12 of cameras 0 and 1 is placed so that at boundary 5 it is older
       than the camera's period after the relink (364 byte clocks a line) plus the guard plus 16
       cycles, and younger than 53,795 cycles. In the vertical blanking, 100 to 600 byte clocks after
       the last byte of frame 12, camera 0 loses LOCK for 1 to 5 us with its pixel clock running,
       and camera 1 loses its pixel clock and LOCK until two lines before its next VSYNC and returns
       with lines of 364 byte clocks. The frame timing of both restarts with that VSYNC 1,500 to
       40,000 cycles before boundary 5, so frames 13 and 14 never come
     - The freshness rule at every boundary, with the link down from the loss to that VSYNC. At
       boundary 5 the link is up again and frame 15 not yet complete, so frame 12 would pass against
       the top of the link window, and neither camera may be shown there. No block of a frame from
       before the loss is read after it. Frame 15 is published and shown at the first boundary
       after it, and at every boundary after that. No frame counted invalid
     - R10, R4

Checked in every scenario: every SDRAM rule above, ready only with valid and
never during reset, 16 words with ``last`` on the sixteenth and no word
without a request, ``cache_flush`` on both views together and only while
both are idle, ``frame_go`` only after both flushes, ``locked_slot`` and
``camera_shown`` changing only with ``frame_go``, every event output
(``frame_valid_event``, ``frame_invalid_event``, ``camera_dropped_event``) a
single-cycle pulse, and the memory map. The bench counts the pulses as the
register file does and clears its counts on a clk_mem reset. A camera must
count no more valid and invalid frames than the camera model sent plus one,
and no more drops than there were boundaries. For
each output frame and shown camera every block must come from one camera
frame that ended before the boundary and no more than the freshness limit
(the camera's own period, as its last two VSYNCs before the boundary give it,
plus ``GUARD_CYCLES`` and 16 cycles) before it. That frame
must be the newest complete one, or the one before it when the newest ended
less than four line periods before the boundary and may still be in transit.
A camera whose newest frame is fresh by more than that margin and whose link
is up must be shown. CAM_PERIOD must lie within 15 cycles of the period the
camera sends (53,375 for 366 byte clocks a line). Frames
whose VSYNC lies in the first three output frames are not judged, because
the reset value of CAM_CONFIG can cost the first VSYNC of a camera with
inverted syncs, which the memory chapter allows.

The ``fresh`` scenarios judge every boundary by the freshness rule. A camera
whose link is up is shown when its newest valid frame ended no more than its
own period plus ``GUARD_CYCLES`` before the boundary, and dropped otherwise.
Frames count from the one whose VSYNC last brought the link up, and a frame with
a line sent without HSYNC is not valid. All times come from the bench, never from
the design. The age runs from the last active byte that the camera model
logs to the clk_mem edge that samples ``frame_boundary``, and the period is
the interval between the camera's last two VSYNCs before the boundary, as
the link monitor measures it. Until two VSYNCs have come since the link came
up, the top of the link window (53,763 cycles) stands in for it. The judging tolerance is 16 cycles, because a
frame completes in clk_mem about 10 cycles after its last byte (the bench
fails any frame published more than 16 cycles after it) and the measured
period is rounded to a cycle. A camera must therefore be shown when its
newest valid frame that ended at least 16 cycles before the boundary is at
most its period plus ``GUARD_CYCLES`` less 16 cycles old, and it must be
dropped when its newest valid frame is more than its period plus
``GUARD_CYCLES`` plus 16 cycles old. Before its first valid frame has ended a
camera must be dropped, and it must be shown from the second boundary after
the link came up at the latest, which is the two-frame recovery of R4. A
camera whose link is down at a boundary must be dropped. The link must come
up within 2 us of a VSYNC and never fall, except where ``fresh-relink`` takes
it down once. Each scenario also
checks that the placement reached the age it aims at, so a drawn seed cannot
leave the interesting boundary out.

Register file unit test
-----------------------

``tb/unit/control/control_test.cpp`` drives ``svm_registers`` with the
default ``TWI_QUARTER`` of 125, clk_ctrl at 50 MHz and clk_mem at 125 MHz,
each with a random phase. The test reads ``doc/registers.csv`` at run time
(``--registers``) and expands it into words with their access, reset value,
width and sign, so every mapped word is checked and every other address is
unmapped. The SPI master is asynchronous to clk_ctrl. SCK runs at 10 MHz,
the interface limit, and every frame starts at a random picosecond offset,
with CS_N falling half an SCK period before the first rising edge and staying
high at least 100 ns between frames. The documents give no minimum CS_N high
time, so this is an assumption. The two-wire buses use the slave model of
``tb/models/twi_slave.h``. The reset synchronizers of clk_ctrl and clk_mem
are modelled outside the unit (asynchronous assertion, release after three
cycles), so the ``DOMAIN_RESET`` ``ctrl`` and ``mem`` bits act on the unit
as they would at the top level.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
     - Covers
   * - Bus frames
     - Reset values of the six shadow blocks in one read frame each, random writes over whole blocks
       including their unmapped words, 32 unmapped addresses (some alias a mapped word if address
       bits are dropped), a burst across 0xFFFF, a write frame cut after 20 bits of its second word
     - Field masks and sign extension as the register table gives them, unmapped reads 0, unmapped and
       RO writes without effect, the cut word dropped and the complete one kept
     -
   * - ``now`` registers
     - CAM_CONFIG, LINK_CONTROL with LOCK inputs, DOMAIN_RESET levels, DOMAIN_RESET.ctrl
     - Outputs set when the frame ends, read back, the ctrl bit a pulse of 1 to 8 cycles that clears
       the shadow and DOMAIN_RESET
     -
   * - Commit
     - Full random set, COMMIT, a second full set and a COMMIT while pending, boundary
     - ``commit_busy`` and COMMIT read 1, shadow unchanged, ``write_refused`` and IRQ bit 3 set, swap at the
       boundary equal to the committed set, one ``registers_applied``, IRQ bit 0, writable again
     - R8
   * - Commit against a boundary
     - 14 commits whose data word completes 1 us before to 4 us after a boundary pulse, a second pulse
       30 us later
     - Completed after the pulse: the following boundary. At least 2.5 us before: that boundary. In
       between: either
     - R8
   * - Resets around a commit
     - clk_ctrl reset 0.3, 1 and 10 us after COMMIT, clk_ctrl reset after the swap, clk_mem reset while
       pending
     - Active set untouched and no apply-done after a clk_ctrl reset before the swap. After the swap
       the new set stays and no apply-done. After a clk_mem reset the active set is unchanged,
       ``commit_busy`` stays 1 and the commit applies at the first boundary after the reset
     - R8
   * - Board reset
     - RESET_N with both domains, after a set was applied
     - The active set returns to its reset values. Every clk_mem cycle checks that a reset of clk_mem
       alone never changes the active set
     - R8
   * - Counters
     - DOMAIN_RESET.mem with events and a boundary inside the reset and one event on every input in the
       first cycle after it, then random pulses on every event input (30% per cycle, boundaries
       included) with reads during the traffic
     - Mirror unchanged during the reset, counts from 0 with the first-cycle events kept, every read
       between the true count 21 us before the frame and the count at its end, exact counts, CAM_PERIOD,
       STICKY, STATUS levels and IRQ_STATUS once quiet
     -
   * - Interrupt
     - Each IRQ_STATUS cause with its enable alone, causes cleared, a ``camera_shown`` change and a
       boundary with every enable set
     - IRQ_N low exactly while an enabled cause is set
     -
   * - Two-wire masters
     - Write with a second start while busy, read, absent device, wrong device address on a read, a write
       stretched by 3 us after the fourth SCL fall, clk_ctrl reset during a transfer
     - Slave register written once, read data, NACK with lines released, the stretched bit keeps its full
       high phase, lines released in reset and the next transfer served
     -
   * - Access after a clk_ctrl reset
     - A TWI_CONTROL start written in a frame that runs into a reset, then a frame whose CS_N falls in the
       first clk_ctrl cycle after the reset, to IRQ_ENABLE and to a shadow word
     - No transfer from the frame in reset, both first-cycle writes stored
     -
   * - Reset after a snapshot with a cause (``--only reset-snapshot``)
     - One cycle of underrun and camera_dropped pulses, then RESET_N with both domains in the clk_ctrl
       cycle in which IRQ_N falls on the sticky error, 8 trials. One cycle of underrun and
       frame_invalid pulses 60 to 405 ns before the data word of a DOMAIN_RESET.ctrl write completes,
       24 trials, each judged only if IRQ_N fell before the reset
     - STICKY and IRQ_STATUS read 0 before any new event, and IRQ_N stays high once every cause is
       enabled. The request toggle is not visible at the ports, so the trials step the phase
     -
   * - Power-up from random flops (``--only power-up``)
     - Build with ``--x-initial unique``, seeds 1 to 4, both domains out of reset and no event for
       30 us
     - As above
     -

Checked on every clk_ctrl cycle: ``spi_miso_oe`` changes 40 to 60 ns after a
CS_N edge and is low whenever CS_N has been high for longer, MISO changes only
40 to 60 ns after a rising SCK edge while driven and is low during the header
and turnaround, no two-wire line is pulled by an unselected master, and no
output is driven while clk_ctrl is in reset. These pin checks start at the
fourth clk_ctrl cycle, by which flops that start at random values have
taken their reset. Checked on every clk_mem cycle:
the whole active set (``camera_registers`` and ``view_registers``) equals the
set before the swap in every cycle up to a boundary and the committed set from
then on, changes only in a cycle with ``frame_boundary`` or ``reset_mem``, and
after a reset equals the reset values. The expected image maps word offset
``i`` of a multi-word register to element ``i`` of its packed array, which is
the register table's order.

Output timing unit test
-----------------------

``tb/unit/output/output_test.cpp`` drives ``svm_output`` with clk_mem at
125 MHz (random phase), clk_pix0 at 67.5 MHz and clk_pix1 at exactly half,
the rising clk_pix1 edges on falling clk_pix0 edges. One build uses the short
rasters (``SPLIT`` 1, ``SEGMENTS`` 12 and 18), the other the module defaults
with ``-DFULL_SIZE``. A producer in clk_mem sends each view's pixels in
raster order, one per cycle, with a value that is a hash of view, column and
line. It sends a pixel only while ``window_open`` is high, the pixel lies
before ``window_end`` and its raster time is at least 40 pixel clocks after
the position reported in clk_mem. A pixel whose time is nearer is skipped and
must be substituted. Pixels sent within 2 us of a reset edge may be shown or
substituted and are counted as uncertain.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
     - Covers
   * - Start
     - All three domains out of reset, both pixel domains in the same cycle
     - Raster 0 starts within 20 cycles, raster 1 joins it 2 to 3 of its own cycles after raster 0's
       first frame start
     - S4
   * - Producer faults
     - View 0 stalled for an eighth of a frame, then every 53rd pixel left out and every 211th pixel
       doubled by one beyond the window or past the active columns. View 1 holding every seventh line
       until 200 pixel clocks after its time and then sending it
     - Held and missing pixels substituted with the SUBSTITUTE_COLOR of the frame, one ``underrun`` per
       substituted pixel and one ``late_discarded`` per late, out-of-window or out-of-area pixel
     - R11
   * - Pixel domain alone
     - clk_pix0 reset for 100 us at mid-frame, then clk_pix1 likewise
     - The other raster runs on with contiguous frames and boundaries, the reset one joins 2 to 3 own
       cycles after the other's next frame start
     - R7
   * - Frame start in the first cycle
     - Each pixel domain reset at mid-frame and released so that the other raster's frame start falls
       in the first cycle after the reset ends, then in the second
     - The frame start falls in the cycle intended, and the raster joins that frame start 2 to 3 own
       cycles after it
     -
   * - Release then reset
     - One pixel domain reset for 40 us and released, the other reset 30 us later for 40 us, in both
       orders
     - The waiting raster starts by itself within 20 cycles of the other's reset, the other then joins it
     - S4
   * - Overlapping resets
     - clk_pix0 then clk_pix1 reset 30 us apart, released in the same order, and the reverse
     - The first released starts by itself, the second joins it
     - S4
   * - Both together
     - Both pixel domains reset for 50 us at a quarter frame and released in the same cycle
     - As at the start
     - S4
   * - clk_mem alone
     - 20 us reset at mid-frame with a wrong value offered for the next pixel of each view on every
       cycle, and again in the first cycle after the reset
     - Rasters keep their timing, no wrong value shown, no count for the first-cycle pixel, no
       clk_mem output active in reset
     -
   * - Pixel domain reset in the active area (``--only reset-underrun``)
     - Each pixel domain reset for 2 us from a position in a middle active line. With nothing sent, so
       that the line FIFO is empty, the reset comes at columns 0 to 3, the middle column, the last
       active column and the three after it. With one pixel of column 0, the middle or the last active
       column left out, it comes from one cycle before that pixel's position to four cycles after it.
       Sent pixels have an odd luma and the substitute value an even one
     - ``underrun`` pulses equal to the active pixels that the port sent with the substitute value,
       both counted from the VSYNC of the frame to the VSYNC of the frame that the raster rejoins
     -

Checked on every clk_pix cycle of each port: from the first VSYNC of a frame
the frame start is placed three cycles plus the front porch earlier, every
cycle of the frame has HSYNC, VSYNC and DE exactly as the raster table gives
them and D 0x1080 outside the active area, consecutive frames follow each other
after exactly ``H_TOTAL x V_TOTAL`` cycles unless a reset came between, every
cycle outside a frame and every cycle sampled in reset is idle (D 0x1080, syncs
and DE low), and every active pixel is the producer's value when it was sent in
time and the substitute value otherwise. The substitute of a frame is the
``substitute_color`` value in force at line ``V_ACTIVE_START - 1``, and the test
changes it at every ``frame_boundary``. At the end, in vertical blanking:
``underrun`` pulses against substituted pixels (exact outside 1 us either side
of the clk_mem reset), ``late_discarded`` pulses against the producer's count,
one ``frame_boundary`` 2 to 3 clk_mem cycles after the first frame start of
each group of frame starts and no pulse elsewhere, the position in clk_mem
never ahead of the raster and at most 4 (view 0) or 3 (view 1) pixel clocks
behind, and ``window_end`` never moving backwards and never more than
``DEPTH - 16`` pixels ahead of the raster while the window is open.

The full-size build runs the start and three frames of traffic only, because
each frame takes about eight seconds. Resets and producer faults run in the
short build alone.

Geometry unit test
------------------

``tb/unit/geometry/run.sh`` builds ``svm_geometry`` for each short view and
compares every sample of a whole view with the model, as the geometry RTL
chapter describes in its section "Verification". Beside the scene register
sets it runs the directed points of design review cases R9, S1 and S2. Their
register sets are kept in ``tests/cases/review/`` and are written by
``tests/cases/review_points.cpp`` with the helpers of the model's weight tests.
The script rebuilds them and fails if a committed set differs.

A directed run compares every sample with the model as before, and then
judges the RTL's own samples at a pixel or along one line or column of the
view. ``--show X,Y`` prints the RTL's samples, the model's samples and the
double-precision ranking of a pixel (angle, minification and weight of each
camera). The options below fail the run when they are unmet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - The RTL must show
   * - ``--expect-nearest X,Y,C``
     - A fetched pixel whose first sample is camera C
   * - ``--expect-gray X,Y,C``
     - A gray pixel of camera C
   * - ``--expect-axis X,Y,C``
     - A fetched pixel within 0.001 rad of camera C's axis in double
       precision, with camera C weighted above 0 and at most 2048 at its
       principal point within 1/256 px
   * - ``--expect-smooth X0,Y0,X1,Y1,C,B``
     - Every pixel of the segment fetched, and camera C's weight never
       changing by more than B/2048 between neighbours
   * - ``--expect-fade X0,Y0,X1,Y1,C``
     - Camera C's double-precision minification running from below 1.75:1 to
       above 2.01:1 along the segment, its weight above 0 at some pixel from
       1.8:1 to 1.95:1 and 0 at every pixel above 2.01:1, and every pixel
       fetched
   * - ``--expect-swap X0,Y0,X1,Y1,C,B``
     - The double-precision ranking swapping the second and third cameras
       between two neighbours of the segment, and the smooth rule for camera C
   * - ``--expect-seams Y,L,H``
     - No line with more two-sample pixels than SECOND_CAP, between L and H of
       them on line Y, no substituted pixel in the view and the capped count
       equal to the model's

The short configuration has cameras of 128 x 80 and views of 192 x 108 and
128 x 72, so the geometry of each case is scaled to show its effect there.
The S2 and R9 ground cameras take the scene cases' 38.6 px/rad, a tenth of
the full-size 386, and the weight tests' cameras a tenth of theirs. The 2:1
sweeps keep the column step fine and let the row step alone set the
minification, so the fade from 1.75:1 to 2:1 spans 98 to 166 pixels of the
line. The S1 cameras take 20 px/rad, because at 38.6 px/rad a 360 degree
panorama over the 128 columns of view 1 averages 1.9 source pixels per
output pixel, beyond the one that the requirements allow, and the 2:1 fade
instead of the band would decide its seams. The R9 sets raise SECOND_CAP to
the line width, so that the cap does not end a sweep's seam halfway.

.. list-table::
   :header-rows: 1
   :widths: 10 26 34 30

   * - Case
     - Register set
     - Setting and directed point
     - Checked
   * - S2
     - ``s2_ground_ranking``
     - Ground views of 50 mm a pixel. Front camera at (5, 0, 2) m facing +x,
       left camera at (-3, 2, 2) m facing +y, ground point (7, 4.5, 0) m at
       pixel (96, 54) of view 0 and (64, 36) of view 1. BLEND_BAND 5 degrees
       in view 0 and 20 in view 1
     - Front camera nearest, and gray of camera 0 with the front camera
       dropped
   * - R9
     - ``r9_ground_fade``
     - Front camera at (5.6, 0, 2.8) m pitched 10.6 degrees down, front-left
       camera at (3.75, 1.2, 2.8) m yawed 60 degrees and pitched 45 down. The
       point 1.8 m ahead and 0.6 m left of the front camera, at 47.5 degrees
       and 1.995:1, is pixel (156, 54) of view 0 and (104, 36) of view 1. The
       columns step 4 mm (view 0) or 6 mm (view 1) toward the front camera and
       the rows 155.5 mm across
     - Front camera nearest at the point, fade of camera 0 along the point's
       line, steps of at most 40/2048
   * - R9
     - ``r9_panorama_fade``
     - The weight tests' 2:1 sweep. Cameras 90 degrees apart at 30 and
       25.6 px/rad, BLEND_BAND 90 degrees, line 0 from 47 to 71 degrees off
       camera 0's axis at a row pitch of 0.0517 rad
     - Fade of camera 0 along line 0, steps of at most 40/2048
   * - R9
     - ``r9_camera_axis``
     - The weight tests' pair at 30 px/rad. The middle pixel lies on camera
       0's axis, with ANGLE_MIN 5 degrees in view 0 and 0 in view 1
     - Axis rule at the middle pixel, steps of at most 24/2048 along its line
       and column
   * - R9
     - ``r9_camera_axis_shared``
     - As above with a third camera 15 degrees from camera 0, so that the axis
       pixel is shared
     - As above
   * - R9
     - ``r9_second_third_swap``
     - The weight tests' swap. Camera 0 level, cameras 1 and 2 yawed 60 degrees
       and pitched 12 up and down, BLEND_BAND 60 degrees. Column 0 looks 25
       degrees off camera 0 and crosses slope 0 between the middle lines
     - Swap rule along column 0 with a bound of 24/2048
   * - S1
     - ``s1_level_band10``, ``s1_level_band20``, ``s1_level_single``
     - Four level cameras 90 degrees apart at 20 px/rad, FIELD_LIMIT 95 degrees,
       a 360 degree panorama with its horizon on the middle line, SECOND_CAP 140
       and 128. BLEND_BAND 10, 20 and 95 degrees, the last being the single
       limit at the field edge
     - Seams rule, with BLEND_BAND/90 of the line within 4 pixels at 10 and
       20 degrees, and 130 to 140 (118 to 128 in view 1) at 95

The run at f4f06e1 gave the following, with the RTL equal to the model at
every sample.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register set
     - View 0
     - View 1
   * - ``s2_ground_ranking``
     - Front camera at 67.90 degrees against 76.23, alone with weight 2048.
       Gray of camera 0 when dropped
     - Front camera first with 1348/2048, left camera 700. Gray of camera 0
       when dropped
   * - ``r9_ground_fade``
     - At the point 47.49 degrees and 1.995:1, front camera 52/2048 and
       front-left camera 1996 at 1.484:1. From 1.733:1 to 2.060:1 the front
       camera is weighted at 89 of 89 pixels between 1.8:1 and 1.95:1 and at
       0 of 27 beyond 2.01:1. Largest step 21
     - At the point 47.50 degrees and 1.995:1, front camera 52/2048. Weighted
       at 59 of 59 and 0 of 18 pixels. Largest step 31
   * - ``r9_panorama_fade``
     - From 1.740:1 to 2.031:1, weighted at 98 of 98 and 0 of 11 pixels.
       Largest step 10
     - From 1.740:1 to 2.030:1, weighted at 66 of 66 and 0 of 7 pixels.
       Largest step 12
   * - ``r9_camera_axis``
     - Weight 2048 at (63.50, 39.50), no step
     - Weight 2048 at (63.50, 39.50), no step
   * - ``r9_camera_axis_shared``
     - Camera 0 1843/2048 and camera 2 205 at (63.50, 39.50). Largest steps 4
       along the line and 1 along the column
     - Camera 0 alone with 2048 at (63.50, 39.50), because ANGLE_MIN 0 leaves
       the axis term far above the other. Largest steps 12 and 2
   * - ``r9_second_third_swap``
     - Swap between lines 53 and 54, camera 0 at 2047/2048 on both sides.
       Largest step 2
     - Swap between lines 35 and 36, as in view 0. Largest step 2
   * - ``s1_level_band10``
     - 20 seam pixels on the horizon line (21.3 expected) and no more on any
       other, none capped or substituted
     - 12 seam pixels on the horizon line (14.2 expected) and no more on any
       other, none capped or substituted
   * - ``s1_level_band20``
     - 44 seam pixels on the horizon line (42.7 expected) and no more on any
       other, none capped or substituted
     - 28 seam pixels on the horizon line (28.4 expected) and no more on any
       other, none capped or substituted
   * - ``s1_level_single``
     - 138 seam pixels on the horizon line and no more on any other against
       SECOND_CAP 140, 5,508 capped in the frame as in the model, none
       substituted
     - 124 seam pixels on the horizon line and no more on any other against
       SECOND_CAP 128, none capped or substituted

Each check also runs once on an input where it must be unmet while the RTL
still equals the model, and that run passes only if the check reports the
miss. The nearest and gray rules run on ``s2_ground_ranking_swapped``, where
the two cameras' registers are exchanged. The fade rule runs on
``r9_panorama_fade_narrow``, whose band of 10 degrees leaves camera 0 no
weight in the ramp. The smooth rule runs with a bound of 8/2048 on the
ground fade, the axis rule is asked of camera 1, the swap rule is given
lines above the swap, and the seams rule is given the band-10 range on the
band-20 set. The comparison of the register sets with their generator is
shown to fail on a set that differs.

Planted faults
--------------

``make tb-plant`` builds a faulty copy of a unit and passes only if the
matching test fails on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Caught by
   * - ``tb-plant-cache-slot``
     - Refill requests carry the locked slot of camera 0
     - Slot and data checks
   * - ``tb-plant-memory-fresh``
     - Freshness limit halved in frame rotation
     - False drop check (R10)
   * - ``tb-plant-memory-relink``
     - The age of the newest frame runs on while the link is down (FR-9 removed), run on
       ``fresh-relink`` with seeds 1 to 8
     - Relink check, cameras 0 and 1 shown at boundary 5 with frame 12 from before the loss
   * - ``tb-plant-memory-refresh``
     - Controller built with ``REFRESH_INTERVAL`` 2,400 (a setting fault)
     - SDRAM device refresh check
   * - ``tb-plant-shadow-frozen``
     - Shadow writes stored while a commit is pending
     - Shadow read-back while frozen (R8)
   * - ``tb-plant-commit-read``
     - COMMIT reads 0 while the commit is pending
     - COMMIT read-back
   * - ``tb-plant-raster-sync``
     - View 0 built with ``H_SYNC_0`` 15 (a parameter fault)
     - HSYNC position check

``make -f tb/tb.mk tb-top-port-plant`` (outside CI, about 2.5 minutes with three
jobs) copies ``rtl/`` with the faults of ``tb/top/port_faults.py`` planted,
builds the runner from the copy, runs the five scenarios concerned and
passes only if each fault is reported with its message.

.. list-table::
   :header-rows: 1

   * - Fault
     - Scenario and message
   * - Raster sends D 0x0000 in reset
     - ``reset_pix0_mid_frame``, video port not blank in reset
   * - LINK_CONTROL.pdb cleared by the clk_ctrl reset
     - ``reset_ctrl_during_copy``, PDB fell
   * - SPI slave held in reset for 8 more cycles
     - ``reset_ctrl_during_copy``, the first-cycle IRQ_ENABLE write lost
   * - Capture frame state not reset by the camera reset
     - ``reset_camera_mid_frame``, stripe RAM written in reset
   * - ``TWI_QUARTER`` 60 (a parameter fault)
     - ``dropped_and_relink``, SCL low for less than 4.7 us
   * - Two-wire write data taken one bit low in TWI_CONTROL
     - ``dropped_and_relink``, the device register holds the wrong byte
   * - Capture left capturing after a camera reset
     - ``reset_camera_mid_frame``, a pixel taken before the first VSYNC after the reset
   * - Link monitor ignores LOCK
     - ``dropped_and_relink``, STATUS.link_up read 1 while LOCK is low
   * - SDRAM CKE high in reset
     - ``reset_mem_mid_traffic``, SDRAM pins in reset

The first-cycle raster check of ``tb-output`` was seen to fail once on a copy
of ``svm_raster`` whose ``in_reset`` stays high for four cycles after the
reset, where the raster joined one frame late. The memory unit test's pulse
and count checks were seen to fail on a copy of ``svm_memory`` that holds
``frame_valid_event`` for two cycles. Neither run is part of CI.

The last three belong to ``tb-control-output-plant`` in
``tb/unit/control_output.mk``. Because the output test fails on the present
RTL, the raster fault counts as caught only when the run also prints a HSYNC
mismatch, which the clean run never does. The control faults are matched by
their own messages in the same way.

A controller built with ``T_RCD`` 2 was caught by the tRCD check on the
memory RTL of the first run, but no longer on the current one, whose
commands in the ``steady`` traffic never come closer than three cycles to
their ACTIVE. That fault is therefore kept out of the list, and the tRCD check
has no planted fault that it is known to catch today.

Top-level scenarios
-------------------

The runner loads a scenario file, renders nothing itself and takes the
camera pictures from the scene renderer in ``tests/cases/``. It loads the
register set over SPI and commits it, drives the cameras, both SDRAM devices,
six two-wire devices and both video sinks, and applies timed events: a link
drop, a LOCK loss with the clock running (``lock_drop``), a DOMAIN_RESET bit
held for a time, a board reset (``board_reset``, RESET_N low for a number of
clk_mem cycles a given time after a VSYNC of view 0, with both PLLs locked), a
register load with COMMIT, of the scenario's set or of
another one, a COMMIT alone (``commit_again``), a STATUS read of
``commit_busy`` (``commit_busy``), and a two-wire write, read or transfer to
an absent device (``twi_write``, ``twi_read``, ``twi_absent``) with its
TWI_STATUS read after the given time. A board reset waits for an idle bus,
and an RTL assertion ends the run with a failure that gives its time. Bus
writes go out in the order they are queued, so an event takes effect when the
frames queued before it have left the bus. The runner takes the time of every write from the rise of its
CS_N and bases its expectations on those times.

A scenario line ``twi_device M D`` places a register device at address D on master M with every
register filled (register r holds 0x5a ^ (r * 0x1d)), and ``twi_register M R V`` sets one register.
The device model sees the wired SDA line, so a device holding SDA low cannot see a START.

Two further events drive the bus directly. ``spi_frame`` sends one frame of raw MOSI bits, command and
address included, at its own SCK period, and it can pulse RESET_N inside the frame while the frame goes
on. ``register_check`` reads words from an address in one frame and compares each with a value.

.. list-table::
   :header-rows: 1

   * - Event line
     - Meaning
   * - ``event T spi_frame P N H ... reset_n H ...``
     - At T us, one frame of the hex groups H, four bits a digit and most significant first, with an SCK
       period of P ns rounded to whole clk_ctrl cycles. Where ``reset_n`` stands, RESET_N is low for N
       clk_mem cycles from the falling SCK edge after the bits before it. Without ``reset_n`` N is 0. A frame
       that opens with a write of DOMAIN_RESET.ctrl counts as a clk_ctrl reset in the expected frames
   * - ``event T register_check N 0 A V``
     - At T us, N words from address A read in one frame, each of which must read V (A and V in hex)
   * - ``event T twi_cut M P S B D w R V w R2 V2``
     - At T us, a write of V to register R of device D on master M (``r R`` for a read), cut by a clk_ctrl
       reset once the device is in bit B: ``device_ack``, ``register_ack`` or ``read_low`` (a read bit it
       drives low). S is ``ctrl_bit`` (DOMAIN_RESET.ctrl written at SCK 10 MHz, P is 0), ``reset_n`` or
       ``pll_lock`` (RESET_N or the lock of PLL A low for P ns). 5 us after the reset ends the host
       writes V2 to R2 and polls TWI_STATUS every 20 us until busy clears. Then nack must read 0, R2 must
       hold V2, R its old value or the cut write's, and every other register its old value

Host actions
~~~~~~~~~~~~

The runner writes what a host would write around the register sets.

.. list-table::
   :header-rows: 1

   * - Situation
     - Runner action
     - Rule followed
   * - Register set loaded
     - Each CAM_CONFIG word gets the camera's port settings (``falling_edge``) added to the enable
       that the scene renderer writes
     - Interface chapter, apply rule ``camera``: the host owns the port settings of each camera
   * - DOMAIN_RESET bit set or cleared
     - The other bits held at the time are written with it. The ``ctrl`` bit is written alone, and
       the bus stays idle for 10 us after it.
     - Register table, DOMAIN_RESET. Clock and reset plan, clk_ctrl row
   * - clk_mem or clk_ctrl reset
     - Nothing is reloaded
     - Clock and reset plan, reset of one domain: the other domains run on with their active
       settings, CAM_CONFIG among them, and a clk_mem reset keeps the active register set
   * - Scenario key ``pdb``
     - LINK_CONTROL.pdb written to 1 for all six links before the register set
     - Register table, LINK_CONTROL
   * - End of a clk_ctrl reset
     - IRQ_ENABLE written in a frame whose CS_N falls at the first clk_ctrl edge after the reset,
       without the 10 us of idle bus, then read back with the words listed under resets of one domain
     - Clock and reset plan, reset of one domain
   * - End of a board reset
     - As for a clk_ctrl reset, but CAM_CONFIG and LINK_CONTROL.pdb must read 0. Then LINK_CONTROL.pdb
       (with ``pdb``), the four CAM_CONFIG words and the whole register set are written again and
       committed
     - Control chapter, commit and apply: only the board reset returns CAM_CONFIG, LINK_CONTROL.pdb
       and the active set to their reset values
   * - End of either reset inside a raw frame
     - No first-cycle write, because the frame goes on. After a board reset the set-up is queued behind
       the reads that follow the frame
     - Interface chapter, register bus

Expected frames
~~~~~~~~~~~~~~~

After the run every captured frame is judged at its boundary (its first
active line less the vertical blanking lead). The register set in force
there follows the control chapter: a COMMIT applies at the first boundary at
least 2.5 us after it (3 us is used), a COMMIT written while another is
pending has no effect, a clk_ctrl reset before the swap abandons it, and a
clk_mem reset keeps the active set and delays a
pending swap to the first boundary after the copy that follows the reset.
The camera frames are then chosen as the specification names them (per
camera, the newest complete frame that ended within one camera frame period
before the boundary, or the marked gray through ``--dropped`` if there is
none), the model program recomputes the frame, and the first differing
pixel is reported with view, frame, position, expected and actual values.
Every compared frame prints its pixel count, the number of differing pixels
and the cameras taken as dropped.

A camera whose link is down at the boundary is not shown, whatever its newest
frame (memory chapter, frame rotation). The runner takes the link as down
from the moment a ``link_drop`` event removes it until the camera's first
VSYNC after the relink, at which the link monitor raises ``link_up`` again.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - Active set at its reset values (before the first commit applies, and from a clk_mem reset
       until the following COMMIT applies)
     - Every pixel is the reset SUBSTITUTE_COLOR, 0x108080
   * - Boundary from 0.5 us before to 3 us after a COMMIT, or within 1 us of a clk_ctrl reset that
       decides whether the commit is abandoned
     - Not compared, because the outcome depends on a few cycles
   * - Frame on the port while clk_mem is in reset, up to 1 us after the release
     - Every pixel is the model's value or one of the SUBSTITUTE_COLOR values of the scenario's
       sets, the reset value included
   * - Camera frame that began between the start of the first register load and its COMMIT
     - Not compared, because capture starts at the first VSYNC after CAM_CONFIG enables it,
       somewhere in the load
   * - Boundary after a clk_mem reset
     - Only camera frames whose VSYNC comes at least 2 us after the release are in memory (clock
       and reset plan, clk_mem row). A VSYNC from 1 us before to 2 us after it is not compared.
   * - Boundary within 2 us of a link loss or of the first VSYNC after a relink
     - Not compared, because the link monitor decides within a few cycles
   * - Boundary after a board reset
     - Every pixel is the reset SUBSTITUTE_COLOR until the COMMIT of the set-up applies. From then on
       only camera frames whose VSYNC comes at least 2 us after the CAM_CONFIG write are in memory,
       and a VSYNC within 2 us of that write is not compared
   * - Any other frame
     - Equal to the model bit for bit

Raster checks
~~~~~~~~~~~~~

Each video sink checks the HSYNC and VSYNC periods, the DE runs of the active
width, the number of active lines per frame and the blanking value, and it
fails a VSYNC that arrives while a frame is partly captured. While a reset of
its pixel domain may be in force, from the bus frame that sets the bit until
1 us after the frame that clears it, the sink accepts that the raster stops
(no HSYNC for more than a line, or a DE run cut short). It then drops the
partial frame and starts the period checks again. A stop at any other time
fails. After the run the runner checks that:

* every pixel domain reset stopped its raster exactly once,
* the raster's first frame start after the release comes within one frame
  and 2 us of the release, because it joins the other raster at that
  raster's next frame start or starts alone,
* every frame start of one raster lies within four clk_pix1 cycles of a
  frame start of the other whenever the other runs a whole frame across it.
  The interface chapter makes the frame starts coincide, and the output
  chapter places a joining raster three of its own cycles after the other.

Frame starts are placed from VSYNC by the vertical front porch and the three
cycles from the raster counter to the port. A board reset of a few cycles
restarts raster 0 too soon for the sink to see a stop, so both sinks start
afresh 150 ns after RESET_N rises, keeping their frames, and each counts one
stop for it.

SDRAM devices
~~~~~~~~~~~~~

Both devices check the rules listed under device models. A clk_mem reset
cannot be timed from the ports, so the runner arms both devices when it
writes the ``mem`` bit. The next CKE fall then restarts the power-up check,
which the controller must pass again (CKE low with DQM high for
``INIT_CYCLES``, PRECHARGE ALL, two AUTO REFRESH, LOAD MODE). A write burst
cut by the reset is dropped, since every buffer is freed. A CKE fall while
the devices are not armed fails, and so does an armed device that sees no
new power-up sequence by the end of the run.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

The RTL build of ``svm_core`` carries simulation-only probes (``probe_resets``,
``probe_refill_valid``, ``probe_refill_ready``, ``probe_pixel_valid`` and
``probe_capture_write``), which the runner reads through Verilator. They give
the reset level of every domain as its own synchronizer drives it, so the
runner times each reset to the cycle and does not depend on the bus timing
for these checks. A netlist build has no probes and prints that these checks
were not made.

While a domain is in reset, every port behind it is checked at every edge of
its clock. A handshake is judged on the levels sampled at the edge, a
registered output just after it. Each kind of port fault is printed once and
counted every time. A DOMAIN_RESET write that shows no reset, or a reset with
no port check, fails the run.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Domain
     - Scenario
     - In reset
     - Effect and the first cycle after it
   * - clk_mem
     - ``reset_mem_mid_traffic``
     - Refill ready low on all four ports, no line FIFO write, SDRAM CKE low, CS_N high
       and DQ not driven on both channels
     - Each SDRAM device sees a new power-up sequence, every frame equals the model
       with the cameras that memory holds, the active set is kept. A COMMIT written
       just before the reset reads busy in STATUS during the reset and is applied
       after it (STATUS read 0 at 2.6 ms). The clocks of the first refill accepted
       after the reset are printed. The cache leaves the same reset, so no refill
       can be offered in the first cycle at the top level, and that case is left to
       ``tb-memory-reset``
   * - clk_ctrl
     - ``reset_ctrl_during_copy``
     - MISO not driven, no SCL or SDA pulled, PDB pins held high
     - The commit behind the reset is abandoned. IRQ_ENABLE written in a frame whose
       CS_N falls at the first edge after the reset reads back 5. VIEW_MODE 0 reads 0
       (shadow swept), the four CAM_CONFIG words read what the host wrote and all six
       LINK_CONTROL.pdb bits read 1
   * - clk_pix0
     - ``reset_pix0_mid_frame``, ``reset_pix0_then_pix1``
     - Video port 0 blank (DE, HSYNC and VSYNC low, D 0x1080)
     - One stop, rejoined within a frame, frame starts aligned. The raster start in
       the first cycle after the reset is checked in ``tb-output``
   * - clk_pix1
     - ``reset_pix1_mid_frame``, ``reset_pix0_then_pix1``
     - Video port 1 blank
     - As for clk_pix0
   * - cam 0 to 3
     - ``reset_camera_mid_frame``
     - No write to the stripe RAM
     - Each camera is reset alone in turn. It is taken as down from the reset to its first VSYNC after it, and the
       frame the reset cut is never shown. No pixel is taken before that VSYNC, which
       covers the pixel in the first cycle after the reset. A VSYNC in the first
       cycle is checked in ``tb-memory-camera-reset-vsync``

Scenarios
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Covers
   * - ``seam_both_views``
     - Seam perspective on both views, 6 frames
     -
   * - ``ground``
     - Ground-plane view
     - S2
   * - ``panorama``
     - Panorama
     - R3 (rate, short only)
   * - ``seam_cap_exceeded``
     - Seam share above SECOND_CAP
     - R2
   * - ``drift_limits_no_gray``
     - Cameras at +100 and -100 ppm, 8 frames
     - R10
   * - ``falling_edge_camera``
     - Camera 2 launches on the other edge and CAM_CONFIG 2 has ``falling_edge`` set
     -
   * - ``dropped_and_relink``
     - Camera 1 lost for 900 us. With ``pdb``: a two-wire write on master 0, a read on master 4
       (serializer of view 0) and a write to an absent device on master 2, each TWI_STATUS read
       1.5 ms later (busy 0, nack 0 with the read data, or nack 1), and LOCK of camera 3 lost for
       300 us with its clock running, LINK_CONTROL.lock and STATUS.link_up read 0 halfway
     - R4
   * - ``link_outage_splice``
     - Camera 2 lost in a line gap for 256 us
     - R6
   * - ``reset_mem_mid_traffic``
     - clk_mem reset for 20 us at 1.9 ms, a COMMIT of the loaded set written 7 us before the reset
       lands
     -
   * - ``reset_ctrl_during_copy``
     - The ground-plane set loaded and committed over the seam set, and a clk_ctrl reset written
       behind the COMMIT. It lands about 7 us after the COMMIT, while the apply side waits for the
       boundary, so the seam set must stay in force. The links are powered through ``pdb``.
     - R8
   * - ``reset_pix0_mid_frame``
     - clk_pix0 reset for 100 us
     - R7
   * - ``reset_pix1_mid_frame``
     - clk_pix1 reset for 100 us
     - R7
   * - ``reset_pix0_then_pix1``
     - clk_pix0 reset for 60 us, clk_pix1 reset 30 us later for 60 us, so both are in reset for
       30 us. Raster 0 starts alone and raster 1 joins it.
     - S4
   * - ``reset_camera_mid_frame``
     - cam 2, 0, 1 and 3 domain resets for 10 us, 400 us apart
     -
   * - ``commit_pending_writes``
     - A second load while the commit is pending
     - R8
   * - ``relink_phases``
     - Cameras 0, 1 and 2 lost at 1.2 ms and brought back at least 300 us later just after a VSYNC
       pulse, just before the next VSYNC and mid-frame, and camera 3 lost for 100 us from the middle
       of an active line. The gray and recovery bounds are judged for every outage.
     - R4, R6
   * - ``memory_stall_mid_frame``
     - Every refill request held for 150 us mid-frame (kept out of ``tb-top``)
     - R11
   * - ``reset_board_short_pulses``
     - Panorama set with ``pdb``. RESET_N low for 10 clk_mem cycles 14 us after a VSYNC of view 0,
       while both views compute the first lines of their frame, and for 45 cycles four frames later.
       After each the host sets up again, and 10 us holds of memory once the cameras are shown again
       fill the geometry output queues, so that a queue count that the reset left wrong ends in a
       write to a full queue. The longest short run, 12 frames
     -
   * - ``ground_far``
     - Ground views in both views from GROUND_ORIGIN (-30, -30) m, columns stepping 105 m / W along x
       and rows 40 m / H along y, so that ground points reach 75 m and the squared length passes
       2^48 (datapath chapter, section Lengths). BLEND_BAND 15 degrees, cameras 2 and 3 without link
     -
   * - ``reset_ctrl_in_spi_frame``
     - Seam set, applied before 890 us (STATUS.commit_busy reads 0). At 900 us one frame at 1 MHz
       writes DOMAIN_RESET.ctrl and goes on with 0x02021800 and 0x12345600, which read as a write of
       0x123456 to GRAY_COLOR of view 0 if a header is taken after the reset. Then the shadow of view 0
       (0x200 to 0x21B), DOMAIN_RESET, 0x007 and 0x1800 must read their reset values and CAM_CONFIG
       what the set wrote. One frame, kept out of ``tb-top``
     -
   * - ``reset_board_in_spi_frame``
     - As ``reset_ctrl_in_spi_frame``, but the frame writes GRAY_COLOR of view 0 and RESET_N is low for
       10 clk_mem cycles after its 40th bit, in the middle of the data word, before the same two words.
       The same registers must then read their reset values, CAM_CONFIG included. Two frames, kept out
       of ``tb-top``
     -

Three scenarios cut a two-wire transfer with a clk_ctrl reset, each with the seam set, a device at
0x3a and the reset placed from the device's own state. They are kept out of ``tb-top``
(``tb-top-twi-bus-clear``).

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it runs
   * - ``twi_reset_device_ack``
     - Master 1 writes 0x5c to register 0xbf. DOMAIN_RESET.ctrl is written as the device starts its
       acknowledge of the device address and lands in the SCL high phase, with SDA held low. Then 0x33
       is written to register 0x7a. One frame
   * - ``twi_reset_register_ack``
     - Master 5 writes 0xc6 to register 0x29, and RESET_N is low for 200 ns in the SCL low phase of the
       acknowledge of the register address. Then the same second write. One frame
   * - ``twi_reset_read_bit``
     - Master 2 reads register 0x64 (0x96), and the lock of PLL A is lost for 400 ns in read bit 1,
       which the device drives low. Then the same second write. Three frames, so that frame starts
       after the reset fall inside the run

A DOMAIN_RESET write takes 56 SCK periods (6.7 us), longer than the 2.1 us
staging copy, so no reset sent over the bus can land inside the copy itself.
``reset_ctrl_during_copy`` therefore covers the wait for the boundary, and
the copy case is left to the register file unit test.

Full-size scenarios
~~~~~~~~~~~~~~~~~~~

The full-size build has cameras of 1280 x 800 and both views at 1920 x 1080
and 1280 x 720. A scenario of ``frames N`` runs for N + 2 output frames.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Views
     - Cameras
     - Frames
   * - ``full_both_views``
     - Seam case: perspectives across the front and left cameras (view 0) and across the rear
       and right cameras (view 1)
     - Nominal clocks
     - 3
   * - ``full_panorama``
     - Panorama case: 360 degree cylindrical panorama (view 0), front perspective of 110 degrees
       (view 1)
     - +100, -100, +100 and -100 ppm
     - 3
   * - ``full_edge``
     - Edge case: perspectives of 130 degrees whose axes lie 65 degrees above the front (view 0)
       and rear (view 1) camera axes, so the corners fall past the field limit
     - As ``full_panorama``
     - 3
   * - ``full_dropped_link``
     - Seam case
     - As ``full_panorama``, and the link of camera 2 lost at 70 ms for 30 ms
     - 5
   * - ``full_ground``
     - Ground case: ground-plane views in both views
     - As ``full_panorama``
     - 3
   * - ``full_seam_capped``
     - Capped case: the panorama with SECOND_CAP of a sixteenth of the line (view 0) and a
       perspective with SECOND_CAP 0 (view 1)
     - As ``full_panorama``
     - 3
   * - ``full_relink_phases``
     - Panorama case
     - As ``full_panorama``, and cameras 0, 1 and 2 lost at 70 ms and brought back at least 20 ms
       later just after a VSYNC pulse, just before the next VSYNC and mid-frame
     - 8
   * - ``full_outages``
     - Panorama case
     - As ``full_panorama``, cameras 0 and 1 lost for 5 ms at 60 ms from a line gap and from
       mid-line, cameras 2 and 3 for 34 ms at 130 ms in the same way
     - 8
   * - ``full_memory_stall``
     - Seam case
     - Nominal clocks, every refill request held for 150 us from 80 ms, in the first frame that shows the cameras
     - 3

The edge case follows the edge views of the trace model chapter. Each
full-size scenario sets ``channel_budget 70``, and each but ``full_memory_stall``
sets ``no_underrun``. For every link outage of a fifth of a frame or more the
runner checks that the camera is gray within two output frames of the loss, is
shown again within two frames of its first VSYNC with the link up, and within
three frames of the relink itself.

Counters and channel load
~~~~~~~~~~~~~~~~~~~~~~~~~

After the end of every run the runner reads the counter block from
FRAME_COUNT to the last camera counter (0x008 to 0x02F) in one SPI frame. It
prints, per view, VIEW_UNDERRUN, VIEW_LATE_SKIPPED, VIEW_LATE_DISCARDED,
VIEW_SUBSTITUTED, VIEW_CAPPED and VIEW_GRAY, and per camera
CAM_FRAMES_VALID, CAM_FRAMES_INVALID and CAM_DROPPED. The totals count from
the last clk_mem reset. The video sinks capture nothing after the end, so the
read adds no frame to the comparison. After a board reset FRAME_COUNT must
be within one of the boundaries seen since it, because the read ends after
the sinks stop and its mirror word may be a boundary old.

In full-size runs the block is also read at every VSYNC of view 0, and the
read ends inside the vertical blanking. The difference of two reads gives the
underrun and late-discarded counts of the frame between them exactly. Its
geometry counts include the first lines of the next frame, which geometry
computes during the blanking, so they equal one frame's counts only while the
register set and the dropped cameras stay the same. Short runs read the block
only after the end, because a read in the run would move their bus events.
STICKY, STATUS and IRQ_STATUS are not read.

Each SDRAM device counts its READ and WRITE commands, and every burst moves
eight words over the data pins. The runner marks both channels' word totals
at every VSYNC of view 0. The load of a channel over a frame is its words
divided by the clk_mem cycles between two marks, so one word a cycle is the
peak of 500 MB/s. The runner also finds the most words moved in any window of
one stripe period, four camera lines at the fast drift limit (17,776 cycles at
full size), and the most READ words in any window of half that length (8,888
cycles). Both windows count only while they lie in the active lines of view 0:
a window must start at or after the first active pixel of view 0 that follows
a VSYNC and end before the last active pixel of the same frame. The cold fill
after the frame boundary is therefore left out, as in the trace model.

Two scenario keys turn these figures into checks:

* ``channel_budget P`` fails every frame in which a channel moves more than
  P% of its peak, and every frame in which a stripe-period window in active
  lines reaches P%. In full-size runs it also fails a frame whose READ words
  in a half window exceed 0.01 P x (8,888 + 5,034) - 5,120 words, 52.0% of
  the half window at P = 70 (sizing chapter, section "Channel load window").
  The full-size scenarios use 70, the budget of the sizing chapter.
* ``no_underrun`` fails a view whose VIEW_UNDERRUN, VIEW_LATE_SKIPPED or
  VIEW_LATE_DISCARDED total is not zero.

``tb-top-limits`` shows both checks failing on short runs, and the frame load
and the stripe-period window each failing at a budget of 20%. In
``limits/budget_below_load`` the seam scenario, whose channels carry about
24% of peak, runs with a budget of 20%. In ``limits/underrun_after_reset``
the clk_mem reset of ``reset_mem_mid_traffic`` runs with ``no_underrun``, and
both views underrun during and after the reset. Each target passes only when
the runner fails with the matching message.

The same budget is checked outside the testbench, where the runs are cheaper
and reach the widest band:

* ``budgets`` recomputes the window, the refill burst limit, the SECOND_CAP
  clamp and the refill credit of the sizing chapter, and ``budgets-selftest``
  shows ``--check`` failing on a line FIFO of one EBR, writers made urgent at
  0.8 of their deadline, clamps of 1,400 and 1,280, a credit rate of
  1,600/65,536 and a credit depth of 32 blocks.
* ``trace-model`` (``trace-test``) runs the full-size panorama at 30 degrees
  pitch and the widest band without the clamp and the credit, and fails
  unless channel_a_peak and channel_a_refill_burst fail.
* ``trace-channels``, outside CI, runs every stand-in scene at the widest
  band and the steep panorama with and without the two rules (trace model
  chapter, section "Running").

Memory stall
~~~~~~~~~~~~

R11 asks for a memory stall forced mid-line, with the output back on time
within a line and the counts matching. No legal stimulus at the ports can
stall memory, because the SDRAM runs at a fixed CAS latency and refresh lasts
nine cycles. ``svm_core`` therefore holds every refill request and its ready
while ``refill_hold_request`` is set, a variable that exists only in
simulation (synthesis ties the hold low) and that the runner writes through
Verilator. The runner is built with ``-DTB_REFILL_HOLD`` from the RTL, and a
netlist build (``TB_HOOKS=``) fails a scenario that asks for a hold.

``memory_stall_mid_frame`` holds memory for 150 us from 100 us into the
active lines of a short frame, longer than the line FIFO's lead of 16 lines
in view 0 and 24 in view 1. From the start of the hold a pixel may show the
substitute color, and every other pixel must equal the model. The run then
checks that the VIEW_UNDERRUN total equals the substituted pixels, that
VIEW_LATE_SKIPPED is above zero (late pixels skipped before their fetch) and
that the last substituted pixel is at most one line after the release. The
scenario is kept out of ``tb-top`` and runs as the check
``tb-top-memory-stall``, which is a known miss (see results). The underrun
count must equal the substituted pixels for every hold, but substitution and
late skips are required only of a hold longer than the view's line FIFO ring
(12 and 18 lines in the short configuration, 1.5 and 2 lines at full size,
output chapter). The 10 us holds of ``reset_board_short_pulses`` are shorter
and serve to fill the geometry output queues.

With ``SVM_RUNNER_PLANT=compare`` in its environment the runner sets the
expected luma of pixel (0,0) of the first frame it compares one step away from
the RTL's value, and no substitute rule excuses that pixel, so the comparison
must report it. This is the check list's own fault for the frame comparison.
Any other value of the variable stops the runner before the run.

Running
-------

``tb/tb.mk`` is a fragment with a ``BUILD`` variable. From the repository
root::

    make -f tb/tb.mk BUILD=build/tb tb-cache     # three cache builds, two seeds each
    make -f tb/tb.mk BUILD=build/tb tb-memory    # nine memory scenarios
    make -f tb/tb.mk BUILD=build/tb tb-plant     # planted faults
    make -f tb/tb.mk BUILD=build/tb tb-top       # top-level scenarios, short configuration
    make -f tb/tb.mk BUILD=build/tb tb-top-port-plant            # faults of the port checks, outside CI
    make -f tb/tb.mk BUILD=build/tb tb-top-spi-frame-resets      # resets inside an SPI frame
    make -f tb/tb.mk BUILD=build/tb tb-top-twi-bus-clear         # resets inside a two-wire transfer
    make -f tb/tb.mk BUILD=build/tb tb-memory-camera-reset-vsync # VSYNC leads after a camera reset
    make -f tb/tb.mk BUILD=build/tb tb-memory-skew tb-memory-polarity-change tb-memory-whole
    make -f tb/tb.mk BUILD=build/tb tb-memory-fresh  # four freshness scenarios, eight seeds each
    make -f tb/tb.mk BUILD=build/tb tb-top-full  # four full-size scenarios, release only

The register file and output timing tests have their own fragment::

    make -f tb/unit/control_output.mk BUILD=build/tb tb-control              # two seeds
    make -f tb/unit/control_output.mk BUILD=build/tb tb-control-reset-snapshot  # resets after a cause, random power-up
    make -f tb/unit/control_output.mk BUILD=build/tb tb-output               # short build two seeds, full size one
    make -f tb/unit/control_output.mk BUILD=build/tb tb-output-reset-underrun  # short build two seeds
    make -f tb/unit/control_output.mk BUILD=build/tb tb-control-output-plant # planted faults

The geometry unit test is a script, run from the repository root::

    GEOMETRY_TB_BUILD=build/geometry_rtl tb/unit/geometry/run.sh rtl   # or standin

Its 60 runs take about a minute and a half after the two Verilator builds.

The control test reads ``doc/registers.csv`` from the repository root, so these
targets run from there. ``tb-control`` takes about 40 seconds a seed,
``tb-output`` under a minute in all and ``tb-output-reset-underrun`` about 5 seconds a seed.

CI runs ``tb-cache``, ``tb-memory``, ``tb-plant`` and ``tb-top``. The unit
tests take about a minute to build and seconds to run each. The top-level
targets build from ``rtl/files.f`` and fail with a message while it lists no
``svm_core``.

``tb-top-full`` runs at a release. It first runs ``tb-top-limits``, then the
four full-size scenarios side by side (``TB_FULL_JOBS``, 4 by default). Each
run writes its log to ``runs/<scenario>.log`` under ``BUILD`` and prints its
summary lines, and it fails unless the runner ends with ``PASS``. A simulated
millisecond of the full-size build takes 10 to 13 s on one core, so the
target takes about 48 minutes, most of it in ``full_dropped_link``. Verilator
threads are set by ``TB_FULL_THREADS`` (1 by default). Two threads ran 1.6
to 1.9 times as fast as one and four threads 1.5 times, so four
single-thread runs side by side finish soonest within six cores. The short
build has no threads.

Check list
----------

``make test`` runs the check list ``tests/checks.tsv`` with
``scripts/run_checks.py``. Each row gives a check name, a group, a time-out in
seconds, the expected outcome and a shell command, which runs from the
repository root with its output in ``build/checks/<name>.log``. The
``device`` (synthesis and packing), ``unit`` and ``top`` groups each run in a
lane of their own beside the others, and a lane keeps the order of the list.
No two lanes share a build folder. A check that expects ``pass`` passes when its command exits 0 within
the time-out. The run ends with the number of known misses and a line
``N passed, N failed``, and it fails if any check failed.

``fsm-reset-states`` reads the log of the whole-device synthesis and fails
when Yosys extracted a state machine for which it found no reset state.
Such a machine is recoded, usually one-hot, and its flip-flops power up at
zero, which is no state of the new code, so the machine never leaves it.
RTL simulation does not show this, because there the zero code is a state.
The check fails when the log has no FSM extraction pass or no extracted
machine, and ``fsm-reset-check-selftest`` shows each of these cases.

A check that expects ``known-fail`` is a known miss, a failing test kept in
the list while its reason stands in the known issues. Each known miss has
one or more rows in ``tests/known_misses.tsv``, a check name and the text of
one expected miss, so that a changed figure is a change of one row. The lists
are refused when a known miss has no row there or a row names a check that
is not a known miss. The commands of the known misses print one line
``miss: <text>`` for each failed condition and, as their last output,
``misses: <N>``, where N counts every failed condition, including those not
printed:

.. list-table::
   :header-rows: 1

   * - Program
     - Miss text
   * - C++ testbenches (``Checker`` in ``tb/models/bits.h``)
     - ``<unit>: <message>`` for the first 20 failures. ``misses`` follows
       the ``PASS`` or ``FAIL`` line.
   * - ``scripts/mutate.py --check``
     - ``<row> survived: <file>:<line> <operator>`` for each planted fault
       that its check does not catch (``error`` in place of ``survived``
       when the operator does not apply to the line), and one line when
       fewer than three faults are planted or none is in the constraints
   * - ``scripts/pack_limits.py``
     - ``<resource> <used> over <limit>`` for each resource over the limit
       of the grade

A known miss is reported as ``known miss`` only when its command stopped
within the time-out with a non-zero exit status, its log has exactly one
``misses`` line, N equals the number of ``miss`` lines and the miss texts are
exactly those listed for it. Any other outcome fails the check on one line
that gives the reason, followed by the last 25 lines of its log:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Reason printed
   * - Time-out
     - ``time-out after <T> s``
   * - Exit status 0
     - ``exit 0, listed as a known miss but passed``
   * - No ``misses`` line (a crash, an assertion stop, a build error)
     - ``exit <S>, no closing line``
   * - More than one ``misses`` line, or one that does not parse
     - ``exit <S>, <K> closing lines`` or ``exit <S>, closing line unparsed``
   * - N differs from the number of ``miss`` lines
     - ``exit <S>, count <N> differs from <M> miss lines``
   * - A miss that is not listed
     - ``unexpected miss "<text>"``
   * - A listed miss that is not printed
     - ``expected miss "<text>" absent``

The last three can stand together on one line. Programs that fail before
their end print no ``misses`` line, so a known miss that can't run fails.
A device model inside a testbench (SDRAM device, video sink) keeps a checker
of its own and prints its miss lines, while the closing count of the test
counts the model's rule breaks as one summary failure. Such a run fails on
the count and on the unexpected texts. The pack log is taken only when it is
newer than the stamp of the last successful synthesis, to avoid judging a
log left by an earlier run.

``scripts/run_checks.py --list <file> --known-misses <file>`` runs any other
check list, and ``--only`` and ``--group`` select checks after both lists
have been loaded.

Results
-------

The results below come from the check list, and the full-size rows from
``tb-top-full``, at the commits named. Each failing test stays in the list as
a known miss until the RTL is fixed, judged against its listed misses as
described under the check list.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Commit
     - Note
   * - ``tb-top``, all 15 short scenarios
     - pass
     - 372a708
     - Every compared frame of both views equal to the model, including a
       reset of each domain alone, overlapping pixel-domain resets, a dropped
       and relinked camera and a spliced outage
   * - ``tb-memory``, seven scenarios
     - pass
     - c6ad182
     - steady, flood, the four splice variants and camera-reset
   * - ``tb-memory-reset``
     - pass
     - e64d5d8
     - Capture resumes after a clk_mem reset, and every camera frame begun
       after the reset and the SDRAM start, less one, is counted valid
   * - ``tb-cache``
     - pass
     - 44806c9
     - All three sizes and both seeds, after ``cache_idle`` was fixed and the
       test took the chapter's 16 ways and 19-cycle latency
   * - ``tb-plant``
     - pass
     - c6ad182
     - Slot, freshness and refresh faults caught
   * - ``tb-control``, seeds 1 and 2
     - pass
     - 8c3659b
     - Frozen shadow, refused writes, whole-set apply checked every cycle,
       clk_ctrl reset during the copy, counters, IRQ_N, two-wire masters
   * - ``tb-output``, short seeds 1 and 2, full size seed 1
     - pass
     - 8c3659b
     - Raster table, start rule with single and overlapping resets,
       boundary three clk_mem cycles after the frame start, substitution and
       late discard
   * - ``tb-control-output-plant``
     - pass
     - 8c3659b
     - All three faults caught
   * - ``tb-top``, all 15 short scenarios, runner with the counter read and
       the link rule
     - pass
     - acaa281, d565bc5
     - Outcome unchanged. The counters are printed, and only the clk_mem and
       clk_pix0 reset scenarios show underrun or late counts. At d565bc5 the
       runner with the active-line windows passes all 15 again
   * - ``tb-top-limits``
     - pass
     - acaa281, d565bc5
     - Both limit checks fail on their short runs with the expected message,
       and at d565bc5 the stripe-period window fails at 20% as well
   * - ``full_both_views``
     - pass
     - acaa281, 2d5d0ee
     - 4 frames of each view equal to the model, no underrun or late pixel,
       each channel at most 28.2% of peak over a frame
   * - ``full_panorama``
     - pass
     - acaa281, 2d5d0ee, d565bc5
     - The 1080p panorama at one sample a cycle with drifting cameras,
       4 frames of each view equal to the model, no underrun, each channel at
       most 35.9% of peak over a frame, and at d565bc5 at most 47.7% over a
       stripe period in active lines and 22.1% of READ words over half of one
   * - ``full_edge``
     - pass
     - d56ec8a
     - 4 frames of each view equal to the model, no underrun or late pixel.
       At acaa281 view 0 underran on lines 560 to 975, about 66,000 pixels a
       frame, from tile cache replays of hits (``runs/frame-full``)
   * - ``full_dropped_link``
     - pass
     - acaa281, 2d5d0ee
     - Camera 2 gray at the two boundaries after the loss and shown again at
       the third, 6 frames of each view equal to the model, no underrun
   * - ``tb-top-memory-stall``
     - known miss
     - 07079f0
     - Counts match (6,252 and 1,854 underruns, each a substituted pixel),
       late pixels are skipped (5,804 and 1,728) and every other pixel and
       the next frames equal the model. View 1 is back on time 0.45 lines
       (2.1 us) after the release, and view 0 only 2.17 lines (7.7 us)
       after it, against one line, which is the one listed miss. 82.6 s
       after the build
   * - ``tb-top``, all 15 short scenarios with the port probes
     - pass
     - 77066c0
     - As below, with camera 2 alone reset in ``reset_camera_mid_frame``. The runs took
       5 min 8 s with three jobs after a 59 s build
   * - ``tb-top``, all 15 short scenarios, each camera reset in turn
     - pass
     - 7a80d05
     - Every compared frame equal to the model. Ports checked in reset for 2,630 clk_mem,
       56 clk_ctrl, 6,823 and 4,123 clk_pix0, 3,414 and 2,064 clk_pix1 and 798 cycles of
       each camera domain, none failing. Each camera's first pixel after its reset taken
       796 cycles after the next VSYNC. The first-cycle IRQ_ENABLE write and the 12 reads
       after the clk_ctrl reset, the two STATUS reads around the clk_mem reset and the
       five two-wire and LOCK reads as expected. One write and one read on the two-wire
       devices with no protocol error, and camera 3 gray at the two compared boundaries
       after its LOCK loss. The runs took 4 min 50 s with three jobs. Run three side by
       side at 77066c0, ``dropped_and_relink``, ``reset_ctrl_during_copy`` and
       ``reset_mem_mid_traffic`` took 74, 60 and 59 s against 76, 61 and 59 s at 69fc591.
       ``reset_camera_mid_frame`` with four camera resets took 71 s at 7a80d05 and 55 s at
       0caa591, where the runner marks the first pixel after a release without a search,
       against 55 s with one reset at 69fc591
   * - ``tb-top``, all 15 short scenarios
     - pass
     - 03ab262
     - Outcome as at 7a80d05 with the runner of 0caa591. 7 min 27 s with two jobs
       beside a synthesis run
   * - ``tb-top-port-plant``
     - 7 of 7 caught, then 9 of 9
     - 77066c0, 0caa591 with the two faults added
     - 2 min 4 s and 2 min 3 s with three jobs, including the build
   * - ``tb-memory``, eight scenarios, and ``tb-memory-reset``
     - pass
     - 7a80d05
     - With the event pulses counted by the bench and ``camera-reset-phases`` added,
       14.7 s for the nine runs with two jobs (``camera-reset-phases`` alone 4.4 s). At
       c5f83b2 the seven runs of ``tb-memory`` took 5.5 s with three jobs
   * - ``tb-memory-camera-reset-vsync``
     - pass
     - 1d40ec4
     - The frame at the VSYNC published and shown at every lead from 0 to 12, 6.8 s. At
       9f2f759, before the capture handshake was rebuilt, the frame was lost at leads 0 to 10
   * - ``tb-memory-camera-reset-skew``
     - pass
     - 1d40ec4
     - Camera 1 shown again after each of the six resets with ``alive`` or the event bits 1
       or 2 cycles late, 4.2 s with four jobs. At 9f2f759 both ``alive`` delays lost camera 1
       from the fourth reset on (its next frame never published, never shown again), and
       both event delays passed
   * - ``tb-memory-polarity-change``
     - pass
     - 1d40ec4
     - Link kept from the CAM_CONFIG write on, frames at the second and third VSYNC published
       and shown, 1.4 s. At 9f2f759 the link fell at the second VSYNC (2.573 ms) and its
       frame was not published
   * - ``tb-memory-whole-lines``, six whole-line runs and ``held-line``
     - pass
     - 1d40ec4
     - Frame 2 published and shown, link never lost and no frame invalid in every whole-line
       run, frame 2 of ``held-line`` invalid. 50.4 s with four jobs, of which the full-size
       build took 16.6 s and each run 16.1 to 17.2 s. At 9f2f759 every whole-line run
       failed. The link fell at the second VSYNC (33.92 ms) for 2,880 byte clocks at both
       limits and for 2,881 and 2,857 at +100 ppm, and frame 2 was invalid for 2,881 and
       2,857 at -100 ppm. ``held-line`` passed there, and failed there in a build with
       ``GUARD_CYCLES`` 20,000, which widens the line window past the three held lines
   * - ``tb-output``, short seeds 1 and 2, full size seed 1
     - pass
     - 266ea03
     - The other raster's frame start placed in the first and in the second cycle after
       each release and joined 2 to 3 cycles after it. 22.8 s in all
   * - ``planted-faults``
     - known miss
     - 07079f0
     - M3 and M17 caught, M18 survives, the one listed miss. 160.3 s
   * - ``pack-limits``
     - known miss
     - 6b4cdb6 (pack), 07079f0
     - 102,262 logic cells, 65,073 flip-flops and 232 DP16KD over the grade 8
       limits of 62,000, 58,000 and 204, the three listed misses, and 142
       multipliers within 150. ``make pack`` took 20 min 29 s beside other runs
   * - ``geometry-rtl``, 60 checks
     - pass
     - f4f06e1
     - Every sample of the 24 scene runs and the 34 review runs equal to the
       model, every directed expectation met, the 14 runs that must miss one
       missing it, and the review register sets equal to their generator's
   * - ``known-miss-judging``
     - 32 of 32 as expected
     - 8736469
     - Fifteen synthetic check lists judged with the reason and the closing
       counts given under the check list, and five refused by the loader.
       ``planted-faults`` fails with M3 or M17 made to survive and with M18
       caught, ``pack-limits`` on a changed figure, a fourth resource over,
       a pack within every limit, a log older than the synthesis and no log,
       ``tb-memory-camera-first-cycle`` on RTL that does not parse and
       ``tb-top-memory-stall`` with ``SVM_RUNNER_PLANT=compare``, each
       against its rows of ``tests/known_misses.tsv``. 70.6 s after the build
       of ``tb-top-memory-stall``, 70.1 s of it the stall scenario. The
       ``run_checks.py`` of 6b4cdb6, given an ignored ``--known-misses``,
       judges 25 of the 32 cases wrongly

The full-size runs first failed because the camera model's frame was 1,667
clk_mem cycles shorter than the link monitor's nominal period, and the
monitor took the link down at every other VSYNC. The camera model was fixed
(``runs/frame-full``).

Before the fixes these tests found the short-raster line FIFO discarding
in-time pixels, rejoin and boundary latencies outside the output chapter,
boundary pulses from a reset of the last raster, a counter read of 0 during
a clk_mem reset, capture stopped for good by a clk_mem reset, DQM low during
the SDRAM power-up wait, and capture and link settings cleared by a clk_ctrl
reset. Each was fixed in the RTL.

Planted faults
--------------

CI plants faults in copies of the design and its constraints and fails
unless the check named for each catches it. ``scripts/mutate.py --draw``
picks a line of a committed file of a group at random and an operator from a
fixed list, and records the row in ``tests/mutants.tsv`` before any run.
``--check`` plants every active row and needs at least three, one of them
in the pin table. A row leaves the active set only when its line is gone or
it is shown to be equivalent, and then another row is drawn.

=====  ===================================  ==========  =========================================================
Row    Place                                State       Reason
=====  ===================================  ==========  =========================================================
M1     capture unit                         gone        line rewritten by the memory side's timing work
M2     tile cache assertion block           equivalent  the fault only turns the assertions off during traffic
M3     pin table                            caught      I/O standard of a 3.3 V port set to 1.8 V
M4     tile cache                           gone        line rewritten for the 16-way sizing
M5     tile cache                           gone        line rewritten by the tag pipeline rework
M6     frame rotation                       gone        line moved when the frame rotation counters were removed
M7     tile cache                           gone        drawn from an uncommitted copy, so a clean clone lacks it
M8     resampler                            gone        line moved two places by the netlist phase change (a07e41e)
M9     tile cache                           equivalent  a cast wider than the register it is assigned to
M10    tile cache                           equivalent  a part-select bit that the function argument truncates
M11    tile cache                           equivalent  an elaboration check whose sides are never equal
M12    tile cache                           gone        line rewritten by the cache timing work
M13    tile cache queue                     equivalent  an address bit of the synthesis-only branch, zero at 128 entries
M14    tile cache refill channel            gone        caught, then its line rewritten by the cache timing work
M15    tile cache assertion block           gone        caught, then its line moved by the replay fix (d56ec8a)
M16    tile cache assertion block           equivalent  two terms that always hold turned into their or, which cannot fire
M17    tile cache refill channel            caught      a block counted done before its last word drains
M18    capture unit                         survived    urgency of a half's last buffered block, see known issues
=====  ===================================  ==========  =========================================================

Not yet covered
---------------

* The register file test runs SPI at the interface limit of 10 MHz only and
  not at a slower or uneven SCK. It does not check the held shadow
  write during the reset sweep with a write that completes inside the sweep,
  since a frame that starts after the reset cannot complete a word in it.
  ``link_up``, ``camera_shown`` and ``view_running`` are checked through
  STATUS only at quiet times.
* The output test checks ``view_running`` only through the other outputs, not
  against the raster state cycle by cycle. A pixel that arrives a whole frame
  late is not sent, because the output chapter says the FIFO does not judge it.
  The full-size build has no reset or producer-fault phase.
* The R11 fix in geometry (late pixels skipped before fetch) is covered by
  the geometry unit harness's directed late case only.
* The top-level runner leaves out the frames whose camera frames began during
  the first register load (two per view). It could time capture from the
  CAM_CONFIG write instead. Its reset and commit windows carry margins of
  0.5 to 2 us, because it times every write by its CS_N and not inside the
  core.
* Only ``reset_ctrl_during_copy`` and ``dropped_and_relink`` power the links
  through PDB, and no scenario powers a link down on purpose.
* At the top level a refill cannot be offered in the first clk_mem cycle after
  a reset, because the caches leave the same reset. A raster start and a
  camera VSYNC cannot be placed to the cycle through the bus. These three
  first-cycle cases run in the unit tests (``tb-memory-reset``, ``tb-output``
  and ``tb-memory-camera-reset-vsync``), and the top level checks the pixel
  in the first camera cycle and the SPI frame in the first clk_ctrl cycle.
* An SPI frame cut by the clk_ctrl reset and ended by CS_N is checked in the register file test
  only. A frame that goes on through the reset runs at the top level at 1 MHz, with the reset at one
  point of the frame (``reset_ctrl_in_spi_frame`` and ``reset_board_in_spi_frame``). Both runs end
  before the first frame whose cameras began after the register load, so they compare no frame with
  the model, and a loss of PLL lock inside a frame is not run.
* A two-wire transfer is cut at three points, each with one reset source, one register fill and
  one master. A reset in the middle of a byte that the device receives, a device that stretches
  the clock through a reset, a device that holds SDA low through all nine STOP conditions and a
  second transfer that is a read are not run.
* Camera resets at the top level come at one phase each. The stepped phases
  run in the memory unit test only.
* The new raster, alignment and SDRAM re-initialization checks have no
  planted fault yet.
* The memory stall (R11) runs in the short configuration only, once, at one
  position in the frame.
* Arbiter priority is observed only through its outcome (no writer misses
  its deadline under a refill flood), not cycle by cycle.
* A CAM_CONFIG change during traffic, which must apply at the next VSYNC, is
  not exercised.
* The two-wire transfers at the top level are one write, one read and one
  absent device. A NACK on a data byte, clock stretching and a transfer cut
  by a clk_ctrl reset run in the register file test only. The model checks
  the master's timing only as far as the standard-mode limits listed under
  device models, with SCL and SDA rising at once.
* The runner's stripe-period window counts words on the bus, which can run
  above the words asked where the channel catches up on deferred writes, so it
  can fail a frame that the trace model's measure of words asked would pass.
  Before it was restricted to active lines it reached 71.1% of peak in
  ``full_panorama`` at acaa281 and 71.7% at 2d5d0ee, over windows that could
  include the first line fill, and 47.7% in active lines at d565bc5. The
  other three full-size scenarios have not been run with the new window.
* The refill burst is judged at the pins by READ commands, which includes
  nothing but refills, and only in full-size runs, because its limit uses the
  full-size stripe set and refill hold.
* The full-size scenarios run once each with one draw of camera phases. The
  ground-plane view, the capped seam case and the steep wide-band panorama
  have no full-size scenario.
* R1, R5 and S3 are trace-model and timing results and have no testbench
  here.
* The directed points of R9, S1 and S2 run at the short size only, with the
  geometry scaled as described under the geometry unit test. The seams rule
  counts pixels with two samples, which excludes a second projection whose
  weight came out 0, and it compares the capped count of the whole view with
  the model, not line by line.
* ``known-miss-judging`` makes a planted fault survive or be caught through
  stand-in commands for the checks named in ``tests/mutants.tsv``, which
  ``mutate.py --check`` runs in a small repository made of the mutant table
  and its files. It shows how the survivors are judged, not that ``pins`` or
  ``cache-smoke`` can miss a fault. It shows ``tb-top-memory-stall``
  failing on one wrong pixel only. Its case for the first-cycle VSYNC check
  is skipped since that check passes and left the known misses.
