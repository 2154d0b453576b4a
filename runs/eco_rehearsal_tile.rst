Metal-only ECO rehearsal on the tile
====================================

We rehearsed a metal-only change on the routed tile with spare groups
(twelve groups g00 to g11 of 14 cells, 168 spares among 15,312 placed
cells). Its final DEF is the one that the flow of commit a601c25 builds
(the same bytes, md5 9fe7cf00eaec), so the rehearsal holds for that base;
the release run of 61455a7 (release 1.2) rebuilt the same bytes. The change was made in the RTL as a patch, synthesized again,
and built into the routed tile by a change file that uses only spares,
tie nets and rewiring. The released RTL and the tile's base layers stay as
they are.

The change
----------

Nibble codes 6 and 7 read zero in the released tile. The patch gives code
7 of nibble track 0 of side N a status bit, so that the loader can see
that a tile has taken its frames:

============== ===== =========================================================
register       width function
============== ===== =========================================================
``configured`` 1     set by any frame write sampled on the config port, cleared
                     by the internal reset
============== ===== =========================================================

``n_nib_out[0]`` reads ``configured`` while the select of nibble track 0
of side N holds code 7, and bits 3:1 of that track read zero. Every other code and
track is unchanged, and no port is added. The patch and the change file
are in tests/eco/fic_tile/ (rtl.patch, change.eco).

Synthesis of the patched RTL gives 11,732 cells and names the new register
``configured$_DFFE_PP_``. The change file gives that name to the spare
flop, so that the register-by-register checks pair it.

Spares used
-----------

Group g00 stands 4.9 um from the out register of ``n_nib_out[0]``. The code
bits come from the QN pins of frame 4's ``fields[2:0]``, so they arrive
inverted, and the reset is the buffered internal reset nearest the group
(``net534``). Seven of the group's 14 cells were used, the flop and gates of five kinds:

===================== ======== ================================================
spare                 cell     use
===================== ======== ================================================
``spare_g00_dff``     SDFHx1   ``configured``, renamed ``configured$_DFFE_PP_``
``spare_g00_aoi21``   AOI21xp5 next state, (configured or write) and not reset
``spare_g00_nor2_0``  NOR2xp33 code bits 0 and 1
``spare_g00_nor2_1``  NOR2xp33 code bit 2 and configured
``spare_g00_nand2_0`` NAND2xp5 code 7 with configured, inverted
``spare_g00_inv_0``   INVx1    the track's old select output, inverted
``spare_g00_oai21``   OAI21xp5 new D of the out register, out of reset
===================== ======== ================================================

The flop's CLK was moved from ``spare_g00_lo`` to ``clknet_leaf_11_fab_clk``,
the fab_clk leaf whose buffer is nearest, 4.3 um away against 5.8 and
7.6 um for the next two. SE and SI stay on ``spare_g00_lo``.

The stage
---------

``make eco-metal-tile`` patched a copy of rtl/, synthesized it, ran the
stage on the tile's final database, and then the tile's own GDS and view
recipes on the results folder. The stage applied 47 directives, touched
16 nets (7 of them new) and rerouted 17, one more than it touched: the
router moved the wire of ``_01128_`` beside the new ones. It left no
router marker and no antenna violation, and no cell moved::

    directives             47
    cells_changed          0
    nets_added             7
    spares_used            7
    nets_touched           16
    nets_rerouted          17
    neighbours_rerouted    1
    router_markers         0
    antenna_violations     0
    ss setup_ps 8.7 hold_ps 21.3
    tt setup_ps 45.6 hold_ps 14.5
    ff setup_ps 66.5 hold_ps 9.0
    seconds                9

The stage took 9 s. The whole target took 4 min 22 s, most of it the three
timing views (about 70 s each). The new paths have room to spare: 543 ps of
setup into the spare flop and 185 ps into the out register at SS, and 24 ps
and 37 ps of hold at FF.

=============================== =========== =============
figure (flow extraction)        spare tile  after the ECO
=============================== =========== =============
setup slack at SS               +8.6 ps     +8.7 ps
setup slack at TT               +45.6 ps    +45.6 ps
setup slack at FF               +66.4 ps    +66.5 ps
hold slack at SS                +21.1 ps    +21.3 ps
hold slack at TT                +14.2 ps    +14.5 ps
hold slack at FF                +9.0 ps     +9.0 ps
cells moved, added or resized               0
=============================== =========== =============

``make eco-metal-bad`` ran nine bad change files on the same tile. Each was
refused for the reason that its file states, and none left results::

    resize: ECO refused: line 3: unknown directive 'resize' (...)
    missing_instance: ECO refused: line 4: no instance 'spare_g99_inv' in the database
    moved_cell: ECO refused: 1 base cells changed by the change, first cfg_write$_SDFF_PP0_: ...
    two_drivers: ECO refused: the change leaves _01807_ with 2 drivers
    9 passed, 0 failed

In a trial on the tile with the hand-made group (see below), the target
itself failed as it should when a valid change file and a file refused for
another reason were put among the bad ones (9 passed, 2 failed).

Sign-off of the change
----------------------

signoff/fic_tile_eco.toml judges the change with the tile's locked limits,
modes and ports. Its RTL is the patched copy, files.synth the new
synthesis, and [frozen] keeps the base layers, pins and outline of the
spare tile's final DEF. The run took the groups logic, timing, layout and
decks::

    PASS  frozen       3 of 3 items passed, 107 s
    PASS  equiv        5 of 5 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 165 s
    PASS  rtl          5 of 5 items passed, 251 s
    PASS  electrical   19 of 19 items passed, 328 s
    PASS  slack        45 of 45 items passed, 328 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  clocks       15 of 15 items passed, 1850 s
    figures: ... cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=17
    SIGNOFF PARTIAL fic_tile_eco (not signed off): 21 passed; not applicable: macros, antenna; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

All 21 checks that ran passed, among them size, structure, crossings,
placement, grid, routing, power, ir, corners, parasitics, constrained,
exceptions and sdc, in 34 minutes (DRC was done after 23). The verdict is PARTIAL
because groups were left out. ``frozen`` found the base layers unchanged and
counted the renamed spare flop as one cell removed and one added, since it
pairs cells by name. Its 17 rerouted nets agree with the stage's count.
Setup slack at sign-off is +21.4 ps and hold +8.7 ps, and power on the
workload 10.93 mW.

The function group was left out. Its locked bench tests the released RTL,
which the status bit changes, so a bench for the change would come first.
gatesim, coverage and mutants were therefore not run on the patched tile,
and neither were the project checks (lock, record and the rest).

As a check of the check, the rtl comparison was run once against the
released RTL. It failed on exactly the changed register::

    FAIL  rtl          4 of 5 items passed, 132 s
            fail registers: 1 of 1807 registers' next states differ from the RTL: g_side[0].g_nib_track[0].u_out.track_out[0]
            note: 1 registers of the final netlist have no partner: configured

Before the spare tile existed, the stage was tried on a copy of the release
1.1 tile with one spare group placed by hand. The same change there
rerouted 16 nets, and the variant sign-off passed all 21 checks of the four
groups in 36 minutes.
