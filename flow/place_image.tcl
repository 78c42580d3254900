foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# cells, macros and pins, without the supply straps that would hide them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/place.png

# routing demand estimated from the placement
gui::set_heatmap RUDY ShowLegend 1
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $::env(RESULTS_DIR)/place_congestion.png
