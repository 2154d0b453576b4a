# Flop banks that stay on a free-running clock, with the reason for each
# The check fails on an ungated bank of 8 or more enable-loaded flops that is
# not named here, and on a name here that matches no ungated flop. Write [*]
# for any index and * for any other text.

set ungated_banks(tile) {
    g_side[*].g_word_track[*].u_out.track_out[*]
        {word out registers, which load their selected source every cycle}
    g_side[*].g_nib_track[*].u_out.track_out[*]
        {nibble out registers, which load their selected source every cycle}
    g_side[*].g_ctl_track[*].u_out.track_out
        {control out registers, which load their selected source every cycle}
    cfg_*
        {config port entry registers, which sample the port every cycle}
    u_reset.*
        {reset synchronizer, whose flops must see every clock edge}
}

set ungated_banks(top) {
    u_bus_pipe.stage_*[*]
        {bus register stages, which load every bus_clk cycle at full bus rate}
    u_loader.*_we[*]
        {config write strobes, one-cycle pulses loaded every cycle}
}
