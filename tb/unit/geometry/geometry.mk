GEOMETRY_TB_BUILD ?= build/geometry_rtl
GEOMETRY_TB_TABLES ?= model/tables/
GEOMETRY_TB_VERILATOR ?= verilator
GEOMETRY_TB_CFLAGS = -O2 -std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/tables -I$(CURDIR)/model/geometry
GEOMETRY_TB_VFLAGS = --cc --exe --build -j 3 -O2 --assert -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O2

geometry_rtl_sources = rtl/svm_pkg.sv rtl/resample/svm_resampler_multiplier.sv \
	rtl/geometry/svm_geometry_math.sv rtl/geometry/svm_geometry_lookup.sv \
	rtl/geometry/svm_geometry_fifo.sv rtl/geometry/svm_geometry_divider.sv rtl/geometry/svm_geometry.sv
geometry_projection_sources = $(filter-out rtl/geometry/svm_projection_standin.sv,$(wildcard rtl/geometry/svm_projection*.sv))
geometry_model_sources = $(CURDIR)/model/geometry/geometry.cpp $(CURDIR)/model/geometry/double.cpp \
	$(CURDIR)/model/geometry/registers.cpp
geometry_tb_sources = tb/unit/geometry/geometry_tb.sv tb/unit/geometry/geometry_test.cpp

# view 0 and view 1 in the short configuration, camera 128 x 80
geometry_view0 = -GVIEW=0 -GVIEW_WIDTH=192 -GVIEW_HEIGHT=108 -GH_TOTAL=240 -GV_TOTAL=120 -GV_ACTIVE_START=12
geometry_view1 = -GVIEW=1 -GVIEW_WIDTH=128 -GVIEW_HEIGHT=72 -GH_TOTAL=160 -GV_TOTAL=90 -GV_ACTIVE_START=18
geometry_define0 = -DVIEW=0 -DVIEW_WIDTH=192 -DVIEW_HEIGHT=108 -DH_TOTAL=240 -DV_TOTAL=120 -DV_ACTIVE_START=12
geometry_define1 = -DVIEW=1 -DVIEW_WIDTH=128 -DVIEW_HEIGHT=72 -DH_TOTAL=160 -DV_TOTAL=90 -DV_ACTIVE_START=18

# $(1) view, $(2) projection: standin (C++ model through DPI) or rtl
define geometry_tb_build
$(GEOMETRY_TB_BUILD)/$(2)_view$(1)/geometry_test: $(geometry_rtl_sources) $(geometry_tb_sources) \
		$(if $(filter standin,$(2)),tb/unit/geometry/svm_projection_standin.sv tb/unit/geometry/projection_standin.cpp,$(geometry_projection_sources))
	@mkdir -p $$(dir $$@)
	$(GEOMETRY_TB_VERILATOR) $(GEOMETRY_TB_VFLAGS) --top-module geometry_tb $(geometry_view$(1)) \
	  -GLATE_MARGIN=64 -GCAMERA_WIDTH=128 -GCAMERA_HEIGHT=80 -GTABLES='"$(GEOMETRY_TB_TABLES)"' \
	  -CFLAGS "$(GEOMETRY_TB_CFLAGS) $(geometry_define$(1)) -DCAMERA_WIDTH=128 -DCAMERA_HEIGHT=80 -DLATE_MARGIN=64" \
	  -Mdir $(GEOMETRY_TB_BUILD)/$(2)_view$(1) -o geometry_test $(geometry_rtl_sources) \
	  $(if $(filter standin,$(2)),tb/unit/geometry/svm_projection_standin.sv $(CURDIR)/tb/unit/geometry/projection_standin.cpp,$(geometry_projection_sources)) \
	  tb/unit/geometry/geometry_tb.sv $(CURDIR)/tb/unit/geometry/geometry_test.cpp $(geometry_model_sources) \
	  > $(GEOMETRY_TB_BUILD)/$(2)_view$(1)/build.log 2>&1 || { tail -n 30 $(GEOMETRY_TB_BUILD)/$(2)_view$(1)/build.log; exit 1; }
endef
$(foreach projection,standin rtl,$(foreach view,0 1,$(eval $(call geometry_tb_build,$(view),$(projection)))))
