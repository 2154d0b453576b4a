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
# M5 straps stand every 2.7 um, twice the platform's density, so that the
# M1 and M2 rails under the rows of input buffers along the N and S edges
# keep the static drop within the tile's share.
set grid(M5) {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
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

# Spare groups of 14 cells on a 4 by 3 grid over the core rows, 168 cells or 1.1% of the placed
# cells. Group centres stand 16.6 um apart across and 18.7 um up, so no flop lies more than about
# 13 um from one. Places are in um from the die's corner.
set spare_places {}
foreach y {10.44 29.16 47.88} {
    foreach x {9.36 25.93 42.49 59.06} {
        lappend spare_places [list $x $y]
    }
}
set spare_reach 20.0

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

# global and detailed routing
# M2 carries the rails' followpins and most pin access, so it gives up half
# its global capacity. The pin layers M4 and M5 are shared with the edge
# escapes of about 2,100 ports.
set route_adjustment {M2 0.5 M3 0.3 M4-M6 0.2}

# Every output drives a link of up to 25 um across the spine into the
# neighbour's input buffer. The flow's own limit sizes the drivers for it.
set output_slew_limit 40

# fill
# Each threshold flavour has its own implant, so each gets its own fillers.
# Decap cells are left out, because placed after routing they can break
# spacing to the wires.
set fill_cells {}
foreach suffix {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
