Geometry
========

The geometry unit turns each output pixel of a view into one or two samples
for the tile cache. It forms the ray of the pixel in the frame of every
enabled camera, ranks the cameras by the off-axis angle of that ray, projects
the nearest camera and, where its weight is above zero, the second camera
through the fisheye model, and weights the two. It runs in clk_mem and makes
one camera projection per cycle, so a pixel with one sample takes one cycle
and a seam pixel two.

The arithmetic below is the reference for the RTL, which must reproduce it
bit for bit. The C++ model in ``model/geometry/`` (API in
``model/include/svm_geometry.h``) implements it and is the golden reference
where this text is unclear. The model also holds a double-precision twin of
the mapping that reads the same register values as real numbers and applies
the same formulas without rounding. No floating point is used in the
bit-exact path.

Only the source coordinates are held to the accuracy of the error budget.
The ranking keys, the angles that feed the weights and the minification
have to give an 11-bit blend share and a continuous seam, and they carry
about 14 to 16 bits.

Conventions
-----------

An output pixel ``(x, y)`` has its centre at coordinate ``(x, y)``, with
``x`` the active column and ``y`` the active line, both counted from 0. The
perspective principal point (VIEW_CENTER_X, VIEW_CENTER_Y) is given in the
same coordinates, so the centre of a 1920 x 1080 view is (959.5, 539.5).
Source coordinates follow the same rule: the centre of source pixel
``(p, q)`` is ``u = p``, ``v = q``.

A camera frame has x along increasing columns, y along increasing rows and z
on the optical axis. CAM_ROTATION maps a vehicle-frame vector into this
frame. The perspective view frame has the same layout, and VIEW_ROTATION
maps it into the vehicle frame. The ground is the plane ``z = 0`` of the
vehicle frame and the panorama cylinder has the vehicle z axis. The
geometry needs no other axis convention.

Every register field is read as the integer it holds, sign-extended where
its format is signed. All values below are integers with the unit stated.
``R_i`` is CAM_ROTATION of camera ``i`` (s2.16) and ``R_i[r][k]`` its
element in row ``r`` and column ``k``, ``VR`` is VIEW_ROTATION (s2.16),
``VF``, ``VCX`` and ``VCY`` the perspective focal length and centre
(u12.8 output pixels), ``GO``, ``GC`` and ``GR`` the ground origin, column
step and row step (s16.8 mm), ``P_i`` the camera position (s16 mm), ``PA``
and ``PAS`` the panorama azimuth and its step (u0.24 and s0.24 turns),
``PS`` and ``PSS`` the panorama slope and its step (s4.20), ``k1`` to
``k9`` the lens polynomial (s2.16), ``FX``, ``FY``, ``CX`` and ``CY`` the
camera scale (u10.8) and centre (u12.8). ``FL_i`` (CAM_FIELD_LIMIT),
BLEND_BAND and ANGLE_MIN are angles in u2.16 radians.

Rounding and operands
~~~~~~~~~~~~~~~~~~~~~

``rnd(v, s)`` is round half up followed by an arithmetic shift:
``(v + 2^(s-1)) >> s`` for ``s > 0``. For ``s <= 0`` it is the exact left
shift ``v << -s``. ``>>`` alone is an arithmetic shift (floor).
``sat(v, n)`` clamps ``v`` to the n-bit signed range and ``wrap(v, n)``
reduces it modulo ``2^n`` into that range. ``bits(v)`` is the bit length of
a non-negative integer, 0 for 0.

Each product is marked with the resource that forms it.

.. list-table::
   :header-rows: 1

   * - Mark
     - Product
   * - M18
     - one MULT18X18D, each operand 18-bit signed or 18-bit unsigned
   * - M36
     - two MULT18X18D, one operand of 18 bits and one of at most 36 bits
   * - E
     - the frame setup engine, exact, operands of at most 25 and 41 bits
   * - T
     - an interpolation or product of the weight group, which may be a LUT
       multiplier because both operands are short

The model checks the operands of every M18, M36 and E product at run time
and stops if one is out of range. An operand that a legal register value
outside the supported ranges could push out of range is saturated first, so
no register value stops the model.

Every table holds one pair ``(B_j, D_j)`` per interval ``j``, in one 36-bit
word with the base above the step, and ``D_j`` is never negative. A falling
table is read as ``B_j - rnd(D_j f, F)`` and a rising one as
``B_j + rnd(D_j f, F)``, with ``f`` the F-bit position inside the interval.
A DP16KD gives at most 18 bits per port in true dual-port mode, so a
36-bit word is read through the one read port of a PDPW16KD (512 x 36).
Every table read in a cycle therefore takes a block of its own, which gives
one interpolated value per cycle. The contents are listed under "Tables".

Frame setup
-----------

At the start of each frame a sequential setup engine forms three terms for
every camera ``i`` and row ``r`` of x, y and z: a start ``A_ir``, a column
term ``B_ir`` and a line term ``C_ir``. It runs in vertical blanking on one
or two multipliers or by shift-add. Its results are exact and rounded only
where written, and every term is a 40-bit two's complement value.

A perspective view (mode 0) composes the two rotations first and then folds
in the centre and focal length, so the rows are in 2^-24 output pixel::

    m_irc = rnd(R_i[r][x] VR[x][c] + R_i[r][y] VR[y][c] + R_i[r][z] VR[z][c], 8)   M18, 2^-24
    B_ir  = m_irx,  C_ir = m_iry
    A_ir  = wrap(rnd(VF m_irz - VCX m_irx - VCY m_iry, 8), 40)                      E

A ground view (mode 1) has rows in 2^-22 mm::

    D_i  = (GO_x - 256 P_ix, GO_y - 256 P_iy, -256 P_iz)                           2^-8 mm
    B_ir = wrap(rnd(R_i[r][x] GC_x + R_i[r][y] GC_y, 2), 40)                        E
    C_ir = wrap(rnd(R_i[r][x] GR_x + R_i[r][y] GR_y, 2), 40)                        E
    A_ir = wrap(rnd(R_i[r][x] D_ix + R_i[r][y] D_iy + R_i[r][z] D_iz, 2), 40)       E

A panorama (mode 2) has no frame terms for its rows. The engine also forms
``rec(max(FL_i, 1))`` of every camera (see "Angular term") and, for a ground
view, the step length ``S`` (see "Minification").

