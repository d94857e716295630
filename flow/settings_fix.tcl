# ============================================================================
# settings_fix.tcl
# Layout settings of the base's patched copy
# ============================================================================

# The patched copy is laid out on the base's outline, pins, floorplan and
# settings, so that it takes the base's place in the chip
set LEVEL_NAME              abalone_tra

# The timing ECO's new wires ran beside the clock trunks on Metal4 and
# Metal5 and raised their capacitance by up to 30%, which put track buffer
# 2's port A clock 0.206 ns from its capture registers. Held clock wires
# stand a spacing wider on each side in the route's view, so that new wires
# keep off their neighbouring tracks.
set ECO_CLOCK_GUARD         {Metal4:0.42 Metal5:0.42}
