# Routing tile settings
set design fic_tile

# floorplan
# The outline holds the cells after the clock tree at 52%, 10 um wider than
# high. Both sides are an odd number of half M4/M5 track pitches (0.024 um plus a
# multiple of 0.048 um), so a pin and its mirror about either centre line lie
# on tracks, in this tile and in the rotated south row.
set die_width   68.424
set die_height  58.440
set core_margin 1.080
set tap_distance 25

# pins
set pin_layer(N) M5
set pin_layer(S) M5
set pin_layer(E) M4
set pin_layer(W) M4
set pin_corner_keepout 2.0
set service_pins {scan_in[*] scan_out[*] cfg_we cfg_addr[*] fab_rst_n fab_clk test_mode scan_en cfg_data[*]}

# power grid
set supply_net VDD
set ground_net VSS
set grid(M5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid(M6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# routing
set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6

# scan
set scan_chains 4
set scan_clock  fab_clk
set scan_enable_fanout 64

# placement
set place_density 0.60

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# Hold is repaired with margin at both corners, since flat timing through
# the top reads hold inside a block some picoseconds worse than alone.
set hold_margin 8

# reports
# The hop: a word from a neighbour's out register through an input select,
# an add/logic unit and an output select into an out register.
set hop_inputs {*_word_in[*]}

# targets held by the floorplan check
set target_utilization 0.52
set utilization_tolerance 0.03
