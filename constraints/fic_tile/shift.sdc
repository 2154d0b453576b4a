# fic_tile scan shift, in ps and fF

# fabric clock at the shift rate
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every flop shifts, and test mode holds the internal reset released so that shift never clears a chain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# scan ports, half the shift period outside
set scan_input_budget 5000
set scan_output_budget 5000

source [file join [file dirname [info script]] ports.sdc]
