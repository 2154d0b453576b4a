# Routing tile: fab_clk tree from the S-edge pin
# Clock wires are estimated on M5, whose resistance is a third of the
# kit's default clock figure, or the tree is built far too deep.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
