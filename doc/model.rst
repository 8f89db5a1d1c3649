Reference model and scene renderer
==================================

The reference model computes both output views of one frame from a register
set and four camera frames, with the same fixed-point arithmetic as the RTL.
Geometry (``model/geometry/``) turns every output pixel into its kind and one
or two samples, the resampler and blender (``model/resample/``) turn the
samples into the output pixel, and ``model/svm_model.cpp`` runs the two views
in raster order and writes the frames and the counters. The RTL testbench
compares its frames with the model's byte for byte.

The scene renderer (``tests/cases/svm_scene.cpp``) makes the inputs. It builds
a procedural world around a haul truck with four fisheye cameras, writes each
camera's frame and the register set that describes the same calibration and
views, and renders a double-precision reference of each view for the
end-to-end test.

Building
--------

The makefile fragment ``model/model.mk`` is run from the repository root. It
includes the geometry fragment ``model/geometry/geometry.mk`` and builds its
library into the same folder. Without that fragment the model does not build.

==================  ================================================================
Target              Result
==================  ================================================================
``svm-model``       ``svm_model`` and ``svm_scene`` in ``$(BUILD)``
``svm-model-test``  coefficient table check, resampler unit test and its planted
                    error, end-to-end test on short-size scenes
``svm-model-full``  full-size scenes through the model, with run times (not in CI)
==================  ================================================================

For example ``make -f model/model.mk BUILD=build/pixel svm-model-test``. All
programs are built with ``g++ -std=c++17 -O2``.

Model program
-------------

::

   svm_model [options] REGISTERS CAMERA0 CAMERA1 CAMERA2 CAMERA3

=====================  ==========================================================
Option                 Meaning
=====================  ==========================================================
``--output DIR``       Folder for ``view0.yuv``, ``view1.yuv`` and
                       ``counters.txt`` (required)
``--config NAME``      ``full`` (cameras 1280 x 800, views 1920 x 1080 and
                       1280 x 720, the default) or ``short`` (cameras 128 x 80,
                       views 192 x 108 and 128 x 72)
``--camera-size WxH``  Camera size, a whole number of 8 x 4 blocks
``--view0-size WxH``   Size of view 0
``--view1-size WxH``   Size of view 1
``--dropped MASK``     Cameras marked dropped for this frame, bit n for camera n
``--double-geometry``  Diagnostic. Samples come from the geometry's
                       double-precision mapping rounded to s12.8, so the output
                       is not bit-exact
``--samples FILE``     Writes every fetched sample with its window and result,
                       for the resampler's unit testbench
=====================  ==========================================================

A camera file may be ``-`` when that camera is dropped or disabled
(CAM_ENABLE clear). The register set is applied over the reset values and
then taken as the active set, as after a COMMIT. The program exits with 0 on
success, 1 on bad input (a missing or unreadable file, a frame of the wrong
size, an unparsable register line, an enabled camera without a frame) and 2
on a bad command line, and it prints the reason on standard error. It also
stops with 1 if geometry sends a sample whose window leaves the camera frame
or a pair of weights that does not sum to 2048, because the resampler has no
edge handling and the blend has no clamp.

Files
-----

=================  ==============================================================
File               Format
=================  ==============================================================
Register set       Text, one write a line ``AAAA DDDDDDDD`` (hexadecimal word
                   address and data), ``#`` starts a comment. The writes are
                   applied in order, then committed
Camera frame       Raw bytes, W x H x 2, row-major, Y0 U Y1 V as captured
View frame         Raw bytes of the active area, W x H x 2, Y then C for every
                   pixel, Cb on even and Cr on odd columns
Counters           Text, one ``view<n>.<name>=<value>`` a line
Sample trace       Text, one sample a line in raster order, nearest camera
                   first: view, x, y, camera, u, v (s12.8 as signed
                   decimal integers), weight, the 16 window words (words
                   c - 1 to c + 2 of rows q - 1 to q + 2, row by row, each as
                   8 hexadecimal digits with V in bits 31:24 and Y0 in bits
                   7:0), then the sample's luma and chroma in decimal
=================  ==============================================================

========================  ===========================================================
Counter                   Pixels or samples of one view
========================  ===========================================================
``view<n>.substituted``   Substituted by geometry (VIEW_SUBSTITUTED)
``view<n>.gray``          Filled with the marked gray (VIEW_GRAY)
``view<n>.capped``        Second projections refused by the line cap (VIEW_CAPPED)
``view<n>.samples``       Samples resampled, one or two per fetched pixel
``view<n>.seam``          Pixels blended from two samples
========================  ===========================================================

