Region plan
===========

Arnhemite-FIC is one interconnect region of the FPGA-CGRA accelerator, built
in ASAP7 for a fabric clock of 1.1 GHz. Eight identical routing tiles
(``fic_tile``, instances ``u_tile_0`` to ``u_tile_7``) sit in two rows of four
about a horizontal spine, under a top (``fic_top``) that is always on. The
tiles carry the word, nibble and control planes and the compute sites. They
share the supply VDD_FAB, which the package regulator switches off when no
kernel is loaded. The top loads configuration frames from the register port,
passes four edge streams in and four out at the north edge, clamps the tile
outputs that reach always-on logic, and carries the 288-bit memory bus from
west to east through two register stages in the spine.

The switch pattern and the frame map are given in the
:doc:`tile specification <tile>`, and the ports, registers and resets of the
region in the :doc:`interface specification <interface>`. Timing budgets for
the hop, the bus, the edge streams and the config port are derived in
:doc:`timing budgets <budgets>`. This page sets the sizes, the floorplan, the
clock and power plans, scan and the layers that the RTL and the flow are
built to.

Cell counts
-----------

========== ============== ============ ================ ================ ===============
level      module         instances    first estimate   placed cells     placed in total
========== ============== ============ ================ ================ ===============
tile       ``fic_tile``   8            23,000           15,216           121,728
top        ``fic_top``    1            12,000           11,735           11,735
region                                 196,000                           133,463
========== ============== ============ ================ ================ ===============

The first estimate was corrected by two runs. The tile sizing run found
about 13,000 cells after scan and the clock tree at five word tracks, the
most that the specification allows, and the tile came out at 15,216 placed
cells once routed (tile sign-off run of the first full pass). The top's own
logic came out at 20,630 placed cells in the first full pass (top route
run), since its flops and the repair buffers of the long links outweigh the
logic that the estimate counted. The synthesis ceilings of the
specification are twice these corrected sizes, 30,000 cells for the tile
and 42,000 for the top. Clock gating then took the enable multiplexers out
of the top's banks, which brought the top to 17,000 placed cells (top clock
gating record). Release 1.1 reordered the top's scan chains by clock tree
leaf and took out the repair buffers that no limit or margin needs, and the
top now has 11,735 placed cells (top repair buffer record). No logic is
added to reach the first estimate.

The unique logic, the RTL that synthesis sees once, is one tile and the top,
about 15,200 + 11,700 = 26,900 cells. The region uses no SRAM, so the frame
buffer and the stream FIFOs are built from flops.

The tile's size follows ``WORD_TRACKS``, the number of word tracks per side.
It was planned at 4 and may be set from 3 to 5. The sizing run set it to 5,
the value that brings the tile nearest the first estimate.

Tile floorplan
--------------

The longest path in the tile sets its floorplan. A hop starts at a
neighbour's out register, crosses the channel, and passes a word input
select, an add/logic unit and a word output select into an out register, all
in one cycle. Each side's out registers are therefore placed along that
side's edge, together with their output selects and the configuration frames
that steer them. The frame map follows the sides for this reason. The input
selects and the compute sites (add/logic units, flag units, LUTs, packers and
unpackers) are placed in the middle, where they are about equally far from
all four edges. The config port's entry registers and the reset pipeline sit
at the middle of the S edge, next to the service pins.

Each side has an in pin and an out pin for each bit of each track, 192 of
each at four word tracks (128 word, 32 nibble and 32 control bits). The S
side also has the 51 service pins: ``fab_clk``, ``fab_rst_n``, ``cfg_we``,
``cfg_addr`` (6), ``cfg_data`` (32), ``scan_en``, ``test_mode``, ``scan_in``
(4) and ``scan_out`` (4).

==== ====== ============== ============= ====================================
side layer  pins at W = 4  edge length   spacing in routing tracks (W = 4, 5)
==== ====== ============== ============= ====================================
N    M5     384            79 um         4.3, 3.7
E    M4     384            69 um         3.7, 3.2
S    M5     435            79 um         3.8, 3.3
W    M4     384            69 um         3.7, 3.2
==== ====== ============== ============= ====================================

Pins follow these rules:

- E out and W in of a track share a y, and so do E in and W out, so the
  links between neighbours in a row are straight wires across the channel.
