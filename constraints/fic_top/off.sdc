# fic_top with the fabric off and clamped, in ps and fF

array set period {fab_clk 909 bus_clk 1000 reg_clk 4000}
array set setup_uncertainty {fab_clk 27.3 bus_clk 30 reg_clk 120}
source [file join [file dirname [info script]] clocks.sdc]

# Scan shift is off, and the reset synchronizers follow their pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# With the fabric unpowered the clamp register holds 1, so every clamp output is 0 and
# no tile output reaches always-on logic. The register has only an inverted output (QN).
set_case_analysis 0 [get_pins {u_power_ctrl.clamp*/QN}]

array set scan_budget {fab_clk 365 bus_clk 450 reg_clk 2000}
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
