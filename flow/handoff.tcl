# ============================================================================
# handoff.tcl
# Abstract, timing model and parasitics for one corner
# ============================================================================

source flow/settings.tcl

# One corner a session, since a second corner loaded beside it would lend
# the model its clock-to-output delays
set corner  $::env(HANDOFF_CORNER)
set views   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set out_dir $RESULTS_DIR/handoff
file mkdir $out_dir

read_liberty $PLATFORM_DIR/lib/sg13g2_stdcell_[dict get $views $corner].lib
foreach macro [list $TRACK_BUFFER $ALIGN_BUFFER] {
  read_liberty $SRAM_DIR/lib/${macro}_[dict get $memory $corner].lib
}
read_db $RESULTS_DIR/final.odb

set ::clock_tree_built 1
read_sdc $SDC_FILE
source $SET_RC_TCL
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/${DESIGN_NAME}_$corner.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner $out_dir/${DESIGN_NAME}_$corner.lib

# Corner-free views, written with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$DESIGN_NAME.lef
  write_sdc -map_hpins $out_dir/$DESIGN_NAME.sdc
  write_verilog $out_dir/$DESIGN_NAME.v
}
