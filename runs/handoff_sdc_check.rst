Hand-off SDC check
==================

The hand-off folder gives the chip team each level's constraints for the
func, off and shift modes as plain SDC. ``make handoff`` reads our
constraints for the mode on the level's final database, with the SS and FF
libraries loaded, and writes them back with ``write_sdc``. The port budgets,
the scan bit loops and the procedure that picks the reference register all come
out as plain commands, and a lint refuses the file if a ``source`` line, a
Tcl variable or Tcl control is left.

``make handoff-sdc-check`` then times every level and mode twice in the same
kind of layout session, once under our constraints and once under the plain
SDC. The constraints are read before the parasitics, as ``load_stage`` does,
and the SS and FF parasitics follow (the tile's one SPEF at both corners).
The check compares the worst setup slack at SS and the worst hold slack at
FF, and fails on a difference above 0.1 ps.

All figures here are from the release run (commit 1574866), which built the
hand-off folder and ran the check after its sign-off and analyses. It read
the tile's ``final.odb`` (sha256 7599f74f2ed1...) with
``spef/fic_tile.spef`` (0281e462e416...), and the top's ``final.odb``
(4f64d072a714...) with ``final_ss.spef`` (73caeeb62a97...) and
``final_ff.spef`` (390e273c5655...). The hand-off manifest names the
commit ``1574866...-dirty``, because the checkout then held the drop
analysis's fixed make rules (commit bd68922) and files that the run itself
had written before (the sign-off table and the two drop maps). None of
them goes into a hand-off file.

Result
------

The lint passed all six files, with 5532 constraints in each of the tile's
and 3070 to 3071 in each of the top's. All six pairs agree to the last
digit printed, in ps:

======== ====== ================= =============== ================ ============== ============
level    mode   setup SS sign-off setup SS plain  hold FF sign-off hold FF plain  largest diff
======== ====== ================= =============== ================ ============== ============
fic_tile func   10.9519           10.9519         9.1269           9.1269         0.0000
fic_tile off    10.9519           10.9519         9.1269           9.1269         0.0000
fic_tile shift  4537.5811         4537.5811       9.1269           9.1269         0.0000
fic_top  func   30.0121           30.0121         8.9855           8.9855         0.0000
fic_top  off    31.3673           31.3673         8.9855           8.9855         0.0000
fic_top  shift  335.7155          335.7155        8.9855           8.9855         0.0000
======== ====== ================= =============== ================ ============== ============

The tile's off constraints are its func constraints, so those two files are
the same (one hash in the manifest). These are the slacks of our layout
session, not sign-off's figures.

Driving cells
-------------

``write_sdc`` names the library of each driving cell, and with the SS
libraries read first that is an SS library, which a session with the FF
libraries alone cannot find. The hand-off script takes ``-library`` off
those lines, so the cell is found by name at every corner, as in our
constraints. None of the six hand-off files holds a ``-library`` option,
and the hold column above is timed at FF with those lines.

Not checked
-----------

- Only the worst setup at SS and the worst hold at FF are compared, not
  every endpoint and not the TT corner.
- The sign-off command was not run on the plain SDC, and no other timer
  read it in the release run.
- The lint's bad inputs did not run in the release run. ``make
  handoff-sdc-check-bad``, which raises one input delay of the tile's plain
  func SDC by 1,000 ps, ran on the release run's files after it and was
  refused as it must be (``SDC CHECK FAIL: fic_tile func setup differs by
  975.1023 ps``).
- A session with the FF libraries alone was not run on the hand-off files.

Release 1.1
-----------

The release run of fba0a18 built the hand-off folder and ran the check
again, on the tile's ``final.odb`` (7599f74f2ed1..., as in 1.0) with
``spef/fic_tile.spef`` (0281e462e416...) and the top's ``final.odb``
(7359bd3243ce...) with ``final_ss.spef`` (9786536f9882...) and
``final_ff.spef`` (8b8b4c6ec51d...). The manifest names the commit
``fba0a18...-dirty`` for the same reason as in 1.0: the checkout held the
recorded figures and pictures that the run had written. The lint passed
all six files (5532 constraints in each of the tile's, 3070 to 3071 in the
top's), and all six pairs agree, in ps:

======== ====== ================= =============== ================ ============== ============
level    mode   setup SS sign-off setup SS plain  hold FF sign-off hold FF plain  largest diff
======== ====== ================= =============== ================ ============== ============
fic_tile func   10.9519           10.9519         9.1269           9.1269         0.0000
fic_tile off    10.9519           10.9519         9.1269           9.1269         0.0000
fic_tile shift  4537.5811         4537.5811       9.1269           9.1269         0.0000
fic_top  func   41.6025           41.6025         12.1058          12.1058        0.0000
fic_top  off    44.0734           44.0734         12.1058          12.1058        0.0000
fic_top  shift  339.5543          339.5543        12.1058          12.1058        0.0000
======== ====== ================= =============== ================ ============== ============

The bad input of the check did not run in this release run. ``make
handoff-sdc-check-bad`` ran on its files after it and was refused as it
must be (``SDC CHECK FAIL: fic_tile func setup differs by 975.1023 ps``).
