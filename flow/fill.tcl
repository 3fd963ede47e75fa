# Filler cells, the final database, its netlist and the router's own check

set input_db 4_3_route_repair
set ::clock_tree_built 1
source flow/load.tcl
source flow/spare_check.tcl

filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $build_dir/drc_5_1.rpt

file mkdir $build_dir/final
check_spares 5_1_fill
write_db $build_dir/5_1_fill.odb
write_def $build_dir/5_1_fill.def
write_def $build_dir/final/lahr_orb.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final/lahr_orb.v
