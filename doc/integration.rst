Integration notes
=================

The region ``fic_top`` is delivered as one hard block of 316.656 x 157.140
um. Its eight routing tiles share the switched supply VDD_FAB, and an
always-on top on VDD_AON loads their configuration frames from the register
port, passes four 32-bit streams in and four out at the north edge, clamps
every tile output that reaches always-on logic, and carries the 288-bit bus
from west to east through two ``bus_clk`` stages. The block routes its
signals on M1 to M7 and its own power grid on M8 and M9, and takes its
supplies from 21 bumps placed over it. A chip with four regions places four
such blocks. Each has its own pins, clocks, resets, supplies and
``fab_pgood``, and nothing is shared between them inside a block.

What the ports and registers do is given in the
:doc:`interface specification <interface>`, and the floorplan in the
:doc:`region plan <plan>`. Layout figures on this page are from the final
layout of the release 1.1 run (commit fba0a18) unless a table names another
run.

Pins
----

All 1,020 signal pins sit on the die edge. The table gives the centre of
each pin along its edge, measured from the lower left corner of the block.
The DEF and the abstract LEF of the final layout of the release run give the
same layer and shape for every pin.

============================================== ===== ==== ====== =============================
pins                                           count edge layer  position along the edge (um)
============================================== ===== ==== ====== =============================
``stream_in{k}_data[31:0]``                    32    N    M5     x = 19.788 to 61.452
``stream_out{k}_data[31:0]``                   32    N    M5     x = 19.692 to 61.356
``stream_in{k}_valid``, ``_ready``             2     N    M5     x = 20.940, 22.188
``stream_out{k}_valid``, ``_ready``            2     N    M5     x = 20.844, 22.284
``bus_in[287:0]``                              288   W    M4, M6 y = 61.020 to 84.876
``bus_out[287:0]``                             288   E    M4, M6 y = 61.020 to 84.876
``reg_rdata[31:0]``                            32    S    M5     x = 154.092 to 162.636
``reg_wdata[31:0]``                            32    S    M5     x = 155.724 to 161.100
``reg_addr[15:0]``                             16    S    M5     x = 157.260 to 159.564
``reg_ack``, ``reg_req``, ``reg_we``           3     S    M5     x = 155.628, 158.028, 158.796
``reg_rst_n``, ``fab_rst_n``, ``bus_rst_n``    3     S    M5     x = 158.124, 158.220, 158.604
``bus_clk``, ``fab_clk``, ``reg_clk``          3     S    M5     x = 158.316, 158.412, 158.508
``fab_pgood``                                  1     S    M5     x = 158.700
scan bits 7:0, 23:16 and 35:32, ``scan_en``    41    S    M5     x = 78.300 to 82.140
scan bits 15:8, 31:24 and 39:36, ``test_mode`` 41    S    M5     x = 234.684 to 238.524
============================================== ===== ==== ====== =============================

The stream rows give stream 0, above tile 0. Stream k has the same pattern
78.192k um further east, the pitch of the tile columns. Within a stream the
data bits run from bit 0 in the west, with the in and out pins of a bit side
by side. The south pins sit in the three channels between the tile columns
(west, middle and east), so their nets reach the spine without crossing a
tile.

The bus pins alternate between layers, even bits on M4 and odd bits on M6,
and ``bus_out[i]`` sits at the same y as ``bus_in[i]``. The bit order along
the edge is not monotonic, so positions must be taken from the LEF. M5 pins
are 24 x 84 nm, M4 pins 84 x 24 nm and M6 pins 70 x 32 nm.

Supplies and bumps
------------------

========= ======= ============================================== =================
net       voltage cells                                          switched
========= ======= ============================================== =================
VDD_FAB   0.7 V   the eight tiles                                by the package
                                                                 regulator
VDD_AON   0.7 V   spine, north strip, channels and margins       never
VSS       0 V     both domains, one net                          never
========= ======= ============================================== =================

