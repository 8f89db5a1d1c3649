BUILD ?= build/tb
TB_VERILATOR ?= verilator
TB_JOBS ?= 3
TB_CXXFLAGS = -O2 -std=c++17 -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top
TB_VFLAGS = --cc --exe --build -j $(TB_JOBS) -O2 --assert -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O2

tb_cache_sources = rtl/svm_pkg.sv $(wildcard rtl/cache/*.sv)
tb_memory_sources = rtl/svm_pkg.sv rtl/memory/svm_memory_synchronizer.sv rtl/memory/svm_stripe_ram.sv \
  rtl/memory/svm_block_buffer.sv rtl/memory/svm_capture.sv rtl/memory/svm_link_monitor.sv \
  rtl/memory/svm_frame_rotation.sv rtl/memory/svm_arbiter.sv rtl/memory/svm_sdram_controller.sv \
  rtl/memory/svm_memory.sv
tb_model_headers = $(wildcard tb/models/*.h)

.PHONY: tb-unit tb-cache tb-cache-2048 tb-cache-1024 tb-cache-512 tb-models

# tile cache, at both view sizes and at a small size that forces replacement
define tb_cache_build
$(BUILD)/cache_$(1)/cache_test: $(tb_cache_sources) tb/unit/cache/cache_test.cpp $(tb_model_headers)
	@mkdir -p $(BUILD)/cache_$(1)
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_tile_cache -GBLOCKS=$(1) -GCAMERA_WIDTH=128 \
	  -GCAMERA_HEIGHT=80 -CFLAGS "$(TB_CXXFLAGS) -DBLOCKS=$(1)" -Mdir $(BUILD)/cache_$(1) -o cache_test \
	  rtl/svm_pkg.sv rtl/cache/svm_tile_cache.sv -y rtl/cache tb/unit/cache/cache_test.cpp > $(BUILD)/cache_$(1)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/cache_$(1)/build.log; exit 1; }

tb-cache-$(1): $(BUILD)/cache_$(1)/cache_test
	status=0; for seed in 1 7; do $(BUILD)/cache_$(1)/cache_test --seed $$$$seed || status=1; done; exit $$$$status
endef
$(foreach blocks,2048 1024 512,$(eval $(call tb_cache_build,$(blocks))))

tb-cache: tb-cache-2048 tb-cache-1024 tb-cache-512

# memory side against the SDRAM device and camera models
tb_memory_parameters = -GCAMERA_WIDTH=128 -GCAMERA_HEIGHT=80 -GLINE_PERIOD_NOMINAL=635 \
  -GFRAME_PERIOD_NOMINAL=53375 -GDRIFT_PPM=100 -GGUARD_CYCLES=48 -GINIT_CYCLES=1000
tb_memory_scenarios = steady flood splice splice-short splice-long splice-noise camera-reset camera-reset-phases memory-reset

$(BUILD)/memory/memory_test: $(tb_memory_sources) tb/unit/memory/memory_test.cpp $(tb_model_headers) tb/top/clocks.h
	@mkdir -p $(BUILD)/memory
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_memory $(tb_memory_parameters) -CFLAGS "$(TB_CXXFLAGS)" \
	  -Mdir $(BUILD)/memory -o memory_test $(tb_memory_sources) tb/unit/memory/memory_test.cpp \
	  > $(BUILD)/memory/build.log 2>&1 || { tail -n 30 $(BUILD)/memory/build.log; exit 1; }

define tb_memory_run
tb-memory-$(1): $(BUILD)/memory/memory_test
	$(BUILD)/memory/memory_test --scenario $(1) --seed 1
endef
$(foreach scenario,$(tb_memory_scenarios),$(eval $(call tb_memory_run,$(scenario))))

.PHONY: tb-memory $(addprefix tb-memory-,$(tb_memory_scenarios))
tb-memory: $(addprefix tb-memory-,$(tb_memory_scenarios))

# a camera reset released 0 to 12 cycles before a VSYNC, and a VSYNC polarity change
$(eval $(call tb_memory_run,camera-reset-vsync))
$(eval $(call tb_memory_run,polarity-change))
.PHONY: tb-memory-camera-reset-vsync tb-memory-polarity-change

# whole-line cameras slower and faster than the boundaries, judged at every boundary against their own
# period, with frame ends placed just around boundaries, a frame made invalid and a link lost and restored
# at another phase, eight seeds each
tb_memory_fresh = fresh-whole fresh-invalid-slow fresh-invalid-fast fresh-relink

define tb_memory_fresh_run
tb-memory-$(1): $(BUILD)/memory/memory_test
	status=0; for seed in 1 2 3 4 5 6 7 8; do $(BUILD)/memory/memory_test --scenario $(1) --seed $$$$seed || status=1; \
	  done; exit $$$$status
endef
$(foreach scenario,$(tb_memory_fresh),$(eval $(call tb_memory_fresh_run,$(scenario))))

.PHONY: tb-memory-fresh $(addprefix tb-memory-,$(tb_memory_fresh))
tb-memory-fresh: $(addprefix tb-memory-,$(tb_memory_fresh))

# the camera resets with the alive bit or the event bits of the capture crossing later by 1 or 2 clk_mem
# cycles, through the simulation-only skew of svm_capture, which must be there
tb_memory_skews = alive-1 alive-2 event-1 event-2

define tb_memory_skew_run
tb-memory-camera-reset-$(1)-$(2): $(BUILD)/memory/memory_test
	@grep -q 'capture_$(1)_delay' rtl/memory/svm_capture.sv \
	  || { echo "FAIL svm_capture reads no +capture_$(1)_delay"; exit 1; }
	$(BUILD)/memory/memory_test --scenario camera-reset-phases --seed 1 +capture_$(1)_delay=$(2)
endef
$(eval $(call tb_memory_skew_run,alive,1))
$(eval $(call tb_memory_skew_run,alive,2))
$(eval $(call tb_memory_skew_run,event,1))
$(eval $(call tb_memory_skew_run,event,2))

.PHONY: tb-memory-skew $(addprefix tb-memory-camera-reset-,$(tb_memory_skews))
tb-memory-skew: $(addprefix tb-memory-camera-reset-,$(tb_memory_skews))

# full size with the parameter defaults, camera 0 alone with whole lines at both drift limits, and a line
# held back that must still make its frame invalid
$(BUILD)/memory_full/memory_test: $(tb_memory_sources) tb/unit/memory/memory_test.cpp $(tb_model_headers) tb/top/clocks.h
	@mkdir -p $(BUILD)/memory_full
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_memory -CFLAGS "$(TB_CXXFLAGS) -DMEMORY_FULL_SIZE" \
	  -Mdir $(BUILD)/memory_full -o memory_test $(tb_memory_sources) tb/unit/memory/memory_test.cpp \
	  > $(BUILD)/memory_full/build.log 2>&1 || { tail -n 30 $(BUILD)/memory_full/build.log; exit 1; }

tb_memory_lines = 2880x833 2881x833 2857x840
tb_memory_whole = $(foreach lines,$(tb_memory_lines),whole-$(lines)-fast whole-$(lines)-slow) held-line

define tb_memory_whole_run
tb-memory-whole-$(1)-$(2): $(BUILD)/memory_full/memory_test
	$(BUILD)/memory_full/memory_test --scenario whole-lines --line-clocks $(word 1,$(subst x, ,$(1))) \
	  --frame-lines $(word 2,$(subst x, ,$(1))) --ppm $(3) --seed 1
endef
$(foreach lines,$(tb_memory_lines),$(eval $(call tb_memory_whole_run,$(lines),fast,100)) \
  $(eval $(call tb_memory_whole_run,$(lines),slow,-100)))

tb-memory-held-line: $(BUILD)/memory_full/memory_test
	$(BUILD)/memory_full/memory_test --scenario held-line --ppm 100 --seed 1

.PHONY: tb-memory-whole $(addprefix tb-memory-,$(tb_memory_whole))
tb-memory-whole: $(addprefix tb-memory-,$(tb_memory_whole))

# planted faults, each run must fail or the checks are blind to it
tb_plant_cache = $(BUILD)/plant_cache
tb_plant_memory = $(BUILD)/plant_memory

.PHONY: tb-plant tb-plant-cache-slot tb-plant-memory-fresh tb-plant-memory-relink tb-plant-memory-refresh
tb-plant: tb-plant-cache-slot tb-plant-memory-fresh tb-plant-memory-relink tb-plant-memory-refresh

tb-plant-cache-slot:
	rm -rf $(tb_plant_cache) && mkdir -p $(tb_plant_cache)/rtl
	cp rtl/cache/*.sv $(tb_plant_cache)/rtl/
	sed -i 's/locked_slot\[f_camera\]/locked_slot[0]/' $(tb_plant_cache)/rtl/svm_tile_cache.sv
	! cmp -s rtl/cache/svm_tile_cache.sv $(tb_plant_cache)/rtl/svm_tile_cache.sv
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_tile_cache -GBLOCKS=512 -GCAMERA_WIDTH=128 -GCAMERA_HEIGHT=80 \
	  -CFLAGS "$(TB_CXXFLAGS) -DBLOCKS=512" -Mdir $(tb_plant_cache)/obj -o cache_test rtl/svm_pkg.sv \
	  $(tb_plant_cache)/rtl/svm_tile_cache.sv -y $(tb_plant_cache)/rtl $(CURDIR)/tb/unit/cache/cache_test.cpp \
	  > $(tb_plant_cache)/build.log 2>&1
	! $(tb_plant_cache)/obj/cache_test --seed 1 > $(tb_plant_cache)/run.log 2>&1
	grep -q "carries slot" $(tb_plant_cache)/run.log
	@echo "planted slot fault caught"

# a copy of the memory side with one sed edit of frame rotation, which must change the file, built
# into $(tb_plant_memory)_NAME/obj. An edit can carry a comma, so each is passed by the name of its variable
tb_plant_fresh_edit = s/AGE_BITS'(fresh_limit\[c\])/AGE_BITS'(fresh_limit[c] \/ 2)/
tb_plant_relink_edit = /if (!link_up\[c\])/,+1d

define tb_plant_rotation_build
	rm -rf $(tb_plant_memory)_$(1) && mkdir -p $(tb_plant_memory)_$(1)/rtl
	cp rtl/memory/*.sv $(tb_plant_memory)_$(1)/rtl/
	sed -i "$(tb_plant_$(1)_edit)" $(tb_plant_memory)_$(1)/rtl/svm_frame_rotation.sv
	! cmp -s rtl/memory/svm_frame_rotation.sv $(tb_plant_memory)_$(1)/rtl/svm_frame_rotation.sv
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_memory $(tb_memory_parameters) -CFLAGS "$(TB_CXXFLAGS)" \
	  -Mdir $(tb_plant_memory)_$(1)/obj -o memory_test rtl/svm_pkg.sv \
	  $(patsubst rtl/memory/%,$(tb_plant_memory)_$(1)/rtl/%,$(filter rtl/memory/%,$(tb_memory_sources))) \
	  $(CURDIR)/tb/unit/memory/memory_test.cpp > $(tb_plant_memory)_$(1)/build.log 2>&1
endef

tb-plant-memory-fresh:
	$(call tb_plant_rotation_build,fresh)
	! $(tb_plant_memory)_fresh/obj/memory_test --scenario steady > $(tb_plant_memory)_fresh/run.log 2>&1
	grep -q "dropped although" $(tb_plant_memory)_fresh/run.log
	@echo "planted freshness fault caught"

# the age of the newest frame runs on while the link is down, so the window top passes a frame from
# before the loss. Every seed must catch it
tb-plant-memory-relink:
	$(call tb_plant_rotation_build,relink)
	for seed in 1 2 3 4 5 6 7 8; do \
	  $(tb_plant_memory)_relink/obj/memory_test --scenario fresh-relink --seed $$seed \
	    > $(tb_plant_memory)_relink/run_$$seed.log 2>&1 && { echo "FAIL seed $$seed passed"; exit 1; }; \
	  for camera in 0 1; do \
	    grep -q "camera $$camera shown .* which ended before its link loss" $(tb_plant_memory)_relink/run_$$seed.log \
	      || { echo "FAIL seed $$seed: camera $$camera not reported with a frame from before its loss"; exit 1; }; \
	  done; \
	done
	@echo "planted relink fault caught"

# a setting fault: refresh requested every 2,400 cycles, past the 1,953 that 64 ms over 4,096 rows allow
tb-plant-memory-refresh:
	mkdir -p $(tb_plant_memory)_refresh
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_memory $(tb_memory_parameters) -GREFRESH_INTERVAL=2400 -CFLAGS "$(TB_CXXFLAGS)" \
	  -Mdir $(tb_plant_memory)_refresh/obj -o memory_test $(tb_memory_sources) tb/unit/memory/memory_test.cpp \
	  > $(tb_plant_memory)_refresh/build.log 2>&1
	! $(tb_plant_memory)_refresh/obj/memory_test --scenario steady > $(tb_plant_memory)_refresh/run.log 2>&1
	grep -q "no refresh for" $(tb_plant_memory)_refresh/run.log
	@echo "planted refresh setting caught"

# top level against svm_core, frames compared with the model program
TB_CORE_FILES ?= tb/stubs/ecp5_stubs.sv $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)
TB_CORE_SHORT ?= -GSHORT=1
TB_MODEL_BUILD ?= build/pixel
TB_FULL_THREADS ?= 1
# the RTL build lets the runner hold the refill requests; a netlist build has no such signal
TB_HOOKS ?= -DTB_REFILL_HOLD
# the longest run first, so that it does not trail the others
tb_top_scenarios = reset_board_short_pulses seam_both_views ground panorama seam_cap_exceeded drift_limits_no_gray \
  falling_edge_camera dropped_and_relink link_outage_splice reset_mem_mid_traffic reset_ctrl_during_copy \
  reset_pix0_mid_frame reset_pix1_mid_frame reset_pix0_then_pix1 reset_camera_mid_frame commit_pending_writes \
  relink_phases ground_far
tb_scene_cases = seam ground panorama capped ground_far

$(BUILD)/svm_scene: tests/cases/svm_scene.cpp
	@mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Imodel/include -Imodel/resample -o $@ tests/cases/svm_scene.cpp

$(BUILD)/scenes/%/registers.txt: $(BUILD)/svm_scene
	@mkdir -p $(BUILD)/scenes/$*
	$(BUILD)/svm_scene $* $(BUILD)/scenes/$* --no-reference

$(BUILD)/scenes_full/%/registers.txt: $(BUILD)/svm_scene
	@mkdir -p $(BUILD)/scenes_full/$*
	$(BUILD)/svm_scene $* $(BUILD)/scenes_full/$* --full --no-reference

$(TB_MODEL_BUILD)/svm_model:
	$(MAKE) -f model/model.mk BUILD=$(TB_MODEL_BUILD) $(TB_MODEL_BUILD)/svm_model

define tb_top_build
$(BUILD)/top_$(1)/svm_runner: $(TB_CORE_FILES) tb/top/runner.cpp $(tb_model_headers) tb/top/clocks.h
	@test -n "$(TB_CORE_FILES)" || { echo "rtl/files.f lists no sources for svm_core"; exit 1; }
	@mkdir -p $(BUILD)/top_$(1)
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_core $(2) -CFLAGS "$(TB_CXXFLAGS) $(TB_HOOKS)" -Mdir $(BUILD)/top_$(1) \
	  -o svm_runner $(TB_CORE_FILES) tb/top/runner.cpp > $(BUILD)/top_$(1)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/top_$(1)/build.log; exit 1; }
endef
$(eval $(call tb_top_build,short,$(TB_CORE_SHORT)))
$(eval $(call tb_top_build,full,$(if $(filter-out 1,$(TB_FULL_THREADS)),--threads $(TB_FULL_THREADS))))

define tb_top_run
tb-top-$(1): $(BUILD)/top_short/svm_runner $(TB_MODEL_BUILD)/svm_model \
  $(foreach case,$(tb_scene_cases),$(BUILD)/scenes/$(case)/registers.txt)
	rm -rf $(BUILD)/runs/$(1) && mkdir -p $(BUILD)/runs/$(1)
	SCENES=$(abspath $(BUILD)/scenes) $(BUILD)/top_short/svm_runner tb/scenarios/$(1).scn \
	  $(TB_MODEL_BUILD)/svm_model $(BUILD)/runs/$(1)
endef
$(foreach scenario,$(tb_top_scenarios),$(eval $(call tb_top_run,$(scenario))))

.PHONY: tb-top tb-top-full $(addprefix tb-top-,$(tb_top_scenarios))
tb-top: $(addprefix tb-top-,$(tb_top_scenarios))

# memory held mid-frame (design review R11), a known miss kept apart from tb-top
$(eval $(call tb_top_run,memory_stall_mid_frame))
.PHONY: tb-top-memory_stall_mid_frame

# resets inside an SPI frame that goes on, kept apart from tb-top
tb_spi_reset_scenarios = reset_ctrl_in_spi_frame reset_board_in_spi_frame
$(foreach scenario,$(tb_spi_reset_scenarios),$(eval $(call tb_top_run,$(scenario))))
.PHONY: tb-top-spi-frame-resets $(addprefix tb-top-,$(tb_spi_reset_scenarios))
tb-top-spi-frame-resets: $(addprefix tb-top-,$(tb_spi_reset_scenarios))

# two-wire transfers cut by a clk_ctrl reset in a bit that the device drives, kept apart from tb-top
tb_twi_reset_scenarios = twi_reset_device_ack twi_reset_register_ack twi_reset_read_bit
$(foreach scenario,$(tb_twi_reset_scenarios),$(eval $(call tb_top_run,$(scenario))))
.PHONY: tb-top-twi-bus-clear $(addprefix tb-top-,$(tb_twi_reset_scenarios))
tb-top-twi-bus-clear: $(addprefix tb-top-,$(tb_twi_reset_scenarios))

# full-size frames of both views, outside CI. Each run keeps its log and prints its summary lines at the
# end, so that parallel runs do not interleave, and a missing PASS line fails the run.
TB_FULL_JOBS ?= 4
tb_full_scenarios = full_both_views full_panorama full_edge full_dropped_link full_ground full_seam_capped \
  full_relink_phases full_outages full_memory_stall
tb_full_cases = seam panorama edge ground capped

define tb_full_run
tb-top-$(1): $(BUILD)/top_full/svm_runner $(TB_MODEL_BUILD)/svm_model \
  $(foreach case,$(tb_full_cases),$(BUILD)/scenes_full/$(case)/registers.txt)
	rm -rf $(BUILD)/runs/$(1) && mkdir -p $(BUILD)/runs/$(1)
	SCENES_FULL=$(abspath $(BUILD)/scenes_full) $(BUILD)/top_full/svm_runner tb/scenarios/$(1).scn \
	  $(TB_MODEL_BUILD)/svm_model $(BUILD)/runs/$(1) > $(BUILD)/runs/$(1).log 2>&1; status=$$$$?; \
	  grep -E "^(FAIL|PASS|miss:)|frames compared|totals|camera [0-9]:|worst|simulated in" $(BUILD)/runs/$(1).log | \
	  sed "s/^/$(1): /"; test $$$$status = 0 && grep -q "^PASS" $(BUILD)/runs/$(1).log
endef
$(foreach scenario,$(tb_full_scenarios),$(eval $(call tb_full_run,$(scenario))))

# the limits must fail on short runs that break them
define tb_limit_run
tb-top-limits-$(1): $(BUILD)/top_short/svm_runner $(TB_MODEL_BUILD)/svm_model $(BUILD)/scenes/seam/registers.txt
	rm -rf $(BUILD)/runs/limits_$(1) && mkdir -p $(BUILD)/runs/limits_$(1)
	! SCENES=$(abspath $(BUILD)/scenes) $(BUILD)/top_short/svm_runner tb/scenarios/limits/$(1).scn \
	  $(TB_MODEL_BUILD)/svm_model $(BUILD)/runs/limits_$(1) > $(BUILD)/runs/limits_$(1).log 2>&1
	grep "$(2)" $(BUILD)/runs/limits_$(1).log
endef
$(eval $(call tb_limit_run,budget_below_load,^miss:.*of peak from .* budget 20%))
$(eval $(call tb_limit_run,underrun_after_reset,^miss:.*pixels underran))

# the same run must also fail the stripe-period window in active lines
tb-top-limits-window: tb-top-limits-budget_below_load
	grep "^miss:.*of peak over a stripe period before .* budget 20%" $(BUILD)/runs/limits_budget_below_load.log

.PHONY: tb-top-limits tb-top-limits-budget_below_load tb-top-limits-underrun_after_reset tb-top-limits-window \
  $(addprefix tb-top-,$(tb_full_scenarios))
tb-top-limits: tb-top-limits-budget_below_load tb-top-limits-underrun_after_reset tb-top-limits-window

# faults that the port and reset checks of the runner must catch, outside CI (about 4 minutes)
tb_port_plant = $(BUILD)/plant_top

.PHONY: tb-top-port-plant
tb-top-port-plant: $(TB_MODEL_BUILD)/svm_model $(foreach case,$(tb_scene_cases),$(BUILD)/scenes/$(case)/registers.txt)
	python3 tb/top/port_faults.py --plant $(tb_port_plant)/rtl
	$(TB_VERILATOR) $(TB_VFLAGS) --top-module svm_core $(TB_CORE_SHORT) -CFLAGS "$(TB_CXXFLAGS) $(TB_HOOKS)" \
	  -Mdir $(tb_port_plant)/obj -o svm_runner $(patsubst rtl/%,$(tb_port_plant)/rtl/%,$(TB_CORE_FILES)) \
	  tb/top/runner.cpp > $(tb_port_plant)/build.log 2>&1 || { tail -n 30 $(tb_port_plant)/build.log; exit 1; }
	SCENES=$(abspath $(BUILD)/scenes) TB_JOBS=$(TB_JOBS) python3 tb/top/port_faults.py --run \
	  $(tb_port_plant)/obj/svm_runner $(TB_MODEL_BUILD)/svm_model $(tb_port_plant)


tb-top-full: tb-top-limits $(BUILD)/top_full/svm_runner $(TB_MODEL_BUILD)/svm_model \
  $(foreach case,$(tb_full_cases),$(BUILD)/scenes_full/$(case)/registers.txt)
	$(MAKE) -k -j $(TB_FULL_JOBS) -f tb/tb.mk BUILD=$(BUILD) TB_MODEL_BUILD=$(TB_MODEL_BUILD) \
	  TB_FULL_THREADS=$(TB_FULL_THREADS) $(addprefix tb-top-,$(tb_full_scenarios))

tb-unit: tb-cache tb-memory
