# Timing model of the final database at one corner. Each corner is written in
# a session of its own, since with both loaded the fast model takes the slow
# clock-to-output. The driving cell of the inputs is left out, or it would be
# counted into every arc from an input.

source flow/settings.tcl
set corner $env(VIEW_CORNER)
set_thread_count $threads
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $build_dir/5_1_fill.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/final/lahr_orb.spef

set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc sdc/lahr_orb_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name lahr_orb_$corner $build_dir/final/lahr_orb_$corner.lib