The region holds no power switch and no level shifter. VDD_AON must be on
whenever any pin of the region is driven. Timing is signed off at SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The power drawn in func and
with the fabric off is given in the record "Power per mode".

Supply enters through 21 bumps on a 50 um grid, in three rows lettered from
the south and seven columns numbered from the west. Column n sits at x =
8.328 + 50(n - 1) um.

=============== ========= ========= ========= ========= ========= ========= =========
row             1         2         3         4         5         6         7
=============== ========= ========= ========= ========= ========= ========= =========
C, y = 122.948  VDD_FAB   VSS       VDD_FAB   VSS       VDD_FAB   VSS       VDD_FAB
B, y = 72.948   VSS       VDD_AON   VSS       VDD_AON   VSS       VDD_AON   VSS
A, y = 22.948   VDD_FAB   VSS       VDD_FAB   VSS       VDD_FAB   VSS       VDD_FAB
=============== ========= ========= ========= ========= ========= ========= =========

That gives 8 VDD_FAB, 3 VDD_AON and 10 VSS bumps. Rows A and C lie over the
tile rows and row B on the spine's centre line. Each 16 um pad lands on the
M9 straps of its net, at 8 feed points for VDD_FAB and VSS and at 4 for
VDD_AON. The bumps are not drawn in the GDS. Their centres are in the
hand-off bump table.

The specification limits the static drop on each net to 3% of 0.7 V (21 mV)
at 1.25 times the peak power. The record "End-to-end static drop" adds the
top's drop from the bumps to each tile's pins and the tile's own drop from
its pins:

========= ================ ==================== ========
net       at the peak (mV) at 1.25 x peak (mV)  limit
========= ================ ==================== ========
VDD_FAB   9.43             11.78 (1.68%)        21 mV
VDD_AON   9.18             11.48 (1.64%)        21 mV
VSS       10.19            12.74 (1.82%)        21 mV
========= ================ ==================== ========

These drops count from the bumps, so the package's own drop and the
regulator's tolerance come on top of them.

Placing four regions
~~~~~~~~~~~~~~~~~~~~

The outer bump columns sit 8.328 um inside the west and east edges, and the
rows 22.948 um above the south edge and 34.192 um below the north edge. Two
blocks abutted side by side would put two bump columns 16.656 um apart. At a
pitch of 350 um in x (seven bump pitches, a gap of 33.344 um between the
outlines) the 50 um grid runs on across the blocks, and so it does at a
pitch of 200 um in y (a gap of 42.860 um). Blocks abutted north to south
keep their rows 57.140 um apart.

Because each ``bus_out`` bit faces the ``bus_in`` bit of the same index,
blocks in one row can pass the bus from one to the next on straight wires.
Each block adds two ``bus_clk`` cycles. Both port budgets assume a register
outside the block, so a direct link between two blocks must be timed with
both blocks' views rather than by adding their budgets.

Clocks and resets
-----------------

============ ========== ========== ==========================================
clock        period     registers  reaches
============ ========== ========== ==========================================
``fab_clk``  0.909 ns   2,848      tile clock gates, loader, power control,
                                   frame buffer read side, stream units
``bus_clk``  1.000 ns   578        the two bus stages
``reg_clk``  4.000 ns   753        register port, frame buffer write side
============ ========== ========== ==========================================

The three clocks are asynchronous to each other, and the chip need not
relate them. All three must run whenever the region is in use, in the off
mode too. ``fab_clk`` runs the loader, power control and the stream units,
and every access to CTRL, JOIN and THRESH completes through it.

Each clock has its tree inside the block. The chip balances its own trees
against the insertion delays below (ps, from the clock pin). The register
columns are those of the final layout's clock balance reports of the
release run of edf59dd, timed with the constraints' driving cell and
derates, at the mean of the early and late arrival of a rising edge. The
last column is the minimum and maximum clock tree path of a rising edge at
the clock pin in that run's hand-off Liberty views, which are written
without either, read at a 20 ps transition on the pin.

