Top trial placement
===================

This run takes the top through synthesis, floorplan, scan stitch,
placement and the clock tree at the mission's clocks. It ran first on the
tile's four-track views (64.968 x 54.936 um), then again on its five-track
views (68.424 x 58.440 um, written from the tile's clock tree stage), which
the figures below are from. Timing uses the functional constraints at SS
with 5% derates, and hold is repaired at SS and FF.

Floorplan
---------

The outline follows from the tile's abstract: two rows of four tiles, the
south row rotated by 180 degrees, around a spine of 24.984 um. Every tile
origin is chosen so that its N, S, E and W pins fall on the top's M4 and M5
tracks in both orientations, so the 7,032 tile links can run as straight
wires. No cell may sit on them.

=============================== ===================================
item                            value
=============================== ===================================
die                             308.502 x 153.900 um
tile columns (x of origin)      2.160, 80.784, 159.408, 238.032 um
south row (R180), north row     y = 2.016 um, y = 85.440 um
spine, north strip              24.984 um, 10.020 um
channels, side margins          10.200 um, 2.160 um west and 2.046 um east
bumps                           18 on a 50 um grid: 6 VDD_FAB, 3 VDD_AON, 9 VSS
feed points on M9               12 VDD_FAB, 3 VDD_AON, 18 VSS
=============================== ===================================

The bus enters and leaves on M4 and M6 within the spine, bit i at the same
height on both sides. Each stream pin sits above the tile pin that its unit
drives or reads, and the south pins sit in the channels: the register port
in the west one, clocks, resets and power good in the middle one, scan in
the east one. The eight tile clock gates are fixed in the spine beside the
clock pin of their tile.

Results
-------

========================================= ============ ============
figure                                    placed       clock tree
========================================= ============ ============
setup WNS at SS (ps)                      +82.5        +23.7
setup TNS (ps)                            0            0
hold WNS, SS and FF (ps)                  (ideal)      +8.3
cells (taps and tiles left out)           19,506       20,026
cell area (um2)                           3,021        3,050
========================================= ============ ============

Placement times the clocks as ideal, so the clock tree column is the one
to hold against the periods. Synthesis gave 14,953 cells, 4,179 of them
registers. Worst paths after the clock tree, at SS:

=================================== ========= ==================================================
path                                slack ps  worst
=================================== ========= ==================================================
fab_clk                             +23.7     ``stream_out1_ready`` to ``u_stream_out_1.stream_data``
stream port to unit                 +23.7     as above
stream unit to tile                 +126.6    ``u_stream_in_1.tile_data[6]`` to ``u_tile_1/n_word_in[6]``
tile through clamp to stream unit   +241.4    ``u_tile_0/n_ctl_out[0]`` to ``u_stream_out_0``
stream unit to port                 +265.9    ``u_stream_out_1.stream_data[15]`` to its port
loader to tile config port          +255.6    ``u_loader.cfg_data[17]`` to ``u_tile_3/cfg_data[17]``
tile to tile                        +71.9     ``u_tile_5/s_word_out[65]`` to ``u_tile_1/s_word_in[65]``
bus in to stage 1                   +340.9
bus stage 1 to stage 2              +737.8
bus stage 2 to out                  +302.1
reg_clk                             +788.8    frame buffer read pointer to its synchronizer
=================================== ========= ==================================================

The worst path starts at the stream out unit's ready pin and ends at the
unit's output register, through the pop logic of its 16-entry buffer::

     376.8  u_stream_in_1.entry_0[24]$_DFFE_PP_/CLK        (mean arrival)
     745.1  v stream_out1_ready (in)                       365.0 outside
     793.9  v hold5722/Y (BUFx2_ASAP7_75t_L)               hold buffer for FF
    1170.7  v u_stream_out_1.stream_data[3]$_DFFE_PP_/D
    1194.4  data required time                             after 27.3 and setup
      23.7  slack (MET)

The stream inputs carry a min delay of 0 from the mean clock arrival, so
hold at FF puts a buffer on many of them, and those buffers take the worst
setup slack from +38.1 ps after the tree to +23.7 ps.

The fab_clk tree reaches the tile clock pins, which arrive within 3 ps of
each other, about 160 ps before the top's registers. That is close to the
tiles' own insertion delay of 145 to 176 ps in their SS view, so registers
on both sides of a tile's edge are clocked together. The top's own fab_clk
registers lie 57 ps apart, derates included.

Changes that this run decided
-----------------------------

Left to the placer, the clock gates of the east tiles landed far from
their tiles. The tree builder then had to delay every register to match
the slow gated branches: 19 levels, and a slew of 749 ps at the tile clock
pins. Fixing each gate beside its tile's clock pin gives the tree above.
The tile links carried repair buffers until they were marked as untouchable
nets, which also keeps always-on cells off nets that only VDD_FAB drives.
The clamp's RVT AND gate had no timing model in the layout sessions, so
paths through the 168 clamps went untimed until its Liberty was added.

====================================== ================= =================
figure (79.032 x 69.000 um tile)       before            after
====================================== ================= =================
fab_clk latency at registers (ps)      363 to 532        151 to 310
largest clock slew at a sink (ps)      749               102
cells at placement, tile links free    25,623            19,366
====================================== ================= =================

The four-track views gave +1.1 ps of setup and +8.1 ps of hold after the
tree, from 19,969 cells.

Checks
------

The early sign-off run on the placed DEF passes lock, placement (taps of all
19,506 cells), sdc, constrained and exceptions, with the verdict SIGNOFF
PARTIAL. A trial global route of the clock tree stage has no overflow (6.1%
of the capacity used, the tightest spot at 81%).

Failed or unchecked
-------------------

- The run used two local changes to common flow steps: the scan swap
  skips the tile macros, and synthesis reads the RVT SIMPLE Liberty for the
  clamp cell. Without them the floorplan stops on the tiles as sequential cells
  without a scan twin, and synthesis stops on the unknown AND2x2 RVT cell.
- In the trial global route the guides of 1,068 of the 1,792 S links and of
  1,330 of the 2,688 E and W links leave their pins' layer. Whether these
  links stay straight is left to the routing step.
- Timing rests on placement estimates and on the tile's clock tree views.
  The 30 ps budget between the port registers and their mean arrival was
  not measured. IR drop, routing and scan shift were not run.
