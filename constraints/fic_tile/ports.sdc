# fic_tile boundary on fab_clk

# drivers and loads
# An input is driven like a neighbour's out register buffer. An output drives at most
# the 25 um wire across the spine (4.3 fF on M5) and one port buffer (1 fF).
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# track ports
# The hop leaves 881.7 ps after uncertainty. Outside this tile it spends the
# neighbour's share (150), the channel wire (63 derated) and the clock pin skew (20),
# so an input arrives at 233 and an output must be ready 647 + 83 before the edge.
set track_inputs [get_ports {n_*_in e_*_in s_*_in w_*_in}]
set track_outputs [get_ports {n_*_out e_*_out s_*_out w_*_out}]
set_input_delay {*}$outside -max 235 $track_inputs
set_input_delay {*}$outside -min 0 $track_inputs
set_output_delay {*}$outside -max 730 $track_outputs
set_output_delay {*}$outside -min 0 $track_outputs

# config port and reset
# The loader and power control registers in the spine take two thirds of the cycle.
set service_inputs [get_ports {fab_rst_n cfg_we cfg_addr cfg_data}]
set_input_delay {*}$outside -max 600 $service_inputs
set_input_delay {*}$outside -min 0 $service_inputs

# scan chains
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
