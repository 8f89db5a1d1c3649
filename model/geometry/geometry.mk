BUILD ?= build/geometry
GEOMETRY_CXX ?= g++
GEOMETRY_FLAGS = -std=c++17 -O2 -Wall -Wextra -Imodel/include -Imodel/tables -Imodel/geometry

geometry_sources = model/geometry/geometry.cpp model/geometry/double.cpp model/geometry/registers.cpp
geometry_headers = model/include/svm_geometry.h model/include/svm_regs.h model/geometry/geometry_internal.h \
	model/tables/geometry_tables.h
geometry_objects = $(patsubst model/geometry/%.cpp,$(BUILD)/geometry_objects/%.o,$(geometry_sources))

$(geometry_objects): $(BUILD)/geometry_objects/%.o: model/geometry/%.cpp $(geometry_headers)
	@mkdir -p $(dir $@)
	$(GEOMETRY_CXX) $(GEOMETRY_FLAGS) -c -o $@ $<

$(BUILD)/libgeometry.a: $(geometry_objects)
	ar rcs $@ $^

$(BUILD)/geometry_accuracy: tests/model/geometry_accuracy.cpp tests/model/geometry_cases.h $(BUILD)/libgeometry.a
	$(GEOMETRY_CXX) $(GEOMETRY_FLAGS) -Itests/model -o $@ $< $(BUILD)/libgeometry.a

$(BUILD)/geometry_weights: tests/model/geometry_weights.cpp tests/model/geometry_cases.h $(BUILD)/libgeometry.a
	$(GEOMETRY_CXX) $(GEOMETRY_FLAGS) -Itests/model -o $@ $< $(BUILD)/libgeometry.a

$(BUILD)/projection_accuracy: model/geometry/projection_test.cpp tests/model/geometry_cases.h $(BUILD)/libgeometry.a
	$(GEOMETRY_CXX) $(GEOMETRY_FLAGS) -Itests/model -o $@ $< $(BUILD)/libgeometry.a

.PHONY: geometry geometry-test geometry-tables-check
geometry: $(BUILD)/libgeometry.a

# the self-test plants one fault per stage and passes only when the accuracy check fails on each
geometry-test: $(BUILD)/geometry_accuracy $(BUILD)/geometry_weights $(BUILD)/projection_accuracy geometry-tables-check
	$(BUILD)/projection_accuracy
	$(BUILD)/projection_accuracy --self-test
	$(BUILD)/geometry_accuracy
	$(BUILD)/geometry_accuracy --self-test
	$(BUILD)/geometry_weights
	tests/cases/review_model.sh $(BUILD)/review

geometry-tables-check:
	@mkdir -p $(BUILD)/geometry_tables
	python3 model/tables/gen_geometry_tables.py --header $(BUILD)/geometry_tables/geometry_tables.h \
		--memories $(BUILD)/geometry_tables
	diff -q $(BUILD)/geometry_tables/geometry_tables.h model/tables/geometry_tables.h
	for memory in model/tables/geometry_*.mem $(BUILD)/geometry_tables/geometry_*.mem; do \
		diff -q $(BUILD)/geometry_tables/$$(basename $$memory) model/tables/$$(basename $$memory) || exit 1; done
