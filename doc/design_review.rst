Design review
=============

The plan was reviewed against the requirements before design work began.
Each row is a case that failed when it was worked through the plan, with its
severity, the fix as it now stands in the design, and the run or check that
shows the fix. The fixes are specified in the :doc:`region plan <plan>` and
the :doc:`interface specification <interface>`, and the runs are described
in the :doc:`verification plan <verification>`.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - A kernel with one hop each way runs at full rate and the outside
       drops ``stream_out0_ready``. With two-entry buffers at both ends the
       in unit keeps popping until the fabric's registered ready reaches it,
       so 2h + 1 words arrive at an out unit with one free entry (two lost
       at h = 1, eight at h = 4). A word held in the in unit is also taken
       again in each cycle, since the fabric registers its in tracks in
       each cycle.
     - high
     - Stream out unit k is a 16-entry FIFO whose ready toward the fabric is
       1 while its free entries exceed THRESH k, which firmware sets to the
       kernel's round trip. Stream in unit k drives valid only in the cycle
       after a pop. Full rate holds for round trips up to 14 cycles, and the
       north strip holds the FIFOs (13.26 um high, since at the planned 10 um
       the placer spilled the FIFOs into the channels).
     - Top bench, back-pressure run: kernels of one and of seven hops each
       way, random ``stream_out_ready``, every word checked once and in
       order. Top bench, workload run: ``edge_words_per_cycle`` of 8.
   * - R2
     - The fabric is off, clamped and in reset, but an empty stream in unit
       still shows ``stream_in0_ready`` = 1. Two words are accepted and
       later become the first inputs of the next kernel.
     - medium
     - ``stream_in{k}_ready`` is a register that is 1 only while the unit
       holds fewer than two words, the clamp is 0 and the tiles are out of
       reset. The in units are emptied while the clamp is 1.
     - Top bench, power-down run: words offered during power-down, fabric
       reset and reload are refused, and the first word after reload is the
       first one offered after the clamps release.
   * - R3
     - The clamp enable is a reg_clk register that drives 136 fab_clk
       clamps. A ``reg_rst_n`` pulse alone sets it at a random fab_clk
       phase, so a stream out register captures a word with valid high and
       some data bits already cleared. After a minimum-length reset of all
       domains the enable stays unknown for up to three reg_clk edges, so a
       four-state run loads X into the stream out valid.
     - high
     - The clamp register is CTRL[1] in ``fic_power_ctrl``, a fab_clk
       register written through the synchronized control path and set only
       by ``fab_rst_n``. A register-port reset alone leaves it unchanged.
     - Top bench, single-reset run: ``reg_rst_n`` alone in mid-traffic
       leaves the streams intact. Four-state reset check and power-off
       simulation: no output unknown.
   * - R4
     - One side of the frame buffer is reset alone. With both pointers at
       5, ``reg_rst_n`` clears the write pointer, the read side sees the
       buffer as not empty, and the loader pops stale frames into running
       tiles. A ``fab_rst_n`` shorter than a reg_clk period is not seen by
       the write side.
     - high
     - A reset of either side reaches the other as a stretched request with
       an acknowledge. Both pointers and their synchronized copies are
       cleared only while both sides are in reset, and the port holds frame
       writes until both sides are out of reset. The specification's minimum
       reset length covers the round trip.
     - Top bench, minimum-reset run: each reset alone with frames in flight
       and with the buffer full, at the minimum length, from a random start
       state and in each cycle of a pointer transfer. No stale frame reaches
       a tile.
   * - R5
     - Firmware writes 30 frames after ``fab_pgood`` rises but before it
       releases the fabric reset, or to a tile whose clock is gated. Each
       write is acknowledged, the loader pops each within a few cycles, and
       the tiles drop them all.
     - medium
     - The loader pops a frame only when every tile it targets has power
       good, its clock enable set and its reset released past the release
       hold. Until then frames wait in the buffer. STATUS[0] shows the
       loader idle, and a write that finds the buffer full is bounded as in
       S2 below.
     - Top bench, early-frame run: frames written before power good, before
       reset release and to a gated tile are all applied once the tile is
       ready, and the routes they set carry data as the model predicts.
   * - R6
     - Power-down applies the fabric reset after the tile clocks are gated,
       and reload opens the gates and releases the reset in one write. The
       two synchronized bits resolve independently, so the synchronous
       reset never sees an edge and the configuration keeps its power-up
       state.
     - medium
     - A tile's clock runs whenever the tiles are in reset, and the tiles
       stay in reset for 16 fab_clk cycles after power good, the fabric
       reset bit and the fab_clk domain reset have all released.
     - Top bench, power-down run from a random start state. Power-off
       simulation with the fabric reset released in the same write as the
       clock enables.
   * - R7
     - The hop at SS with kit figures: 85 ps clock to Q, two port buffers of
       about 38 ps, an 11-level 32-bit add with its result mux at about
       380 ps, and OCV on about 290 ps of unshared clock path come to about
       918 ps in LVT against 909 ps.
     - medium
     - The word path is planned in SLVT, about 17% of the tile's cells and
       within the limit of 28%. The add/logic unit is built for depth with
       one-hot selects, a prefix adder, and the logic results merged before
       the last mux. The trial placement must show the hop within 5% of the
       period, or the architecture changes before the RTL freezes.
     - Trial placement record: worst hop path and SLVT share of the tile at
       SS with scan, clock gates, OCV and uncertainty. Flat timing of the
       tile-to-tile paths after routing.
   * - R8
     - The outline is sized from the first synthesis area at 52%. The scan
       swap (6%) and the growth to routing (8 to 24%) leave the routed tile
       at 59 to 67%, and ``WORD_TRACKS`` is chosen against the wrong cell
       count.
     - medium
     - The outline and ``WORD_TRACKS`` come from the placed area and cell
       count after scan insertion and the clock tree. The plan's assumed
       tile grew to 2,800 um2 (79 x 69 um). Sized so from the trial
       placement, the tile is 68.424 x 58.440 um and the region 316.656 x
       157.140 um.
     - Floorplan check in CI: tile utilization of 52% on the placed design.
       Trial placement record of the sizing run.
   * - R9
     - With the south row mirrored about the x axis, the S out and S in
       pins of a track keep their x, so each pair of links across the
       spine must swap tracks inside the spine that also carries the bus
       (768 crossings at four word tracks).
     - medium
     - The south row is rotated by 180 degrees and S in of each track sits
       at the mirror x of its S out, so each spine crossing is a straight
       wire. A south-row tile sees its neighbours with N and S swapped and E
       and W swapped.
     - Floorplan check in CI: south-row orientation and S pin positions. Top
       global route: no jog on a tile-to-tile net in the spine. The model and
       the top bench use the rotated connectivity (top bench, tile-array
       run).

