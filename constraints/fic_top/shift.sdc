# fic_top scan shift, every clock at 100 MHz, in ps and fF

array set period {fab_clk 10000 bus_clk 10000 reg_clk 10000}
array set setup_uncertainty {fab_clk 300 bus_clk 300 reg_clk 300}
source [file join [file dirname [info script]] clocks.sdc]

# Every flop shifts, and test mode holds the reset synchronizers released and the
# scan output clamps open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# scan ports, 30% of the shift period outside
array set scan_budget {fab_clk 3000 bus_clk 3000 reg_clk 3000}
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