- S in of a track sits at the mirror x of its S out about the tile's
  vertical centre line, so the links across the spine are straight once the
  south row is rotated (see below).
- On the N, E and W sides the out and in pins of a track are adjacent, so an
  edge loopback is a short wire in the margin.
- Along each side the pins are ordered by bit slice. Slice k holds bit k of
  every word track, bit k of the nibble bus and control track k, the bits
  that the packers and unpackers join, so each slice is one column of logic.
- On the S side the service pins take the middle and the track pins flank
  them.
- The tile's power pins are its VDD_FAB and VSS straps on M6.

Region floorplan
----------------

::

        y (um)
    157.1 +--------------------------------------------------+
          | north strip: stream units, clamps                |
    143.9 +--+--------+--+--------+--+--------+--+--------+--+
          |  |   T0   |ch|   T1   |ch|   T2   |ch|   T3   |  |  R0
     85.4 +--+--------+--+--------+--+--------+--+--------+--+
        W | spine: bus stages, loader, frame buffer,         | E
          | register port, power control, clock roots        |
     60.5 +--+--------+--+--------+--+--------+--+--------+--+
          |  |   T4   |ch|   T5   |ch|   T6   |ch|   T7   |  |  R180
      2.0 +--+--------+--+--------+--+--------+--+--------+--+
      0   +--------------------------------------------------+
          0   6.9         85.1        163.3       241.5     316.7  x (um)

The drawing gives the region as built. The sizes below were planned before
the first trial placement, and the table at the end of this section gives
what the layout holds and why it differs.

Tile outline
~~~~~~~~~~~~

The outline is set from the placed cell area after scan insertion and the
clock tree, not from the synthesis area. On the way from synthesis to a
routed tile the area grows by 15 to 30% (the scan flops alone add about 6%),
so an outline sized from synthesis would leave the routed tile at 59 to 67%
instead of 52%. We assume 2,800 um2 of placed cells a tile, about 0.12 um2 a
cell over 23,000 cells, and the 52% utilization that the wire-bound routing
needs:

    tile area = 2,800 um2 / 0.52 = 5,400 um2

The tile is kept about 10 um wider than it is high, so that the region comes
out at 2:1. With a width of h + 10, h x (h + 10) = 5,400 um2 gives h = 69 um
and a width of 79 um (5,451 um2, or 51% utilization).

Region outline
~~~~~~~~~~~~~~

=============== ============ =====================================================
item            size         holds
=============== ============ =====================================================
tile            79 x 69 um   one ``fic_tile``
channel         10 um wide   E-W links, clock branches, south pin nets, always-on
                             buffers, VDD_AON rows
spine           25 um high   bus stages, loader, frame buffer, register port, power
                             control, tile clock gates, clock roots
north strip     10 um high   stream in and stream out units, clamps, N loopbacks of
                             the north row
margin          2 um         edge loopbacks on the W, E and S sides
=============== ============ =====================================================

    width  = 2 + 4 x 79 + 3 x 10 + 2 = 350 um

    height = 2 + 69 + 25 + 69 + 10 = 175 um

The planned region is 350 x 175 um, a ratio of 2.0. The channels are the
specification's maximum of 10 um. The tiles take 43,600 um2 of the 61,250
um2, and the always-on areas (spine, north strip, channels and margins) the
other 17,600 um2.

The always-on areas are sized by their wires, not by their cells. Even at
twice the tile's average cell size, because the top is rich in flops, the
top's 12,000 cells take about 2,900 um2, a sixth of the always-on area.

The spine height comes from the horizontal nets that run along it. At its
centre these are about 400:

====================================================== ======
net group                                              nets
====================================================== ======
bus from ``bus_in`` to ``bus_out``                     288
config port toward one half (data, index, four         42
strobes)
control, status, scan and clock nets                   about 70
====================================================== ======

M2, M4 and M6 run across at pitches of 36, 48 and 64 nm, which gives 64
tracks per um of spine height. We plan the long nets on a quarter of these
tracks, 16 per um, because the cells of the spine, the pin access of the bus
stages and the always-on straps take the rest. The spine then needs
400 / 16 = 25 um. The tile-to-tile links cross the spine upright on M5 and
take no horizontal track.