Second reading
--------------

A second reading of the plan found four more cases. Each held for the plan,
and each is fixed in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - S1
     - A kernel adds stream 0 to stream 1 word by word. The producer of
       stream 1 starts two cycles after that of stream 0. Each in unit pops
       on its own, so the add/logic unit meets word n of stream 0 with the
       last value held on the stream 1 track, and the fabric has no buffer
       to realign them. Words are lost or mispaired.
     - high
     - Stream in units whose bits are set in the JOIN register form a join
       group. They pop only together, at an edge where every member holds a
       word and samples fabric ready = 1.
     - Top bench, join run: two streams in a join group with producers out
       of step and random gaps, every result checked against the pair it
       must come from.
   * - S2
     - Firmware writes frames to a tile whose clock enable is 0. The loader
       waits, the 16-entry buffer fills, and the next frame write holds
       ``reg_ack`` low indefinitely. The CTRL write that would enable the tile
       cannot be issued, so the port is deadlocked.
     - high
     - A frame write that cannot be pushed 64 reg_clk cycles after it was
       requested is acknowledged without effect and sets the sticky
       ERROR[0]. STATUS[12:8] gives the free entries, and control accesses
       always complete, each access within 80 reg_clk cycles.
     - Top bench, frames run: frames to a gated tile fill the buffer,
       the next write is rejected with ERROR[0] after 64 cycles, the CTRL
       write that opens the clock completes, the waiting frames are then
       applied, and STATUS[12:8] follows the model.
   * - S3
     - Firmware releases the fabric reset while a tile's clock enable is 0.
       The gate closes as the reset releases, so the tile's two-stage reset
       pipeline never sees the release and its internal reset stays
       asserted. When firmware later enables the clock and loads the tile,
       the first frame arrives while the internal reset still clears the
       configuration, and it is erased.
     - medium
     - Each tile clock stays open for 8 fab_clk cycles after the tile reset
       is released, so the reset pipeline always clears. The loader treats
       the tiles as in reset until those 8 cycles have passed.
     - Top bench, frames run: reset released with a clock enable at 0,
       the enable set later, and the first frame loaded at once. The route
       it sets carries data as the model predicts. Note that the loader's
       own latency lets a two-stage pipeline clear even without the hold,
       so this run does not fail without it; the hold is margin that no
       test shows.
   * - S4
     - In shift mode the clamp register sits on a fab_clk chain, so its
       output follows the scan data. In each cycle that it holds 1, the
       scan-output clamps force the tile chains' outputs to 0, so all tile
       chains unload corrupt data whenever all chains shift together.
     - medium
     - The scan-output clamp enable is the clamp register ANDed with
       ``~test_mode``, in always-on logic after the register, so the clamps
       stay open throughout test mode.
     - Scan-shift simulation of the placed top: random data in all 40
       chains at once after a functional reset has set the clamp register,
       every chain checked at its output; a copy whose scan clamps stay
       enabled in test mode is refused.

