Slew limit of the buffer pruning
================================

At global route the top takes out each buffer of the slew and wire-length
repairs on trial. A buffer stays out where the loads of its net read at most
``prune_slew`` (200 ps) at SS on the global route's estimate and the paths
through it keep their margins. The cells' own limit, which sign-off holds, is
320 ps. Finding R1.1-2 of the release 1.1 review noted that nothing backed
the 200 ps. This record measures how far the slew at the loads of every
pruned net moves from that estimate to the extracted wires of the finished
layout, and checks that the limit leaves enough room for it.

All figures are from the release 1.1 run of commit fba0a18, read in place
from its build (top ``5_1_grt.v`` sha256 240bfbc2d90e, ``final.def``
7301aef35155, ``final_ss.spef`` 9786536f9882). Its stage log reports::

    Buffer pruning: 2736 of 3125 electrical repair buffers taken out

Cause
-----

The estimate puts a net's parasitics on its global route with the kit's
extraction rules. The detailed route then picks the tracks, layers and vias,
and the router can detour round other nets. A net that sits just under
200 ps on the estimate can therefore end higher on the extracted wires, and
the 200 ps had been set with no figure for that shift.

Method
------

``make analysis-prune-slew`` runs ``scripts/analysis_prune_slew.tcl`` in
three router sessions and ``scripts/analysis_prune_slew.py`` on their
tables. For this record it was run with ``TOP_BUILD`` and ``TILE_BUILD``
set to the release build.

The stage log stops naming removed buffers at the router's message limit,
and 546 of the pruned buffers were added by the same stage's repair, so no
saved netlist holds them. We therefore run the global route stage again
from the build's ``4_cts.odb`` and note each buffer that the trials take
out, with its nets. The replay gives the build's ``5_1_grt.v`` to the byte
and prunes the same 2,736 of 3,125 buffers, and the analysis stops if
either differs. The 2,190 buffers of ``4_cts.v`` that are missing from
``5_1_grt.v`` are all on the replay's list. Where a later trial took out
the buffer in front of a pruned one, the two nets merged again, and the
net is counted once under its final name. That gives 2,065 pruned nets
with 9,858 loads.

For each load we read the worst slew at SS, with the func constraints and
propagated clocks, in three readings.

======= ================================ ==========================================
read    database                         parasitics
======= ================================ ==========================================
(a)     ``5_1_grt.odb``                  global route estimate, made anew
(s)     the replay, at the stage's end   global route estimate of the stage itself
(b)     ``final.odb``                    ``final_ss.spef``, the final extraction
======= ================================ ==========================================

Reading (a) is the saved database, the one every later step starts from.
Reading (s) is the session that pruned, with the routes it held in memory,
and it reads the worse of SS and FF as the trials do. The two differ at
some loads, from -30.3 to +57.0 ps (median +0.2 ps, 1,173 loads by more
than 5 ps). We did not trace the cause. The likely one is that the global
routes are rebuilt a little differently from the saved database. We give
the shift from both.

In (b) a load is read on whatever net it sits on by then. No pruned net is
a tile link, so all of them have a global route in (a).

The ECO after detailed routing inserted 131 hold cells and resized 5. On
42 pruned nets it put a hold cell in front of some loads (243 loads in
all). Those loads are now driven by the hold cell, so their shift belongs
to the ECO and not to the estimate. They are shown in a row of their own
and kept out of the verdict. No pruned net lost its driver or had it
resized, and no load left the design.

Result
------

Shift of the slew at the loads, in ps:

========================= ===== ===== ====== ====== ==== ===== ===== ========= =======
nets                      nets  loads min    median p90  p99   max   max (a/s) max (b)
========================= ===== ===== ====== ====== ==== ===== ===== ========= =======
left alone by ECO, (b-a)  2,023 9,615 -64.9  -2.1   +1.9 +14.7 +41.9 233.8     240.0
loads moved by ECO, (b-a) 42    243   -131.0 -5.7   -1.7 +1.0  +5.9  154.0     145.1
all, (b-a)                2,065 9,858 -131.0 -2.2   +1.9 +14.6 +41.9 233.8     240.0
left alone by ECO, (b-s)  2,023 9,615 -54.9  -1.6   +2.5 +19.4 +59.7 224.8     240.0
========================= ===== ===== ====== ====== ==== ===== ===== ========= =======

The extraction reads a little less than the estimate on most loads. The
high end grows with the slew, on the nets that the ECO left alone:

