# deliberate test bug: takes the wiring off a held fab_clk leaf after the route
set planted [[ord::get_db_block] findNet clknet_leaf_49_fab_clk_root3804]
odb::dbWire_destroy [$planted getWire]
