# rtl: none, a move is no metal-only change
# refused: unknown directive 'move'
net moved_n
move spare_g00_inv_0 20.0 7.0
