# Lahr-ORB constraints for synthesis, placement and repair

set core_period 833
set apb_period 10000
set tck_period 20000
source sdc/lahr_orb_clocks.sdc

set mesh_budget [expr {0.40 * $core_period}]
set link_budget [expr {0.45 * $core_period}]
set apb_budget 5000
set tdr_budget 10000
source sdc/lahr_orb_ports.sdc

set scan_budget 0
source sdc/lahr_orb_scan.sdc

# Test controls, left free so that shift paths through the clock gates are
# timed and repaired for hold
set_input_delay {*}$core_edge -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# The memory test select changes only at a run start and at a core reset, and
# a settle counter then keeps every macro enable low for 8 cycles, so paths
# from the select register get 8 cycles. Both the functional and the BIST
# paths into the macros stay timed.
# The relaxation ends at the macros and the wrappers' clock gates; paths from
# the select into the BIST controller itself stay single-cycle.
set select_register [get_cells {u_mbist.mem_test_select$*}]
set select_ends [get_pins -of_objects [get_cells {*.u_macro *_clock_gate.u_icg}] -filter "direction == input"]
set_multicycle_path 8 -setup -from $select_register -to $select_ends
set_multicycle_path 7 -hold -from $select_register -to $select_ends

source sdc/lahr_orb_resets.sdc
source sdc/lahr_orb_crossings.sdc
source sdc/lahr_orb_derates.sdc
