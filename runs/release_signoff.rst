Release sign-off run
====================

``make signoff`` ran on a clean checkout of commit 6002560, with an empty
build folder and both sign-off runs recording their figures. It rebuilt
the tile and the top from the RTL to GDS, wrote both levels' views, ran the
whole sign-off of each level in the func, off and shift modes at SS, TT
and FF, and then the 17 own checks with their bad inputs::

    === tile-signoff passed in 904 s
    SIGNOFF PASS fic_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    === top-signoff passed in 1365 s
    SIGNOFF PASS fic_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    24 passed, 0 failed

The rebuilt stages matched the working tree's byte for byte (netlists, DEF
files and SPEF of both levels, and the top's Liberty views), and the
recorded figures equal those of the earlier whole runs, so
``runs/signoff.csv`` did not change. An earlier run of the same kind on
commit d6885d5, before the top's views joined ``make signoff``, gave the
same verdicts and figures with 23 of 23 targets.

=================================== ============ ============ ============
figure                              fic_tile     fic_top      limit
=================================== ============ ============ ============
setup slack, worst (func SS)        +22.5 ps     +53.8 ps     0
hold slack, worst (FF)              +8.9 ps      +7.8 ps      0
shift setup slack (SS)              +4541 ps     +268.4 ps    0
clock skew at registers             13.5 ps      11.9 ps
port registers from the mean        5.2 ps       8.2 ps       30 ps
clock slew                          28.9 ps      27.8 ps      60 ps
static drop                         0.26%        1.67%        0.6%, 1.8%
placed cells                        15,216       20,630
die                                 68.424 x     316.656 x
                                    58.440 um    157.140 um
power at the workload               10.9 mW      99.6 mW
line and branch coverage            100%, 100%   99.6%, 99.3% 90%
mutants caught, control mutants     100%, 100%   96.7%, 95%
=================================== ============ ============ ============

The top's drop by net, each at its worst point::

    drop/VDD_AON 1.6686 % (at most 1.8), 11.7 mV at clkbuf_4_2_0_fab_clk_root4165 (234.36, 139.86)
    drop/VDD_FAB 1.0849 % (at most 1.8), 7.59 mV at u_tile_0 (41.121, 114.417)
    drop/VSS 1.5114 % (at most 1.8), 10.6 mV at clkbuf_4_2_0_fab_clk_root4165 (234.36, 139.59)

Not checked or left out
-----------------------

- lock: the clean checkout had no lock folder beside it, so the run
  compared nothing (N/A). In the working tree ``signoff lock`` and the
  lock check of both configurations pass.
- The top is timed on the tile's Liberty views, not flat. Flat timing is
  an own check (``own_checks``), which passed in this run.
- The deck ran on 103 of the top's 512 windows of 10 um, as sign-off
  samples them, and the top's LVS traced the tile only to its pins.
- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the
  scan outputs out. The scan shift simulation covers the chains.
- Two mutants of the top survive in the control bridge's capture
  conditions, which change nothing while the requester holds its fields.
