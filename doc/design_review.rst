Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets and kept only faults that a failing case shows. Every finding below has its fix in the architecture, and no requirement was eased. The last column names the checks and runs that exercise the fix as they are named in the check list and the testbench makefiles, with their result and the commit they ran on, and it states what is still not built or fails. The arithmetic of the numeric cases is in the sizing chapter and is recomputed by ``scripts/budgets.py --check``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 25 34

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 360 degree 1080p panorama from four 190 degree lenses pitched 30 to 60 degrees down touches 956 to 1,260 blocks on one line. A 1,024-block cache replayed at 6 to 11 bytes a pixel against 3.75 budgeted, so every line underruns.
     - misses a requirement
     - 1080p cache of 2,048 blocks with at least eight ways (16 after the trace sizing). A line's footprint stays under three quarters of the capacity.
     - ``budgets.py`` footprint and ways checks. The trace sizing run (``trace-full``, bit-exact geometry, 11796cf) meets every limit on 22 of 23 full-size scenes at 16 ways, with line footprints up to 1,306 of the 1,536 blocks allowed. The panorama at 60 degrees pitch with a 0.30 rad band touched 1,610 blocks a line and underran at every cache setting. With the SECOND_CAP clamp and the refill credit of the sizing chapter it touches at most 1,473 blocks and does not underrun (``trace-full``, 70e0460), but neither rule is built in the RTL (known issues). ``full_panorama`` (``tb-top-full``, acaa281) runs full-size frames of the 1080p and 720p panoramas with drifting cameras, equal to the model with no underrun. ``full_edge`` underruns in its 1080p view, which is listed.
   * - R2
     - With 190 degree lenses pitched 30 degrees every panorama pixel has two cameras in coverage. A 1080p line needs 3,840 projections in 3,704 cycles and the line FIFO empties after 45 lines.
     - misses a requirement
     - The second camera is projected only where its weight is above zero. SECOND_CAP limits a line to 1,400 second samples at 1080p, the rest take the nearest camera and are counted.
     - ``budgets.py`` stall-margin checks. The SECOND_CAP test of ``geometry-model`` passes (29de7c0). ``geometry-rtl`` passes 61 of 61 at 1fc9b55 with capped views among them, the capped, substituted and gray counts equal to the model's. ``seam_cap_exceeded`` in ``tb-top`` passes at 372a708 with every compared frame equal to the model. The top-level runner reads no register, so VIEW_CAPPED itself is not compared.
   * - R3
     - Ranking four cameras and projecting one takes about 20 products, so 14 multipliers need two cycles a panorama pixel. The panorama column tables could not pass through the register shadow.
     - misses a requirement
     - 20 multipliers per geometry unit with the row term hoisted, and a fixed interpolated cos and sin table for the azimuth.
     - ``budgets.py`` multiplier check. ``panorama`` in ``tb-top`` passes at 372a708 on short frames. The projection alone reaches 167.93 and 160.13 MHz on two seeds at f3ac691, so one seed misses 167 MHz. ``full_panorama`` (acaa281) shows full-size 1080p panorama frames at one pixel a cycle with no underrun. The geometry unit alone reaches 124.22 and 101.01 MHz at 619835b, so 167 MHz is not met.
   * - R4
     - A link that returns just after a camera VSYNC waits 33.3 ms for the next one, the frame is written by 65.5 ms, and a just-missed boundary puts recovery at 98.8 ms, the third output frame.
     - misses a requirement
     - None possible while only complete frames are shown. Recovery is counted from the first VSYNC with the link up (two frames). The three-frame bound is recorded in the sizing chapter and the known issues.
     - ``budgets.py`` recovery check. ``dropped_and_relink`` in ``tb-top`` (camera 1 lost for 900 us) passes at 372a708. ``splice`` in ``tb-memory`` passes and shows the camera again within two output frames of its first VSYNC with the link up. Not built: relinks swept over the worst phases. The relinks at the worst phases run at full size in ``full_relink_phases`` (c376a2a): back just after a VSYNC, just before one and mid-frame, each camera gray 0.90 frames after the loss and shown again 1.60, 1.21 and 1.39 frames after its first VSYNC with the link up, 2.59 frames after the relink in the worst case, with every frame equal to the model. ``relink_phases`` runs the same phases in the short configuration in CI.
   * - R5
     - With four stripes aligned and both views in active lines, a 1080p overfetch of 2.0 puts a channel at 72% of peak. The real limit is an overfetch of 1.876.
     - risk
     - Channel peaks are computed from active-line rates. The trace model's limits are 1.8 at 1080p and 1.65 at 720p.
     - ``budgets.py`` channel-load and overfetch checks. In the trace sizing run (11796cf) the 22 passing scenes reach at worst an overfetch of 0.969 at 1080p and 1.171 at 720p, and a channel peak of 0.679 against 0.70. The failing scene of R1 reached a peak of 0.951. At 70e0460, with the window of one stripe period derived in the sizing chapter judged on the words asked and the SECOND_CAP clamp and refill credit applied, all 23 scenes stay under 0.70 (worst 0.672) with overfetches of at most 1.003 and 1.171.
   * - R6
     - A link drops after line 699 and returns 14.7 ms into the next frame. Lines 367 to 466 of that frame are counted as 700 to 799 and a spliced frame is shown.
     - safety defect
     - A frame starts only at a VSYNC seen with the link up. Any link monitor event invalidates the frame, and the time from VSYNC to the last line is checked.
     - ``link_outage_splice`` in ``tb-top`` (camera 2 lost for 256 us from a line gap) passes at 372a708. ``splice``, ``splice-short``, ``splice-long`` and ``splice-noise`` in ``tb-memory`` pass, with outages of 64 to 435 us from a line gap and one with the pixel clock running on noise. Both tests use the short camera frame. ``full_dropped_link`` (acaa281) drops camera 2 for 30 ms in full-size frames, and no spliced frame is shown (every compared frame equals the model). Not built: outages of 5 to 34 ms started in a line gap at full size. ``full_outages`` (c376a2a) loses two links for 5 ms and two for 34 ms, starting in a line gap and mid-line, and every compared frame equals the model, which shows only complete camera frames within their period. The runner judges gray and recovery bounds for every outage of a fifth of a frame or more.
   * - R7
     - clk_pix0 is held in reset for 100 us at 1080p line 600. The 720p raster restarts with it and sends a 402-line frame, and no boundary occurs while clk_pix0 is held.
     - safety defect
     - The boundary is taken from whichever raster runs. A raster leaving reset joins the other at its next frame start (see S4 for the full rule).
     - ``reset_pix0_mid_frame`` and ``reset_pix1_mid_frame`` in ``tb-top`` pass at 372a708. ``tb-output`` passes with each pixel domain reset alone at mid-frame.
   * - R8
     - The shadow stays writable for up to 33.3 ms after a commit, so an apply can mix two updates into a rotation that is not orthonormal. A clk_ctrl reset during the copy leaves a half-applied set.
     - safety defect
     - A commit freezes the shadow and refuses writes with a sticky error and a busy bit. The shadow is copied into a staging set that is swapped in whole at the boundary.
     - ``commit_pending_writes`` and ``reset_ctrl_during_copy`` in ``tb-top`` pass at 372a708. A reset sent over the bus cannot land inside the 2.1 us copy, so the copy itself is left to ``tb-control``, which passes with the frozen shadow, refused writes, clk_ctrl resets around a commit and the whole active set compared on every cycle.
   * - R9
     - A 720p ground-view point 1.8 m ahead and 0.6 m left passes 2:1 in the front camera 10 cm closer, so it is substituted or jumps by 74%. The weight steps by 3% where the side cameras swap, and divides by zero on a camera axis.
     - misses a requirement
     - Weight 1/max(a, ANGLE_MIN) - 1/a_cut clamped at zero, a_cut bounded by the third camera's angle, a factor from 1 to 0 between 1.75:1 and 2:1, and substitution only where every weight is zero.
     - The weight tests of ``geometry-model`` pass 25 of 25 (29de7c0), among them continuity at the band edge, the 2:1 limit, a camera axis without a divide by zero and the swap of the second and third cameras. ``geometry-rtl`` passes 60 of 60 at f4f06e1 and runs these points on the RTL in both short views, with the RTL equal to the model at every sample. At the ground point 1.8 m ahead and 0.6 m left (47.5 degrees, 1.995:1) the front camera keeps 52/2048 and the front-left camera at 1.484:1 takes the rest. Along the ground and panorama sweeps from 1.73:1 to beyond 2.01:1 the weight steps by at most 31/2048 between neighbours (bound 40) and is 0 beyond 2.01:1, and no pixel is substituted. An on-axis pixel is weighted 2048, or 1843 when a camera 15 degrees away shares it, at the principal point with ANGLE_MIN 5 degrees and 0. Across the swap of the second and third cameras the weight steps by at most 2/2048 (bound 24). The points are scaled to the short frames, as the verification chapter describes, and are not run at full size.
   * - R10
     - Against a measured period, a healthy camera whose measurement rounds down by one cycle turns gray for a frame, about every nine hours at 1 ppm.
     - risk
     - The plan's fixed limit of the nominal period plus the drift cannot serve a camera of whole lines, whose period the link monitor accepts up to 3,038 cycles from the nominal, so the limit is the camera's period as the link monitor last judged it plus a guard of 16 cycles (``GUARD_CYCLES``), which covers a measurement that is off by the 3 cycles of the two crossings (sizing chapter, section "Camera timing").
     - ``budgets.py`` freshness and window checks. ``tb-memory-fresh`` passes on a clean clone at 5cd8356: whole-line cameras from 53,078 to 53,672 cycles are shown at every boundary while their newest frame is within their period plus the guard and dropped once it is older, also after a relink at another phase, at eight seeds each. ``drift_limits_no_gray`` in ``tb-top`` (cameras at +100 and -100 ppm for 8 frames) passes in the same run. ``steady`` in ``tb-memory`` passes with no false drop over 12 output frames.
   * - R11
     - A line ends 600 cycles late. Blanking absorbs 148 and the next 244 pixels are late too, and because late pixels are still fetched the underrun lasts while memory is short.
     - risk
     - The raster position is carried into clk_mem as a Gray-coded count, and geometry substitutes without a fetch any pixel whose deadline has passed.
     - The late case of ``geometry-rtl`` passes, with late pixels skipped before the fetch and counted. The producer faults of ``tb-output`` pass, with held and late pixels substituted and counted at the line FIFO. ``memory_stall_mid_frame`` (check ``tb-top-memory-stall``) holds every refill request in ``svm_core`` for 150 us mid-frame in the short configuration: the underrun counts equal the substituted pixels, late pixels are skipped and the next frames equal the model, but the output is back on time only 23.7 lines after the release in view 0 and 4.3 lines in view 1, against one line. It is a known miss. A probed run found the cause (late pixels walked one a cycle, ``runs/memory-stall``), and the new geometry restarts at the raster's next line. At bfda7a8 the short stall is back on time 2.17 lines after the release in view 0 (a known miss) and the full-size ``full_memory_stall`` 0.94 lines in view 0 and 0.51 in view 1, within the one line of the output chapter.
   * - R12
     - A window that misses on a 2 by 2 group gets two blocks from each channel in step, and all 16 words collide on the same banks while SDR read data cannot be held.
     - risk
     - A 16-word buffer per channel in front of the banks and a write scheduler.
     - ``cache-smoke`` passes with an assertion that no refill word is lost, checks every victim against a reference walk and catches its 7 planted faults. The refill collision test of ``tb-cache`` sits in a check that fails (known issues).

