Mutant draws of release 1.3.1
=============================

The sign-off's mutants check of the top draws 30 mutants over all modules
and 20 more in control logic from each expression's own text; ``--seed N``
draws others. The top's bench of d5f9db8 was run against the default draw
(in the release run) and against ten more (``signoff run
signoff/fic_top.toml --only mutants --seed N``, N = 2 to 11, at three
threads each, on a clean copy of the RTL and bench of d5f9db8). The RTL is
release 1.3's, so seeds 2 to 5 draw the same mutants as in release 1.3.
The bar is 85% of the 30 and 70% of the 20.

=========== ============== ============== ===========================================
draw        all            control        mutants on the flag's lines
=========== ============== ============== ===========================================
default     29/30 (96.7%)  20/20 (100%)   none
seed 2      27/30 (90.0%)  17/20 (85%)    none
seed 3      28/30 (93.3%)  19/20 (95%)    line 118, the value set inverted: caught
seed 4      28/30 (93.3%)  17/20 (85%)    line 119, write_config_lost stuck at 1: caught
seed 5      29/30 (96.7%)  20/20 (100%)   line 118, the set constant inverted: caught
seed 6      27/30 (90.0%)  16/20 (80%)    none
seed 7      28/30 (93.3%)  18/20 (90%)    none
seed 8      28/30 (93.3%)  18/20 (90%)    none
seed 9      26/30 (86.7%)  20/20 (100%)   line 118, the value after the clear stuck at 1: caught
seed 10     25/30 (83.3%)  20/20 (100%)   none
seed 11     23/30 (76.7%)  18/20 (90%)    line 118, the set constant inverted: caught
=========== ============== ============== ===========================================

The flag's lines are 116 to 121 of ``rtl/fic_power_ctrl.v``. Five draws put
a mutant there, and the power_loss run caught each. No draw changed the
order of set and clear; that change is the planted fault of the sign-off's
faults check (``tests/faults/config_lost_clear_at_release.patch``), which
the register run catches.

Seeds 10 and 11 fall below the bar of 85% over all modules. Their
survivors, as the check names them:

.. code-block:: text

    seed 10  rtl/fic_loader.v:99: u_ctrl_bridge.fab_rst_n stuck at 0 in 'busy <= 1'b0;' (u_loader.busy)
    seed 10  rtl/fic_ctrl_bridge.v:149: access_select[2] stuck at 0 in the case item 3'd0 of selected_low
    seed 10  rtl/fic_regport.v:97: 'wait_count == BRIDGE_LIMIT' stuck at 0 (u_regport.bridge_give_up)
    seed 10  rtl/fic_loader.v:52: u_loader.rst_n inverted in '~rst_n' (pending clock gate enable)
    seed 10  rtl/fic_power_ctrl.v:139: u_power_ctrl.clamp inverted in '~clamp' (scan_clamp_n)
    seed 11  rtl/fic_ctrl_bridge.v:87: '~ack_seen' stuck at 1 in '~request & ~ack_seen' (u_ctrl_bridge.idle)
    seed 11  rtl/fic_clock_gate.v:9: test_enable stuck at 0 at pin SE of u_clock_gate_6.u_icg
    seed 11  rtl/fic_stream_out.v:132: fab_rst_n stuck at 1 in 'fabric_ready <= 1'b0;' (u_stream_out_1)
    seed 11  rtl/fic_stream_out.v:108: bit 1 of the reset value of u_stream_out_2.stream_data inverted
    seed 11  rtl/fic_regport.v:124: u_regport.wait_count[2] inverted at the register's output
    seed 11  rtl/fic_ctrl_bridge.v:102: fab_rst_n stuck at 1 in 'if (!fab_rst_n)' (u_ctrl_bridge.ack)
    seed 11  rtl/fic_power_ctrl.v:107: open_count[0] inverted in 'open_count + 4'd1'
    seed 11  rtl/fic_stream_out.v:101: '~rst_n | stream_valid' stuck at 1 (head clock gate enable, control)
    seed 11  rtl/fic_ctrl_bridge.v:107: 'ack | armed' inverted (u_ctrl_bridge.ack, control)

These were read but not answered with tests in this release. By
reading, they fall in four groups, none of them proved:

- reset values and clock-gate enables that no pin shows while the fab_clk
  domain or the tiles are in reset (the loader's busy and pending gate,
  the stream out unit's fabric ready, head gate and data reset value,
  whose data the interface specification leaves open while valid is 0);
- test enables and the scan-output clamp, which the RTL bench cannot show,
  since it runs no scan shift and the tiles' RTL drives their scan
  outputs at 0;
- the control bridge's four-phase handshake (idle, done, ack, armed),
  where the mutants of earlier draws also survived (seeds 2, 3, 4 and 9);
- the register port's wait counter (the bridge's give-up count and a bit
  of the counter), whose timeouts the bench checks against a limit of
  80 reg_clk cycles, not to the cycle: the model's latency of a rejected
  frame write and of a CTRL write taken while the fab_clk domain is in
  reset differs from the design's by one cycle, so the bench cannot
  compare them cycle for cycle (seen in a trial of that comparison, which
  was not kept).

The prover tried none of them for equivalence, since the design has a cell
that it cannot model.
