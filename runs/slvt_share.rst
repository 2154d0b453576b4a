SLVT share of the tile at two points of the flow
================================================

The README gave the tile's SLVT share twice for each release, from two
places in the flow, without saying which was which, and one of the figures
had no run record behind it. The two points measure different things:

- After the clock tree, the target check (``make check-targets-tile``)
  counts the SLVT cells among the tile's logic cells of ``4_cts.odb``, the
  database whose placed utilization the 52% target also reads.
- At the end of the flow, the final stage's report counts the SLVT cells
  among the logic cells of ``final.odb``, after the repair at global route,
  the detailed route and the ECO stage.

================ ======================== ===========================================
release          after the clock tree     end of the flow
================ ======================== ===========================================
1.1 (fba0a18)    19.4%, target check      23.1%, tile route record (15,216 cells)
1.2 (61455a7)    23.7%, target check      24.8%, final stage report (3,804 of
                 (12,962 cells)           15,312 cells)
1.3 (448b05c)    23.7%, target check      24.8%, final stage report; the tile of
                                          1.2, byte for byte
================ ======================== ===========================================

The 1.2 figures are from the release run of 61455a7: the target check's
``tile.figures`` and the line ``6_final: ... slvt_cells 3804 slvt_share
0.248`` of the flow's log. The 1.1 end-of-flow figure is the table of the
tile route record (``runs/fic_tile_route.rst``); the release run of
fba0a18 left no log of it on this machine.

The 28% limit is held by the target check to the figure after the clock
tree, where it fails a build. The end-of-flow figure of 24.8% is also
under 28%, but no check fails on it; repair after the tree added 2.5
points in release 1.2.
