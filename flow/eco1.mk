# ============================================================================
# eco1.mk   ECO 1, the estimate floor, on the layouts of release 1.2
# ============================================================================

# ---------------------------------------------------------------- patched copy
# The frozen sources stay as they are. The patch applies to a copy of them
# under build/, which the ECO's synthesis, bench and sign-off read.
ECO1_PATCH  := eco/eco1.patch
ECO1_SRC    := build/eco1/src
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
