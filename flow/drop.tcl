# Static drop on both supply nets at the typical corner, with each macro at its
# Liberty power plus the specification's 2.85 mW

source flow/settings.tcl
set drop_db $env(DROP_STAGE)
set_thread_count $threads
foreach lib $typical_libs { read_liberty $lib }
read_db $build_dir/$drop_db.odb
read_sdc sdc/lahr_orb_flow.sdc
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, and the analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Both macro clocks run every cycle, which bounds the Liberty power from above
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
set_power_activity -pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"] -activity 2.0
foreach macro $macros {
    set liberty_w [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$liberty_w + $macro_power_mw * 1e-3}]
}

report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $build_dir/drop_$drop_db.$net.csv
}
