# Power of the block in scan shift mode at TT, from the activity of one scan pattern.
# Run in OpenSTA from the top folder with POWER_VCD, and optionally POWER_NETLIST and POWER_SPEF.

source flow/settings.tcl
set netlist [expr {[info exists env(POWER_NETLIST)] ? $env(POWER_NETLIST) : "$build_dir/final/lahr_orb.v"}]
set parasitics [expr {[info exists env(POWER_SPEF)] ? $env(POWER_SPEF) : "$build_dir/final/lahr_orb.spef"}]
set activity $env(POWER_VCD)
foreach file [list $netlist $parasitics $activity] {
    if {![file readable $file]} { error "cannot read $file" }
}

foreach lib $typical_libs { read_liberty $lib }
read_verilog $netlist
link_design lahr_orb
read_spef $parasitics

# As the shift mode's timing reports load it
read_sdc sdc/lahr_orb_shift.sdc
set_propagated_clock [all_clocks]

read_vcd -scope scan_shift_tb/dut $activity

report_power -digits 4
set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
if {[llength $macros] != 20} { error "[llength $macros] macros in $netlist, 20 planned" }
report_power -instances $macros -digits 4
