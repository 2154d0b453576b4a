# Power of the always-on top in the off mode, at TT on the final database and its extracted parasitics
source [file join [file dirname [info script]] .. flow lib session.tcl]
set ::clock_tree_built 1
set out $::env(POWER_OUT)
load_liberty tt
read_db $flow(results)/final.odb
load_timing
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set tiles [get_cells u_tile_*]
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
        lappend tile_outputs $pin
    }
}
set clock_gates [get_cells u_clock_gate_*.u_icg]
puts "tiles [llength $tiles], tile outputs [llength $tile_outputs], tile clock gate cells [llength $clock_gates]"

# Idle inputs, and no activity out of the unpowered tiles. The clocks run at
# their periods, since the top keeps every domain clocked with the fabric off.
set_power_activity -input -activity 0.0
set_power_activity -pins $tile_outputs -activity 0.0 -duty 0.0

proc report_case {name} {
    global out tiles clock_gates
    report_power -digits 6 -format json > $out/$name.json
    report_power -digits 6 > $out/$name.rpt
    report_power -instances $tiles -digits 6 -format json > $out/${name}_tiles.json
    report_power -instances $clock_gates -digits 6 -format json > $out/${name}_clock_gates.json
}

# bus idle, register port idle
report_case off_idle

# The bus runs on with the fabric off. At full rate with random words every
# bit changes in half the bus_clk cycles. Propagation through the stage
# registers loses part of that, so their outputs are set as well.
set bus_stages [get_cells {u_bus_pipe.stage_*}]
set_power_activity -input_ports [get_ports bus_in*] -activity 0.5 -clock bus_clk
set_power_activity -pins [get_pins -of_objects $bus_stages -filter "direction == output"] -activity 0.5 -clock bus_clk
puts "bus stage registers [llength $bus_stages]"
report_case off_bus

puts "power off analysis finished"
