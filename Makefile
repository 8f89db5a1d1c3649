SHELL := bash
.DEFAULT_GOAL := test
BUILD := $(abspath build)
export TMPDIR ?= /tmp

RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)
TOP_FILES := $(foreach file,$(shell sed -e 's/\#.*//' rtl/top_files.f 2>/dev/null),$(if $(filter @files.f,$(file)),$(RTL_FILES),$(file)))

.PHONY: test regs lint synth pack synth-hierarchy unit-area model clean

test:
	python3 scripts/run_checks.py

regs:
	python3 scripts/gen_regs.py

# lint, both configurations, every waiver in a lint.vlt with its reason
LINT_WAIVERS := $(wildcard rtl/lint.vlt rtl/*/lint.vlt)
lint:
	verilator --lint-only -Wall --top-module svm_core $(LINT_WAIVERS) tb/stubs/ecp5_stubs.sv $(RTL_FILES)
	verilator --lint-only -Wall -GSHORT=1 --top-module svm_core $(LINT_WAIVERS) tb/stubs/ecp5_stubs.sv $(RTL_FILES)
	yosys -q -p 'read_slang -D SYNTHESIS --top pleated_svm_top $(shell yosys-config --datdir)/ecp5/cells_bb.v $(TOP_FILES)'

# whole device, synthesis and packing
$(BUILD)/synth/pleated_svm.json: $(TOP_FILES) flow/synth.tcl
	python3 scripts/stage.py --name synth --inputs $(TOP_FILES) flow/synth.tcl \
	  --outputs build/synth/pleated_svm.json -- \
	  'mkdir -p build/synth && TOP=pleated_svm_top OUTPUT=build/synth/pleated_svm.json FILES="$(TOP_FILES)" \
	   yosys -c flow/synth.tcl > build/synth/yosys.log'

synth: $(BUILD)/synth/pleated_svm.json

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/pleated_svm.json \
	  --lpf constraints/pleated_svm.lpf --pack-only > $(BUILD)/synth/pack.log 2>&1 \
	  || { tail -n 20 $(BUILD)/synth/pack.log; exit 1; }

# cells by instance, outside CI (about 9 minutes)
synth-hierarchy:
	mkdir -p $(BUILD)/synth_hierarchy
	TOP=pleated_svm_top OUTPUT=$(BUILD)/synth_hierarchy/stat.txt FILES="$(TOP_FILES)" \
	  yosys -c flow/synth_hierarchy.tcl > $(BUILD)/synth_hierarchy/yosys.log 2>&1 \
	  || { tail -n 20 $(BUILD)/synth_hierarchy/yosys.log; exit 1; }
	python3 scripts/hierarchy_stat.py $(BUILD)/synth_hierarchy/stat.txt --depth 4 | tee $(BUILD)/synth_hierarchy/table.md

# every unit synthesized and packed alone against its area ceiling, outside CI (about 2 minutes)
unit-area:
	mkdir -p $(BUILD)/unit_area
	python3 scripts/unit_area.py --jobs 4 --out $(BUILD)/unit_area/table.md

model:
	$(MAKE) -C protocols OUT=$(BUILD)/model all selftest

clean:
	rm -rf $(BUILD)/*

# full-size runs, outside CI: everything a release needs, from committed files
.PHONY: release release-full-frames release-trace
release-full-frames:
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD)/tb TB_MODEL_BUILD=$(BUILD)/tb_model tb-top-full
	$(MAKE) -f model/model.mk BUILD=$(BUILD)/pixel svm-model-full

release-trace:
	TRACE_SAMPLES=geometry $(MAKE) -f model/trace/trace.mk BUILD=$(BUILD)/trace TRACE_GEOMETRY=yes trace-full

release: synth release-full-frames release-trace model
	$(MAKE) -f flow/release/release.mk BUILD=build PNR_NETLIST=build/synth/pleated_svm.json SPEED=8 release-checks
	$(MAKE) -f flow/release/release.mk BUILD=build PNR_NETLIST=build/synth/pleated_svm.json SPEED=7 release-pnr
