# Asynchronous resets

# The reset ports are asynchronous to every clock and only reach reset
# synchronizers, so they get a one-period bound in place of a port budget and
# no hold check.
set reset_ports [get_ports {rst_n apb_rst_n tdr_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