========== ====== ======= ================ ================ ================
clock      corner mean    registers        tile clock pins  Liberty view
========== ====== ======= ================ ================ ================
fab_clk    SS     321.5   310.3 to 338.4   176.3 to 181.5   282.7 to 334.9
fab_clk    TT     235.3   226.3 to 248.4   124.6 to 129.9   210.1 to 242.9
fab_clk    FF     187.1   179.2 to 198.1   95.7 to 101.1    165.8 to 195.3
bus_clk    SS     155.2   150.2 to 159.7                    128.2 to 144.5
bus_clk    TT     116.1   110.4 to 120.3                    98.2 to 112.2
bus_clk    FF     94.6    87.6 to 98.6                      79.9 to 94.0
reg_clk    SS     200.5   193.9 to 205.7                    171.4 to 194.1
reg_clk    TT     144.3   139.3 to 152.0                    126.4 to 145.1
reg_clk    FF     113.6   109.3 to 121.7                    101.0 to 117.8
========== ====== ======= ================ ================ ================

The tile clock pins are driven early by the tile's own insertion delay
(142.0 ps ahead of the register mean at SS), so that registers on both sides
of a tile boundary are clocked together. They are not sinks of the chip's
tree.

Each reset pin is active low and may assert and release at any time and in
any order. Both edges pass a two-stage synchronizer of the reset's own
clock, so a reset takes effect only while that clock runs. Each pin must
stay low for at least 40 ns with the clocks running, which covers the
``reg_clk`` synchronizer and the frame buffer's reset handshake between
``reg_clk`` and ``fab_clk``. A shorter pulse may be missed. At power-up
all three resets are held low for 40 ns once VDD_AON is up and the clocks
run. What each reset clears is listed in the interface specification
(Clocks and resets).

Port budgets
------------

Every external delay counts from the mean arrival of its clock at the
region's registers (the mean column above), not from the clock pin. The
plain hand-off SDC states each one against the clock pin of the register
nearest that mean (``-reference_pin``).

========================================================== ======= ========= ============ ============
ports                                                      clock   modes     input delay  output delay
========================================================== ======= ========= ============ ============
``stream_in{k}_data``, ``_valid``, ``stream_out{k}_ready`` fab_clk all       0 to 365 ps
``stream_in{k}_ready``, ``stream_out{k}_data``, ``_valid`` fab_clk all                    0 to 365 ps
``bus_in``                                                 bus_clk all       0 to 450 ps
``bus_out``                                                bus_clk all                    0 to 450 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``       reg_clk all       0 to 2 ns
``reg_ack``, ``reg_rdata``                                 reg_clk all                    0 to 2 ns
``scan_in``, ``scan_out`` bits 36:0                        fab_clk func, off 0 to 365 ps  0 to 365 ps
``scan_in``, ``scan_out`` bit 37                           bus_clk func, off 0 to 450 ps  0 to 450 ps
``scan_in``, ``scan_out`` bits 39:38                       reg_clk func, off 0 to 2 ns    0 to 2 ns
``scan_in``, ``scan_out``                                  own     shift     0 to 3 ns    0 to 3 ns
reset pins, ``fab_pgood``                                  none    all       asynchronous
``scan_en``, ``test_mode``                                 none    all       static
========================================================== ======= ========= ============ ============

Every input, the clocks included, is driven by a ``BUFx4f_ASAP7_75t_L`` and
every output is loaded with 5 fF. The region is signed off with setup
uncertainties of 27.3 ps (``fab_clk``), 30 ps (``bus_clk``) and 120 ps
(``reg_clk``), 300 ps in shift, a hold uncertainty of 8 ps and derates of
0.95 early and 1.05 late on cells and wires. The budgets are derived in the
:doc:`timing budgets <budgets>` (Top port budgets). The reset pins and
``fab_pgood`` pass synchronizers inside the region, which bounds their paths
there (timing budgets, Crossings), so they need no timing relation to any
clock outside it.

