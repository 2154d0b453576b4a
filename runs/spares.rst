Spare cells at both levels
==========================

Release 1.1 had no spare cells, so any fix after tape-out would have needed
new base layers. Both levels now carry groups of 14 spares (the mix and its
reasons are in the plan, section "Spare cells"). The groups are inserted
after the timing-driven global placement of the 3_3_place stage, at fixed
places given in each level's settings, and legalized with the rest of the
cells. Every input is tied to the group's tie-high or tie-low cell, and the
outputs are open.

Placement of the groups
-----------------------

The tile has a grid of four by three groups over its rows, with centres
16.6 um apart across and 18.7 um up. At the top the groups go where the
flops are: five along the north strip above the tiles, three on the spine,
and two at the south edge. A first run with nine groups left two bus reset
synchronizers on the bottom rows (x = 199 and 235 um) 77.6 um from the
nearest group, since placement puts them anywhere between x = 150 and
235 um. A second group on the bottom rows fixed that.

``make spare-report-tile`` and ``make spare-report-top`` read the final
database, count the spares, find each group's place and check that every
group is complete and every input is tied. They also measure the farthest
distance from any flop of the level to the nearest complete group::

    fic_tile  groups 12  spare_cells 168  farthest_flop_to_group_um 11.88  limit_um 20.0
    fic_top   groups 10  spare_cells 140  farthest_flop_to_group_um 30.03  limit_um 40.0

``make spare-report-bad`` makes a copy of the routed tile with group g05
removed, g02 short of its XOR2 and an open input on g07's NAND2, and holds
the good tile to a 5 um reach. The report refuses all four.

Counts
------

The figures are from the final databases of the build of commit c089fc9.
The release run of 61455a7 (release 1.2) rebuilt both final DEFs with the
same bytes (tile md5 9fe7cf00eaec, top md5 d4047a27d211), so they hold for
release 1.2.

=================================== =============== ===============
figure                              fic_tile        fic_top
=================================== =============== ===============
groups                              12              10
spare cells                         168             140
spare cell area                     15.05 um2       12.54 um2
placed cells with spares            15,312          12,262
placed cells without spares         15,144          12,122
share of placed cells               1.11%           1.15%
share of placed cell area           0.71%           0.51%
farthest flop from a group          11.88 um        30.03 um
=================================== =============== ===============

The tile's utilization target check gives 0.524 with spares and 0.520
without them, against the target of 0.52 with a tolerance of 0.03.

How the flow treats them
------------------------

Gates, ties and the two tie nets of each group are dont_touch from the
start. Without the nets held, repair buffered the tie fanout. The flops get
dont_touch at the end of the clock tree stage, because a dont_touch flop
stops the tree builder. Their clock pins are tied low, so the tree never
reaches them. The buffer pruning skips every ``spare_*`` cell, and the ECO
stage stops with an error if a repair moves, resizes or removes one. The
own checks count spares apart: the scan check and the scan length script
do not take a spare flop for a chain fault, the CI check does not count its
tied clock pin as an unconstrained endpoint, and the repair classes never
count a spare as a repair cell. In both final databases every spare is
present with its master, its inputs tied and dont_touch set.

The tile's spares are on VDD and VSS, which the top connects to VDD_FAB.
The top's are on VDD_AON and VSS, and the isolation check passed on the
final top netlist.

The tile before and after
-------------------------

The tile changes by its spares and by the repair that the new placement
needs. The synthesis netlist is the same (11,711 cells), and all 1,807
flops keep their names. Cell types of the final tile, from the flow's
cell report:

=================================== ============ ============
cell type                           release 1.1  with spares
=================================== ============ ============
sequential (spare flops included)   1,807        1,819
multi-input combinational           8,245        8,345
inverters                           1,660        1,681
buffers                             4            16
tie cells                           0            24
timing repair buffers               2,917        2,887
timing repair inverters             438          395
clock buffers                       107          107
clock gates                         38           38
=================================== ============ ============

The spares account for 12 flops, 96 gates, 12 buffers, 24 inverters and
24 ties. The rest of the differences are repair: the same synthesized
cells are placed a little differently around the groups, and 851 of them
end in another size.

=================================== ============ ============
timing of the tile                  release 1.1  with spares
=================================== ============ ============
setup slack, func SS (sign-off)     +22.5 ps     +23.0 ps
hold slack, FF (sign-off)           +8.9 ps      +8.7 ps
setup slack, SS (flow, extracted)   +11.0 ps     +8.6 ps
hold slack, FF (flow, extracted)    +9.1 ps      +9.0 ps
=================================== ============ ============

