Own checks on the routed region
===============================

These runs hold the routed region to the checks that the sign-off command
does not make. Every figure below was measured on the final stage of both
levels as the release run of commit 1574866 built them, in its ``make
signoff``: the tile's ``final.v`` and
``final.odb`` with its extracted SPEF, and the top's ``final.v`` and
``final.odb`` with its SS and FF SPEF files. The make targets are in
``scripts/signoff_checks.mk`` and ``scripts/checks.mk``. They take the final
files whenever a level has them, and the clock tree stage with parasitics
estimated from its placement before that (``OWN_TILE_STAGE`` and
``OWN_TOP_STAGE`` choose). The scan shift simulation reads the placed,
stitched netlists (``3_3_place``), since the later stages only add clock and
repair buffers to the chains.

Flat timing
-----------

Both netlists are linked, with the tile's netlist and SPEF under each
``u_tile_*`` instance, and timed with the top's constraints at SS and FF.
Every net that drives a load carries parasitics. The worst slack of each
mode over register-to-register paths, in ps:

====== ============ =========== ============ ===========
mode   setup at SS  hold at SS  setup at FF  hold at FF
====== ============ =========== ============ ===========
func   +46.9        +20.6       +413.2       +9.0
off    +46.9        +20.6       +413.2       +9.0
shift  +335.7       +20.6       +606.7       +9.0
====== ============ =========== ============ ===========

Over all paths the figures are the same except for port paths, which set
+16.9 ps (func) and +15.5 ps (off) at SS setup and +7.8 ps at FF hold in
every mode.
The port budgets count from the mean arrival over every register of their
clock, and in the flat design that mean takes in the tiles' registers, so
port paths are shown here but judged at each level alone.

The links between tiles, worst in the functional mode:

=================== =========== ==========================================================
links               slack ps    worst path
=================== =========== ==========================================================
channel, setup SS   +130.3      ``u_tile_0`` E word track 0 into ``u_tile_1`` E word out
spine, setup SS     +109.2      ``u_tile_5`` S word track 3 into ``u_tile_1`` S control out
loopback, setup SS  +165.5      ``u_tile_6`` N word track 1 back into its N control out
channel, hold FF    +56.7       ``u_tile_1`` E nibble track 5 into ``u_tile_2``
spine, hold FF      +63.8       ``u_tile_1`` S word track 0 into ``u_tile_5``
loopback, hold FF   +67.3       ``u_tile_4`` E nibble track 4 back into its S side
=================== =========== ==========================================================

The spine crossing is the longest hop, as the plan expects, and it keeps
109 ps at SS. The tile clock pins, taken at the midpoint of early and late
arrival at the first cell inside each tile, lie within 12.4 ps of each other
at SS and 9.5 ps at FF, against the 20 ps budget. Tile 1 is the earliest.
The spread grew from 6.3 ps since the top's tree was rebuilt below its
clock gates.

Isolation
---------

The check reads the fabric domain from the power intent and follows every
output of the eight tiles in the top's final netlist:

.. code-block:: text

   PD_FAB: 8 tiles, the rest of fic_top in PD_AON
   tile outputs followed: 7200, clamps reached: 168
   clamps: 168 of 168, enabled from u_power_ctrl.clamp$_DFFE_PP_
   isolation check passed

The flow marks the 168 clamps and the nets between the tiles and them
``set_dont_touch`` before repair.

Power-off simulation
--------------------

The top's final netlist runs in four states with a stand-in for each tile.
Known data is shifted through the top's own chains first, with the tiles
powered, and every input is known from then on. The tiles lose power after
the resets and a fall of power good, so an unknown output can only come
from a tile.
After the resets, with the clamps enabled, the bench sets thresholds and
the join mask, writes frames while the fabric is off, reloads with the
fabric reset released in the same write as the clock enables, powers down
and reloads again. Last, the tiles drive known values with the clamps
open, ``fab_pgood`` falls at a random phase, and the tile outputs turn
unknown 4 fab_clk cycles later. No output was unknown at 2,829 samples,
``stream_in{k}_ready`` and ``stream_out{k}_valid`` stayed 0 while clamped,
CTRL[1] read 1 after the fall, and 1,208 bus words left two edges after
they entered. The last case failed on the layout before the clamp followed
power good (``scan_out[0] is unknown``), which is its bad input.

Scan shift and reset
--------------------

