foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# routed signal wires over the cells and macros, without fill and supplies
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(RESULTS_DIR)/route.png
