Release sign-off run
====================

Release 1.4.1
-------------

Release 1.4.1 was judged on a clean checkout of commit edf59dd with the
locked limits in its parent folder and an empty build folder, by
``scripts/release_run.sh`` under the machine's sign-off lock, at eight
sign-off threads and four layout threads, with no step by hand. The
script's step log::

    2026-12-25 20:44:52 commit edf59ddf70173100d01222ee9659782fa331ede3
    2026-12-25 20:44:52 make signoff
    2026-12-25 21:28:51 make signoff exit 0
    2026-12-25 21:28:51 signoff run --release fic_top
    2026-12-25 21:28:51 make handoff handoff-sdc-check
    2026-12-25 21:29:44 make handoff handoff-sdc-check exit 0
    2026-12-25 21:29:44 make analyses top-picture tile-picture
    2026-12-25 21:36:12 make analyses top-picture tile-picture exit 0
    2026-12-25 21:48:52 signoff run --release fic_top exit 0: SIGNOFF PASS fic_top: 31 passed; not applicable: frozen, antenna, rebuilt
    2026-12-25 21:48:52 signoff run --release fic_tile
    2026-12-25 21:57:56 signoff run --release fic_tile exit 0: SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    2026-12-25 21:57:56 release run exit 0

``make signoff`` rebuilt both levels from the RTL to GDS and views, ran
the whole sign-off of each level with its figures recorded, and then the
23 own checks with their bad inputs::

    === tile-gds passed in 62 s
    === tile-views passed in 76 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    === tile-signoff passed in 612 s
    === top-gds passed in 256 s
    === top-reports passed in 10 s
    === top-views passed in 20 s
    SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    === top-signoff passed in 1404 s
    30 passed, 0 failed

The tile's final DEF is release 1.2's (md5 9fe7cf00eaec), and the top's is
new (md5 867a40bf8e34), equal to trial A's and the working build's in the
record "Release 1.4.1: the top's hold repair to the margin alone". The
top's ECO stage read +40.1 ps of setup at SS and +3.6 ps of hold at FF on
the routed wires, and put in 26 hold cells in two rounds::

    ECO: after repair, setup 40.1 ps at ss, hold 8.1 ps at ff, 0 setup and 0 hold endpoints missed, 0 slew, 0 capacitance and 0 fanout violations
    ECO: repair of hold, 26 cells inserted, 5 resized, 0 moved, 0 removed, 61 nets rerouted

and its cell report counts 2,098 timing repair buffers and 10 inverters::

    Timing Repair Buffer                   2098     235.10
    Timing Repair inverter                   10       0.76

The flat timing of both levels gave, in func::

    func ss setup: all paths 28.7 ps, register to register 57.1 ps (u_stream_out_0.fabric_ready$_DFF_P_/QN to u_tile_0/g_side[1].g_ctl_track[0].u_out.track_out$_DFF_P_/D)
    func ff hold: all paths 8.1 ps, register to register 8.1 ps (u_stream_out_2.memory[2][30]$_DFF_P_/QN to u_stream_out_3.fabric_ready$_DFF_P_/SI)

and +27.6 ps setup over all paths in off and +349.5 ps in shift, with
+8.4 ps and +8.1 ps of hold at FF. The top's faults check planted
``tests/faults/config_lost_clear_at_release.patch`` and the bench caught
it. The top's record in ``runs/signoff.csv`` took the new figures: setup
+43.6 ps over all modes at SS, hold +5.9 ps at FF, 2,381.7 um2 of cells,
250,444 um of wire and 95.20 mW for the region; the tile's figures are
release 1.2's. Coverage of the top bench is 99.65% of lines and 99.29% of
branches, its default mutant draw catches 29 of 30 and 20 of 20, gate
simulation passes 24 of 24 (the twelve runs on the synthesized and the
final netlist), and the RTL runs took 26.1 s of simulation. The top's drc
took 1,207 s.

``signoff run --release`` then judged each level on the same build, with
every group, the lock and the record compared (17 figures of the top and
20 of the tile)::

    signoff run -j 8 signoff/fic_top.toml --release
    PASS  lock         2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fic_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff run -j 8 signoff/fic_tile.toml --release
    PASS  lock         2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run took 20 min, drc the longest at 1,041 s, and the
tile's 9 min. The whole run took 1 h 13 min, from 20:44 to 21:57 UTC on
2026-12-25.

