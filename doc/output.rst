Output timing
=============

The output unit (``svm_output``) has one raster and one line FIFO per view. Each
raster runs in its own pixel clock and drives its video port, the line FIFO
takes the finished pixels in clk_mem and hands them to the raster, and the
raster position is carried back into clk_mem for the FIFO and for geometry. The
raster geometry, port levels and pixel format are in the interface chapter.

Ports
-----

================================ ========= ========== =====================================================
Port                             Direction Domain     Meaning
================================ ========= ========== =====================================================
``clk_mem``, ``reset_mem``       in        clk_mem    memory clock and its synchronous reset
``clk_pix0``, ``reset_pix0``     in        clk_pix0   view 0 pixel clock and reset
``clk_pix1``, ``reset_pix1``     in        clk_pix1   view 1 pixel clock and reset
``pixel_valid[1:0]``,            in        clk_mem    pixel stream per view, ``svm_pkg::pixel_t``, never
``pixel[1:0]``                                        stalled
``substitute_color[1:0]``        in        clk_mem    SUBSTITUTE_COLOR of the active set
``frame_boundary``               out       clk_mem    one-cycle pulse per frame
``view_running[1:0]``            out       clk_mem    raster running, synchronized
``underrun[1:0]``                out       clk_mem    one pulse per pixel the raster substituted
``late_discarded[1:0]``          out       clk_mem    one pulse per pixel the FIFO dropped
``position_valid[1:0]``,         out       clk_mem    raster line and column (raster numbering, line 0 is
``position_line[1:0]``,                               the first blanking line)
``position_column[1:0]``
``window_open[1:0]``             out       clk_mem    the FIFO accepts pixels
``window_end_x[1:0]``,           out       clk_mem    first output position past the window
``window_end_y[1:0]``
``vid0_*``, ``vid1_*``           out       clk_pix n  video ports, registered
================================ ========= ========== =====================================================

The raster parameters of each view (``H_TOTAL_n``, ``H_ACTIVE_n``, ``H_FRONT_n``,
``H_SYNC_n``, ``V_TOTAL_n``, ``V_ACTIVE_START_n``, ``V_FRONT_n``, ``V_SYNC_n``)
and the ring shape (``SPLIT_n``, ``SEGMENTS_n``) are module parameters.

=============== ===================== ===================== ====================== ======================
Parameter set   View 0 ring           View 0 depth          View 1 ring            View 1 depth
=============== ===================== ===================== ====================== ======================
Full size       3 half lines          2,880 (1.5 lines)     2 lines                2,560 (2 lines)
Short           12 lines              2,304                 18 lines               2,304
=============== ===================== ===================== ====================== ======================

Raster
------

A running raster counts columns and lines from line 0, column 0 (the frame
start), and the port shows each position three clk_pix cycles after the counter,
because the pixel is fetched in between. The port outputs are flops. While the raster is in reset or waits
to start, the port sends D = 0x1080 with HSYNC, VSYNC and DE low.

The start rule is implemented with three signals each raster sends the other:
``running``, ``in_reset`` (a flop that is 1 while the domain is in reset) and a
frame start toggle. Each arrives through two flops. The toggle flips in the
cycle the counter steps to line 0, column 0, including the step that starts the
raster. It is never reset, because a toggle cleared by a reset would read as a
frame start on the other side. After reset the raster waits one cycle, then:

* raster 0 starts by itself once it has seen raster 1 not running for
  ``SETTLE`` consecutive cycles, and otherwise starts at the next frame start
  toggle of raster 1;
* raster 1 starts by itself once it has seen raster 0 in reset for ``SETTLE``
  consecutive cycles, and otherwise starts at the next frame start toggle of
  raster 0.

A raster that joins starts exactly three of its own cycles after the other
raster's frame start (two synchronizer flops, then the step to line 0), and
both then keep that offset, because each frame lasts exactly 28,800 (short) or
2,250,000 clk_pix0 cycles.

``SETTLE`` is 10 cycles in both rasters. Each raster sees the other two to three
cycles late, and without the wait both rasters could start by themselves when
they leave reset within a few cycles of each other. Raster 1 can start alone
until about 90 ns after raster 0 leaves reset, and raster 0 sees it running at
most 30 ns later. Ten clk_pix0 cycles (148 ns) cover both, so if both leave
reset together, raster 0 starts alone and raster 1 joins its first frame. At
clk_pix1 the same count lasts 296 ns, far more than raster 1 needs to see
raster 0 leave reset.

Frame boundary
--------------

Both frame start toggles cross into clk_mem through two flops. The first edge of
either makes the ``frame_boundary`` pulse, and edges in the following 2,048
clk_mem cycles (16 us, ``BOUNDARY_HOLDOFF``) are absorbed, so that the two
rasters' frame starts, a few pixel clocks apart, give one boundary. The boundary
therefore comes from whichever running raster starts its frame first. That is
raster 0 after a normal start, and raster 1 by three clk_pix1 cycles after
raster 0 has rejoined a running raster 1. A boundary is never missed or doubled
when one raster is reset, joins or stops within a few cycles of a frame start,
and a reset alone never makes one, because the toggles are not reset.

