# deliberate test bug: takes the wiring off the first held fab_clk leaf after the route
set leaves [lsort [lmap net [[ord::get_db_block] getNets] {
    expr {[string match clknet_leaf_* [$net getName]] && [$net getWire] ne "NULL" ? [$net getName] : [continue]}
}]]
set planted [[ord::get_db_block] findNet [lindex $leaves 0]]
puts "planted: wiring taken off [$planted getName]"
odb::dbWire_destroy [$planted getWire]