``make handoff`` wrote 34 files, each marked edf59dd and none dirty.
``make handoff-sdc-check`` passed with every slack equal under our
constraints and the plain SDC::

    fic_top   func             40.1039         40.1039            8.0875         8.0875        0.0000
    fic_top   off              31.6407         31.6407            8.1922         8.1922        0.0000
    fic_top   shift           349.4623        349.4623            8.0875         8.0875        0.0000
    handoff sdc check passed

``make analyses`` ran its seven analyses and their bad inputs (8 passed, 0
failed). The top's picture and its VSS drop map changed with the new
layout and are committed from this run; the tile's picture is the
committed one. Its repair classes (2,108 repair cells, 491 of them for
hold) are in the record "Release 1.4.1: the top's hold repair to the
margin alone".

CI (``.ci/run`` with an empty HOME) passed on a clean checkout of edf59dd
(12 passed, 0 failed) in 11 min 25 s.

Release 1.4
-----------

Release 1.4 was judged on a clean checkout of commit d3b86f9 with the
locked limits in its parent folder and an empty build folder, by
``scripts/release_run.sh`` under the machine's sign-off lock, at eight
sign-off threads and four layout threads, with no step by hand. The
script's step log::

    2026-12-25 17:27:27 commit d3b86f9afab5ab295326a925b822755a7215e537
    2026-12-25 17:27:27 make signoff
    2026-12-25 18:35:23 make signoff exit 0
    2026-12-25 18:35:23 signoff run --release fic_top
    2026-12-25 18:35:23 make handoff handoff-sdc-check
    2026-12-25 18:36:20 make handoff handoff-sdc-check exit 0
    2026-12-25 18:36:20 make analyses top-picture tile-picture
    2026-12-25 18:44:39 make analyses top-picture tile-picture exit 0
    2026-12-25 19:01:19 signoff run --release fic_top exit 0: SIGNOFF PASS fic_top: 31 passed; not applicable: frozen, antenna, rebuilt
    2026-12-25 19:01:19 signoff run --release fic_tile
    2026-12-25 19:13:00 signoff run --release fic_tile exit 0: SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    2026-12-25 19:13:00 release run exit 0

``make signoff`` rebuilt both levels from the RTL to GDS and views, the
top straight from its RTL with no base and no change, ran the whole
sign-off of each level with its figures recorded, and then the 23 own
checks with their bad inputs::

    === tile-gds passed in 122 s
    === tile-views passed in 167 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    === tile-signoff passed in 1868 s
    === top-gds passed in 324 s
    === top-reports passed in 11 s
    === top-views passed in 18 s
    SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    === top-signoff passed in 1353 s
    30 passed, 0 failed

The tile's final DEF is release 1.2's (md5 9fe7cf00eaec), and the top's is
new (md5 6c08e0b973fc), equal to the working build's run 3 of the record
"Release 1.4". The top has no frozen check now. Its faults check planted
``tests/faults/config_lost_clear_at_release.patch`` on the new RTL, and the
register run caught it::

    PASS  faults       1 of 1 items passed
    caught by bench:run/test=registers,seed=1: BENCH FAIL: 2 errors, after: BENCH ERROR 7301.730 ns dut:
    CTRL[2] configuration lost reads 0 after a write of CTRL[2] = 1 taken at edge L+0 of the release hold, expected 1

The top's record in ``runs/signoff.csv`` took the new figures: setup
+26.9 ps over all modes at SS, hold +11.6 ps at FF, 8,651 synthesis cells,
45,178 timed endpoints, 251,498 um of wire and 95.33 mW for the region.
The tile's figures are release 1.2's. Coverage of the top bench is 99.65%
of lines and 99.29% of branches, its default mutant draw catches 29 of 30
and 20 of 20, gate simulation passes 24 of 24 (the twelve runs on the
synthesized and the final netlist), and the RTL runs took 21.8 s of
simulation. The top's drc took 1,184 s.

``signoff run --release`` then judged each level on the same build, with
every group, the lock and the record compared (17 figures of the top and
20 of the tile)::

    signoff run -j 8 signoff/fic_top.toml --release
    PASS  lock         2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fic_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff run -j 8 signoff/fic_tile.toml --release
    PASS  lock         2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run took 26 min, drc the longest at 1,324 s, and the
tile's 12 min. The whole run took 1 h 46 min, from 17:27 to 19:13 UTC on
2026-12-25.