Reading of the landed design
----------------------------

After both levels first passed sign-off, the landed design was read against
the requirements once more. Five cases were found. The RTL changes among the
fixes were made after the RTL freeze, with these cases as their reason. A
sixth case (L6) came from the cell report of release 1.0, and its fixes are
in the top's flow alone.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - L1
     - The requirements ask for clock gating throughout, but only the tile's
       configuration frames and the eight tile clocks were gated. The top's
       enable-loaded banks (the four 16-entry stream out FIFOs with 2,048
       data flops, the frame buffer and stream in entries, the loader and
       the control bridge fields) were recirculating flops clocked in every
       cycle.
     - medium
     - Every bank of eight or more flops that loads on an enable sits
       behind a clock gate opened by its write enable, with ``scan_en`` as
       test enable (region plan, Clock gating). The top's tree is built
       below each bank's gate first, so that the gated banks are balanced
       against the rest of the tree.
     - Target check: gated and ungated flops at each level against the
       plan's list of ungated banks, refused on a tile with one frame's
       gate removed. Top bench, equivalence and scan shift of all 40
       chains. Power at the peak workload before and after (top sign-off).
   * - L2
     - ``fab_pgood`` falls while the clamps are open, after a regulator
       fault or a power-down without clamping. The clamp register was set
       only by the fabric reset and by firmware, so unknown tile outputs
       reached the stream out FIFOs, the stream in ready logic and the
       status bits until firmware acted.
     - high
     - The clamp register is set while the synchronized power good is 0,
       ahead of a firmware write, so the clamps close at most 3 fab_clk
       cycles after the fall. The supply must hold VDD_FAB in range for 4
       fab_clk cycles after ``fab_pgood`` falls. No tile clock runs while
       power good is 0 (interface specification, Power control).
     - Top bench, power_loss run. Power-off simulation of the routed
       netlist: tiles known with the clamps open, power good falls, tile
       outputs unknown 4 cycles later, and no output of the region turns
       unknown.
   * - L3
     - The top's own scan chains ended at the north of their bands while
       their scan pins sit on the south edge, so each chain's last net
       crossed the region, up to 295 um.
     - low
     - Each chain is ordered as a tour of its band from its scan_in pin to
       its scan_out pin, in the same bands and lengths.
     - Top scan chain order record: chain wire length at placement before
       and after. Scan shift of all 40 chains at once.
   * - L4
     - Two mutants of the top survived in the control bridge's capture
       conditions, because the register agent held every field steady
       between accesses.
     - low
     - The register agent drives random fields in every cycle while
       ``reg_req`` is low and changes them in the cycle after
       ``reg_ack``. The bridge's capture registers are now gated banks.
     - Mutant run of the top: every control mutant caught. The one
       survivor is listed with its argument in the verification plan.
   * - L5
     - The flow is specified with an ECO file for each block, but neither
       level had one. Violations left after routing could only be fixed by
       rerunning earlier stages with new settings.
     - low
     - Each level has an ECO stage on the routed database. It reads the
       extracted parasitics at SS and FF, repairs setup, hold, slew,
       capacitance and fanout with legal placement and an incremental
       detailed route, and reports what it changed. Violations left after
       routing are fixed there. Since release 1.2 it runs in rounds of
       repair, reroute and extraction, at most three, and each setup
       repair aims 10 ps past zero.
     - ECO report of each level in the release run. ECO bad input: a
       routed tile with a setup and a hold miss is repaired and routed
       clean (in two rounds since release 1.2; one round had left
       -11.8 ps, record "ECO stage in rounds, on the bad tile").
   * - L6
     - The top carried 7,719 timing repair buffers in 17,000 placed
       cells. Most hold buffers padded scan hops between flops of two
       clock gates, and most other buffers sat on nets that met every
       limit without them.
     - medium
     - Behind the clock tree each of the top's chains visits its flops
       leaf by leaf, the latest-clocked leaves first. Hold repair may use
       the kit's delay cells. At global route the slew and wire-length
       buffers are taken out on trial and stay out where the loads keep
       at most 200 ps of slew and the paths their margins.
     - Top repair buffer record: classes before and after, trials at the
       tree and global route, and the release runs towards 1.1. Release
       1.1 has 2,458 repair buffers in 11,735 placed cells; the target of
       1,500 repair buffers is missed and listed in the pending list.