The north strip holds one stream column above each north-row tile. Each
column has a stream out unit (16 x 32 = 512 flops), a stream in unit (64
flops) and 34 clamps. With their read multiplexers these take about 300 um2
of the 790 um2 of strip above the tile, under 40%, which leaves room for the
stream pins and the N loopbacks of the north row.

As built
~~~~~~~~

The tile came out smaller than planned. Its trial placement at five word
tracks held 12,978 cells after scan and the clock tree, so the outline that
gives 52% is 68.424 x 58.440 um. The region's sizes follow from it, with
three changes that the top's first layouts called for:

================= ============ ===================== ==========================================
item              planned      as built              reason
================= ============ ===================== ==========================================
tile              79 x 69 um   68.424 x 58.440 um    placed area after scan and the tree at 52%
channel           10 um        9.768 um              the nearest origin below 10 um that puts
                                                     the tile pins on their tracks
spine             25 um        24.984 um             row grid
north strip       10 um        13.260 um             the stream out units spilled into the
                                                     channels at 10 um
side margins      2 um         6.912 um W, 6.744 E   a seventh bump column, so that every tile
                                                     column has a VDD_FAB bump beside it
south margin      2 um         2.016 um              row grid
region            350 x 175 um 316.656 x 157.140 um  aspect 2.015
================= ============ ===================== ==========================================

    width  = 6.912 + 4 x 68.424 + 3 x 9.768 + 6.744 = 316.656 um

    height = 2.016 + 58.440 + 24.984 + 58.440 + 13.260 = 157.140 um

The top route record gives the runs behind each change.

Tile placement
~~~~~~~~~~~~~~

============== ========== ==================== ============
instance       row        lower left as built  orientation
                          (um)
============== ========== ==================== ============
``u_tile_0``   north      (6.912, 85.440)      R0
``u_tile_1``   north      (85.104, 85.440)     R0
``u_tile_2``   north      (163.296, 85.440)    R0
``u_tile_3``   north      (241.488, 85.440)    R0
``u_tile_4``   south      (6.912, 2.016)       R180
``u_tile_5``   south      (85.104, 2.016)      R180
``u_tile_6``   south      (163.296, 2.016)     R180
``u_tile_7``   south      (241.488, 2.016)     R180
============== ========== ==================== ============

The south row is rotated by 180 degrees so that each tile's S edge, with its
service pins, faces the spine. A rotation is needed rather than a mirror
about the x axis. A mirrored tile keeps the x of each S pin, so tile c's S
out would land opposite tile c+4's S out instead of its S in. Each pair of
links across the spine would then have to swap places inside the spine that
also carries the bus (768 such pairs at four word tracks). With the rotation
and S in at the mirror x of S out, each link across the spine is a straight
wire on M5. The rotation also keeps the E-W links of the south row straight,
because E out and W in share a y. The price is that a south-row tile sees its
neighbours with N and S swapped and E and W swapped. The tile array table of
the interface specification gives that connectivity, and the model and both
testbenches use it.

Top pins
~~~~~~~~

========================================================= ====== ================ ==========
pins                                                      edge   position         layer
========================================================= ====== ================ ==========
68 for stream k, in and out                               N      above tile k     M5
288 of ``bus_in``                                         W      within spine     M4 and M6
288 of ``bus_out``                                        E      within spine     M4 and M6
90 for clocks, resets, ``fab_pgood`` and register port    S      middle channel   M5
41 for scan of tiles 0, 1, 4 and 5, four top chains and   S      west channel     M5
``scan_en``
41 for scan of tiles 2, 3, 6 and 7, four top chains and   S      east channel     M5
``test_mode``
========================================================= ====== ================ ==========

The south pins sit at the channels, so their nets run up a channel to the
spine without crossing a tile. The 90 pins of the middle channel fit its 208
M5 tracks. The bus pins alternate between M4 and M6, 144 on each, within the
spine's 25 um.

Clocks
------

========== ========================= ===================================================
clock      entry                     reaches
========== ========================= ===================================================
fab_clk    middle channel, S edge    tile clock gates, loader, power control, frame
                                     buffer read side, stream units
bus_clk    middle channel, S edge    the two bus stages
reg_clk    middle channel, S edge    register port, frame buffer write side
========== ========================= ===================================================

