# ============================================================================
# flow.mk   Stage rules of one level, synthesis to GDS
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVEL ?= dcv_part

include tools/tools.mk

# ---------------------------------------------------------------- platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_MAP    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Flavours in the order that synthesis reads them.
VT_FLAVOURS  := L R SL
VT_NAMES     := LVT RVT SLVT

CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLOW_LIBS    := $(foreach vt,$(VT_NAMES), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Views of the other corners, for the partition's timing views.
corner_libs   = $(foreach vt,$(VT_NAMES), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS    := $(call corner_libs,FF)

# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# M5 and above, which has 19.
CLOCK_WIRE_LAYER := M5

# DFFHQx4 has no scan twin. The other patterns are the platform's own bars.
DONT_USE     := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# ---------------------------------------------------------------- level
BUILD        := build/$(LEVEL)
LOGS         := $(BUILD)/logs
RTL_SOURCES  ?= rtl/dcv_pkg.sv $(filter-out rtl/dcv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE     ?= constraints/$(LEVEL).func.sdc

# The constraints source the sign-off command's helper for port budgets.
SDC_HELPER_DIR := /opt/signoff

include flow/$(LEVEL).mk

# Hold repair behind the global route reads the global routes' estimate
# unless the level names the placement estimate.
HOLD_ESTIMATE ?= global_routing
# A full global route follows the repair's incremental one where that
# leaves more gcell edges over capacity than this.
ROUTE_AGAIN_EDGES ?= 0
# Blocks whose top and bottom edges the detailed router keeps clear.
EDGE_KEEPOUT_MASTERS ?=
EDGE_KEEPOUT_LAYERS  ?=
EDGE_KEEPOUT_HEIGHT  ?= 0

MACRO_LEFS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(EXTRA_LEFS)
MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib) $(EXTRA_LIBS)
LEFS         := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
LIBS         := $(SLOW_LIBS) $(MACRO_LIBS)

# From the clock tree on, the slow and fast corners are timed together.
# The SRAMs have one view, which serves both.
CORNERS          := slow fast
SLOW_CORNER_LIBS := $(LIBS)
FAST_CORNER_LIBS := $(FAST_LIBS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib) $(EXTRA_FAST_LIBS)

# The hand-off constraints are timed at the typical corner as well.
TYPICAL_CORNER_LIBS := $(TYPICAL_LIBS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib) $(EXTRA_TYPICAL_LIBS)

# Every setting reaches the stage scripts through the environment.
.EXPORT_ALL_VARIABLES:

# Values that each stage's result depends on, for its stamp.
values = $(foreach name,$(1),'$(name)=$($(name))')

.PHONY: synth floorplan scan pdn gpl stitch place cts route final gds views sdc equiv abstract image doc-image classes FORCE
FORCE:

$(BUILD) $(LOGS):
	@mkdir -p $@

# ---------------------------------------------------------------- synthesis
SYNTH_VARS := TOP BLACKBOXES DONT_USE SYNTH_THREADS

$(BUILD)/1_synth.sum: FORCE | $(LOGS)
	@python3 flow/stamp.py $@ tools/synth.tcl $(SDC_FILE) $(RTL_SOURCES) $(LIBS) $(LEFS) $(call values,$(SYNTH_VARS))

$(BUILD)/synth.v: $(BUILD)/1_synth.sum
	@echo "synthesis of $(LEVEL)"
	@rm -rf $(BUILD)/synth
	@SYNTH_TOP='$(TOP)' SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_OUT_DIR=$(BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_INCLUDE=rtl SYNTH_BLACKBOXES='$(BLACKBOXES)' SYNTH_SOURCES='$(RTL_SOURCES)' \
	SYNTH_SDC=$(SDC_FILE) \
	$(SYNTH) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/1_synth.log || true
	@cp $(BUILD)/synth/$(TOP).v $@

synth: $(BUILD)/synth.v

# ---------------------------------------------------------------- layout stages
# Each stage reads its predecessor's database and writes its own .odb and
# .def. Its stamp holds the checksums of all that it reads, so it reruns on
# a change of content only.
define layout_stage
$(BUILD)/$(1).sum: FORCE $(2) | $(LOGS)
	@python3 flow/stamp.py $$@ flow/$(3) flow/common.tcl $(PNR_SETTINGS) $(2) $(4) $(SDC_FILE) $(LEFS) $(LIBS) $$(call values,$(5))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@echo "$(1) of $(LEVEL)"
	@STAGE=$(1) PREVIOUS=$(2) $(TIMED) -o $(LOGS)/$(1).time $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/$(3) \
	  > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# Wall time and peak memory of each stage go beside its log.
TIMED := /usr/bin/time -f '%e s wall, %M kB peak'

$(eval $(call layout_stage,2_1_floorplan,$(BUILD)/synth.v,$(FLOORPLAN_TCL),$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS)))
$(eval $(call layout_stage,2_2_scan,$(BUILD)/2_1_floorplan.odb,scan_swap.tcl,,$(SCAN_VARS)))
$(eval $(call layout_stage,2_3_pdn,$(BUILD)/2_2_scan.odb,$(PDN_TCL),,$(PDN_VARS)))
$(eval $(call layout_stage,3_1_gpl,$(BUILD)/2_3_pdn.odb,global_place.tcl,flow/report.tcl,$(PLACE_VARS)))
$(eval $(call layout_stage,3_2_stitch,$(BUILD)/3_1_gpl.odb,scan_stitch.tcl,,$(SCAN_VARS)))
$(eval $(call layout_stage,3_3_dpl,$(BUILD)/3_2_stitch.odb,detail_place.tcl,flow/report.tcl,$(PLACE_VARS)))

# ---------------------------------------------------------------- clock tree to fill
CORNER_INPUTS := flow/report.tcl $(FAST_CORNER_LIBS)

$(eval $(call layout_stage,4_1_cts,$(BUILD)/3_3_dpl.odb,cts.tcl,$(CORNER_INPUTS) flow/scan_order.tcl,$(CTS_VARS) $(SCAN_VARS) SCAN_ORDER_STEP))
$(eval $(call layout_stage,5_1_grt,$(BUILD)/4_1_cts.odb,global_route.tcl,$(CORNER_INPUTS),$(ROUTE_VARS)))
$(eval $(call layout_stage,5_2_drt,$(BUILD)/5_1_grt.odb,detail_route.tcl,$(CORNER_INPUTS) $(RCX_RULES),$(ROUTE_VARS)))
# ---------------------------------------------------------------- partition budgets
# With BUDGET_GUARD set (the top), each repair round reads the partition
# pins that flat timing of the round's input, with the routed partition,
# puts within BUDGET_GUARD ps of their budgets (flow/budget_guard.py), and
# repairs them as far as the guard (flow/eco.tcl).
BUDGET_GUARD    ?=
GUARD           := $(BUILD)/guard
GUARD_PART      := build/dcv_part/6_final
guard_file       = $(if $(BUDGET_GUARD),$(GUARD)/$(1).guard.tcl)

# Each stage writes its extraction beside its database. Without this rule
# the guard's rule does not apply to a stage that is not built yet, and an
# empty build folder stops at 5_3_eco. The SPEF is kept, since the next
# stage's stamp reads it.
$(BUILD)/%.spef: $(BUILD)/%.odb ;
.PRECIOUS: $(BUILD)/%.spef

$(GUARD)/%.guard.tcl: $(BUILD)/%.odb $(BUILD)/%.spef $(GUARD_PART).v $(GUARD_PART).spef flow/budget_guard.py \
                      flow/stage_netlist.tcl checks/flat_timing.tcl checks/flat_timing.py checks/port_budgets.py \
                      constraints/dcv_part.func.sdc constraints/dcv_top.func.sdc | $(LOGS)
	@echo "partition budgets of $* of $(LEVEL)"
	@mkdir -p $(GUARD)
	@STAGE=guard NETLIST_STAGE=$* NETLIST_OUT=$(GUARD)/$*.v $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  flow/stage_netlist.tcl > $(LOGS)/$*.guard_netlist.log 2>&1 || { tail -20 $(LOGS)/$*.guard_netlist.log; exit 1; }
	@python3 flow/budget_guard.py --top-netlist $(GUARD)/$*.v --top-spef $(BUILD)/$*.spef \
	  --part-netlist $(GUARD_PART).v --part-spef $(GUARD_PART).spef --guard $(BUDGET_GUARD) \
	  --work $(GUARD)/$* --out $@.tmp > $(LOGS)/$*.guard.log 2>&1 || { tail -20 $(LOGS)/$*.guard.log; exit 1; }
	@tail -4 $(LOGS)/$*.guard.log
	@mv $@.tmp $@

$(eval $(call layout_stage,5_3_eco,$(BUILD)/5_2_drt.odb,eco.tcl,$(CORNER_INPUTS) $(RCX_RULES) $(BUILD)/5_2_drt.spef $(call guard_file,5_2_drt),$(ECO_VARS)))
# A second round of the same repair reads the first round's own extraction:
# its changes move the wires' coupling (in_ready's wire read 6.2 fF before
# the first round and 9.8 fF after it, run top-13).
$(eval $(call layout_stage,5_4_eco,$(BUILD)/5_3_eco.odb,eco.tcl,$(CORNER_INPUTS) $(RCX_RULES) $(BUILD)/5_3_eco.spef $(call guard_file,5_3_eco),$(ECO_VARS)))
$(BUILD)/5_3_eco.sum: $(call guard_file,5_2_drt)
$(BUILD)/5_4_eco.sum: $(call guard_file,5_3_eco)
# With ECO_ROUNDS = 3 a third round repairs what the second round's own
# route left: a net routed again around its neighbours can come out far
# longer than the repair timed it (run top-35: _04592_ from 10.2 to
# 19.7 fF, 320.4 ps of slew at sign-off against a limit of 320 ps).
ECO_ROUNDS      ?= 2
ECO_LAST        := $(if $(filter 3,$(ECO_ROUNDS)),5_5_eco,5_4_eco)
$(eval $(call layout_stage,5_5_eco,$(BUILD)/5_4_eco.odb,eco.tcl,$(CORNER_INPUTS) $(RCX_RULES) $(BUILD)/5_4_eco.spef $(call guard_file,5_4_eco),$(ECO_VARS)))
$(BUILD)/5_5_eco.sum: $(call guard_file,5_4_eco)
$(eval $(call layout_stage,6_1_fill,$(BUILD)/$(ECO_LAST).odb,fill.tcl,,FILL_CELLS))
$(eval $(call layout_stage,6_final,$(BUILD)/6_1_fill.odb,final.tcl,$(CORNER_INPUTS) $(RCX_RULES),PHYSICAL_CELLS FILL_CELLS PARENT_RESERVE))

# Sign-off reads the final layout under fixed names.
$(BUILD)/final.def: $(BUILD)/6_final.odb
	@cp $(BUILD)/6_final.def $@

# ---------------------------------------------------------------- GDS
# The cells' own layouts replace their LEF views. The fake SRAMs have none
# and keep their LEF views, and the pin shapes are copied onto the drawn
# metal.
GDS_ALLOW_EMPTY := fake.*
PIN_DATATYPE    := 251

$(BUILD)/final.gds: $(BUILD)/6_final.odb flow/gds.py $(CELL_GDS) $(EXTRA_GDS)
	@echo "GDS of $(LEVEL)"
	@$(TIMED) -o $(LOGS)/gds.time klayout -zz -r flow/gds.py -rd design_def=$(BUILD)/6_final.def -rd out=$@.tmp \
	  -rd top=$(TOP) -rd tech=$(LAYER_MAP) -rd lefs='$(abspath $(LEFS))' -rd gds='$(abspath $(CELL_GDS) $(EXTRA_GDS))' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd pins=$(PIN_DATATYPE) > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	@mv $@.tmp $@

floorplan: $(BUILD)/2_1_floorplan.odb
scan:      $(BUILD)/2_2_scan.odb
pdn:       $(BUILD)/2_3_pdn.odb
gpl:       $(BUILD)/3_1_gpl.odb $(BUILD)/3_2_stitch.checked
stitch:    $(BUILD)/3_2_stitch.odb
place:     $(BUILD)/3_3_dpl.odb $(BUILD)/3_3_dpl.checked image
cts:       $(BUILD)/4_1_cts.odb $(BUILD)/4_1_cts.checked
route:     $(BUILD)/$(ECO_LAST).odb $(BUILD)/route.png
final:     $(BUILD)/final.def $(BUILD)/6_final.checked
gds:       $(BUILD)/final.gds

# ---------------------------------------------------------------- checks
# Unconstrained endpoints, constraints that match nothing, illegal macros
# and open supply pins stop the flow.
#
# Before legalisation the cells are off their rails, so the grid is judged
# on its own shapes and the cells' supply pins only by their nets.
$(BUILD)/3_2_stitch.checked: GRID_CHECK := -floorplanning

$(BUILD)/%.checked: $(BUILD)/%.odb flow/checks.tcl flow/common.tcl $(SDC_FILE)
	@echo "checks of $* of $(LEVEL)"
	@STAGE=$* GRID_CHECK='$(GRID_CHECK)' $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/checks.tcl \
	  > $(LOGS)/$*.checks.log 2>&1 || { tail -30 $(LOGS)/$*.checks.log; exit 1; }
	@touch $@

# ---------------------------------------------------------------- pictures
# The picture is drawn by OpenROAD itself, which reads DEF only.
$(BUILD)/$(LEVEL).png: $(BUILD)/3_3_dpl.odb flow/image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE=3_3_dpl IMAGE=$@ IMAGE_PIXELS=$(IMAGE_PIXELS) \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 \
	  || { tail -20 $(LOGS)/image.log; exit 1; }

$(BUILD)/route.png: $(BUILD)/$(ECO_LAST).odb flow/image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE=$(ECO_LAST) IMAGE=$@ IMAGE_PIXELS=$(IMAGE_PIXELS) IMAGE_NETS=1 \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/image.tcl > $(LOGS)/route_image.log 2>&1 \
	  || { tail -20 $(LOGS)/route_image.log; exit 1; }

image: $(BUILD)/$(LEVEL).png

# The documents' picture of the routed level, smaller, with its wires.
DOC_IMAGE_PIXELS := 700

doc-image: $(BUILD)/$(ECO_LAST).odb flow/image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE=$(ECO_LAST) IMAGE=doc/images/$(LEVEL).png IMAGE_PIXELS=$(DOC_IMAGE_PIXELS) IMAGE_NETS=1 \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/image.tcl > $(LOGS)/doc_image.log 2>&1 \
	  || { tail -20 $(LOGS)/doc_image.log; exit 1; }

# ---------------------------------------------------------------- abstract
# The layout view and one timing view for each corner, each from a session
# of its own, made from the final layout and its extracted wires. An
# earlier stage can stand in, as ABSTRACT_STAGE=3_3_dpl, to start the top
# before the partition is routed.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_FROM  := $(BUILD)/$(ABSTRACT_STAGE).odb
VIEW_SDC       ?= constraints/$(LEVEL).views.sdc

$(BUILD)/$(TOP).lef: $(ABSTRACT_FROM) flow/abstract.tcl flow/common.tcl flow/$(LEVEL).mk
	@echo "abstract of $(LEVEL)"
	@VIEW=lef STAGE=abstract PREVIOUS=$(ABSTRACT_FROM) $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/abstract.tcl \
	  > $(LOGS)/abstract_lef.log 2>&1 || { tail -20 $(LOGS)/abstract_lef.log; exit 1; }

$(BUILD)/$(TOP)_slow.lib:    VIEW_LIBS = $(LIBS)
$(BUILD)/$(TOP)_typical.lib: VIEW_LIBS = $(TYPICAL_LIBS) $(MACRO_LIBS)
$(BUILD)/$(TOP)_fast.lib:    VIEW_LIBS = $(FAST_LIBS) $(MACRO_LIBS)

$(BUILD)/$(TOP)_%.lib: $(ABSTRACT_FROM) flow/abstract.tcl flow/common.tcl $(VIEW_SDC)
	@echo "timing view $* of $(LEVEL)"
	@VIEW=$* STAGE=abstract PREVIOUS=$(ABSTRACT_FROM) LIBS='$(VIEW_LIBS)' VIEW_SDC=$(VIEW_SDC) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/abstract.tcl \
	  > $(LOGS)/abstract_$*.log 2>&1 || { tail -20 $(LOGS)/abstract_$*.log; exit 1; }

abstract: $(BUILD)/$(TOP).lef $(BUILD)/$(TOP)_slow.lib $(BUILD)/$(TOP)_typical.lib $(BUILD)/$(TOP)_fast.lib
views:    abstract

# ---------------------------------------------------------------- standalone constraints
# Each mode's constraints as a timing session of the final layout reads
# them, written back with the port budgets tied to a reference pin. A
# second session reads that file with every source refused and must give
# each port's slack within 0.1 ps of the committed constraints.
SDC_MODES   := func shift
SDC_CORNERS := slow typical fast
STANDALONE  := $(BUILD)/standalone

$(STANDALONE)/$(TOP).%.sdc: $(BUILD)/6_final.odb flow/standalone_sdc.tcl flow/common.tcl constraints/$(LEVEL).%.sdc \
                            $(TYPICAL_CORNER_LIBS) | $(LOGS)
	@echo "standalone $* constraints of $(LEVEL)"
	@mkdir -p $(STANDALONE)
	@SDC_STEP=write SDC_MODE=$* SDC_FILE=constraints/$(LEVEL).$*.sdc STANDALONE_SDC=$@ STAGE=standalone \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/standalone_sdc.tcl \
	  > $(LOGS)/standalone_$*.log 2>&1 || { tail -20 $(LOGS)/standalone_$*.log; exit 1; }

# CHECKED_SDC can name another file, to see the check fail on it.
$(STANDALONE)/$(TOP).%.checked: $(STANDALONE)/$(TOP).%.sdc
	@echo "check of the standalone $* constraints of $(LEVEL)"
	@rm -f $@
	@SDC_STEP=check SDC_MODE=$* SDC_FILE=constraints/$(LEVEL).$*.sdc STANDALONE_SDC=$< \
	  CHECKED_SDC=$(or $(CHECKED_SDC),$<) STAGE=standalone \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/standalone_sdc.tcl \
	  > $(LOGS)/standalone_$*.check.log 2>&1 || { tail -25 $(LOGS)/standalone_$*.check.log; exit 1; }
	@tail -1 $(LOGS)/standalone_$*.check.log
	@touch $@

sdc: $(foreach mode,$(SDC_MODES),$(STANDALONE)/$(TOP).$(mode).sdc $(STANDALONE)/$(TOP).$(mode).checked)

# ---------------------------------------------------------------- cell classes
# The level's own cells by class, from synthesis (CLASSES_STAGE=synth) or a
# stage's database, into reports/classes_<stage>.txt.
CLASSES_STAGE ?= 6_final

classes: | $(LOGS)
	@STAGE=classes PREVIOUS=$(CLASSES_STAGE) $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/cell_classes.tcl \
	  > $(LOGS)/classes_$(CLASSES_STAGE).log 2>&1 || { tail -20 $(LOGS)/classes_$(CLASSES_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/classes_$(CLASSES_STAGE).txt

# ---------------------------------------------------------------- equivalence
include tools/equiv.mk