Review of release 1.1
---------------------

Release 1.1 was read once more after its sign-off. Three findings came from
that reading, and each was settled by a run or a figure.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix
     - test
   * - R1.1-1
     - The top's chains visited their leaves in order of clock arrival
       alone, so a chain crossed the die between leaves. Their wire
       between flops rose from 5,997 to 18,309 um, and chain 35's first
       flop stood 326 um from its pin.
     - medium
     - Behind the tree the leaves are grouped along the clock tree, the
       groups are ordered by place with a cost for hops that the fitted
       hold estimate finds short, and each group is toured by place.
     - Top scan order by clock branch and place: three orders at global
       route and the chosen one routed. Wire between flops 10,083 um at
       global route (target 9,000 um missed), scan-hop hold buffers 170
       (target 300), own power 8.27 mW on the routed trial (target
       8.10 mW missed). In release 1.2, with spares: wire between flops
       10,243 um in the final placement (19,368 um in 1.1), 221 scan-hop
       hold buffers, own power 8.51 mW at TT. The misses are in the
       pending list.
   * - R1.1-2
     - The 200 ps slew limit of the buffer pruning rested on no study.
     - low
     - None needed: the limit stays.
     - Slew limit of the buffer pruning: on release 1.1 the loads of the
       2,065 pruned nets moved by at most +59.7 ps from the global route
       estimate to the extracted wires at SS, and the worst load reads
       240.0 ps against the 320 ps limit. On release 1.2 (1,812 pruned
       nets) the worst shift is +68.0 ps on a highest estimate of
       249.4 ps, 317.4 ps against 320 ps; the limit stays, with a thin
       margin that ``make analyses`` checks on every build.
   * - R1.1-3
     - The base had no spare cells, so no fix after tape-out could stay
       in the metal layers.
     - high
     - Groups of 14 spare cells in both levels (168 in the tile, 140 at
       the top), and a metal-only ECO stage that refuses any change to a
       base cell.
     - Spare cells at both levels, and the metal-only rehearsals on the
       tile and at the top with their variant sign-off runs: frozen, rtl,
       equiv, slack, clocks, electrical, drc and lvs passed at both levels
       on the bases that release 1.2 rebuilds byte for byte.

