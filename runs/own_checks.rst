Own checks on the routed region
===============================

These runs hold the routed region to the checks that the sign-off command
does not make. Every figure below was measured on the final stage of both
levels: the tile's ``final.v`` and ``final.odb`` with its extracted SPEF
(written at 05:46), and the top's ``final.v`` and ``final.odb`` with its SS
and FF SPEF files (written at 05:50 and 05:51 on the same day). The make
targets are in ``scripts/signoff_checks.mk``. They take the final files
whenever a level has them, and the clock tree stage with parasitics
estimated from its placement before that (``OWN_TILE_STAGE`` and
``OWN_TOP_STAGE`` choose).

Flat timing
-----------

Both netlists are linked, with the tile's netlist and SPEF under each
``u_tile_*`` instance, and timed with the top's constraints at SS and FF.
Every net that drives a load carries parasitics. The worst slack of each
mode over register-to-register paths, in ps:

====== ============ =========== ============ ===========
mode   setup at SS  hold at SS  setup at FF  hold at FF
====== ============ =========== ============ ===========
func   +33.1        +23.6       +401.3       +8.9
off    +33.1        +23.6       +401.3       +8.9
shift  +279.5       +23.6       +566.4       +8.9
====== ============ =========== ============ ===========

Over all paths the figures are the same except at SS hold, where a port
path sets +18.6 ps in each mode. The port budgets count from the mean
arrival over every register of their clock, and in the flat design that
mean takes in the tiles' registers, so port paths are shown here but judged
at each level alone.

The links between tiles, worst in the functional mode:

=================== =========== ==========================================================
links               slack ps    worst path
=================== =========== ==========================================================
channel, setup SS   +127.1      ``u_tile_7`` E word track 3 into ``u_tile_6`` N word out
spine, setup SS     +115.0      ``u_tile_3`` S word track 0 into ``u_tile_7`` N word out
loopback, setup SS  +155.4      ``u_tile_3`` E word track 2 back into its E control out
channel, hold FF    +54.6       ``u_tile_2`` E nibble track 7 into ``u_tile_3``
spine, hold FF      +64.0       ``u_tile_7`` S nibble track 2 into ``u_tile_3``
loopback, hold FF   +64.9       ``u_tile_4`` E nibble track 2 back into its W side
=================== =========== ==========================================================

The spine crossing is the longest hop, as the plan expects, and it keeps
115 ps at SS. The tile clock pins, taken at the midpoint of early and late
arrival at the first cell inside each tile, lie within 11.4 ps of each
other at SS and 11.0 ps at FF, against the 20 ps budget. The tile's own
tree adds 150.6 ps at SS, which puts the tiles' registers 18.8 ps after the
top's fab_clk registers at SS and 1.7 ps after them at FF.

Isolation
---------

The check reads the fabric domain from the power intent and follows every
output of the eight tiles in the top's final netlist. It fails with 103
faults:

- 24 of the 168 clamps are gone, rebuilt by timing repair into other cells.
  They are 19 scan clamps, the ready clamp of all four streams and the
  valid clamp of stream 3.
- 83 tile outputs reach another always-on cell before any clamp, mostly
  hold, slew and rebuffering buffers of repair, and the cells that took the
  place of the lost clamps.
- 19 clamps were resized to LVT or SLVT cells.

Every clamp enable that remains comes from ``u_power_ctrl.clamp``, and no
always-on cell sits on a tile-to-tile net. The clamps and the nets from the
tiles to them need ``set_dont_touch`` in the top's flow before repair. The
synthesized top passes the same check with 168 clamps.

Power-off simulation
--------------------

The top's final netlist runs in four states with every tile output unknown.
Known data is shifted through the top's own chains first and every input
is known from then on, so an unknown output can only come from a tile.
After the resets, with the clamps enabled, the bench sets thresholds and
the join mask, writes frames while the fabric is off, reloads with the
fabric reset released in the same write as the clock enables, powers down
and reloads again. No output was unknown at 1,942 samples,
``stream_in{k}_ready`` and ``stream_out{k}_valid`` stayed 0, and 827 bus
words left two edges after they entered. The rebuilt clamps still gate
their tile outputs, which is why this passes while the isolation check
does not.

Targets
-------

==================================== ==================== ============== ======
figure                               measured             target         result
==================================== ==================== ============== ======
tile utilization, routed             57.9%                52% +-3%       fail
tile outline                         68.424 x 58.440 um   10 um wider    pass
tile pins, sides and layers          as planned           N/S M5, E/W M4 pass
tile SLVT share                      18.2%                28% at most    pass
top SLVT share                       3.1%                 28% at most    pass
region SLVT share                    15.8%                28% at most    pass
region outline and aspect            316.386 x 157.140 um about 2:1      pass
                                     (2.01)
channels                             10.200 um            10 um at most  fail
tile rows, columns and orientation   as planned           as planned     pass
bus and stream pins                  as planned           as planned     pass
south pins on M3                     106                  none, M5       fail
south pins out of their channel      46 more              none           fail
supplies of tiles and clamps         none wrong           power plan     pass
tile clock pin skew SS, FF (ps)      11.4, 11.0           20 at most     pass
==================================== ==================== ============== ======

The tile sits at 52.2% after the clock tree, and the routed tile grew by
17% in cells through port buffers and repair. The top's south pins put the
register port in the west channel and all scan pins in the east one, where
the plan puts the register port with the clocks in the middle channel and
splits the scan pins between west and east.

Seen to fail
------------

Each bad input is made by its target from a good database or netlist and
must fail with the texts listed in ``scripts/signoff_checks.mk``:

=================== ==============================================================
target              faults put in
=================== ==============================================================
flat-timing-bad     six buffers before the clock pin of ``u_tile_5``
check-isolation-bad a clamp replaced by a buffer, an always-on buffer between two
                    tiles, a clamp enable gated by a tile output, and a power
                    intent that leaves ``u_tile_7`` out of the fabric domain
check-power-off-bad the stream 2 valid clamp replaced by a buffer, and a bus bit
                    fed from its neighbour
check-targets-bad   SLVT swaps, removed cells, pins moved off their side and layer,
                    a square tile, a mirrored south tile, a tile out of its
                    column, stray top pins, a clamp on VDD_FAB, a late tile clock
                    and a taller region
=================== ==============================================================

All four refused their inputs with every expected text. With four threads
the runs took 88 s for flat timing in three modes, 1 s for isolation, 2 s
for the power-off simulation and 5 s for both target checks. The bad
targets took 32 s, 2 s, 2 s and 13 s.
