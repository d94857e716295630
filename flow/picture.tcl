# ============================================================================
# picture.tcl
# Layout picture of a stage checkpoint
# ============================================================================

source flow/settings.tcl

set stage $::env(PICTURE_STAGE)

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/$stage.def

save_image -resolution 2.0 $REPORTS_DIR/$stage.png

# Small copy for the README
save_image -resolution 4.0 $REPORTS_DIR/${stage}_small.png
