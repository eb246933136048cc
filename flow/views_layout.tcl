# Abstract and parasitics of one revision's routed database
source flow/settings.tcl
set_thread_count 2
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)

read_db $database

# Each used layer is closed over the die, pins aside, so that the chip's router never needs the block's gaps.
write_abstract_lef -bloat_occupied_layers $views_dir/cpb_unordered.lef

# ASAP7 ships one set of extraction rules, so both corners take this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/cpb.spef
