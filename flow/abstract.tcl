# Abstract LEF of the routed block
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