Review of release 1.2
---------------------

Release 1.2 was read once more after its sign-off. Four findings came from
that reading. The first is a functional gap, fixed in release 1.3 as a
metal-only change, and the other three concern the figures, the spares and
the metal-only stage.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix
     - test
   * - R1.2-1
     - A fall of ``fab_pgood`` holds the tiles in reset, and they lose their
       configuration, but nothing in the register map records it. CTRL[1]
       reads 1 afterwards, which firmware cannot tell from its own clamp,
       and STATUS[3] and STATUS[2] are live, so a brownout between two polls
       is gone by the next poll. Firmware closes the clamps and writes the
       frames (step 6 of the release 1.2 sequence), and ``fab_pgood`` falls
       for a few microseconds between two STATUS reads and returns. The
       frames written before the fall are lost, the loader goes on with the
       rest, and firmware then opens the clamps on a partly configured
       fabric with no error.
     - high
     - A sticky configuration-lost bit, CTRL[2], set at every fab_clk edge
       at which the tiles are held in reset and cleared by a write of 1 once
       they are out of reset. Firmware clears it before writing the frames
       and opens the clamps only if it still reads 0 (interface
       specification, Power control). Made in release 1.3 as a metal-only
       change with the top's spare cells (region plan, Release 1.3).
     - The power run of the top bench (test=power,seed=1), its step
       ``power_brownout``, a brownout between two polls. It
       fails on the RTL of release 1.2 and passes on release 1.3.
   * - R1.2-2
     - The README's table gave the tile's SLVT share as 19.4% in release
       1.1 and 23.7% in release 1.2, both after the clock tree, while its
       list of misses gave 23.1% and 24.8% at the end of the flow. No run
       record held 24.8%.
     - low
     - One figure for each measuring point, each with the run it comes
       from. The limit of 28% is held to the sign-off's figure on the final
       layout.
     - The sign-off's SLVT share of the tile on the final layout of each
       release run.
   * - R1.2-3
     - Each spare group has one flop, so a change that needs a synchronizer
       or a register field draws flops from several groups. The distance
       to the nearest complete group, which the spare report gave, does not
       measure such a change.
     - medium
     - The spare report gives, for any flop, the farthest distance to its
       second and to its third nearest spare flop and, after a change, the
       farthest distance to a complete group. The integration notes state
       this capacity. The mix can change only in a release of the base
       layers.
     - Spare report of each level, and the integration notes (Metal-only
       changes, Spare cells).
   * - R1.2-4
     - In the top rehearsal of release 1.2 the incremental route moved 11
       neighbours, among them a gated clock's root (``clknet_0__11469_``)
       and another fab_clk leaf.
     - medium
     - The metal-only stage makes every clock net, and every net of the
       ``scan_en`` and ``test_mode`` trees, that the change does not connect
       to special for the route. The router then takes their wires as fixed
       shapes. The stage makes them signal nets again afterwards, fails if
       any of them moved, and reports the rerouted neighbours by class
       (clock, scan enable, test mode, signal).
     - The top rehearsal on the release 1.2 base: its change held 1,128
       such nets and moved 4 signal neighbours and no held net. With the
       holds off, the same change fails because a clock net
       (``clknet_leaf_1__11460_``) moved.

