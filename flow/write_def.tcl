# Placed DEF for the layout picture

read_db $::env(OUT_DIR)/4_place.odb
write_def $::env(OUT_DIR)/4_place.def
