Power-down and reload on the top bench
======================================

Firmware powers the fabric down and reloads it in seven steps (interface
specification, Power control): wait for the loader, set the clamps and the
fabric reset, let the regulator drop VDD_FAB, wait for power good, release
the reset with the clock enables, load the kernel, and release the clamps.
The top bench drives this sequence in its test ``power``, and a fall of
power good with the clamps open in its test ``power_loss``. Both compare
every stream word with the region model.

Sign-off runs the bench in Verilator on the RTL (``--binary --timing``), once
for each entry of the design's run list, with ``+period_ns`` of fab_clk
added last, and a run passes when its last line is ``BENCH PASS``. The run
list holds ``power`` and ``power_loss``, each with seed 1. ``make
analysis-bench`` runs the design and bench checks alone (``signoff run -j 4
signoff/fic_top.toml --only design,bench --out build/analyses/bench``) and
writes the power runs' lines to ``build/analyses/bench_figures/figures.rst``.
The ``power_loss`` lines below are from its log in
``build/analyses/bench/bench``. The bench runs the RTL, not a layout. All
figures are from the release run (commit 1574866). Its sources, the RTL
and bench files that sign-off lists as inputs, hashed together, gave
sha256 a24046fa3886.

Power-down
----------

==== =============================================================================
step what the test ``power`` drives
==== =============================================================================
1    Reset with power good high. The ``workload`` kernel goes to all eight
     tiles by broadcast, the clamps are released and the four streams run.
2    Power-down with the clock enables cleared: after the loader is idle, one
     CTRL write sets the clamps and the fabric reset. The streams must refuse
     every word from then on, and the producers offer poison words that must
     never come out. ``fab_pgood`` falls, and STATUS must show power good and
     tiles ready both 0.
3    Frames of the ``south_turn`` kernel: eight written while power good is
     still low, which wait in the frame buffer (STATUS shows 8 free entries
     and no flag), and eight more once power good is back.
4    One CTRL write releases the reset with all clock enables and the clamps
     still set. Once the tiles are ready the rest of the kernel is loaded,
     the thresholds and join mask set, and the clamps released.
5    600 words on each stream, each compared with the model's, until the
     streams drain.
6    A second power-down, with the clock enables kept, then the
     ``reflect`` kernel loaded after the tiles are ready, and again 600
     words on each stream.
==== =============================================================================

Power loss
----------

==== =============================================================================
step what the test ``power_loss`` drives
==== =============================================================================
1    Reset with power good high. The ``loop`` kernel is loaded with the
     thresholds at 9, the clamps are released and the four streams run.
2    The consumers of streams 0 and 1 stall until their stream out units
     have stopped the fabric, so each unit holds at least 7 words. Streams
     2 and 3 run at full rate.
3    ``fab_pgood`` falls at a random point of a fab_clk cycle, with the
     clamps open and no CTRL write first. From the fourth fab_clk edge
     every stream must refuse words, the producers offer poison words, and
     the tile scan outputs must read 0 at the pins.
4    17 cycles later the stream out units must be empty. Streams 0 and 1
     must have given at least 7 words each after the fall, STATUS must show
     power good and tiles ready both 0, and CTRL must read the clamp bit
     set. A CTRL write that clears the clamp while power good is 0 must
     leave it set.
5    Power good returns, the ``reflect`` kernel is loaded, the clamps
     released, and 600 words on each stream are compared with the model's.
==== =============================================================================

Both runs passed:

.. code-block:: text

   run test=power,seed=1: pass, BENCH PASS
       fic_top_tb: test power, seed 1, fab_clk 0.909 ns
       3302.3 ns: streams drained, words delivered 600 600 600 600
       5559.3 ns: streams drained, words delivered 600 600 600 600
       BENCH PASS
   run test=power_loss,seed=1: pass, BENCH PASS
       fic_top_tb: test power_loss, seed 1, fab_clk 0.909 ns
       2660.5 ns: streams drained, words delivered 600 600 600 600
       BENCH PASS

The bench prints a line only when the streams drain, so the lines of each
run are the ends of its traffic after a reload. The other steps are checked
silently, and a failed check would have ended the run with ``BENCH FAIL``.
The bench check passed with 17 of 17 items, both in this target and in the
release run's whole sign-off of the top. That sign-off also ran both tests
on the synthesized and the final netlists (its gate-level check, 24 of 24
items), each from four start states of the flops::

   synth/test=power,seed=1 pass passes from seed1, seed2, seed3, ones
   synth/test=power_loss,seed=1 pass passes from seed1, seed2, seed3, ones
   final/test=power,seed=1 pass passes from seed1, seed2, seed3, ones
   final/test=power_loss,seed=1 pass passes from seed1, seed2, seed3, ones

Tile state
----------

The bench does not make the tiles' state unknown. The tiles run as their
RTL inside the top in a two-state simulator, and ``fab_pgood`` reaches only
the top's power control. While it is low, power control holds the tiles in
reset and stops every tile clock. Since the tile's reset is synchronous, a
tile keeps the values it held when its clock stopped, not unknown ones, and
is reset once power good returns, because the tile reset is held for 16
fab_clk cycles with the clocks running. The reloads show that a new kernel
runs from that reset, but a tile that kept some state across the
power-down, or lacked a reset on a register, would not be caught here.
Unknown tile outputs are simulated only at the top's boundary, by the
power-off simulation on the final netlist (record "Isolation and power-off
simulation on the final netlist"), whose tiles are stand-ins.

Not checked
-----------

- The ``power_loss`` test checks that no stream, register port, bus or scan
  output is unknown after the fall, but a two-state simulator never gives
  an unknown value, so that check cannot fail in these runs.
- Each test ran with one seed, so the fall of power good in ``power_loss``
  was placed at one point of the fab_clk cycle.
- The runs are on the RTL and on netlists without delays.

Release 1.1
-----------

``make analysis-bench`` ran again on the release run of fba0a18. The RTL
and bench are those of 1.0 (sources sha256 a24046fa3886, as above), the
bench check passed its 17 items, and the test ``power`` gave the same lines
(``words delivered 600 600 600 600`` at 3302.3 ns and 5559.3 ns, then
``BENCH PASS``). The bench runs the RTL, so the layout changes of 1.1 do
not reach it.
