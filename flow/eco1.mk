# ============================================================================
# eco1.mk   ECO 1, the estimate floor, on the layouts of release 1.2
# ============================================================================

# ---------------------------------------------------------------- patched copy
# The frozen sources stay as they are. The patch applies to a copy of them
# under build/, which the ECO's synthesis, bench and sign-off read.
ECO1_PATCH  ?= eco/eco1.patch
ECO1_SRC    ?= build/eco1/src
ECO1_BUILD  ?= build/dcv_part_eco1
ECO1_COPIED := rtl tb model designs tests/conftest.py tests/gen_cases.py tests/test_model.py tests/cases
ECO1_INPUTS := $(ECO1_PATCH) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*')

.PHONY: eco1-src

$(ECO1_SRC)/.patched: $(ECO1_INPUTS)
	@echo "patched copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r --parents $(ECO1_COPIED) $(ECO1_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	@touch $@

eco1-src: $(ECO1_SRC)/.patched

# ---------------------------------------------------------------- partition
# The ECO's stages run in build/dcv_part_eco1 (flow/eco1_stages.mk) on the
# frozen partition's routed database, which make builds first.
ECO1_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/eco1_stages.mk LEVEL=dcv_part \
            BUILD=$(ECO1_BUILD) ECO1_SRC=$(ECO1_SRC) ECO_LAST=5_7_route

.PHONY: part-eco1-synth part-eco1-cone eco1-cone-check part-eco1 part-eco1-equiv part-eco1-sdc top-eco1

part-eco1-synth: eco1-src
	$(ECO1_FLOW) synth

part-eco1-cone: eco1-src part-final
	$(ECO1_FLOW) eco1-cone

# Both RTLs synthesized and compared, without the routed layout. Another
# patch and folders can be named, as with ECO1_PATCH=tests/eco/two_registers.patch
# ECO1_SRC=build/eco1-two/src ECO1_BUILD=build/dcv_part_eco1_two, which must fail.
eco1-cone-check: eco1-src part-synth
	$(ECO1_FLOW) eco1-cone-check

part-eco1: eco1-src part-final part-gds part-views
	$(ECO1_FLOW) eco1-part

# ---------------------------------------------------------------- top
top-eco1: part-eco1 top-final top-gds
	$(ECO1_FLOW) eco1-top-gds

# The ECO partition's final netlist against the patched RTL.
part-eco1-equiv: part-eco1
	$(ECO1_FLOW) EQUIV_STAGE=6_final equiv

# Standalone constraints of the ECO partition, for the hand-off.
part-eco1-sdc: part-eco1
	$(ECO1_FLOW) sdc
