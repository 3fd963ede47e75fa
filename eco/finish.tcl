# Release 1.1 ECO, last step: the spliced layout refilled, and the final
# database, DEF and netlist of the ECO

source flow/settings.tcl
set_thread_count $threads
set eco_dir $env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco_dir/eco_3_spliced.def

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $eco_dir/drc_eco_final.rpt

file mkdir $eco_dir/final
write_db $eco_dir/5_1_fill.odb
write_def $eco_dir/final/lahr_orb.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/final/lahr_orb.v
