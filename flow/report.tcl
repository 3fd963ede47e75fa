# Timing of a saved stage in one sign-off mode, with ideal clocks before the tree

source flow/settings.tcl
set stage $env(REPORT_STAGE)
set mode $env(REPORT_MODE)
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/$stage.odb
read_sdc sdc/lahr_orb_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $build_dir/report_${stage}_$mode.txt
puts "$stage $mode: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_failing_paths >> $report
check_setup -verbose >> $report
