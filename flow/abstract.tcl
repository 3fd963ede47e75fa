# Block abstract and extracted parasitics of the final database

set input_db 5_1_fill
set ::clock_tree_built 1
source flow/load.tcl

write_abstract_lef -bloat_occupied_layers $build_dir/final/lahr_orb.lef

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/lahr_orb.spef
