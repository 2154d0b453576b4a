ECO stage in rounds, on the bad tile
====================================

The own check ``make eco-tile-bad`` builds a bad routed tile from the good
one (``tests/cases/eco_misses.tcl``): three BUFx2 cells before the endpoint
of the worst register path at SS, and the longest chain of hold buffers
taken out before another register. The ECO stage (``flow/lib/eco.tcl``)
must then repair both misses and route the repair clean. In the release
run of the candidate c089fc9 the check failed: the stage left setup at
-11.8 ps at SS, from -49.2 ps, while hold was repaired to +9.6 ps at FF.

Cause
-----

We printed the worst setup after each step of that stage on the same bad
tile (the 5_2_route database that the release run of c089fc9 left in its
``eco_work/tile_bad`` folder):

========================== ==================
step                       worst setup at SS
========================== ==================
before repair (extracted)  -49.2 ps
after setup repair         -6.2 ps
after hold repair          -6.2 ps
after legalization         -6.2 ps
after detailed route       -6.2 ps
after extraction           -11.8 ps
========================== ==================

Two things left the miss. The setup repair on the routed database made
only small changes of a few cells and stopped at -6.2 ps: it resized 71
cells and never took out the three inserted buffers. And the repair timed
the nets of its resized cells on their old extracted wires: the new route,
extracted, read 5.6 ps slower. The stage ran one round, so nothing saw
the second figure.

Trials
------

Each trial ran the stage on a copy of that bad database, at four
threads.

=================================== ==================== ===========================
stage                               setup at SS by round result
=================================== ==================== ===========================
one round, as in c089fc9            -11.8                missed
one round, setup margin 10 ps       -11.8                missed (the repair stopped
                                                         at -6.2 ps as before)
one round, the router's price of    -12.5                missed
period over area raised to 20
one round, buffer removal named     -11.8                missed (no buffer taken
among the setup moves                                    out)
up to 3 rounds, no margin           -11.8, -3.4, -0.4    missed
up to 6 rounds, no margin           -11.8, -3.4, -0.4,   failed: the fifth round's
                                    -0.6                 route left 26 nets open
                                                         and extraction refused it
up to 3 rounds, setup margin 10 ps  -11.8, +9.2          met after 2 rounds
=================================== ==================== ===========================

The stage now runs rounds of repair, legalization, reroute and extraction
until nothing is left to repair, at most three. Each round starts from the
last extraction, so that its repair sees the wires that the previous
round's route made. Each setup repair aims 10 ps past zero, about 1% of
the tile's period, which covers the 5.6 ps by which the first round's
estimate read faster than its extraction; a setup repair still starts
only where setup misses zero, and a hold repair only where hold misses
the level's margin. The stage's report gives the rounds.

Result
------

``make eco-tile-bad`` on the working build of c089fc9 with the new stage
(44 s at four threads):

::

    ECO: repair of setup, hold, 172 cells inserted, 287 resized, 4 moved, 0 removed, 1014 nets rerouted
    figure                         before      after
    setup_ss_ps                     -49.2        9.2
    hold_ff_ps                       -9.7        9.6
    setup_endpoints                     1          0
    hold_endpoints                      1          0
    rounds                              2
    router_markers                      0
    antenna_violations                  0
    the ECO repaired the bad tile and routed it clean

The good tile has nothing to repair at its ECO stage, so the stage runs
no round there: rebuilt with the new stage, its ``5_3_eco.def`` and
``final.def`` (md5 9fe7cf00eaec) and its DEF, LEF and Liberty views are
the same bytes as before. The top's ECO stage repairs hold in one round
and stops when hold meets its margin.

Weaknesses
----------

- The rounds repair a bad tile that misses by about 5% of the period. A
  larger miss is not tried. At the top, two trial builds with a lower hold
  margin at the tree stage took two rounds of hold repair in the ECO stage
  and ended with +10.1 and +10.7 ps of hold at FF (spare cell record,
  "Hold margin of the tree stage").
- Six rounds without a margin ended with open nets after the fifth
  reroute. The stage stops at three rounds, and the extraction refuses a
  layout with open nets, so such a run fails rather than passes; the cause
  of the open nets was not looked into.
- The 167 hold cells of the first round answer one endpoint that missed
  hold by 9.7 ps: the hold repair pads every endpoint under the level's
  8 ps margin, as in the flow's own stages.
