# Lahr-ORB functional mode

set core_period 833
set apb_period 10000
set tck_period 20000
source sdc/lahr_orb_clocks.sdc

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The memory test select is a register of the BIST controller, so it is held
# at that register's output. The flop stores the select and drives only QN,
# so QN at 1 is a select of 0: only the functional paths into the macros are
# timed here.
set_case_analysis 1 [get_pins {u_mbist.mem_test_select$*/QN}]

set mesh_budget [expr {0.40 * $core_period}]
set link_budget [expr {0.45 * $core_period}]
set apb_budget 5000
set tdr_budget 10000
source sdc/lahr_orb_ports.sdc

set scan_budget 5000
source sdc/lahr_orb_scan.sdc

# The scan ports carry data only while shifting, which this mode holds off,
# so their paths are false here; the shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

source sdc/lahr_orb_resets.sdc
source sdc/lahr_orb_crossings.sdc
source sdc/lahr_orb_derates.sdc