Bit-exact and double-precision parts
------------------------------------

========================================  ============  ==============================
Part                                      Arithmetic    Source
========================================  ============  ==============================
Geometry, kinds, weights, counters        bit-exact     ``model/geometry/``
Resampler, blend, gray and substitute     bit-exact     ``model/resample/resample.cpp``
Geometry's double twin                    double        ``model/geometry/double.cpp``
``--double-geometry`` path                double, then  ``model/svm_model.cpp``
                                          rounded
Scene, camera frames, register values     double        ``tests/cases/svm_scene.cpp``
Reference views                           double        ``tests/cases/svm_scene.cpp``
========================================  ============  ==============================

The bit-exact parts use only integers. Their rules are in the data path
chapter, and the coefficient table is generated by
``model/resample/gen_bicubic.py``.

Scene renderer
--------------

::

   svm_scene CASE DIRECTORY [--full] [--drop MASK] [--no-cameras] [--no-reference]

The world is in millimetres in the vehicle frame (x forward, y left, z up),
with the ground at z = 0. The ground is a checkerboard of 1 m squares that
fades to gray beyond 40 m, with dashed yellow lanes at y = 7 m and y = -7 m
and a white ring. The truck body is a box of 11 m by 6.6 m from 0.7 m to
4.8 m high, and four coloured boxes and walls stand around it. Rays that hit
nothing see a sky gradient.

======  =================  =====  =====  =====  =========  =======  ============
Camera  Position (mm)      Yaw    Pitch  Roll   Scale      fy / fx  Centre
                                  down          (px/unit)           offset (px)
======  =================  =====  =====  =====  =========  =======  ============
0       5600, 150, 2800    0      35     1.2    386.0      1.0021   6.4, -4.1
1       -5600, -100, 3000  180    40     -0.8   384.2      0.9984   -5.2, 3.3
2       300, 3400, 4200    90     47     0.5    388.5      1.0012   3.1, 5.6
3       -200, -3400, 4100  -90    45     -1.5   385.1      0.9993   -7.7, -2.2
======  =================  =====  =====  =====  =========  =======  ============

Angles are in degrees. Each lens is an odd polynomial close to equidistant
(k1 about 1.0, k3 about -0.016, k5 about 0.002, k7 about -0.0003 and k9 about
0.00002, different for each camera) with a field limit of 95 degrees. The
short size scales the scale and the centre offset by 0.1. Every calibration
value is first encoded into its register format, and the renderer then uses
the encoded value, so the scene and the register set describe exactly the
same cameras. The rotation's rows are encoded separately, so a ray is taken
back into the vehicle frame with the true inverse of the encoded matrix.

Each camera pixel is the mean of 2 x 2 (full) or 4 x 4 (short) rays over the
pixel's square, traced by inverting the polynomial with Newton steps guarded
by bisection. U and V of a word are those of its even pixel. Pixels beyond
the image circle (0.01 rad past the field limit) are black.

======== ====================================== ====================================
Case     View 0                                 View 1
======== ====================================== ====================================
seam     perspective, front-left, 100 degrees   perspective, rear-right, 90 degrees
ground   ground plane, 32 m wide, centred       ground plane, 12 m wide, 8.5 m ahead
panorama cylindrical 360 degrees, slope 0.35    perspective, forward, 110 degrees
         to -1.2
capped   as panorama, SECOND_CAP of 1/16 of     as panorama, SECOND_CAP of 0
         the line
======== ====================================== ====================================

SECOND_CAP is 1,400 (140 at short size) for view 0 and the line width for
view 1 except in the capped case. BLEND_BAND is 0.17 rad and ANGLE_MIN
0.05 rad. The substitute colour is Y 0x10, Cb 0xF0 and Cr 0xF0, which the
scene does not contain, and the gray is the reset value.

=========================  ====================================================
Output                     Contents
=========================  ====================================================
``registers.txt``          Register set of the case
``scene.txt``              Camera and view sizes, ``key=value``
``camera<n>.yuv``          Camera frame
``reference<n>.yuv``       Double-precision reference of view n
``reference<n>_seen.yuv``  The scene through one camera pixel, view n
``reference<n>.kind``      One byte a pixel: 0 single, 1 seam, 2 substitute,
                           3 gray, 4 capped
``reference<n>.txt``       Reference counters of view n
=========================  ====================================================

The register sets of all four cases at both sizes are kept in
``tests/cases/registers/`` for the testbench. The end-to-end test
regenerates them and fails if a committed file differs. Camera frames and
references are made at test time in the build folder.

