include = "signoff/fic_top.limits.toml"
design = "designs/fic_top.json"

[files]
synth = "build/fic_top/synth.v"
def = "build/fic_top/final.def"
gds = "build/fic_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fic_top/func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/fic_top/off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fic_top/shift.sdc"]

# Static drop at the peak workload, fed at the supply bumps. The feed points are a copy of the
# floorplan's bump map, which make top-bumps-check holds to it.
[power]
mode = "func"
corner = "TT"
sources.VDD_AON = [["M9", 58.328, 66.948], ["M9", 58.328, 70.948], ["M9", 58.328, 74.948], ["M9", 58.328, 78.948], ["M9", 158.328, 66.948], ["M9", 158.328, 70.948], ["M9", 158.328, 74.948], ["M9", 158.328, 78.948], ["M9", 258.328, 66.948], ["M9", 258.328, 70.948], ["M9", 258.328, 74.948], ["M9", 258.328, 78.948]]
sources.VDD_FAB = [["M9", 2.078, 16.948], ["M9", 2.078, 20.948], ["M9", 2.078, 24.948], ["M9", 2.078, 28.948], ["M9", 14.578, 16.948], ["M9", 14.578, 20.948], ["M9", 14.578, 24.948], ["M9", 14.578, 28.948], ["M9", 2.078, 116.948], ["M9", 2.078, 120.948], ["M9", 2.078, 124.948], ["M9", 2.078, 128.948], ["M9", 14.578, 116.948], ["M9", 14.578, 120.948], ["M9", 14.578, 124.948], ["M9", 14.578, 128.948], ["M9", 102.078, 16.948], ["M9", 102.078, 20.948], ["M9", 102.078, 24.948], ["M9", 102.078, 28.948], ["M9", 114.578, 16.948], ["M9", 114.578, 20.948], ["M9", 114.578, 24.948], ["M9", 114.578, 28.948], ["M9", 102.078, 116.948], ["M9", 102.078, 120.948], ["M9", 102.078, 124.948], ["M9", 102.078, 128.948], ["M9", 114.578, 116.948], ["M9", 114.578, 120.948], ["M9", 114.578, 124.948], ["M9", 114.578, 128.948], ["M9", 202.078, 16.948], ["M9", 202.078, 20.948], ["M9", 202.078, 24.948], ["M9", 202.078, 28.948], ["M9", 214.578, 16.948], ["M9", 214.578, 20.948], ["M9", 214.578, 24.948], ["M9", 214.578, 28.948], ["M9", 202.078, 116.948], ["M9", 202.078, 120.948], ["M9", 202.078, 124.948], ["M9", 202.078, 128.948], ["M9", 214.578, 116.948], ["M9", 214.578, 120.948], ["M9", 214.578, 124.948], ["M9", 214.578, 128.948], ["M9", 302.078, 16.948], ["M9", 302.078, 20.948], ["M9", 302.078, 24.948], ["M9", 302.078, 28.948], ["M9", 314.578, 16.948], ["M9", 314.578, 20.948], ["M9", 314.578, 24.948], ["M9", 314.578, 28.948], ["M9", 302.078, 116.948], ["M9", 302.078, 120.948], ["M9", 302.078, 124.948], ["M9", 302.078, 128.948], ["M9", 314.578, 116.948], ["M9", 314.578, 120.948], ["M9", 314.578, 124.948], ["M9", 314.578, 128.948]]
sources.VSS = [["M9", 5.203, 66.948], ["M9", 5.203, 70.948], ["M9", 5.203, 74.948], ["M9", 5.203, 78.948], ["M9", 11.453, 66.948], ["M9", 11.453, 70.948], ["M9", 11.453, 74.948], ["M9", 11.453, 78.948], ["M9", 55.203, 16.948], ["M9", 55.203, 20.948], ["M9", 55.203, 24.948], ["M9", 55.203, 28.948], ["M9", 61.453, 16.948], ["M9", 61.453, 20.948], ["M9", 61.453, 24.948], ["M9", 61.453, 28.948], ["M9", 55.203, 116.948], ["M9", 55.203, 120.948], ["M9", 55.203, 124.948], ["M9", 55.203, 128.948], ["M9", 61.453, 116.948], ["M9", 61.453, 120.948], ["M9", 61.453, 124.948], ["M9", 61.453, 128.948], ["M9", 105.203, 66.948], ["M9", 105.203, 70.948], ["M9", 105.203, 74.948], ["M9", 105.203, 78.948], ["M9", 111.453, 66.948], ["M9", 111.453, 70.948], ["M9", 111.453, 74.948], ["M9", 111.453, 78.948], ["M9", 155.203, 16.948], ["M9", 155.203, 20.948], ["M9", 155.203, 24.948], ["M9", 155.203, 28.948], ["M9", 161.453, 16.948], ["M9", 161.453, 20.948], ["M9", 161.453, 24.948], ["M9", 161.453, 28.948], ["M9", 155.203, 116.948], ["M9", 155.203, 120.948], ["M9", 155.203, 124.948], ["M9", 155.203, 128.948], ["M9", 161.453, 116.948], ["M9", 161.453, 120.948], ["M9", 161.453, 124.948], ["M9", 161.453, 128.948], ["M9", 205.203, 66.948], ["M9", 205.203, 70.948], ["M9", 205.203, 74.948], ["M9", 205.203, 78.948], ["M9", 211.453, 66.948], ["M9", 211.453, 70.948], ["M9", 211.453, 74.948], ["M9", 211.453, 78.948], ["M9", 255.203, 16.948], ["M9", 255.203, 20.948], ["M9", 255.203, 24.948], ["M9", 255.203, 28.948], ["M9", 261.453, 16.948], ["M9", 261.453, 20.948], ["M9", 261.453, 24.948], ["M9", 261.453, 28.948], ["M9", 255.203, 116.948], ["M9", 255.203, 120.948], ["M9", 255.203, 124.948], ["M9", 255.203, 128.948], ["M9", 261.453, 116.948], ["M9", 261.453, 120.948], ["M9", 261.453, 124.948], ["M9", 261.453, 128.948], ["M9", 305.203, 66.948], ["M9", 305.203, 70.948], ["M9", 305.203, 74.948], ["M9", 305.203, 78.948], ["M9", 311.453, 66.948], ["M9", 311.453, 70.948], ["M9", 311.453, 74.948], ["M9", 311.453, 78.948]]

