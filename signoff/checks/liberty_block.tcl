# Port slack of the block in one mode and corner, the reference for the
# read-back of its timing models. Run in OpenSTA from the project's root with
# BLOCK_NETLIST, BLOCK_SPEF, BLOCK_MODE and BLOCK_CORNER.

source flow/settings.tcl
foreach lib [concat [corner_libs $env(BLOCK_CORNER)] $macro_libs] { read_liberty $lib }
read_verilog $env(BLOCK_NETLIST)
link_design lahr_orb
read_spef $env(BLOCK_SPEF)

# Constraints as the models are written from them
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc sdc/lahr_orb_$env(BLOCK_MODE).sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an integrated clock gate whose test
# enable is held at 1, so in shift every flop behind a register gate would go
# untimed here, while the models time it. In shift scan_en is held at the scan
# flops' own SE pins instead, which leaves the register gates open, as they
# are on the tester.
# The spare flops keep their tied SE pins.
if {$env(BLOCK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*" *] -filter "name == SE"]
}

# Clock periods, and the registers that the port budgets count from, early
# and late
foreach clock [all_clocks] {
    puts [format "CLOCK %s %g" [get_name $clock] [get_property $clock period]]
}
if {![array exists ::clock_arrival::chosen]} { error "the constraints chose no reference register" }
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts [format "REFERENCE %s %s %.3f %.3f" [lindex [split $key ,] 0] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Worst slack through each port. A port held constant or joined to nothing
# has no timed path, though the timer gives it a slack of its input delay.
proc figure {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "INF" || [sta::pin_sim_logic_value $pin] in {0 1}} { return none }
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet [sta::get_full_name $pin]]]]} { return none }
    format %.3f $value
}

set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [sta::get_full_name $pin]
    if {$name in {clk apb_clk tdr_tck}} continue
    puts "PORT $name [sta::pin_direction $pin] [figure $pin max] [figure $pin min]"
}
$iterator finish
puts END
