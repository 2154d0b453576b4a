End-to-end static drop
======================

The specification limits the static drop on VDD_FAB, VDD_AON and VSS to 3%
of 0.7 V, or 21 mV, at 1.25 times the peak power. Sign-off measures each
level at its own peak workload. The tile's run feeds VDD and VSS at its M6
pins with ideal supplies, and the top's run feeds VDD_AON, VDD_FAB and VSS
at the bumps, with each tile drawing the 10.88 mW of the tile's run. A cell
inside a tile therefore sees the top's drop at that tile's pins plus the
tile's own drop from its pins, and a top cell sees the top's drop alone
(VDD_AON has no tile on it). We add the two along each path and scale the
sum by 1.25, since a static drop is linear in the current.

All figures here are from the release run (commit 1574866). Its sign-off
runs read fic_tile ``final.def`` sha256 cb4878b66423 and fic_top
``final.def`` sha256 51221fcd257e. ``make analysis-ir-drop`` runs
``scripts/analysis_ir_drop.py``, which writes the tables to
``build/analyses/ir_drop/figures.rst``. It refuses a sign-off run made on
another DEF than the present one.

Result
------

======== ========= ========= ======== =========== ============ ======== ======
net      top worst top at    tile     end to end  x 1.25       margin   result
         mV        tiles mV  mV       at peak mV  mV (%)       mV
======== ========= ========= ======== =========== ============ ======== ======
VDD_FAB  7.59      7.59      1.83     9.43        11.78 (1.68) 9.22     pass
VDD_AON  9.18      -         -        9.18        11.48 (1.64) 9.52     pass
VSS      10.19     7.96      1.50     10.19       12.74 (1.82) 8.26     pass
======== ========= ========= ======== =========== ============ ======== ======

"Top at tiles" is the worst of the eight tile pin nodes in the top's voltage
file, and "tile" the worst pin in the tile's own run. The worst path of
VDD_FAB runs through ``u_tile_0``, the north-west tile, to ``input2307`` at
the tile's north edge. On VSS the worst path ends at a top cell, the buffer
``rebuffer1908``, and on VDD_AON at a flop of stream in unit 1
(``u_stream_in_1.entry_1[14]$_DFF_P_``). Adding the worst top drop to the
worst tile drop, whether or not they lie on one path, still passes: 11.78 mV
on VDD_FAB and 14.62 mV (2.09%) on VSS at 1.25 times the power. The top's
target check in the release run's own checks gives the same bound for VSS
(2.088%).

VSS now keeps the least margin. It returns the current of both supplies,
and its worst pin and the worst VDD_AON pin both lie in the strip along the
die's north edge, above ``u_tile_1``, where the stream units sit. That
strip is about 33 um north of the bump row over the north tiles, and the
nearest VSS bump (C4 of the hand-off bump map) is about 52 um from the
worst pin, so the strip's current crosses the M9 straps over the north row
of tiles.

The sign-off items read by the script:

.. code-block:: text

   fic_top VDD_AON: 1.3119% = 9.18 mV at u_stream_in_1.entry_1[14]$_DFF_P_ (116.343, 156.6), level limit 1.8%
   fic_top VDD_FAB: 1.0849% = 7.59 mV at u_tile_0 (41.121, 114.417), level limit 1.8%
   fic_top VSS: 1.4561% = 10.2 mV at rebuffer1908 (117.882, 155.79), level limit 1.8%
   fic_tile VDD: 0.262% = 1.83 mV at input2307 (27.297, 56.97), level limit 0.6%
   fic_tile VSS: 0.21414% = 1.5 mV at clkbuf_leaf_18_fab_clk (21.276, 3.78), level limit 0.6%

The table takes every drop from the voltage files of the runs
(``ir/NET.voltage.csv``), with the supply from the solver logs. The script
checks that each file's worst pin gives the report's figure within its
rounding, so the files and the report belong to the same run.

Drop maps
---------

.. image:: ../doc/images/ir_fic_top_VSS.png
   :width: 700
   :alt: VSS drop of the top, worst along the north strip above the second tile

.. image:: ../doc/images/ir_fic_tile_VDD.png
   :width: 560
   :alt: VDD drop of the tile, worst along its north and south edges

These pictures are generated: ``make analysis-ir-drop`` draws them with
``scripts/analysis_ir_drop.py`` from ``ir/VSS.voltage.csv`` of the top's
run (71,635 pins in 1.06 um bins) and ``ir/VDD.voltage.csv`` of the tile's
run (72,155 pins in 0.50 um bins), the worst net of each level, and copies
them to ``doc/images``. Each bin shows the worst pin in it, on a scale from
0 to the net's worst drop (10.19 mV and 1.83 mV). Grey bins hold no pin of
the net, which in the top's map are the eight tiles, and the dot at each
tile's centre is the one node that the top's run gives the tile. The
outline is the die from the level's DEF, and the cross marks the worst pin.
The top's map is redrawn by every release run. The one shown is from the
release run of d3b86f9 (release 1.4), whose worst VSS drop is 1.30%
(9.12 mV) at (117.8, 156.9) um, again on the north strip above the second
tile; the figures above are from the run that this record describes.

Not checked
-----------

- The top's run gives each tile one voltage, at one node of its grid, so
  the spread of a tile's current over its straps is in the tile's run
  only. The sum of the two is an estimate of the drop at a tile cell, not a
  flat solution of both grids.
- The drop is static. Dynamic drop and the decoupling that the channel fill
  gives are not analysed.
- Scaling by 1.25 assumes that the extra power is spread as the peak
  workload's is.

Seen to fail
------------

``make analyses-bad`` gives the script four bad inputs, made from the good
runs, and each was refused with its expected text: a line of the top's
VDD_AON voltage file with five fields (``line not understood``), the tile's
VSS voltage file removed (``no voltage file``), a top report whose DEF hash
differs from the present file (``rerun the sign-off first``), and a power
factor of 4 in place of 1.25, which takes every net over the limit (37.71,
36.73 and 40.77 mV, ``IR DROP FAIL``).

The last bad input had scaled the power by 2. On the gated top that gives
20.39 mV on VSS, still under the limit, so the analysis passed it and
``make analyses`` failed on its bad inputs. The factor was raised to 4
(commit bd68922), and ``make analyses-bad`` then passed on the same build.

Release 1.1
-----------

``make analysis-ir-drop`` ran again on the release run of fba0a18, whose
sign-off runs read fic_tile ``final.def`` sha256 cb4878b66423 (as in 1.0)
and fic_top ``final.def`` sha256 7301aef35155. The tile's drop is
unchanged; the top's drop fell with the repair buffers taken out:

======== ========= ========= ======== =========== ============ ======== ======
net      top worst top at    tile     end to end  x 1.25       margin   result
         mV        tiles mV  mV       at peak mV  mV (%)       mV
======== ========= ========= ======== =========== ============ ======== ======
VDD_FAB  7.59      7.59      1.83     9.43        11.78 (1.68) 9.22     pass
VDD_AON  8.40      -         -        8.40        10.49 (1.50) 10.51    pass
VSS      9.57      7.93      1.50     9.57        11.96 (1.71) 9.04     pass
======== ========= ========= ======== =========== ============ ======== ======

The worst end-to-end VSS path, the top's worst cell plus the tile's worst,
is 13.84 mV (1.98%) at 1.25 times the peak power, against 21 mV. The
committed drop maps are those of this run.
