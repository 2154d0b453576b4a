Top sign-off
============

.. image:: ../doc/images/fic_top.png
   :width: 560

The routed top of the route record (316.656 x 157.140 um, eight tiles on the
tile's signed-off GDS and views) went through the whole sign-off in all
three modes, func, off and shift, at SS, TT and FF, after the tile's own
whole run had passed.

First runs
----------

The first whole run was made before the GDS merge was mended. It failed
LVS and DRC on that GDS, and the drop check saw no tile power, since the
tile's own run had none yet::

    FAIL  lvs          1 of 3 items passed, 120 s
            fail gds/cells: 9 cells differ between the GDS and the database: fic_tile is not
            drawn as in its library, u_tile_4 (fic_tile) is not at its place in the GDS, ...
    FAIL  drc          2 of 44 items passed, 3024 s
            fail rule/M6.W.2: 246 of 'Max. vertical width of M6 : 640nm' at (79.07, 71.72) ...
            fail rule/M4.W.2: 139 of 'Max. vertical width of M4 : 480nm' at (287.38, 149.28) ...
    PASS  ir           3 of 3 items passed, 1130 s
            note: ... VDD_FAB 0.00%
    FAIL  gatesim      0 of 24 items passed, 1423 s

Most DRC rules (FEOL rules near y = 0) came from the south tiles, which the
broken merge had rotated about their origin. M6.W.2 and M4.W.2 were real:
the grid's via stacks down from 2 um M8 straps. The route record gives the
fixes (the merge, and at most eight rows of cuts in those stacks). The
gate-level bench failed from random start states, which the bench's later
version no longer does.

A drop check with each tile set to 18.5 mW by hand (its routed database at a
toggle rate of 0.5) gave 1.82% on VDD_FAB and 1.91% on VSS, over the limit.
The tile's own run then measured 10.9 mW on its workload, which is the
specification's peak, and the hand setting was dropped.

The second whole run (on the same grid, before the last floorplan changes)
passed every layout, timing and deck check, with the drop well inside the
limit::

    PASS  ir           3 of 3 items passed, 845 s
    PASS  drc          3 of 3 items passed, 1415 s
    PASS  gatesim      24 of 24 items passed, 934 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row fic_top:levels: remove the row
    SIGNOFF FAIL fic_top (not signed off): 26 passed; failed: structure, crossings, levels

=============== ========= =========
net             drop      at
=============== ========= =========
VDD_AON         1.65%     top of the north strip
VDD_FAB         1.07%     the tiles
VSS             1.50%     the tiles
=============== ========= =========

The own isolation and target checks then failed on that layout: repair had
put buffers between tile outputs and clamps, the channels were 10.2 um, and
the south pins did not follow the plan. The route record gives the fixes,
and both checks pass on the final layout.

Final run
---------

The last whole run, on the final layout and with ``--record``, leaves open
only the two rows of signoff/pending, which concern the RTL and the
crossing list rather than the layout::

    PASS  slack        54 of 54 items passed, 346 s
    PASS  ir           3 of 3 items passed, 912 s
    PASS  gatesim      24 of 24 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 1590 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN fic_top (not signed off): 27 passed; open: structure, crossings;
    not applicable: frozen, antenna, rebuilt, faults, record

=================================== ============ ============
figure                              result       limit
=================================== ============ ============
setup slack, worst (func SS)        +53.8 ps     0
hold slack, worst (FF, all modes)   +7.8 ps      0
clock skew at registers             11.9 ps
port registers from the mean        8.2 ps       30 ps
clock slew at typical               27.8 ps      60 ps
static drop VDD_AON                 1.67%        1.8%
static drop VDD_FAB                 1.08%        1.8%
static drop VSS                     1.51%        1.8%
DRC markers beyond stock rules      0
power at the workload               99.6 mW
=================================== ============ ============

The drop takes each tile at its own run's 10.9 mW. The figures were written
to runs/signoff.csv, so the next run compares them.

Failed or unchecked
-------------------

That run left structure and crossings open. The configuration now lists
the 19 constant read bits (``reg_rdata[31:16]`` and ``reg_rdata[7:5]``,
which no register of the address map holds) with that reason, and drops the
shift-mode crossing entry of the three reset pins, since shift mode is not
searched for crossings. Both checks then passed alone on the same layout,
and the release run (``release_signoff``) gives SIGNOFF PASS.

- DRC ran on 103 of the 512 windows of 10 um, as sign-off samples them.
- The top is timed on the tile's Liberty views, not flat.