The pulse is registered at the third rising clk_mem edge after the first
raster's counter steps to line 0, column 0 (two synchronizer flops and the
pulse register), so it follows that frame start by two to three clk_mem periods.

Raster position in clk_mem
--------------------------

The column crosses as a reflected Gray code over the middle ``H_TOTAL`` codes of
an 11-bit code space, so every step, the wrap included, changes one bit. The
line crosses as a plain binary value that the pixel side changes only at column
``H_TOTAL / 2``. clk_mem takes the line value only while the decoded column is in
the first or last quarter of the line, where the line value has been stable for
at least a quarter line, and holds its last line otherwise. The pair is
therefore consistent. ``position_valid`` rises three cycles after the
synchronized running level, because the column jumps when a raster starts.

The reported position lags the raster counter by at most one clk_pix cycle plus
five clk_mem cycles (55 ns at 1080p, under four pixels) and never leads it.

Recovery after memory falls behind
----------------------------------

When memory cannot serve the refills, the line FIFO empties and the raster
substitutes and counts every pixel it does not find. Geometry compares each
pixel's raster time with the raster position (the late rule of the geometry
chapter, with LATE_MARGIN columns of lead). A pixel found late is sent
without a fetch, and when the pixel at the head of geometry's queue is late,
the pixel loop leaves its line and restarts at the first pixel of the line
after the raster's line, so the missed pixels are neither fetched nor sent.
A sample whose deadline passes while it waits in geometry's output queue
leaves without a fetch as well.

The output must be back on time at most one line of its view after memory
serves again: no pixel later than one line period after the release of a
memory stall is substituted. ``tb-top-memory-stall`` holds every refill
request for 150 us and judges this limit together with the counts (every
substituted pixel counted as an underrun, late pixels skipped before their
fetch).

Line FIFO
---------

The ring holds ``DEPTH`` entries of 17 bits (valid, Y, C) in a true dual-port
block RAM with port A in clk_mem and port B in clk_pix. Pixel index ``k`` is
``y * H_ACTIVE + x`` within the frame, and its slot is ``k mod DEPTH``. Because
``DEPTH`` divides the number of active pixels of a frame, the slots run on across
frames without a jump. The slot is computed from two small tables of
``(SPLIT * y) mod SEGMENTS`` and the column, with no divider.

Read side. For every active pixel the raster fetches the slot of its index in
the cycle its counter reaches the pixel, with read-before-write: the access returns the entry
and writes it back empty. A valid entry goes to the port. An empty entry is
replaced by SUBSTITUTE_COLOR (Y, then Cb on even and Cr on odd columns) and
counted as an underrun. SUBSTITUTE_COLOR is taken from clk_mem once per frame at
line ``V_ACTIVE_START - 1``, column 0, where it is stable because the active set
changes only at the boundary, many lines earlier. After a pixel domain reset the
read side empties the whole ring, one slot per cycle, before it raises its ready
level, which takes less than the vertical blanking (checked at elaboration).

Write side. A pixel takes five clk_mem cycles from the port to the RAM. It is
written only when the FIFO is open (position valid and the read side ready) and
both of these hold:

* in time: the raster counter is at least ``GUARD_LATE`` = 16 pixel clocks before
  the pixel's own raster time, and less than half a frame;
* in the window: the pixel is less than ``DEPTH - GUARD_EARLY`` active pixels
  (``GUARD_EARLY`` = 16) after the raster's next active pixel.

Any other pixel that arrives while the FIFO is open, including one whose
position lies outside the active area, is dropped and counted as late
discarded. Pixels that arrive while it is closed are dropped without a
count.

A pixel with ``kind_late`` set is one that geometry skipped because its
deadline had passed, and it carries the substitute value. It is judged by the
same two tests and written when it passes them, so it is shown as the
substitute and no underrun is counted. When it fails, it is dropped without a
late discarded count, because geometry has already counted it as late skipped.
The raster then finds its slot empty, sends SUBSTITUTE_COLOR and counts an
underrun.

Why no torn or misplaced pixel reaches the port:

#. The age of the position used for the decision, plus the pipeline to the RAM,
   is at most one clk_pix cycle and ten clk_mem cycles (95 ns, under seven
   1080p pixel clocks). With ``GUARD_LATE`` at 16, a write to slot ``s`` for
   index ``k`` completes at least nine pixel clocks before the raster reads
   index ``k``.
#. The window keeps ``k - DEPTH``, the previous index of the same slot, at least
   16 active pixels behind the raster at decision time, so the read-and-clear of
   that index has completed before the write. The two ports therefore never
   access one address in the same period of either clock.
