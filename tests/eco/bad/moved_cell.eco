# rtl: none, a valid change with a base cell moved by moved_cell.tcl after it
# refused: base cells changed by the change
net moved_n
disconnect spare_g00_inv_0/A
connect spare_g00_inv_0/A _01807_
connect spare_g00_inv_0/Y moved_n
disconnect spare_g00_nand2_0/A
connect spare_g00_nand2_0/A moved_n
