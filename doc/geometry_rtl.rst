Geometry RTL
============

``svm_geometry`` is the geometry unit of one view in clk_mem. It walks the
view's pixels in raster order, ranks the cameras, hands one or two
block-normalized rays per pixel to ``svm_projection`` and turns the results
into the sample stream for the tile cache. The arithmetic is that of the
datapath chapter, section "Geometry", and the unit reproduces
``ViewGeometry::pixel()`` of the C++ model bit for bit. This chapter covers
everything except the projection itself.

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
cycle, the issue part takes one projection a cycle, and the back part
follows the projection's results. Every stage ends in registers, and stage
``n`` of a part holds the work that entered it ``n`` cycles earlier.

.. list-table::
   :header-rows: 1

   * - Stages
     - Front part (from the cycle after the pixel issue)
   * - 0
     - accumulators hold the squared ray lengths and the panorama azimuth, and step at the end of the stage
   * - 1 to 9
     - inverse roots of the four squared lengths (leading zero pairs per group of eight pairs, shift by whole groups, shift inside the top group, six cycles of table interpolation)
   * - 2 to 9
     - sine and cosine of the azimuth (positions registered at stage 2, interpolation to stage 8), ``(C, S)`` at stage 9
   * - 9 to 11
     - panorama z products: ``(C, S)`` enters the multipliers' input registers at stage 9, the products are turned at stage 11, where the z rows advance
   * - 12
     - z rows with the panorama terms
   * - 13 to 15
     - z shifted to the root's scale in two steps and its fit tested on 8-bit groups, then rounded and saturated into the key multiplier's input register
   * - 16 to 18
     - key products, rounding, clamp
   * - 19, 20
     - ranks, then the nearest three selected with their z rows and roots
   * - 21 to 26
     - arc cosines of the nearest three
   * - 21 to 27
     - minification pitch of the nearest two (ground products summed over two stages, shift and fit test over two more)
   * - 27, 28
     - cut and clamped angle of the nearest two
   * - 29 to 38
     - four reciprocals (bit length from 8-bit groups over two stages, mantissa, six cycles of interpolation, shift)
   * - 39
     - angular terms, pixel queue write (64 entries)

The accumulators step a cycle after the issue, under a registered copy of
it, because their enable reaches about a thousand flip-flops across the
unit.

The issue part reads the pixel queue, decides the pixel kind, applies the
late rule and the SECOND_CAP count, and sends one slot a cycle: the nearest
camera, then for a seam pixel the second camera in the next cycle. The x and
y rows of the projected camera come from a second set of accumulators that
follows the queue's output, so the front part carries only the z rows of
the nearest two.