The sign-off figures of release 1.1 are from its release run, and those
with spares from ``make tile-signoff`` on the build of commit c089fc9
(SIGNOFF PASS, 28 passed); the release run of 61455a7 gave the same
+23.0 ps and +8.7 ps.

The top
-------

At the top the groups and the new scan order (record "Top scan order by
clock branch and place") came in together. The timing repair buffers of
the top rose from 2,458 to 2,781. Trials on the spare top showed how
strongly that count follows small changes of placement, each with
everything else held:

=============================================== ==================
top, flow cell report after the ECO stage       repair buffers
=============================================== ==================
release 1.1                                     2,458
spares, leaf order, the tile's new views        2,970
spares, leaf order, the tile views of 1.1       2,905
spares, one spine group moved to x = 140 um     3,497
spares and the order by clock branch and place  2,781
=============================================== ==================

Nearly all of the rise is hold repair at the tree, global route and ECO
stages (227 hold cells inserted by the ECO after routing, against 131 in
release 1.1). No placement of the groups that we tried brought the count
back to 2,458, and the target stays listed in the pending list.

Hold margin of the tree stage
-----------------------------

The repair classes of release 1.2 show 72 hold buffers that the tree
stage put on the data outputs of stream out units 2 and 3, which keep 31
to 36 ps of hold slack on the routed wires. At the tree stage, on
placement estimates, ``stream_out2_data[17]`` read 2.8 ps of hold slack
without its buffer, against the level's 8 ps margin; its output delay
counts from the clock at a register of stream out unit 1, which arrived
40 ps after the launch there and 33 ps after it on the routed tree. The
tree stage's margin was the lead. Three trials on the build of 61455a7,
each rerunning the top from its tree stage with only the tree stage's
hold repair changed (the global route and ECO stages kept the 8 ps
margin). The trials edited a copy of ``flow/lib/cts.tcl`` so that, for
the top alone, ``repair_hold`` ran with the level's margin set to 4 or
0 ps, or did not run; that edit is not committed. Each took about three
minutes at four threads:

=============================================== ============ ============ =========== ===========
tree stage's hold repair                        tree stage   global route repair       setup SS,
                                                hold buffers hold buffers buffers      hold FF
                                                                          (ECO added)  (flow)
=============================================== ============ ============ =========== ===========
margin 8 ps (release 1.2)                       543          297          2,781 (227) +40.7, +11.4
margin 4 ps                                     528          300          2,803 (258) +37.9, +10.7
margin 0 ps                                     543          301          2,843 (287) +37.2, +10.1
none                                            0            1,137        3,100 (103) +43.7, +9.0
=============================================== ============ ============ =========== ===========

With margins of 4 and 0 ps the ECO stage repaired hold in two rounds
(213 and 45 cells, 238 and 49 cells). The tree stage found 299 endpoints missing hold at a margin of 0, by up
to 65.7 ps (``u_stream_in_2.entry_1[29]``, an input port path), so most
of its buffers answer real misses, and a lower margin there only moves
repair to later stages, where it costs more. The margin stays at 8 ps, and
the figures of the flow's own timing on the final extraction are those
of the ECO stage's report.


Capacity after the change of release 1.3
----------------------------------------

Each group has one spare flop, so a change that needs a synchronizer or a
register field draws flops from several groups. The spare report now gives
how far the second and third nearest spare flops lie from any flop, and,
once a change has taken spares, how far the nearest complete group lies.
The figures below are from ``make spare-report-tile`` and
``make spare-report-top`` in the release run of 448b05c (the top with the
change's record), and the base column is the same report on release
1.2's top, run without a record:

======================================== =============== =============== ===============
figure                                   tile            top, base       top, 1.3
======================================== =============== =============== ===============
spare flops                              12              10              9
spares used by a change                  0               0               10
farthest flop to a group                 11.88 um        30.03 um        30.03 um
farthest flop to a complete group        11.88 um        30.03 um        45.64 um
farthest flop to its 2nd spare flop      22.40 um        79.46 um        84.79 um
farthest flop to its 3rd spare flop      28.04 um        125.95 um       125.95 um
======================================== =============== =============== ===============

At the top a two-flop change (a synchronizer, say) can reach any flop
within 85 um, and a three-flop field within 126 um, which is more than a
third of the die's width. Group g06 is incomplete after release 1.3, and
the flop farthest from a complete group is
``u_power_ctrl.hold_count[4]`` at 45.64 um from g05, over the 40 um for
which the groups were placed. The report holds the 40 um reach to groups
that are complete or used by a change, since g06 still holds an XOR2, an
XNOR2 and its ties. Only a base-layer release can add spares or change the
mix; a metal-only release cannot.
