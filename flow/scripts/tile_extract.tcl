source $::env(TILE_SCRIPTS)/tile_backend_load.tcl
tile_backend_load $::env(TILE_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TILE_OUTPUT)
