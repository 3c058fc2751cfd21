FLOW_THREADS := 4
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := yosys
KLAYOUT := klayout -zz

SLICE := build/vinson_tc_slice
TOP := build/vinson_tc
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# A stage reruns when the content of its inputs changes. Each stamp holds a hash of the stamp before it
# and of its own inputs, and is rewritten only when that hash changes, so dates play no part.
define stamp
	@mkdir -p $(dir $@)
	@{ $(if $(1),cat $(1);) sha256sum $(sort $(2)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage into its log, and show the log's end when it fails
define run
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(basename $(2))): $(1)"
	@/usr/bin/time -f "$(notdir $(basename $(2))) took %e s" -o $(2).time $(1) > $(2) 2>&1 || { tail -40 $(2); false; }
	@cat $(2).time
endef

.PHONY: FORCE slice-synth slice-floorplan slice-global-place slice-place slice-timing slice-views slice-check \
	top-synth top-floorplan top-global-place top-place top-timing top-check layout-images flow-check
FORCE:

# slice

SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SLICE_SETUP := flow/vinson_tc_slice/setup.tcl $(FLOW_LIB)

$(SLICE)/synth.stamp: FORCE
	$(call stamp,,$(SLICE_RTL) $(SLICE_SETUP) flow/vinson_tc_slice/synth.tcl)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call run,$(YOSYS) -c flow/vinson_tc_slice/synth.tcl,$(SLICE)/logs/synth.log)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc/setup.tcl flow/vinson_tc_slice/floorplan.tcl constraints/vinson_tc_slice/func.sdc)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp | $(SLICE)/synth.v
	$(call run,$(OPENROAD) flow/vinson_tc_slice/floorplan.tcl,$(SLICE)/logs/floorplan.log)

$(SLICE)/global_place.stamp: $(SLICE)/floorplan.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/global_place.tcl scripts/scan_insert.tcl constraints/vinson_tc_slice/func.sdc)
$(SLICE)/global_place.odb: $(SLICE)/global_place.stamp | $(SLICE)/floorplan.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/global_place.tcl,$(SLICE)/logs/global_place.log)

$(SLICE)/place.stamp: $(SLICE)/global_place.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/place.tcl constraints/vinson_tc_slice/func.sdc)
$(SLICE)/place.odb: $(SLICE)/place.stamp | $(SLICE)/global_place.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/place.tcl,$(SLICE)/logs/place.log)

$(SLICE)/timing.stamp: $(SLICE)/place.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/timing.tcl $(wildcard constraints/vinson_tc_slice/*.sdc))
$(SLICE)/reports/place_%_paths.txt: $(SLICE)/timing.stamp | $(SLICE)/place.odb
	$(call run,env FLOW_MODE=$* $(OPENROAD) flow/vinson_tc_slice/timing.tcl,$(SLICE)/logs/timing_$*.log)

$(SLICE)/views.stamp: $(SLICE)/place.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/views.tcl constraints/vinson_tc_slice/func.sdc)
$(SLICE)/vinson_tc_slice.lib: $(SLICE)/views.stamp | $(SLICE)/place.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/views.tcl,$(SLICE)/logs/views.log)

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/place.odb
slice-timing: $(foreach mode,func mbist shift,$(SLICE)/reports/place_$(mode)_paths.txt)
slice-views: $(SLICE)/vinson_tc_slice.lib

# the CI gate holds the globally placed slice, the full run the detailed one
slice-check: $(SLICE)/global_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py vinson_tc_slice $(SLICE)/global_place.odb

# top, with the slice as a macro

TOP_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
TOP_SETUP := flow/vinson_tc/setup.tcl $(FLOW_LIB)
TOP_SDC := constraints/vinson_tc/func.sdc constraints/vinson_tc/chain_clock.tcl

$(TOP)/synth.stamp: FORCE
	$(call stamp,,$(TOP_RTL) $(TOP_SETUP) flow/vinson_tc/synth.tcl)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run,$(YOSYS) -c flow/vinson_tc/synth.tcl,$(TOP)/logs/synth.log)

$(TOP)/floorplan.stamp: $(TOP)/synth.stamp $(SLICE)/views.stamp FORCE
	$(call stamp,$(TOP)/synth.stamp $(SLICE)/views.stamp,$(TOP_SETUP) flow/vinson_tc/floorplan.tcl $(TOP_SDC))
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp | $(TOP)/synth.v $(SLICE)/vinson_tc_slice.lib
	$(call run,$(OPENROAD) flow/vinson_tc/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/global_place.stamp: $(TOP)/floorplan.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/vinson_tc/global_place.tcl scripts/scan_insert.tcl $(TOP_SDC))
$(TOP)/global_place.odb: $(TOP)/global_place.stamp | $(TOP)/floorplan.odb
	$(call run,$(OPENROAD) flow/vinson_tc/global_place.tcl,$(TOP)/logs/global_place.log)

$(TOP)/place.stamp: $(TOP)/global_place.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/vinson_tc/place.tcl $(TOP_SDC))
$(TOP)/place.odb: $(TOP)/place.stamp | $(TOP)/global_place.odb
	$(call run,$(OPENROAD) flow/vinson_tc/place.tcl,$(TOP)/logs/place.log)

$(TOP)/timing.stamp: $(TOP)/place.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/vinson_tc/timing.tcl $(wildcard constraints/vinson_tc/*))
$(TOP)/reports/place_%_paths.txt: $(TOP)/timing.stamp | $(TOP)/place.odb
	$(call run,env FLOW_MODE=$* $(OPENROAD) flow/vinson_tc/timing.tcl,$(TOP)/logs/timing_$*.log)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-timing: $(foreach mode,func mbist shift,$(TOP)/reports/place_$(mode)_paths.txt)

top-check: $(TOP)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py vinson_tc $(TOP)/place.odb

flow-check: $(SLICE)/place.odb top-check
	$(OPENROAD_PYTHON) scripts/check_floorplan.py vinson_tc_slice $(SLICE)/place.odb

# layout pictures

PLATFORM_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_32x46.lef fakeram_256x64.lef fakeram7_256x32.lef)

$(SLICE)/layout.png: $(SLICE)/place.odb flow/lib/layout_image.py
	$(call run,$(KLAYOUT) -r flow/lib/layout_image.py -rd design=$(SLICE)/place.def -rd lefs="$(PLATFORM_LEF)" -rd png=$@,$(SLICE)/logs/image.log)

$(TOP)/layout.png: $(TOP)/place.odb flow/lib/layout_image.py
	$(call run,$(KLAYOUT) -r flow/lib/layout_image.py -rd design=$(TOP)/place.def -rd lefs="$(PLATFORM_LEF) $(abspath $(SLICE)/vinson_tc_slice.lef)" -rd png=$@,$(TOP)/logs/image.log)

layout-images: $(SLICE)/layout.png $(TOP)/layout.png
