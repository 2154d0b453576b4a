Top scan chain order
====================

The top's own scan flops form eight chains on scan port bits 32 to 39. Five
run on ``fab_clk``, one on ``bus_clk`` and two on ``reg_clk``. The stitch
after the first global placement splits each clock's flops by x into bands
of equal count, one band a chain, and then orders each band. All sixteen
scan pins sit on the south edge, bits 32 to 35 in the west channel (x = 80
um) and bits 36 to 39 in the east channel (x = 237 um). Most of the top's
flops lie in the north strip above the tiles (y = 145 to 157 um) and in the
spine.

Cause
-----

The top ordered each band in strips of four rows from south to north, in a
single pass. Every chain therefore ended at the north of its band, and its
last net ran back down to the scan_out pin on the south edge, up to 295 um
long. The first net was also longer than it had to be wherever the pins lie
beside the band rather than below its south-west corner. The bus clock band
holds both bus stage regions, a third and two thirds of the way across the
die, and each strip crossed between them, which made that chain 3.8 mm long.

Fix
---

The stitch has a new setting, ``scan_chain_order``, and the top sets it to
``tour``. Each band is then ordered as a short path that starts at the
chain's scan_in pin, visits every flop and ends at its scan_out pin. We
build the path by nearest neighbour from the scan_in pin and shorten it by
2-opt moves towards each point's ten nearest flops until no move helps.
Distances are Manhattan, between cell centres and pin centres.

The split into chains is unchanged, so every chain keeps its clock domain
and its length (569, 570, 569, 570 and 570 flops on ``fab_clk``, 578 on
``bus_clk``, 376 and 377 on ``reg_clk``). The rule that a chain never ends
on a synchronizer's first stage is applied to the new order as before. The
setting defaults to ``strips``, the order that the tile uses, so the tile's
stitch does not change.

Measurement
-----------

``scripts/scan_length.tcl`` traces every chain of a level from its scan_in
port to its scan_out port. A link runs from a driving pin (the scan_in port
or a flop's QN) to the next scan input or to the scan_out port, and its
length is the half-perimeter of the box around those two pins. Where repair
has put buffers or inverters into a link, the lengths of its nets are added
up. The QN net of a flop also drives its functional loads, which the figure
leaves out. The script stops with an error on a chain that is cut, forks,
loops or ends at another port, and on a scan flop that lies on no chain. It
runs like a layout stage, with the level's ``FLOW_LEVEL_DIR`` (and
``FLOW_TILE_VIEWS`` at the top), and reads the database named by ``SCAN_DB``
(an ``.odb`` or a ``.def``), by default ``3_3_place.odb`` in
``FLOW_RESULTS``.

We saw it fail on two bad inputs, each with exit status 1. The unstitched
``3_1_place1.odb`` gives ``chain 32 is cut after 0 flops``, and a copy of the
new placed database with the scan input of ``u_stream_out_2.memory[7][11]``
disconnected gives ``chain 35 is cut after 569 flops``.

Results
-------

Scan wire length at placement (``3_3_place``) in um, before and after the
change. The first link starts at the scan_in pin and the last link ends at
the scan_out pin.

============ ====== ======== ======== ======== ======== ======== ========
chain        flops  total    total    first    first    last     last
                    before   after    before   after    before   after
============ ====== ======== ======== ======== ======== ======== ========
scan_in[32]  569    1,244.5  1,201.9  199.1    154.0    176.6    160.9
scan_in[33]  570    1,511.5  1,319.8  148.9    152.6    187.2    153.4
scan_in[34]  569    2,231.3  1,684.3  75.0     66.1     258.2    89.0
scan_in[35]  570    1,663.3  1,535.6  286.1    252.0    295.5    254.4
scan_in[36]  570    1,142.6  1,236.2  156.4    154.8    179.2    159.7
scan_in[37]  578    3,764.0  1,704.4  77.0     77.2     106.0    83.1
scan_in[38]  376    1,057.7  957.0    79.7     77.7     163.7    82.3
scan_in[39]  377    883.7    865.6    135.7    115.1    143.1    140.7
total        4,179  13,498.6 10,504.9 1,157.9  1,049.5  1,509.5  1,123.5
============ ====== ======== ======== ======== ======== ======== ========

The total falls by 22.2%. Each first and last link is now within 26 um of
the distance from its pin to the nearest flop of its band, where the old
order was up to 186 um longer (the last link of chain 34). Right after the
stitch the totals are 13,336.0 and 9,084.9 um (31.9% less). The placement
that follows moves the flops for timing and density and takes back part of
that gain. Chain 36 is the one that comes out longer, by 8%, although its
tour was 7% shorter than the old order at the stitch.

The links that remain long follow from the floorplan. Chains 32, 33, 35 and
36 lie in the north strip, so their first and last links cannot be shorter
than about 150 um, and the band of chain 35 lies more than 100 um east of
its pins in the west channel. Only another pin placement or band split
would shorten them, and neither is part of this change.

For comparison, the tile's order (up the west half of the band and down the
east half) gave 10,595.2 um on the top, with +139.7 ps at placement and
+43.9 ps after the clock tree. Its chains start and end at the south-west
and south-east corners of their bands, though, rather than at their pins.

