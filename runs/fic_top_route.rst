Top route
=========

This run takes the top from the clock tree to GDS on the tile's final views
(written from its routed database), and settles the floorplan, the power
grid and the routing of the tile links. Each change below came from a global
route, a drop figure or a sign-off check that showed the fault. Figures are
from the last run of the flow unless a table says otherwise.

Floorplan
---------

The stream out units did not fit the 10 um north strip. Each column holds
560 flops of its unit and the read multiplexers, about 480 um2 with hold
buffers, on 690 um2 of strip, and at the placement density of 0.6 the placer
spilled 619 of their flops into the tops of the channels. The units belong
between the tile's N pins and the stream pins above them, so the strip grows
to 13.26 um.

A 308.5 um die holds six bump columns, which left the east tile column with
no VDD_FAB bump over or beside it, and our drop estimate put those tiles 24 mV
down. The side margins grow from 2 to about 6.8 um, which gives a die of
316.656 um and a seventh column, as in the region plan's outline. Every tile
column now has a VDD_FAB bump within 35 um of its centre. The channels were
10.2 um, over the specification's 10 um, because the column origins snap to
where the tile pins meet the tracks. The target of 9.8 um now picks the
next such origin, 9.768 um.

The channels' rows can take their supply only down the M3 straps, since M4
and M5 there belong to the links, and cells in the middle of a channel saw up
to 42 mV of drop. The middle of each channel (all but 6 um at each end) is
filled with fixed decap cells at the floorplan, so no logic goes there.
Taking those rows out instead left rows with gaps, on which check_placement
in the sign-off placement check stopped (a vector range error).

================================ ================== ==================
figure                           trial              now
================================ ================== ==================
die                              308.502 x 153.900  316.656 x 157.140
channels                         10.200 um          9.768 um
north strip                      10.020 um          13.260 um
side margins                     2.160, 2.046 um    6.912, 6.744 um
bumps (VDD_FAB, VDD_AON, VSS)    18 (6, 3, 9)       21 (8, 3, 10)
stream out flops in channels     619                7
================================ ================== ==================

The south pins now follow the region plan's grouping, all on M5: the
register port, clocks, resets and power good in the middle channel, and the
scan pins of tiles 0, 1, 4 and 5 with ``scan_en`` and four of the top's own
chains in the west one, the others with ``test_mode`` in the east one. The
90 pins of the middle channel need its M5 tracks at the edge, so the
channels' M5 straps stop 0.6 um above the south edge, where a net under a
strap steps aside on M4.

The isolation check on the routed netlist found repair buffers between
tile outputs and their clamps, and rebuilt clamps (76 faults). The 168
clamps and the 168 nets into them are now kept untouched from the
floorplan on, and the check passes, as does the target check.

Power grid
----------

The trial grid fed the spine and the strip through single pairs of 0.216 um
M4 straps from the channels. The grid now has eight pairs of 0.408 um M4
straps across the spine (the widest M4 allows), three pairs of 0.504 um M5
straps down each channel and one in each side margin, M8 at 2 um over the
tile rows and the spine and three pairs of 1 um in the strip, M9 at 2 um, and
M7 stubs over the tiles at 5.4 um. In the strip, stacked vias from each M3
strap up to M8 replace the M4 straps. Obstructions on M4 and M5 keep these
stacks off the links, the tile pins and the pin rows while the grid is built.

The kit's DRC deck limits M4 and M6 to 480 and 640 nm across. The stacks
down from a 2 um M8 strap first had pads of 2 um on those layers (M6.W.2 and
M4.W.2), so they now hold at most eight rows of cuts, and six where they pass
M4. Split cuts gave single-cut pads below M6's and M7's least area, so they
were not kept.

The flow's estimate (every net toggling every other cycle, 18.5 mW a tile)
and the sign-off drop check (the top's bench workload, each tile at 18.5 mW
set by hand) gave:

=============================== ========= ========= =========
worst static drop               VDD_FAB   VDD_AON   VSS
=============================== ========= ========= =========
estimate, trial grid            3.43%     24.72%    19.10%
estimate, straps widened        2.59%     6.91%     6.60%
estimate, final grid            1.47%     3.19%     2.62%
sign-off, 18.5 mW a tile        1.82%     1.65%     1.91%
=============================== ========= ========= =========

The tile's own workload puts it at 10.9 mW, well under the 18.5 mW above,
and the whole sign-off run takes the tile's figure.

Tile links
----------

The trial's global route took 2,398 of the 4,480 straight links off their
pins' layer. Before global routing, each straight link now gets one wire on
its pins' layer from pin centre to pin centre, and the global router leaves
wired nets alone. After detailed routing 42 links had been moved aside. Each
one sat beside a via stack of a clock net, whose non-default rule doubled the
spacing on every layer. The rule now keeps double spacing only from M6 up,
which left 7 to 14 moved links per run. Those are taken off their pins with
an obstruction on their line for one more detailed route of the nets that
lay there, and then wired straight again, until no link is moved. The loop
took one to eight rounds, one in the last run.

=============================== ============== ============== ==============
straight links that jog         trial GR       global route   detailed route
=============================== ============== ============== ==============
S links across the spine (M5)   1,068 / 1,792  0 / 1,792      0 / 1,792
E and W links (M4)              1,330 / 2,688  0 / 2,688      0 / 2,688
=============================== ============== ============== ==============

The global router gives the wired links no parasitics (GRT-1271 in the log),
so their delay shows only after extraction. The 2,552 loopbacks turn by
design and are routed as ordinary nets. On extracted wires the worst slew at
a tile input is 63 ps, and the 266 slew misses of the placement estimate are
gone.

Routing and timing
------------------

Global routing ends with no overflow and 8.5% of the capacity used (M6 20%,
M4 16%), the tightest spot at 94% near (148, 82) um, at the top of the spine.
Detailed routing ends with no violation, 266,463 um of wire and 194,658 vias.
A buffer sits on every data port (22 inputs and 446 outputs got one from
buffer_ports, and the 32 tile scan outputs behind their kept clamps one of
their own), since sign-off's electrical check found ports meeting logic
directly.

=========== ============ ============ ============ ============
clock       setup SS     hold SS      setup FF     hold FF
=========== ============ ============ ============ ============
fab_clk     +50.0 ps     +27.9 ps     +253.3 ps    +9.1 ps
bus_clk     +267.3 ps    +26.5 ps     +387.5 ps    +8.4 ps
reg_clk     +1171.6 ps   +26.6 ps     +1499.1 ps   +8.9 ps
=========== ============ ============ ============ ============

The tile clock pins arrive within 6.3 ps of each other at SS (6.1 ps at FF),
and 138 ps (91 ps at FF) ahead of the mean of the top's fab_clk registers,
which matches the tile's own insertion delay in its views. The registers on
port paths lie within 5.6 ps of their clock's mean (fab_clk at SS), 3.4 ps
(bus_clk) and 1.4 ps (reg_clk).

GDS
---

The first GDS had the south row's tiles rotated about their origin, and
every kit cell twice, because the tile's LEF path was relative (the reader
counts it from the DEF's folder) and the tile's GDS carries the kit's cells
and via cells of the same names. The top's merge now takes absolute LEF
paths, empties the kit's cells in a copy of the tile's GDS and renames its
other cells before reading it. Sign-off LVS passes on the result.

Failed or unchecked
-------------------

- The top is timed on the tile's Liberty views, not flat.
- DRC was run by the whole sign-off (see the top's sign-off record); the
  flow itself checks only the router's rules.