Second cases
------------

Four further cases were worked through the plan after the first review. Each case broke the plan, and its fix below is now part of the architecture.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 25 34

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four level cameras 90 degrees apart with the blend limit at the field edge (95 degrees). The second weight is above zero almost everywhere, a 1080p panorama line wants 1,920 second samples against the cap of 1,400, and with both views like this a channel carries 377.4 MB/s against 350. A limit of 56 degrees restores the load but substitutes every ray more than 56 degrees from its nearest axis.
     - misses a requirement
     - Separate registers for the blend band and coverage. a_cut_i = min(a_near + BLEND_BAND, a_third, FIELD_LIMIT_i), a camera covers a ray only inside FIELD_LIMIT, and a pixel is substituted for coverage only where every camera is beyond its limit. At 10 and 20 degree bands the loads are 60.0% and 63.1% of peak at the aligned-stripe peak.
     - ``budgets.py`` S1 checks. BLEND_BAND and FIELD_LIMIT are separate in the model and the RTL, and ``geometry-model`` checks continuity at the band edge (29de7c0). ``geometry-rtl`` runs the level four-camera panorama in both short views at f4f06e1, with the RTL equal to the model at every sample. At bands of 10 and 20 degrees the horizon line has 20 and 44 seam pixels of 192 (21.3 and 42.7 from the band's share) and 12 and 28 of 128 (14.2 and 28.4), with nothing capped or substituted. With the single limit at 95 degrees view 0 has 138 seam pixels a line against SECOND_CAP 140 and 5,508 capped pixels, as in the model. The cameras take 20 px/rad so that view 1 averages below one source pixel per output pixel. Not run: the case at full size.
   * - S2
     - Ground-plane view, front camera at (5, 0, 2) m facing +x, left camera at (-3, 2, 2) m facing +y, ground point (7, 4.5, 0). The front ray has z 2.0 at 67.9 degrees, the left ray z 2.5 at 76.2 degrees, so ranking by raw z picks the left camera.
     - misses a requirement
     - Cameras are ranked by z over the length of their own ray, compared as z_i L_j against z_j L_i so that no divide is needed.
     - ``budgets.py`` S2 check. ``geometry-model`` ranks the front camera nearest at this point, at 67.9 against 76.2 degrees (29de7c0). ``geometry-rtl`` puts the point on a pixel of both short ground views at f4f06e1. The RTL ranks the front camera nearest there (67.90 against 76.23 degrees), alone at a band of 5 degrees and with 1348/2048 at 20 degrees, and turns the pixel gray when the front camera is dropped. The same check misses on a set with the two cameras exchanged. The RTL also matches the model in ``ground`` of ``tb-top`` (372a708).
   * - S3
     - A 720p panorama over the same azimuth follows the same source path as the 1080p one and touches 1,260 blocks on a line, above the 768 allowed in a 1,024-block cache. Refetching costs 10,080 words per channel in a 5,556-cycle line, 181% of peak.
     - misses a requirement
     - The 720p cache also has 2,048 blocks, which first put the EBR estimate at 204 of 208. An 8-way tag lookup reads 576 bits a cycle and would need 16 EBR per cache, so the tag arrays are held in LUT RAM and the estimate is 198 of 208 EBR and 51,712 LUTs.
     - ``budgets.py`` 720p footprint and EBR checks. In the trace sizing run (11796cf) the 720p cache's worst line footprint is 1,029 of 1,536 blocks and its worst overfetch 1.171 against 1.65 over the 22 passing scenes. The tile cache synthesizes to 68 EBR at 74fcbc7, against 67 estimated.
   * - S4
     - Reset clk_pix0, release it, then reset and release clk_pix1 before raster 0 has joined. Both rasters wait for each other's frame start, no boundary occurs and a pending commit never applies.
     - safety defect
     - Raster 0 starts by itself once it has seen raster 1 not running for ``SETTLE`` = 10 cycles, raster 1 starts by itself once it has seen raster 0 in reset for ``SETTLE`` cycles, and otherwise a raster joins the other at its next frame start. Each raster takes its own decision in its own pixel clock, on the other raster's ``running``, ``in_reset`` and frame start toggle seen through two flops. The wait covers the two to three cycles by which each raster sees the other late, and its margin rests on the fixed ratio of the two pixel clocks (output chapter, section "Raster").
     - ``reset_pix0_then_pix1`` in ``tb-top`` passes at 372a708. ``tb-output`` passes with single and overlapping resets of the two pixel domains, and the output bench of ``control_smoke`` checks that raster 1 joins raster 0 within 12 clk_pix0 cycles. The ``budgets.py`` state search (no stuck state, no unaligned state) covers a rule decided in one place on current views, which is not the structure that is built. The same search on delayed views without the wait finds unaligned states, so the built rule rests on simulation and on the derivation of ``SETTLE``, not on a search.

Review of the geometry and resource revision
--------------------------------------------

The first whole-device synthesis packed at 138% of the logic cells, so the geometry arithmetic and the resource budget were revised (datapath chapter, section "Geometry", and sizing chapter, section "Area budget"). The revised plan was reviewed in the same way before the new geometry was built. Four findings were taken into the plan and one was shown wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 25 34

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The tile cache measured about 14,200 logic cells and its ceiling was cut to 10,000 for the same 2,048 blocks, 16 ways and four quadrant tag arrays. With the geometry at its ceiling and the caches as measured the device packs at about 65,500 logic cells, over the 62,000 limit.
     - misses a requirement
     - The cache ceiling is met by a change of design (tags and stamps in distributed RAM, pinning by sequence number against the queue's retire pointer, fewer ways if every trace scene passes, a shared tag compare in the 720p cache), chosen by synthesis, and the whole-device limit governs where a unit stays over its ceiling.
     - ``make unit-area`` (``runs/unit-area``) packs each cache alone against its ceiling: 15,099 logic cells at 69fc591, before the change. The cache timed alone (``runs/ooc-tile-cache``) and ``pack-limits`` on the whole device judge the result.
   * - R14
     - A wide blend band fills every 1080p line to its cap of about 1,400 second samples, 1.73 samples a pixel against the 1.25 behind the read rate. With four camera stripes aligned a channel carries about 13,400 words in 17,750 cycles, 75% of peak.
     - misses a requirement
     - SECOND_CAP is derived from the channel budget as well as from the line's cycle budget. Values above 800 at 1080p and 500 at 720p are clamped, and a refill credit per channel drops second samples where their refills would break the budget (sizing chapter, sections "Second-sample cap and the channels" and "Refill credit").
     - ``budgets.py`` cap, credit and window checks, with planted clamps of 1,400 and 1,280, a credit rate of 1,600/65,536 and a depth of 32 caught by ``budgets-selftest``. ``trace-channels`` (bit-exact geometry, 70e0460) runs the 12 stand-in scenes at the widest band BLEND_BAND holds (3.99998 rad) and the steep panorama: with the clamp and the credit every channel stays under 70% in every 17,776-cycle window of active lines (worst 0.677) and no pixel underruns, and without them five panoramas break the channel peak (up to 1.18). The trace model's widest-band self-test fails without the clamp and the credit. Not built: the clamp and the credit in the geometry and cache RTL and in the bit-exact model, so no RTL run covers them. The clamp is in the bit-exact model and the geometry RTL, and ``geometry-model`` checks 800 and 500 second samples on a wide-band line with SECOND_CAP 4095 and fails without the clamp. The refill credit is not built in the RTL.
   * - R15
     - The ceilings summed to 58,900 logic cells, and a tenth more is 64,790, over the 62,000 limit that was meant to hold the growth allowed at grade 7.
     - risk
     - 62,000 is the grade 8 pack limit and grade 7 has its own limit of 68,000 logic cells, while EBR and multipliers do not grow. The difference to the requirements' 44,800 LUTs is recorded with its arithmetic in the sizing chapter.
     - ``budgets.py`` checks the ceilings, grown by a tenth, against the grade 7 limit, with a planted limit of 64,000 caught by ``budgets-selftest``. ``scripts/pack_limits.py --grade 7`` judges a grade 7 pack, and ``pack-limits-selftest`` shows it failing on logic, EBR and missing or unparsed lines.
   * - R16
     - Each camera's panorama z row is m20 cos a + m21 sin a + m22 t, and cos a is not linear in the column, so ranking four cameras costs eight products a pixel and the projected camera's rows four more, beside the projection's. The plan had said that the pixel loop only adds.
     - risk
     - The plan says which views only add and names the phase form A cos(a - phi) as a cheaper ranking. The datapath chapter counts the products and their widths for each view type against the ceiling of 44 multipliers a unit.
     - The multiplier count per view type in the datapath chapter, and the geometry unit synthesized alone within its ceiling (``make unit-area``). With the table-and-multiplier geometry the datapath chapter counts 26, 27 and 40 multipliers for perspective, ground and panorama views, the unit packs 43 MULT18X18D alone (``runs/unit-area``), and ``full_panorama`` at bfda7a8 shows full-size 1080p panorama frames at one projection a cycle with no underrun.
   * - R17
     - The finding computed 40 products for a separable bicubic filter on two components and concluded that 28 multipliers cannot serve the 1080p rate.
     - wrong
     - None. The resampler is built and equals the model bit for bit at full size.
     - ``resampler-rtl`` and the full-size frames (``runs/frame-full``). Alone the resampler packs at 2,949 logic cells and 28 MULT18X18D (``runs/unit-area``, 69fc591) and reached 206 and 207 MHz (``runs/ooc-resampler``).

Review of the table-and-multiplier geometry
-------------------------------------------

The geometry arithmetic was then redesigned (datapath chapter, section "Geometry"): composed frame terms from a setup engine in vertical blanking, 40-bit rows, exact lengths by forward differences, interpolated tables for the keys and the weights, and a projection of products and table reads instead of CORDICs. The redesigned chapter was reviewed by a reviewer who had no part in it and read only the requirements, that chapter and the sizing chapter's budgets. The review ran while the RTL of the new geometry was being written, and its fixes went into the model and the chapter before the RTL took them up.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 25 34

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The sizing chapter supported any increasing odd polynomial with FX and FY from 200 to 800, the datapath chapter an equidistant to equisolid family with FX and FY from 256 to 768. A stereographic series lens (k = 1, 1/12, 1/120, ...) at FX 360 saturates the lens term from 90 degrees on and lands 67.5 px off at 95 degrees, and a lens with k3 = 0.2 overflows the Horner step (61 px at 80 degrees).
     - misses a requirement
     - Both chapters state the datapath chapter's family and ranges, which are the ones the accuracy check covers, and the datapath chapter names the formats that bound them. Values outside give the defined, saturated result with no accuracy promised.
     - ``geometry-model`` over the supported calibrations: worst 0.0105 px (geometry-model branch, 4e81140). Lenses outside the family are not run.
   * - G2
     - With BLEND_BAND 0 every weight is zero and the whole view is substituted. With BLEND_BAND 2 degrees and ANGLE_MIN 5 degrees a disc of 3 degrees around each camera axis is substituted, and so is a triple point where three cameras are at the same angle.
     - misses a requirement
     - The nearest camera's raw weight is at least 1 while it is inside its field limit, so it is used alone there.
     - Three weight checks of ``geometry-model`` (BLEND_BAND 0 over a seam, BLEND_BAND 2 degrees near an axis, a triple point), each failing without the fix (1,920 of 1,920, 1,605 of 1,920 and 1 of 1 pixels substituted).
   * - G3
     - Four cameras pitched 60 degrees down (the steepest supported) with 386 px/rad. On the panorama horizon the nearest camera at 60 degrees projects above its 800-row frame and does not cover the ray, while the next camera at 90 degrees covers it at (1246.3, 400.0) with a raw weight of zero, so 83.6 of 360 degrees of the horizon are substituted.
     - misses a requirement
     - Not made in this revision. The planned fix projects the next camera when the nearest camera's window does not cover the ray (counted against SECOND_CAP) and fades the weight over the last pixels of the window.
     - Not covered. Listed in the known issues.
   * - G4
     - Ground view, camera 2 m high, ground point 18 m ahead, 30 degrees off axis, FX 700, steps of 2 mm along the columns and 50 mm along the rows. The bound M = F h (a / sin a) S / abs(W) gives 2.02, so the camera is dropped, while the true minification is 0.21 radially and 0.08 tangentially.
     - misses a requirement
     - Not made in this revision. The planned fix takes the per-step pitch abs(W x G) / abs(W)^2 from a dot product W . G that is linear along the line.
     - Not covered. Listed in the known issues.
   * - G5
     - A DP16KD gives at most 18 bits a port in true dual-port mode, so a 36-bit table word is read through one port of a pseudo-dual-port block. With one block per read the ground view needs 10 EBR, the panorama 8 and a unit serving all three view types 12, against the ceiling of 8.
     - misses a requirement
     - The datapath chapter counts one block per 36-bit read. The RTL keeps the smaller tables in distributed ROM so that the unit stays within the whole-device limit of 204 EBR.
     - ``make unit-area`` for the geometry alone and ``pack-limits`` for the whole device.
   * - G6
     - Folded to one projection every second cycle, a full-seam 720p line at SECOND_CAP 1,280 leaves 436 of 5,556 cycles, 7.8%, under the 10% stall margin, although the chapter said that folding changes no result.
     - risk
     - The 720p instance is not folded. A folded variant needs SECOND_CAP of 1,200 or less.
     - The line budget of the sizing chapter (``budgets.py``). The RTL instantiates the same unfolded unit for both views.
   * - G7
     - The arc cosine is up to 0.0078 rad off within 3 degrees of a camera axis. At theta_1 0.8 degrees, theta_2 10 degrees, BLEND_BAND 10 degrees and ANGLE_MIN 5 degrees the share is 1,986 against 1,916 from the double mapping, 70/2048.
     - risk
     - The weight bounds are stated for theta_1 of 3 degrees or more. A finer arc cosine table near the axis is the fix, not yet made.
     - ``geometry-model`` prints the share error near an axis (worst 71.2/2048 below 3 degrees, 1.3/2048 from 3 to 5 degrees). Listed in the known issues.
   * - G8
     - A ground row step of 32.8 m, legal but unsupported, drives the setup engine's line-start product out of its operand range, and the model stopped although results are defined for every register value.
     - risk
     - The ground line point D + y GR is saturated to 25 bits per axis and the squared ground length to 2^48 - 1.
     - The full-range check of ``geometry-model`` now covers frame setup and line terms on four lines with register fields at their extremes, and stops without the saturation.