Modes
-----

======== ======================================= ========================================
mode     pins held                               state
======== ======================================= ========================================
func     ``scan_en`` = 0, ``test_mode`` = 0      fabric powered, clamps as firmware sets
off      ``scan_en`` = 0, ``test_mode`` = 0      VDD_FAB off, clamp register at 1
shift    ``scan_en`` = 1, ``test_mode`` = 1      all three clocks at 10 ns, fabric powered
======== ======================================= ========================================

The region is signed off in all three modes, and the hand-off SDC is given
for each. ``scan_en`` and ``test_mode`` must stay 0 outside a scan test,
and always while VDD_FAB is off. ``scan_en`` opens every clock gate, the
eight tile clock gates included, and ``test_mode`` opens the clamps on the
tile scan outputs.

Isolation and power control
---------------------------

The tiles form the power domain PD_FAB and the rest of the block PD_AON.
Each tile output that reaches always-on logic passes a clamp, an
``AND2x2_ASAP7_75t_R`` on VDD_AON that is already in the netlist and holds
its output at 0 while enabled. There are 168 clamps: 34 for each stream
column (``u_clamp_stream_0`` to ``_3``, 32 data bits, valid and ready) and
32 on the tile scan outputs (``u_clamp_scan``). All are enabled by the
clamp register of power control (``u_power_ctrl.clamp``, CTRL[1]), and the
scan-output clamps are also opened by ``test_mode``. The isolation check of
the record "Isolation and power-off simulation on the final netlist"
followed all 7,200 tile outputs and found each of the 168 clamps in place
with that enable. The chip flow must not insert isolation cells or level
shifters. The hand-off UPF declares none, since the clamps are logic and
both rails are at 0.7 V.

Power-down and reload
~~~~~~~~~~~~~~~~~~~~~

VDD_FAB is switched off when no kernel is loaded. The regulator reports it
on ``fab_pgood``, which must be 1 only while VDD_FAB is within its range.
Firmware powers the fabric down and reloads it through CTRL (0x0000) and
STATUS (0x0001) as below. The example keeps all eight tiles in use, so a
running fabric shows CTRL = 0xFF00 and STATUS = 0x100D. STATUS bits are
[0] loader idle, [1] frame buffer full, [2] tiles ready, [3] power good,
[4] ``fab_clk`` domain in reset and [12:8] free frame buffer entries, and
they lag the ``fab_clk`` domain by up to three ``reg_clk`` cycles.

==== ================================= ================================== ===================================== ========
step firmware                          access                             then                                  STATUS
==== ================================= ================================== ===================================== ========
1    poll STATUS until [0] = 1         read 0x0001                        the loader is idle                    0x100D
2    set the clamps and fabric reset   write 0x0000 = 0x0003 (0xFF03      the streams refuse new words, words   0x1009
                                       keeps the clock enables)           in the stream out units stay
                                                                          deliverable, the tiles are in reset
3    have the regulator switch         none in the region                 ``fab_pgood`` falls and the tile      0x1001
     VDD_FAB off                                                          clocks stop
4    poll STATUS until [3] = 1         read 0x0001                        VDD_FAB is back in range              0x1009
5    release the fabric reset, keep    write 0x0000 = 0xFF02              the tiles stay in reset for 16        0x100D
     the clamps, enable the clocks                                        ``fab_clk`` cycles and are clocked
                                                                          8 more before they are ready
6    poll STATUS until [2] = 1, then   read 0x0001, write 0x0000 = 0xFF06 the configuration-lost bit is clear   0x100D
     clear the configuration-lost bit                                     and CTRL reads 0xFF02
7    load the kernel                   write 0x8000 + (bcast << 9) +      the frames pass the 16-entry buffer,  [0] = 0
                                       (tile << 6) + index = frame word,  and the loader writes them in order
                                       0x0004 + k = THRESH k,
                                       0x0003 = JOIN
