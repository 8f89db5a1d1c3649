Known issues
============

Every missed target, failing test, part not yet built and assumption stands in this list with its reason. Estimates are those of ``scripts/budgets.py``. A synthesized or timed figure names the commit or run that made it. Units are timed alone a third above their clock, which is 167 MHz for clk_mem.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Item
     - Reason
     - Status
   * - The design does not fit the LFE5U-85F.
     - The whole device must pack within 62,000 logic cells, 58,000 flip-flops, 204 EBR and 150 multipliers at grade 8 before place and route is tried (sizing chapter, "Area budget"). Packed at 1aba219 it takes 103,682 logic cells, 65,315 flip-flops, 232 DP16KD and 142 MULT18X18D (103,564, 65,311, 232 and 142 at ab4df1b), so ``pack-limits`` fails on the first three. The units synthesized alone sum to 101,883 logic cells, 65,727 flip-flops, 224 EBR and 142 multipliers (``runs/unit-area``). The two geometry units take 58,185 logic cells and 42 EBR of that and the two tile caches 27,478 logic cells. Earlier figures: 115,859 logic cells at 1fc9b55 with the earlier geometry (``runs/synth-full``).
     - Open. ``pack-limits`` is a known miss in CI that stands only with these three figures. The geometry needs a smaller structure (``runs/ooc-geometry``) and the cache a further change (``runs/ooc-tile-cache``).
   * - LUTs: 44,800 in the requirements' table, 51,712 estimated.
     - The table gives 4 x 700 + 2 x 1,500 + 1,800 + 2 x 7,500 + 2 x 5,500 + 2 x 4,000 + 2 x 600 + 2,000 = 44,800. The estimate adds 6,912 LUT sites for the tag arrays of both caches in LUT RAM, because tags read for every way in one cycle would need 16 EBR per cache (230 EBR in all, over the device). The synthesized design is above both figures (first row).
     - Open. The requirements' figure is kept.
   * - EBR: 136 in the requirements' table, 198 estimated, 244 synthesized.
     - The table gives 4 x 10 + 2 x 2 + 4 + 2 x 4 + 2 x 36 + 2 x 3 + 2 = 136. The estimate adds 2 x (67 - 36) = 62 for the two tile caches of 2,048 blocks, which a panorama footprint of 1,260 blocks a line needs, and leaves 10 of the device's 208 for growth at grade 7. The whole-device synthesis at 1fc9b55 gives 244: 2 x 31 for geometry, 2 x 67 for the caches, 40 for the memory side, 6 for output and 2 for the register file (``runs/synth-hierarchy``). The geometry units take 62 EBR against 8 in the table, more than the 36 by which the total exceeds the device.
     - Open. The requirements' figure is kept.
   * - Multipliers: 108 in the requirements' table, 120 estimated, 144 synthesized.
     - The table gives 2 x 14 + 2 x 40 = 108. The estimate gives each geometry unit 20 (against 14) so that a panorama pixel is projected every cycle, 108 + 2 x 6 = 120. Synthesis gives 2 x 44 + 2 x 28 = 144 at 1fc9b55, with 44 in each geometry unit (11 of them in the projection and 14 in the table interpolations) and 28 in each resampler. The total fits the device's 156 with 12 to spare and exceeds the table.
     - Open. The requirements' figure is kept.
   * - Units over their area ceiling.
     - ``make unit-area`` (``runs/unit-area``): the geometry unit takes 29,888 logic cells, 17,735 flip-flops and 25 EBR against 11,000, 9,000 and 8 (bfda7a8, with the deeper queues; 29,153, 17,590 and 21 at def5b6a), and the tile cache 13,739 logic cells against 10,000. Every other unit is within its ceiling. The cache's tag and stamp LUT RAMs with their read multiplexers take 4,096 of its logic cells and the window rotation with the output buffer 2,643 (run 8 of ``runs/ooc-tile-cache``), and fewer ways pass only 20 of 23 trace scenes without the refill credit. Against the requirements' table the capture unit is over 700 LUTs, the register file over 2,000 and the output unit over 600, as the sizing chapter's difference table records.
     - Open.
   * - The tile cache missed 167 MHz alone on one seed.
     - It reached 159.13 and 156.10 MHz at 44806c9. With the pop reading only registered inputs, the sample read back at commit and half of the window rotation ahead of its register it reached 173.94 and 175.07 MHz at grade 8 (76b9f6d, ``runs/ooc-tile-cache``). The replay fix for the edge view added the hit rule to stages p and d, and at d56ec8a it reached 164.88 and 169.81 MHz. The worst path of seed 1 ran from the p2 column select, which synthesis had merged into one pair of flip-flops, to the p3 bank words (5.49 ns of routing). With a copy of each rotation shift per bank row and column it reaches 177.34 and 181.42 MHz at e63abc5.
     - Closed at grade 8 (e63abc5).
   * - The geometry unit is over its area ceiling and misses its clock alone.
     - With the table-and-multiplier arithmetic each unit takes 29,153 logic cells, 17,590 flip-flops, 21 EBR and 43 multipliers (def5b6a) and reaches 117.14 and 116.04 MHz alone at grade 8, against 35,109, 22,616, 31, 44 and 124.22/101.01 MHz before. Its worst paths are the issue-ready and credit loop and the back part's pitch shift. The measured split of its logic puts about 4,600 logic cells in the three bit-serial lanes of the setup engine and their operand choice and about 5,000 in the four per-camera keys, roots and z roundings (``runs/ooc-geometry``). Trims that keep every result save 3,000 to 4,000. The projection alone meets 167 MHz (217.39 and 208.25 MHz, 34d8eb2).
     - Open. A setup engine on a multiplier and fewer per-camera lanes are the next change.
   * - The memory side and the register file miss 167 MHz alone on some seeds.
     - At d78a926 clk_mem reaches 165.70 MHz on seed 1 and 157.43 MHz on seed 2 at grade 8, with 5 of seeds 1 to 8 at 167 MHz or better, failing in the SDRAM controller's refresh decision and the capture unit's interval check (``runs/freshness-and-frame-resets``). At f410115 the same flow met seeds 1, 3 and 4 and missed seed 2 (164.37 MHz), and after the capture mend (c11c043) 6 of the 8 seeds, failing in the tile writer (``runs/ooc-memory``). The register file's clk_mem misses on seeds 1 and 2 at 9335176 (159.85 and 163.72 MHz) in the status counters, as it did on seed 2 at f410115 (162.60 MHz).
     - Open.
   * - Grade 7 misses in several units.
     - Alone at grade 7, clk_mem reaches 150.49 MHz in the memory side (seed 1, d5aa373, not placed again after c6ad182), 158.88 MHz in the register file and 146.35 MHz in the output unit (8c3659b), 159.69 and 160.26 MHz in the tile cache (e63abc5) and 98.60 and 97.23 MHz in the geometry unit (def5b6a). The resampler (180.15 and 176.15 MHz, 11796cf) and the projection (186.95 and 183.15 MHz, 34d8eb2) meet grade 7. The whole device has not been started on it.
     - Open. Grade 7 follows the grade 8 closure.
   * - The refill credit is specified but not built.
     - The panorama at 60 degrees pitch with a 0.30 rad band touched 1,610 blocks a line against the 1,536 allowed and underran at every cache setting of the trace sizing run (11796cf). The sizing chapter clamps SECOND_CAP at 800 (1080p) and 500 (720p) and adds a refill credit per channel. With both in the trace model the scene touches at most 1,487 blocks a line, nothing underruns and both channels stay under 70% in every stripe period of active lines, and so do the stand-in scenes at the widest band (2eb2298, ``runs/trace-sizing``). The clamp is now in the bit-exact model and the geometry RTL (``geometry-model`` checks it and fails without it). The credit is not built: it needs a counter per channel beside the port arbiter, fed by the refill requests of both caches, a wait at the tag check, and an input to geometry that stops second samples while the credit is low, counted in VIEW_CAPPED. The short configuration's lines are narrower than the clamp, so only full-size runs exercise the clamp in the RTL. Since the bit-exact model applies the clamp itself, the trace model's ``--cap-clamp off`` no longer lifts it in runs driven by that geometry, so the line-cap rows of ``trace-channels`` keep the clamp and drop only the credit; the record in ``runs/trace-sizing`` predates this.
     - Open. The full-size scenarios are run again once the credit is built.
   * - The refill credit drops second samples where the channels are far from their budget.
     - The credit is 64 blocks deep, so a short run of misses, for example where a seam enters another camera, takes it below the reserve of 32 blocks. In the trace sweep at the chosen sizing (70e0460) light scenes lose some second samples, for example the case generator's seam scene (channel peak 0.36). A deeper credit lets bursts through only with a lower rate, because rate times a stripe period plus depth is held to the budget. The dropped pixels depend on refill timing, so the bit-exact model cannot predict them from the registers alone.
     - Open. The depth and the reserve were chosen, not derived from the scenes, and the cost in seam quality has not been judged.
   * - The channel caps assume the read model's overfetch.
     - The caps of 800 and 500 follow from an overfetch of 1.5 a sample, the requirements' figure. The trace model's overfetch limit of 1.8 counts blocks per pixel, both samples together, so it is about 1.25 times stricter per sample than the budget's. A scene that fetches more per sample than 1.5 is held by the refill credit, not by the caps.
     - Accepted.
   * - ``tb-cache`` failed.
     - It found ``cache_idle`` high in the cycle after a sample was accepted. The cache was fixed and the test follows the chapter's 16 ways and 19-cycle latency (44806c9), and it passes at all three sizes and both seeds.
     - Closed.
   * - ``tb-memory-reset`` failed.
     - The scenario expected as many valid frames as an undisturbed run, while a clk_mem reset clears the counters, as the memory and control chapters state. It now expects every camera frame begun after the reset and the SDRAM start to be counted valid, less one that may meet the restarting stripe handshake, and passes.
     - Closed.
   * - ``projection-plant`` failed.
     - One of the CORDIC projection's planted faults, a vectoring y path one bit narrower than derived, was not caught. The table-and-multiplier projection replaced the CORDICs, and its eleven planted faults are all caught (34d8eb2), two of them only by an RTL assertion and two by few rays (4 of 40,000 for the gain renormalization, 7 for the window rule).
     - Closed. The check passes and is listed as such.
   * - After a memory stall the output is not back on time within a line (design review R11).
     - ``memory_stall_mid_frame`` holds every refill request for 150 us in the middle of a short frame. A probed run at 69fc591 found the cause (``runs/memory-stall``): geometry walked every missed pixel and sent it as late, one a cycle, and so gained only 0.46 pixels a cycle on the raster. The new geometry restarts at the line after the raster's line when the pixel at its head is late, and also sends a sample late without a fetch when its deadline passes in the output queue. The output is now back on time 2.17 short lines after the release in view 0 and 0.45 in view 1 (bfda7a8), against 23.7 and 4.3 before and the one line of the specification. The rest has not been traced; a restart lands only at a line start, and the latency from the restart to the FIFO is a large part of a 240-pixel short line. At full size the same hold is back on time 0.94 lines after the release in view 0 and 0.51 in view 1 (``full_memory_stall``, bfda7a8). LATE_MARGIN is still the value chosen earlier (256 at full size, 32 in the short configuration) and is not derived from the measured latency.
     - Open. ``tb-top-memory-stall`` is a known miss only with view 0 back on time 2.17 lines after the release and no other failure. A wrong pixel or any other failure fails CI.
   * - Review findings G3, G4 and G7 are not fixed.
     - G3: a camera is ranked by angle whether or not its frame covers the ray, so with cameras pitched 60 degrees the nearest camera can miss the ray while the next covers it with no weight, and 83.6 of 360 degrees of a panorama horizon are substituted. G4: the ground view's minification bound can overstate the local minification up to ten times at grazing angles, so a camera is dropped well before 2:1. G7: the arc cosine is up to 0.0078 rad off within 3 degrees of a camera axis, which moves the cut and gives a share error up to 71.2/2048 there. Each fix is in ``doc/design_review.rst``.
     - Open.
   * - The geometry RTL wrapped the ground length where the model saturates it.
     - For register values outside the supported ranges the model saturates the ground line point to 25 bits and the squared ground length to 2^48 - 1 (review finding G8), while the RTL kept a 48-bit length modulo 2^48. ``ground_far`` in ``tb-top`` (ground points out to 75 m) had 492 pixels of view 0 and 312 of view 1 differing from the model. From 8691bcf the RTL forms the line terms from the saturated line point and steps the length in 50 bits with a 51-bit signed difference, held at 2^48 (datapath chapter, section "Lengths"), and ``ground_far`` passes. The ground front-line job now takes about 325 cycles, and the geometry unit test runs ground view 0 at 417 cycles a line against the 444 of a short line, 6% of margin.
     - Closed in simulation. The short-line margin of the ground view is small.
   * - A short reset left stale slots in the geometry unit.
     - The slot ring ``side_delay`` (``LATENCY + 2`` entries of distributed RAM without reset) kept the slots written before a reset shorter than its depth, and they reached the output queue after it, so the queue's credit count was wrong until the next reset. ``reset_board_short_pulses`` in ``tb-top`` (RESET_N low for 10 and then 45 clk_mem cycles while both views compute) stopped on a write to a full output queue. From 1ae94b8 the back part ignores the ring for ``LATENCY + 2`` cycles after any reset, and the scenario passes. The other rings, queues and delay lines of every unit were read for the same fault, and each is cleared by reset or qualified by a valid bit that reset clears. The scenario needs a 10 us refill hold after the set-up to fill the output queues; a wrong credit count that never meets a full queue is not detected.
     - Closed in simulation.
   * - A reset took the last status snapshot again into STICKY and IRQ_STATUS.
     - ``svm_registers`` cleared its snapshot acknowledge in reset while the request toggle of ``svm_status_counters`` kept its value, so a reset after a snapshot with a cause raised that cause again. ``tb-control-reset-snapshot`` failed 4 of 8 board resets and 3 DOMAIN_RESET.ctrl writes on seed 1. From d7574d4 the acknowledge follows the synchronized request while clk_ctrl is in reset, and the test passes on two seeds of reset trials and four seeds of power-up from random flop values. The random-value power-up case passed before the fix too, so the STICKY value 0x0fc4 seen at the top level with random start values is not reproduced by a test. Causes that clk_mem has gathered but not yet sent when clk_ctrl alone is reset can still set STICKY after it, within one snapshot period (control chapter), and whether they must is not specified.
     - Closed in simulation.
   * - Each table read takes a block RAM of its own.
     - An ECP5 block gives a 36-bit base-and-step word on one port only, so the twelve table lookups and the projection's three take 15 EBR and the queues the rest of the geometry unit's 25 at bfda7a8 (review finding G5).
     - Open, with the area of the geometry.
   * - The 1080p edge view underran at full size.
     - The other three full-size scenarios pass (acaa281, ``runs/frame-full``). In ``full_edge`` view 0 lost 87,539 to 90,681 pixels a frame on lines 560 to 975, with about 66,000 pixels underrun a frame, while the channels carried 28.9% and the trace model predicted no stall. A probe inside the view 0 tile cache at 80cc016 traced every held ``sample_ready`` cycle on those lines to set replays (34,360 replays and 308,346 held cycles in frame 2). Each was a seam sample whose block shared a set with the other camera's block one to five samples ahead, and nearly all of them hit, so the replay was not needed. The trace model has no such replay. From d56ec8a a hit in such a set stands unless the sample ahead filled the hit way, and only a miss there is replayed. The probe then counted 68 replays, and ``full_edge`` passes with no pixel differing, underrun or late. The change adds 279 LUT4, and the cache placed alone at grade 8 with the static placer reached 164.88 and 169.81 MHz on seeds 1 and 2, against 173.94 and 175.07 MHz before.
     - Closed for the edge view. The cache timing at d56ec8a misses 167 MHz on seed 1.
   * - Full-size runs cover one camera phase draw each.
     - The ground-plane view, the capped seam case and the steep wide-band panorama have no full-size scenario. The stripe-period window of a channel is judged in active lines from d565bc5. ``full_panorama`` passes with it at 47.7% of peak (it reached 71.7% at 2d5d0ee over windows that included the first line fill in vertical blanking), and the other three full-size scenarios have not been run with it.
     - Open.
   * - Review cases that are not built.
     - Relinks swept over the worst phases (R4) and outages of 5 to 34 ms in full-size frames (R6) are not built. The directed points of R9, S1 and S2 run on the RTL in ``geometry-rtl`` (60 of 60 at f4f06e1) in the short configuration only, with their geometry scaled to the short frames, and none of them is run at full size. The sizing chapter's 720p figures for S1 count the band alone. With the 386 px/rad lenses of the other review cases a 360 degree panorama over 1,280 columns averages 1.9 source pixels per output pixel, so there the 2:1 fade and not the band decides the seams. The design review table names the runs that exist for each case.
     - Open.
   * - The active register set was lost on a clk_mem reset.
     - Both views showed the reset SUBSTITUTE_COLOR after a reset of clk_mem alone until the host committed again. The active set now follows the board reset only, as the control chapter states; ``tb-control`` checks it on every clk_mem cycle and ``reset_mem_mid_traffic`` in ``tb-top`` expects the picture back without a new COMMIT.
     - Closed.
   * - Whole-device place and route does not complete.
     - The first grade 8 run (``runs/pnr-grade8-first``) started the static placer at 145.57% of the logic cells and 119.23% of the block RAM and could not legalise the last 793 cells. No clock, hold or seed figure exists for the whole device, and grade 7 has not been started.
     - Open. It waits for a design that fits.
   * - A VSYNC in the first camera cycles after a camera reset was lost.
     - The capture unit repeated its handshake with clk_mem after a reset of its camera domain, and a VSYNC that reached it before the handshake ended started no frame and did not bring the link up, so the camera was shown one camera frame later than the clock and reset plan allows. ``tb-memory-camera-reset-vsync`` releases the reset 0 to 12 camera cycles before a VSYNC after holds of 20 and 200 us and failed for leads 0 to 10. From cbffc94 a VSYNC seen before the handshake completes is held and starts its frame once it has, unless a line begins first, and the check passes for every lead.
     - Closed in simulation.
   * - A camera reset could lose the camera until a clk_mem reset.
     - Found by ``reset_camera_mid_frame`` once it reset each camera in turn: camera 1 stayed gray for the rest of the run. The camera side cleared its event toggles in the cycle ``alive`` fell, and clk_mem took a cleared stripe toggle as the arrival of a half whenever the toggle resolved at clk_mem before ``alive``, so the writer waited for good for the other half. The gating added in 7a80d05 held only while both bits resolved in the same cycle. From cbffc94 the toggles are never cleared, clk_mem follows them only while ``ack`` is high and takes their values as its reference when it rises, and the camera side runs only once it sees ``ack`` high and its completion toggles released (memory chapter, "Camera capture"). ``tb-memory-camera-reset-skew`` delays ``alive`` or the event bits at clk_mem by one or two cycles over the six reset phases and lost camera 1 before the mend. The Murphi model of the handshake (``protocols/capture_handshake.m``) lets each bit arrive in any order and catches three planted faults (``runs/capture-handshake``). It checks the protocol with smaller constants than the RTL's ``LOW_CYCLES`` (16) and ``RETRY_CYCLES`` (256), which rest on the crossing delays derived in the memory chapter and not on routed figures, with skew within one clock edge, and it leaves out the held VSYNC, the untimed flag, the frame checks and the link monitor.
     - Closed in simulation and in the protocol model.
   * - A polarity change raised a link event and lost a second frame.
     - The VSYNC that applies a new ``vsync_low`` is detected with the old polarity, and the link monitor judged the interval from it to the next VSYNC as a camera period, short by the width of the VSYNC pulse. ``tb-memory-polarity-change`` (VSYNC one line wide and active low) lost the link at the second VSYNC. From cbffc94 such a VSYNC, and one held through the handshake after a camera reset, is marked untimed and the link monitor does not judge the interval it starts, and the check passes with no link event and no frame lost.
     - Closed in simulation.
   * - Frame validity and the link monitor accepted only a camera with a partial line in every frame.
     - Frame validity compared the body of a frame with ``(CAMERA_HEIGHT - 1) * LINE_PERIOD_NOMINAL`` and the link monitor the VSYNC period with ``FRAME_PERIOD_NOMINAL``, both within about 104 ppm, and no camera of whole lines at 30 frames a second meets both. From cbffc94 every line interval of a frame is compared with the frame's first interval within ``GUARD_CYCLES``, and the VSYNC window is widened by half of the longest line that fits a frame (2,605 cycles at full size, memory chapter, "Link monitor"). ``tb-memory-whole-lines`` runs full-size cameras of 833 lines of 2,880 and 2,881 byte clocks and 840 lines of 2,857 at both drift limits and failed every case before the mend. A line held back three line periods still makes its frame invalid (``held-line``). The whole-line runs judge one frame and two periods each, to keep CI short.
     - Closed in simulation.
   * - A camera that changes its format while its link stays up can be judged once against the wrong period.
     - Frame rotation judges freshness by the last period that the link monitor judged, which equals the time from one frame end to the next only while the format is steady. At the first boundary after a change that stays inside the link window, the camera can be shown with a frame older than its new period or dropped once (memory chapter, "Frame rotation"). Found by reasoning, not run.
     - Open.
   * - A link that drops and returns between a boundary and its ``frame_go`` can show a frame from before the loss.
     - Frame rotation decides ``camera_shown`` at the boundary and applies it at ``frame_go``, up to the write time-out later (about 160 us at full size). A frame that was fresh at the boundary stays shown for that output frame even if the link was lost and regained meanwhile, This meets the requirements, because the frame was fresh when the boundary chose it. The memory chapter's rule for frames from before a link loss covers the choice at a boundary only. Found by reading, not run.
     - Open.
   * - The tests of the freshness rule and of the reset mends cover few points.
     - ``tb-memory-fresh`` judges ages within 16 cycles of a limit either way, relinks only in the vertical blanking at a new phase and with a shorter period, and never loses a link in the cycle a frame completes. ``tb-output-reset-underrun`` runs the short rasters on one line of each view. ``tb-top-spi-frame-resets`` runs SCK at 1 MHz with each reset at one point of the frame, does not lose PLL lock inside a frame, and runs too short to compare a frame with the model.
     - Open.
   * - A two-wire master reset during a transfer left a bus that a slave holds low.
     - A slave that was driving SDA low when the master was reset (an acknowledge or a read bit) kept it low, so the next START was not seen and the slave took the next transfer's bytes as data of the cut one. The master now sends STOP conditions before a START while SDA is low (control chapter, "Two-wire masters"). ``tb-top-twi-bus-clear`` cuts a write in the acknowledge of the device address and of the register address and a read in a bit driven low, with a DOMAIN_RESET.ctrl write, a RESET_N pulse and a loss of PLL A lock. All three failed before the mend as found by reading (the next write landed in the cut write's registers) and pass after it. The register file's line enables also followed the reset a cycle late, which the same scenarios found, and are now cleared with it. The test covers three points only (verification chapter, "Not yet covered").
     - Closed in simulation.
   * - The directed tests of the protocol chapter are not built.
     - Each counterexample and planted fault of the protocol models is written down as a directed test for the RTL testbench (protocol chapter, "Directed tests"), but none is built under its name, and which of them the memory unit test's random scenarios reach has not been traced.
     - Open.
   * - Planted fault M18 survives.
     - M6 left the active rows when the frame rotation counters were removed, and M18 was drawn in its place: ``buffer_half[0] == h[0]`` turned into ``!=`` in the urgency of the capture unit's tile writer. ``memory-smoke`` passes with it, and so do ``tb-memory`` ``steady`` and ``flood`` (run by hand). The fault changes only when the last block of a half stops counting towards urgency, and no test loads the writers until a half's timer reaches two line periods, so none can see it. It is not shown to be equivalent.
     - Open. ``planted-faults`` is a known miss that stands only while M18 alone survives (``tests/known_misses.tsv``). Any other planted fault that is not caught fails CI. M18's line, unchanged, stands at line 823, and its row follows it.
   * - The unit lane sets the length of a CI run.
     - On a clean clone at d67ebc4 ``.ci/run`` took 17 min 47 s, with the unit tests, the top-level scenarios and the whole-device synthesis and packing each in a lane of its own. The unit lane took 17 min 46 s, ``geometry-rtl`` (272 s) its longest check, the synthesis and packing lane 15 min 3 s (``synth-pack`` 903 s) and the top-level lane 8 min 43 s. The run began beside the end of another CI run on the same machine. Before the lanes a run took 22 min 26 s (bfda7a8).
     - Accepted. Within the 20 minutes that CI aims at. The geometry and projection checks (452 s) could take a lane of their own.
   * - A planted fault counts as caught on any failure of its check.
     - ``mutate.py --check`` takes any failure of the planted copy's check as caught, including a build error or a time-out of that copy, so a planted line that does not build would count as caught.
     - Open.
   * - A check that times out leaves its child processes running.
     - ``run_checks.py`` kills only the shell of a check that times out, so its builds and simulations run on and write into its log. The check is still judged FAIL.
     - Open.
   * - The self-test of known-miss judging uses stand-in checks for the planted faults.
     - ``known-miss-judging`` shows ``planted-faults`` failing when M3 or M17 survives or M18 is caught, with stand-in checks that pass or fail on chosen ids. It does not show that ``pins`` or ``cache-smoke`` can miss a real fault. It breaks the frame comparison of the stall scenario in one pixel only.
     - Open.
   * - The crossing-skew check finds its hook by name.
     - ``tb-memory-camera-reset-skew`` makes sure the simulation-only skew of the capture crossing exists by searching ``svm_capture.sv`` for the plusarg name, so a comment with that name would satisfy the guard. The memory unit test's general rule that a complete frame must be shown fires only for frames that ended 20 to 407 us before a boundary; the new scenarios check the frames they expect explicitly.
     - Open.
   * - The I/O timing budget rests on assumed figures.
     - ``io-budget`` gives a positive margin on every interface at grades 8 and 7 with the figures marked assumed in the I/O timing budget chapter (section "Assumed figures"), among them the SDRAM tAC and the clock network delay of the camera ports. The smallest margin is the SDRAM read setup at grade 7, 0.369 ns. SPI reads miss the master's setup at 12.5 MHz, so SCK is limited to 10 MHz in the interface and control chapters and the clock and reset plan, which ``io-budget`` compares with the budget.
     - Assumption, to be replaced by the figures of the chosen parts and board.
   * - Recovery from a mid-frame relink takes up to three output frames (98.8 ms).
     - Only complete frames are shown. A link that returns just after a VSYNC waits up to 33.34 ms for the next one, the frame is written 32.15 ms later and the next boundary can be 33.33 ms after that. Counted from the first VSYNC with the link up, recovery is 65.48 ms, inside two frames. ``dropped_and_relink`` in ``tb-top`` passes at 372a708, and relinks at the worst phases are not swept.
     - Accepted. The specification's two-frame limit is met from the first VSYNC with the link up.
   * - Seam width above the supported 20 degrees can overload a channel.
     - The line's caps protect the pipeline rate, not the channel. In the level four-camera case the aligned-stripe peak reaches 70% at a band of 41.5 degrees. The SECOND_CAP clamp (800 and 500) and the refill credit of the sizing chapter hold the channels at any band, and the trace model shows it at the widest band BLEND_BAND holds (70e0460). Register values are not refused.
     - Accepted in the specification. The clamp and the credit are not built (row above).
   * - A capped pixel can be substituted although its second camera covers it.
     - Once SECOND_CAP is reached on a line a pixel takes its nearest camera alone (datapath chapter, section "Pixel kinds", rule 4). Where that camera is past 2:1 its weight is zero and the pixel is substituted, while the second camera would resolve it below 2:1. This was seen in the model on a short panorama with a cap of 140 and follows the rule as written.
     - Open. The rule could send the second camera alone when the nearest one has no weight.
   * - One LSB of k9 in CAM_POLY (s2.16) moves a point at 95 degrees by about 0.56 source pixel at 386 pixels per radian.
     - The 1/16 pixel check takes the register values as exact, so it is not affected. A calibration given in real numbers cannot be represented that closely.
     - Open. A per-coefficient format would need a change to the register map.
   * - Camera clock drift of +-100 ppm is assumed.
     - The requirements give no drift figure. The link window (4,163,629 to 4,169,705 cycles), the shortest line and the writer deadline depend on it.
     - Assumption, to be confirmed with the camera supplier's figure.
   * - Camera line period of 40.0 us is assumed.
     - The requirements give no camera blanking. The two-frame recovery needs line 800 to end at least 0.15 ms before the next VSYNC. Deadlines use the active line alone and do not depend on it, and neither do frame validity and the link state, which judge each frame's lines against its own first line interval and the VSYNC period within half of the longest line.
     - Assumption.
   * - SDRAM timing other than CAS is assumed (tRP and tRCD 3 cycles, tRFC 9 cycles, 4,096 refreshes in 64 ms).
     - No SDRAM part is named. The refill latency (96 cycles) and the refresh share (0.46%) depend on it.
     - Assumption, to be replaced by the chosen part's figures.
   * - Serializer sideband (PDB, LOCK, SCL, SDA for each video port, 8 pins) is assumed.
     - The requirements give 227 pins without listing this group. It fills the count and is marked in the pin plan.
     - Assumption.
   * - Overfetch limit is 1.8 at 1080p and 1.65 at 720p, not 1.8 on every view.
     - With both views at 1.8 and four stripes aligned a channel reaches 70.9% of peak, and the split limits give 69.8%. In the trace sizing run (11796cf) the 22 passing scenes reach at worst 0.969 at 1080p, 1.171 at 720p and a channel peak of 0.679.
     - Accepted. Both limits are met in every scene of the sweep with the SECOND_CAP clamp and the refill credit (70e0460).
   * - Tile cache sizing (2,048 blocks in both views, 16 ways, queue of 128).
     - The trace sizing run (11796cf, bit-exact geometry) set 16 ways with the additive set index and tree pseudo-LRU, because 8 ways left 3 of 23 scenes failing. The worst line footprints are 1,306 blocks at 1080p and 1,029 at 720p of 1,536, and every passing scene passes with a queue of 128.
     - Closed. The refill credit lets weaker caches pass the sweep too, at the cost of dropped second samples (``runs/trace-sizing``), so the sweep no longer separates cache settings by pass or fail.
   * - Ground-plane ranking by z over ray length and the third camera's angle in a_cut.
     - Both are in the model and the RTL. ``geometry-model`` ranks the front camera nearest in the S2 case (29de7c0), and ``geometry-rtl`` matches the model on the short ground view. Their multipliers are counted in the multiplier row.
     - Closed.
   * - Raster start decisions are taken on delayed views of the other raster.
     - Without a wait, such decisions can start both rasters alone and unaligned (9 states in the ``budgets.py`` search). Each raster decides in its own pixel clock on the other's ``running``, ``in_reset`` and frame start toggle seen through two flops, and starts alone only after ``SETTLE`` = 10 of its cycles, which covers the two to three cycles of delay (output chapter, section "Raster"). That margin rests on the fixed ratio of the two pixel clocks. ``tb-output``, the output bench of ``control_smoke`` and ``reset_pix0_then_pix1`` in ``tb-top`` (372a708) pass with single and overlapping pixel-domain resets. The state search covers a rule decided in one place on current views, not the built one.
     - Closed by simulation. No state search covers the built rule.
   * - Frame boundary lead.
     - The boundary is the raster frame start, so the lead is the whole vertical blanking, 45 lines at 1080p and 30 at 720p, both 1,333.3 us against the 571.3 us needed. The first-line fill in that figure takes 1,260 blocks a line, and the trace sizing found up to 1,306, which the margin of 133% absorbs. ``tb-output`` checks the boundary against the frame start.
     - Closed.
