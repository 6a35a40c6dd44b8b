# ============================================================================
# datapath.mk   Unit benches of the convolver, divider and correlator
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

DATAPATH_TESTS := tests/unit/datapath
DATAPATH_BUILD := build/unit-datapath
DATAPATH_DATA  := $(DATAPATH_BUILD)/data

# The clock-gate cell model is shared with the top-level bench.
DATAPATH_COMMON := tb/dcv_icg_model.sv rtl/dcv_pkg.sv rtl/dcv_clock_gate.sv
DATAPATH_LINES  := rtl/dcv_linebuf_128x64.sv rtl/models/fakeregfile_128x64.v

DATAPATH_FILES_tb_conv       := $(DATAPATH_COMMON) $(DATAPATH_LINES) rtl/dcv_conv.sv
DATAPATH_FILES_tb_divider    := $(DATAPATH_COMMON) rtl/dcv_divider.sv
DATAPATH_FILES_tb_correlator := $(DATAPATH_COMMON) $(DATAPATH_LINES) rtl/dcv_conv.sv rtl/dcv_correlator.sv

DATAPATH_BENCHES := tb_conv tb_divider tb_correlator

.PHONY: unit-datapath unit-datapath-verilator
.PHONY: $(addprefix unit-datapath-,$(DATAPATH_BENCHES))
.PHONY: $(addprefix unit-datapath-verilator-,$(DATAPATH_BENCHES))

# ---------------------------------------------------------------- reference
$(DATAPATH_DATA)/counts.hex: $(DATAPATH_TESTS)/reference.py
	mkdir -p $(DATAPATH_DATA)
	python3 $(DATAPATH_TESTS)/reference.py $(DATAPATH_DATA)

# ---------------------------------------------------------------- simulator
unit-datapath: $(addprefix unit-datapath-,$(DATAPATH_BENCHES))

$(addprefix unit-datapath-,$(DATAPATH_BENCHES)): unit-datapath-%: $(DATAPATH_DATA)/counts.hex
	$(SIM) --threads $(SIM_THREADS) --top $* $(DATAPATH_FILES_$*) $(DATAPATH_TESTS)/$*.sv \
	  +data=$(abspath $(DATAPATH_DATA)) > $(DATAPATH_BUILD)/$*.log 2>&1 || (cat $(DATAPATH_BUILD)/$*.log; exit 1)
	grep -q '^$*: .*passed$$' $(DATAPATH_BUILD)/$*.log
	grep '^$*: ' $(DATAPATH_BUILD)/$*.log

# ---------------------------------------------------------------- Verilator
unit-datapath-verilator: $(addprefix unit-datapath-verilator-,$(DATAPATH_BENCHES))

$(addprefix unit-datapath-verilator-,$(DATAPATH_BENCHES)): unit-datapath-verilator-%: $(DATAPATH_DATA)/counts.hex
	mkdir -p $(DATAPATH_BUILD)/verilator/$*
	verilator --binary --timing -j 2 --Mdir $(DATAPATH_BUILD)/verilator/$* --top-module $* \
	  $(DATAPATH_FILES_$*) $(DATAPATH_TESTS)/$*.sv > $(DATAPATH_BUILD)/$*.verilator.log 2>&1 \
	  || (cat $(DATAPATH_BUILD)/$*.verilator.log; exit 1)
	$(DATAPATH_BUILD)/verilator/$*/V$* +data=$(abspath $(DATAPATH_DATA)) >> $(DATAPATH_BUILD)/$*.verilator.log 2>&1 \
	  || (cat $(DATAPATH_BUILD)/$*.verilator.log; exit 1)
	grep -q '^$*: .*passed$$' $(DATAPATH_BUILD)/$*.verilator.log
	grep '^$*: ' $(DATAPATH_BUILD)/$*.verilator.log