fab_clk enters at the middle channel and rises to the centre of the spine. A
balanced tree along the spine runs to four column points, one under the
service pins of each tile column (x = 41.1, 119.3, 197.5 and 275.7 um). Each
column point feeds the clock gates of the two tiles in that column, which
sit in the spine between them, and the top's fab_clk registers nearby. The S
edges of the two tiles are 12.5 um above and below the spine's centre line,
so both clock pins of a column get equal wires. Branches rise through the
channels to the stream units in the north strip.

A tile has a clock tree of its own, from its clock pin to its registers. The
top drives each tile clock pin earlier than the top's registers by that
insertion delay, which it takes from the tile's timing view. Registers on both sides
of a tile boundary are then clocked together, and the hop between two tiles
sees only the skew between their clock pins.

=================================================== ========
skew budget                                         limit
=================================================== ========
between any two tile clock pins (fab_clk)           20 ps
between a top port register and the mean arrival    30 ps
of its clock
=================================================== ========

bus_clk runs from the spine's centre along the spine to stage 1, about a
third of the way in from the west edge (x near 106 um), and to stage 2, a
third of the way in from the east edge (x near 211 um). Both are about
53 um from the entry. reg_clk runs to the register port and the frame
buffer's write side near the spine's centre. All clock trees of the top are
on VDD_AON.

The three clocks are asynchronous to each other, and the crossings between
them are listed in the interface specification. In the shift mode all
clocks run at 10 ns, and the clock gates pass it because ``scan_en`` drives
their test enable.

Clock gating
------------

Every bank of eight or more flops in the top that loads on an enable sits
behind an integrated clock gate (``fic_clock_gate``), one gate per FIFO
entry and one per register bank. A gate opens on the bank's write enable,
ORed with the synchronous reset where the bank has one, as the tile's
configuration frames do. It is clocked by the bank's own clock, so the
frame buffer entries are gated on reg_clk while the buffer's read side
stays on fab_clk. ``scan_en`` drives every test enable, so shift clocks
every flop as before. Where the gate takes the exact write enable, the
bank's enable multiplexer is gone. The cycle behaviour at every port is
unchanged.

The counts below are from the top synthesis (``make top-synth``) of the
gated RTL. The netlist holds 4,179 flops, 3,360 of them behind 102 bank
gates, and 110 gates in all with the eight tile clock gates. It has 8,611
cells, against 14,953 for the same synthesis of the ungated RTL, and most
of the difference is the enable multiplexers.

===================== ========================================= ====== ====== =====================================
unit                  bank                                      flops  gates  enable
===================== ========================================= ====== ====== =====================================
stream out, 4 units   entries, 16 x 32 bits each                2,048  64     push at the entry's write pointer
stream out, 4 units   head word (``stream_data``)               128    4      a word held, a push, or reset
frame buffer          entries, 16 x 42 bits, reg_clk            672    16     push at the entry's write pointer
stream in, 4 units    entries (``entry_0``, ``entry_1``)        256    8      push at the entry's write pointer
stream in, 4 units    word into the tile (``tile_data``)        128    4      pop, or reset
loader                popped frame (index and data)             38     1      pop, or reset
loader                config port drive (address and data)      38     1      a frame pending, or reset
control bridge        access fields, reg_clk                    17     1      start of an access
control bridge        write data                                13     1      a write taken on fab_clk
control bridge        read data                                 13     1      a read taken on fab_clk
power control         fabric-reset bit and tile clock enables   9      1      CTRL write, or reset
total                                                           3,360  102
===================== ========================================= ====== ====== =====================================

The head word is the one bank with a wider enable than its writes. Its
exact enable would need ``stream_out{k}_ready``, which arrives late from the
pin, so we open the gate in every cycle in which the unit holds a word or
takes one, and the ready still picks the next word at the register's input.

A gate needs its enable before the rising edge at the gate, which is
earlier in the tree than the flops behind it, so each enable is kept
shallow. Most are a decode of a registered pointer ANDed with a push. The
deepest are the pops of the stream in units (the clamped fabric ready and
the join group) and of the loader (the target decode of the head frame).
Each of these used to select the enable multiplexers of 32 or more flops
and now drives one gate.

The other 819 flops stay on their clock:

=================================== ====== ==========================================================
flops                               count  reason
=================================== ====== ==========================================================
bus stages                          576    load every bus_clk cycle
reset and crossing synchronizers    48     sample every cycle by design
counters and pointers               103    FIFO pointers, fill counts, the reset and release holds
                                           and the access timer, small and stepping on most cycles
                                           of a busy unit
registers that load every cycle     54     valid, ready, write strobes, ``pending_we``, ``cfg_we``
                                           and the register read data, with no enable to gate on
small control registers             38     thresholds, join mask, clamp, error flags and handshake
                                           states, under eight flops a bank
total                               819
=================================== ====== ==========================================================

In the tile the configuration frames are gated one frame at a time, and the
top gates each tile clock. The tile's out registers load every cycle by
design, so they, the config port's entry registers and the reset pipeline
stay ungated.

Synthesis reports that the stream in unit's word register can turn unknown
in a four-state run from power-up, because its pop is unknown while the
clamps are open in front of a tile that drives unknown values. In use the
clamps open only after the tiles have been reset, so this cannot arise.

Power
-----

========== ======= ============================================ ============================
net        voltage cells                                        switched
========== ======= ============================================ ============================
VDD_FAB    0.7 V   the eight tiles                              off when no kernel is loaded
VDD_AON    0.7 V   spine, north strip, channels and margins     no
VSS        0 V     both domains, one net joined on M8 and M9    no
========== ======= ============================================ ============================

VDD_FAB is switched by the package regulator, which reports it on
``fab_pgood``. The region has no power switch. Because both rails are at
0.7 V, no level shifter is needed. Each tile output that reaches always-on
logic passes a clamp, an AND gate on VDD_AON that holds its output at 0
while the clamp is enabled. There are 168 clamps: 34 for each stream column
(32 data bits, valid and ready) and one for each of the 32 tile scan outputs.
The tile-to-tile nets are plain wires with no always-on cell on them.

Bumps
~~~~~

Supply enters through bumps on a 50 um grid, seven columns at x = 8.3,
58.3, ... 308.3 um in three rows.

============ ========== ============================ =================
bump row     y (um)     rails, alternating from W    bumps
============ ========== ============================ =================
north row    122.9      VDD_FAB, VSS                 4 VDD_FAB, 3 VSS
spine        72.9       VSS, VDD_AON                 4 VSS, 3 VDD_AON
south row    22.9       VDD_FAB, VSS                 4 VDD_FAB, 3 VSS
============ ========== ============================ =================

Each supply bump then has a VSS bump 50 um away in both directions, and
each supply has a bump every 100 um along its row. The spine row sits on
the spine's centre line and the others 50 um above and below it. Each 16 um
pad feeds the M9 straps under it (at 4 points for a VDD_AON bump and at 8
for the others), and
``bumps.csv`` of the floorplan stage lists them for the sign-off
configuration.

Grid
~~~~

M9 runs upright and M8 across. The M8 straps over the tile rows are VDD_FAB
and VSS, and those over the spine and the north strip are VDD_AON and VSS.
The M9 straps run the full height of the region, so the VDD_AON straps among
them carry VDD_AON from the spine across the north row to the north strip.
M7 stubs over each tile drop VDD_FAB and VSS from M8 onto the tile's M6
straps. They are built for each instance, because the straps of a south-row
tile lie rotated.

The channels and margins have always-on rows under the VDD_FAB straps on
M8. They are fed from the spine and the north strip through the top's
always-on grid on M3 to M5, with straps on M5 along each channel.
The bus does not run over a tile, so it stays clear of the VDD_FAB vias on M7.

IR drop
~~~~~~~

The specification's limit is 3% static drop on each of VDD_FAB and VDD_AON at
1.25 times the peak power. Since static drop scales with the current, that
is 3% / 1.25 = 2.4% at the peak workload. The drops of the two levels add,
so we share the 2.4% out between them.

===================================================== ======== =========
share at the peak workload                            percent  at 0.7 V
===================================================== ======== =========
inside the tile, from its M6 pins                     0.6%     4.2 mV
from the bumps to the tile pins and the top's cells   1.8%     12.6 mV
total                                                 2.4%     16.8 mV
===================================================== ======== =========

