Release 1.3: configuration-lost flag by a metal-only change
============================================================

Release 1.3 adds CTRL[2], a sticky flag that records every reset of the
tiles, so that firmware can tell a brownout between two polls from its own
clamp (design review, R1.2-1). The change is made on the base of release
1.2 in the metal layers alone, with spare cells of the top's group g06.
The tile is release 1.2's, byte for byte.

The failing test
----------------

The bench and the model changed by added lines only (``git diff 61455a7
-- tb/`` gives 316 lines added and none removed, in ``fic_top_tb.sv``,
``fic_top_tb_tasks.svh``, ``fic_top_tb_tests.svh`` and the region model).
No run, seed or run length changed; the twelve runs are the sign-off's
maximum, so the new cases sit in the existing register, frame, reset,
power and power-loss runs.

The failing case is the step ``power_brownout`` of the power run: with the
clamps closed and the frames being written, ``fab_pgood`` falls for 4
fab_clk cycles between two STATUS polls and returns. The test then reads
CTRL before it would open the clamps. On the RTL of 61455a7 with the new
bench, ``signoff run --only design,bench`` failed seven of the twelve runs,
each on CTRL[2] reading 0:

.. code-block:: text

    FAIL  bench        10 of 17 items passed, 356 s
        fail run/test=power,seed=1: BENCH FAIL: 1 errors, after: BENCH ERROR 6345.730 ns dut:
          CTRL[2] reads 0 after power good fell for 4 cycles during the frame load, so firmware
          would open the clamps on a partial image
        fail run/test=power_loss,seed=1: BENCH FAIL: 4 errors, after: BENCH ERROR 897.730 ns dut:
          CTRL after the power loss with the clamps open: CTRL[2] configuration lost reads 0, expected 1
        fail run/test=registers,seed=1: ... after reset: CTRL[2] configuration lost reads 0, expected 1
        (frames, resets and both reset_sweep runs fail the same way)

On the RTL of 448b05c the same bench passed all 17 items (336 s).
Coverage passed, and the mutants check passed in five draws (the default
and ``--seed 2`` to ``--seed 5``). Three of those mutants fell on the new
lines, and each was caught by the power_loss run:

.. code-block:: text

    seed 3  rtl/fic_power_ctrl.v:118: the value after 'config_lost <= 1'b1;' inverted       caught
    seed 4  rtl/fic_power_ctrl.v:119: write_config_lost stuck at 1 in
            'ctrl_write && write_config_lost'                                            caught
    seed 5  rtl/fic_power_ctrl.v:118: bit 0 of a constant inverted in 'config_lost <= 1'b1;' caught

No draw put a mutant on the read capture's new bit in the control
bridge; the register runs compare every CTRL read with the model.

The RTL change
--------------

The RTL change is ``flow/fic_top/change/rtl.patch``, and the RTL of the
release is exactly release 1.2's with that patch applied (commit 0e2cf50).
It adds the register to power control, carries ``write_low[2]`` in and the
flag out to the control bridge, and puts the flag in bit 2 of the CTRL
read capture. Synthesis gives 8,638 cells against the base's 8,627, and
4,180 registers, one more.

The layout change
-----------------

The base is rebuilt in ``build/fic_top_base`` from the RTL with the patch
taken back out. Its synthesized netlist equalled release 1.2's byte for
byte, and ``make top-base`` stops unless its final DEF has release 1.2's
md5 (d4047a27d211, ``flow/fic_top/change/base.md5``). A rebuild from
scratch took 7 min 50 s at four threads.

The change file (``flow/fic_top/change/change.eco``, 65 directives) names
every net by a pin of the base and the clock by ``leaf:fab_clk``. Its
mapping onto g06 is the rehearsal's (``runs/eco_rehearsal_top.rst``): the
flop, two inverters, an OAI21, two NAND2, a buffer, two NOR2 and an AOI21.
The XOR2 and XNOR2 of g06 stay spare. New in 1.3:

