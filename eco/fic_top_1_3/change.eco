# rtl: R1.2-1, CTRL[2] configuration lost, set while the tiles are held in reset and cleared by a CTRL write of 1 to bit 2 (flow/fic_top/change/rtl.patch)
# Spare group g06 on the spine. Nets are named by the register pin that drives or loads
# them, and the flop takes the fab_clk leaf whose driver is nearest.
net config_lost_n
net config_lost
net config_keep_n
net tiles_released
net config_lost_next
net select_low_n
net config_lost_late_n
net config_lost_read
net read_low_n
net read_low_next

# configuration lost register
disconnect spare_g06_dff/CLK
connect spare_g06_dff/CLK leaf:fab_clk
disconnect spare_g06_dff/D
connect spare_g06_dff/D config_lost_next
connect spare_g06_dff/QN config_lost_n

# scan
# The flop joins its leaf's hop from the bridge's acknowledge to the power good
# synchronizer, and takes the scan enable of the nearest flop.
disconnect spare_g06_dff/SI
connect spare_g06_dff/SI u_power_ctrl.u_pgood_sync.stable$_DFF_P_/SI
disconnect u_power_ctrl.u_pgood_sync.stable$_DFF_P_/SI
connect u_power_ctrl.u_pgood_sync.stable$_DFF_P_/SI config_lost_n
disconnect spare_g06_dff/SE
connect spare_g06_dff/SE u_frame_fifo.memory\[10\]\[3\]$_DFF_P_/SE

rename spare_g06_dff u_power_ctrl.config_lost$_DFFE_PP_

# next state
disconnect spare_g06_inv_0/A
connect spare_g06_inv_0/A config_lost_n
connect spare_g06_inv_0/Y config_lost

disconnect spare_g06_oai21/A1
disconnect spare_g06_oai21/A2
disconnect spare_g06_oai21/B
connect spare_g06_oai21/A1 u_ctrl_bridge.ctrl_write$_DFF_P_/QN
connect spare_g06_oai21/A2 u_ctrl_bridge.data_low[2]$_DFF_P_/QN
connect spare_g06_oai21/B config_lost
connect spare_g06_oai21/Y config_keep_n

disconnect spare_g06_inv_1/A
connect spare_g06_inv_1/A u_power_ctrl.hold_count[4]$_DFFE_PP_/QN
connect spare_g06_inv_1/Y tiles_released

disconnect spare_g06_nand2_0/A
disconnect spare_g06_nand2_0/B
connect spare_g06_nand2_0/A tiles_released
connect spare_g06_nand2_0/B config_keep_n
connect spare_g06_nand2_0/Y config_lost_next

# CTRL read capture, bit 2 at select 0
# The buffer delays the flag on its way to the read capture, whose gated clock
# comes late, for hold at FF.
disconnect spare_g06_buf/A
connect spare_g06_buf/A config_lost_n
connect spare_g06_buf/Y config_lost_late_n

disconnect spare_g06_nand2_1/A
disconnect spare_g06_nand2_1/B
connect spare_g06_nand2_1/A u_ctrl_bridge.access_select[0]$_DFF_P_/QN
connect spare_g06_nand2_1/B u_ctrl_bridge.access_select[1]$_DFF_P_/QN
connect spare_g06_nand2_1/Y select_low_n

disconnect spare_g06_nor2_0/A
disconnect spare_g06_nor2_0/B
connect spare_g06_nor2_0/A select_low_n
connect spare_g06_nor2_0/B config_lost_late_n
connect spare_g06_nor2_0/Y config_lost_read

disconnect spare_g06_aoi21/A1
disconnect spare_g06_aoi21/A2
disconnect spare_g06_aoi21/B
connect spare_g06_aoi21/A1 config_lost_read
connect spare_g06_aoi21/A2 u_ctrl_bridge.access_select[2]$_DFF_P_/QN
connect spare_g06_aoi21/B u_ctrl_bridge.read_low[2]$_DFF_P_/D
connect spare_g06_aoi21/Y read_low_n

# The second NOR2 serves as the inverter, with B left on the group's low tie.
disconnect spare_g06_nor2_1/A
connect spare_g06_nor2_1/A read_low_n
connect spare_g06_nor2_1/Y read_low_next

disconnect u_ctrl_bridge.read_low[2]$_DFF_P_/D
connect u_ctrl_bridge.read_low[2]$_DFF_P_/D read_low_next
