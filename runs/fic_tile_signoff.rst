Tile sign-off
=============

.. image:: ../doc/images/fic_tile.png
   :width: 480

The routed tile of the route record (15,216 cells on 68.424 x 58.440 um,
M5 straps every 2.7 um) went through the whole sign-off in all three
modes, func, off and shift, at SS, TT and FF.

First runs
----------

The first whole run was made on the stock grid (M5 every 5.4 um). Every
check of the layout, timing and decks passed, and four items failed::

    FAIL  gatesim      7 of 14 items passed, 728 s
            fail final/test=workload,seed=4: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 out tracks
            differ from the model at cycle 5 (test workload, seed 4), after: MISMATCH cycle 5 scan_out 1111, expected 0
    ERROR power        0 of 1 items passed, 224 s
    ERROR ir           0 of 1 items passed, 224 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fic_tile: run once with --record, and commit it
    SIGNOFF FAIL fic_tile (not signed off): 24 passed; failed: gatesim, power, ir, record

The bench held ``scan_out`` to 0, as the RTL ties it, while the stitched
chains of the final netlist drive it. Every run on that netlist stopped at
cycle 5, and power and drop had no activity to read. A second run with
``--record`` wrote the tile's figures into runs/signoff.csv.

Without a figure for the drop, an estimate from the workload simulated on
the RTL gave 0.64% on VDD, over the tile's 0.6%. The M5 pitch was halved
(route record), which brought the estimate to 0.30%.

Final layout
------------

The bench was then changed to expect a known value on the scan outputs.
The run on the final layout passed every check but record, which had no
``power_mw`` yet, and the pending rows of the earlier misses::

    PASS  slack        45 of 45 items passed, 335 s
    FAIL  power        3 of 4 items passed, 393 s
            fail pending/*: nothing fails under the pending row fic_tile:power: remove the row
    FAIL  ir           2 of 3 items passed, 588 s
            fail pending/*: nothing fails under the pending row fic_tile:ir: remove the row
    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The rows were removed from signoff/pending and the figures recorded again
(a whole run with ``--record``). The whole run after it compared them and
passed::

    PASS  slack        45 of 45 items passed, 242 s
    PASS  ir           2 of 2 items passed, 418 s
    PASS  gatesim      14 of 14 items passed, 646 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Results
-------

=================================== ========== ========== ========== ========
figure                              SS         TT         FF         limit
=================================== ========== ========== ========== ========
setup slack, func and off           +22.5 ps   +55.3 ps   +75.2 ps   0
hold slack, every mode              +19.9 ps   +13.4 ps   +8.9 ps    0
port register skew                  5.2 ps     4.6 ps     5.2 ps     45.5 ps
clock pin slew                                 28.9 ps               60 ps
=================================== ========== ========== ========== ========

The worst setup path at SS is the hop from ``s_word_in[37]`` into S word
track 3, bit 24, with out register to port paths 0.8 ps behind. Shift mode
has 4.5 ns of setup slack.

=================================== ================= ========
figure                              sign-off          limit
=================================== ================= ========
power at TT, workload               10.88 mW
static drop, VDD / VSS              0.262% / 0.214%   0.6%
router violations                   0                 0
DRC markers outside stock rules     0                 0
LVS opens, shorts, unlabelled ports 0, 0, 0           0
pins over slew or capacitance       0                 0
ports without a buffer              0                 0
gate-level runs, synthesized/final  7 / 7 pass
mutants caught                      30 of 30
tile words a cycle (bench)          20                16
=================================== ================= ========

Not checked
-----------

The DRC deck reads 36 of the die's 42 windows in a run. One more draw
(``--seed 1``, drc alone) passed on the stock grid, and none was made on
the final layout.