All 40 chains of the placed top, with the tile's placed netlist under each
instance, were loaded and unloaded at once in test mode. Each tile chain
holds 451 or 452 flops, the top's five fab_clk chains 569 or 570, the
bus_clk chain 578 and the two reg_clk chains 376 and 377. Every chain
shifted with 0 mismatches and 0 unknown bits (``SCAN SHIFT PASS: 40
chains``). The four-state reset simulation passed on the top's RTL and on
its synthesized netlist, with no control output unknown at 935 samples
after the release.

Targets
-------

==================================== ==================== ============== ======
figure                               measured             target         result
==================================== ==================== ============== ======
tile utilization after the tree      52.0%                52% +-3%       pass
tile outline                         68.424 x 58.440 um   10 um wider    pass
tile pins, sides and layers          as planned           N/S M5, E/W M4 pass
tile SLVT share after the tree       19.4%                28% at most    pass
top SLVT share                       6.7%                 28% at most    pass
region SLVT share                    17.6%                28% at most    pass
region outline and aspect            316.656 x 157.140 um about 2:1      pass
                                     (2.015)
channels                             9.768 um             10 um at most  pass
spine                                y = 60.456 to 85.440 as planned     pass
tile rows, columns and orientation   as planned           as planned     pass
bus, stream and south pins           as planned           as planned     pass
supplies of tiles and clamps         none wrong           power plan     pass
tile clock pin skew SS, FF (ps)      12.4, 9.5            20 at most     pass
tile flops gated                     870 of 1,807         listed banks   pass
top flops gated                      3,360 of 4,179       listed banks   pass
end-to-end drop at 1.25 times peak   1.68% VDD_FAB,       3% at most     pass
                                     1.64% VDD_AON,
                                     2.09% VSS
==================================== ==================== ============== ======

The region's cell count and SLVT share are taken with the tile after its
clock tree (12,978 cells) and the top's final stage (17,000 cells), so the
region count of 120,824 leaves out the tile's growth in routing. The routed
tile has 15,216 cells (tile sign-off), which gives 138,728 cells for the
region.

The clock gating part lists, at each level, the flops behind a clock gate
and the ungated banks, and refuses an ungated bank of eight or more
enable-loaded flops that the check's list does not name with a reason. The
top's ungated banks are the bus stages (576 flops) and the loader's write
strobes (16), both listed, the register read data (8 flops, not
enable-loaded) and 219 flops in banks under eight. The end-to-end drop adds
the top's and the tile's drops from both sign-off reports along each path
and scales them by 1.25.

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
                    column, stray top pins, a clamp on VDD_FAB, a late tile clock,
                    a taller region, a tile frame moved off its clock gate, and
                    sign-off reports with a drop over the limit, a drop missing
                    or unreadable, no report, and no power of the tiles
eco-tile-bad        a routed tile with three buffers before its worst register
                    input and three hold buffers taken out; the ECO must repair
                    both and route clean
check-scan-top-bad  the scan-output clamp of tile 0's first chain held enabled in
                    test mode, and a cut in the top's chain 32
=================== ==============================================================

All six refused their inputs with every expected text on the layout above.
With four threads the good runs took under a minute each, flat timing the
longest (62 s for three modes).

Release 1.1
-----------

The release run of fba0a18 ran the same 25 targets in its ``make
signoff``, on the tile's final files (as in 1.0) and the top's final files
of 1.1, and all 25 passed, every bad input refused. Flat timing, worst
slack of each mode in ps, register to register and over all paths:

====== ============ =========== ============ =========== =====================
mode   setup at SS  hold at SS  setup at FF  hold at FF  all paths, setup SS,
                                                         hold FF
====== ============ =========== ============ =========== =====================
func   +46.9        +20.6       +413.2       +9.1        +30.1, +9.1
off    +46.9        +20.6       +413.2       +9.1        +28.4, +8.9
shift  +339.6       +20.6       +606.6       +9.1        +339.6, +9.1
====== ============ =========== ============ =========== =====================

The links keep +130.0 ps (channel), +108.6 ps (spine) and +165.5 ps
(loopback) at SS setup and +56.1, +63.5 and +67.3 ps at FF hold. The tile
clock pins lie within 12.1 ps at SS and 9.2 ps at FF. The targets that
moved: the top has 11,735 cells at its final stage and a SLVT share of
12.5%, and the region 18.7% (tile after its tree and the top's final
stage, 115,559 cells); the end-to-end drop at 1.25 times the peak power is
1.68% on VDD_FAB, 1.50% on VDD_AON and 1.98% on VSS. Every other figure of
the targets table is as in 1.0.