The peak workload is all tile tracks carrying random words in the tile's
testbench, while the bus runs at full rate in the top's testbench.

Modes
-----

======== =========================== ==================================================
mode     clocks                      held by case analysis
======== =========================== ==================================================
func     as above                    ``scan_en`` = 0, ``test_mode`` = 0
off      as above                    as func, and the clamp register's output = 1
shift    all clocks at 10 ns         ``scan_en`` = 1, ``test_mode`` = 1
======== =========================== ==================================================

Both levels are timed in all three modes. At the tile, off has the
functional constraints, because the tile's boundary is the same in both and
its clamps and clock gates are in the top. Shift runs with the fabric on,
since the tile chains pass through it.

Scan
----

Every flop is a scan flop, and each chain stays in one clock domain, so no
lockup latch is needed. The clock gates take ``scan_en`` on their test
enable, and ``test_mode`` holds the resets released.

Each tile has four chains that end at its S-edge scan pins. The chain length
follows from the tile's flops:

==================================================== ========= =========
flops in a tile                                      W = 4     W = 5
==================================================== ========= =========
configuration (frame map)                            858       870
out registers, 4 sides                               768       896
config port entry registers                          39        39
reset pipeline                                       2         2
total                                                1,667     1,807
per chain, four chains                               417       452
==================================================== ========= =========

The top has its own chains, split by clock domain, with at most 1,000 flops
in a chain:

=========== ======================================================= ========= ======== ===========
clock       main flops                                              estimate  chains   per chain
=========== ======================================================= ========= ======== ===========
fab_clk     stream out units (2,048), stream in units (256),        2,600     5        about 520
            loader, power control, frame buffer read side (300)
bus_clk     bus stages (576)                                        580       1        about 580
reg_clk     frame buffer entries (16 x 42 = 672), register port     800       2        about 400
            and its synchronizers (130)
=========== ======================================================= ========= ======== ===========

That gives 8 x 4 + 8 = 40 chains, on the 40 ``scan_in`` and 40 ``scan_out``
ports at the S edge. The tile chains' outputs pass the scan-output clamps.
Their enable is the clamp register ANDed with ``~test_mode`` in always-on
logic after the register, because the clamp register is itself on a fab_clk
chain and would otherwise take scan data during shift. At 100 MHz one load
of the longest chain takes at most 10 us.

Spare cells
-----------

Both levels carry a reserve of spare cells, so that a fault found after the
base layers are released can be fixed in metal alone. The cells stand in
groups, and a group holds what the likely fixes of this RTL need. A changed
decode of a select code, a frame address or a register address takes NAND2,
NOR2 and an inverter. An enable that must be inverted or gated takes an
inverter and a NAND2 or NOR2. A changed multiplexer select, or a sticky flag
with a set and a clear, fits an AOI21 or OAI21 with an inverter. A parity or
compare bit takes the XOR2 or XNOR2. One more register, such as a status bit
or a pipeline stage, takes the scan flop, and the buffer drives a changed
net over a longer distance. The flop is the design's own scan flop, whose
only output is QN, so the inverters also serve to restore its polarity.

================ ========================== ===== =======================================
kind             cell                       count use
================ ========================== ===== =======================================
inverter         ``INVx1_ASAP7_75t_L``      2     inverted enable or select, flop polarity
NAND2            ``NAND2xp5_ASAP7_75t_L``   2     decode term, gated enable
NOR2             ``NOR2xp33_ASAP7_75t_L``   2     decode term, gated enable
AOI21            ``AOI21xp5_ASAP7_75t_L``   1     multiplexer select, flag set and clear
OAI21            ``OAI21xp5_ASAP7_75t_L``   1     multiplexer select, flag set and clear
XOR2             ``XOR2xp5_ASAP7_75t_L``    1     parity, compare, toggle
XNOR2            ``XNOR2xp5_ASAP7_75t_L``   1     equality compare
buffer           ``BUFx2_ASAP7_75t_L``      1     drive of a changed net
scan flop        ``SDFHx1_ASAP7_75t_L``     1     one more register
tie high         ``TIEHIx1_ASAP7_75t_L``    1     tie of the NAND2 and AOI21 inputs
tie low          ``TIELOx1_ASAP7_75t_L``    1     tie of every other input
total                                       14
================ ========================== ===== =======================================

