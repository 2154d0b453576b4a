# fic_top boundary, budgets counted from each clock's mean arrival

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# edge streams on fab_clk
set outside [at_mean_arrival fab_clk]
set stream_inputs [get_ports {stream_in*_data stream_in*_valid stream_out*_ready}]
set stream_outputs [get_ports {stream_in*_ready stream_out*_data stream_out*_valid}]
set_input_delay {*}$outside -max 365 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 365 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# bus on bus_clk
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max 450 [get_ports bus_in]
set_input_delay {*}$outside -min 0 [get_ports bus_in]
set_output_delay {*}$outside -max 450 [get_ports bus_out]
set_output_delay {*}$outside -min 0 [get_ports bus_out]

# register port on reg_clk
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan chains
# Bits 31 to 0 are the tile chains. The top's own chains are stitched in clock
# order: fab_clk on bits 36 to 32, bus_clk on 37 and reg_clk on 39 and 38.
set scan_bits(fab_clk) {}
for {set bit 0} {$bit <= 36} {incr bit} {
    lappend scan_bits(fab_clk) $bit
}
set scan_bits(bus_clk) {37}
set scan_bits(reg_clk) {38 39}

foreach clock {fab_clk bus_clk reg_clk} {
    set outside [at_mean_arrival $clock]
    set scan_inputs [get_ports [lmap bit $scan_bits($clock) {format {scan_in[%d]} $bit}]]
    set scan_outputs [get_ports [lmap bit $scan_bits($clock) {format {scan_out[%d]} $bit}]]
    set_input_delay {*}$outside -max $scan_budget($clock) $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max $scan_budget($clock) $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}
