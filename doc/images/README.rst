Pictures
========

These pictures are generated files, committed from the release run of
release 1.2 (commit 61455a7):

================================ ==========================================================
file                             generator
================================ ==========================================================
``fic_top.png``                  ``make top-picture`` (``flow/lib/picture.tcl`` on the
                                 top's final DEF)
``fic_tile.png``                 ``make tile-picture`` (``flow/lib/picture.tcl`` on the
                                 tile's final DEF)
``ir_fic_tile_VDD.png``          ``make analysis-ir-drop`` (``scripts/analysis_ir_drop.py``
                                 on the tile's sign-off drop map of VDD)
``ir_fic_top_VSS.png``           ``make analysis-ir-drop`` (``scripts/analysis_ir_drop.py``
                                 on the top's sign-off drop map of VSS)
================================ ==========================================================
