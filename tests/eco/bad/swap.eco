# rtl: none, a swap of masters is no metal-only change
# refused: unknown directive 'swap'
swap spare_g00_nand2_0 NOR2x1_ASAP7_75t_L