#. Each read clears its slot. Between the read of ``k - DEPTH`` and the read of
   ``k``, the only index the window admits into slot ``s`` is ``k`` itself, so
   at the read of ``k`` the slot holds pixel ``k`` or is empty.

The FIFO judges a pixel by its position only. A pixel that arrives a whole frame
late at a position just ahead of the raster would be shown. Geometry restarts at
every frame go and skips pixels whose deadline has passed, so this cannot arise
in normal operation, but the FIFO does not check it.

Flow control. ``window_end_x`` and ``window_end_y`` give the first output
position past the window, three cycles after the position they are derived from.
Geometry may send pixel (x, y) while it lies before that position in raster
order (with the wrap at the end of the frame). Because the window only moves
forward, such a pixel is still inside the window when it arrives, and it is
written if it is also in time. ``window_open`` is low while the raster is not
running or the ring is being emptied.

Underrun counting. The read side keeps a 4-bit count of underruns that is never
reset, and it crosses into clk_mem as a Gray code through two flops. clk_mem
turns each step into one ``underrun`` pulse, at most one per cycle, owed pulses
waiting in a 5-bit count. The count and the fetch flag that steps it both start
at zero from their initial values, so the first clock edge, which comes before
the reset has cleared the flag, cannot step the count.

Reset of one domain
-------------------

============ ===========================================================================
Domain       Effect on the output unit
============ ===========================================================================
clk_pix n    Raster n stops and its port sends blanking. The ring of view n is emptied
             after the reset, and its FIFO stays closed until then. The other raster runs
             on and provides the boundary. Raster n rejoins by the start rule. An
             underrun is counted as the port takes the substitute, so a pixel that the
             reset keeps off the port is not counted.
clk_mem      The FIFO write sides, position trackers, the boundary pulse and the underrun
             pulses stop. The rasters keep their timing. Slots already written are shown
             at their time and the rest are substituted. The underruns of the reset time
             are not counted.
============ ===========================================================================

Clock crossings
---------------

========================= ======================= =========================== ================================
Signal                    From / to               Structure                   Bound
========================= ======================= =========================== ================================
running, in_reset,        clk_pix0 / clk_pix1     two flops each              fixed start offset of three
frame start toggle        and back                                            cycles
frame start toggles,      clk_pix n / clk_mem     two flops each              boundary at the third clk_mem
running                                                                       edge after the frame start
column                    clk_pix n / clk_mem     reflected Gray code, two    routed skew under one clk_mem
                                                  flops                       period
line                      clk_pix n / clk_mem     binary, held a quarter      used only where stable
                                                  line either side of use
read side ready           clk_pix n / clk_mem     level, two flops            ring emptied before it rises
ring                      clk_mem / clk_pix n     true dual-port block RAM    ports kept apart by the window
underrun count            clk_pix n / clk_mem     4-bit Gray code, two flops  one step per clk_pix cycle
SUBSTITUTE_COLOR          clk_mem / clk_pix n     bus sampled once a frame    stable for many lines
========================= ======================= =========================== ================================

Resources
---------

The out-of-context run record (``runs/ooc-control-output``) gives 1,740 LUTs
(packed TRELLIS_COMB), 1,196 flops and 6 EBR for both views at full size, so
870 LUTs per view against an allowance of 600. The excess is mostly comparators
and subtractors of the write side window test and is an open point.

Verification status
-------------------

Verilator lint (``--lint-only -Wall`` with ``rtl/output/lint.vlt``) is clean with
the full-size and the short parameter sets. The output timing unit test of the
verification chapter passes in the short build with seeds 1 and 2 and in the
full-size build with seed 1. It does not send pixels with ``kind_late`` set.

The smoke testbench ``tb/unit/control_smoke`` (bench ``output``, short
parameters) feeds both views with pixels whose value is their own position,
keeping inside the window. It checks that raster 1 joins raster 0 within 12
clk_pix0 cycles, that both frames last 28,800 clk_pix0 cycles, one boundary per
frame, that every active pixel of both ports is either the pixel of its own
position or the substitute value, the underrun count against the substituted
pixels on port 0 (within two, for the pixels in flight), and that the position
in clk_mem never leads the raster and trails it by at most five clk_pix0 or
three clk_pix1 cycles (the run gave four and three). It then stalls the view 0
producer for 40 lines and checks substitution and late discards. The stall is
repeated with every pixel sent as geometry sends a late one (``kind_late`` and
the substitute value), and the bench checks that none is counted as late
discarded, that the ones in time are shown without an underrun and that the
ones after the stall are substituted with one. Last, it resets clk_pix0 alone
and checks that raster 1 runs on with one boundary per frame and untouched
pixels and that raster 0 rejoins at a raster 1 frame start. It passes, and it
fails when a wrong pixel is planted with ``+bad_pixel``. It does not reset
clk_mem or clk_pix1, reset both pixel domains together, check the sync pulse
positions against the raster table, or check ``window_end`` other than through
the producer that uses it.
