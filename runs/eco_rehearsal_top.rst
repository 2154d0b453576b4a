Metal-only ECO rehearsal at the top
===================================

This run rehearses a functional change of the routed top by metal alone. We
made a small RTL change, mapped it by hand onto one spare group and rewired
the routed top with spares, then signed off the result with a variant
configuration. The base is the top with ten spare groups, routed on the tile
with spares, and its final DEF is the start that the frozen check compares
against.

The change
----------

CTRL gains bit 2, configuration lost. The flag is set at every ``fab_clk``
edge while the tiles are held in reset (``tile_rst_n`` low), which is exactly
when they lose their configuration: after the fab_clk domain reset, while
CTRL[0] is 1, while power good is low and for the 16 cycles of the release
hold. A CTRL write with bit 2 = 1 clears it, so firmware clears it once the
frames are loaded again and can tell from one read whether the fabric needs
reloading. It reads 1 after ``fab_rst_n``. A write with bit 2 = 0 leaves it as
it is, and a clear while the tiles are still in reset has no effect.

The patch (``tests/eco/fic_top/rtl.patch``) adds the register to power
control, carries ``write_low[2]`` in and the flag out to the control bridge,
and puts the flag into bit 2 of the CTRL read capture. No port of the top
changes. The interface page's address map does not list the bit yet.

Synthesis of the patched copy names the register
``u_power_ctrl.config_lost$_DFFE_PP_``. It gives 8,638 cells against the
base's 8,627 (the size check's count), and 4,180 registers, one more.

Mapping onto the spares
-----------------------

The flag's next state and the read capture are written in the cells of a
group and the polarities that the base offers, since every scan flop has only
QN::

    config_lost_next = !tile_rst_n | (config_lost & !(ctrl_write & data_low[2]))
    read_low_next[2] = read_low_old[2] | (access_select == 0 & config_lost)

The old read data is 0 at select 0, so an OR into the capture flop's D is
enough. Group g06 on the spine (158.4, 72.9 um) lies within 21 um of every
register that the change reads or writes except ``ctrl_write``, which sits
65 um to the north.

================= ====== =============================================================
spare             cell   use
================= ====== =============================================================
spare_g06_dff     SDFHx1 the flag, renamed ``u_power_ctrl.config_lost$_DFFE_PP_``
spare_g06_inv_0   INVx1  flag in true polarity
spare_g06_oai21   OAI21  !((!ctrl_write | !data_low[2]) & flag), kept unless cleared
spare_g06_inv_1   INVx1  ``tile_rst_n`` from ``hold_count[4]`` QN
spare_g06_nand2_0 NAND2  next state
spare_g06_buf     BUFx2  flag delayed towards the read capture, for hold
spare_g06_nand2_1 NAND2  select bits 0 and 1
spare_g06_nor2_0  NOR2   select bits 0 and 1 zero and flag set
spare_g06_aoi21   AOI21  select bit 2 zero, ORed with the old read data
spare_g06_nor2_1  NOR2   inverter into the capture flop's D (B on the group's low tie)
================= ====== =============================================================

The flop's SE and SI stay on the group's low tie, so the new register is on
no scan chain. The XOR2 and XNOR2 of g06 stay unused.

The change file (``tests/eco/fic_top/change.eco``) names every existing net by
a register pin of the base (``u_ctrl_bridge.read_low[2]$_DFF_P_/D`` and so on)
and the flop's clock as ``leaf:fab_clk``. On this base the capture flop's D net
is ``net5921``, a repair buffer's, where release 1.1 had ``_14322_``, so a file
with net names would not survive a rebuild of the base.
``tests/eco/fic_top/resolve.tcl`` writes the copy with this base's net names
that the stage reads (``build/eco_metal/fic_top/change.eco``), and lists each
reference in ``change.eco.nets`` beside it. A leaf counts only when every load
is a flop's clock pin. We saw it fail with exit status 1 and write nothing on
an instance that does not exist (``access_select[3]``) and on a clock that has
no leaf (``leaf:fab_clock``).

Clock leaf
----------

