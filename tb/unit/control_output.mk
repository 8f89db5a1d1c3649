BUILD ?= build/tb
CO_VERILATOR ?= verilator
CO_JOBS ?= 3
CO_CXXFLAGS = -O2 -std=c++17 -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top
CO_VFLAGS = --cc --exe --build -j $(CO_JOBS) -O2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS OPT_FAST=-O2

co_control_sources = rtl/svm_pkg.sv rtl/svm_regs_pkg.sv rtl/control/svm_shadow_pkg.sv \
  rtl/control/svm_bit_synchronizer.sv rtl/control/svm_spi_slave.sv rtl/control/svm_twi_master.sv \
  rtl/control/svm_register_apply.sv rtl/control/svm_status_counters.sv rtl/control/svm_registers.sv
co_output_sources = rtl/svm_pkg.sv rtl/control/svm_bit_synchronizer.sv rtl/output/svm_raster.sv \
  rtl/output/svm_position_sync.sv rtl/output/svm_line_fifo.sv rtl/output/svm_frame_boundary.sv \
  rtl/output/svm_output.sv
co_headers = tb/models/bits.h tb/models/twi_slave.h tb/top/clocks.h

# short rasters of the interface chapter
co_short = -GH_TOTAL_0=240 -GH_ACTIVE_0=192 -GH_FRONT_0=8 -GH_SYNC_0=16 -GV_TOTAL_0=120 -GV_ACTIVE_START_0=12 \
  -GV_FRONT_0=2 -GV_SYNC_0=2 -GSPLIT_0=1 -GSEGMENTS_0=12 -GH_TOTAL_1=160 -GH_ACTIVE_1=128 -GH_FRONT_1=8 \
  -GH_SYNC_1=8 -GV_TOTAL_1=90 -GV_ACTIVE_START_1=18 -GV_FRONT_1=2 -GV_SYNC_1=2 -GSPLIT_1=1 -GSEGMENTS_1=18

# one build of a unit: name, top, sources, test source, parameters, C flags
define co_build
$(BUILD)/$(1)/$(1)_test: $(3) $(4) $(co_headers)
	@mkdir -p $(BUILD)/$(1)
	$(CO_VERILATOR) $(CO_VFLAGS) --top-module $(2) $(5) -CFLAGS "$(CO_CXXFLAGS) $(6)" -Mdir $(BUILD)/$(1) \
	  -o $(1)_test $(3) $(CURDIR)/$(4) > $(BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/build.log; echo "FAIL $(1): build"; exit 1; }
endef

$(eval $(call co_build,control,svm_registers,$(co_control_sources),tb/unit/control/control_test.cpp,,))
$(eval $(call co_build,control_random,svm_registers,$(co_control_sources),tb/unit/control/control_test.cpp,\
  --x-initial unique --x-assign unique,))
$(eval $(call co_build,output,svm_output,$(co_output_sources),tb/unit/output/output_test.cpp,$(co_short),))
$(eval $(call co_build,output_full,svm_output,$(co_output_sources),tb/unit/output/output_test.cpp,,-DFULL_SIZE))

.PHONY: tb-control tb-control-reset-snapshot tb-output tb-output-reset-underrun tb-control-output-plant

tb-control: $(BUILD)/control/control_test
	status=0; for seed in 1 2; do $(BUILD)/control/control_test --seed $$seed --registers doc/registers.csv || status=1; done; exit $$status

# STICKY and IRQ_STATUS after a reset that follows a snapshot with a cause, and after power-up from random flops
tb-control-reset-snapshot: $(BUILD)/control/control_test $(BUILD)/control_random/control_random_test
	status=0; for seed in 1 2; do $(BUILD)/control/control_test --seed $$seed --registers doc/registers.csv \
	  --only reset-snapshot || status=1; done; \
	  for seed in 1 2 3 4; do $(BUILD)/control_random/control_random_test --seed $$seed --registers doc/registers.csv \
	  --only power-up +verilator+rand+reset+2 +verilator+seed+$$seed || status=1; done; exit $$status

tb-output: $(BUILD)/output/output_test $(BUILD)/output_full/output_full_test
	status=0; for seed in 1 2; do $(BUILD)/output/output_test --seed $$seed || status=1; done; \
	  $(BUILD)/output_full/output_full_test --seed 1 || status=1; exit $$status

