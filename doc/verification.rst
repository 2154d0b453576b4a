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
testmode run  As the reset run with ``test_mode`` = 1, in which the resets must leave
              the configuration and the out tracks as they are.
workload run  A kernel that keeps all out tracks busy with random words, the tile's peak
              workload for power and static drop. Prints ``FIGURE tile_words_per_cycle``,
              ``tile_nibbles_per_cycle`` and ``tile_control_bits_per_cycle``.
============= ==============================================================================

Top testbench
-------------

The runs that test resets and power-down also start from a random state of
every register. The review IDs refer to the :doc:`design review <design_review>`.

================== ================================================================ ==========
run                what it shows                                                    review
================== ================================================================ ==========
registers          The request and acknowledge protocol, every address of the map,
                   reset values, unnamed and reserved bits, write-1-to-clear,
                   control writes and reads during fabric reset, and the tile
                   release timed on STATUS from ``fab_pgood``.
frames             Frames to one tile and broadcast, applied in order; about 30     S2, S3
                   frames with CTRL[0] = 1 and a gated tile at the head of the
                   buffer, each access completing, excess frames rejected with
                   ERROR[0] after 64 cycles, the STATUS[12:8] free count; a tile
                   enabled after the release and loaded at once.
streams (two)      Kernels of one and of seven hops each way with random            R1
                   ``stream_out_ready``, every word checked once and in order; full
                   rate; every in and out unit checked cycle by cycle at random
                   thresholds.
join               JOIN masks 0011, 1100 and 1111 with the second producer one      S1
                   cycle late and random stalls, each sum checked against its pair.
workload           All four streams and the bus at full rate through all eight      R1
                   tiles. Prints ``FIGURE edge_words_per_cycle`` (8) and
                   ``bus_words_per_cycle`` (1), and gives the top's peak workload.
resets             Each reset alone in mid-traffic with its effect as specified,    R3
                   the streams intact under ``reg_rst_n`` alone, and an access in
                   the first cycle after each reset ends.
links              Four tours that carry every link between tiles in both           R9
                   directions and every edge loopback, on all planes, through the
                   rotated south row.
reset_sweep (two)  Resets of 40 ns alone and together, with the buffer full, swept  R4
                   in 0.37 ns steps across pointer transfers and the CTRL
                   handshake; no stale frame reaches a tile.
power              The power-down and reload sequence from a random start state:    R2, R5, R6
                   words offered during power-down, fabric reset and reload
                   refused, frames written before power good and before release
                   applied later, and the reset released in the same write as the
                   clocks.
power_loss         ``fab_pgood`` falls with the clamps open in mid-traffic. From
                   the fourth fab_clk edge after the fall every stream refuses
                   words and no output is unknown. CTRL[1] reads 1 and stays 1
                   against a firmware write, and STATUS shows power good and
                   tiles ready 0. Stalled out units give every word they held,
                   all out units are empty 16 cycles after the clamps close, and
                   the reload of the interface specification restores the streams.
================== ================================================================ ==========

The bus is checked cycle by cycle in every run that drives it.

Release 1.3 added the configuration-lost bit CTRL[2]. The top bench checks
it in the cases below on the RTL, and the same cases run in gate simulation
on the final netlist. They cover R1.2-1 of the design review.

====================== ============================================================
case                   what it shows
====================== ============================================================
reset value            CTRL[2] reads 1 after ``fab_rst_n``.
set by power good      A fall of ``fab_pgood`` sets CTRL[2].
set by fabric reset    A CTRL write with [0] = 1 sets CTRL[2].
clear                  A write of 1 clears CTRL[2] only once the tiles are out of
                       reset. A write of 1 during the reset or the release hold
                       leaves it set, and a write of 0 leaves it set.
second fall            A second fall of ``fab_pgood`` after a clear sets CTRL[2]
                       again.
full sequence          The power-down and reload sequence of the interface
                       specification ends with CTRL[2] = 0.
register traffic       Under random register traffic CTRL[2] stays equal to the
                       model's.
brownout between polls The power run of the top bench, its brownout between two
                       polls (``power_brownout``). ``fab_pgood`` falls for a few microseconds between
                       two STATUS reads while the frames are written, and CTRL[2]
                       reads 1 before the clamps would open. The case must fail on the
                       RTL of release 1.2, which is its bad input.
after the clamps open  Release 1.3.1 (R1.3-2): the power run reads CTRL[2] once
                       more after the clamps open (step 10 of the sequence), at
                       the end of the brownout reload and of the whole sequence,
                       and it must read 0. The reload after the brownout waits
                       for power good and writes CTRL as steps 4 and 5 say.
