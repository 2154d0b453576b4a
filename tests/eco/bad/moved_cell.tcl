# A base cell moved one site, as a faulty script or directive would
set moved [[ord::get_db_block] findInst {cfg_write$_SDFF_PP0_}]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 54}] $y