The first run took ``clknet_leaf_37_fab_clk_root3804``, whose driver was the
nearest (4.3 um), but whose only other load is the clock gate of the CTRL
registers. That leaf arrives 64 ps before the fab_clk mean at SS (263 against
327 ps), so the flag launched early into the late read capture: its hold at FF
was 28.4 ps by the stage's timing and the sign-off figure clock_skew_ns rose
from 23 to 80 ps. Every check passed on it all the same. The resolve step now
takes only leaves that drive flops, which gives
``clknet_leaf_47_fab_clk_root3804`` (the power good synchronizer and the
bridge's acknowledge, at 334 ps). The hold into the read capture rises to
70.2 ps, and the worst hold through the change is now the flag's own loop at
39.3 ps.

Routing
-------

``make eco-metal-top`` takes about a minute: synthesis of the patched copy
(3 s), the resolve step, the stage (16 s on the first run, 19 s on the
second) and the GDS merge. Of the stage's report on the second run:

.. code-block:: text

    directives             59
    cells_changed          0
    nets_added             10
    spares_used            10
    nets_touched           20
    nets_rerouted          31
    neighbours_rerouted    11
    router_markers         0
    antenna_violations     0
    ss setup_ps 39.2 hold_ps 30.0
    ff setup_ps 247.8 hold_ps 11.1
    clock spare_g06_dff/CLK clknet_leaf_47_fab_clk_root3804 driven by clkbuf_leaf_47_fab_clk_root3804 at 10.5 um

The 20 touched nets are the ten new ones, the seven register pins' nets, the
clock leaf and the group's two ties. The router also moved 11 neighbours
(9 on the first run), among them the root net of a gated clock
(``clknet_0__11469_``) and, on the second run, another fab_clk leaf. Every
other net kept its wiring. The slowest path through the change has 413 ps of
setup slack at SS (``access_select[0]`` to ``read_low[2]``, held to one
fab_clk period by the crossing constraints), and the flag's own next state
644 ps.

Sign-off
--------

``make eco-metal-top-signoff`` runs ``signoff/fic_top_eco.toml`` with the
groups logic, timing, layout and decks, under the machine's sign-off lock. On
the first layout (leaf 37) every one of the 22 checks passed, and antenna is
N/A on ASAP7. The run took 49 minutes from 08:57 to 09:46 UTC with the wait
for the lock, most of it the deck (2,581 s).

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  rtl          6 of 6 items passed, 775 s
    PASS  slack        54 of 54 items passed, 446 s
    PASS  clocks       33 of 33 items passed, 1293 s
    PASS  electrical   19 of 19 items passed, 444 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  lvs          7 of 7 items passed, 410 s
    SIGNOFF PARTIAL fic_top_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check found no change of cells or places in the base layers, pins
or outline. Its figures count one cell added and one removed, which is the
renamed flop, and 29 nets rerouted. The timing group was run on the base as
well, for the column before.

=============================== =========== ===========
figure                          base        after
=============================== =========== ===========
setup slack, all modes (ps)     39.2        39.3
setup slack, func SS (ps)       42.6        40.2
hold slack, all modes (ps)      10.7        10.7
clock_skew_ns (ps)              23.0        80.1
clock latency (ps)              328.3       328.2
port skew (ps)                  12.8        12.8
timed endpoints                 45,133      45,136
=============================== =========== ===========

On that layout the sign-off also gave 12,444 placed cells, 2,449.7 um2 of
cell area, 267,152 um of signal wire, 8.48 mW and a drop of 1.23%, with no
deck marker outside the stock rules. The sign-off of the second layout (leaf
47) was stopped twice before it finished, to leave the machine to the
release run. Size, structure and placement had passed on it, and the rest of
it was not run.

On the base with the new scan order (commit c089fc9) every pin and the
leaf of the change file resolve, and the capture flop's D net is ``net2612``
there. The stage and the variant sign-off on that base follow below.

What was not run or not checked
-------------------------------

- The function group was not run. The locked bench tests the released RTL,
  which has no CTRL[2], so neither the bench nor the gate simulation covers
  the new bit. Equivalence (against the resynthesised netlist) and the RTL
  comparison (against the patched copy) are the functional checks here, both
  with ``scan_en`` held at 0.
- The new register is on no scan chain, so the own scan checks would count a
  flop off the chains. They were not run on this layout.
- The project group (lock, goals, record) was not run, and the variant has no
  recorded figures.
- The second layout on the earlier base (leaf 47) has the stage's route and
  timing only; its sign-off was not finished. The layout on the base of
  c089fc9 has the whole variant run below.
- The deck ran on 103 of the die's 512 windows, and LVS traced the tile only
  to its pins.

On the base of commit c089fc9
-----------------------------

``make eco-metal-top`` on the top of commit c089fc9 (final DEF md5
d4047a27d211, the release run's) resolved every pin and ``leaf:fab_clk``,
and the stage applied the 59 directives with 10 spares, 20 nets touched and
23 rerouted, no router marker and no antenna violation, in 22 s (1 min 42 s
for the whole target). ``signoff run --only
frozen,rtl,equiv,slack,clocks,electrical`` of the variant configuration then
passed all six checks (frozen 74 s, equiv 114 s, rtl 218 s, electrical and
slack 305 s, clocks 807 s).

``make eco-metal-top-signoff`` then ran the variant configuration with the
groups logic, timing, layout and decks on the same layout, at eight
threads, in 22 min 10 s::

    PASS  frozen       3 of 3 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  electrical   19 of 19 items passed, 231 s
    PASS  slack        54 of 54 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  clocks       33 of 33 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1325 s
    figures: synth_cells=8638 die_area_um2=49759 core_area_um2=49588 cell_area_um2=2458 wire_length_um=2.59e+05 power_mw=95.879 period_ns=0.909 setup_slack_ns=0.039861 hold_slack_ns=0.010279 timed_endpoints=45170 exceptions=21 excepted_endpoints=789 max_delays_ns=5.909
    SIGNOFF PARTIAL fic_top_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The other 14 checks that ran passed too (placement, size, structure,
crossings, grid, parasitics, corners, macros, routing, exceptions,
constrained, sdc, power and ir). PARTIAL is the verdict of any run that
leaves groups out; the checks left out are those of the function and
project groups, as for the tile's rehearsal. The deck ran on 103 of the
die's 512 windows here too, and LVS traced the tile only to its pins.
