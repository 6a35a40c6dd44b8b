# ============================================================================
# layout_settings.tcl   Layout tool settings kept in the design database
# ============================================================================

# ---------------------------------------------------------------- noise cures
# The layout tool buffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. At the top that took 7,668
# buffers in one repair and overflowed the spine, so a level may turn it
# off with NOISE_REPAIR = 0.
if {[info exists ::env(NOISE_REPAIR)] && $::env(NOISE_REPAIR) == 0} {
  set_signoff_parts -noise_cures 0
}
