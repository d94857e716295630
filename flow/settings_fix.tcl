# ============================================================================
# settings_fix.tcl
# Layout settings of the base's patched copy
# ============================================================================

# The patched copy is laid out on the base's outline, pins, floorplan and
# settings, so that it takes the base's place in the chip
set LEVEL_NAME              abalone_tra
