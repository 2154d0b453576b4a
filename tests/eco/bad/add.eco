# rtl: none, a new cell is no metal-only change
# refused: unknown directive 'add'
add eco_inv INVx1_ASAP7_75t_L