``make handoff`` wrote 34 files, each marked d3b86f9 and none dirty; the
three files of the top's metal-only change are gone from it. ``make
handoff-sdc-check`` passed with every slack equal under our constraints and
the plain SDC::

    fic_top   func             22.7472         22.7472           11.7144        11.7144        0.0000
    fic_top   off              16.5435         16.5435           11.7144        11.7144        0.0000
    fic_top   shift           349.0446        349.0446           11.7144        11.7144        0.0000
    handoff sdc check passed

``make analyses`` ran its seven analyses and their bad inputs (8 passed, 0
failed). The top's picture and its VSS drop map changed with the new
layout and are committed from this run; the tile's picture is the
committed one. Its repair classes (3,104 repair cells, 1,443 of them for hold) are in
the record "Release 1.4".

CI (``.ci/run`` with an empty HOME) passed on a clean checkout of d3b86f9
(12 passed, 0 failed) in 19 min 46 s.


Bench closure on release 1.3.1
------------------------------

Commit 4b99ddb holds the design of release 1.3.1 and the bench of its
closure (``runs/bench_closure_1_3_1.rst``). It was judged on a clean
checkout with the locked limits in its parent folder and an empty build
folder, by ``scripts/release_run.sh`` under the machine's sign-off lock, at
eight sign-off threads and four layout threads, with no step by hand::

    2026-12-25 06:41:54 commit 4b99ddb63c6ac56c4395df0bcf80cd8b90c45d71
    2026-12-25 07:51:23 make signoff exit 0
    2026-12-25 07:57:26 make handoff handoff-sdc-check exit 0
    2026-12-25 08:05:05 make analyses top-picture tile-picture exit 0
    2026-12-25 08:17:49 signoff run --release fic_top exit 0: SIGNOFF PASS fic_top: 32 passed; not applicable: antenna, rebuilt
    2026-12-25 08:33:37 signoff run --release fic_tile exit 0: SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    2026-12-25 08:33:37 release run exit 0

``make signoff`` gave SIGNOFF PASS for the tile (27 passed) and the top
(31 passed, frozen and faults included), and the own checks passed (30 of
30 targets). The final DEFs have the md5 of release 1.3.1 (tile
9fe7cf00eaec, top base d4047a27d211, top a27609314269), so every layout
figure of the release 1.3.1 section below holds for this run too; the
records it wrote into ``runs/signoff.csv`` and the pictures it remade are
the committed bytes. The hand-off wrote 37 files, each marked 4b99ddb.

Release 1.3.1
-------------

Release 1.3.1 was judged on a clean checkout of commit d5f9db8 whose parent
folder holds the locked limits, with an empty build folder, by
``scripts/release_run.sh`` under the machine's sign-off lock, at eight
sign-off threads and four layout threads. No command, rule, file or figure
was added by hand. The script's step log::

    2026-12-25 01:35:31 commit d5f9db8a60951914fa013ba09fef2b7a9704d9bd
    2026-12-25 01:35:31 make signoff
    2026-12-25 03:00:29 make signoff exit 0
    2026-12-25 03:00:29 signoff run --release fic_top
    2026-12-25 03:00:29 make handoff handoff-sdc-check
    2026-12-25 03:06:58 make handoff handoff-sdc-check exit 0
    2026-12-25 03:06:58 make analyses top-picture tile-picture
    2026-12-25 03:17:43 make analyses top-picture tile-picture exit 0
    2026-12-25 03:37:25 signoff run --release fic_top exit 0: SIGNOFF PASS fic_top: 32 passed; not applicable: antenna, rebuilt
    2026-12-25 04:00:21 signoff run --release fic_tile exit 0: SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    2026-12-25 04:00:21 release run exit 0

``make signoff`` rebuilt the tile from the RTL to GDS and views, rebuilt
the top's base from the RTL with the change's patch taken back out and
checked it against release 1.2's final DEF, applied the metal-only change,
ran the whole sign-off of each level with its figures recorded, and then
the 23 own checks with their bad inputs::

    === tile-gds passed in 171 s
    === tile-views passed in 245 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    === tile-signoff passed in 1458 s
    base build/fic_top_base/final.def matches flow/fic_top/change/base.md5
    === top-gds passed in 572 s
    === top-reports passed in 23 s
    === top-views passed in 33 s
    SIGNOFF PASS fic_top: 31 passed; not applicable: antenna, rebuilt, record
    === top-signoff passed in 2327 s
    30 passed, 0 failed