Review of release 1.3
---------------------

Release 1.3 was read once more after its release run. Three findings came
from that reading. The first concerns the release itself, and the other two
the bench. Release 1.3.1 answers all three with the same design as 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix
     - test
   * - R1.3-1
     - The release commit does not build its own sign-off. On a clean
       checkout of 448b05c with the lock beside it, ``make signoff`` failed
       the top's gatesim, size and equiv checks, because no earlier step
       built the synthesized netlist of the released RTL. ``make handoff``
       needed a patched rule and a base GDS made by hand, and the top's
       ``synth_cells`` row of the sign-off record was typed in from an
       earlier run.
     - high
     - Release 1.3.1 is made from a commit that holds the three fixes (the
       top's sign-off builds the synthesis and the base check first, the
       hand-off copies the change file from the top's change folder, and
       the top's GDS target also writes the base's GDS). Its release run is
       ``scripts/release_run.sh`` on a clean checkout, with no step by hand,
       and every row of the sign-off record is written by that run.
     - The release run of 1.3.1 (``runs/release_signoff.rst``): ``make
       signoff``, ``signoff run --release`` of both levels, ``make handoff``
       and ``make handoff-sdc-check``.
   * - R1.3-2
     - Step 10 of the power-down and reload sequence (read CTRL once more
       after the clamps open) was not in the release bench. The bench
       checked CTRL[2] only before the clamps open (step 8).
     - medium
     - The power run checks CTRL[2] = 0 after the clamps open, at the end
       of the brownout reload and of the whole sequence. The reload after
       the brownout follows steps 4 and 5 of the sequence before the
       frames.
     - The power run of the top bench (test=power,seed=1), on the RTL and in
       the gate simulation of the final netlist.
   * - R1.3-3
     - A copy of ``fic_power_ctrl`` in which a CTRL write of 1 to bit 2 wins
       over the set at the fab_clk edge where the tile reset ends passed
       every run of the bench. No run took such a write at that edge.
     - medium
     - The design is unchanged. The register run sweeps a write of 1 to
       CTRL[2] across the end of the release hold after power good returns,
       until writes have been taken at the last edge of the hold, one edge
       before it and one edge after it. It finds the edges at the pins
       (power good, and stream_in ready, since the write also opens the
       clamps), with the model's take of the write for the edges that the
       pins cannot show. CTRL[2] must read 1 after the first two and 0
       after the third.
     - The register run of the top bench (test=registers,seed=1), and the
       sign-off's faults check, which plants that copy
       (``tests/faults/config_lost_clear_at_release.patch``) and must see
       the bench fail.

Review of release 1.3.1
-----------------------

