# Scan ports. Chain 0 holds the tdr_tck registers, chain 1 the apb_clk ones
# and chains 2 to 19 the clk ones. The mode file sets the budget.

for {set chain 0} {$chain < 20} {incr chain} {
    set edge $core_edge
    if {$chain == 0} { set edge $tck_edge }
    if {$chain == 1} { set edge $apb_edge }
    set_input_delay {*}$edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}