The 30 are the seven build and sign-off targets and the 23 own checks. The
top's sign-off built the synthesized netlist of the released RTL itself
(R1.3-1), and its gatesim, size and equiv checks passed on it. Its frozen
check compared the changed layout with the base::

    PASS  frozen       3 of 3 items passed
    cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 24

and its faults check planted ``tests/faults/config_lost_clear_at_release.patch``
(R1.3-3)::

    PASS  faults       1 of 1 items passed
    caught by bench:run/test=registers,seed=1: BENCH FAIL: 2 errors, after: BENCH ERROR 6245.730 ns dut:
    CTRL[2] configuration lost reads 0 after a write of CTRL[2] = 1 taken at edge L+0 of the release hold, expected 1

The records that both sign-offs wrote (``--record``: 18 figures of the
tile, 15 of the top, the top's ``synth_cells`` among them) are the bytes of
the committed ``runs/signoff.csv``, so the row that release 1.3's record
had by hand is now written by a run, with the same value (8,638).

The final DEFs are the tile of release 1.2 (md5 9fe7cf00eaec), the top's
base, release 1.2's final DEF (md5 d4047a27d211), and the changed top of
release 1.3 (md5 a27609314269): the design of 1.3, byte for byte.

``signoff run --release`` then judged each level on the same build, with
every group, the lock and the record compared (17 figures of the top and
20 of the tile)::

    signoff run -j 8 signoff/fic_top.toml --release
    PASS  lock         2 of 2 items passed
    PASS  frozen       3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fic_top: 32 passed; not applicable: antenna, rebuilt
    signoff run -j 8 signoff/fic_tile.toml --release
    PASS  lock         2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run took 37 min, drc the longest at 1,905 s, and the
tile's 23 min. Its figures
equal release 1.3's: setup +39.8 ps over all modes at SS (+42.5 ps func),
hold +10.3 ps at FF, shift setup +359.9 ps, clock_skew_ns 24.6 ps, static
drop 1.41%, 12,262 placed cells, 8,638 synthesis cells, 45,173 timed
endpoints, 259,022 um of wire, 95.88 mW for the region; coverage 99.65% of
lines and 99.29% of branches, mutants 96.7% (29 of 30) and 100% of the
control mutants. The tile's figures equal release 1.2's: setup +23.0 ps,
hold +8.7 ps, 15,312 placed cells, 11,711 synthesis cells.

``make handoff`` wrote 37 files, each marked with d5f9db8 and none dirty,
and ``make handoff-sdc-check`` passed with every slack equal under our
constraints and the plain SDC::

    fic_tile  func              8.6144          8.6144            9.0135         9.0135        0.0000
    fic_top   func             40.6481         40.6481           11.3534        11.3534        0.0000
    fic_top   shift           347.9291        347.9291           11.3534        11.3534        0.0000
    handoff sdc check passed

The mask comparison of the hand-off (``fic_top/change/masks.txt``) gives
release 1.3's list::

    differs: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    verdict: PASS, 12 of 43 layers differ, all of them expected

``make analyses`` ran its seven analyses and their bad inputs (8 passed, 0
failed), and the pictures it remade are the bytes of the committed ones.

The bench of d5f9db8 (128 lines added to ``tb/`` against 448b05c, none
removed) passed its twelve runs on the RTL and in gate simulation of the
synthesized and the final netlist, from four start states each. Its
mutant draws are in ``runs/mutant_draws_1_3_1.rst``.

CI (``.ci/run`` with an empty HOME) passed on a clean checkout of d5f9db8
(12 passed, 0 failed). The whole run took 2 h 25 min, from 01:35 to 04:00
UTC on 2026-12-25.

Release 1.3
-----------

Release 1.3 was judged on a clean checkout of commit 448b05c whose parent
folder holds the locked limits, with an empty build folder. ``make
signoff`` rebuilt the tile from the RTL to GDS and views, rebuilt the
top's base from the RTL with the change's patch taken back out, checked
it against release 1.2's final DEF, applied the metal-only change, and
then ran the whole sign-off of each level with figures recorded and the
23 own checks with their bad inputs. The run started at 22:06 UTC on
2026-12-24::

    === tile-signoff passed in 1526 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    base build/fic_top_base/final.def matches flow/fic_top/change/base.md5
    === top-gds passed in 709 s
    SIGNOFF FAIL fic_top (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, faults, record
    === top-signoff FAILED in 2518 s
    failed targets: top-signoff
    29 passed, 1 failed

The top's sign-off failed because ``build/fic_top/synth.v``, the
synthesis of the released RTL that gatesim, size and equiv read, did not
exist yet. Before the change stage, the top's flow built it on the way to
the layout; now the layout starts from the base's synthesis, and the
sign-off target did not ask for the released one. Commit 45cc35a adds it
as a prerequisite. The own checks that followed built it
(``check-reset-x-top``, 23:36 UTC), and every one of the 23 passed, the
held-net test of the change stage among them. The 27 other checks of the
top passed, frozen, drc, lvs and the function group's bench, coverage and
mutants included.

``signoff run --release`` then judged both levels on the same build, the
tile after its sign-off (from 22:40) and the top once the own checks had
built its netlist (from 23:42), each at eight threads under the machine's
sign-off lock::

    signoff run -j 8 signoff/fic_tile.toml --release
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run -j 8 signoff/fic_top.toml --release
    SIGNOFF PASS fic_top: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each level's figures with ``runs/signoff.csv``
as ``make signoff`` had just recorded them. The top's failed run recorded
its figures without ``synth_cells``, whose size check had failed; that one
row was added by hand at 8,638, the count that the sign-off's size check
gave for the same netlist (md5 1bfe89ca) in an earlier run of the groups
logic, timing and layout on the same final DEF.

The final DEFs are the tile of release 1.2 (md5 9fe7cf00eaec) and the
changed top (md5 a27609314269); the top's base is release 1.2's final DEF
(md5 d4047a27d211). The frozen check of the top::

    PASS  frozen       3 of 3 items passed
    cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 24

The top's release run took 36 min (from 23:39 to 00:15 UTC), drc the
longest at 2,179 s. Its frozen, equiv and rtl checks compared the changed
layout with the base and with the released RTL, and gatesim passed all 24
items on the synthesized netlist and on the final netlist after the
change. The figures of the top against the release run of 61455a7:

=================================== ============== ============== ============
figure                              release 1.2    release 1.3    limit
=================================== ============== ============== ============
setup slack, worst (SS, all modes)  +39.9 ps       +39.8 ps       0
setup slack, func SS                +41.9 ps       +42.5 ps       0
hold slack, worst (FF)              +10.3 ps       +10.3 ps       0
shift setup slack (SS)              +359.9 ps      +359.9 ps      0
clock_skew_ns                       24.0 ps        24.6 ps
port registers from the mean, SS    12.5 ps        12.5 ps        45.5 ps
clock slew (TT)                     23.3 ps        23.3 ps        60 ps
static drop                         1.41%          1.41%          1.8%
placed cells (spares included)      12,262         12,262
synthesis cells                     8,627          8,638          42,000
timed endpoints                     45,167         45,173
wire length                         258,889 um     259,022 um
top's own power at TT               8.51 mW        8.51 mW
line and branch coverage            99.6%, 99.3%   99.65%, 99.29% 90%
mutants caught, control mutants     96.7%, 100%    96.7%, 100%    85%, 70%
=================================== ============== ============== ============

``make analyses`` ran its seven analyses and their bad inputs (8 passed,
0 failed). The repair classes count the same 2,781 repair buffers as in
1.2 and leave out the 140 spare cells, and the scan analysis counts 4,180
of the top's 4,180 flops on chains, chain 34 at 570.

``make handoff`` first stopped on the change file's copy, whose source
variable was set only after the hand-off rules were read (commit 19cd61d
fixes it), and then on the base's GDS, which ``make signoff`` did not
write (commit b1807c8 adds it to ``top-gds``). With the fix of 19cd61d
applied to the checkout and ``make build/fic_top_base/final.gds`` run by
hand, ``make handoff`` wrote 37 files, and ``make handoff-sdc-check``
passed with every slack equal under our constraints and the plain SDC::

    fic_top   func             40.6481         40.6481           11.3534        11.3534        0.0000
    fic_top   shift           347.9291        347.9291           11.3534        11.3534        0.0000
    handoff sdc check passed

The mask comparison of the hand-off (``fic_top/change/masks.txt``)::

    differs: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    verdict: PASS, 12 of 43 layers differ, all of them expected

and ``fic_top_spares.csv`` marks the ten spares of g06 as used by the
change, with the flop's new name.

CI (``.ci/run`` with an empty HOME) passed on a clean checkout of 448b05c
(12 passed, 0 failed).

Release 1.2
-----------

Release 1.2 was judged on a clean checkout of commit 61455a7 whose parent
folder holds the locked limits and the locked testbench, with an empty
build folder. ``make signoff`` rebuilt the tile and the top from the RTL
to GDS through their ECO stages, wrote both levels' views, ran the whole
sign-off of each level in the func, off and shift modes at SS, TT and FF
with their figures recorded (at eight threads, one at a time), and then
the 29 own checks with their bad inputs. After it, ``make analyses``,
``make handoff``, ``make handoff-sdc-check`` and the layout pictures ran on
the same build, beside ``signoff run --release`` of the top and then of
the tile. The run took 2 h 12 min, from 15:18 to 17:30 UTC on 2026-12-24::

    === tile-signoff passed in 1580 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    === top-signoff passed in 1844 s
    SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    29 passed, 0 failed
    make signoff exit 0
    signoff run -j 8 signoff/fic_top.toml --release
    SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run -j 8 signoff/fic_tile.toml --release
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lock check compared the project with the locked limits at both levels
(``PASS lock 3 of 3 items passed`` in both release runs), and the record
check compared each level's figures with those that ``make signoff`` had
just recorded (17 and 20 items). The own checks include, new in 1.2, the
ECO stage's bad tile (repaired in two rounds to +9.2 ps setup and +9.6 ps
hold; ``runs/eco_rounds.rst``), the spare reports of both levels and their
bad input, and the nine bad change files that the metal-only stage refuses.

The rebuilt ``final.def`` of the tile (md5 9fe7cf00eaec) and of the top
(md5 d4047a27d211) are the bytes of the bases on which both metal-only
rehearsals passed their variant sign-offs (``runs/eco_rehearsal_tile.rst``,
``runs/eco_rehearsal_top.rst``), and the bytes that the build of c089fc9
gave. The top's ECO stage repaired hold on the routed wires::

    ECO: repair of hold, 227 cells inserted, 50 resized, 0 moved, 0 removed, 515 nets rerouted

with +40.7 ps setup at SS and +3.4 ps hold at FF before it and +11.4 ps
hold after it, by the flow's own timing on extracted wires, in one round.
The tile's ECO stage found nothing to repair.

=================================== ============ ============ ============
figure                              fic_tile     fic_top      limit
=================================== ============ ============ ============
setup slack, worst (SS, all modes)  +23.0 ps     +39.9 ps     0
setup slack, func SS                +23.0 ps     +41.9 ps     0
hold slack, worst (FF)              +8.7 ps      +10.3 ps     0
shift setup slack (SS)              +4546 ps     +359.9 ps    0
port registers from the mean, SS    5.3 ps       12.5 ps      45.5 ps
clock slew (TT)                     30.4 ps      23.3 ps      60 ps
static drop                         0.25%        1.41%        0.6%, 1.8%
placed cells (spares included)      15,312       12,262
synthesis cells                     11,711       8,627        30,000, 42,000
die area                            3,998.7 um2  49,759.3 um2 4,000, 49,800
power at the workload               10.9 mW      95.9 mW
line and branch coverage            100%, 100%   99.6%, 99.3% 90%
mutants caught, control mutants     100%, 100%   96.7%, 100%  85%, 70%
=================================== ============ ============ ============

The top's drop by net, each at its worst point::

    drop/VDD_AON 1.238 % (at most 1.8), 8.67 mV at u_stream_in_1.entry_1[14]$_DFF_P_ (116.343, 156.6)
    drop/VDD_FAB 1.0891 % (at most 1.8), 7.62 mV at u_tile_0 (41.121, 114.417)
    drop/VSS 1.4104 % (at most 1.8), 9.87 mV at rebuffer1908 (117.936, 155.79)

``make analyses`` ran its seven analyses (the pruning's slew study is new
in the list) and their bad inputs, all passing, and ``make
handoff-sdc-check`` passed, every slack equal under our constraints and
the plain SDC::

    fic_tile  func              8.6144          8.6144            9.0135         9.0135        0.0000
    fic_top   func             40.6565         40.6565           11.3603        11.3603        0.0000
    fic_top   shift           347.9445        347.9445           11.3603        11.3603        0.0000
    handoff sdc check passed

The hand-off folder holds 34 files, the spare lists of both levels among
them (168 and 140 rows). Its MANIFEST names the commit as
``61455a7...-dirty``: the checkout differed from the commit only by the
figures that ``make signoff`` records into ``runs/signoff.csv`` and by the
pictures that the picture and drop map targets write into ``doc/images/``,
which the commits after 61455a7 carry.

The scan wire between the top's flops (10,243 um) was read by
``scripts/scan_length.tcl`` on the working build, whose top ``final.def``
has the release run's bytes (md5 d4047a27d211).

The recorded figures are in ``runs/signoff.csv``. They moved from those of
1.1 at both levels with the spares and the new scan order. The figures of
each analysis in 1.2 are in its record where it has a Release 1.2 part,
and the repair buffer classes are in the README.

Releases 1.1 and 1.0 stay buildable. On the same machine, clean clones of
fba0a18 and 1574866 rebuilt both levels to GDS and views (``make tile-gds
tile-views top-gds top-views``, one after the other, at four threads):
fba0a18 gave the tile's ``final.def`` of 1.1 (sha256 cb4878b66423), the
top's ``final.def`` of 1.1's release run (sha256 7301aef35155) and the
same bytes for all eight LEF and Liberty views; 1574866 gave the top's
``final.def`` of 1.0's release run (sha256 51221fcd257e) and the tile's
of 1.0 and 1.1. No sign-off ran on these rebuilds.

The items left out in 1.0 (below) are left out in 1.2 as well.

Release 1.1
-----------

Release 1.1 was judged on a clean checkout of commit fba0a18 whose parent
folder holds the locked limits and the locked testbench, with an empty
build folder. ``make signoff`` rebuilt the tile and the top from the RTL
to GDS through their ECO stages, wrote both levels' views, ran the whole
sign-off of each level in the func, off and shift modes at SS, TT and FF
with their figures recorded, and then the 25 own checks with their bad
inputs. After it, ``make analyses``, ``make handoff``, ``make
handoff-sdc-check`` and the layout pictures ran on the same build, beside
``signoff run --release`` of the top and then of the tile::

    === tile-signoff passed in 2014 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    === top-signoff passed in 3487 s
    SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    25 passed, 0 failed
    make signoff exit 0
    signoff run -j 8 signoff/fic_top.toml --release
    SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run -j 8 signoff/fic_tile.toml --release
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lock check compared the project with the locked limits at both levels
(``PASS lock 3 of 3 items passed`` in the top's release run). The rebuilt
tile's ``final.def`` and its LEF and three Liberty views are byte for byte
those of a rebuild of 1574866 (``final.def`` sha256 cb4878b66423), and its
GDS holds the same cells and geometry (the files differ only in their
time stamps). The top's ECO stage repaired hold on the routed wires::

    ECO: repair of hold, 131 cells inserted, 5 resized, 0 moved, 0 removed, 247 nets rerouted

with +41.6 ps setup at SS and +2.5 ps hold at FF before it and +12.1 ps
hold after it, by the flow's own timing on extracted wires. The tile's ECO
stage found nothing to repair.

=================================== ============ ============ ============
figure                              fic_tile     fic_top      limit
=================================== ============ ============ ============
setup slack, worst (SS, all modes)  +22.5 ps     +45.4 ps     0
setup slack, func SS                +22.5 ps     +45.8 ps     0
hold slack, worst (FF)              +8.9 ps      +10.3 ps     0
shift setup slack (SS)              +4541 ps     +352.4 ps    0
port registers from the mean, SS    5.2 ps       12.8 ps      45.5 ps
clock slew (TT)                     28.9 ps      24.0 ps      60 ps
static drop                         0.26%        1.37%        0.6%, 1.8%
placed cells                        15,216       11,735
synthesis cells                     11,711       8,627        30,000, 42,000
die area                            3,998.7 um2  49,759.3 um2 4,000, 49,800
power at the workload               10.9 mW      95.3 mW
line and branch coverage            100%, 100%   99.6%, 99.3% 90%
mutants caught, control mutants     100%, 100%   96.7%, 100%  85%, 70%
=================================== ============ ============ ============

The top's drop by net, each at its worst point::

    drop/VDD_AON 1.1994% = 8.4 mV at u_stream_in_1.entry_1[14]$_DFF_P_ (116.343, 156.6)
    drop/VDD_FAB 1.0849% = 7.59 mV at u_tile_0 (41.121, 114.417)
    drop/VSS 1.3671% = 9.57 mV at hold6196 (117.774, 155.79)

``make analyses`` ran its six analyses and their bad inputs, all passing,
and ``make handoff-sdc-check-bad`` ran on the same build after it. The
recorded figures are in ``runs/signoff.csv``; the top's moved from those of
1.0 with its layout, and the tile's are unchanged. The figures of each
analysis in 1.1 are in its record's Release 1.1 section, and the repair
buffer classes in the top repair buffer record.

The items left out in 1.0 (below) are left out in 1.1 as well.

Release 1.0
-----------

Release 1.0 was judged on a clean checkout of commit 1574866 whose parent
folder holds the locked limits, with an empty build folder. ``make signoff``
rebuilt the tile and the top from the RTL to GDS through their ECO stages,
wrote both levels' views, ran the whole sign-off of each level in the func,
off and shift modes at SS, TT and FF with their figures recorded, and then
the 18 own checks with their bad inputs. The lock check compared the
project with the locked limits at both levels. After it, ``make analyses``,
``make handoff``, ``make handoff-sdc-check`` and the layout pictures ran on
the same build, and ``signoff run --release`` judged each level again::

    === tile-signoff passed in 919 s
    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    === top-signoff passed in 1640 s
    SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    25 passed, 0 failed
    signoff run signoff/fic_tile.toml --release
    SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/fic_top.toml --release
    SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the release runs the record check compared each level's figures with
those that ``make signoff`` had just recorded, and the top's levels check
found the tile's GDS judged by the tile's own run.

The recorded figures are in ``runs/signoff.csv``. They moved from those of
the release run of 6002560 where the top's RTL changed (clock gating of its
banks, and the clamps that close when power good falls), while the tile's
figures are unchanged.

=================================== ============ ============ ============
figure                              fic_tile     fic_top      limit
=================================== ============ ============ ============
setup slack, worst (func SS)        +22.5 ps     +31.3 ps     0
hold slack, worst (FF)              +8.9 ps      +8.0 ps      0
shift setup slack (SS)              +4541 ps     +347.1 ps    0
port registers from the mean, SS    5.2 ps       11.5 ps      45.5 ps
clock slew (TT)                     28.9 ps      23.8 ps      60 ps
static drop                         0.26%        1.46%        0.6%, 1.8%
placed cells                        15,216       17,000
synthesis cells                     11,711       8,627        30,000, 42,000
die area                            3,998.7 um2  49,759.3 um2 4,000, 49,800
power at the workload               10.9 mW      96.5 mW
line and branch coverage            100%, 100%   99.6%, 99.3% 90%
mutants caught, control mutants     100%, 100%   96.7%, 100%  85%, 70%
=================================== ============ ============ ============

The top's drop by net, each at its worst point::

    drop/VDD_AON 1.3119 % (at most 1.8), 9.18 mV at u_stream_in_1.entry_1[14]$_DFF_P_ (116.343, 156.6)
    drop/VDD_FAB 1.0849 % (at most 1.8), 7.59 mV at u_tile_0 (41.121, 114.417)
    drop/VSS 1.4561 % (at most 1.8), 10.2 mV at rebuffer1908 (117.882, 155.79)

Both ECO stages found nothing to repair (``reports/5_3_eco.rpt`` of each
level: setup +11.0 ps and hold +9.1 ps for the tile, +30.0 ps and +9.0 ps
for the top, by the flow's own timing on extracted wires), so the final
databases equal the routed ones.

``make analyses`` ran five analyses and their bad inputs. The bad input of
the drop analysis, the release run's drop at twice the peak power, did not
fail, since the gated top's drop stays under 21 mV there. The analysis
itself is unchanged. The bad input now scales the power by 4 (commit
bd68922), and ``make analyses-bad`` with that rule then passed on the same
build. The hand-off folder, its SDC check and both pictures were built
after it.

Not checked or left out
~~~~~~~~~~~~~~~~~~~~~~~

- The top is timed on the tile's Liberty views, not flat. Flat timing is
  an own check, which passed in this run (+16.9 ps setup at SS, +7.8 ps
  hold at FF over all paths).
- The deck ran on the windows that sign-off samples, and the top's LVS
  traced the tile only to its pins.
- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the
  scan outputs out. The scan shift simulation covers the chains.
- One mutant of the top survives, the inverted test enable of a stream out
  unit's head-register gate, which changes no output while ``scan_en`` is
  0.
- The tile's power in the top's run is the tile's own sign-off figure
  times eight, so the top's drop and power are estimates for the tiles.

Towards release 1.1
-------------------

Two release runs on clean checkouts, of cf765a0 and of a2843da, failed the
top's electrical check on the ``scan_en`` tree after the top's buffer
pruning, while the tile passed in both. The runs, the cause and the fix in
8fbe798 are in the top repair buffer record.