.. list-table::
   :header-rows: 1

   * - Stages
     - Issue part (from the queue's head)
   * - 0
     - decision register and head register; the panorama x and y operands of the slot's camera enter their multipliers
   * - 1
     - slot, x and y rows of the slot's camera
   * - 2
     - the body of the entry, which the queue delivers a cycle later; the slot is written to the side queue; panorama products
   * - 3, 4
     - panorama products turned, then the camera ray ``Q``
   * - 5 to 9
     - block normalization: magnitudes ored, bit lengths of 8-bit groups, shift by whole groups, shift inside the group, rounding; then ``svm_projection``

The decision of a pixel is a register. The pixel queue delivers the
decision fields of the head and of the two entries after it at once, and
each cycle their comparisons against the late-rule thresholds and their
kind without the late rule are registered. The decision is then formed from
the registered fields of the entry that will be the head in the next cycle,
which is one of the three because the registered fields are a cycle old
and at most one entry leaves a cycle. The pop, the slot and the x and y
accumulators follow from registers alone.

The pixel loop tests the line FIFO's window a cycle ahead, for the pixel
that will then be next, against limits registered from the window end (the
end line, the line before it, the first line of the half view before each,
and the end column and the column before it). The test therefore sees the
window end of two cycles before. While the window end only moves forward,
the test holds a pixel back by at most two cycles. The window end must lie
inside the view, as ``svm_line_fifo`` delivers it.

A slot without a ray (gray, substitute, late, a zero ray) sends the camera
axis and its result is ignored, so that the order and the slot count stay
fixed. Whether the slot had a ray travels in the projection's tag, and the
slot itself waits in the side queue, so the unit does not depend on the
projection's latency.

.. list-table::
   :header-rows: 1

   * - Stages
     - Back part (from the projection's result, registered once)
   * - 1 to 7
     - angle over sine of the ranking angle
   * - 2 to 4
     - per radian scale ``F delta``
   * - 8 to 10
     - lens scale ``h G``
   * - 11 to 14
     - minification bound and its factor
   * - 15, 16
     - camera weight
   * - 17, 18
     - the two samples of a seam pixel paired, then the dividend of the pair
   * - 19 to 30
     - share of the nearest camera, one quotient bit a stage
   * - 31
     - samples registered, then the output queue

The projection's results are registered once before their valid bit reads
the side queue, whose read address it drives.

Delays of four stages or more are rings in distributed RAM with a registered
read address and a registered output. The write address of a ring has no
reset and starts at zero from its initial value. Without it a four-state
simulation keeps the address unknown, and with it the slot flags and tags
that pass the ring.

A table interpolation reads the block RAM and registers its output before
any logic. It takes the difference of the two entries in the next stage and
multiplies it by the fraction on a MULT18X18D with its own input and output
registers. The rounding half is placed below the entry, so that one addition
both rounds the product and applies it, and the result leaves six cycles
after the index. For an ascending table ``T + floor((p + h) / 2^F)`` is
``floor((T 2^F + h + p) / 2^F)``, and for a descending one
``T - floor((p + h) / 2^F)`` is ``floor((T 2^F + h - 1 - p) / 2^F)``, with
``h = 2^(F-1)``.

Every product of the unit outside the projection runs on a MULT18X18D with
its input and output registers (``svm_resampler_multiplier``), and no fabric
copy of those registers is kept. Where an operand is the result of logic
(the rounded z, the ``(C, S)`` of the quadrant, the scale of the camera),
that logic feeds the input register directly. The remaining shift-and-add
products (the weight and the top two bits of the minification bound) are
trees of pairs, and no stage holds more than two adders in series. Where a
value is normalized, the ors and bit lengths of its 8-bit groups are
registered first, and the shift is split into a step of whole groups and a
step inside the group.

The length, z row and x and y row accumulators step by one of two
differences (the column difference along a line, the line difference at its
end). The choice sits in the carry cells (``svm_geometry_select_add``): each
CCU2C takes the select on D and forms ``A ^ (D ? B : C)`` in its own LUT,
whose carry generate is A, so no multiplexer stands in front of the adders.
In simulation the module is a behavioural select and add.

Frame start
-----------

On ``frame_go`` the loop restarts at pixel (0, 0) and the frame setup runs.
The frame terms of the accumulators are dot products of the register values.
A serial engine forms them with three lanes of 42 bits. Each cycle it takes
one bit of every lane's second operand from the top, sums the selected first
operands of the three lanes, and adds the sum a stage later to one 86-bit
accumulator. The top bit is the sign bit and its term is subtracted. A
product takes 42 cycles. The operand vectors are registers, and a product is
loaded three cycles after it is requested, which gives them time to settle
after the camera changes. The operands of each lane are chosen by and-or
trees under one-hot selects, which are registered from the phase and the
product a cycle after they change. A result is stored in the cycle after its
product is done, under enables registered with the product, while the
accumulator still holds it. A product takes 48 cycles from one to the next.

.. list-table::
   :header-rows: 1

   * - Products
     - Operands
     - Result
   * - 3
     - view rotation rows and ``(-VCX, -VCY, VF)``
     - perspective origin ray ``O``
   * - 9 per camera
     - camera rotation rows and ``O``, ``C``, ``V``
     - start, column step and line step of each camera row
   * - 3 per camera
     - ``O . O``, ``(2 O + C) . C``, ``(2 O + R + (W - 1) C) . V``
     - start, column difference and line difference of the squared length
   * - 5
     - ``C``, ``R`` and ``V``
     - ``2 C . C``, ``2 C . V``, ``2 R . R``, ``2 R . V`` and the azimuth pitch

Here ``C`` and ``R`` are the column and row steps of the ray, ``W`` the view
width and ``V = R - (W - 1) C``, the step from the last pixel of a line to
the first pixel of the next. Every row and length therefore steps along the
line by its column difference and from the end of a line straight to the
start of the next by its own line difference, so no line start value is
kept. The squared length has the line difference
``V . (2 P + R + (W - 1) C)`` for a line starting at ``P``, which grows by
``2 R . V`` a line, and the column difference grows by ``2 C . V`` at the
line change. ``W - 1`` is a constant in signed digits (1919 is
``2^11 - 2^7 - 1``). The three view types share one program: a panorama is a
view whose origin ray is (0, 0, PS) and whose row step is (0, 0, PSS), with
2^40 added to the squared length.

There are 56 products of 48 cycles, followed by the ground step length (a
24-step square root), whose choice of the longer step is a register. In the
unit testbench the first pixel is issued 2,715 cycles after ``frame_go``
with the perspective and ground registers, and 2,824 cycles after it with
the panorama registers of view 0, which include the wait of the first line. The short configuration of view 0 has about
5,300 clk_mem cycles of vertical blanking, so the setup ends before its
first line. A panorama line waits for the inverse root of its squared length
(root 0, whose input is the line's squared length at that point), three
cycles for the rounding and shift of the cosine of the slope, and two more
products for the line pitch, about 110 cycles. Perspective and ground lines
need no wait. Pixels of an unfinished frame that are already in the
queues still leave after ``frame_go``, so they arrive late at the line FIFO
and are discarded there.

The panorama line pitch is read at stage 27 without a delay line. It changes
a cycle after the line wait ends, about 110 cycles after the last pixel of
the line before was issued and long after that pixel left the front part
(39 stages). A testbench assertion checks that no pixel is past stage 1
when it changes.

Widths
------

The accumulators are exact modulo their width, so a width is enough when
every value that is used fits it, whatever the intermediate steps are. With
``|VR|, |R| <= 2^17`` for every rotation element and ``x, y <= 2047``:

.. list-table::
   :header-rows: 1

   * - View
     - Ray component ``|W_k|``
     - Camera row ``|Q_k|``
     - Squared length ``L``
   * - Perspective
     - ``3 2^17 2^20 = 3 2^37``
     - ``9 2^54 < 2^58``
     - ``27 2^74 < 2^79``
   * - Ground
     - ``2^23 (1 + 2 2047 + 1) = 2^35``
     - ``3 2^52 < 2^54``
     - ``3 2^70 < 2^72``
   * - Panorama
     - ``2^34`` (z), ``2^20`` (x, y)
     - ``< 2^52``
     - ``2^40 + 2^68 < 2^69``

The perspective bound uses ``|256 x - VCX| < 2^20`` and ``VF < 2^20``, the
ground bound the 24-bit origin and steps and ``|256 P| <= 2^23``. The camera
rows are therefore held in 59 bits and the squared lengths in 80, for every
register value and not only the supported ranges. The inverse root
normalizes 80 bits, so its half shift lies between 0 and 39.

The steps and differences are constants of the frame or values whose own
bound is smaller, so each is held in the width of its bound and
sign-extended where it is added. With ``|C_k|, |R_k| <= 2^25`` in
perspective views and ``2^23`` in ground views, ``C = 0`` and
``R = (0, 0, PSS)`` in panorama views, and ``|V_k| <= 2047 2^25 < 2^36``:

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Bits
   * - column step of a camera row, ``C . R_k``
     - ``3 2^25 2^17 < 2^44``
     - 45
   * - line difference of a camera row, ``V . R_k``
     - ``3 2^36 2^17 < 2^55``
     - 56
   * - ``2 C . C`` and ``2 R . R``
     - ``6 2^50 < 2^53``
     - 54
   * - ``2 C . V`` and ``2 R . V``
     - ``6 2^25 2^36 < 2^64``
     - 65
   * - column difference of a squared length, ``C . (2 W + C)``
     - ``3 2^25 (6 2^37 + 2^25) < 2^67``
     - 68

The column difference is that of the current pixel, whose ray keeps the
bound of the table above up to the first pixel of line ``VIEW_HEIGHT``,
where the accumulators stop. In simulation an assertion checks every result
of the setup against the width of its register.

Stall and credit
----------------

The pipeline itself never stalls. Two credit counters guard its queues.
The pixel loop issues a pixel only while the pixel queue's credit (64 less
the pixels in the front part and in the queue) is above zero and the pixel
lies before the window end. The issue part sends a slot only while the
output credit is above zero. The output credit starts at the depth of the
output queue (256), falls with every slot and rises when a sample leaves
the unit or when a seam pixel ends with a single sample. The side queue has
the same depth, so neither queue can overflow (a testbench assertion in
the queues checks this). Each credit keeps whether it is above zero as a
register of its own, loaded with the next count.

The queues read their block RAM synchronously. An entry of the side and
output queues becomes visible one cycle after it is written, so the read
never meets a write to the same address and needs no bypass. The pixel queue
keeps an entry in three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Fields
     - Storage
   * - decision fields
     - raster line, column, first and last column, usable count, nearest and second camera, whether the second has an angular term
     - three copies in distributed RAM, read at the read pointer and the two entries after it
   * - head
     - position, nearest and second camera, ``(C, S)`` magnitudes and signs
     - two copies in distributed RAM, read at the read pointer and the entry after it, one of them loaded into the head register
   * - body
     - z rows, ranking angles, pitches and angular terms of the nearest two
     - block RAM at the read pointer, a cycle after the head

An entry of the pixel queue becomes visible two cycles after it is written,
because the decision fields are registered once before the decision is made
from them. This adds two cycles to a queue that was empty.

A seam pixel can put two samples out in one cycle, but always right after
its own empty first slot, so one held sample is enough to write the output
queue once a cycle. A testbench assertion checks that a second sample is
never held.

Late skip
---------

When the issue part takes a pixel it compares the pixel's raster time with
the raster position. With ``lines_ahead`` the raster lines from the
position to the pixel's line and ``gap`` the column difference, the pixel is
in time when ``lines_ahead`` is 0 and ``gap >= LATE_MARGIN``, when
``lines_ahead`` is 1 and ``gap >= LATE_MARGIN - H_TOTAL``, or when
``lines_ahead`` is between 2 and ``V_TOTAL / 2``. Any other pixel is sent as
``KIND_LATE`` (camera 0, u = v = 0, weight 2048) without a projection and is
counted in ``late_skipped``. A late pixel takes no second projection, so it
does not count against SECOND_CAP. The test is skipped while
``position_valid`` is low.

The thresholds are registered from the raster position alone: the
position's line and the line after it, the lines from two to half a frame
ahead with their wrap, and the columns ``LATE_MARGIN`` and
``LATE_MARGIN - H_TOTAL`` after the position's column. The position's line
must be below ``V_TOTAL`` and ``VIEW_WIDTH`` must not exceed ``H_TOTAL``.
The comparisons of a queued pixel with the thresholds are registered, and
the decision is made from them a cycle ahead, so the test sees the raster
position of three cycles before. The pixel's raster line is stored with it
in the queue. Whether the line's count of second projections is below
SECOND_CAP is a register kept for the count of the next cycle, and zero
counts compare as ``SECOND_CAP > 0``.

Verification
------------

``tb/unit/geometry/run.sh`` builds the unit with Verilator and compares
every sample of whole short views with ``ViewGeometry::pixel()`` (kind,
camera, u, v, weight, last, x and y), and the event pulses with the model's
counters. It runs the four register sets of ``tests/cases/registers``
(perspective seam, panorama, ground, capped) at 192 x 108 (view 0) and
128 x 72 (view 1) with cameras of 128 x 80, each also with dropped cameras,
and with the view disabled. The output is stalled at random. The late case
holds the raster at line 10, column 96 of the view and expects exactly the
pixels that the rule above marks late. Two planted changes on the model
side (one LSB of a view rotation element, 64 LSBs of BLEND_BAND) must make
the comparison fail. The argument ``standin`` replaces ``svm_projection`` by
a simulation-only module that calls the model's projection through DPI. The
testbench prints the cycles from ``frame_go`` to the first pixel issued.

Before the simulations, ``tb/unit/geometry/select_add_proof.sh`` proves with
a yosys SAT run and yosys's own ECP5 cell models that the carry-cell form of
``svm_geometry_select_add`` equals its behavioural form at widths 3, 4, 59
and 80, and that a copy with one LUT bit changed is not proved equal. The
run script counts the proof as its first check, so it reports 25 checks.

The register sets lie inside the supported ranges, so the width bounds above
for other register values rest on the derivation and not on a run. The
tables keep their last entry as a parameter. Simulation reads the whole
memory image and asserts that the parameter equals its last entry, while
synthesis reads only the entries that fill the block RAM, and that path is
not simulated.

Resources
---------

The unit uses 33 MULT18X18D outside the projection, every one with its own
input and output registers: 14 for the table interpolations (four inverse
roots, sine, cosine, three arc cosines, four reciprocals, angle over sine),
eight for the panorama z rows (four of them also form the ground step times
the inverse root of the nearest two in ground views), four for the keys,
four for the panorama x and y rows of the projected camera, and three for
the minification bound. An unsigned 18-bit operand enters a multiplier with
that input unsigned, so no correction terms are added. The weight and the
top two bits of the minification bound are shifts and adds.

.. list-table::
   :header-rows: 1

   * - Block RAM
     - DP16KD
     - Use
   * - ``rsqrt``
     - 4
     - one per inverse root
   * - ``sine``
     - 2
     - sine and cosine
   * - ``acos``
     - 6
     - nearest three, 2,048 entries each
   * - ``reciprocal``
     - 4
     - two angles and two cuts
   * - ``angle_over_sine``
     - 1
     - back part
   * - pixel queue
     - 8
     - body of the entry, 256 bits by 64
   * - side queue, output queue
     - 3 each
     - 256 entries each

A table of ``2^k + 1`` entries keeps ``2^k`` of them in block RAM and its
last entry as a constant. A lookup reads two 18-bit entries a cycle, which
takes both ports of a block, and a lookup in the arc cosine table of 2,048
entries two blocks. The budget of 8 DP16KD for this part therefore cannot be
met with these tables: the eleven lookups a pixel of a ground view and the
one a slot need 17 blocks before any queue. The figures of the synthesis
and of the out-of-context runs are recorded in the run record "Geometry
unit, out of context".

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
