# rtl: configured status bit on nibble code 7 of nibble track 0 of side N (rtl.patch beside this file)
# Spare group g00 stands 4.9 um from the out register of n_nib_out[0]. The code bits come from
# the QN pins of frame 4's fields[2:0], so they arrive inverted. The reset is the buffered
# internal reset nearest the group, and the clock is the fab_clk leaf whose buffer is nearest
# the spare flop.
net configured_n
net configured_next
net status_code_low
net status_code_high
net status_n
net status_selected_n
net status_track_d

# configured register: set by a frame write, cleared by the internal reset
disconnect spare_g00_dff/CLK
connect spare_g00_dff/CLK clknet_leaf_11_fab_clk
disconnect spare_g00_dff/D
connect spare_g00_dff/D configured_next
connect spare_g00_dff/QN configured_n
rename spare_g00_dff configured$_DFFE_PP_

disconnect spare_g00_aoi21/A1
disconnect spare_g00_aoi21/A2
disconnect spare_g00_aoi21/B
connect spare_g00_aoi21/A1 configured_n
connect spare_g00_aoi21/A2 _01807_
connect spare_g00_aoi21/B net534
connect spare_g00_aoi21/Y configured_next

# code 7 and configured
disconnect spare_g00_nor2_0/A
disconnect spare_g00_nor2_0/B
connect spare_g00_nor2_0/A _00969_
connect spare_g00_nor2_0/B _00970_
connect spare_g00_nor2_0/Y status_code_low

disconnect spare_g00_nor2_1/A
disconnect spare_g00_nor2_1/B
connect spare_g00_nor2_1/A _00971_
connect spare_g00_nor2_1/B configured_n
connect spare_g00_nor2_1/Y status_code_high

disconnect spare_g00_nand2_0/A
disconnect spare_g00_nand2_0/B
connect spare_g00_nand2_0/A status_code_low
connect spare_g00_nand2_0/B status_code_high
connect spare_g00_nand2_0/Y status_n

# OR into the out register's data, out of reset
disconnect spare_g00_inv_0/A
connect spare_g00_inv_0/A _02728_
connect spare_g00_inv_0/Y status_selected_n

disconnect spare_g00_oai21/A1
disconnect spare_g00_oai21/A2
disconnect spare_g00_oai21/B
connect spare_g00_oai21/A1 status_n
connect spare_g00_oai21/A2 net534
connect spare_g00_oai21/B status_selected_n
connect spare_g00_oai21/Y status_track_d

disconnect g_side[0].g_nib_track[0].u_out.track_out[0]$_DFF_P_/D
connect g_side[0].g_nib_track[0].u_out.track_out[0]$_DFF_P_/D status_track_d