clear at the last edge Release 1.3.1 (R1.3-3): the register run sweeps a write of
                       1 to CTRL[2] across the end of the release hold after
                       power good returns, until writes have been taken at the
                       last edge of the hold (L), at L - 1 and at L + 1. CTRL[2]
                       must read 1 after the first two and 0 after the third.
                       Its bad input is the copy of power control in which the
                       clear wins at L (``tests/faults/config_lost_clear_at_release.patch``),
                       which the sign-off's faults check plants.
====================== ============================================================

The sweep finds the edges at the pins. Power good rises half a cycle or
more before edge P0, so the hold ends with L = P0 + 17 (two synchronizer
edges and sixteen of hold). The write also opens the clamps, so every
``stream_in`` ready rises after the later of L and the edge W that takes the
write: a write taken after L shows W at the pins. For writes taken at L or
before, which the pins cannot tell apart, W comes from the model's take of
the same write and a fixed offset. The first step of each run, taken long
after L, gives that offset (one edge in every seed tried), and every later
step taken after L must agree with it, or the run fails.

The model follows the interface specification's edges since the bench
closure after release 1.3.1 (R1.3.1-2): it releases the tiles at the
sixteenth edge of the hold, and its handshake takes a CTRL write one edge
before it is applied, as the design's does. The sweep holds the design's
flag to the edges above, and the model's flag to the design's at every
step. The offset between the model's take and the design's application
must be exactly one edge.

After release 1.3.1 the bench was closed against further mutant draws of
the sign-off (design review R1.3.1-1 to R1.3.1-3). The design is that of
release 1.3.1, and the cases below were added to the existing runs.

========================= ============== ==================================================
case                      run            what it shows
========================= ============== ==================================================
completion edges          every run      Each access that the design and the model make
                                         side by side completes at the same ``reg_clk``
                                         edge, while fab_clk runs at its period. A
                                         rejected frame completes at edge 64 exactly.
frame give-up edge        frames         ``fab_rst_n`` is released so that a waiting
                                         frame finds room at edge 63, 64 or 65. Room at
                                         63 or 64 pushes it without ERROR[0]; room at 65
                                         is too late, and it is given up at edge 64
                                         with ERROR[0].
clear sweep on the model  registers      The clear sweep at the end of the release hold
                                         holds the model's CTRL[2] to the design's.
slow fab_clk              registers      With fab_clk at 3.7 ns, back-to-back writes and
                                         read-backs of THRESH, JOIN and CTRL, each value
                                         different from the last.
port reset in flight      registers      ``reg_rst_n`` right after a THRESH0 write is
                                         raised. The write may land, but no other
                                         register may change.
short fab_rst_n pulses    registers      A one-cycle pulse at the take of a JOIN write
                                         and one edge before the take of a JOIN read.
                                         The design alone is checked, against the rules
                                         for a given-up access.
reset at the take         power_loss     A 40 ns ``fab_rst_n`` swept in 0.2 ns steps
                                         across the take of a THRESH0 read and a JOIN
                                         write, with data, ERROR and completion edge
                                         compared with the model.
address aliases           registers,     Each address bit from 3 to 14 set alone on each
                          resets         named offset reads 0 and ignores a write, with
                                         CTRL and ERROR non-zero.
frame write at port reset resets         A frame write raised just before the port's
                                         reset never reaches a tile.
reset at the first pop    power          ``fab_rst_n`` at the edge of the loader's first
                                         pop after power good, with a write waiting.
loader busy at release    power          A STATUS read within the two edges after the
                                         last of sixteen pops finds the buffer empty
                                         and the loader busy.
stream_out data at rest   streams,       ``stream_out`` data reads 0 after the fab_clk
                          resets         reset, and holds the specified value while
                                         valid is 0, with the clamps open and closed.
stall and release         streams        Four streams stalled until full and released
                                         together take equal numbers of words.
north loopback            links          Tile 0 sends a word out on N word track 2 and
                                         reads it back through the edge loopback.
========================= ============== ==================================================

The mutants that no test answers are listed, with the reason for each, in
the record of the bench closure.

Release 1.4 makes the loader treat the tiles as not ready from the edge at
which synchronized power good falls or the tile reset asserts, and holds
the handshake outputs at 0 from the first cycle of their domain's reset
(design review R1.3.1-4 and R1.3.1-5). Each case below fails on the RTL of
release 1.3.1, which is its bad input.

====================================== ============== ==============================================
case                                   run            what it shows
====================================== ============== ==============================================
``power_loss_loader``                  power_loss     A frame write swept from 1.25 ns before to
                                                      1.28 ns after edge 1 of a fall of
                                                      ``fab_pgood``. A frame that reaches the loader
                                                      after synchronized power good has fallen
                                                      waits (STATUS[12:8] = 15), and the one pushed
                                                      0.13 ns after edge 1 reaches tile 1 after the
                                                      reload.
