# rtl: none, a resize is no metal-only change
# refused: unknown directive 'resize'
resize spare_g00_inv_0 INVx2_ASAP7_75t_L