At the start of line ``y`` the engine forms the line's values from the frame
terms and the line number, never by adding line after line, so rounding
cannot build up over a frame::

    A_ir(y) = wrap(A_ir + y C_ir, 40)                                              E, perspective and ground
    G_i(y)  = (sat(D_ix + y GR_x, 25), sat(D_iy + y GR_y, 25), D_iz)              E, ground, 2^-8 mm
    T(y)    = sat(PS + y PSS, 24)                                                   panorama, s4.20
    E_ir(y) = R_i[r][z] T(y)                                                        E, panorama, 2^-36

``G_i(y)`` is the ground point at the start of the line seen from camera
``i`` and is an operand of the length terms. It stays below 2^23.3 in the
supported ranges. A legal row step far outside them (32.8 m gives ``y GR``
near 2^33) would overflow the 25-bit engine operand, so it is saturated.

For a panorama it also forms the line's length ``L`` and pitch ``delta``
(see "Lengths" and "Minification").

Pixel rows
----------

In perspective and ground views each row is kept by one 40-bit adder along
the line. ``Q_ir(0, y) = A_ir(y)`` and ``Q_ir(x + 1, y) = wrap(Q_ir(x, y) +
B_ir, 40)``, which equals ``wrap(A_ir + y C_ir + x B_ir, 40)``. Four cameras
take 12 adders and no multiplier.

A panorama ray is ``W = (4 C, 4 S, T)`` in 2^-20, with ``C`` and ``S`` the
cosine and sine of the azimuth, and it is not linear along the line.

Panorama azimuth
~~~~~~~~~~~~~~~~

The azimuth is ``A = (PA + x PAS) mod 2^24`` in turns, exact. Its top two
bits are the quadrant ``q`` and the other 22 bits the position ``p`` in the
quadrant. The ``sine`` table (rising, 512 intervals) gives::

    sinq(p) = min(rnd(B_j + rnd(D_j (p & 8191), 13), 4), 2^18 - 1),  j = p >> 13   M18, u0.18
    s = sinq(p),  c = sinq(2^22 - p),  sinq(2^22) = 2^18 - 1

``(C, S)`` is ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for
``q`` = 0, 1, 2, 3. The two values are read from two copies of the table.
``C`` and ``S`` are carried as an unsigned magnitude and a sign, so they
enter the multipliers as 18-bit unsigned operands. The rows are::

    Q_ir = wrap(4 (R_i[r][x] C + R_i[r][y] S) + E_ir(y), 40)                        M18 x 2, 2^-36

The z rows of the four cameras take 8 products a pixel. The x and y rows
are needed only for a projected camera and take 4 products a projection.

Widths
~~~~~~

A row holds the camera ray scaled by its unit. The largest ray in the
supported ranges (see "Supported ranges") gives the width.

.. list-table::
   :header-rows: 1

   * - View
     - Largest ray
     - Largest row
     - Margin below 2^39
   * - Perspective
     - ``(1919, 1079, 4000)`` output pixels, 4,566 px
     - 2^36.2
     - 7.2
   * - Ground
     - 30 m plus 8.5 m of camera offset across, 4 m up, 38.7 m
     - 2^37.2
     - 3.4
   * - Panorama
     - ``(cos, sin, 2)``, length 2.24
     - 2^37.2
     - 3.6

The composed rotation of a perspective view and the encoded camera rotation
keep every row norm within 2^-15 of one, which does not change these
figures. No row wraps in the supported ranges. Outside them a row wraps
modulo 2^40, and the result is defined but carries no accuracy.

Lengths
-------

The squared ray lengths feed the ranking keys and the minification pitch.
The projection does not use them. They are exact.

.. list-table::
   :header-rows: 1

   * - View
     - ``L``
     - Unit
     - Width
   * - Perspective
     - ``(256 x - VCX)^2 + (256 y - VCY)^2 + VF^2``, one for all cameras
     - 2^-16 px^2
     - 42 bits, each term below 2^40, never wraps
   * - Ground
     - ``L_i = |GO + x GC + y GR - 256 P_i|^2`` with the ground point at
       ``z = 0``, one per camera
     - 2^-16 mm^2
     - 48 bits, saturates at 2^48 - 1, at most 2^46.5 in the supported
       ranges (margin 2.9)
   * - Panorama
     - ``2^40 + T(y)^2``, one for all cameras, per line
     - 2^-40
     - 47 bits, never wraps

The perspective and ground lengths are quadratics in ``x`` kept by forward
differences along the line. A perspective line starts from ``(256 y -
VCY)^2 + VCX^2 + VF^2`` with first difference ``2^16 - 512 VCX``, and the
second difference is ``2^17``. A ground line starts, for every camera, from
``|G_i(y)|^2`` with first difference ``2 G_i(y) . (GC_x, GC_y, 0) +
|GC|^2``, both formed by the engine, and the second difference is
``2 |GC|^2``. The ground length is therefore::

    L_i = min(|G_i(y) + x (GC_x, GC_y, 0)|^2, 2^48 - 1)

The forward differences give exactly this value for every register value
when the length accumulator has 50 bits and the difference accumulator 51
bits (signed), and both hold once the length reaches 2^48 with a
non-negative difference, because the length only grows from there to the
end of the line. The length accumulators are the only ones wider than 40
bits.

Ranking
-------

Cameras are ranked by ``key_i = Z_i / |W_i|``, an estimate of the cosine of
the off-axis angle, with ``Z_i = Q_iz(x, y)`` the camera's z row and
``|W_i|`` the length of its ray. In perspective and panorama views every
camera has the same length, and in the ground view each camera has its own,
so raw z is never compared.

The inverse root of ``L`` comes from the ``key_rsqrt`` table (falling, 256
intervals over ``[1, 4)``) after an even shift ``e``::

    e  = (bits(L) - 1) & ~1,  M = L >> (e - 24)          (a left shift for e < 24), 2^24 <= M < 2^26
    j  = (M - 2^24) >> 17,  f = (M >> 7) & 1023           M < 2^25
    j  = 128 + ((M - 2^25) >> 18),  f = (M >> 8) & 1023   M >= 2^25
    rk = B_j - rnd(D_j f, 10)                                                      T

so that ``1 / sqrt(L) = rk 2^(-17 - e/2)`` within 1.8e-5. The key scales
``Z`` by the same exponent::

    z   = sat(rnd(Z, e/2 + U - 16), 18)                  U = 14 (ground), 16 (perspective, panorama)
    key = clamp(rnd(z rk, 17), -2^16, 2^16)                                         M18, s1.16

