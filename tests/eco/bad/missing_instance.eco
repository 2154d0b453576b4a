# rtl: none, the spare group g99 does not exist
# refused: no instance 'spare_g99_inv' in the database
net missing_n
disconnect spare_g99_inv/A
connect spare_g99_inv/A missing_n
