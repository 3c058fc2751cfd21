FLOW_THREADS := 8
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := yosys
KLAYOUT := klayout -zz

SLICE := build/vinson_tc_slice
TOP := build/vinson_tc
# each stage hashes the library files it sources, so that a change to one stage's procedures reruns
# that stage and those after it, not the whole flow
FLOW_LIB := flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl flow/lib/report.tcl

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

.PHONY: FORCE slice-synth slice-floorplan slice-global-place slice-place slice-timing slice-clock slice-global-route slice-route slice-eco slice-final slice-views slice-check \
	top-synth top-floorplan top-global-place top-place top-timing top-clock top-global-route top-route top-eco top-final top-check layout-images flow-check
FORCE:

# slice

SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SLICE_SETUP := flow/vinson_tc_slice/setup.tcl $(FLOW_LIB)
SLICE_SDC := constraints/vinson_tc_slice/func.sdc constraints/vinson_tc_slice/port_budgets.tcl

$(SLICE)/synth.stamp: FORCE
	$(call stamp,,$(SLICE_RTL) $(SLICE_SETUP) flow/lib/synth.tcl flow/vinson_tc_slice/synth.tcl)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call run,$(YOSYS) -c flow/vinson_tc_slice/synth.tcl,$(SLICE)/logs/synth.log)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc/setup.tcl flow/vinson_tc_slice/floorplan.tcl flow/vinson_tc_slice/power_grid.tcl $(SLICE_SDC))
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp | $(SLICE)/synth.v
	$(call run,$(OPENROAD) flow/vinson_tc_slice/floorplan.tcl,$(SLICE)/logs/floorplan.log)

$(SLICE)/global_place.stamp: $(SLICE)/floorplan.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/global_place.tcl scripts/scan_insert.tcl $(SLICE_SDC))
$(SLICE)/global_place.odb: $(SLICE)/global_place.stamp | $(SLICE)/floorplan.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/global_place.tcl,$(SLICE)/logs/global_place.log)

$(SLICE)/place.stamp: $(SLICE)/global_place.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/place.tcl $(SLICE_SDC))
$(SLICE)/place.odb: $(SLICE)/place.stamp | $(SLICE)/global_place.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/place.tcl,$(SLICE)/logs/place.log)

