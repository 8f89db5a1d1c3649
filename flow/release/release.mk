BUILD ?= build
SPEED ?= 8
RELEASE_JOBS ?= 3
RELEASE := $(BUILD)/release

release_rtl := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)

# yosys elaborates this one only on its synthesis branch, every other file on its simulation branch
release_wrapped := rtl/resample/svm_resampler.sv
release_plain := $(filter-out $(release_wrapped),$(release_rtl))

.PHONY: release-checks release-selftest release-crossings release-crossings-selftest release-fourstate \
  release-fourstate-plant release-netlist release-coverage release-coverage-selftest release-pnr release-pnr-selftest

release-checks: release-crossings release-fourstate release-netlist release-coverage release-pnr
release-selftest: release-crossings-selftest release-fourstate-plant release-coverage-selftest release-pnr-selftest

$(RELEASE)/yosys/wrapper.sv: rtl/files.f
	@test -n "$(release_rtl)" || { echo "rtl/files.f lists no sources"; exit 1; }
	@for file in $(release_wrapped); do \
	  echo " $(release_rtl) " | grep -q " $$file " || { echo "$$file is not in rtl/files.f"; exit 1; }; done
	mkdir -p $(@D)
	{ echo '`define SYNTHESIS'; printf '`include "%s"\n' $(abspath $(release_wrapped)); echo '`undef SYNTHESIS'; } > $@

# four-state run in Icarus on the elaborated core
release_fourstate_yosys = OUTPUT=$(1)/svm_core.v WRAPPER=$(RELEASE)/yosys/wrapper.sv FILES="$(2)" \
  yosys -c flow/release/fourstate.tcl > $(1)/yosys.log 2>&1 || { tail -n 20 $(1)/yosys.log; exit 1; }
release_fourstate_compile = iverilog -g2012 -s fourstate_tb -o $(1)/fourstate.vvp flow/release/fourstate_tb.sv \
  $(1)/svm_core.v > $(1)/iverilog.log 2>&1 || { tail -n 20 $(1)/iverilog.log; exit 1; }

$(RELEASE)/fourstate/fourstate.vvp: $(release_rtl) $(RELEASE)/yosys/wrapper.sv flow/release/fourstate.tcl \
  flow/release/fourstate_tb.sv
	mkdir -p $(@D)
	$(call release_fourstate_yosys,$(@D),$(release_plain))
	$(call release_fourstate_compile,$(@D))

# the run keeps its status, so that the planted fault can be judged against it
$(RELEASE)/fourstate/run.log: $(RELEASE)/fourstate/fourstate.vvp
	vvp -n $< > $@ 2>&1; echo $$? > $(RELEASE)/fourstate/status

release-fourstate: $(RELEASE)/fourstate/run.log
	grep "^fourstate" $<
	test "$$(cat $(RELEASE)/fourstate/status)" = 0 && grep -q "^fourstate: pass" $<

# planted fault: the raster's hsync pipeline loses its reset. The hsync lines of the run must fail
# and differ from those of the clean run, so that a fault already present cannot stand in for it.
release_plant := $(RELEASE)/fourstate_plant

release-fourstate-plant: $(RELEASE)/yosys/wrapper.sv $(RELEASE)/fourstate/run.log
	rm -rf $(release_plant) && mkdir -p $(release_plant)
	cp rtl/output/svm_raster.sv $(release_plant)/svm_raster.sv
	sed -i "/hsync_delay <= '0;/d" $(release_plant)/svm_raster.sv
	! cmp -s rtl/output/svm_raster.sv $(release_plant)/svm_raster.sv
	$(call release_fourstate_yosys,$(release_plant),$(subst rtl/output/svm_raster.sv,$(release_plant)/svm_raster.sv,$(release_plain)))
	$(call release_fourstate_compile,$(release_plant))
	! vvp -n $(release_plant)/fourstate.vvp > $(release_plant)/run.log 2>&1
	grep "^fourstate: FAIL vid[01]_hsync" $(release_plant)/run.log > $(release_plant)/hsync_planted.txt
	grep "^fourstate: .*vid[01]_hsync" $(RELEASE)/fourstate/run.log > $(release_plant)/hsync_clean.txt
	cat $(release_plant)/hsync_clean.txt $(release_plant)/hsync_planted.txt
	! cmp -s $(release_plant)/hsync_clean.txt $(release_plant)/hsync_planted.txt
	@echo "planted reset fault caught"

