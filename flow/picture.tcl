# ============================================================================
# picture.tcl    Picture of the placed layout
# ============================================================================

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PLACE_DIR)/$env(DESIGN).def

save_image -resolution 0.25 $env(PLACE_DIR)/$env(DESIGN).png
