# ============================================================================
# tools.mk   Tool commands used by the flow and the tests
# ============================================================================

# ---------------------------------------------------------------- simulation
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
SIM_THREADS  ?= 2

# ---------------------------------------------------------------- synthesis
SYNTH         ?= gatesyn
SYNTH_THREADS ?= 8

# ---------------------------------------------------------------- layout
PNR          ?= laypnr
PNR_THREADS  ?= 8
PNR_SETTINGS ?= tools/layout_settings.tcl

# ---------------------------------------------------------------- equivalence
EQUIV        ?= eqcheck

export SIM SIM_VERILATE SIM_THREADS SYNTH SYNTH_THREADS PNR PNR_THREADS PNR_SETTINGS EQUIV
