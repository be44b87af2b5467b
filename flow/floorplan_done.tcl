# Floorplan as DEF, for pictures and checks
write_def $::env(RESULTS_DIR)/2_floorplan.def
