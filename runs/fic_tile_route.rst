Tile route
==========

This run takes the tile from its clock tree (68.424 x 58.440 um, five word
tracks, about 13,000 cells) through global and detailed routing to the
final database, its GDS and the views for the top. Signals use M2 to M6 and
the clock M4 to M6, with 4 threads. Every stage is repeatable: a second run
of route and finish wrote the same DEF and SPEF. Two changes came out of
it, port buffers and a denser M5 grid.

Port buffers
------------

The top's first global route found 266 tile inputs over the slew limit on
the tile-to-tile links (worst ``s_word_in[64]`` at 296 ps against 254 ps).
The views from the clock tree showed the cause. Each in port fed its input
selects directly, so a link saw 21.4 fF of pins at the far end, and 605 of
the 896 out ports were driven by an INVx1 behind the out register. An INVx1
at SS takes about 260 ps to charge 26 fF.

The route stage now starts by buffering every input port (917 buffers,
kept as port buffers through the later repairs), and holds the outputs to
a slew limit of 40 ps at the constraints' 5.5 fF load. The limit is the
flow's own and does not reach the views or sign-off. Repair met it with
942 buffers on 899 nets. Sign-off's electrical check also wants a buffer at
every switching port, which the tile now has.

============================================ ============== ==============
figure (SS view)                             clock tree     routed
============================================ ============== ==============
``s_word_in[64]`` pin capacitance            21.4 fF        0.77 fF
``s_word_in[64]`` max transition             254 ps         320 ps
out port drivers                             INVx1 to INVx6 buffers
out port slew into 5.76 fF                   about 60 ps    22 ps
============================================ ============== ==============

Power grid
----------

With the stock grid (M5 straps every 5.4 um) the drop was estimated from
the bench's workload, simulated on the RTL and read onto the routed tile
(ports annotated, activity propagated inside). It came to 0.64% on VDD,
over the tile's share of 0.6%. The worst pins were the rows of input
buffers at the S and N edges, which switch with every random word and
draw their current along 2.7 um of M1 and M2 rail to the next via stack::

    input2703  VDD  M1  52.7040  1.3500  0.695535

Halving the M5 pitch to 2.7 um doubles the via stacks on every rail. The
change costs M5 tracks, which shows in the global route's adjusted
capacity, and repair at global route spent more SLVT that the detailed
repair gave back.

================================== ================= =================
figure                             M5 every 5.4 um   M5 every 2.7 um
================================== ================= =================
drop on VDD (estimate, TT)         0.64%             0.30%
drop on VSS (estimate, TT)         0.45%             0.24%
power of the workload (estimate)   8.55 mW           8.62 mW
over adjusted capacity, first GR   63 tracks         603 tracks
SLVT at global route / routed      19.8% / 18.2%     29.2% / 23.1%
setup at SS / hold at FF (flow)    +8.9 / +8.9 ps    +11.0 / +9.1 ps
wire length                        136,495 um        138,121 um
================================== ================= =================

A pitch of 3.6 um gave 0.43% with 3.3 ps of setup at SS, so the tile keeps
2.7 um. The SLVT share stays under the 28% limit once routed. Sign-off later
measured 0.262% on the workload (below).

Global route
------------

M2 carries the followpins and most of the pin access, so global routing
takes half of its capacity away (0.5), with 0.3 on M3 and 0.2 on M4 to M6.
The first global route left no overflow on real tracks::

    [INFO GRT-9010] 592 gcell edges exceed the adjusted capacity by 603 tracks; all have free tracks.
    5_1_global_route: wns_ps 10.4 tns_ps 0.0 hold_ps 7.5 hop_ps 28.6 cells 14913 slvt_share 0.292

Setup and hold were met at SS and FF, so detailed routing started after one
round of repair on the global routes (204 tracks over the adjusted
capacity, none over real tracks).

Detailed route and repair
-------------------------

The router closed in eight iterations and 9 seconds (3,599, 1,848, 1,081,
739, 387, 2 and then 0 violations). Repair on extracted wires added 174
hold buffers in one round, and the reroute after it ended with no
violation. ASAP7's LEF has no antenna rules.

=================================== ============
figure                              routed
=================================== ============
wire length                         138,121 um
on M2, M3, M4, M5, M6               24,873, 36,704, 30,824, 24,805, 21,193 um
vias                                211,642
router violations (final check)     0
cells (fill and taps aside)         15,216
utilization                         57.7%
SLVT share                          23.1%
=================================== ============

Timing
------

The flow's figures come from its own extraction, read for every corner.
Sign-off's come from its extraction of the same DEF.

========= ========== ========== ============== ==============
corner    flow setup flow hold  sign-off setup sign-off hold
========= ========== ========== ============== ==============
SS        +11.0 ps   +20.6 ps   +22.5 ps       +19.9 ps
TT        +46.6 ps   +14.1 ps   +55.3 ps       +13.4 ps
FF        +67.4 ps   +9.1 ps    +75.2 ps       +8.9 ps
========= ========== ========== ============== ==============

Hold was repaired with the 8 ps margin of the flow's settings, which leaves
room for the 4 to 6 ps that flat timing through the top takes off hold
inside a block. Setup at SS is bound by the hop (``s_word_in[37]`` into S
word track 3, bit 24) and by out register to port paths
(``s_word_out[125]``, +23.3 ps).

Views
-----

The views are written from the final database and its SPEF, one corner a
session, from copies of the constraints without ``set_driving_cell`` and
without derates. The FF view has the fast clock-to-output (123.1 ps at the
smallest load and slew on ``s_word_out[64]``, against 207.4 ps at SS). ASAP7
has one set of extraction rules, so one SPEF serves every corner.

Stage times
-----------

========================= ==========
stage                     wall time
========================= ==========
route (5_2_route)         26 s
finish                    3 s
GDS merge                 23 s
views, three corners      111 s
picture                   5 s
========================= ==========

Sign-off on the workload
------------------------

Once the bench ran on the final netlist, sign-off measured the drop with
the workload's own activity on every pin:

=============================== ============ ============
figure                          estimate     sign-off
=============================== ============ ============
power at TT                     8.62 mW      10.88 mW
drop on VDD                     0.30%        0.262%
drop on VSS                     0.24%        0.214%
=============================== ============ ============

The worst VDD pin is again an input buffer at the N edge (``input2307`` at
27.3, 57.0 um).
