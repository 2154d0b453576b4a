# fic_top clocks at the mode's periods and setup uncertainties

foreach clock {fab_clk bus_clk reg_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
