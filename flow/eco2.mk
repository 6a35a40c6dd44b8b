# ============================================================================
# eco2.mk   ECO 2, the status crossing through a core reset, on release 1.3
# ============================================================================

# ---------------------------------------------------------------- patched copy
# ECO 2 builds on ECO 1: the copy of ECO 1's patched sources is moved to
# its own folder (the paths that the designs and the bench name follow it)
# and eco/eco2.patch applies there. The checkout stays as it is.
ECO2_PATCH ?= eco/eco2.patch
ECO2_SRC   ?= build/eco2/src

.PHONY: eco2-src

$(ECO2_SRC)/.patched: $(ECO1_SRC)/.patched $(ECO2_PATCH)
	@echo "patched copy in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO1_SRC)/. $(ECO2_SRC)/
	@rm -f $(ECO2_SRC)/.patched
	@grep -rlF '$(ECO1_SRC)/' $(ECO2_SRC)/designs $(ECO2_SRC)/tb | xargs sed -i 's#$(ECO1_SRC)/#$(ECO2_SRC)/#g'
	@! grep -rqF '$(ECO1_SRC)/' $(ECO2_SRC)/designs $(ECO2_SRC)/tb
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	@touch $@

eco2-src: $(ECO2_SRC)/.patched

# ---------------------------------------------------------------- top
# The ECO's stages run in build/dcv_top_eco2 (flow/eco2_stages.mk) on the
# frozen top's routed database. The GDS merge takes the ECO 1 partition.
ECO2_BUILD ?= build/dcv_top_eco2
ECO2_FLOW   = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/eco2_stages.mk LEVEL=dcv_top \
              BUILD=$(ECO2_BUILD) ECO2_SRC=$(ECO2_SRC) ECO_LAST=5_7_route EXTRA_GDS=$(ECO1_BUILD)/final.gds

.PHONY: top-eco2-synth top-eco2-cone eco2-cone-check top-eco2 top-eco2-equiv top-eco2-sdc

top-eco2-synth: eco2-src part-abstract
	$(ECO2_FLOW) synth

top-eco2-cone: eco2-src top-final
	$(ECO2_FLOW) eco2-cone

# Both RTLs synthesized and compared, without the routed layout.
eco2-cone-check: eco2-src top-synth
	$(ECO2_FLOW) eco2-cone-check

top-eco2: eco2-src top-final part-eco1
	$(ECO2_FLOW) eco2-top

# The ECO top's final netlist against the patched RTL, from a reset of
# both domains: in mode replace the checker found no answer in 360 s
# (tools/README.rst, section 8).
top-eco2-equiv: top-eco2
	$(ECO2_FLOW) EQUIV_STAGE=6_final EQUIV_MODE=reset EQUIV_RESET='rst_n: 0, ring_rst_n: 0' equiv

# Standalone constraints of the ECO top, for the hand-off.
top-eco2-sdc: top-eco2
	$(ECO2_FLOW) sdc
