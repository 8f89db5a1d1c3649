BUILD ?= build/trace
TRACE_CXX ?= g++
TRACE_FLAGS = -std=c++17 -O2 -Wall -Wextra -Imodel/include -Imodel/trace

trace_sources = model/trace/scene.cpp model/trace/samples.cpp model/trace/tile_cache.cpp \
	model/trace/sdram.cpp model/trace/simulator.cpp model/trace/checks.cpp
trace_headers = $(wildcard model/trace/*.h) model/include/svm_regs.h

# TRACE_GEOMETRY=yes links the bit-exact geometry of model/geometry, so --samples geometry works
TRACE_GEOMETRY ?= no
ifeq ($(TRACE_GEOMETRY),yes)
trace_geometry = $(filter-out %_main.cpp %_test.cpp,$(wildcard model/geometry/*.cpp))
trace_main_sources = model/trace/trace_main.cpp model/trace/geometry_source.cpp $(trace_geometry)
trace_main_flags = -DSVM_TRACE_GEOMETRY -Imodel/geometry -Imodel/tables
else
trace_main_sources = model/trace/trace_main.cpp
trace_main_flags =
endif

$(BUILD)/svm_trace: $(trace_sources) $(trace_main_sources) $(trace_headers)
	@mkdir -p $(BUILD)
	$(TRACE_CXX) $(TRACE_FLAGS) $(trace_main_flags) -o $@ $(trace_sources) $(trace_main_sources)

$(BUILD)/trace_unit: $(trace_sources) tests/model/trace_unit.cpp $(trace_headers)
	@mkdir -p $(BUILD)
	$(TRACE_CXX) $(TRACE_FLAGS) -o $@ $(trace_sources) tests/model/trace_unit.cpp

.PHONY: trace trace-test trace-full trace-channels
trace: $(BUILD)/svm_trace

trace-test: $(BUILD)/svm_trace $(BUILD)/trace_unit
	$(BUILD)/trace_unit
	tests/model/trace_short.sh $(BUILD)

trace-full: $(BUILD)/svm_trace
	tests/model/trace_full.sh $(BUILD) $(BUILD)/full

# widest blend band and the steep panorama, with and without the SECOND_CAP clamp and the refill credit
trace-channels: $(BUILD)/svm_trace
	tests/model/trace_channels.sh $(BUILD) $(BUILD)/channels
