# Interconnect region top settings
set design fic_top

# The tile is a hard macro: its abstract joins the cell LEFs and its timing
# view each corner's Liberty.
set tile_views [file normalize $::env(FLOW_TILE_VIEWS)]
lappend kit(cell_lefs) $tile_views/fic_tile.lef
rename kit_liberty kit_cell_liberty
proc kit_liberty {corner} {
    global tile_views
    return [concat [kit_cell_liberty $corner] [list $tile_views/fic_tile_$corner.lib]]
}

# floorplan
# The first outline is the plan's; the floorplan script sizes the die from
# the tile's abstract and these sizes of the always-on areas.
set die_width   350.0
set die_height  175.0
set core_margin 0.0
# The side margins are wider than the loopbacks need, so that the die holds a seventh bump column
# (316 um) and every tile column has a VDD_FAB bump over or beside it. The channel's target lies
# below 10 um, so that the nearest origin that puts the tile pins on tracks gives 9.768 um.
set side_margin 6.7
set south_margin 2.0
set channel_width 9.8
set channel_reach 6.0
set channel_fill {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set spine_height 25.0
set strip_height 13.0
set row_halo 0.54
set row_halo_x 2.0
set row_min_width 5.0
# depth from the die's edge within which supply metal keeps a pin off its track
set pin_reach 0.5
set tap_distance 25

# power grid and bumps
set bump_pitch 50.0
set bump_pad 16.0
set feed_step 4.0

# Drop estimate at the peak workload: every net toggles every other cycle, and each tile draws what
# its routed database gives at that activity, 18.5 mW at TT
set supply_volts 0.7
set ir_activity 0.5
set tile_power 18.5e-3

# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# scan: the top's own chains, each in one clock domain, by scan port bit
set scan_chain_ports {
    fab_clk {32 33 34 35 36}
    bus_clk {37}
    reg_clk {38 39}
}
# Each chain runs as a short tour of its band from its scan_in pin to its
# scan_out pin, both on the south edge. The chain report names it by its
# scan port bit.
set scan_chain_order tour

# the inputs that no clock of the top samples synchronously
set scan_async_inputs {fab_rst_n bus_rst_n reg_rst_n fab_pgood}
set scan_report_line {scan_in[%1$d]: %2$d flops on %3$s, %4$s to %5$s}
set scan_enable_fanout 64

# placement
set place_density 0.60

# Spare groups of 14 cells, ten of them (140 cells, about 1.1% of the placed cells) where the
# top's flops are: five along the north strip, three on the spine about its flops, and two by the
# south pins, one at the foot of the middle channel and one on the bottom rows for the reset
# synchronizers, which placement puts anywhere from x 150 to 235 um. Places are in um from the
# die's corner.
set spare_places {
    {40.0 150.5} {100.0 150.5} {158.4 150.5} {218.0 150.5} {278.0 150.5}
    {115.0 72.9} {158.4 72.9} {200.0 72.9}
    {158.4 3.0} {218.0 1.1}
}
set spare_reach 40.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_tree_options {}

# Hold is repaired with margin at both corners, as in the tile, because flat
# timing reads hold across the tile boundary a few picoseconds worse
set hold_margin 8
# Delay cells serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Each hold repair, at the tree, at global route and in the ECO stage, pads
# only the ends that miss the margin, and leaves the ends that meet it as
# they are
set hold_repair to_margin

# routing
# Repair buffers for slew and wire length stay only where their net's loads
# would see over 200 ps without them (the kit's limit is 320 ps), or where a
# path through them would lose its margins.
set prune_prefixes {rebuffer max_length load_slew}
set prune_slew 200
set prune_setup_margin 40
# The func constraints hold these ports by case analysis, and the flow's timer
# gives their buffer trees no slew, so those trees are never pruned.
set prune_held_ports {scan_en test_mode}

# Each threshold flavour has its own fill, whose implant matches its neighbours
set filler_cells {}
foreach suffix {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$suffix
    }
}
set extraction_rules $kit(platform)/rcx_patterns.rules
