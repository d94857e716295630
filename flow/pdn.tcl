# ============================================================================
# pdn.tcl
# Power grid of abalone_tra
# ============================================================================

source flow/load.tcl
load_checkpoint 3_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH \
  -pitch $PDN_TM1_PITCH -offset $PDN_TM1_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Metal5 straps cross the macros' upright Metal4 pins. VDD! reaches only
# 38.8 um into the 1P macro at its pin edge, so the VDD straps repeat at
# 30.24 um to put one over that stretch in either orientation.
define_pdn_grid -name memories -macro -cells [list $TRACK_BUFFER $ALIGN_BUFFER] \
  -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $PDN_M5_WIDTH \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_checkpoint 4_pdn