``U`` is the difference between the units of ``Z`` and ``sqrt(L)``. The
enabled cameras with ``L > 0`` are sorted by decreasing key, and equal keys
keep the lower camera index first. A camera with ``L = 0`` takes no part.

The ranking angles of the nearest three cameras come from the ``acos``
table (falling, 128 intervals over ``[-1/8, 7/8)`` and 256 over
``[7/8, 1]``)::

    key' = max(key, -2^13)
    j = (key' + 2^13) >> 9,  f = (key' + 2^13) & 511,  theta = B_j - rnd(D_j f, 9)   key' < 57344
    j = 128 + ((key' - 57344) >> 5),  f = key' & 31,  theta = B_j - rnd(D_j f, 5)    otherwise

``theta`` is u2.16 radians and ``key = 2^16`` gives 0. The ranking angle
drives the weights, the field limit and the cut. The coordinates come from
the projection, which has its own angle. The slope of the arc cosine is
unbounded at 1, so the table is coarse near a camera axis. Evaluated over
every key, it is within 6.6e-5 rad of the arc cosine from 5 to 95 degrees,
1.5e-4 rad from 3 to 5 degrees and 0.0078 rad below 3 degrees. An
ANGLE_MIN of 5 degrees or more hides the last from the angular term, but
``theta_1 + BLEND_BAND`` still moves by it, so the weight bounds under
"Verification" hold only for ``theta_1`` of 3 degrees or more. With two
cameras 10.8 degrees apart, BLEND_BAND 10 degrees and ANGLE_MIN 5 degrees,
the nearest camera's share at ``theta_1`` = 0.8 degrees (``theta_2`` = 10
degrees) is 1,986 against 1,916 from the double mapping, 70/2048 off, and
the worst over 0.8 to 3 degrees is 71/2048 (``geometry_weights`` at
d8705bd). From 3 to 5 degrees the same sweep stays within 1.3/2048. A finer
``acos`` table near the axis is the fix and has not been made, because the
table format is kept as it is for the RTL now being written. Keys below -1/8 (angles beyond
97.2 degrees) read -1/8, and no accuracy is promised there, which lies
beyond the largest supported FIELD_LIMIT.

Projection
----------

The projection takes camera ``i`` and its three rows ``Q = (Q_x, Q_y,
Q_z)`` and gives the source coordinates, the coverage and the lens term
after a fixed latency. It divides by neither the ray length nor the
off-axis angle. The off-axis angle ``a`` enters only through the two smooth
functions ``a^2`` and ``a / sin a`` of its cosine, and the polynomial is
evaluated as ``r / a``, so the form needs no azimuth and stays well
conditioned on the camera axis::

    u = CX + FX (Q_x / |Q|) (a / sin a) (r / a)

Normalization
~~~~~~~~~~~~~

The rows are block-normalized to 18-bit magnitudes, and their signs are
kept apart::

    n   = bits(max(|Q_x|, |Q_y|, |Q_z|)) - 18
    N_r = min(rnd(|Q_r|, n), 2^18 - 1)                   (a left shift for n < 0)

A zero ray gives no projection. It is not covered and has ``u = v = 0`` and
lens 0.

Inverse root and cosine
~~~~~~~~~~~~~~~~~~~~~~~

``L = N_x^2 + N_y^2 + N_z^2`` (M18 x 3, exact) lies in ``[2^34, 3 2^36)``.
Its inverse root comes from the ``rsqrt`` table (falling, 256 intervals
over ``[1, 2)`` and 256 over ``[2, 4)``)::

    e  = 36 if L >= 2^36, else 34,  m = L >> (e - 34)                              2^34 <= m < 2^36
    j  = (m - 2^34) >> 26,  f = (m >> 8) & (2^18 - 1)                              m < 2^35
    j  = 256 + ((m - 2^35) >> 27),  f = (m >> 9) & (2^18 - 1)                       m >= 2^35
    rs = min(rnd(B_j - rnd(D_j f, 18), 3), 2^18 - 1)                               M18, u0.18
    c  = min(rnd(N_z rs, e/2 - 2), 2^20),  negated if Q_z < 0                      M18, s1.20

so that ``1 / |N| = rs 2^(-18 - e/2)``, and ``c`` is the cosine of the
off-axis angle.

Angle functions
~~~~~~~~~~~~~~~

The ``angle_square`` and ``angle_over_sine`` tables (falling, 160 intervals
over ``[-1/8, 1/2)`` and 64 over ``[1/2, 1]``, one closing pair each) are
read at the same place::

    p = max(c + 2^17, 0)
    j = p >> 12,  f = p & 4095                                                      p < 5 2^17
    j = 160 + ((p - 5 2^17) >> 13),  f = (p >> 1) & 4095                            p >= 5 2^17
    b = min(rnd(B_j - rnd(D_j f, 12), 2), 2^18 - 1)          angle_square           M18, u0.18, a^2 / 4
    g = min(rnd(B_j - rnd(D_j f, 12), 3), 2^18 - 1)          angle_over_sine        M18, u1.17, a / sin a

Both functions are smooth at ``c = 1``. The two tables are read in the same
cycle and take one block each. A cosine below -1/8 reads ``p = 0``, so a
ray more than 97.2 degrees off axis gets coordinates without accuracy.

Polynomial
~~~~~~~~~~

``h = r / a = k1 + k3 a^2 + k5 a^4 + k7 a^6 + k9 a^8`` is evaluated in
``b = a^2 / 4`` rather than ``a^2``, because every Horner step then
multiplies the earlier rounding error by at most 0.72 instead of amplifying
it up to 2.9 times. The coefficients scale by exact shifts::

    P = sat(k9 << 10, 18)                                                           2^-18
    P = sat((k7 << 8) + rnd(b P, 18), 18)                                           M18
    P = sat((k5 << 6) + rnd(b P, 18), 18)                                           M18
    P = sat((k3 << 4) + rnd(b P, 18), 18)                                           M18
    t = sat(rnd(b P, 18), 18)                                                       M18, h - k1 in 2^-18
    h = 4 k1 + t                                                                    2^-18, 20 bits signed

``b`` is an unsigned and ``P`` a signed operand.

Lens and scale
~~~~~~~~~~~~~~

``h`` needs 19 bits for every supported lens (``h`` from 0.76 to 1.14),
but ``h - 1/2`` fits an unsigned operand, so the lens term is formed with
the half added back as a shift and ``h`` loses no bit::

    h'   = clamp(h - 2^17, 0, 2^18 - 1)
    V    = min(g h' + (g << 17), 2^36 - 1)                                          M18, 2^-35, r / sin a
    lens = min(rnd(V, 18), 2^18 - 1)                                                u1.17
    k, s = norm(rs V)                                                               M36
    u    = CX + sign_x rnd(N_x (FX k), 53 + e/2 - s)                               M18, M36, s12.8
    v    = CY + sign_y rnd(N_y (FY k), 53 + e/2 - s)                               M18, M36

``norm(P)`` takes ``s = max(bits(P) - 18, 0)`` and ``k = rnd(P, s)``, and
where the rounding reaches ``2^18`` it gives ``k = 2^17`` and ``s + 1``.
``sign_x`` is -1 where ``Q_x < 0`` and +1 otherwise, and ``sign_y`` follows
``Q_y``. The products ``FX k`` and ``FY k`` stay whole (36 bits), and ``V``
is not rounded before ``rs V``, so ``k`` is the only rounding between the
tables and the output. Each 18-bit rounding of a normalized value costs up
to 2^-18 of the radius, 0.0027 px at the 704 px half-width of the frame, and
the three wide products that remove two such roundings cost three
multipliers.

A result outside the 21-bit range is saturated and the camera does not
cover the sample. Otherwise coverage follows the window rule of the tile
cache: with ``c = u >> 9`` and ``q = v >> 8``, the camera covers the sample
only if ``c >= 1``, ``c + 2 <= W/2 - 1``, ``q >= 1`` and ``q + 2 <= H - 1``.
The field limit is applied by the weights, not here.

Module
~~~~~~

The projection is the module ``svm_projection`` with the parameters
``CAMERA_WIDTH`` (1280), ``CAMERA_HEIGHT`` (800) and ``TABLES``, the folder
of the memory images. It is free running, accepts one ray every cycle and
has no stall input, and its latency is the constant
``svm_projection_pkg::LATENCY``. The front end issues a ray only while the
output queue has room for every ray in flight, so no stall enable fans out
across the pipeline. Both instances take one projection every cycle, and
the 720p instance is not folded. A folded 720p pipeline (one projection
every second cycle) would spend 2 x (1,280 + 1,280) = 5,120 of the 5,556
cycles of a full-seam line at SECOND_CAP 1,280 and leave 7.8%, below the
10% stall margin, so such a variant must limit SECOND_CAP to 1,200 or less
(4,960 cycles, 10.7% left). The model function ``project_rows()`` gives the same result from the same
inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1
     - clk_mem and its reset
   * - ``cameras``
     - in
     - ``camera_registers_t`` x 4
     - camera registers, stable for the frame
   * - ``in_valid``
     - in
     - 1
     - a ray is presented
   * - ``in_camera``
     - in
     - 2
     - camera ``i``
   * - ``in_q``
     - in
     - 40 x 3, signed
     - rows ``Q_x``, ``Q_y``, ``Q_z``
   * - ``out_valid``
     - out
     - 1
     - result of the ray presented ``LATENCY`` cycles earlier
   * - ``out_u``, ``out_v``
     - out
     - 21, signed
     - ``u`` and ``v``, s12.8
   * - ``out_covered``
     - out
     - 1
     - range and window rule met
   * - ``out_lens``
     - out
     - 18
     - ``lens``, u1.17

Options weighed
~~~~~~~~~~~~~~~

Three forms of the projection were weighed against the ceiling of the unit
(11,000 logic cells, 8 EBR and 44 MULT18X18D).

.. list-table::
   :header-rows: 1

   * - Form
     - Cost
     - Outcome
   * - Three 22-iteration CORDICs for the azimuth, the off-axis angle and
       the replay, the arithmetic before this one
     - 8,492 logic cells, 6,031 FF and 11 MULT18X18D measured alone (camera
       projection timing record, run 6)
     - about three quarters of the unit's logic ceiling for one part of it
   * - The same CORDICs cut to 18 iterations with two guard bits
     - still several thousand logic cells by estimate, 0.0144 px worst
       error in a trial on 16 corner and 40 random calibrations
     - leaves too little of the error budget for the other stages
   * - Tables and multipliers (this arithmetic)
     - 20 MULT18X18D, 3 EBR and an estimated 1,500 logic cells
     - chosen

Weights
-------

Angular term
~~~~~~~~~~~~

With ``theta_1`` the nearest camera's ranking angle and ``theta_3`` that of
the third-nearest enabled camera (``2^20`` if fewer than three are
enabled), camera ``i`` of the nearest two has::

    cut_i = min(theta_1 + BLEND_BAND, theta_3, FL_i)
    g_i   = max(theta_i, ANGLE_MIN, 1)
    raw_i = max(rec(g_i) - rec(cut_i), 0)   if g_i < cut_i,   else 0
    raw_1 = max(raw_1, 1)                   if theta_1 < FL_1

A BLEND_BAND of 0, a BLEND_BAND below ANGLE_MIN near a camera axis and a
triple point (``theta_1 = theta_2 = theta_3``) all put the cut at or below
``g_1``, and without the last line every weight would be zero there. The
floor of one LSB sends the nearest camera alone in these cases. It applies
only where ``raw_1`` would be zero, and because ``theta_2 >= theta_1`` the
second camera's ``raw`` is then zero as well unless ANGLE_MIN is at or
above ``FL_1``, so the share does not step. Note that ``W_1 = (1 m_1) >>
8`` is zero once ``m_1`` falls below 256, so where the floor applies the
nearest camera is dropped at 1.75:1 instead of fading out by 2:1.

``rec`` is monotone non-increasing, so ``rec(cut_i) = max(rec(max(min(theta_1
+ BLEND_BAND, theta_3), 1)), rec(max(FL_i, 1)))``, the second term a frame
constant, and a pixel needs three reciprocals (two angles and one cut). The
floor of 1 only keeps the argument valid, because a cut below 1 gives
``raw = 0`` anyway.
``rec`` is ``2^32 / g`` from the ``reciprocal`` table (falling, 128
intervals over ``[1, 2)``). With ``s = 18 - bits(g)`` and ``m = g << s`` (a
right shift for negative ``s``, floor)::

    j = (m - 2^17) >> 10
    w = B_j - rnd(D_j (m & 1023), 10)                                               T
    rec = w << (s - 2)   if s >= 2,   else w >> (2 - s)

The ANGLE_MIN clamp and the floor of one LSB keep the reciprocal finite on
a camera axis. The weight-group tables (``key_rsqrt``, ``acos`` and
``reciprocal``) are continuous at their interval ends, so every camera's
term is a continuous, piecewise linear function of its key, and ``cut``
follows ``theta_1`` and ``theta_3``. The weight is therefore continuous
across the band edge and where the second and third cameras swap, up to
the quantization of the tables.

Minification
~~~~~~~~~~~~

The local minification of a camera is the analytic bound
``M = F lens delta``. ``F = max(FX, FY)`` is the camera's scale, ``lens`` is
the projection's ``r / sin a``, the largest source scale of the lens (the
tangential scale, which is not below the radial scale ``dr/da`` for the
supported lenses), and ``delta`` is the angular pitch of the output grid in
radians per output pixel. No state from earlier pixels or lines is used, so
the first pixel of a line is not a special case.

.. list-table::
   :header-rows: 1

   * - View
     - ``delta`` (2^-20 rad, at most ``2^18 - 1``)
   * - Perspective
     - ``1 / |W|``, formed as ``rnd(rk, e/2 - 11)`` from the key's inverse
       root
   * - Ground
     - ``S / |W_i|``, formed as ``rnd(S rk_i, e_i/2 - 3)`` (M18) with the camera's
       inverse root and ``S = min(isqrt(max(GC_x^2 + GC_y^2, GR_x^2 +
       GR_y^2)), 2^18 - 1)`` per frame
   * - Panorama
     - per line, from the inverse root of ``2^40 + T^2``, as
       ``rho = rnd(rk, e/2 - 20)``, ``col = rnd(|PAS| two_pi_q16, 20)``,
       ``row = rnd(|PSS| rho, 17)``, ``delta = rnd(rho max(col, row), 17)``
       (all E)

``rho`` is the cosine of the line's slope in 2^-17 and ``two_pi_q16 =
411775``. The unit of 2^-20 rad lets ``delta`` reach 0.25 rad per output
pixel, which the short simulation configuration needs, because its coarse
output grid has ten times the angular pitch of a full-size view. Then::

    per = min(rnd(F delta, 16), 2^18 - 1)                                           M18, 2^-12
    M   = rnd(lens per, 17)                                                         M18, 2^-12
    m   = 256 if M <= 7168,  0 if M >= 8192,  else (8192 - M) >> 2                  u1.8

``M`` is an upper bound. It is exact for a tangential step, and it
overstates the minification of a ground step seen at a grazing angle, so a
ground view can lose a camera's weight somewhat before the true 2:1 point.

Combination
~~~~~~~~~~~

A camera's weight is ``W_i = (raw_i m_i) >> 8`` (T) if the projection covers
the sample and 0 otherwise. With ``W_1`` and ``W_2`` for the nearest and
second camera and ``T = W_1 + W_2``, the nearest camera's share is
``w = (2048 W_1 + (T >> 1)) / T`` (integer division, 12 quotient bits).

Pixel kinds
-----------

The pixel is decided in this order:

1. A disabled view (VIEW_MODE enable clear, or mode 3) sends the substitute
   value and counts nothing.
2. With no enabled camera of non-zero length the pixel is substituted and
   counted in VIEW_SUBSTITUTED.
3. The nearest camera is found among the enabled cameras whatever their
   link state. If it is dropped, the pixel is gray (KIND_GRAY, counted in
   VIEW_GRAY) and no projection is made.
4. The nearest camera is projected. The second-ranked camera is a candidate
   only if it is not dropped and its ``raw`` is above zero. A candidate is
   projected if fewer than SECOND_CAP second projections were made on this
   line. Otherwise the pixel is counted in VIEW_CAPPED and the nearest
   camera is used alone.
5. If both weights are zero the pixel is substituted and counted. If only
   one is above zero, that camera is sent alone with weight 2048. Otherwise
   the nearest camera is sent first with ``w`` and the second with
   ``2048 - w``, and a share of 0 or 2048 sends one sample.

The cap counts second projections, since each costs a cycle, so a second
projection that finds its camera uncovered still counts against the cap.
The cap in force is the smaller of SECOND_CAP and the channel budget's clamp
of the sizing chapter, 800 in view 0 and 500 in view 1, so a larger register
value acts as the clamp.
Gray and substituted pixels carry one sample of their kind with
``u = v = 0`` and weight 2048. The model clears its counters when a lower
line number than the last one arrives, which marks a new frame. Late pixels
(KIND_LATE) depend on the raster position and are not part of this model.

Tables
------

Every table is generated by ``model/tables/gen_geometry_tables.py``, which
writes ``model/tables/geometry_tables.h`` for the model and one memory image
per table (``model/tables/geometry_<name>.mem``, one 36-bit word of nine
hexadecimal digits per line, base above step) for the RTL. Both are
committed, and ``make geometry-tables-check`` regenerates them and fails on
any difference or on a missing or extra image.

.. list-table::
   :header-rows: 1

   * - Table
     - Function
     - Points ``x_j``
     - Pairs
     - Base, step
     - Scale
   * - ``sine``
     - ``sin(pi x / 2)``, rising
     - ``j / 512``
     - 512
     - 22, 14 bits
     - 2^22
   * - ``rsqrt``
     - ``1 / sqrt(x)``
     - ``1 + j / 256``, then ``2 + (j - 256) / 128``
     - 512
     - 22, 14 bits
     - 2^21
   * - ``angle_square``
     - ``acos(x)^2 / 4``
     - ``-1/8 + j / 256``, then ``1/2 + (j - 160) / 128``
     - 225
     - 20, 14 bits
     - 2^20
   * - ``angle_over_sine``
     - ``acos(x) / sin(acos(x))``, 1 at ``x = 1``
     - as ``angle_square``
     - 225
     - 21, 14 bits
     - 2^20
   * - ``key_rsqrt``
     - ``1 / sqrt(x)``
     - ``1 + j / 128``, then ``2 + (j - 128) / 64``
     - 256
     - 18, 10 bits
     - 2^17
   * - ``acos``
     - ``acos(x)``
     - ``-1/8 + j / 128``, then ``7/8 + (j - 128) / 2048``
     - 385
     - 18, 12 bits
     - 2^16
   * - ``reciprocal``
     - ``1 / x``
     - ``1 + j / 128``
     - 128
     - 18, 10 bits
     - 2^17

Every table except ``sine`` is falling. The pair of interval ``j`` is
``B_j = rnd(S (f(x_j) - d_j))`` and ``D_j = |B_j - rnd(S (f(x_(j+1)) -
d_j))|``, where ``S`` is the scale, ``x_(j+1)`` the next point (the end of
the segment for the last interval of a segment) and ``rnd`` of a real value
``floor(value + 0.5)`` in double precision. The tables of the coordinate
path (``sine``, ``rsqrt``, ``angle_square``, ``angle_over_sine``) lower the
chord by half its deviation at the midpoint, ``d_j = ((f(x_j) +
f(x_(j+1))) / 2 - f((x_j + x_(j+1)) / 2)) / 2``, which halves the
interpolation error but leaves steps of a few units between neighbouring
intervals. The weight-group tables take ``d_j = 0`` and are continuous.
``angle_square``, ``angle_over_sine`` and ``acos`` end with a closing pair
``(rnd(S f(1)), 0)`` that is read at ``x = 1``. The generator also writes
``two_pi_q16``.

Supported ranges
----------------

The coordinate accuracy holds for the following settings. The weights and
kinds are defined for every register value, and no operand leaves its range
for any of them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - Camera frame
     - 1280 x 800
   * - Output view
     - up to 1920 x 1080
   * - Off-axis angle of a covered sample
     - up to 95 degrees (field up to 190 degrees), CAM_FIELD_LIMIT at most 1.658 rad
   * - Lens
     - ``s (r_d + beta (r_s - r_d))`` with ``r_d = a`` (equidistant), ``r_s`` the series of ``2 sin(a/2)`` to ``a^9`` (equisolid), ``0 <= beta <= 1``, ``0.9 <= s <= 1.1``, plus offsets of up to 0.01, 0.001, 1e-4 and 2e-5 on k3, k5, k7 and k9
   * - FX, FY
     - 256 to 768 source pixels per unit radius, independently
   * - CX, CY
     - 576 to 704 and 336 to 464
   * - Camera rotation
     - any orientation
   * - Camera position
     - x and y within 6 m, z from 0.5 to 4 m
   * - Perspective
     - VF 200 to 4000 output pixels, principal point anywhere in the view, any VIEW_ROTATION
   * - Ground
     - step length 2 to 50 mm per output pixel, any direction, every ground point within 30 m of the vehicle origin
   * - Panorama
     - any PA, 0.25 to 1.5 turns across 1920 columns, slopes between -2 and 2
   * - Minification
     - up to 2:1 locally (the weight is zero beyond)

Three formats of the projection bound the lens family. ``h'`` must fit its
18 unsigned bits, so ``h = r / a`` must lie between 0.5 and 1.5. ``V`` must
stay below 2^36, that is ``h (a / sin a) < 2``, which allows ``h`` up to
1.20 at 95 degrees (``a / sin a`` = 1.664). Every Horner partial sum ``P``
and the tail ``t`` must stay within 1/2 in magnitude (18 signed bits in
2^-18), which bounds ``4 k3``, ``16 k5``, ``64 k7`` and ``256 k9`` and the
sums formed from them. Over the supported lenses and angles ``h`` lies from
0.76 to 1.14, ``h (a / sin a)`` reaches 1.89 and the partial sums reach
0.23 (real-valued evaluation of the family on a grid, outside the test
suite). A register value outside these ranges saturates at the format and
gives a defined result without accuracy.

Error budget
------------

The errors of the stages add, so the limit of 1/16 source pixel is shared
out between them, and the shares keep 46% of it in reserve. A stage's
error is measured from that stage's own fixed-point input, and an angular
error is converted to source pixels with the local scale
``F max(|dr/da|, r / sin a)``. The measured figures come from
``build/geometry/geometry_accuracy`` run by ``make geometry-test`` at commit
eace93e (64 corner and 200 random calibrations with seed 20261220, each
with a perspective, a ground and a panorama view, 7 lines of 1920 pixels
per view, 9.0 million covered samples).

.. list-table::
   :header-rows: 1

   * - Stage
     - Error source
     - Share (px)
     - Measured worst (px)
     - Margin (px)
   * - Ray
     - panorama ``sine`` table (the perspective and ground rows are formed
       without a ray)
     - 0.004
     - 0.0029
     - 0.0011
   * - Rotation and normalization
     - composed rotation and frame terms, 18-bit block normalization
     - 0.008
     - 0.0060
     - 0.0020
   * - Angle
     - ``rs``, ``c``, ``a^2 / 4`` and ``a / sin a``
     - 0.010
     - 0.0059
     - 0.0041
   * - Polynomial
     - Horner rounding in 2^-18
     - 0.006
     - 0.0033
     - 0.0027
   * - Scale
     - rounding of ``k`` and of the output to 1/256 px
     - 0.006
     - 0.0044
     - 0.0016
   * - Total
     - shares add to 0.034
     - 0.0625
     - 0.0105
     - 0.0520

The worst total error was 0.0105 px, in a panorama view of random
calibration 122 at pixel (1135, 899), camera 3. The worst figures of the
stages come from different samples, so they do not add up to the total.
The projection alone, fed with exact rows of 21 to 40 bits at off-axis
angles up to 95 degrees on 264 calibrations, stayed within 0.0094 px over
3.6 million covered rays (``projection_accuracy``, same run).

Resources
---------

A pixel takes one ranking a cycle and each projection takes a cycle, so the
per-pixel and the per-projection groups each need their own multipliers.
Line and frame terms are formed by the setup engine in blanking. The
groups marked T are short enough for LUT multipliers (a 9 or 10-bit
position by a 10 to 12-bit step, and the 9-bit factor of the weight), and
the totals count them there.

.. list-table::
   :header-rows: 1

   * - Group
     - Perspective
     - Ground
     - Panorama
   * - Sine interpolation
     - 0
     - 0
     - 2
   * - Camera z rows, four cameras
     - 0
     - 0
     - 8
   * - Projected camera's x and y rows
     - 0
     - 0
     - 4
   * - Key inverse root (T)
     - 1
     - 4
     - 0 (per line)
   * - Key products
     - 4
     - 4
     - 4
   * - Arc cosine, nearest three (T)
     - 3
     - 3
     - 3
   * - Projection (squares 3, table reads 3, cosine 1, Horner 4, lens 1,
       ``rs V`` 2, ``FX k`` and ``FY k`` 2, coordinates 4)
     - 20
     - 20
     - 20
   * - Minification (ground pitch, ``F delta``, ``lens per``)
     - 2
     - 3
     - 2
   * - Reciprocal, three (T)
     - 3
     - 3
     - 3
   * - Weight times factor (T)
     - 2
     - 2
     - 2
   * - MULT18X18D with the T groups in LUTs
     - 26
     - 27
     - 40

The panorama is the busiest view type with 40 of the ceiling of 44. With
its eight T products in MULT18X18D it would need 48, so at least four of
them must be LUT multipliers. A unit that keeps the panorama's 14 products
apart from those of the other view types needs 41 with every T group in
LUTs.

Every table read in a cycle takes one EBR (see "Rounding and operands"),
and the queues sit in LUT RAM.

.. list-table::
   :header-rows: 1

   * - Table
     - Words
     - EBR, perspective
     - Ground
     - Panorama
   * - ``sine``
     - 512
     - 0
     - 0
     - 2
   * - ``rsqrt``
     - 512
     - 1
     - 1
     - 1
   * - ``angle_square``
     - 225
     - 1
     - 1
     - 1
   * - ``angle_over_sine``
     - 225
     - 1
     - 1
     - 1
   * - ``key_rsqrt``
     - 256
     - 1
     - 4
     - 0 (one read a line)
   * - ``acos``
     - 385
     - 3
     - 3
     - 3
   * - ``reciprocal``, three copies in distributed ROM
     - 128
     - 0
     - 0
     - 0
   * - Total
     -
     - 7
     - 10
     - 8

The panorama's figure assumes that its one ``key_rsqrt`` read a line is
made in horizontal blanking from a block shared with ``angle_square``
(481 words together). The ground view needs 10 EBR, above the ceiling of 8.
The panorama is at the ceiling and the perspective view is one under it.
One unit serves whichever view type VIEW_MODE selects, and the full
``sine`` blocks cannot hold another table, so the unit as specified needs
12 EBR: the ten blocks that a ground pixel reads and the two ``sine``
copies. The geometry unit therefore does not meet its EBR ceiling with this
arithmetic. This is open, and the arithmetic has not been changed for it.

The logic cell figure of the projection (about 1,500) and of the whole unit
are estimates. Neither has been synthesized with this arithmetic.

Verification
------------

``make geometry-test`` (from the fragment ``model/geometry/geometry.mk``)
runs six checks:

- ``projection_accuracy`` (``model/geometry/projection_test.cpp``) runs
  the projection alone on 264 calibrations and fails if a covered ray is
  more than 0.030 px off (the shares of the projection's stages), if the ``acos`` table is more than 1e-4 rad off from
  5 to 95 degrees, if the ``reciprocal`` or ``key_rsqrt`` table is more
  than 2^-15 off, or if the ``sine`` table is more than 2^-18 off. It also
  feeds 300 random full-range register sets and rows of every width through
  the projection, and the same register sets through the frame setup, the
  line terms and the pixel path on lines 0, 359, 718 and 1079. Every fourth
  set has the ground origin and steps, the panorama steps and slope and the
  focal length at the ends of their fields. It fails if an operand leaves
  its range. A build with one corrupted ``acos`` pair made it fail at
  eace93e, and a build without the saturation of ``G_i(y)`` stopped on a
  setup engine operand.
- ``projection_accuracy --self-test`` plants the angle fault and passes only
  if the check fails.
- ``geometry_accuracy`` compares every covered sample with the double
  mapping and fails if any coordinate is more than 1/16 px off, or if a view
  type produced no covered sample. It prints the worst case with its
  calibration and pixel, and the worst error of every stage.
- ``geometry_accuracy --self-test`` plants a fault in each stage (ray,
  rotation, angle, polynomial, scale) and passes only if the accuracy check
  fails on every one of them.
- ``geometry_weights`` checks the weight rules against the double mapping
  and for continuity.
- ``tests/cases/review_model.sh`` judges the directed points of design
  review cases R9, S1 and S2 (register sets in ``tests/cases/review/``) on
  the model's own samples, with the options and bounds of the geometry unit
  test. It passes only if every expectation of the pass cases is met and
  every case meant to be unmet is reported unmet, and it fails if a
  committed register set differs from what ``tests/cases/review_points.cpp``
  writes. With the model of eace93e all 35 of its checks passed and no
  register set changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - Measured
   * - Ground ranking, front camera at (5, 0, 2) m facing +x, left camera at (-3, 2, 2) m facing +y, ground point (7, 4.5, 0) m
     - front camera nearest (67.9 against 76.2 degrees), gray when it is dropped
     - pass
   * - Seam band, panorama across two cameras 90 degrees apart
     - step 24/2048 between neighbours, 8/2048 from double
     - 6 and 0.7
   * - 2:1 limit, weight fading between 1.75:1 and 2:1
     - step 40/2048, 12/2048 from double, zero beyond 2:1
     - 8 and 2.3
   * - Camera axis, ANGLE_MIN 5 degrees and 0
     - principal point, weight 2048, no step
     - pass
   * - Second and third camera swap
     - step 24/2048, 8/2048 from double
     - 17 and 1.3
   * - SECOND_CAP of 100 on a 431-pixel seam line
     - 100 second samples, 331 capped, cap restarts per line
     - pass
   * - Dropped second camera
     - never blended, its own area gray and counted
     - pass
   * - Nearest camera alone: BLEND_BAND 0 across the panorama seam, BLEND_BAND
       2 degrees with ANGLE_MIN 5 degrees across a camera axis, and a triple
       point of cameras on the x, y and z axes (54.7 degrees each)
     - every pixel fetched from the nearest camera alone with weight 2048
     - pass

The measured figures are from the same run at eace93e. The row for the
nearest camera alone is from ``make geometry-test`` at 4e81140, which gave
the same figures for the other rows, passed all six checks and left the
worst coordinate errors of every stage unchanged. A weight step at the
frame edge is not covered by these bounds. The coverage rule drops a
camera's weight to zero where its window leaves the frame, so a seam that
reaches a frame edge steps there. This follows the coverage rule.

Resampling and blending
=======================

Each view has one resampler and seam blender. It takes one window a clk_mem
cycle from the tile cache, filters it bicubically into one luma and one chroma
value, and blends the two samples of a seam pixel into the output pixel. The
arithmetic below is exact. The C++ model (``model/resample/resample.cpp``)
implements it and is the reference that the RTL must match bit for bit.

Kernel and phases
-----------------

The filter is the Catmull-Rom cubic, the Keys kernel with a = -0.5, applied
separably with four taps in each direction. For a fraction t in [0, 1] the tap
weights at offsets -1, 0, 1 and 2 are:

.. math::

   w_{-1} = \tfrac{1}{2}(-t^3 + 2t^2 - t), \quad
   w_{0} = \tfrac{1}{2}(3t^3 - 5t^2 + 2), \quad
   w_{1} = \tfrac{1}{2}(-3t^3 + 4t^2 + t), \quad
   w_{2} = \tfrac{1}{2}(t^3 - t^2)

The fraction is quantized to 65 phases, 0 to 64, with phase k standing for
t = k/64. Phase 64 is the next source sample exactly (taps 0, 0, 1024, 0), so
the rounding of the fraction never moves the window, which stays where the
tile cache placed it. Source coordinates are s12.8 (``u`` for the column,
``v`` for the row). The phases are taken as follows.

=================  ==============================  =============================
Pass               Fraction                        Phase
=================  ==============================  =============================
Vertical           v[7:0], in rows                 (v[7:0] + 2) >> 2
Horizontal luma    u[7:0], in pixels               (u[7:0] + 2) >> 2
Horizontal chroma  u[8:0], in chroma words         (u[8:0] + 4) >> 3
=================  ==============================  =============================

Chroma is sited at the even pixel of each word, so the chroma coordinate is
u / 2 and its fraction has nine bits. Luma and chroma share the vertical phase
because 4:2:2 chroma has full vertical resolution. The largest position error
from the phase step is 1/128 of a sample.

Coefficient table
-----------------

Coefficients are signed with 10 fraction bits (s2.10, 12 bits, 1024 = 1.0).
Every phase sums to exactly 1024, so a flat field passes unchanged at every
phase, and phase 64 - k is phase k in reverse tap order. The table is built
from the exact rational weights as follows:

1. The outer taps (offsets -1 and 2) are 1024 w rounded to the nearest
   integer, halves away from zero.
2. The inner taps share the rest, R = 1024 minus the outer taps. Their
   difference D is the integer of the same parity as R that is nearest to
   1024 (w0 - w1), ties away from zero, and the taps are (R + D) / 2 and
   (R - D) / 2.

The rule is symmetric, so the mirror property holds without adjustment.
``model/resample/gen_bicubic.py`` writes ``bicubic_table.h`` for the model and
``bicubic_table.mem`` for ``$readmemh`` (one phase a line, taps -1 to 2 as
12-bit two's complement), and ``--check`` fails if either committed file
differs from what it would write. A few rows:

=====  ======  =====  =====  =====
Phase  Tap -1  Tap 0  Tap 1  Tap 2
=====  ======  =====  =====  =====
0      0       1024   0      0
1      -8      1023   9      0
16     -72     888    232    -24
21     -76     803    334    -37
32     -64     576    576    -64
=====  ======  =====  =====  =====

Taps and window
---------------

For a sample at (u, v), with p = u >> 8, q = v >> 8 and c = u >> 9 (arithmetic
shifts, so floor), the luma taps are pixels p - 1 to p + 2 of rows q - 1 to
q + 2, and the chroma taps are words c - 1 to c + 2 of the same rows. The
chroma component is U (byte 1 of the word) on an even output column and V
(byte 3) on an odd one, so one sample filters only the component its output
pixel carries. All taps lie inside the window of words c - 1 to c + 2 that
the tile cache delivers, because p is 2c or 2c + 1. Geometry never issues a
sample whose window leaves the camera frame, so the resampler has no edge
handling.

Filter arithmetic
-----------------

The vertical pass runs first, on four luma columns and four chroma columns,
and the horizontal pass then combines the four column results of each. All
shifts are arithmetic, so a negative sum rounds half up like a positive one.

==========================  =====================================  ======================
Step                        Operation                              Range and width
==========================  =====================================  ======================
Source sample d             byte from the window                   0 to 255, u8
Vertical sum S              sum of h_v[i] d[i], i = 0 to 3         -32,640 to 293,760, s20
Column result V             (S + 32) >> 6, 4 fraction bits         -510 to 4,590, s14
Horizontal sum T            sum of h_h[j] V[j] + 8,192             -1,166,848 to 5,361,152, s24
Sample value                T >> 14, clamped to 0 to 255           u8
==========================  =====================================  ======================

The column result is not clamped, because clamping between the passes would
make the result depend on the filter order. The final clamp is needed because
the negative lobes ring past the input range on a step edge. The ranges are
the worst case over the table with inputs in 0 to 255, checked by the
resampler unit test.

A sample costs 32 products in the vertical pass (eight columns of four taps,
8-bit data by 12-bit coefficient) and 8 in the horizontal pass (14-bit column
result by 12-bit coefficient), 40 MULT18X18D in all at one sample a cycle.
Three table reads are needed a cycle (one vertical phase, two horizontal
phases). The table fits in LUTs, or in 33 rows when the mirror is used.

Seam blend
----------

Geometry sends the samples of one output pixel in consecutive cycles, nearest
camera first, with 12-bit weights where 2048 = 1.0. A single-camera pixel has
one sample of weight 2048. A seam pixel has two, of weights w and 2048 - w.
The blender holds the first sample and, per component, forms

.. math::

   out = (s_0 w_0 + s_1 w_1 + 1024) \gg 11

with s0 and s1 the clamped sample values. A single sample is treated as
s1 = 0 and w1 = 0, which gives s0 exactly. The weights always sum to 2048, so
the result needs no clamp. Each product is 8 by 12 bits, which takes two more
multipliers per view (42 with the filter).

Gray and substitute pixels
--------------------------

Pixels of kind gray or substitute carry no sample and are filled from the
view's registers. The colour registers hold Y in bits 23:16, Cb in 15:8 and
Cr in 7:0, and the output chroma is Cb on an even column and Cr on an odd
one.

==========  ===================================================================
Kind        Output pixel at column x of output line y
==========  ===================================================================
Substitute  SUBSTITUTE_COLOR
Gray        GRAY_COLOR, but luma GRAY_Y >> 1 where ((x + y) mod 32) < 4
==========  ===================================================================

The hatch of the marked gray runs diagonally with a period of 32 pixels, so
that a dropped camera's area is not taken for a flat gray scene.

Accuracy
--------

Catmull-Rom reproduces linear ramps exactly, so the error on a ramp comes from
the phase step and the two roundings. The resampler unit test
(``tests/model/resample_test.cpp``) bounds it at 0.55 + s / 128 output levels
for a ramp of s levels per sample, and measured 0.508, 0.523 and 0.547 on
ramps of 1 and 3 levels per pixel along a row and 2 levels per row. A flat
field of any level gives that level at every phase of all three passes, and an
integer coordinate gives the source pixel. Against a double-precision
Catmull-Rom of the unquantized camera images, the whole model stays within a
mean of 0.5 output levels of luma on the short-size scenes (see the reference
model chapter).