Release 1.3.1 was read again against further mutant draws and the
interface specification. Five findings came from that reading. The first
three concern the bench and its model and were answered with the design of
1.3.1. The last two are faults of the top's RTL at the edges of power good
and of the resets, fixed in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix
     - test
   * - R1.3.1-1
     - Ten further mutant draws of the top (seeds 2 to 11) against the bench
       of release 1.3.1 left 48 survivors, and draws 10 and 11 caught only
       25 and 23 of 30, under the bar of 26. The control bridge's
       four-phase handshake (idle, done, ack, armed) survived in draws 2,
       3, 4, 9 and 11, because at the nominal fab_clk period its margins
       never show.
     - low
     - The design is unchanged. Tests were added for the survivors that a
       legal stimulus can show: back-to-back bridged accesses at a slow
       fab_clk, resets in flight and at the take, address aliases, the
       frame buffer's reset handshake, the loader at the release, the
       stream units at rest, and a north-edge loopback. The survivors that
       stay are listed, each with its reason, in the record of the bench
       closure.
     - Every run of the top bench, the sign-off's mutants check of draws 2
       to 16 and of the default draw, and the tile's draws 2 to 6.
   * - R1.3.1-2
     - The reference model held the tiles in reset one fab_clk edge longer
       after the reset request ended than the design and the interface
       specification, and applied a CTRL write one edge before the design.
       A CTRL[2] clear taken one or two edges after the hold read 1 in the
       model and 0 in the design, so the register run compared only the
       design's flag there.
     - low
     - The model follows the interface specification's edges: the release
       at the sixteenth edge, a bridged write applied at the edge after its
       take, the frame give-up at edge 64, a bridged access during a
       fab_clk reset answered at edge 1, the bridge's armed request and
       acknowledge reset, and STATUS[4] one edge behind the domain's reset.
       The clear sweep holds the model's flag to the design's at every
       step.
     - The register run (test=registers,seed=1); with the model of release
       1.3.1 it fails at edge L + 1.
   * - R1.3.1-3
     - The bench held register accesses only to the 80-cycle bound and the
       12-cycle bridge figure, and the interface specification gave no
       completion edge. Mutants of the register port's wait counter and of
       the frame give-up survived.
     - low
     - The interface specification gives each access's completion edge,
       counted from the ``reg_clk`` edge that takes the request (Register
       port), and the edges that take and apply a bridged write. Every
       access that the design and the model make side by side must
       complete at the same edge, and a frame write is swept across the
       give-up edge. The design matches every figure that the
       specification stated before.
     - Every run of the top bench; the frames run for the give-up edge.
   * - R1.3.1-4
     - The loader took its readiness from the open-gate count alone, which
       clears one edge after the tile reset asserts and two edges after
       synchronized power good falls. A frame pushed just after a fall of
       ``fab_pgood`` was popped into a stopped tile, and behind a CTRL write
       that sets CTRL[0] a second frame was popped into a resetting tile.
       Both were lost, although the interface specification has them wait.
     - medium
     - The readiness is gated by the tile reset and synchronized power
       good (release 1.4). STATUS[2] crosses from a register of the same
       readiness. The top is laid out again.
     - The power_loss run (``power_loss_loader``) and the power run
       (``fabric_reset_with_frames_waiting``), on the RTL and in gate
       simulation of the final netlist.
   * - R1.3.1-5
     - ``stream_in{k}_ready``, ``stream_out{k}_valid``, ``reg_ack`` and
       ``reg_rdata`` were registers loaded at the edge that asserts the
       domain's synchronized reset, from state that had not seen it. Each
       was 1 for one cycle of the reset, and a word offered then was taken
       and cleared at the next edge.
     - medium
     - Each output is its register gated by the domain's synchronized
       reset (release 1.4). The units' own handshakes read the registers,
       which keeps ``stream_out{k}_ready``'s input path as it was.
     - The resets run (``resets_first_cycle_port``,
       ``resets_first_cycle_streams``) and the model comparison in every
       reset cycle of every run.

Review of release 1.4
---------------------

The layout of release 1.4 was measured against the figures that the
project had stated before it. One finding came from that reading; it
concerns the top's flow, and release 1.4.1 answers it with the RTL,
constraints and tile of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - finding
     - severity
     - fix
     - test
   * - R1.4-1
     - The top's new layout gave +11.5 ps of flat setup at SS over all
       paths, against the project's +20 ps and +27.5 ps in release 1.3.1,
       and 3,094 timing repair buffers, against 2,781. The top's hold
       repairs padded ends that already met the 8 ps margin as well as
       those under it, at the tree, at global route and after routing, so
       every delay cell had at least +14.5 ps of hold slack through it on
       the final parasitics, and the worst flat path, from
       ``stream_out3_ready``, ran through one of 60.9 ps at SS.
     - low
     - Every hold repair of the top pads only the ends under the margin
       (release 1.4.1). The top is laid out again.
     - The flat timing check and the ECO stage's cell report of the top,
       in the release run.
