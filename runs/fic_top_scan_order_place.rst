Top scan order by clock branch and place
========================================

The top's eight own chains (scan port bits 32 to 39) are stitched by place
after the first global placement, and reordered behind the clock tree in the
4_cts stage. Release 1.1 reordered them by leaf net of the tree, latest clock
arrival first, so that a shift from one leaf to the next runs from a later
to an earlier edge. This record covers finding R1.1-1 of the release 1.1
review: that order ignores place, and the chains' wire between flops grew
from 5,997 to 18,309 um.

Cause
-----

The leaves of one chain, 18 to 90 of them, were visited in order of arrival
alone. Neighbouring arrivals belong to leaves anywhere in the chain's band,
so nearly every hop between leaves crossed the band, and chain 34 alone came
to 4,761 um. The first flop was also the latest leaf's, wherever it stood,
which put chain 35's first flop 329 um from its pin.

A hop's hold slack at FF follows a simple line. We fitted it to the
timer's slack on the 4,171 hops of the stitched chains, with clock arrivals
at FF::

    slack = 16.2 - 1.0 * (capture - launch arrival) - 0.17 * (capture arrival below the shared branch) + 0.64 * um

with 1.6 ps residual. The second term is the 5% derates on the part of the
tree that launch and capture do not share. Over the leaf pairs of each
chain, the clocks take 8 ps or more from a hop between two clock gates (a
median of 11 to 14 ps), and 2 ps (median) from a hop between leaves of one
gate. An order by arrival cannot remove the second term, so the leaf order
still needed 181 scan hop hold buffers at global route, and part of the
hold slack it had came from its long wires.

Fix
---

Each chain keeps its flops, its ports and its last flop. The reorder now:

#. traces every flop's clock branch from the port to its leaf, with the
   early arrival at each driver;
#. fits the hold line above to the timer's slack on the stitched hops
   between leaves (hops inside a leaf never come near the margin and are
   left out of the fit);
#. splits the chain's leaves along the tree into groups, so that the clocks
   take at most 5 ps from any hop inside a group (in practice the flops of
   one clock gate, and subtrees of the free flops);
#. orders the groups by place, each entered at one end of its box and left
   at the other, from the scan_in pin to the last flop. A hop between groups
   costs its length, and 3 um plus 1 um per ps more where the fitted line
   gives it less than the 8 ps hold margin and 3 ps to spare. The sequence
   starts by nearest neighbour and is improved by reversals and by moves of
   one to three groups;
#. tours each group from the chain's last flop to the next group's entry,
   by nearest neighbour and 2-opt.

The 3 ps spare covers what hops lose between the tree and global route,
where the clock nets are routed and 57 to 87 more scan hop buffers were
added in every run. The settings stand with the reorder call in the top's
clock script. The fitted line and the estimate of short hops for each chain
are written to ``reports/scan_reorder.rpt``::

    hold slack of a hop, ps: 19.77 -0.985 * (capture - launch arrival) -0.219 * (capture - shared arrival) +0.609 * um, residual 2.69 over 2967 hops
    scan_in[34]: 569 flops on 90 leaves in 68 groups, 1516.8 um between flops (1441.9 before), 14 hops short of hold by estimate (181 before), 7 buffers removed

The line in the flow is fitted with both corners loaded, where the worst
hold slack of some hops is the slow corner's, so it is 3.5 ps above the FF
line at the origin. The reorder refuses a spare flop on a chain, and a fit
with a term of the wrong sign.

Trials
------

Each trial ran the 4_cts and 5_1_grt stages of the top on a copy of the
release 1.1 build, with 4 threads. The wire between flops is
``scripts/scan_length.tcl`` on ``5_1_grt.odb``, less each chain's first and
last link (2,263 um together for C, 2,485 um for release 1.1), and, in
brackets, the reorder report's figure between cell centres. Hold buffers on scan hops are counted
by ``scripts/repair_paths.tcl`` and ``scripts/repair_classes.py`` on the
global route database with its own estimates, over the placement, tree and
global route stages.

===================================== =============== =============== =============== ===============
figure at global route                release 1.1     A               B               C (chosen)
===================================== =============== =============== =============== ===============
wire between flops, um                19,347 (18,309) 10,221 (9,213)  9,983 (8,969)   10,083 (9,096)
scan_length total, um                 21,832          12,501          12,248          12,346
scan hop hold buffers (tree + grt)    181 (124 + 57)  180 (107 + 73)  194 (107 + 87)  170 (91 + 79)
hold buffers, every class             645             646             661             628
setup WNS, func SS, ps                +34.8           +32.6           +28.8           +32.0
hold WNS, FF, ps                      +3.1            +7.3            +5.8            +5.5
SLVT cells                            1,469           1,075           1,083           1,080
placed cells (flow)                   11,604          11,663          11,687          11,656
own power estimate, TT, mW            8.69            8.67            8.69            8.70
===================================== =============== =============== =============== ===============

A fitted the line on every stitched hop and cost a short hop 5 um plus 2 um
per ps, with no spare. B took the lower costs of C without the spare. C
fitted on the hops between leaves and kept the 3 ps spare.

Before these runs we studied the orders in a script on the tree's own
database, judged by the fitted line and by the timer's hold slack after
reconnecting:

- The stitched order itself, on the tree: 7,594 um between pins, with
  1,995 hops under the margin by the timer. Place alone brings back the hold
  repair of release 1.0.
- Bins of arrival, each toured by place: we did not run it. Every bin spans
  the chain's band, so each bin adds a sweep of the band, and the hops
  inside a bin cross gates with the derate loss above. Bins of 5 ps on the
  leaf order already cost 173 more hold buffers (trial E2b of the top repair
  buffer record).
- Single flops moved between groups after the group tour, wherever wire and
  hold cost fell: 8,422 um between centres, but 420 hops under
  the margin by the timer (103 without the move). With the line fitted on
  hops between leaves and the 3 ps spare, the moves gained 46 um only, so
  the step was dropped. These figures are from the reorder run on the tree's
  database, before any repair.

Power was estimated in the open router on each global route DEF with
placement parasitics, at TT, with the release run's activity of every
register output, clock gate output and input port. The same estimate gives
8.69 mW for release 1.1 against 8.32 mW at sign-off. The sequential group
moved from 3.70 to 3.69 mW. In the release sign-off's own power table, flop
power does not grow with the length of the flop's scan hop (0.50 uW
internal and 0.09 uW switching on average for the fifth of flops with the
longest hops, 0.80 and 0.24 uW for the shortest). The scan wire toggles at
the flops' functional rates, which are low, and the halved wire is worth
about 0.02 mW.

Routed top
----------

C was routed from its global route through detailed routing, the ECO stage,
the final stage and the reports at three corners, with 4 threads. The ECO
stage repaired hold on the routed wires::

    ECO: repair of hold, 124 cells inserted, 4 resized, 0 moved, 0 removed, 229 nets rerouted

The scan shift simulation of all 40 chains on the final netlist gave
``SCAN SHIFT PASS: 40 chains``, with 0 mismatches and 0 unknown bits on
chains 32 to 39 (569, 570, 569, 570, 570, 578, 376 and 377 flops, as
before). ``signoff run --only power,slack,electrical`` passed all three
checks on it::

    PASS  electrical   19 of 19 items passed, 300 s
    PASS  slack        54 of 54 items passed, 301 s
    PASS  power        5 of 5 items passed, 536 s

The classes are from ``make analysis-repair`` on the routed build.

===================================== =============== ===============
figure, routed top                    release 1.1     C
===================================== =============== ===============
wire between flops, um                19,368          10,092
scan_length total, um                 21,856          12,359
chain 35 first link, um               328.1           239.8
scan hop hold buffers                 230             189
hold buffers, every class             776             752
placement buffering                   960             1,035
placed cells (flow)                   11,735          11,780
SLVT cells, share                     1,468, 12.5%    1,079, 9.2%
setup slack, func SS, ps              +45.8           +32.5
hold slack, FF, every mode, ps        +10.3           +10.0
shift setup slack, SS, ps             +352.4          +342
top's own power, TT, mW               8.32            8.27
- sequential                          3.57            3.56
- combinational                       2.61            2.58
- clock                               2.14            2.14
- leakage                             0.066           0.062
===================================== =============== ===============

The release column is from the release run and its records. The worst
func setup path is the stream out unit's ready-to-data path in both
(``stream_out3_ready`` into ``u_stream_out_3.stream_data[2]`` here), not a
scan path. Its slack moves with the placement repair, as the stitch trials
in the top scan chain order record showed. It was +32.0 ps at global
route.

The workload's activity was simulated again on the new netlist for the
power check. ``make analysis-power``, given that run and the release run of
the tile, gives the top's own power as 8.272 mW (its region column is void
here, since the power check counted the tiles at 0 mW).

What limits it
--------------

The wire target of 9,000 um is not met. By pins, as
``scripts/scan_length.tcl`` measures it, every order stays near 10,000 um.
Between cell centres, as the reorder report measures, B meets it (8,969 um)
at 24 more scan hop buffers at global route than C, and C misses it by
96 um.

The floor is the groups: the flops of a clock gate, such as the 20 entries
of a stream out memory or the words of the register port, are interleaved
with those of other gates across their block, so touring each gate alone
sweeps the block once for each gate. The stitched tour crosses gates at
almost every hop instead, and each such hop loses 8 ps or more to the
derates, which the repair pays with a delay cell. Breaking the groups traded
about 2 um of wire for each further short hop.

The power target of 8.10 mW is not reached by the scan order. By the
estimate at global route and by the routed top (8.27 against 8.32 mW), the
order is worth a few hundredths of a milliwatt. The rise of the top's
sequential power in release 1.1 must then have another cause, which was not
looked into here.

Not checked
-----------

- The whole sign-off, the flat timing and the other own checks were not
  run on the routed C. Only the power, slack and electrical checks were.
- The 4_cts stage was run again after the last edit of the reorder (a
  comment) and gave a database equal by content to C's, so global route
  was not redone. Later stages ran on that database.
- The trials ran on the release 1.1 flow without spare cells. The reorder
  reads the chains from their scan ports, so a spare flop is never reached,
  and it stops if one is found on a chain, but no run with spares was made.
- The power estimates at global route use placement parasitics and the
  release run's activity. Only the routed C was measured by the power
  check.
- Detailed routing and the ECO ran for C alone, so A and B have global
  route figures only.
