Geometry RTL
============

``svm_geometry`` is the geometry unit of one view in clk_mem. It walks the
view's pixels in raster order, ranks the cameras, hands the three 40-bit
rows of the nearest camera, and for a seam pixel of the second camera, to
``svm_projection`` and turns the results into the sample stream for the tile
cache. The arithmetic is that of the datapath chapter, section "Geometry",
and the unit reproduces ``ViewGeometry::pixel()`` of the C++ model bit for
bit. This chapter covers everything except the projection itself.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width or type
     - Use
   * - ``clk``, ``reset``
     - in
     - 1
     - clk_mem, synchronous active-high reset
   * - ``view``
     - in
     - ``view_registers_t``
     - active register set of this view, stable for the frame
   * - ``cameras``
     - in
     - ``camera_registers_t [4]``
     - active camera registers, stable for the frame
   * - ``camera_shown``
     - in
     - 4
     - cameras shown this frame (the model's dropped mask is the inverse)
   * - ``frame_go``
     - in
     - 1
     - pulse, starts the frame setup and the pixel loop
   * - ``position_valid``, ``position_line``, ``position_column``
     - in
     - 1, ``$clog2(V_TOTAL)``, ``$clog2(H_TOTAL)``
     - raster position crossed into clk_mem, in raster lines and columns counted from the frame start, as ``svm_position_sync`` delivers it
   * - ``window_open``, ``window_end_x``, ``window_end_y``
     - in
     - 1, ``position_t``, ``position_t``
     - the line FIFO's write window as ``svm_line_fifo`` delivers it. A pixel is issued only before the window end
   * - ``sample_valid``, ``sample_ready``, ``sample``
     - out, in, out
     - 1, 1, ``sample_t``
     - sample stream to the tile cache
   * - ``events``
     - out
     - ``view_events_t``
     - one-cycle pulses for ``substituted``, ``late_skipped``, ``capped`` and ``gray``. ``underrun`` and ``late_discarded`` are held low because the line FIFO counts them

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Use
   * - ``VIEW``
     - 0
     - view index (0 or 1)
   * - ``CAMERA_WIDTH``, ``CAMERA_HEIGHT``
     - 1280, 800
     - camera frame, for the coverage rule
   * - ``VIEW_WIDTH``, ``VIEW_HEIGHT``
     - 1920, 1080
     - active view size
   * - ``H_TOTAL``, ``V_TOTAL``, ``V_ACTIVE_START``
     - 2000, 1125, 45
     - raster of the view, for the late rule
   * - ``LATE_MARGIN``
     - 256
     - columns of raster time a pixel must still have when it is issued to the projection
   * - ``TABLES``
     - ``model/tables/``
     - folder of the table memory images

The position and window inputs follow the output unit's RTL as it stands
(``svm_position_sync`` and ``svm_line_fifo``). The value of ``LATE_MARGIN``
has still to be derived from the latency between geometry and the line FIFO.

Pipeline
--------

The unit has three parts joined by queues. The front part takes one pixel a
cycle and never stalls once a pixel is issued. The issue part takes one
projection slot a cycle from the pixel queue. The back part follows the
projection's results at the projection's fixed latency. No enable reaches
across a part. The pixel loop issues a pixel only while the pixel queue has
a credit for it, and the issue part sends a slot only while the output queue
has a credit for it, so everything in flight always finds room.

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Contents
   * - pixel queue
     - 32
     - decision fields (three copies), head (two copies) and body of a pixel, distributed RAM
   * - slot ring
     - ``LATENCY + 2``
     - slot fields waiting for the projection's result, a ring in distributed RAM
   * - output queue
     - 64, plus two registers
     - samples for the tile cache, block RAM

Stage ``n`` of the front part holds a pixel issued ``n + 1`` cycles earlier.
The azimuth, the squared lengths and the z rows are accumulators that step at
the stage which uses them, under the delayed valid bit, so that none of them
needs a delay line. Fields that the issue part needs later (position, ranks,
``(C, S)``, the pitch terms) travel in rings of distributed RAM.

.. list-table::
   :header-rows: 1

   * - Stages
     - Front part
   * - 0
     - issue registered: position, line end
   * - 4 to 12
     - azimuth accumulator at stage 4, quarter-wave sine and cosine from one table (stages 5 to 11), ``(C, S)`` as magnitudes and signs at stage 12
   * - 6 to 16
     - squared lengths at stage 6, bit length from 8-bit groups (stages 7, 8), even normalization to a 26-bit mantissa (stages 9, 10), key root table at stage 16
   * - 13 to 16
     - panorama z products, their signed sum, z accumulators at stage 15 and the full z rows at stage 16
   * - 17 to 23
     - z shifted to the root's half exponent (two stages), rounded and saturated to 18 bits, key products, rounding and clamp
   * - 24, 25
     - ranks, then the nearest three with their roots
   * - 26 to 32
     - arc cosines of the nearest three
   * - 33, 34
     - shared cut ``min(theta_1 + BLEND_BAND, theta_3)``, clamped angles and the comparisons with the cut
   * - 35 to 43
     - three reciprocals (mantissa, table, shift)
   * - 44, 45
     - cut reciprocal ``max(rec(shared cut), rec(FIELD_LIMIT))``, angular terms with the nearest camera's floor of one, pixel queue write

The issue part forms one slot a cycle. The decision of a pixel is a
register, formed from registered comparisons of the head and the two
entries after it, so the pop, the slot and the issue rows follow from
registers alone.

.. list-table::
   :header-rows: 1

   * - Stages
     - Issue part
   * - 0
     - decision and head registers, the panorama operands of the slot's camera enter six multipliers
   * - 1
     - slot, issue rows of the slot's camera
   * - 2
     - the body of the entry joins, the slot enters the ring, panorama products
   * - 3, 4
     - panorama terms turned and added, the camera ray ``Q``, then ``svm_projection``

The issue part keeps its own rows of every camera (12 accumulators of 40
bits). They step a cycle after a pop, under a registered copy of it, and
the slot reads them a cycle later.

.. list-table::
   :header-rows: 1

   * - Stages
     - Back part (from the projection's result)
   * - 1
     - result and slot registered
   * - 2 to 5
     - pitch of the slot's camera: ``S root`` on a multiplier in ground views, then the shift in two stages
   * - 6 to 8
     - ``F pitch``, rounded and saturated to 18 bits
   * - 9 to 12
     - ``lens per``, rounded, the minification factor
   * - 13, 14
     - camera weight ``(raw m) >> 8`` from three groups of shifts and adds
   * - 15, 16
     - the two samples of a seam pixel paired, then the dividend of the pair
   * - 17 to 28
     - share of the nearest camera, one quotient bit a stage
   * - 29, 30
     - quotient registered, then the samples, then the output queue

A slot without a ray (gray, substitute, late) enters the ring but not the
projection, and its sample leaves with the order unchanged. The back part
relies on ``svm_projection_pkg::LATENCY`` being the exact latency of the
projection, and a simulation assertion checks that every result meets a
slot that was projected.

The slot ring has no reset, so a reset shorter than the ring would leave
the slots written before it in flight. The back part therefore ignores the
ring's output for ``LATENCY + 2`` cycles after a reset, as the projection
ignores its own pipeline for ``LATENCY`` cycles. Every other ring of the
unit carries data only, and the valid bits travel in flip-flops that the
reset clears. After a reset of any length the front part, both queues and
the back part are empty, and the setup engine stays idle until the next
``frame_go``.

Every product of the unit outside the projection runs on a MULT18X18D with
its input and output registers (``svm_resampler_multiplier``), except the
table interpolations of the key roots, the arc cosines and the reciprocals,
which are shifts and adds of the step over the fraction.

Tables
------

``svm_geometry_lookup`` reads one base-and-step word per interval from the
memory images of ``model/tables/`` and forms ``base - rnd(step f, F)`` for a
falling table or ``base + rnd(step f, F)`` for a rising one, six cycles
after the index. The product runs on a MULT18X18D, or as shifts and adds in
four parts summed in pairs over two stages. The step is unsigned. A rising
result can reach ``2^B`` for a base of ``B`` bits, so the result is one bit
wider than the base. The fine segment of the arc cosine has a fraction of five bits, which
enters as ``f << 4`` with ``F = 9`` and rounds the same.

.. list-table::
   :header-rows: 1

   * - Table
     - Words
     - Lookups a cycle
     - Product
   * - ``geometry_sine``
     - 512
     - 2 (sine, cosine)
     - MULT18X18D
   * - ``geometry_key_rsqrt``
     - 256
     - 4 (two copies of two ports)
     - shifts and adds
   * - ``geometry_acos``
     - 385
     - 3
     - shifts and adds
   * - ``geometry_reciprocal``
     - 128
     - 3
     - shifts and adds

An ECP5 block RAM reads 36-bit words on one port only (512 x 36 as
PDPW16KD), and as a true dual-port block each port reads 18 bits. A lookup
of one 36-bit word therefore takes a block of its own, and the 12 lookups
take 12 DP16KD. Perspective views use 8 of them, ground views 10 and
panorama views 9.

Frame setup
-----------

On ``frame_go`` the pixel loop restarts at pixel (0, 0) and the setup engine
forms the frame terms. The engine has three lanes, one per row x, y and z.
Each lane is a serial multiply-accumulate of 48 bits that takes one bit of
its second operand a cycle from the bottom, from operands registered before
they load. The rotation and position of the camera in setup are copied into
registers a cycle after the camera changes, the ground offsets are
registered from the copy, and the shared choice is registered before the
lanes choose, so that no long stage lies in the operand path. The top bit is the sign and its
term is subtracted, and a term that the arithmetic subtracts flips the lane's
adder instead of being negated. A step loads a base, adds up to four terms
and stores the rounded sum. Values that every lane multiplies by (the view
rotation, the ground steps and offsets, the slope, the line number) are
chosen once for all lanes, and each lane chooses only among them, its own
rotation element and the few wide terms of its row.

.. list-table::
   :header-rows: 1

   * - View
     - Steps per camera
     - Once per frame
   * - Perspective
     - composed rows ``m`` of the column and line terms and of the depth, then the start ``A``
     - ``VCX^2 + VF^2``
   * - Ground
     - column, line and start terms, then ``D_z^2``
     - ``|R|^2``, ``2 |C|^2`` and the step length ``S``
   * - Panorama
     - none
     - ``rnd(|PAS| two_pi_q16, 20)``

The start and line terms of the rows and the length base (``D_z^2`` of a
ground camera) are kept in distributed RAM by camera, and the column terms
in registers, because every accumulator adds its own column term each
pixel. The ground step
length is a bit-serial square root of 24 steps. The reciprocals of the four
field limits pass reciprocal unit 0 before the first pixel.

After the frame terms the engine serves two line jobs in turn, each formed
from the frame terms and the line number and stored in registers that the
accumulators load at the line change:

- the front line: the z rows ``A + y C`` of every camera (``R_i2 T`` in
  panorama views), the squared length and its first difference at the
  line start (``|G_i(y)|^2`` and ``2 G_i(y) . (GC_x, GC_y, 0) + |GC|^2``
  per camera in ground views, ``K0 + (256 y - VCY)^2`` in perspective
  views, ``2^40 + T^2`` in panorama views) and in panorama views the line
  pitch, for which the line's length is rooted through root unit 3;
- the issue line: the x, y and z rows of every camera for the issue part.

The last pixel of a line is issued only once the next front line is
ready, and the issue part pops the last pixel of a line only once the next
issue line is ready. ``y GR`` of the front line is a pair of registers
stepped with the line number, and after a restart it is formed one bit of
the line a cycle. The ground point ``G_i(y) = sat(D_i + y GR, 25)`` of the
camera in setup is registered from its offsets and ``y GR``, in the cycle
before the operands are chosen, and both length terms take it as their
serial operand. With the unit testbench's registers the first pixel is
issued 1,429 cycles after ``frame_go`` in perspective views, 1,302 in
ground views and 389 in panorama views. A term takes its bits plus five
cycles (the copy of the camera's registers, its offsets, the shared choice
and the operands are registered in turn, then the load), so the line jobs
take about 105 (perspective), 325 (ground) and 220 (panorama) cycles for the
front line and 76 or 119 cycles for the issue line. A front line can start
only once the line before has reached the z accumulators, so the unit
testbench, whose raster never holds the unit back, runs a ground view 0 at
417 cycles a line (45,064 a frame). A line of view 0 in the short
configuration lasts about 444 clk_mem cycles, so the engine keeps up with
6% to spare.

Widths
------

Rows are 40-bit two's complement and wrap, as the datapath chapter defines.
The lanes are 51 bits wide. The ground line terms need all of them, because
``|G_i(y)|^2`` reaches ``2^49 + 2^46`` and the first difference lies within
``+-(2^49 + 2^47)``. The composed rotation ``m`` needs 37 bits before its
rounding and the panorama slope ``PS + y PSS`` 36 bits before its
saturation. Every other engine result is needed only modulo ``2^48``,
because the rows are taken modulo ``2^40`` after a rounding of at most 8
bits.

The squared lengths step in accumulators of 50 bits with differences of 51
bits (signed), as the datapath chapter, section "Lengths", requires. A
length that has reached ``2^48`` with a difference of zero or more holds,
with its difference, to the end of the line, and the roots read it as
``2^48 - 1``. The ground length therefore equals the model's saturated
length for every register value. A flag kept beside each accumulator marks
a length of ``2^48`` or more, and the first stage of the roots reads the
capped length from it.

Late rule
---------

A pixel is late when ``lines_ahead`` (the raster lines from the position to
the pixel's line) and ``gap`` (the column difference) give neither
``lines_ahead = 0`` and ``gap >= LATE_MARGIN``, nor ``lines_ahead = 1`` and
``gap >= LATE_MARGIN - H_TOTAL``, nor ``lines_ahead`` from 2 to
``V_TOTAL / 2``. The rule is applied twice:

- when the issue part decides a pixel, which is then sent as ``KIND_LATE``
  (camera 0, u = v = 0, weight 2048) without a projection and is counted in
  ``late_skipped``;
- when the first sample of a fetch pixel leaves the output queue for the
  tile cache. A sample whose deadline has passed while it waited leaves as
  ``KIND_LATE`` with ``last`` set, the second sample of that pixel is
  dropped, and the pixel is counted in ``late_skipped``.

Sending every missed pixel as late, one a cycle, gains on the raster only by
the difference of clk_mem and the pixel clock (0.46 pixels a cycle at 1080p
rates). When the decision of the head pixel is late and the line after the
raster's line lies below that pixel's line, the unit therefore restarts
there, whether or not the output queue has room for a slot. It flushes the
front part and the pixel queue, and the pixel loop and both line jobs start
again at that line from the frame terms and the line number, as after
``frame_go`` but without the frame setup. The pixels left
out are not sent. The line FIFO substitutes them, and ``late_skipped``
counts them: the unit owes one pulse for each and sends one a cycle. If the
raster's next line lies beyond the view, the rest of the frame is left out
and the loop stops. The pixels left out include the rest of the raster's own
line, which may still be in time. Samples already in the projection, the
back part or the output queue still leave, late ones by the rule at the
exit.

In the top-level scenario ``memory_stall_mid_frame`` (every refill held for
150 us) at def5b6a, the output was back on time 2.12 lines after the release
in view 0 and 0.45 lines in view 1, against one line, and the underruns
counted equal the pixels substituted in both views (23.71 and 4.27 lines
at 69fc591). View 0 therefore still misses. The restart lands only at a line
start, and the time from the restart to the first new sample at the tile
cache (the line jobs, the front part, the projection and the back part, a
few hundred cycles) is a large part of a short line; whether this is the
whole remaining cause was not traced.

The thresholds are registered from the raster position. The head of the
output queue passes a register before the output register, which tests the
sample as it loads and re-tests a waiting sample every cycle, so a sample
leaves on a decision at most two cycles old. The test is skipped while
``position_valid`` is low.

Whether the line's count of second projections is below SECOND_CAP is a
register kept for the count of the next cycle, and zero counts compare as
``SECOND_CAP > 0``. A late pixel takes no second projection, so it does not
count against SECOND_CAP.

Verification
------------

``tb/unit/geometry/run.sh`` builds the unit with Verilator and compares
every sample of whole short views with ``ViewGeometry::pixel()`` (kind,
camera, u, v, weight, last, x and y), and the event pulses with the model's
counters. It runs the four register sets of ``tests/cases/registers``
(perspective seam, panorama, ground, capped) at 192 x 108 (view 0) and
128 x 72 (view 1) with cameras of 128 x 80, each also with dropped cameras,
and with the view disabled. The output is stalled at random. The late case
holds the raster at line 10, column 96 of the view. The unit then restarts at
line 11, and the harness accepts a pixel left out only if the rule marks it
late or it lies on the raster's line, counts those with the pixels sent as
late, and expects ``late_skipped`` to equal the sum. Its window reaches four
lines past the held raster. The seam set with BLEND_BAND 0, written by the
script into its build folder, checks the nearest camera's floor of one. Two
planted changes on the model side (one LSB of a view rotation element, 64
LSBs of BLEND_BAND) must make the comparison fail. The directed points of design review
findings R9, S1 and S2 (``tests/cases/review``) run on the same harness,
each with a changed register set or bound that must leave its expectation
unmet. The argument ``standin`` replaces ``svm_projection`` by a
simulation-only module that calls the model's projection of the three rows
through DPI. The testbench prints the cycles from ``frame_go`` to the first
pixel issued.

Because the harness holds the raster still in its late case, a sample never
becomes late while it waits, and the late rule at the output queue's exit
is not exercised by the unit harness. The top-level scenario
``memory_stall_mid_frame`` exercises it.

The harness resets the unit only before its frame, and every register set
keeps the ground lengths below ``2^48``. A reset in the middle of a frame,
shorter than the slot ring, runs in the top-level scenario
``reset_board_short_pulses`` (RESET_N low for 10 and 45 clk_mem cycles while
both views compute), and ground lengths past ``2^48`` run in ``ground_far``.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - Outside the projection
     - Use
   * - MULT18X18D
     - 23
     - sine and cosine interpolation 2, panorama z rows 8, keys 4, panorama x, y and z rows of the slot 6, ground pitch 1, per-radian scale 1, minification bound 1
   * - Block RAM
     - 18
     - table lookups 12 (sine 2, key roots 4, arc cosines 3, reciprocals 3), the slot ring and the output queue
   * - DPR16X4
     - most of 528
     - pixel queue, delay rings, frame terms of the setup engine

With the projection's 20 multipliers and 3 blocks the unit takes 43
MULT18X18D, against a ceiling of 44, and 21 blocks, against 8. Each lookup
needs a block of its own, as the section "Tables" explains, so the block
ceiling cannot be met with this arithmetic. At def5b6a the unit with its
projection packs into 29,153 logic cells and 17,590 flip-flops, against
11,000 and 9,000, and reaches 117.14 and 116.04 MHz at grade 8 and 98.60
and 97.23 MHz at grade 7 (seeds 1 and 2, run G) against 167 MHz. The
figures of every run, the worst paths and the parts that take the area are
in the run record "Geometry unit, out of context"
(``runs/ooc-geometry/README.md``).

Projection pipeline
-------------------

``svm_projection`` (``rtl/geometry/svm_projection.sv`` with
``svm_projection_pkg.sv``, ``svm_projection_table.sv``,
``svm_projection_tables.sv``, ``svm_projection_delay.sv`` and
``svm_projection_add_subtract.sv``) maps the
three 40-bit rows of one camera ray to the source coordinates ``u`` and
``v``, the coverage flag and the lens term ``r / sin a``. It implements the
datapath chapter, section "Projection", and matches ``project_rows()`` of
the C++ model bit for bit. It takes one ray a cycle in
clk_mem and has no stall input. Every result leaves exactly ``LATENCY`` = 64
cycles after its ``in_valid``, in input order. ``LATENCY`` is exported by
``svm_projection_pkg``, together with the stage numbers below.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width or type
     - Use
   * - ``clk``, ``reset``
     - in
     - 1
     - clk_mem, synchronous active-high reset, after which ``out_valid`` stays low for ``LATENCY`` cycles
   * - ``cameras``
     - in
     - ``camera_registers_t [4]``
     - ``poly``, ``scale_x``, ``scale_y``, ``center_x`` and ``center_y`` are read
   * - ``in_valid``, ``in_camera``
     - in
     - 1, 2
     - one ray and the camera whose registers project it
   * - ``in_q``
     - in
     - signed 40 x 3
     - rows x, y and z of the ray in the camera frame, any value
   * - ``out_valid``
     - out
     - 1
     - one result
   * - ``out_u``, ``out_v``
     - out
     - signed 21
     - s12.8, saturated to 21 bits, zero for a zero ray
   * - ``out_covered``
     - out
     - 1
     - in range and inside the window rule of the tile cache (the field limit is not applied here), never for a zero ray
   * - ``out_lens``
     - out
     - 18
     - u1.17, ``r / sin a`` for the minification pitch, zero for a zero ray

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Use
   * - ``CAMERA_WIDTH``, ``CAMERA_HEIGHT``
     - 1280, 800
     - camera frame, for the window rule
   * - ``TABLES``
     - ``"model/tables/"``
     - folder of ``geometry_rsqrt.mem``, ``geometry_angle_square.mem`` and ``geometry_angle_over_sine.mem``, read with ``$readmemh`` in simulation only

The camera registers are read at several stages as a ray passes, so they
must not change while a ray is in flight. A change takes effect cleanly
only after ``LATENCY`` cycles without ``in_valid``. The module has no tag
and does not return the camera number. The geometry unit keeps both in its
own queue, which the fixed latency keeps aligned with the results.

Stages
~~~~~~

Every stage ends in registers. Stage 1 holds the input registers, and a
value of stage ``s`` is loaded ``s`` clock edges after ``in_valid``. A
product stage is two edges after its operands, because every multiplier
uses its own input and output registers, and a table word is two edges
after its address (the block's read register and its output register).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input registers
   * - 2
     - signs and magnitudes of the three rows
   * - 3
     - the byte that holds the top bit of the largest magnitude, leading zeros of every byte
   * - 4, 5
     - the magnitudes shifted left by whole bytes, then by bits
   * - 6
     - ``N_r``, rounded and held at ``2^18 - 1``
   * - 8 to 10
     - three squares, then their sum ``L`` in two additions
   * - 11
     - exponent, table row and fraction of the inverse root
   * - 13 to 17
     - table word, step times fraction, interpolation, rounding to ``rs``
   * - 19 to 21
     - ``N_z rs``, rounded by 15 or 16 bits, held at ``2^20``
   * - 22
     - angle table row and part of ``c + 1/8``
   * - 24 to 28
     - both table words, both step products, interpolation, rounding to ``a^2 / 4`` and ``a / sin a``
   * - 28 to 43
     - ``sat(k9 << 10, 18)``, then four Horner products (stages 30, 34, 38 and 42), each but the last followed by a sum stage and a saturation stage, and the tail
   * - 44, 45
     - ``4 k1 + tail - 2^17``, held to ``[0, 2^18 - 1]``
   * - 47 to 50
     - lens product, the exact lens term, held below ``2^36``, and ``out_lens`` rounded from it
   * - 51 to 54
     - ``rs`` times the lens term on two multipliers, their sum, the window of the top bit, the gain value and shift
   * - 56, 58
     - ``FX`` and ``FY`` times the gain, then each offset as an 18 x 36 product on two multipliers
   * - 59 to 61
     - offset sums, the window of the rounding shift, the rounded offsets
   * - 62 to 64
     - principal point added or subtracted, saturation and range, window rule and output registers

Arithmetic
~~~~~~~~~~

The block normalization ORs the three magnitudes, finds the top byte of the
result and the leading zeros of each byte in one stage, and then shifts all
three magnitudes by whole bytes and by bits, so that bits 39 to 21 hold
``floor(|Q_r| / 2^(n-1))``. Adding bit 21 rounds, and the carry in is
suppressed where the rounding would reach ``2^18``, which gives the clamp
of the chapter without a multiplexer.

``rnd(p, s)`` is formed as ``(p >> s) + p[s-1]``, an incrementer on the
kept bits. Where ``s`` depends on the ray (the cosine, the gain and the
offsets) a multiplexer selects the bits first, so one incrementer serves
every shift. An interpolation ``T - rnd(s f, F)`` is one subtraction,
``floor((T 2^F + 2^(F-1) - 1 - s f) / 2^F)``. The rounding to 18 bits that
follows each interpolation is a second stage.

The gain normalization relies on two bounds. The inverse root is at least
``2^17`` and the lens term at least ``2^34``, because every value that the
inverse root table and the ``a / sin a`` table interpolate is at least one
(``2^17`` after rounding, the smallest at the end of an interval), and the
lens term is below ``2^36`` by its clamp. The product therefore has 52 to
54 bits, its normalizing shift is 34 to 36 (37 after a rounding overflow),
and only three windows are selected. The offsets then round by 33 to 37
bits. A simulation assertion checks the lower bound on every nonzero ray.

The magnitudes, the table position and the coordinate sums use
``svm_projection_add_subtract``, a chain of CCU2C cells instantiated
directly with the operation bit on C and the XOR in the cells' own LUTs.
The lowest half only generates the subtract carry from its A input, so
the chain has no carry in. In simulation the module is a behavioural
add-or-subtract, and a yosys SAT proof with yosys's own ECP5 cell models
shows the two equal at every width from 11 to 32 and at 40, for both
polarities.

Delays of more than eight stages are rings in distributed RAM. A ring has
at most 16 entries, so that no read multiplexer is needed, and longer
delays chain rings. The read address is a register of its own and the read
data passes two registers. The valid bit, the camera number, the signs,
the zero flag and the exponent flag ride in flip-flops instead, because a
ring one or two bits wide costs more logic than its flip-flops. Each
camera register field is selected by the camera number one stage before
its use, between stages 26 and 60.

Resources
~~~~~~~~~

The projection uses 20 MULT18X18D, every one with its input and output
registers: three squares, one inverse root interpolation, the cosine, two
angle interpolations, four Horner products, the lens product, two for the
gain, ``FX`` and ``FY`` times the gain, and two for each offset. The gain
and the offsets are 18 x 36 products in the model, so they take two
multipliers each, three more than single products would.

The three tables take one block each, as a PDPW16KD of 512 x 36 read
through its output register (``REGMODE`` ``OUTREG``). A block delivers at
most 36 bits a cycle, and each of the three lookups of a ray needs a whole
36-bit pair, so two blocks cannot serve them. Without the output register
the block's clock-to-out (5.05 ns at speed grade 7 in nextpnr's timing
data) and one route to a fabric register took most of the period. The
DP16KD declaration that both flows read has no ``INITVAL`` parameters, so
the pseudo-dual-port block of yosys's own declarations is used. Its
contents are held in ``svm_projection_tables.sv``, which
``tb/unit/projection/gen_projection_tables.py`` generates from the three
memory images. In simulation the module reads the memory images instead,
through two registers. The figures of the synthesis and of the
out-of-context runs are recorded in the run record "Camera projection,
out-of-context timing at 167 MHz".

Verification of the projection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/projection/`` drives ``svm_projection`` with Verilator and
compares every output (``u``, ``v``, coverage, lens term and the output
cycle) with the model's ``project_rows()`` for the same rows.
``make -f tb/unit/projection/projection.mk projection-test`` lints the
module, runs the proof of the carry-cell add-or-subtract, checks the table
images and runs 200,000 rays at 1280 x 800 and 200,000 at 128 x 80. Rays are drawn in eight
kinds: directions up to 97 degrees off axis and over the whole sphere with
the largest row between ``2^30`` and ``2^38`` (the range of the supported
views), within ``10^-7`` to 0.03 rad of either end of the axis or exactly
on it, from 93 to 99 degrees (past the clamp of the angle tables at
``c = -1/8``) and from 85 to 180 degrees, the zero ray and rays with one
or two rows zero, rows at the ends of their range (powers of two and one
less or more, ``2^39 - 1`` and ``-2^39``), rows of at most 18 bits, and
uniform 40-bit rows. Calibrations rotate through random and corner lenses,
scales and principal points of the supported ranges (scaled to the frame
size) and register values drawn over each field's full range, which
saturate the coordinates. ``in_valid`` has random gaps, and one synchronous
reset in mid-traffic must drop the rays in flight.

``projection-plant`` builds eleven changed copies of the RTL and passes
only if the comparison fails on each: the normalization rounding, the
normalization clamp, the rounding of the inverse root, the clamp of the
angle tables, the rounding of a Horner step, the clamp of ``r / a`` at one
half, the clamp of the lens term, the renormalization of a gain that
rounds up to ``2^18``, the exponent flag one ray late, the saturation level
and the window rule at the bottom edge. The lens and angle clamps are
caught by the gain assertion before the comparison sees them. The gain
renormalization and the window rule are caught by few rays, because a
gain window of all ones and a coordinate on the last row are rare. The
clamp of the cosine at ``2^20`` has no plant, because removing it changes
no output. On the axis the cosine exceeds ``2^20`` by at most 5 (every
``N_z`` from ``2^17`` to ``2^18 - 1`` computed with the table), and up to
``2^20 + 2^13 - 1`` the angle tables read their last pair, whose step is
zero.

The table images are checked twice by ``projection-tables``. The generator
must reproduce ``svm_projection_tables.sv`` from the memory images, and a
script synthesizes the projection, packs it with nextpnr and reads every
table word back through the pins of its block. The reading of a 36-bit
block (DOA from 18-bit word ``2w``, DOB from word ``2w + 1``) is first
applied to a ROM that yosys maps by itself from the same image. Both
checks were seen to fail on a memory image with one bit changed. The
simulation reads the memory images and not the block images, so the
comparison with the model does not cover the images.
