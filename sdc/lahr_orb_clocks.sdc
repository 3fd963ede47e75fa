# Clocks and uncertainty, in ps. The mode file sets the three periods.

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name tdr_tck -period $tck_period [get_ports tdr_tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
