# ============================================================================
# eco2_stages.mk   Stages of ECO 2 on the routed top
# ============================================================================

# Read after flow/flow.mk, with LEVEL=dcv_top, BUILD=build/dcv_top_eco2,
# ECO_LAST=5_7_route and EXTRA_GDS set to the ECO 1 partition's GDS on the
# command line. The frozen top's stages stay in build/dcv_top. The stages
# read the frozen partition's abstract and timing views, as the frozen
# top's did; the ECO 1 partition's abstract equals that one (make
# part-eco1), and sign-off times the top with the ECO 1 partition's views.

FROZEN_BUILD := build/dcv_top
ECO2_SRC     ?= build/eco2/src
RTL_SOURCES  := $(ECO2_SRC)/rtl/dcv_pkg.sv $(filter-out $(ECO2_SRC)/rtl/dcv_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))

# ---------------------------------------------------------------- registers
# The status sender's period and toggle take the ring reset, its held
# value loses the core reset, and the ring reset's synchronizer is new.
# The new flops take the clock net of the toggle, their neighbour.
ECO2_REGISTERS := $(foreach bit,0 1 2 3 4 5 6,u_regs.core_send_phase[$(bit)]$$_SDFF_PP0_) \
                  u_regs.status_toggle$$_SDFFE_PP0P_ \
                  $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,u_regs.sent_status[$(bit)]$$_SDFFE_PP0P_)
ECO2_NEW       := u_regs.u_sender_reset_sync.meta$$_DFF_P_=u_regs.status_toggle$$_SDFFE_PP0P_ \
                  u_regs.u_sender_reset_sync.sync_out$$_DFF_P_=u_regs.status_toggle$$_SDFFE_PP0P_

.PHONY: eco2-cone eco2-cone-check eco2-patch eco2-route eco2-top

# ---------------------------------------------------------------- cone
ECO2_CONE := $(BUILD)/eco2_cone.tcl

$(BUILD)/eco2_cone.sum: FORCE $(BUILD)/synth.v | $(LOGS)
	@python3 flow/stamp.py $@ flow/eco_cone.py $(BUILD)/synth.v $(FROZEN_BUILD)/synth.v $(FROZEN_BUILD)/6_final.v \
	  $(LIBS) 'ECO2_REGISTERS=$(ECO2_REGISTERS)' 'ECO2_NEW=$(ECO2_NEW)'

$(ECO2_CONE): $(BUILD)/eco2_cone.sum $(BUILD)/synth.v
	@echo "changed cone of $(LEVEL)"
	@python3 -B flow/eco_cone.py --frozen $(FROZEN_BUILD)/synth.v --patched $(BUILD)/synth.v \
	  --routed $(FROZEN_BUILD)/6_final.v --lib $(LIBS) --expect '$(ECO2_REGISTERS)' --new '$(ECO2_NEW)' \
	  --prefix eco2 --tcl $@.tmp --report $(BUILD)/reports/eco2_cone.txt > $(LOGS)/eco2_cone.log 2>&1 \
	  || { tail -20 $(LOGS)/eco2_cone.log; exit 1; }
	@mv $@.tmp $@

eco2-cone: $(ECO2_CONE)

# The same comparison without the routed netlist, as a check of the patch.
eco2-cone-check: $(BUILD)/synth.v | $(LOGS)
	@python3 -B flow/eco_cone.py --frozen $(FROZEN_BUILD)/synth.v --patched $(BUILD)/synth.v --lib $(LIBS) \
	  --expect '$(ECO2_REGISTERS)' --new '$(ECO2_NEW)' --prefix eco2 --tcl $(BUILD)/eco2_cone_check.tcl \
	  --report $(BUILD)/reports/eco2_cone_check.txt > $(LOGS)/eco2_cone_check.log 2>&1 || code=$$?; \
	  cut -c1-160 $(BUILD)/reports/eco2_cone_check.txt; exit $${code:-0}

# ---------------------------------------------------------------- layout
# The cone goes into the frozen routed database and only touched nets are
# routed. The top keeps no reserve for a parent.
CONE_TCL := $(ECO2_CONE)

$(eval $(call layout_stage,5_6_patch,$(FROZEN_BUILD)/6_final.odb,eco_patch.tcl,$(ECO2_CONE),PARENT_RESERVE))
$(eval $(call layout_stage,5_7_route,$(BUILD)/5_6_patch.odb,eco_route.tcl,$(CORNER_INPUTS) $(RCX_RULES),$(ROUTE_VARS) ECO_ROUTE_CALLS))

$(BUILD)/5_6_patch.sum: $(ECO2_CONE)

eco2-patch: $(BUILD)/5_6_patch.odb
eco2-route: $(BUILD)/5_7_route.odb

eco2-top: final gds
