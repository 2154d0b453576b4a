# rtl: none, only a spare takes a register's name
# refused: only a spare takes a new name, 'cfg_write$_SDFF_PP0_' is a base cell
rename cfg_write$_SDFF_PP0_ cfg_write_copy