Timing and cells, from the stage reports at SS:

=============================== ============ ============
figure                          before       after
=============================== ============ ============
setup WNS at placement (ps)     +122.0       +98.7
hold WNS at placement (ps)      +10.5        +10.6
cells at placement              18,619       18,425
setup WNS after clock tree (ps) +35.0        +49.0
hold WNS after clock tree (ps)  +8.1         +8.1
cells after clock tree          19,218       19,120
scan wire length after clock    13,516.3     10,513.6
tree (um)
=============================== ============ ============

The worst placed path is the stream out unit's ready-to-data path in both
runs (``stream_out1_ready`` into ``u_stream_out_1.stream_data[21]`` before,
``stream_out3_ready`` into ``u_stream_out_3.stream_data[23]`` after).

To see how far timing moves with a small change of the chain order, we
reran the stitch, placement and clock tree in scratch folders with 6, 8, 12,
14, 16 and 20 nearest flops instead of ten:

=============== ============== ============== ==================
nearest flops   placed total   placed WNS     WNS after clock
                (um)           (ps)           tree (ps)
=============== ============== ============== ==================
6               10,234.5       +136.8         +61.6
8               10,116.4       +109.8         +94.0
10 (kept)       10,504.9       +98.7          +49.0
12              10,002.9       +150.0         +21.1
14              10,057.0       +130.3         +49.5
16              10,008.3       +77.0          +60.8
20              10,075.5       +97.1          +55.2
=============== ============== ============== ==================

The timing differences against the old order (+122.0 and +35.0 ps) are
within this spread, in both directions, and come from the placer rather
than from the order. We kept ten, the value chosen before these runs,
although it gave the longest placed total of the seven, because picking the
best of this spread says nothing about the next build.

How it was run
--------------

The top's present build was copied to ``build/scan_work/fic_top``, and the
stages and checks ran with 4 threads on that copy. The ``before`` figures
are from the copy's databases and stage reports as built before the change,
and the scan wire length after the clock tree from ``build/fic_top``. The
old order, rerun from the same ``3_1_place1.odb`` in a scratch folder, gave
the same placed total and the same WNS at placement and after the clock
tree, so the flow is repeatable from that database.

.. code-block:: text

   make top-stitch top-place top-cts TOP_BUILD=build/scan_work/fic_top
   make check-scan-top TOP_BUILD=build/scan_work/fic_top CHECKS_BUILD=build/scan_work/checks
   make check-scan-top-bad TOP_BUILD=build/scan_work/fic_top CHECKS_BUILD=build/scan_work/checks
   make tile-stitch TILE_BUILD=build/scan_work/fic_tile

The calls for the top also had ``-o`` for the copy's ``3_1_place1.odb``,
for the tile's views and for the tile's ``3_3_place.odb``, and the bad input
run passed the same ``-o`` options to its inner make through ``MAKE``. The
call for the tile had ``-o`` for the scratch ``3_1_place1.odb``. Without
them make would redo the copy's floorplan, because a stage signature holds
the path of its input database, and it would redo the tile's stitch in
``build/fic_tile``, because the stitch script is an input of that stage.
Every rule that ran for the top wrote only under ``TOP_BUILD`` and
``CHECKS_BUILD``.

The checks gave:

- The tile's stitch, rerun from its ``3_1_place1.odb`` in a scratch folder,
  gave ``3_2_stitch.odb``, ``.def``, ``.v`` and ``scan_chains.rpt`` equal
  byte for byte to the signed-off ones. The stage has since also rerun in
  ``build/fic_tile`` itself, as its signature changed with the script, and
  gave the same four files.
- The scan shift simulation of all 40 chains on the new placed netlist gave
  ``SCAN SHIFT PASS: 40 chains``, with 0 mismatches and 0 unknown bits on
  each of chains 32 to 39.
- Its bad inputs were refused for the faults put in: ``SCAN SHIFT ERROR:
  first load: scan_out[0]`` for the closed clamp and ``chain 32 is cut``.

Lines of the new chain report::

   scan_in[32]: 569 flops on fab_clk, u_stream_out_0.memory\[2\]\[26\]$_DFFE_PP_ to u_stream_out_0.memory\[2\]\[24\]$_DFFE_PP_
   scan_in[37]: 578 flops on bus_clk, u_bus_reset_sync.meta_n$_DFF_P_ to u_bus_pipe.stage_2\[2\]$_DFF_P_
   scan_in[39]: 377 flops on reg_clk, u_frame_fifo.memory\[4\]\[25\]$_DFFE_PP_ to u_regport.rdata_high\[6\]$_SDFF_PP0_

What was not checked
--------------------

``build/fic_top`` was not rebuilt here, and nothing after the clock tree
ran on the new order. Routing, sign-off, flat timing, hold in the shift
mode and equivalence of the top are not checked. The tile's later stages
were not rerun, and need not be, because the stitch gives the same database
and their signatures hold its content. The known miss about the top's scan
chains in the project overview still describes the old order.