The reserve is about 1% of each level's placed cells. The tile has twelve
groups on a grid of four by three over its rows, 168 cells. The top has ten
groups, 140 cells, where its flops are: five along the north strip, three on
the spine and two at the south edge, where the reset synchronizers of the
bus stages sit. No flop of a level may be farther from the nearest complete
group than 20 um in the tile and 40 um at the top.

The groups are placed after global placement and legalized with the other
cells. Every input is tied to the group's tie cells, and every output is
left open. The gates, the tie cells and their nets are dont_touch from the
start, and the flops from the end of the clock tree stage, because a
dont_touch flop stops the tree builder. No spare is on a scan chain or a
clock tree, and the repairs, the buffer pruning and the ECO stage neither
change nor count them. The tile's spares are on VDD_FAB and the top's on
VDD_AON. The hand-off lists every spare with its place, group and tie nets.

Release 1.4
-----------

Release 1.4 lays the top out again from its RTL. The RTL makes the loader
treat the tiles as not ready from the edge at which synchronized power
good falls or the tile reset asserts, and holds ``stream_in{k}_ready``,
``stream_out{k}_valid``, ``reg_ack`` and ``reg_rdata`` at 0 from the first
cycle of their domain's reset (interface specification, Frames and Clocks
and resets). Each port gate is one AND with the domain's synchronized
reset after the port register, inside the 365 ps and 2 ns output budgets.
The configuration-lost bit CTRL[2], which release 1.3 added on spares, is
now synthesized with the rest of the top.

The tile is release 1.2's, byte for byte. The top keeps its outline, pins,
bumps, floorplan, power grid and spare groups, and its cells are placed
and routed anew, so every layer of the top's GDS is new and all ten spare
groups are complete again.

Release 1.4.1
-------------

Release 1.4.1 keeps the RTL, the constraints and the tile of release 1.4
and lays the top out again with one change to its flow: every hold repair
of the top, at the clock tree, at global route and after routing, pads only
the paths that miss the 8 ps hold margin and leaves the paths that meet it
as they are. The top keeps its outline, pins, bumps, floorplan, power grid,
spare groups, global placement and clock tree. Its repair cells are new,
the legalization around them moves some of the other cells, and it is
routed anew, so every routing layer of the top's GDS changes again.

Layers
------

====== ============ ======== ================================== ==========================================
layer  direction    pitch    tile                               top
====== ============ ======== ================================== ==========================================
M1     upright      36 nm    cells, rails                       cells, rails
M2     across       36 nm    signals, rails                     signals, bus
M3     upright      36 nm    signals                            signals, always-on straps
M4     across       48 nm    signals, E and W pins              signals, bus, bus pins, always-on straps
                                                                in the spine and strip
M5     upright      48 nm    signals, N and S pins              signals, spine crossings, N and S pins,
                                                                always-on straps in the channels
M6     across       64 nm    signals, VDD_FAB and VSS straps    signals, bus, bus pins
                             (power pins)
M7     upright      64 nm    none                               signals, VDD_FAB and VSS stubs to the
                                                                tiles' M6
M8     across       80 nm    none                               power straps only
M9     upright      80 nm    none                               power straps only, bump connection
====== ============ ======== ================================== ==========================================

Risks
-----

- The hop cannot be pipelined, because the mapping tools assume one cycle a
  hop, and in LVT it misses at SS. The word path is planned in SLVT (about
  17% of the tile's cells) and the add/logic unit is built for depth. The
  trial placement must show the hop within 5% of the period, or the
  architecture changes before the RTL freezes.
- The S-to-S hop crosses the 25 um spine instead of a 10 um channel, so it
  has the longest wire between tiles. A taller spine lengthens it.
- Static drop may exceed 2.4% at the peak with a bump only every 100 um per
  rail. Wide M8 and M9 straps and bump sources spread over the pad are
  planned from the start.
- The spine carries the 288 bus bits beside the config port and the top's
  logic on a quarter of its tracks. Its height is confirmed from the first
  global route of the top.
- Each 10 um channel holds two grids beside the always-on buffers and the
  south pin nets.
- Hold at FF between tiles depends on the tile clock pins being balanced
  against the tile's insertion delay.
