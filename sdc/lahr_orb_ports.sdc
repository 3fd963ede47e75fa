# Port drivers, loads and budgets, in ps and fF. The mode file sets the budgets.

# Neighbours. The block's timing model is written without the driving cell,
# which would otherwise be counted into every arc from an input.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Mesh stop, north edge
set core_edge [at_mean_arrival clk]
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_edge -max $mesh_budget $mesh_inputs
set_input_delay {*}$core_edge -min 0 $mesh_inputs
set_output_delay {*}$core_edge -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_edge -min 0 $mesh_outputs

# Link layer, south edge
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_edge -max $link_budget $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max $link_budget $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# APB
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_strb[*]}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Register segment
set tck_edge [at_mean_arrival tdr_tck]
set tdr_inputs [get_ports {tdr_select tdr_capture tdr_shift tdr_update tdr_tdi}]
set_input_delay {*}$tck_edge -max $tdr_budget $tdr_inputs
set_input_delay {*}$tck_edge -min 0 $tdr_inputs
set_output_delay {*}$tck_edge -max $tdr_budget [get_ports tdr_tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdr_tdo]
