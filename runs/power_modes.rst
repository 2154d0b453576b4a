Power per mode
==============

The region draws power in two modes that matter for the supplies. In func
the fabric is on and runs the peak workload. In off the package regulator
has switched VDD_FAB off, the clamp register holds every clamp closed and
the fabric is in reset, so only the always-on top draws current, from
VDD_AON.

All figures here are from the release run (commit 1574866): fic_tile
``final.def`` sha256 cb4878b66423, fic_top ``final.def`` sha256
51221fcd257e, with the top's ``final.odb`` sha256 4f64d072a714 and
``final_tt.spef`` sha256 766c602ae62c. ``make analysis-power`` writes them
to ``build/analyses/power/figures.rst``, and it refuses sign-off runs made on
another DEF than the present one.

Func
----

The func figures are sign-off's, from its power check at TT in the
functional mode. The top's run (test ``workload``, seed 1) counts each tile
with the 10.878 mW of the tile's own run (test ``workload``, seed 4) in its
macro group, so the region column is the top's own cells plus eight tiles.

=================== ============== ============ ============
mW                  region         top's own    one tile
=================== ============== ============ ============
total               96.527         9.504        10.878
internal            47.966         5.719        5.281
switching           48.014         3.716        5.537
leakage             0.547          0.069        0.060
clock               8.297          2.135        0.770
sequential          25.003         2.991        2.752
combinational       63.227         4.379        7.356
macro (8 tiles)     87.023         -            -
=================== ============== ============ ============

Clock, sequential and combinational are the cell groups of the report and
add up to the total of each level, leakage included. Sign-off takes the
activity from runs without cell delays, so glitch power is left out.

Off
---

No sign-off run covers the off mode, so we estimate it in a layout session
(``scripts/analysis_power_off.tcl``) on the top's final database with its
extracted TT parasitics and the off-mode constraints. Those hold the scan
pins at 0 and the clamp register's output at the clamping value, so every
clamp output is a constant 0.

The activities are stated rather than simulated. With the fabric off, every
register of the top holds its value except the two bus stages, and the
switching comes from the clocks, which the analysis takes from the
constraints. No bench of the project simulates a steady off state (the
power-off simulation cycles power and loads frames). The settings are:

- every input port at activity 0: register port and streams idle, resets,
  ``fab_pgood`` and the scan pins steady;
- every output pin of the eight tiles at activity 0, since the tiles are
  unpowered and the clamps hold whatever they drive;
- fab_clk at 0.909 ns, bus_clk at 1 ns and reg_clk at 4 ns, all running,
  because every clock domain of the top stays clocked with the fabric off;
- the bus either idle, or at full rate with random words, which is
  activity 0.5 a bus_clk cycle on ``bus_in`` and on the outputs of the 576
  stage registers. The stage outputs are set as well because the tool's
  propagation through a register gives them less than that.

The tiles' power is left out by subtracting the report's macro group from
its total, and the eight tile instances are reported apart as a check.
Both are 0 here, because the tile's TT timing view carries no internal or
leakage power, but the subtraction holds for a view that does. The top's
cells that drive tile inputs keep their switching power, which the top's
supply pays.

=========================== ============ ============ ============
mW                          bus idle     bus full     func, top's own
=========================== ============ ============ ============
total, top's own            2.8680       6.5446       9.504
internal                    2.0216       3.5152       5.719
switching                   0.7778       2.9609       3.716
leakage                     0.0685       0.0685       0.069
clock                       1.6288       1.6288       2.135
sequential                  1.1953       1.6774       2.991
combinational               0.0439       3.2383       4.379
tile clock gates (8)        0.0199       0.0199       -
bus load, full less idle    -            3.6766       -
macro rows, left out        0.0000       0.0000       -
tile instances, left out    0.0000       0.0000       -
=========================== ============ ============ ============

With the bus idle the top draws 2.87 mW, about 30% of its own func power.
Most of it is clocking: the clock network takes 1.63 mW and the top's flops
1.20 mW, while leakage is 0.069 mW. A bus at full rate adds 3.68 mW, most
of it (3.19 mW) in combinational cells.

No tile clock runs while power good is 0, since power control stops every
tile clock then (interface specification, Power control). The analysis does
not hold the enables of the eight tile clock gates at 0, so the tool still
propagates fab_clk through them, and their row includes 0.0124 mW of
switching on the clock nets into the tiles. Those nets do not toggle in the
off mode, so both totals are high by that much, and by at most the 0.0199
mW of the whole row.

Not checked
-----------

- The off figures are at TT only, and the activity of the held registers is
  stated, not simulated. A register port access while the fabric is off is
  not included.
- The top's other 102 clock gates sit on its banks. How the tool derives
  the activity behind those gates from their enables was not examined, and
  the sequential and clock rows depend on it.
- The func figures leave out glitch power, as sign-off's do.

Seen to fail
------------

``make analyses-bad`` removes the macro row from a copy of the
full-bus report, and ``scripts/analysis_power.py`` refused it with
``off_bus.json: no row Macro``.

Release 1.1
-----------

``make analysis-power`` ran again on the release run of fba0a18 (fic_top
``final.def`` sha256 7301aef35155, ``final.odb`` 7359bd3243ce,
``final_tt.spef`` b92afbbee617; the tile as in 1.0). In mW:

=================== ============== ============ ============
func, sign-off, TT  region         top's own    one tile
=================== ============== ============ ============
total               95.344         8.321        10.878
internal            47.097         4.850        5.281
switching           47.703         3.405        5.537
leakage             0.544          0.066        0.060
clock               8.304          2.142        0.770
sequential          25.584         3.572        2.752
combinational       61.455         2.607        7.356
=================== ============== ============ ============

=========================== ============ ============
off, top's own              bus idle     bus full
=========================== ============ ============
total                       2.8750       5.7988
clock                       1.6392       1.6392
sequential                  1.1937       2.2723
combinational               0.0421       1.8872
leakage                     0.0667       0.0667
=========================== ============ ============

The off figures are our own estimate with the activities stated above, as
in 1.0.
