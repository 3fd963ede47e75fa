# Lahr-ORB scan shift mode

# The tester drives every clock port at 10 ns while shifting
set core_period 10000
set apb_period 10000
set tck_period 10000
source sdc/lahr_orb_clocks.sdc

# Shift held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set mesh_budget 5000
set link_budget 5000
set apb_budget 5000
set tdr_budget 5000
source sdc/lahr_orb_ports.sdc

set scan_budget 5000
source sdc/lahr_orb_scan.sdc

source sdc/lahr_orb_resets.sdc
source sdc/lahr_orb_crossings.sdc
source sdc/lahr_orb_derates.sdc
