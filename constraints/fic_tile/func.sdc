# fic_tile functional mode, in ps and fF

# fabric clock
create_clock -name fab_clk -period 909 [get_ports fab_clk]
set_clock_uncertainty -setup 27.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional mode, and the internal reset follows fab_rst_n.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports as service ports
set scan_input_budget 600
set scan_output_budget 600

source [file join [file dirname [info script]] ports.sdc]