$(SLICE)/timing.stamp: $(SLICE)/place.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/timing.tcl $(wildcard constraints/vinson_tc_slice/*.sdc))
$(SLICE)/reports/place_%_paths.txt: $(SLICE)/timing.stamp | $(SLICE)/place.odb
	$(call run,env FLOW_MODE=$* $(OPENROAD) flow/vinson_tc_slice/timing.tcl,$(SLICE)/logs/timing_$*.log)

$(SLICE)/clock.stamp: $(SLICE)/place.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/lib/clock.tcl flow/lib/hold.tcl scripts/scan_insert.tcl flow/vinson_tc_slice/clock.tcl $(SLICE_SDC))
$(SLICE)/clock.odb: $(SLICE)/clock.stamp | $(SLICE)/place.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/clock.tcl,$(SLICE)/logs/clock.log)

$(SLICE)/global_route.stamp: $(SLICE)/clock.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/lib/hold.tcl flow/vinson_tc_slice/global_route.tcl $(SLICE_SDC))
$(SLICE)/global_route.odb: $(SLICE)/global_route.stamp | $(SLICE)/clock.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/global_route.tcl,$(SLICE)/logs/global_route.log)

$(SLICE)/route.stamp: $(SLICE)/global_route.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/route.tcl)
$(SLICE)/route.odb: $(SLICE)/route.stamp | $(SLICE)/global_route.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/route.tcl,$(SLICE)/logs/route.log)

$(SLICE)/eco.stamp: $(SLICE)/route.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/lib/hold.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/vinson_tc_slice/eco_repair.tcl \
		flow/lib/eco_route.tcl flow/lib/eco_route.sh flow/vinson_tc_slice/eco.tcl)
$(SLICE)/eco.odb: $(SLICE)/eco.stamp | $(SLICE)/route.odb
	$(call run,env FLOW_LEVEL=vinson_tc_slice FLOW_STAGE=route $(OPENROAD) flow/lib/extract.tcl,$(SLICE)/logs/extract_route.log)
	$(call run,$(OPENROAD) flow/vinson_tc_slice/eco_repair.tcl,$(SLICE)/logs/eco_repair.log)
	$(call run,env FLOW_LEVEL=vinson_tc_slice bash flow/lib/eco_route.sh $(OPENROAD),$(SLICE)/logs/eco_route.log)
	$(call run,env FLOW_LEVEL=vinson_tc_slice FLOW_STAGE=eco_repair $(OPENROAD) flow/lib/extract.tcl,$(SLICE)/logs/extract_eco_repair.log)
	$(call run,$(OPENROAD) flow/vinson_tc_slice/eco.tcl,$(SLICE)/logs/eco.log)

$(SLICE)/final.stamp: $(SLICE)/eco.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/lib/finish.tcl flow/vinson_tc_slice/finish.tcl)
$(SLICE)/final.odb: $(SLICE)/final.stamp | $(SLICE)/eco.odb
	$(call run,$(OPENROAD) flow/vinson_tc_slice/finish.tcl,$(SLICE)/logs/finish.log)

$(SLICE)/final.gds: $(SLICE)/final.stamp flow/lib/gds.sh | $(SLICE)/final.odb
	$(call run,bash flow/lib/gds.sh vinson_tc_slice $(SLICE),$(SLICE)/logs/gds.log)

# one corner a session, since with several loaded every view gets the slow delays
$(SLICE)/views.stamp: $(SLICE)/final.stamp FORCE
	$(call stamp,$<,$(SLICE_SETUP) flow/vinson_tc_slice/views.tcl $(SLICE_SDC))
$(SLICE)/vinson_tc_slice_%.lib: $(SLICE)/views.stamp | $(SLICE)/final.odb
	$(call run,env VIEW_CORNER=$* $(OPENROAD) flow/vinson_tc_slice/views.tcl,$(SLICE)/logs/views_$*.log)
$(SLICE)/vinson_tc_slice.lef: $(SLICE)/vinson_tc_slice_slow.lib

SLICE_VIEWS := $(foreach corner,slow fast typical,$(SLICE)/vinson_tc_slice_$(corner).lib) $(SLICE)/vinson_tc_slice.lef

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/place.odb
slice-timing: $(foreach mode,func mbist shift,$(SLICE)/reports/place_$(mode)_paths.txt)
slice-clock: $(SLICE)/clock.odb
slice-global-route: $(SLICE)/global_route.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds
slice-views: $(SLICE_VIEWS)

# the CI gate holds the globally placed slice, the full run the detailed one
slice-check: $(SLICE)/global_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py vinson_tc_slice $(SLICE)/global_place.odb

# top, with the slice as a macro

TOP_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
TOP_SETUP := flow/vinson_tc/setup.tcl $(FLOW_LIB)
TOP_SDC := constraints/vinson_tc/func.sdc constraints/vinson_tc/chain_clock.tcl

$(TOP)/synth.stamp: FORCE
	$(call stamp,,$(TOP_RTL) $(TOP_SETUP) flow/lib/synth.tcl flow/vinson_tc/synth.tcl)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run,$(YOSYS) -c flow/vinson_tc/synth.tcl,$(TOP)/logs/synth.log)

$(TOP)/floorplan.stamp: $(TOP)/synth.stamp $(SLICE)/views.stamp FORCE
	$(call stamp,$(TOP)/synth.stamp $(SLICE)/views.stamp,$(TOP_SETUP) flow/vinson_tc/floorplan.tcl flow/vinson_tc/power_grid.tcl $(TOP_SDC))
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp | $(TOP)/synth.v $(SLICE_VIEWS)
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

$(TOP)/clock.stamp: $(TOP)/place.stamp $(SLICE)/views.stamp FORCE
	$(call stamp,$(TOP)/place.stamp $(SLICE)/views.stamp,$(TOP_SETUP) flow/lib/clock.tcl flow/lib/hold.tcl scripts/scan_insert.tcl flow/vinson_tc/clock.tcl $(TOP_SDC))
$(TOP)/clock.odb: $(TOP)/clock.stamp | $(TOP)/place.odb
	$(call run,$(OPENROAD) flow/vinson_tc/clock.tcl,$(TOP)/logs/clock.log)

$(TOP)/global_route.stamp: $(TOP)/clock.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/lib/hold.tcl flow/vinson_tc/global_route.tcl $(TOP_SDC))
$(TOP)/global_route.odb: $(TOP)/global_route.stamp | $(TOP)/clock.odb
	$(call run,$(OPENROAD) flow/vinson_tc/global_route.tcl,$(TOP)/logs/global_route.log)

$(TOP)/route.stamp: $(TOP)/global_route.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/vinson_tc/route.tcl)
$(TOP)/route.odb: $(TOP)/route.stamp | $(TOP)/global_route.odb
	$(call run,$(OPENROAD) flow/vinson_tc/route.tcl,$(TOP)/logs/route.log)

$(TOP)/eco.stamp: $(TOP)/route.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/lib/hold.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/vinson_tc/eco_repair.tcl \
		flow/lib/eco_route.tcl flow/lib/eco_route.sh flow/vinson_tc/eco.tcl)
$(TOP)/eco.odb: $(TOP)/eco.stamp | $(TOP)/route.odb
	$(call run,env FLOW_LEVEL=vinson_tc FLOW_STAGE=route $(OPENROAD) flow/lib/extract.tcl,$(TOP)/logs/extract_route.log)
	$(call run,$(OPENROAD) flow/vinson_tc/eco_repair.tcl,$(TOP)/logs/eco_repair.log)
	$(call run,env FLOW_LEVEL=vinson_tc bash flow/lib/eco_route.sh $(OPENROAD),$(TOP)/logs/eco_route.log)
	$(call run,env FLOW_LEVEL=vinson_tc FLOW_STAGE=eco_repair $(OPENROAD) flow/lib/extract.tcl,$(TOP)/logs/extract_eco_repair.log)
	$(call run,$(OPENROAD) flow/vinson_tc/eco.tcl,$(TOP)/logs/eco.log)

$(TOP)/final.stamp: $(TOP)/eco.stamp FORCE
	$(call stamp,$<,$(TOP_SETUP) flow/lib/finish.tcl flow/vinson_tc/finish.tcl)
$(TOP)/final.odb: $(TOP)/final.stamp | $(TOP)/eco.odb
	$(call run,$(OPENROAD) flow/vinson_tc/finish.tcl,$(TOP)/logs/finish.log)

$(TOP)/final.gds: $(TOP)/final.stamp $(SLICE)/final.gds flow/lib/gds.sh | $(TOP)/final.odb
	$(call run,bash flow/lib/gds.sh vinson_tc $(TOP) vinson_tc_slice,$(TOP)/logs/gds.log)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds
top-timing: $(foreach mode,func mbist shift,$(TOP)/reports/place_$(mode)_paths.txt)

top-check: $(TOP)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py vinson_tc $(TOP)/place.odb

flow-check: $(SLICE)/place.odb top-check
	$(OPENROAD_PYTHON) scripts/check_floorplan.py vinson_tc_slice $(SLICE)/place.odb

# layout pictures

PLATFORM_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_32x46.lef fakeram_256x64.lef fakeram7_256x32.lef)

$(SLICE)/layout.png: $(SLICE)/final.odb flow/lib/layout_image.py
	$(call run,$(KLAYOUT) -r flow/lib/layout_image.py -rd design=$(SLICE)/final.def -rd lefs="$(PLATFORM_LEF)" -rd png=$@,$(SLICE)/logs/image.log)

$(TOP)/layout.png: $(TOP)/final.odb flow/lib/layout_image.py
	$(call run,$(KLAYOUT) -r flow/lib/layout_image.py -rd design=$(TOP)/final.def -rd lefs="$(PLATFORM_LEF) $(abspath $(SLICE)/vinson_tc_slice.lef)" -rd png=$@,$(TOP)/logs/image.log)

layout-images: $(SLICE)/layout.png $(TOP)/layout.png
