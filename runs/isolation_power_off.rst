Isolation and power-off simulation on the final netlist
=======================================================

Every tile output that reaches always-on logic must pass a clamp, an AND
gate on VDD_AON enabled from the clamp register, and no output of the top
may go unknown while VDD_FAB is off. Two own checks cover this:
``check-isolation`` traces the tile outputs through the top's netlist, and
``check-power-off`` simulates the netlist in four states with unknown tile
outputs, the last of them a fall of power good with the clamps open. ``make analysis-isolation`` runs both on the top's final netlist
(``OWN_TOP_STAGE=final``) into ``build/analyses/own``, and writes their
figures to ``build/analyses/isolation/figures.rst``.

All figures here are from the release run (commit 1574866): fic_top
``final.v`` sha256 b41ceba97237. The top's RTL in this netlist gates the
clocks of its banks, sets the clamp register whenever power good is low,
and stops every tile clock while power good is low.

Isolation
---------

The check reads the fabric domain from the power intent, follows every
output of the eight tiles to the always-on cells it reaches, and checks
that each of those is a clamp whose other input comes from the clamp
register and not from a tile.

=============================== =========================================
figure                          release run
=============================== =========================================
tiles in PD_FAB                 8, the rest of fic_top in PD_AON
tile outputs followed           7200 (900 a tile)
clamps reached                  168
clamps found                    168 of 168
clamp enable from               ``u_power_ctrl.clamp$_DFFE_PP_``
result                          ``isolation check passed``
=============================== =========================================

Power-off simulation
--------------------

The bench replaces each tile with a stand-in whose outputs are random while
the bench calls the tile powered and unknown otherwise. Known data is first
shifted through the top's own chains, and every input is known from then
on, so that an unknown output can only come from a tile. With the tiles
unpowered and the clamps set, the bench then sets thresholds and the join
mask, writes frames while the fabric is off, reloads, powers down and
reloads again, checking at every falling clock edge that no output is
unknown, that the streams take and give no word while the clamps hold, and
that every bus word leaves two edges after it entered.

The bench ends with a fall of power good while the clamps are open. The
tiles are powered and the clamps opened by a CTRL write, and power good
then falls at a random point of a fab_clk cycle without a firmware write
first. The clamps must close within 3 fab_clk cycles, before the tile
outputs go unknown 4 cycles after the fall, and CTRL must then read the
clamp bit set. Power control now sets the clamp register at every fab_clk
edge at which the synchronized power good is low, and the case passes:

.. code-block:: text

   power-off simulation of build/fic_top/final.v
   POWER OFF PASS: no output unknown at 2829 samples, 1208 bus words intact

=============================== =========================================
figure                          release run
=============================== =========================================
samples                         2829
errors                          0
bus words checked               1208
result                          ``POWER OFF PASS``
=============================== =========================================

The figures cover the whole run. This version of the bench does not print
the samples or bus words of each case apart.

Not checked
-----------

- The tiles are stand-ins, not the tile's netlist, and the simulation has
  no delays, so the clamp enable is not timed against the fall of a tile
  output. The 3-cycle window is a property of the bench.
- Outputs are sampled at the falling edge of each clock only, and with one
  seed. The fall of power good with the clamps open is simulated once, at
  one point in the fab_clk cycle.
- With ``test_mode`` = 1 the scan-output clamps open by design. The fabric
  is off and test mode on only during the first shift, before checking
  starts.
- The isolation check is structural. The clamps' supply pins are held to
  VDD_AON by the target check, not here.

Seen to fail
------------

The release run's own checks ran the bad inputs of both checks, made from
the top's synthesized netlist, whose clamps are as the RTL has them, and
each was refused:

.. code-block:: text

   === check-isolation-bad
   refused as expected: u_tile_2/n_ctl_out[0] reaches always-on cell bad_bypass/A
   refused as expected: 167 clamps
   refused as expected: always-on cell bad_shared_buffer/A (BUFx2_ASAP7_75t_L) sits between u_tile_0/e_word_out[0] and a tile
   refused as expected: the enable of clamp u_clamp_stream_1.gen_bit[3].u_and depends on the tile output
   refused as expected: tile u_tile_7 is not in PD_FAB
   === check-power-off-bad
   refused as expected: POWER OFF ERROR: stream_out2_valid is unknown
   refused as expected: POWER OFF ERROR: bus_out[5] is

The record's own script, ``scripts/analysis_isolation.py``, refused an
isolation log without its verdict line in ``make analyses-bad`` (``no
verdict line``).

Release 1.1
-----------

Both checks ran again in the release run of fba0a18, in its own checks and
in ``make analysis-isolation``, on fic_top ``final.v`` sha256 bf6570f8a1b7.
The RTL is that of 1.0, and only the top's repair buffers and scan order
changed. The isolation check followed 7200 tile outputs to 168 clamps, found
168 of 168 enabled from ``u_power_ctrl.clamp$_DFFE_PP_`` and passed, and
the power-off simulation gave ``POWER OFF PASS: no output unknown at 2829
samples, 1208 bus words intact``. Both bad inputs were refused in that
run's own checks.
