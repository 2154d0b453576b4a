Scan on the final netlists
==========================

Every flop of the region is a scan flop on a chain that stays in one clock
domain. Each tile has four chains that end at its S-edge scan pins, and at
the region level these pass the scan-output clamps to ``scan_out[31:0]``,
beside the top's own eight chains on ``scan_in[39:32]``. The shift check
of the own checks runs on the placed netlists (``3_3_place``). ``make
analysis-scan`` runs ``check-scan-tile`` and ``check-scan-top`` on the final
netlists of both levels (``TILE_SCAN_STAGE=final TOP_SCAN_STAGE=final``),
into ``build/analyses/checks`` so that no other check's folder is
overwritten, and with both final databases taken as they are, so that no
flow stage is rebuilt. ``scripts/analysis_scan.py`` then counts the storage
cells of both netlists against the traced chains and writes the figures to
``build/analyses/scan/figures.rst``.

All figures here are from the release run (commit 1574866): fic_tile
``final.v`` sha256 378aa821ba50 and fic_top ``final.v`` sha256
b41ceba97237.

Flops and chains
----------------

The cells are classed from the kit's cell models: a flop with scan input
and enable, another flop, a latch, or a clock gate (a latch cell with a
gated clock output).

================= ============ ============ ============ ============
cells             tile         eight tiles  top's own    region
================= ============ ============ ============ ============
scan flops        1807         14456        4179         18635
other flops       0            0            0            0
latches           0            0            0            0
clock gates       38           304          110          414
on chains         1807         14456        4179         18635
================= ============ ============ ============ ============

No flop is left off a chain at either level. The only latches are inside
the clock gates, which hold no state that scan needs. The top's 110 are the
eight tile clock gates and 102 gates on its own banks: 68 in the four
stream out units, 16 in the frame buffer, 12 in the four stream in units,
3 in the register bridge, 2 in the loader and 1 in power control. No
lockup latch is used, since no chain crosses a clock domain.

======================== ======= ========== ===================================
chains                   count   flops      clock
======================== ======= ========== ===================================
tile                     4       451, 452,  fab_clk
                                 452, 452
region, tile chains      32      451 to 452 fab_clk, through the scan-output
                                            clamps
region, own chains       5       569 to 570 fab_clk (``scan_in[36:32]``)
region, own chain        1       578        bus_clk (``scan_in[37]``)
region, own chains       2       376, 377   reg_clk (``scan_in[39:38]``)
======================== ======= ========== ===================================

The own chains' clocks are those of the flow's chain report, which the
check holds to the traced netlist. The longest chain, the bus_clk chain,
takes 5.78 us a load at the shift clock.

The top's RTL change (clock gating of its banks) gave a new netlist, and
the flow stitched the top's own chains anew. Their lengths are as before,
but the order of the flops in every own chain is new, so a pattern set
must be built on the chain order of this run (``fic_top_scan_order.csv``
in the hand-off folder). The tile's chains are unchanged. The ends of the
top's own chains, from the check's trace:

===== ===== ============= ========================================== ==========================================
chain flops polarity      first flop                                 last flop
===== ===== ============= ========================================== ==========================================
32    569   inverting     ``u_stream_out_0.memory[6][29]``           ``u_stream_out_0.memory[5][26]``
33    570   non-inverting ``u_stream_out_0.count[2]``                ``u_loader.cfg_we[0]``
34    569   inverting     ``u_fab_reset_sync.meta_n``                ``u_loader.cfg_we[4]``
35    570   non-inverting ``u_stream_out_2.memory[10][8]``           ``u_stream_out_2.memory[9][8]``
36    570   non-inverting ``u_stream_out_3.memory[2][3]``            ``u_stream_out_3.memory[6][3]``
37    578   non-inverting ``u_bus_pipe.stage_2[12]``                 ``u_bus_reset_sync.stable_n``
38    376   non-inverting ``u_regport.rdata_high[1]``                ``u_regport.bridge_wait``
39    377   inverting     ``u_reg_reset_sync.meta_n``                ``u_ctrl_bridge.request``
===== ===== ============= ========================================== ==========================================

The flop names are given without the cell suffix that synthesis adds
(such as ``$_DFF_P_``).

Shift simulation
----------------

The bench's shift clock toggles every 5 ns under a 1 ns time unit, a
period of 10 ns, or 100 MHz. It loads every chain at once from an unknown
state, captures once, and loads again while unloading what was captured.
Each load compares the bits that leave a chain after its own length has
been shifted, 64 bits more than the longest chain's length less the
chain's own.

================= ============ ================ ============ ========= =============================
level             chains       bits compared    mismatches   unknown   result
================= ============ ================ ============ ========= =============================
fic_tile          4            514              0            0         SCAN SHIFT PASS: 4 chains
fic_top           40           14090            0            0         SCAN SHIFT PASS: 40 chains
================= ============ ================ ============ ========= =============================

Not checked
-----------

- The simulation has no delays, so shift timing is left to sign-off's shift
  mode at SS, TT and FF.
- The captured values are only required to be known, not compared with the
  logic's response, and no fault coverage is measured.
- One seed was run (``CHECK_SEED`` = 1).

Seen to fail
------------

The release run's own checks ran ``check-scan-tile-bad`` and
``check-scan-top-bad`` on the placed netlists, and each bad input was
refused: a cut tile chain (``chain 2 is cut``), a tile flop whose scan
enable is tied to 0 (``SCAN SHIFT FAIL``), a scan-output clamp held closed
in test mode (``SCAN SHIFT ERROR: first load: scan_out[0]``) and a cut top
chain (``chain 32 is cut``). ``make
analyses-bad`` gave ``scripts/analysis_scan.py`` a copy of the bench whose
clock toggles every 10 ns, and it was refused with ``the bench shifts at
20 ns``.

Release 1.1
-----------

``make analysis-scan`` ran again on the release run of fba0a18: fic_tile
``final.v`` sha256 378aa821ba50 and fic_top ``final.v`` sha256
bf6570f8a1b7. The top's chains now visit their flops by clock tree leaf
(top repair buffer record), and their count, clocks, pins and lengths are
those above: every one of the 18,635 flops of the region is on a chain, the
top's own chains hold 569, 570, 569, 570 and 570 (fab_clk), 578 (bus_clk)
and 376 and 377 (reg_clk) flops, and the shift simulation gave ``SCAN SHIFT
PASS: 40 chains`` with 14090 bits compared, 0 mismatches and 0 unknown.