# synthesized netlist of the short configuration under the top-level testbench
NETLIST_GATES ?= 0

$(RELEASE)/netlist/svm_core.v: $(release_rtl) $(RELEASE)/yosys/wrapper.sv flow/release/netlist.tcl
	mkdir -p $(@D)
	OUTPUT=$@ WRAPPER=$(RELEASE)/yosys/wrapper.sv FILES="$(release_plain)" GATES=$(NETLIST_GATES) \
	  yosys -c flow/release/netlist.tcl > $(@D)/yosys.log 2>&1 || { tail -n 20 $(@D)/yosys.log; exit 1; }

$(RELEASE)/netlist/svm_core.json: $(RELEASE)/netlist/svm_core.v

release-netlist: $(RELEASE)/netlist/svm_core.v
	$(MAKE) -f tb/tb.mk BUILD=$(RELEASE)/netlist/tb TB_CORE_FILES=$< TB_CORE_SHORT= \
	  TB_MODEL_BUILD=$(RELEASE)/pixel TB_JOBS=$(RELEASE_JOBS) TB_HOOKS= tb-top-seam_both_views

# line coverage of the top-level scenarios
release_scenarios := $(filter-out full_%,$(basename $(notdir $(wildcard tb/scenarios/*.scn))))
release_coverage = $(RELEASE)/coverage
# the forced include of the coverage hook comes before the precompiled header, which gcc then refuses,
# so the generated files are built without it (each includes the header itself).
release_coverage_make = $(MAKE) -f tb/tb.mk BUILD=$(release_coverage) \
  TB_VERILATOR="verilator --coverage-line -MAKEFLAGS VK_PCH_I_FAST= -MAKEFLAGS VK_PCH_I_SLOW=" \
  TB_CXXFLAGS="-O2 -std=c++17 -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -include $(CURDIR)/flow/release/coverage_hook.h" \
  TB_MODEL_BUILD=$(RELEASE)/pixel TB_JOBS=$(RELEASE_JOBS)

# the runs share one runner, and one that rebuilt it after an RTL edit would pull it from under the others
release_coverage_keep = -o $(release_coverage)/top_short/svm_runner -o $(RELEASE)/pixel/svm_model

$(release_coverage)/top_short/svm_runner: $(release_rtl) flow/release/coverage_hook.h
	$(release_coverage_make) $@

release-coverage: $(release_coverage)/top_short/svm_runner
	rm -rf $(release_coverage)/data && mkdir -p $(release_coverage)/data
	@test -n "$(release_scenarios)" || { echo "no scenario in tb/scenarios"; exit 1; }
	$(release_coverage_make) $(RELEASE)/pixel/svm_model $(foreach scene,seam ground panorama capped,$(release_coverage)/scenes/$(scene)/registers.txt)
	printf '%s\n' $(release_scenarios) | xargs -P $(RELEASE_JOBS) -I{} sh -c \
	  'SVM_COVERAGE_FILE=$(abspath $(release_coverage))/data/{}.dat $(release_coverage_make) $(release_coverage_keep) tb-top-{} \
	     > $(release_coverage)/data/{}.log 2>&1; echo "{} exit $$?"' | sort > $(release_coverage)/scenarios.txt
	cat $(release_coverage)/scenarios.txt
	for scenario in $(release_scenarios); do \
	  test -s $(release_coverage)/data/$$scenario.dat || { echo "no coverage written by $$scenario"; exit 1; }; done
	verilator_coverage --write $(release_coverage)/merged.dat $(release_coverage)/data/*.dat
	python3 scripts/coverage.py $(release_coverage)/merged.dat --out $(release_coverage)/report.md

# a run of two output frames must fall short, and a garbled or missing file must not pass
release-coverage-selftest: $(release_coverage)/top_short/svm_runner
	rm -rf $(release_coverage)/selftest && mkdir -p $(release_coverage)/selftest
	$(release_coverage_make) $(release_coverage)/scenes/seam/registers.txt $(RELEASE)/pixel/svm_model
	-SVM_COVERAGE_FILE=$(release_coverage)/selftest/short.dat SCENES=$(abspath $(release_coverage)/scenes) \
	  $(release_coverage)/top_short/svm_runner tests/release/coverage/short_run.scn $(RELEASE)/pixel/svm_model \
	  $(release_coverage)/selftest/run > $(release_coverage)/selftest/run.log 2>&1
	python3 scripts/coverage.py $(release_coverage)/selftest/short.dat --minimum 0
	! python3 scripts/coverage.py $(release_coverage)/selftest/short.dat
	sed '5s/ [0-9]*$$/ many/' $(release_coverage)/selftest/short.dat > $(release_coverage)/selftest/garbled.dat
	! cmp -s $(release_coverage)/selftest/short.dat $(release_coverage)/selftest/garbled.dat
	! python3 scripts/coverage.py $(release_coverage)/selftest/garbled.dat --minimum 0
	! python3 scripts/coverage.py $(release_coverage)/selftest/missing.dat --minimum 0
	@echo "low-coverage run, garbled and missing files rejected"

# four seeds side by side, proven on the pin smoke top until the whole device fits
PNR_NETLIST ?= $(RELEASE)/smoke/pin_smoke.json
PNR_SEED ?= 1
PNR_OTHER_SEEDS ?= 2 3 4
release_pnr = $(RELEASE)/pnr/grade$(SPEED)

$(RELEASE)/smoke/pin_smoke.json: tests/pins/pin_smoke_top.sv rtl/clocks_resets.sv flow/synth.tcl
	mkdir -p $(@D)
	TOP=pin_smoke_top OUTPUT=$@ FILES="rtl/clocks_resets.sv tests/pins/pin_smoke_top.sv" \
	  yosys -c flow/synth.tcl > $(@D)/yosys.log 2>&1 || { tail -n 20 $(@D)/yosys.log; exit 1; }

# a failing seed leaves its exit status for the combined summary instead of stopping make
define release_pnr_seed
$(release_pnr)/seed$(1)/status: $(PNR_NETLIST) constraints/pleated_svm.lpf flow/pnr.sh scripts/pnr_summary.py
	rm -rf $(release_pnr)/seed$(1) && mkdir -p $(release_pnr)/seed$(1)
	sh flow/pnr.sh $(PNR_NETLIST) $(release_pnr)/seed$(1) $(SPEED) $(1) > $(release_pnr)/seed$(1)/pnr.out 2>&1; \
	  echo $$$$? > $$@
endef
$(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(eval $(call release_pnr_seed,$(seed))))

release_pnr_status = $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(release_pnr)/seed$(seed)/status)

release-pnr: $(release_pnr_status)
	@echo "netlist $(PNR_NETLIST)"
	python3 flow/release/pnr_seeds.py --runs $(release_pnr) --committed $(PNR_SEED) --others $(PNR_OTHER_SEEDS) \
	  --speed $(SPEED) --out $(release_pnr)/summary.md

release-pnr-selftest: $(release_pnr_status)
	python3 flow/release/pnr_seeds.py --runs $(release_pnr) --committed $(PNR_SEED) --others $(PNR_OTHER_SEEDS) \
	  --speed $(SPEED) --selftest

# crossings from the routed log of the committed seed and from the synthesized core
release-crossings: $(release_pnr)/seed$(PNR_SEED)/status $(RELEASE)/netlist/svm_core.json
	@echo "routed log of $(PNR_NETLIST), seed $(PNR_SEED), grade $(SPEED)"
	python3 scripts/crossings.py --log $(release_pnr)/seed$(PNR_SEED)/nextpnr.log --out $(release_pnr)/crossings.md
	python3 scripts/crossings.py --netlist $(RELEASE)/netlist/svm_core.json --out $(RELEASE)/netlist/crossings.md

release-crossings-selftest: $(release_pnr)/seed$(PNR_SEED)/status
	python3 scripts/crossings.py --selftest --log $(release_pnr)/seed$(PNR_SEED)/nextpnr.log
	mkdir -p $(RELEASE)/crossings_selftest
	yosys -q -p "read_slang --top crossing_fixture tests/release/crossings/unlisted_output.sv; \
	  synth -top crossing_fixture -flatten -run begin:fine; techmap; opt -fast; \
	  write_json $(RELEASE)/crossings_selftest/fixture.json"
	! python3 scripts/crossings.py --netlist $(RELEASE)/crossings_selftest/fixture.json \
	  > $(RELEASE)/crossings_selftest/fixture.log 2>&1
	grep "UNLISTED" $(RELEASE)/crossings_selftest/fixture.log
	grep -q "cam2_pclk to port (at q) is not in the crossing table" $(RELEASE)/crossings_selftest/fixture.log
	@echo "unlisted netlist crossing caught"
