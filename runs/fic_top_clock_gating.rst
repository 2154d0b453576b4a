Top clock gating
================

The top's enable-loaded banks now load through 102 clock gates, one for each
FIFO entry and one for each other bank (region plan, Clock gating). This
record covers the top's layout with the gated RTL at commit 91fdcfd: how its
clock tree had to be built, and what the gating changed in cells, timing
and power. The tile is not changed.

Trees below the gates
---------------------

The top builds its clock trees below three root buffers that the floorplan
places (fab_clk and bus_clk at the spine's centre, reg_clk at its
registers), and the tree builder is given only the nets to build on. A net
behind a clock gate is left as it is unless it is named too. In the first
layout of the gated RTL (trial A) every gate drove its 13 to 42 flops
unbuffered, about 130 to 180 ps after its input at FF, and the flops behind
it were clocked that much later than their neighbours. Hold repair padded
every path into a gated bank. Naming the gates' nets beside the roots in
one call (trial B) gave each gate its own tree, but the roots' trees were
balanced as if the gates were flops, so the gated flops still came 120 ps
late. Building the gates' trees first and the roots' trees in a second call
(the flow now) lets the second call see each gate's insertion delay, and
the gated and free flops of a clock land within a few tens of ps of each
other. What is left is mostly hold on scan paths between gated and free
flops, which the flow repairs with ``scan_en`` left free.

========================== ================== ========== ========== ==========
figure                     before gating      trial A    trial B    now
                           (release 6002560)
========================== ================== ========== ========== ==========
hold at FF, tree built     -46.0 ps           -135.3 ps  -91.8 ps   -65.6 ps
cells after the tree       19,218             16,391     16,944     15,102
cells after global route   20,630             22,997     19,392     17,000
timing repair buffers      5,511              14,175                7,719
setup at global route, SS  +46.5 ps           +39.6 ps   +23.0 ps   +26.2 ps
========================== ================== ========== ========== ==========

Cells count logic, buffers, clock cells and gates, without taps, fill and
the tiles. The counts come from each run's stage reports
(``reports/5_1_grt.cells.rpt`` and the stage lines of the logs). Trial B's
buffer count was not kept.

Result
------

The routed top of the flow as it now stands, timed by the flow's own
reports on extracted wires, and then by sign-off in the working tree at
commit 91fdcfd with the ECO stage added (which found nothing to repair):

=========================== ============= =============
figure                      before gating after gating
=========================== ============= =============
synthesis cells             14,945        8,627
placed cells                20,630        17,000
setup, SS (sign-off)        +53.8 ps      +31.3 ps
hold, FF (sign-off)         +7.8 ps       +8.0 ps
clock gates                 8             110
=========================== ============= =============

Setup is 22 ps lower because the gates' enables are due at the gate, ahead
of the flops, and the deepest of them (the stream in units' pops and the
loader's target decode) now bound the fab_clk paths.

The top's own power at the peak workload, from the sign-off power check at
TT, is given with the release run's figures in the release record. That
working-tree run could not count the tiles' power, because the tile's own
sign-off run had not yet judged its rebuilt GDS, so only the top's own
cells are compared there.

Not checked: the skew between gated and free flops is only seen through the
hold repair and the stage reports, and no run tried a gate per pair of
FIFO entries, which would halve the gates' area at some cost in power.