# the hardened tile
[[macro]]
name = "fic_tile"
lef = "build/fic_tile/views/fic_tile.lef"
gds = "build/fic_tile/final.gds"
lib = { slow = "build/fic_tile/views/fic_tile_ss.lib", typical = "build/fic_tile/views/fic_tile_tt.lib", fast = "build/fic_tile/views/fic_tile_ff.lib" }

# scan ports, at their clock's functional budget and at 30% of the shift period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "off"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = ["stream_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["bus_in", "bus_out"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped after the floorplan and stitched after the first placement"

# Register read data: the address map names no bit in reg_rdata[31:16]
# or [7:5] of any register, and such bits read 0 (interface page, address
# map).
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]"]
reason = "no register of the address map has bits 31 to 16 or 7 to 5; they read 0"

# reset pins
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "bus_rst_n", "reg_rst_n"]
modes = ["func", "off"]
reason = "each reset pin passes a two-stage reset synchronizer of its own clock"

# Shift mode only shifts the chains and is not searched for crossings; in
# it test mode holds every reset synchronizer's output released (scan
# shift simulation, tests and own checks in the README).

# power good
[[crossing]]
scheme = "synchroniser"
from = ["fab_pgood"]
reason = "outside pin, synchronized into fab_clk by power control and into reg_clk for the status register"

# frame buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_fifo.write_gray", "u_frame_fifo.read_gray"]
reason = "frame buffer pointers in Gray code, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_fifo.write_request", "u_frame_fifo.write_ack", "u_frame_fifo.read_request", "u_frame_fifo.read_ack"]
reason = "frame buffer reset handshake, each level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_frame_fifo.memory"]
reason = "the loader reads a frame only once the write pointer step behind it has passed the read side's synchronizer"

# control access
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_bridge.request", "u_ctrl_bridge.ack"]
reason = "control access request and acknowledge, levels held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_bridge.access_write", "u_ctrl_bridge.access_select", "u_ctrl_bridge.access_high", "u_ctrl_bridge.access_low", "u_ctrl_bridge.read_high", "u_ctrl_bridge.read_low"]
reason = "access fields held while the request crosses, read data held while the acknowledge crosses"

# status
[[crossing]]
scheme = "synchroniser"
from = ["u_power_ctrl.in_reset", "u_power_ctrl.tiles_ready_status", "u_loader.busy"]
reason = "status levels for the register port, read after synchronization"

# The tile is a hardened block with its own bench, which catches every
# mutant drawn in its RTL; the top bench sees a tile only through the edge
# streams.
[[mutants.keep]]
module = "fic_tile"
reason = "the tile is a hardened block whose own bench answers its mutants at its level"

# A CTRL write of 1 to bit 2 that wins over the set of the configuration-lost
# flag at the fab_clk edge where the tile reset ends (design review R1.3-3).
# The register test sweeps such a clear across that edge, and the flag's
# checker in the bench asserts the flag at every edge of the tile reset.
[[fault]]
patch = "tests/faults/config_lost_clear_at_release.patch"
fails = "bench"
