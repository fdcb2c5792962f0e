read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
