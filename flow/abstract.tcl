read_db $::env(RESULTS_DIR)/6_route.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/uoq.lef
