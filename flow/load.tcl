# Libraries, the previous stage's database and the flow constraints

source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs { read_liberty $lib }
if {$input_db eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $synth_netlist
    link_design lahr_orb
} else {
    read_db $build_dir/$input_db.odb
}

read_sdc sdc/lahr_orb_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
