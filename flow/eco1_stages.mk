# ============================================================================
# eco1_stages.mk   Stages of ECO 1 on the routed partition
# ============================================================================

# Read after flow/flow.mk, with LEVEL=dcv_part, BUILD=build/dcv_part_eco1
# and ECO_LAST=5_7_route on the command line. The frozen partition's
# stages stay in build/dcv_part, and the fill, final, GDS and view rules of
# flow.mk serve the ECO's folder as they serve the frozen one.

FROZEN_BUILD   := build/dcv_part
ECO1_SRC       ?= build/eco1/src
RTL_SOURCES    := $(ECO1_SRC)/rtl/dcv_pkg.sv $(filter-out $(ECO1_SRC)/rtl/dcv_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

# The one register whose next state the patch changes.
ECO1_REGISTERS := u_correlator.out_estimate[0]$$_DFF_P_

.PHONY: eco1-cone eco1-cone-check eco1-patch eco1-route eco1-lef eco1-part eco1-top-gds

# ---------------------------------------------------------------- cone
# The patched RTL is synthesized as the frozen RTL was (flow.mk's synthesis
# rule). Every register, clock gate, macro and output port is compared with
# the frozen netlist, and the changed cone is written as Tcl lists.
ECO1_CONE := $(BUILD)/eco1_cone.tcl

$(BUILD)/eco1_cone.sum: FORCE $(BUILD)/synth.v | $(LOGS)
	@python3 flow/stamp.py $@ flow/eco_cone.py $(BUILD)/synth.v $(FROZEN_BUILD)/synth.v $(FROZEN_BUILD)/6_final.v \
	  $(LIBS) 'ECO1_REGISTERS=$(ECO1_REGISTERS)'

$(ECO1_CONE): $(BUILD)/eco1_cone.sum $(BUILD)/synth.v
	@echo "changed cone of $(LEVEL)"
	@python3 -B flow/eco_cone.py --frozen $(FROZEN_BUILD)/synth.v --patched $(BUILD)/synth.v \
	  --routed $(FROZEN_BUILD)/6_final.v --lib $(LIBS) --expect '$(ECO1_REGISTERS)' --prefix eco1 \
	  --tcl $@.tmp --report $(BUILD)/reports/eco1_cone.txt > $(LOGS)/eco1_cone.log 2>&1 \
	  || { tail -20 $(LOGS)/eco1_cone.log; exit 1; }
	@mv $@.tmp $@

eco1-cone: $(ECO1_CONE)

# The same comparison without the routed netlist, as a check of the patch.
eco1-cone-check: $(BUILD)/synth.v | $(LOGS)
	@python3 -B flow/eco_cone.py --frozen $(FROZEN_BUILD)/synth.v --patched $(BUILD)/synth.v --lib $(LIBS) \
	  --expect '$(ECO1_REGISTERS)' --prefix eco1 --tcl $(BUILD)/eco1_cone_check.tcl \
	  --report $(BUILD)/reports/eco1_cone_check.txt > $(LOGS)/eco1_cone_check.log 2>&1 || code=$$?; \
	  cut -c1-160 $(BUILD)/reports/eco1_cone_check.txt; exit $${code:-0}

# ---------------------------------------------------------------- layout
# The cone goes into the frozen routed database, the parent's reserve is
# restored from the frozen fill stage, and only touched nets are routed.
CONE_TCL    := $(ECO1_CONE)
RESERVE_DEF := $(FROZEN_BUILD)/6_1_fill.def

$(eval $(call layout_stage,5_6_patch,$(FROZEN_BUILD)/6_final.odb,eco_patch.tcl,$(ECO1_CONE) $(RESERVE_DEF),PARENT_RESERVE))
$(eval $(call layout_stage,5_7_route,$(BUILD)/5_6_patch.odb,eco_route.tcl,$(CORNER_INPUTS) $(RCX_RULES),$(ROUTE_VARS) ECO_ROUTE_CALLS))

# The cone is an input of the patch's stamp, so it must exist before it.
$(BUILD)/5_6_patch.sum: $(ECO1_CONE)

eco1-patch: $(BUILD)/5_6_patch.odb
eco1-route: $(BUILD)/5_7_route.odb

# ---------------------------------------------------------------- abstract
# The top keeps its frozen layout, so the partition's abstract must not
# change. The comparison fails on any difference, obstructions included.
$(BUILD)/$(TOP).lef.checked: $(BUILD)/$(TOP).lef $(FROZEN_BUILD)/$(TOP).lef flow/lef_compare.py
	@python3 -B flow/lef_compare.py $(FROZEN_BUILD)/$(TOP).lef $(BUILD)/$(TOP).lef > $(LOGS)/lef_compare.log 2>&1 \
	  || { cat $(LOGS)/lef_compare.log; exit 1; }
	@tail -1 $(LOGS)/lef_compare.log
	@touch $@

eco1-lef: $(BUILD)/$(TOP).lef.checked

eco1-part: final gds abstract eco1-lef

# ---------------------------------------------------------------- top
# The top's layout is the frozen one: its DEF, netlist, SPEF and global
# route guides are copied, and its GDS is merged again, with the ECO
# partition's GDS in place of the frozen partition's.
FROZEN_TOP    := build/dcv_top
ECO1_TOP      := build/dcv_top_eco1
ECO1_TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD)/$(TOP).lef

$(ECO1_TOP)/%: $(FROZEN_TOP)/%
	@mkdir -p $(@D)
	@cp $< $@

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/6_final.def $(BUILD)/final.gds $(BUILD)/$(TOP).lef.checked flow/gds.py $(CELL_GDS)
	@echo "GDS of dcv_top with the ECO partition"
	@mkdir -p $(ECO1_TOP)/logs
	@klayout -zz -r flow/gds.py -rd design_def=$(ECO1_TOP)/6_final.def -rd out=$@.tmp -rd top=dcv_top \
	  -rd tech=$(LAYER_MAP) -rd lefs='$(abspath $(ECO1_TOP_LEFS))' -rd gds='$(abspath $(CELL_GDS) $(BUILD)/final.gds)' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd pins=$(PIN_DATATYPE) > $(ECO1_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/gds.log; exit 1; }
	@mv $@.tmp $@

eco1-top-gds: $(ECO1_TOP)/final.gds $(ECO1_TOP)/final.def $(ECO1_TOP)/6_final.v $(ECO1_TOP)/6_final.spef \
              $(ECO1_TOP)/5_1_grt.guide
