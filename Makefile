# ============================================================================
# Makefile   Itaipu-DCV deconvolver: tests, flow and hand-off views
# ============================================================================

include tools/tools.mk

.PHONY: test
test:
	python3 -m pytest -q tests
