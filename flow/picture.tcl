# ============================================================================
# picture.tcl : layout, density and congestion pictures of a stage
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_def $::env(RESULTS_DIR)/$stage.def

# Standard cells are drawn only at a quarter micron a pixel or finer.
set scale [list -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

save_image {*}$scale $::env(RESULTS_DIR)/$stage.png
if {$stage ne "3_place"} {
  exit
}
save_image {*}$scale -display_option {{Heat Maps/Placement Density} true} \
  $::env(REPORTS_DIR)/3_place_density.png
save_image {*}$scale -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(REPORTS_DIR)/3_place_rudy.png