============= ====== ======= ======= ===========
(a), ps       loads  median  max     max, % of (a)
============= ====== ======= ======= ===========
0 to 50       159    -0.8    +4.8    12.1
50 to 100     4,397  -1.0    +22.2   28.6
100 to 150    3,686  -3.8    +37.1   31.6
150 to 200    1,221  -4.4    +41.9   24.6
200 to 250    152    -6.4    +12.2   5.8
============= ====== ======= ======= ===========

The worst shift from (a) is at ``u_bus_pipe.stage_2[197]$_DFF_P_/D``,
driven by a NOR2x1, from 169.9 to 211.8 ps. From (s) it is at
``u_tile_4/cfg_addr[5]``, from 154.1 to 213.8 ps (+38.7%), and the largest
relative shift from (s) is +40.2% at ``u_tile_1/cfg_addr[5]``. The worst
slew on the extracted wires is 240.0 ps at ``u_tile_3/cfg_data[0]``
(230.6 ps in (a)), 80 ps under the limit. The analysis ends with::

    worst extracted slew 240.0 ps at u_tile_3/cfg_data[0] (unchanged), limit 320 ps
    worst shift 59.7 ps on 233.8 ps: 293.5 ps against 320 ps
    PRUNE SLEW KEEP 200 ps

Note that the stage ends with loads above 200 ps on its own estimate, 127
loads on 19 nets in (s) (up to 224.8 ps) and 152 on 27 nets in (a) (up to
233.8 ps). Each trial reads the slew when it runs, and later trials
upstream and the incremental route move it afterwards. The check
therefore adds the worst shift of either reading to the largest of
200 ps and the worst estimate of either reading.

Conclusion
----------

The 200 ps limit stays. The worst shift of +59.7 ps on the highest
estimate that the stage left (233.8 ps) gives 293.5 ps, 26.5 ps under the
320 ps limit, and the largest relative shift (+40.2%) on 200 ps gives
280 ps. The headroom does not carry a higher limit, because this build has
no load above 234 ps on the estimate, and the trial at 250 ps (F3 in the
record of the top's timing repair buffers) left one slew miss on the
routed wires.

``make analysis-prune-slew-bad`` shows both refusals. A slew session on a
database that is not there stops with ``no database ...``, and a replay
table with no rows stops the figures with ``no pruned nets``.

Release 1.2
-----------

``make analyses`` ran the study on the build of the release run of 61455a7,
whose top carries spares and the scan order by clock branch and place::

    Pruned buffers 2336 on 1812 nets, prune_slew 200 ps, limit 320 ps, SS
    nets                    nets  loads     min  median     p90     p99     max  est max  ext max
    unchanged               1774   8365   -66.0    -1.9     2.2    17.5    48.3    249.4    253.1
    ECO: loads moved          38    528  -128.0   -15.6    -2.8    -0.8    -0.7    149.9    132.8
    all                     1812   8893  -128.0    -2.2     2.0    16.4    48.3    249.4    253.1
    unchanged, from stage   1774   8365   -50.3    -1.5     2.9    21.3    68.0    241.5    253.1
    worst extracted slew 253.1 ps at u_tile_0/cfg_data[17] (unchanged), limit 320 ps
    worst shift 68.0 ps on 249.4 ps: 317.4 ps against 320 ps
    PRUNE SLEW KEEP 200 ps

The limit stays, with 2.6 ps to spare in this build against 26.5 ps in
1.1. The highest estimate that the stage left rose from 233.8 to 249.4 ps,
and the worst shift from +59.7 to +68.0 ps. No load reads over 253.1 ps on
the extracted wires, and sign-off's slew check passed the build. The margin
is thin: a build whose stage leaves a load near 252 ps on its estimate
would fail the check, and the limit would then have to come down.

Not checked
-----------

- Two builds (1.1 and 1.2), and the SS corner alone. TT and FF were not read.
- The figures come from the router's timer on the final SPEF, without
  crosstalk. Sign-off's own slew check passed this build in the release run.
- The slew that each trial judged was not kept. Readings (a) and (s) are
  the estimate at the end of the stage, after all trials.
- Since release 1.2 the analysis is in the ``analyses`` list. It needs
  about six minutes, mostly the replay.
- The replay follows the flow in the checkout. With a changed
  ``global_route.tcl`` or pruning it no longer matches the release build and
  the analysis stops.
