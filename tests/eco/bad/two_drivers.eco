# rtl: none, a spare output onto a driven net
# refused: leaves _01807_ with 2 drivers
connect spare_g00_inv_0/Y _01807_
