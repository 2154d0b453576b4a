Hand-off SDC check
==================

The hand-off folder gives the chip team each level's constraints for the
func, off and shift modes as plain SDC. ``make handoff`` reads our
constraints for the mode on the level's final database, with the SS and FF
libraries loaded, and writes them back with ``write_sdc``. The port budgets,
the scan bit loops and the helper that picks the reference register all come
out as plain commands, and a lint refuses the file if a ``source`` line, a
Tcl variable or Tcl control is left.

``make handoff-sdc-check`` then times every level and mode twice in the same
kind of layout session, once under our constraints and once under the plain
SDC. The constraints are read before the parasitics, as ``load_stage`` does,
and the SS and FF parasitics follow (the tile's one SPEF at both corners).
The check compares the worst setup slack at SS and the worst hold slack at
FF, and fails on a difference above 0.1 ps.

The run used commit 0d6e50b with a changed working tree, the tile's
``final.odb`` (sha256 7599f74f2ed1...) with ``spef/fic_tile.spef``
(0281e462e416...), and the top's ``final.odb`` (9e3859f9eb1e...) with
``final_ss.spef`` (11b9193e74f7...) and ``final_ff.spef`` (1ff32386989c...).

Result
------

All six pairs agree to the last digit printed, in ps:

======== ====== ================= =============== ================ ============== ============
level    mode   setup SS sign-off setup SS plain  hold FF sign-off hold FF plain  largest diff
======== ====== ================= =============== ================ ============== ============
fic_tile func   10.9519           10.9519         9.1269           9.1269         0.0000
fic_tile off    10.9519           10.9519         9.1269           9.1269         0.0000
fic_tile shift  4537.5811         4537.5811       9.1269           9.1269         0.0000
fic_top  func   50.0223           50.0223         8.4089           8.4089         0.0000
fic_top  off    50.0588           50.0588         8.4089           8.4089         0.0000
fic_top  shift  252.2346          252.2346        8.4089           8.4089         0.0000
======== ====== ================= =============== ================ ============== ============

The tile's off constraints are its func constraints, so those two files are
the same. These are the slacks of our layout session, not sign-off's figures.

Driving cells
-------------

``write_sdc`` names the library of each driving cell, and with the SS
libraries read first that is ``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``. A
session with the FF libraries alone stops on it::

    Error 115: tile_func.sdc line 4597, library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.

The hand-off script takes ``-library`` off those lines, so the cell is found
by name at every corner, as in our constraints. The hold column above is
timed at FF with the changed lines.

Bad input
---------

``make handoff-sdc-check-bad`` copies the tile's plain func SDC with the
``-max`` input delay of ``s_word_in[64]`` raised by 1,000 ps and runs the
check on it through ``HANDOFF_PLAIN_fic_tile_func``. The check failed as it
must::

    < set_input_delay 235.0000 -clock [get_clocks {fab_clk}] -ma
    > set_input_delay 1235.0000 -clock [get_clocks {fab_clk}] -m
    fic_tile  func            10.9519       -964.1504            9.1269         9.1269      975.1023
    SDC CHECK FAIL: fic_tile func setup differs by 975.1023 ps
    refused as expected: the changed input delay

The lint refused our own ``constraints/fic_top`` files (46 faults, such as
``'source' is Tcl, not a constraint``), and a plain SDC with a ``source``
line and a ``set_load $output_load`` line appended.

Outside the layout session
--------------------------

The tile's plain func SDC was also read once in OpenSTA alone, with the
hand-off netlist, the SS Liberty files and the SS SPEF and no script of
ours. It read without errors and gave +15.4 ps setup at SS. Our constraints
in the same OpenSTA session give +19.2 ps, because the helper there picks
another reference register (``cfg_index[2]`` in place of
``g_word_out_frame[0].u_frame.fields[0]``), and an SDC written from that
session gives +19.2 ps again. The plain SDC keeps the register that our
layout session picks, so in another timer the port paths can shift by a few
ps against our own constraints. On the same plain SDC the layout session
gives 10.9 ps and OpenSTA 15.4 ps. That gap between the two timers was not
looked into.

Not checked
-----------

Only the worst setup at SS and the worst hold at FF are compared, not every
endpoint and not the TT corner. The sign-off command was not run on the
plain SDC. The OpenSTA reading was made for the tile's func mode alone.
