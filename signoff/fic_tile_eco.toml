include = "signoff/fic_tile.limits.toml"
# The patched RTL, its synthesis and the metal-only change of the released tile. The
# released tile's final DEF is the start that the change must keep in its base layers.
design = "build/eco_metal/fic_tile/design.json"

[files]
synth = "build/eco_metal/fic_tile/synth.v"
def = "build/eco_metal/fic_tile/final.def"
gds = "build/eco_metal/fic_tile/final.gds"

[frozen]
start = "build/fic_tile/final.def"
keep = ["base_layers", "pins", "outline"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fic_tile/func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/fic_tile/off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fic_tile/shift.sdc"]

# track ports, from the hop budget
[[timing.port]]
name = ["n_*_in", "e_*_in", "s_*_in", "w_*_in", "n_*_out", "e_*_out", "s_*_out", "w_*_out"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.730]

# config port and reset from the spine
[[timing.port]]
name = ["fab_rst_n", "cfg_we", "cfg_addr", "cfg_data"]
input_ns = [0.0, 0.6]

# scan ports
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "off"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# a neighbour's out buffer, and the wire across the spine with one port buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.5

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first placement"
