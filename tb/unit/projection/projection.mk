BUILD ?= build/projection
PROJECTION_VERILATOR ?= verilator
PROJECTION_JOBS ?= 3
PROJECTION_COUNT ?= 200000
PROJECTION_SEED ?= 1

projection_rtl = rtl/svm_pkg.sv rtl/geometry/svm_projection_pkg.sv rtl/resample/svm_resampler_multiplier.sv \
	rtl/geometry/svm_projection_add_subtract.sv rtl/geometry/svm_projection_delay.sv rtl/geometry/svm_projection_table.sv \
	rtl/geometry/svm_projection_tables.sv rtl/geometry/svm_projection.sv
projection_model = model/geometry/geometry.cpp model/geometry/double.cpp model/geometry/registers.cpp
projection_headers = model/include/svm_geometry.h model/include/svm_regs.h model/geometry/geometry_internal.h \
	model/tables/geometry_tables.h tests/model/geometry_cases.h tb/models/bits.h
projection_flags = -O2 -std=c++17 -I$(CURDIR)/tb/models -I$(CURDIR)/model/include -I$(CURDIR)/model/tables \
	-I$(CURDIR)/model/geometry -I$(CURDIR)/tests/model

# $(1) folder, $(2) width, $(3) height, $(4) RTL files
projection_verilate = $(PROJECTION_VERILATOR) --cc --exe --build -j $(PROJECTION_JOBS) -O2 --assert \
	--top-module svm_projection -GCAMERA_WIDTH=$(2) -GCAMERA_HEIGHT=$(3) \
	-GTABLES='"$(CURDIR)/model/tables/"' -CFLAGS "$(projection_flags) -DCAMERA_WIDTH=$(2) -DCAMERA_HEIGHT=$(3)" \
	-MAKEFLAGS OPT_FAST=-O2 -Mdir $(1) -o projection_test $(4) $(CURDIR)/tb/unit/projection/projection_test.cpp \
	$(addprefix $(CURDIR)/,$(projection_model)) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

.PHONY: projection-test projection-full projection-short projection-plant projection-lint projection-proof projection-tables \
	projection-synth

$(BUILD)/full/projection_test: $(projection_rtl) tb/unit/projection/projection_test.cpp $(projection_model) $(projection_headers)
	@mkdir -p $(BUILD)/full
	$(call projection_verilate,$(BUILD)/full,1280,800,$(projection_rtl))

$(BUILD)/short/projection_test: $(projection_rtl) tb/unit/projection/projection_test.cpp $(projection_model) $(projection_headers)
	@mkdir -p $(BUILD)/short
	$(call projection_verilate,$(BUILD)/short,128,80,$(projection_rtl))

projection-full: $(BUILD)/full/projection_test
	$(BUILD)/full/projection_test --seed $(PROJECTION_SEED) --count $(PROJECTION_COUNT)

projection-short: $(BUILD)/short/projection_test
	$(BUILD)/short/projection_test --seed $(PROJECTION_SEED) --count $(PROJECTION_COUNT)

projection-test: projection-lint projection-proof projection-tables projection-full projection-short

# package warnings belong to the package, the waiver covers nothing else
projection-lint:
	$(PROJECTION_VERILATOR) --lint-only -Wall --top-module svm_projection tb/unit/projection/lint.vlt $(projection_rtl)

# the carry-cell add-or-subtract against the behavioural one, with yosys's cell models
projection-proof:
	sh tb/unit/projection/add_subtract_proof.sh $(BUILD)/proof

# the block RAM images against the memory files, as generated and as read back from the packed netlist
projection-tables:
	python3 tb/unit/projection/gen_projection_tables.py --check
	python3 tb/unit/projection/table_image_check.py $(BUILD)/tables

# each planted change must make the harness fail
projection-plant:
	sh tb/unit/projection/plant.sh $(BUILD)/plant

projection-synth:
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log \
	  -p 'read_slang -D SYNTHESIS --top svm_projection $(shell yosys-config --datdir)/ecp5/cells_bb.v $(projection_rtl)' \
	  -p 'synth_ecp5 -nowidelut -top svm_projection -json $(BUILD)/synth/svm_projection.json' \
	  -p 'tee -o $(BUILD)/synth/utilisation.txt stat'
	@grep -E "LUT4|CCU2C|TRELLIS_FF|MULT18X18D|DPR16X4|PDPW16KD" $(BUILD)/synth/utilisation.txt
