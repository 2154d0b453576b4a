Verification plan
=================

The region is verified against a cycle-level reference model of the tile
and of the region, written from the :doc:`tile specification <tile>` and the
:doc:`interface specification <interface>`. Two self-checking testbenches
drive it. The tile testbench (``fic_tile_tb``) drives all in tracks and
checks all out tracks against the model. The top testbench (``fic_top_tb``)
covers the register port, the loader, the streams, the bus, the clamps, the
resets and the crossings, with the tiles in place. Both run on the RTL and on
the synthesized and final netlists, and they also give the activity for
power analysis. Short scripts of the project cover what a testbench cannot
show, and the sign-off run covers timing, layout, equivalence and the rest.

A check counts only after it has been seen to fail once on a bad input, and
a check that cannot run fails.

Tile testbench
--------------

============= ==============================================================================
run           what it shows
============= ==============================================================================
sweep run     Every output select code on every track, every add/logic op, every word and
              LUT input select code, both packers from every side and plane, the example of
              the tile specification, frame indices of 38 and up ignored, frames written
              during reset ignored, and the reset latency in mid-traffic.
random run    Random episodes under random traffic on all in tracks (full loads, single
              field changes, write bursts and resets), with all out tracks checked against
              the model in each cycle.
reset run     As the random run, with frequent resets of random length.
workload run  A kernel that keeps all out tracks busy with random words, the tile's peak
              workload for power and static drop. Prints ``FIGURE tile_words_per_cycle``,
              ``tile_nibbles_per_cycle`` and ``tile_control_bits_per_cycle``.
============= ==============================================================================

Top testbench
-------------

The runs that test resets and power-down also start from a random state of
every register. The review IDs refer to the :doc:`design review <design_review>`.

================== ==================================================================== ==========
run                what it shows                                                        review
================== ==================================================================== ==========
register-port run  The request and acknowledge protocol, each address of the map,
                   reads and writes of unnamed addresses, and each access completing
                   within the specification's bound.
frame-load run     Frames to one tile and broadcast, applied in order, two fab_clk
                   cycles after the pop, with STATUS[0] as specified.
early-frame run    Frames written before power good, before reset release and to a      R5
                   gated tile are applied once the tile is ready, and the routes they
                   set carry data as the model predicts.
full-buffer run    Frames to a gated tile fill the buffer, the next write is rejected    S2
                   with ERROR[0] after 64 reg_clk cycles, the CTRL write that opens the
                   clock completes, and STATUS[12:8] follows the model.
late-enable run    Fabric reset released with a clock enable at 0, the enable set       S3
                   later and the first frame loaded at once, which takes effect.
tile-array run     Routes across all eight tiles, through the rotated south row and     R9
                   the edge loopbacks, checked against the model.
back-pressure run  Kernels of one and of seven hops each way with random                R1
                   ``stream_out_ready``, every word checked once and in order, for
                   several THRESH settings.
join run           Two streams in a join group with producers out of step and random    S1
                   gaps, each result checked against its pair.
workload run       All four streams and the bus at full rate. Prints ``FIGURE           R1
                   edge_words_per_cycle`` (8) and ``bus_words_per_cycle`` (1), and
                   gives the top's peak workload.
bus run            ``bus_out`` two edges after ``bus_in``, and ``bus_rst_n`` alone
                   clearing the stages while the fabric runs or is off.
power-down run     The firmware sequence from a random start state, words offered       R2, R6
                   during power-down, fabric reset and reload refused, and the first
                   word after reload the first one offered after the clamps release.
single-reset run   Each reset alone in mid-traffic, with its effect as specified, no    R3
                   port accepting a transfer while its logic is in reset, and an
                   access in the first cycle after each reset ends.
minimum-reset run  Each reset at the minimum length, alone and together, with frames    R4
                   in flight and with the buffer full, from a random start state and
                   in each cycle of a pointer transfer. No stale frame reaches a tile.
================== ==================================================================== ==========

Scripts and runs
----------------

========================== ================================================================ ==========
check                      what it shows                                                    review
========================== ================================================================ ==========
scan-shift simulation      Random data shifted through all 40 chains at once in the shift   S4
                           mode, each chain's length and data checked at its output.
four-state reset check     A four-state simulation from unknown state, in which no control  R3
                           output is unknown after reset.
power-off simulation       The final netlist with all tile outputs unknown, in which no      R3, R6
                           always-on output is unknown and the bus stays intact, including
                           a reload that releases the fabric reset in the same write as
                           the clock enables.
isolation check            On the final netlist, every path from a VDD_FAB cell into
                           always-on logic passes a clamp on VDD_AON.
flat timing                Both levels' final netlists and parasitics timed together:       R7
                           tile-to-tile hops at SS, hold at FF, and the skew between tile
                           clock pins.
floorplan check in CI      Outline and ratio, tile utilization on the placed design,        R8, R9
                           channel width, pin sides and layers, south-row orientation and
                           S pin positions, routing layers, scan chains and SLVT share.
trial placement record     Worst hop path, SLVT share, placed cell count and area of the    R7, R8
                           tile at SS with scan, clock gates, OCV and uncertainty.
top global route record    No jog on a tile-to-tile net in the spine, and no overflow.      R9
========================== ================================================================ ==========

Requirements
------------

=============================================================== ==================================================
requirement                                                     covered by
=============================================================== ==================================================
tile planes, registered outputs and compute sites               tile sweep and random runs
configuration frames and the frame map                          tile sweep run, top frame-load run
tile throughput (16 words, 32 nibbles, 128 control bits)        tile workload run, sign-off goals
register port and address map                                   register-port run, full-buffer run
frame buffer and loader                                         frame-load, early-frame and late-enable runs
edge streams at full rate (8 words a cycle)                     workload run, sign-off goals
no word lost or taken twice under back-pressure                 back-pressure run, join run
bus through two stages, one word a cycle                        bus run, workload run, sign-off goals
clamps hold valid and ready low, configuration reloaded         power-down run, power-off simulation
each reset alone, in mid-traffic, first access after it         single-reset run
minimum reset length, alone and together, random start          minimum-reset run, four-state reset check
isolation on the final netlist                                  isolation check
four-state run with tile outputs unknown                        power-off simulation
clocks, uncertainty and port budgets in all modes               sign-off timing at both levels
hop between tiles in one cycle, tile clocks in step             flat timing, trial placement record
full scan and clock gating, shift at 100 MHz                    scan-shift simulation, sign-off timing in shift
SLVT at most 28% of cells                                       floorplan check in CI, trial placement record
outline, utilization, channels, pin edges, layers               floorplan check in CI
static drop at 1.25 times peak power                            sign-off drop at each level, from the tile and top
                                                                workload runs
netlists equal to the RTL                                       sign-off equivalence, equivalence proof in CI
DRC and LVS                                                     sign-off
=============================================================== ==================================================