Reference views
~~~~~~~~~~~~~~~

For every view pixel the renderer forms the ray in double precision from the
encoded view registers, ranks the enabled cameras by off-axis angle and
applies the weight, cap, gray and substitute rules of the data path chapter
in double precision. The local minification is the geometry's estimate
(widest lens stretch times the angular pitch of an output pixel), evaluated
in double. Two references are written:

* ``reference<n>.yuv`` applies a double-precision Catmull-Rom, clamped, to
  the camera images before their 8-bit rounding, at the double-precision
  source coordinate, and blends with the double weights. It is what the model
  would give with exact arithmetic.
* ``reference<n>_seen.yuv`` averages the scene over one camera pixel's
  aperture centred on the source coordinate. It differs from the model by
  the blur of interpolation and is only a loose check.

End-to-end test
---------------

``tests/model/model_end_to_end.sh`` renders six short-size scenes (the four
cases, the seam case with camera 0 dropped and the ground case with camera 3
dropped), runs the model on each twice, bit-exact and with
``--double-geometry``, and compares both views with ``tests/model/model_check``.
A dropped camera's file is passed as ``-``, so these runs also show that the
model does not need it.

================================================  ==========================
Check per view                                    Bound
================================================  ==========================
Mean absolute luma error against the reference    1.0 level
Mean absolute chroma error against the reference  1.0 level
Mean absolute luma error against the scene        12 levels
Pixels with luma more than 8 levels off           1 %
Substitute and gray pixels equal to their fill    95 % of the reference's
Counters against the reference's counters         5 % or 16 pixels
samples = fetched pixels + seam pixels            exact
Gray present (dropped cases)                      above zero
Capped present (capped case)                      above zero
================================================  ==========================

The script also runs ``model_check`` on the seam output against the panorama
reference and requires it to fail, feeds the model six bad inputs (missing
register set, short camera file, missing camera file, ``-`` for a live
camera, a register line with a non-hexadecimal digit, a mask above 15) and
requires a clean error with a non-zero exit for each. It also checks that a
disabled view sends the substitute colour without counting it, and that the
sample trace has one line for every counted sample.

Results
~~~~~~~

These figures are from ``make -f model/model.mk BUILD=build/pixel
svm-model-test`` and ``svm-model-full`` at commit c3b66ec, each program on
one core. The errors are mean absolute luma errors in output levels over the
pixels that the reference fetches, given for view 0 and view 1.

=================  ===============  ===============  ==============
Scene              Bit-exact,       Double path,     Bit-exact,
                   reference        reference        scene
=================  ===============  ===============  ==============
seam, short        0.241 / 0.237    0.242 / 0.237    9.02 / 9.25
ground, short      0.259 / 0.234    0.246 / 0.234    8.58 / 6.89
panorama, short    0.237 / 0.246    0.237 / 0.245    7.10 / 6.52
capped, short      0.235 / 0.233    0.235 / 0.232    7.18 / 6.86
seam, short,       0.236 / 0.237    0.237 / 0.237    9.10 / 9.25
camera 0 dropped
ground, short,     0.238 / 0.225    0.216 / 0.225    7.80 / 6.92
camera 3 dropped
seam, full         0.089 / 0.082    not run          3.67 / 3.40
ground, full       0.054 / 0.035    not run          1.88 / 1.05
panorama, full     0.070 / 0.088    not run          2.56 / 2.59
capped, full       0.066 / 0.070    not run          2.58 / 2.73
=================  ===============  ===============  ==============

The end-to-end test passed 53 of 53 checks. In view 0 of the short ground
case the bit-exact geometry substitutes 1,802 pixels against 1,799 in the
reference (1,800 on the double path), and 1,383 against 1,381 with camera 3
dropped. At full size every check of the four cases passed (12 of 12).

The full-size model took 1.4 to 1.7 s for view 0 and 0.5 to 0.9 s for
view 1, 1.9 to 2.6 s for both views of one frame including file reads and
writes, on one core of a host shared with other jobs.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

The reference is not independent of the geometry in two places. It follows
the geometry's minification estimate rather than the true source step, and
its cap rule follows the geometry's (a second projection counts against the
cap even where its camera does not cover the ray). The interpolated
reference uses the same kernel as the resampler, so a wrong kernel would pass
it. The kernel itself is covered by the resampler unit test (flat field, ramp
and integer positions). Pixels whose kind differs between model and reference
near a coverage edge enter the mean luma error with their full difference.
Late pixels (KIND_LATE) depend on the raster and are not modelled.
