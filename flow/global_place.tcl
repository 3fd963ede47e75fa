# Global placement

set input_db 1_6_scan_swap
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

write_db $build_dir/2_1_global_place.odb
write_def $build_dir/2_1_global_place.def
