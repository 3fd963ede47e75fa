# Worst setup slack of each macro's read and write paths at SS, in one mode.
# Run in OpenSTA with MACRO_NETLIST, MACRO_SPEF and MACRO_SDC; prints one
# SLACK line a macro and path kind.

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_verilog $env(MACRO_NETLIST)
link_design lahr_orb
read_spef $env(MACRO_SPEF)

set ::clock_tree_built 1
read_sdc $env(MACRO_SDC)
set_propagated_clock [all_clocks]

proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return none }
    format %.1f [get_property [lindex $paths 0] slack]
}

set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
if {![llength $macros]} { puts "FAIL no macro in the netlist" }
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
    set read [worst -from [get_pins $macro/rclk] -through [get_pins $macro/rdata_out*]]
    set write [worst -to [get_pins "$macro/wdata_in* $macro/waddr_in* $macro/wen_in"]]
    set address [worst -to [get_pins "$macro/raddr_in* $macro/ren_in"]]
    puts "SLACK $macro read $read write $write address $address"
}