- Scan. The flop joins chain 34 on its own leaf, between the bridge's
  acknowledge (``u_ctrl_bridge.ack``) and the power good synchronizer's
  second stage. Its SI takes the acknowledge's QN net, its QN drives the
  synchronizer's SI, and its SE takes the scan enable net of the nearest
  flop (``net252``, 0.6 um away, 24 loads before). Chain 34 grows from 569
  to 570 flops, and the stage writes the chain report anew from the
  changed database.
- Held nets (R1.2-4). Every clock net and every net of the scan_en and
  test_mode trees that the change does not connect to is made special for
  the route, so the router takes their wires as fixed shapes, and is made
  a signal net again afterwards. The stage compares every net's wiring and
  fails if a held net moved.

The stage's report on the build of 448b05c (the release run gave the
same final DEF, md5 a27609314269):

.. code-block:: text

    directives             65
    cells_changed          0
    nets_added             10
    spares_used            10
    nets_touched           22
    nets_rerouted          24
    neighbours_rerouted    2
    nets_held              1127
    neighbours_clock       0
    neighbours_scan_enable 0
    neighbours_test_mode   0
    neighbours_signal      2
    router_markers         0
    antenna_violations     0
    ss setup_ps 40.6 hold_ps 29.6
    ff setup_ps 247.4 hold_ps 11.4
    seconds                21

The two rerouted neighbours are signal nets (``_03404_`` and ``net1710``).

The holds on the rehearsal base
-------------------------------

The rehearsal's change file of release 1.2 (without the scan directives)
was run on the same base, once with the holds and once without
(``ECO_HOLD=0``). With the holds the stage held 1,128 nets and moved four
signal neighbours and no held net. Without them it failed::

    ECO holds 0 nets of the clock, scan_en and test_mode trees
    ECO failed: the route moved 1 held nets, first clknet_leaf_1__11460_

With the release's change file and the holds off, the router happened to
move no clock net, so the project's test of the comparison
(``make eco-metal-hold-bad``) removes the wiring of a held fab_clk leaf
(``clknet_leaf_49_fab_clk_root3804``) after the route and expects the
stage to fail on it, which it does.

Clock
-----

The flop takes ``clknet_leaf_47_fab_clk_root3804``, whose every load is a
flop's clock pin and whose driver stands 10.5 um from the flop. A query of
the changed top with the SS libraries alone and the stage's parasitics
gave an arrival of 313.4 ps at the flop's clock pin, 9.3 ps before the
sign-off's fab_clk mean of 322.7 ps at SS, within the 10 ps allowed. The
sign-off figure ``clock_skew_ns`` is given with the release run below.

The scan hops into and out of the flop had 57.5 and 63.3 ps of hold slack
at SS in the same query (shift constraints); the sign-off's worst hold in
shift mode at FF is elsewhere.

Masks
-----

``make handoff`` compares the top's GDS with the base's layer by layer
(``fic_top/change/masks.txt``). On the build of 448b05c, M2 to M7 and V1
to V6 differ; M1, V7 to V9, M8, M9 and every base layer are the same. M1
gains nine shapes that lie on existing ones, so its XOR is empty. No cell
placement changed.

The base GDS of the comparison is the rebuilt base's, not the file of
release 1.2's release run: the two differ in 1,272 bytes, the first of
them in the library header's dates. The same script found none of their
43 layers different::

    python3 scripts/gds_layer_diff.py --before <release run of 61455a7>/fic_top/final.gds
        --after build/fic_top_base/final.gds --top fic_top --expect-same
    run time: read 5.1 s, layers 267.2 s, cells 8.7 s, total 280.9 s, threads 4
    differs: none
    verdict: PASS, none of 43 layers differs

What was not run or checked
---------------------------

- The clock arrival of 313.4 ps comes from our own query, not from the
  sign-off, which gives only the mean and the spread.
- The flop farthest from a complete spare group is now 45.64 um away,
  over the 40 um for which the groups were placed (``runs/spares.rst``).
- The rehearsal's run without holds is the only run in which the router
  moved a clock net; the release's change never did.
