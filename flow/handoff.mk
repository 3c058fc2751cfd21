# Hand-off views for chip integration, from the final databases of both levels. HANDOFF_SLICE and
# HANDOFF_TOP name the folders that hold them, so that the views can be written from a saved copy.
HANDOFF ?= build/handoff
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift

.PHONY: handoff port-budgets

# the finish stage writes the netlist and the parasitics with the database
$(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb
$(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# a copy is rewritten only when its content differs, so that what reads it reruns only then
define copy
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || { echo "copy $< -> $@"; cp $< $@; }
endef

# Each view as file:view:stage, the stage being the script that wrote it. The kit's extraction rules hold one
# corner, so one SPEF a level serves the slow, typical and fast timing views, as it does in sign-off.
HANDOFF_MANIFEST := \
	vinson_tc/vinson_tc.gds:layout:flow/lib/gds.sh \
	vinson_tc/vinson_tc.lef:abstract:flow/vinson_tc/views.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),vinson_tc/vinson_tc_$(corner).lib:timing-$(corner):flow/vinson_tc/views.tcl) \
	vinson_tc/vinson_tc.v:netlist:flow/vinson_tc/finish.tcl \
	vinson_tc/vinson_tc.spef:parasitics:flow/vinson_tc/finish.tcl \
	$(foreach mode,$(HANDOFF_MODES),vinson_tc/$(mode).sdc:constraints-$(mode):constraints/vinson_tc) \
	vinson_tc/chain_clock.tcl:constraints-scan:constraints/vinson_tc \
	vinson_tc_slice/vinson_tc_slice.gds:layout:flow/lib/gds.sh \
	vinson_tc_slice/vinson_tc_slice.lef:abstract:flow/vinson_tc_slice/views.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),vinson_tc_slice/vinson_tc_slice_$(corner).lib:timing-$(corner):flow/vinson_tc_slice/views.tcl) \
	vinson_tc_slice/vinson_tc_slice.v:netlist:flow/vinson_tc_slice/finish.tcl \
	vinson_tc_slice/vinson_tc_slice.spef:parasitics:flow/vinson_tc_slice/finish.tcl \
	$(foreach mode,$(HANDOFF_MODES),vinson_tc_slice/$(mode).sdc:constraints-$(mode):constraints/vinson_tc_slice) \
	vinson_tc_slice/port_budgets.tcl:constraints-ports:constraints/vinson_tc_slice
HANDOFF_FILES := $(foreach entry,$(HANDOFF_MANIFEST),$(HANDOFF)/$(firstword $(subst :, ,$(entry))))

# slice

$(HANDOFF)/vinson_tc_slice/vinson_tc_slice.gds: $(HANDOFF_SLICE)/final.gds FORCE
	$(copy)
$(HANDOFF)/vinson_tc_slice/vinson_tc_slice.v: $(HANDOFF_SLICE)/final.v FORCE
	$(copy)
$(HANDOFF)/vinson_tc_slice/vinson_tc_slice.spef: $(HANDOFF_SLICE)/final.spef FORCE
	$(copy)
$(HANDOFF)/vinson_tc_slice/vinson_tc_slice%: $(HANDOFF_SLICE)/vinson_tc_slice% FORCE
	$(copy)
$(HANDOFF)/vinson_tc_slice/%.sdc: constraints/vinson_tc_slice/%.sdc FORCE
	$(copy)
$(HANDOFF)/vinson_tc_slice/port_budgets.tcl: constraints/vinson_tc_slice/port_budgets.tcl FORCE
	$(copy)

# top, whose abstract and timing views are written here, one corner a session

HANDOFF_VIEW_INPUTS := $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/vinson_tc_slice_$(corner).lib) $(HANDOFF_SLICE)/vinson_tc_slice.lef

$(HANDOFF)/views.stamp: $(HANDOFF_VIEW_INPUTS) FORCE
	$(call stamp,,$(HANDOFF_VIEW_INPUTS) $(TOP_SETUP) flow/vinson_tc/views.tcl $(TOP_SDC))
$(HANDOFF)/vinson_tc/vinson_tc_%.lib: $(HANDOFF)/views.stamp
	$(call run,env VIEW_CORNER=$* VIEW_TOP=$(HANDOFF_TOP) VIEW_SLICE=$(HANDOFF_SLICE) VIEW_DIR=$(HANDOFF)/vinson_tc \
		$(OPENROAD) flow/vinson_tc/views.tcl,$(HANDOFF)/logs/views_$*.log)
$(HANDOFF)/vinson_tc/vinson_tc.lef: $(HANDOFF)/vinson_tc/vinson_tc_slow.lib

$(HANDOFF)/vinson_tc/vinson_tc.gds: $(HANDOFF_TOP)/final.gds FORCE
	$(copy)
$(HANDOFF)/vinson_tc/vinson_tc.v: $(HANDOFF_TOP)/final.v FORCE
	$(copy)
$(HANDOFF)/vinson_tc/vinson_tc.spef: $(HANDOFF_TOP)/final.spef FORCE
	$(copy)
$(HANDOFF)/vinson_tc/%.sdc: constraints/vinson_tc/%.sdc FORCE
	$(copy)
$(HANDOFF)/vinson_tc/chain_clock.tcl: constraints/vinson_tc/chain_clock.tcl FORCE
	$(copy)

$(HANDOFF)/manifest.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%-44s %-18s %s\n' $(subst :, ,$(HANDOFF_MANIFEST)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# read back last: every listed view present, the top's abstract and timing views against its netlist and
# its RTL ports, each level's SPEF fully annotated on its netlist
$(HANDOFF)/readback.stamp: $(HANDOFF)/manifest.txt $(HANDOFF_FILES) FORCE
	$(call stamp,,$(HANDOFF)/manifest.txt $(HANDOFF_FILES) scripts/handoff_readback.tcl scripts/unannotated.tcl \
		$(FLOW_LIB) rtl/top/vinson_tc.sv rtl/common/vinson_tc_pkg.sv)
$(HANDOFF)/readback.txt: $(HANDOFF)/readback.stamp
	$(call run,env HANDOFF=$(HANDOFF) $(OPENROAD) scripts/handoff_readback.tcl,$(HANDOFF)/logs/readback.log)
	@grep '^readback' $(HANDOFF)/logs/readback.log > $@

handoff: $(HANDOFF)/readback.txt
	@cat $<

# Per-slice port budgets against the spine's measured side, on the flat design of both levels in func
# and mbist at the slow corner
PORT_BUDGETS ?= $(HANDOFF)/port_budgets.rst

port-budgets: $(HANDOFF_SLICE)/final.v $(HANDOFF_SLICE)/final.spef $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef
	@mkdir -p $(dir $(PORT_BUDGETS))
	env SLICE_NETLIST=$(HANDOFF_SLICE)/final.v TOP_NETLIST=$(HANDOFF_TOP)/final.v \
		SLICE_SPEF=$(HANDOFF_SLICE)/final.spef TOP_SPEF=$(HANDOFF_TOP)/final.spef CLOCKS=propagated \
		PORT_BUDGETS=$(PORT_BUDGETS) sta -no_splash -threads $(FLOW_THREADS) -exit scripts/port_budgets.tcl

# the slice pin order of the integration notes, from the routed slice and the slices' placement in the top
doc/slice_pin_order.txt: $(HANDOFF_SLICE)/final.odb $(HANDOFF_TOP)/final.odb scripts/slice_pin_order.py
	$(OPENROAD_PYTHON) scripts/slice_pin_order.py $(HANDOFF_SLICE)/final.odb $(HANDOFF_TOP)/final.odb $@