# underrun pulses against the pixels substituted at the port, each pixel domain reset in the active area
tb-output-reset-underrun: $(BUILD)/output/output_test
	status=0; for seed in 1 2; do $(BUILD)/output/output_test --seed $$seed --only reset-underrun || status=1; done; \
	  exit $$status

# planted faults, each must make its test fail with the named message
co_plant = $(BUILD)/plant

.PHONY: tb-plant-shadow-frozen tb-plant-commit-read tb-plant-raster-sync
tb-control-output-plant: tb-plant-shadow-frozen tb-plant-commit-read tb-plant-raster-sync

# shadow writes let through while a commit is pending
tb-plant-shadow-frozen:
	rm -rf $(co_plant)/shadow && mkdir -p $(co_plant)/shadow/rtl
	cp rtl/control/svm_registers.sv $(co_plant)/shadow/rtl/
	sed -i "s/shadow_format(bus_index) != '0 \&\& !commit_busy;/shadow_format(bus_index) != '0;/" \
	  $(co_plant)/shadow/rtl/svm_registers.sv
	! cmp -s rtl/control/svm_registers.sv $(co_plant)/shadow/rtl/svm_registers.sv
	$(CO_VERILATOR) $(CO_VFLAGS) --top-module svm_registers -CFLAGS "$(CO_CXXFLAGS)" -Mdir $(co_plant)/shadow/obj \
	  -o control_test $(filter-out rtl/control/svm_registers.sv,$(co_control_sources)) \
	  $(co_plant)/shadow/rtl/svm_registers.sv $(CURDIR)/tb/unit/control/control_test.cpp > $(co_plant)/shadow/build.log 2>&1
	! $(co_plant)/shadow/obj/control_test --seed 1 --registers doc/registers.csv > $(co_plant)/shadow/run.log 2>&1
	grep -q "shadow while frozen" $(co_plant)/shadow/run.log
	@echo "planted frozen-shadow fault caught"

# COMMIT reads 0 while the commit is pending
tb-plant-commit-read:
	rm -rf $(co_plant)/commit && mkdir -p $(co_plant)/commit/rtl
	cp rtl/control/svm_registers.sv $(co_plant)/commit/rtl/
	sed -i "s/COMMIT_ADDR: now_value = 32'(commit_busy);/COMMIT_ADDR: now_value = 32'(0);/" \
	  $(co_plant)/commit/rtl/svm_registers.sv
	! cmp -s rtl/control/svm_registers.sv $(co_plant)/commit/rtl/svm_registers.sv
	$(CO_VERILATOR) $(CO_VFLAGS) --top-module svm_registers -CFLAGS "$(CO_CXXFLAGS)" -Mdir $(co_plant)/commit/obj \
	  -o control_test $(filter-out rtl/control/svm_registers.sv,$(co_control_sources)) \
	  $(co_plant)/commit/rtl/svm_registers.sv $(CURDIR)/tb/unit/control/control_test.cpp > $(co_plant)/commit/build.log 2>&1
	! $(co_plant)/commit/obj/control_test --seed 1 --registers doc/registers.csv > $(co_plant)/commit/run.log 2>&1
	grep -q "COMMIT does not read 1 while pending" $(co_plant)/commit/run.log
	@echo "planted COMMIT read fault caught"

# view 0 built with a horizontal sync one clock short (a parameter fault)
tb-plant-raster-sync:
	rm -rf $(co_plant)/raster && mkdir -p $(co_plant)/raster
	$(CO_VERILATOR) $(CO_VFLAGS) --top-module svm_output $(subst -GH_SYNC_0=16,-GH_SYNC_0=15,$(co_short)) \
	  -CFLAGS "$(CO_CXXFLAGS)" -Mdir $(co_plant)/raster/obj -o output_test $(co_output_sources) \
	  $(CURDIR)/tb/unit/output/output_test.cpp > $(co_plant)/raster/build.log 2>&1
	! $(co_plant)/raster/obj/output_test --seed 1 > $(co_plant)/raster/run.log 2>&1
	grep -q "port 0: line [0-9]* column [0-9]* has hsync" $(co_plant)/raster/run.log
	@echo "planted raster parameter fault caught"