8    poll STATUS until [0] = 1, then   read 0x0001, read 0x0000           CTRL = 0xFF02: the frames are in      0x100D
     read CTRL                                                            place. CTRL = 0xFF06: the tiles were
                                                                          reset after step 6, go back to step 4
9    release the clamps                write 0x0000 = 0xFF00              the streams take words again          0x100D
10   read CTRL once more               read 0x0000                        CTRL = 0xFF00. CTRL = 0xFF06: power   0x100D
                                                                          good fell between steps 8 and 9,
                                                                          close the clamps, go back to step 4
==== ================================= ================================== ===================================== ========

Firmware must clear CTRL[2] in each reload, before it writes the frames,
and read it again before and after it opens the clamps. CTRL[2] is set at every
``fab_clk`` edge at which the tiles are held in reset, so a 1 in step 8
means that the tiles lost their configuration after step 6, even if
``fab_pgood`` fell and returned between two STATUS polls. A write of 1
while the tiles are still in reset, the 16-cycle release hold included,
leaves the bit set, which is why step 6 waits for STATUS[2] = 1. The
interface specification (Power control) gives the same sequence with the
timing of the bit.

Frames may also be written while the fabric is off, and they wait in the
buffer, but a reset of the tiles after they are loaded and before step 6
would then go unrecorded. While the buffer is full, STATUS[1] is 1 and a
frame write waits. If it still cannot be pushed after 64 ``reg_clk``
cycles, it is acknowledged without effect and sets ERROR[0] (0x0002,
cleared by writing 1). The top bench drives the release 1.2 sequence,
without steps 6 and 8, on the RTL with the streams compared against the
model, and both seeds pass (record "Power-down and reload on the top
bench"). The configuration-lost cases of the verification plan cover the
two new steps.

Power good falling with the clamps open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A low power good closes the clamps by itself, ahead of any firmware write.
Counting the first ``fab_clk`` edge that samples ``fab_pgood`` low as edge 1,
which comes at most one cycle after the fall:

=================================== ===============================================================
``fab_clk`` edge                    effect
=================================== ===============================================================
1                                   the power-good synchronizer samples the fall
2                                   synchronized power good falls, so no tile clock edge follows
3                                   CTRL[1] is set and the clamps close (plus the register's clock
                                    to output and the clamp gate), ``stream_in{k}_ready`` is 0, the
                                    stream in units are emptied and the tiles are held in reset
4                                   CTRL[2] is set (plus the register's clock to output)
4 cycles (3.64 ns) after the fall   the latest point at which VDD_FAB may leave its range
=================================== ===============================================================

The supply must therefore drop ``fab_pgood`` at least 4 ``fab_clk`` cycles
before VDD_FAB leaves its range. CTRL[1] is set at every edge at which power
good is low, over any CTRL write at the same edge, so firmware cannot
release the clamps while power good is low. Afterwards CTRL reads the
clamp bit and the configuration-lost bit set, with the reset bit and the
clock enables as firmware left them (0xFF06 after 0xFF00), STATUS shows
[3] and [2] at 0, and CTRL[1] and CTRL[2] stay 1 after power good
returns. Frames not yet loaded wait in the buffer. Firmware reloads from
step 4.

Outputs while the fabric is off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== =====================================================================
output                     while VDD_FAB is off and the clamps hold
========================== =====================================================================
``stream_in{k}_ready``     0
``stream_out{k}_valid``    1 until the outside has taken the words that unit k held when the
                           clamps closed, then 0
``stream_out{k}_data``     the head word while valid is 1, otherwise a known value to ignore
``bus_out[287:0]``         ``bus_in`` two ``bus_clk`` edges after it was sampled, as in func
``reg_ack``                every access completes within 80 ``reg_clk`` cycles
``reg_rdata``              read data as in the address map, STATUS with [3] and [2] at 0, CTRL with
                           [1] and [2] at 1
``scan_out[31:0]``         0, the clamped tile chains
``scan_out[39:32]``        the last flop of each of the top's own chains, known
========================== =====================================================================

Scan
----

The region has 40 scan chains, each inside one clock domain, so no lockup
latch is needed.

=========================== ====== ======== ========================== ===============================
``scan_in``, ``scan_out``   chains clock    flops a chain              pins
=========================== ====== ======== ========================== ===============================
[4i+c], chain c of tile i   32     fab_clk  451 for c = 0, 452 for     west channel for tiles 0, 1, 4
                                            c = 1 to 3                 and 5, east for 2, 3, 6 and 7
[36:32]                     5      fab_clk  569, 570, 569, 570, 570    32 to 35 west, 36 east
[37]                        1      bus_clk  578                        east
[39:38]                     2      reg_clk  376, 377                   east
=========================== ====== ======== ========================== ===============================

The lengths are those of the chain reports of both levels in the final
layout of the release run. They match the chains that the record "Scan on
the final netlists" traced through the netlists, with every flop on a
chain. The tile chains pass the scan-output clamps.

Behind the clock tree each of the top's chains groups its leaves along the
clock tree (in practice the flops of one clock gate, or a subtree of the
free flops), orders the groups by place from the scan_in pin to the chain's
last flop, with a cost for hops that a fitted hold estimate finds short,
and tours each group by place (since release 1.2; release 1.1 took the
leaves latest-clocked first, regardless of place). The order of the top's
chains therefore follows the tree and placement of each layout, and ``fic_top_scan_order.csv``
of the hand-off gives it for the layout handed off. The tile's chains keep
their order by place.

Shift runs with ``scan_en`` = 1 and ``test_mode`` = 1 and all three clocks
at up to 100 MHz (10 ns). A load of the longest chain takes 578 cycles, or
5.78 us. ``test_mode`` holds every reset synchronizer released and opens the
scan-output clamps for capture too. ``scan_en`` is the test enable of every
clock gate: the 110 of the top (102 on register banks and FIFO entries and
8 on the tile clocks) and the 38 in each tile. VDD_FAB must be on and ``fab_pgood``
high for the whole test, because the tile chains run through the fabric and
a low power good stops the tile clocks in capture and sets the clamp
register.

After a scan test every register, the clamp register among them, holds
scan data. ``fab_rst_n`` and the other two resets must be applied before
functional use, and before VDD_FAB is switched off. Until then the clamps
may be open.

Hand-off views
--------------

``make handoff`` gathers both levels' views from their final files into
``build/handoff/fic_tile`` and ``build/handoff/fic_top``. It never starts a
stage of the flow, so it hands off what the last build of each level left.
In the table, LEVEL stands for ``fic_tile`` or ``fic_top``.

============================== ==========================================================================
file                           contents
============================== ==========================================================================
``LEVEL.gds``                  the layout, at the top with the eight tiles merged in, up to M9
``LEVEL.lef``                  outline, signal pins with their layers, obstructions on M1 to M9, and the
                               supply pins (VDD_FAB, VDD_AON and VSS at the top, VDD and VSS at the tile)
``LEVEL.v``, ``LEVEL_pg.v``    final netlist without and with supply pins. The top's keeps every cell,
                               fill and decap included, and the tile's leaves out fill.
``LEVEL_{ss,tt,ff}.lib``       timing model at each corner, written from the func constraints without
                               driving cells or derates
``LEVEL_{ss,tt,ff}.spef``      extracted parasitics. ASAP7 has one set of extraction rules, so the tile's
                               one extraction is given under each corner's name.
``LEVEL_{func,off,shift}.sdc`` plain SDC of each mode, written from the sign-off constraints on the final
                               database
``LEVEL_scan.csv``             each chain's pins, clock, scan enable, length, inversion, and first and
                               last flop
``LEVEL_scan_order.csv``       every flop of every chain in shift order
``LEVEL_spares.csv``           every spare cell with its cell, lower left corner, orientation, group and
                               the tie net of each input
``fic_top.upf``                the two domains and their supply states, with no isolation and no level
                               shifting at the fabric's boundary
``fic_top_bumps.csv``          each bump's name (row letter and column number), net, layer and centre
``MANIFEST``                   size, sha256, commit and make target of every file, with notes
============================== ==========================================================================

``make handoff-sdc-check`` times each level and mode under the sign-off
constraints and under the plain SDC. In the record "Hand-off SDC check" all
six pairs gave the same worst setup slack at SS and worst hold slack at FF,
with a largest difference of 0.0000 ps.

Metal-only changes
------------------

Both levels carry groups of spare cells, so that a late change of the logic
can be made in the metal and via layers alone, on the base layers that have
already been released. A spare is named ``spare_gNN_KIND`` (``spare_g03_nor2_1``
is the second NOR2 of group 3). Its inputs are tied to its own group's
``spare_gNN_lo`` or ``spare_gNN_hi`` net, and its output is open. A group
holds an SDFHx1 flop and gates of every kind of the level's mix. Spares are
on no scan chain and no clock tree.

A change is made in two parts. The RTL change is kept as a patch, which
make applies to a copy of rtl/ and synthesizes again, so the released RTL
never changes. The layout change is a change file, a text list of
directives by instance and pin, headed by a ``# rtl:`` line that names the
RTL change it implements:

================================ ==============================================
directive                        effect
================================ ==============================================
``net NAME``                     a new net
``disconnect INST/PIN``          takes the pin off its net
``connect INST/PIN NET``         puts a free pin on a net
``rename INST NEW_NAME``         gives a spare a new name
================================ ==============================================

A used spare flop takes the name that synthesis gives the register in the
patched RTL (for example ``configured$_DFFE_PP_``), so that the
register-by-register checks pair it. Instance names are not in the masks.

For example, these lines put spare flop g00 on the nearest clock leaf and
give it its next state from the group's AOI21::

    net configured_next
    disconnect spare_g00_dff/CLK
    connect spare_g00_dff/CLK clknet_leaf_11_fab_clk
    disconnect spare_g00_dff/D
    connect spare_g00_dff/D configured_next
    connect spare_g00_aoi21/Y configured_next

A spare flop's clock pin goes to the leaf net of its clock whose buffer
stands nearest, and the code bits, resets and selects are taken from the
nearest net that carries them (the buffered internal reset has copies all
over the tile). Many register outputs are QN pins, so signals often arrive
inverted, and the gates are chosen for that.

The ECO stage (flow/lib/eco_metal.tcl) serves both levels. It reads the
level's final routed database, applies the change file, and routes the
touched nets again: their wires are taken up inside an incremental global
route, and the detailed router then routes them. The router may move the
wires of a few neighbours too. The stage counts every net whose wiring
changed, and writes the database, DEF, netlist and parasitics. The level's
own recipes then write the GDS and the views. No fill is placed again.

The stage refuses a change, exits with an error and writes nothing, when

- a directive is not one of the four above (``resize``, ``add``, ``move``
  and ``swap`` are refused),
- an instance, pin or net does not exist, or a pin is a supply pin,
- a base cell is renamed,
- a net is left with two drivers, or with loads and no driver, or an input
  of a touched cell is left on no net,
- any instance's master, place, orientation or placement status differs
  from the start, after the change or after the route.

Router markers or antenna violations after the route also stop it.
``make eco-metal-bad`` shows each refusal on a bad change file.

A change is judged by a variant of the level's sign-off configuration,
such as signoff/fic_tile_eco.toml. It includes the same locked limits and
has the same modes and ports. Its RTL is the patched copy and files.synth
the new synthesis, so ``rtl`` and ``equiv`` compare the changed layout
with the RTL that it implements. ``frozen`` compares the final DEF with the
released one and must find the base layers, pins and outline unchanged.
The function group is left out, because the locked bench tests the
released RTL. A change therefore needs a bench of its own before it is
released.

The rehearsals of both levels and their variant runs are in the records
"Metal-only ECO rehearsal on the tile" and "Metal-only ECO rehearsal at the
top".

Spare cells
~~~~~~~~~~~

Each spare group holds one flop, in the top's ten groups and in the tile's
twelve alike. A change that needs a synchronizer or a register field
therefore draws its flops from several groups, and its reach is set by the
distance to the second or third nearest spare flop rather than to one
complete group. The spare report of each level (``reports/spares.rpt``)
gives the farthest distance from any flop to its second and to its third
nearest spare flop, and to a complete group. ``LEVEL_spares.csv`` of the
hand-off lists every spare with its place and group.

================================== ============ ============
farthest distance from any flop    tile (1.2)   top (1.4.1)
================================== ============ ============
to a complete group                11.9 um      30.2 um
to its second nearest spare flop   22.4 um      78.9 um
to its third nearest spare flop    28.0 um      126.3 um
================================== ============ ============

The tile's figures are from the release run of 61455a7, which release 1.4.1
keeps byte for byte, and the top's from the release run of edf59dd. So the
tile can take a change of three flops anywhere, while at the top a
two-flop change reaches every flop within 79 um and a three-flop change
within 127 um. Every spare of both levels is unused in release 1.4.1. The
mix of groups can change only in a release that changes the base layers.

Known limits
------------

- The timing model leaves out the top's path exceptions that name ``-to``
  or ``-through`` points, such as the bounds on ``fab_pgood`` and on the
  crossings between clocks, so at the pins it can be tighter than the
  region itself. ``fab_pgood`` and the reset pins carry setup arcs in the
  Liberty views, although they are asynchronous inputs.
- The top's own chains 32, 33, 35 and 36 lie in the north strip while their
  pins sit on the south edge, so their first and last links are long. Since
  release 1.2 each chain keeps its last flop and orders its groups of
  leaves by place from the scan_in pin, which shortened the first links. In
  the final layout of release 1.4.1 (release run of edf59dd) the first and
  last links of chains 32 to
  36 run 74.2 to 253.0 um from pin to flop pin (Manhattan distance), the
  longest out of chain 35's last flop; in release 1.1 they ran 103.5 to
  326.3 um. Only another pin placement or band split would shorten them
  further. They are timed in shift mode like every other link.
- Words in flight are lost when ``fab_pgood`` falls with the clamps open.
  The stream in units are emptied, and words inside the kernel are gone
  with the tiles' state, while the stream out units still deliver what
  they held. The region gives no count of the words that the kernel had
  taken, so the stream's owner restarts it from its own bookkeeping.
- The clamps close 3 cycles of ``fab_clk`` as it runs after ``fab_pgood``
  falls. The supply's requirement is 4 such cycles, which is 3.64 ns only at
  the 0.909 ns period, and with ``fab_clk`` stopped the clamps do not follow
  power good at all.
- The drops are static, and dynamic drop is not analysed. The top's run
  gives each tile one voltage, at one node of its grid, so the sum with the
  tile's own drop is an estimate rather than a solution of both grids.
- The power-off simulation shows a fall of power good with the clamps open
  on the final netlist for one phase of the fall per seed (seeds 1 to 3
  were run), and the top bench's power_loss run for one seed.
- The crossings' hold checks are cut in every mode, so a capture cycle that
  pulses two clocks together is not checked for hold between their domains.
  A tester should capture one clock domain at a time.
- The hand-off SDC check compares only the worst setup slack at SS and the
  worst hold slack at FF. In another timer the port paths can move by a few
  ps, because the reference register that the plain SDC names may not be
  the one that timer would pick.