``fabric_reset_with_frames_waiting``   power          Four frames wait for a gated tile 1. One CTRL
                                                      write enables it and sets CTRL[0], one pop may
                                                      take the head frame, and STATUS[12:8] reads 13.
                                                      The others load after the release.
``resets_first_cycle_port``            resets         A STATUS read and an ERROR write whose edge 0
                                                      is the edge that asserts the port's
                                                      synchronized reset get no ``reg_ack``, and
                                                      ``reg_rdata`` stays 0.
``resets_first_cycle_streams``         resets         With words held and room in every unit, no
                                                      ``stream_in`` ready or ``stream_out`` valid is
                                                      1 in the first cycle of the fab_clk reset, and
                                                      a word offered then is not taken.
reset cycles on the model              every run      In every cycle in which the model's
                                                      synchronizer holds a domain in reset, the
                                                      design's ready, valid, ``reg_ack`` and
                                                      ``reg_rdata`` equal the model's. The agents'
                                                      monitors start at the synchronizer's first
                                                      asserted cycle.
====================================== ============== ==============================================

The bench cannot reach inside the design, so after a fall of ``fab_pgood``
the tiles' outputs stay as their RTL drives them. The power_loss run
therefore shows the clamp timing and what firmware sees, and the power-off
simulation shows that unknown tile outputs stay behind the clamps. The
sign-off takes at most twelve bench runs, so the power_loss run takes the
place of the power run's second seed.

The register agent drives new random values on ``reg_we``, ``reg_addr`` and
``reg_wdata`` in every cycle while ``reg_req`` is low, sends random write
data with reads, and presents the next access in the cycle after it samples
``reg_ack``. The two capture conditions of the control bridge that survived
earlier runs are clock gate enables since the top's banks were gated, and
the mutant run of the gated RTL catches every control mutant. One mutant of
the top survives, within the sign-off bars:

============================== ===========================================================
mutant                         why no legal stimulus shows it
============================== ===========================================================
test enable of the head        With ``scan_en`` at 0 the inverted test enable holds the
register's clock gate in a     gate open, so the head register is clocked in every
stream out unit inverted       cycle. Its input already selects the held word whenever
                               the unit neither pops nor takes a word into an empty
                               unit, so every output is unchanged. The difference shows
                               only in scan shift, which the RTL bench cannot run,
                               since the chains are inserted by the flow. The scan
                               shift simulation of the placed netlist covers the gate's
                               test enable.
============================== ===========================================================

Earlier runs left two survivors in the control bridge, the capture
conditions of ``access_low`` and ``data_high``. Both loaded only at the
edges where the requester holds its fields, and the bridge's banks now load
through clock gates opened by ``start`` and ``take_write``.

A third survivor of the first mutant run, a stuck input of a scan-output
clamp, is caught since the bench requires the tile chains, which the tiles'
RTL ties to 0, to read 0 at the top's pins.

Scripts and runs
----------------

========================== ================================================================ ==========
check                      what it shows                                                    review
========================== ================================================================ ==========
scan-shift simulation      Random data shifted through all 40 chains at once in the shift   S4
                           mode, each chain's length and data checked at its output.
four-state reset check     A four-state simulation from unknown state, in which no control  R3
                           output is unknown after reset.
power-off simulation       The final netlist with all tile outputs unknown, in which no      R3, R6, L2
                           always-on output is unknown and the bus stays intact, including
                           a reload that releases the fabric reset in the same write as
                           the clock enables. Then the tiles drive known outputs with the
                           clamps open, ``fab_pgood`` falls, and the tile outputs turn
                           unknown four fab_clk cycles later. No output may become
                           unknown, every stream must refuse words, and CTRL[1] must
                           read 1. This case failed on the layout before the clamp
                           followed power good, which is its bad input.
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
configuration frames and the frame map                          tile sweep run, top frames run
tile throughput (16 words, 32 nibbles, 128 control bits)        tile workload run, sign-off goals
register port and address map                                   registers run, frames run
frame buffer and loader                                         frames, power and reset_sweep runs
edge streams at full rate (8 words a cycle)                     workload run, sign-off goals
no word lost or taken twice under back-pressure                 streams runs, join run
bus through two stages, one word a cycle                        every run, workload run, sign-off goals
clamps hold valid and ready low, configuration reloaded         power runs, power-off simulation
clamps closed within 3 fab_clk cycles of a fall of power good   power_loss run, power-off simulation
configuration loss held in CTRL[2] until firmware clears it     configuration-lost cases of the top bench, on
                                                                the RTL and the final netlist
each reset alone, in mid-traffic, first access after it         resets run
minimum reset length, alone and together, random start          reset_sweep runs, four-state reset check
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
