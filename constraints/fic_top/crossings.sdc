# fic_top crossings and asynchronous inputs
# The three clocks are asynchronous. Every crossing ends in a two-flop synchronizer
# or is held stable under one. We bound each by one functional period of the
# receiving clock in every mode, so held data settles before its synchronizer
# releases it, and cut hold.

# reset pins
# fab_rst_n reaches only the fab_clk reset synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
# bus_rst_n reaches only the bus_clk reset synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports bus_rst_n]
set_false_path -hold -from [get_ports bus_rst_n]
# reg_rst_n reaches only the reg_clk reset synchronizer.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# power good
# fab_pgood passes a synchronizer in power control and one in the register port.
set_max_delay 909 -ignore_clock_latency -from [get_ports fab_pgood] -to [get_clocks fab_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_ports fab_pgood] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports fab_pgood]

# register port to fabric
# Frame buffer write pointer and reset handshake, control request, and the frames
# and access fields that these hold stable.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks fab_clk]

# fabric to register port
# Frame buffer read pointer and reset handshake, control acknowledge and read data,
# and the status bits.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks reg_clk]
# The read pointer may step every fab_clk cycle, so its Gray bits must land within
# one fab_clk period of each other for the write side never to see two steps at once.
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_frame_fifo.read_gray*}] -to [get_clocks reg_clk]
