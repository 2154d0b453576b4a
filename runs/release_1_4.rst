Release 1.4: the top's reset-edge mends, laid out again
=======================================================

Release 1.3.1 broke two rules of the interface specification at the top's
ports, both in the top's RTL (design review R1.3.1-4 and R1.3.1-5). The
tile is not affected and keeps release 1.2's layout byte for byte.

Faults
------

The loader took its readiness from the open-gate count alone
(``tiles_ready = open_count[3]`` in power control). The count clears one
edge after the tile reset asserts, and the tile reset asserts one edge
after synchronized power good falls or CTRL[0] is applied. So the loader
could pop for one edge into a tile in reset and for two edges into a tile
whose clock had stopped. A frame pushed just after a fall of ``fab_pgood``
was lost (STATUS[12:8] read 16 free entries with power good still low), and
behind a CTRL write of 0xFF03 a second waiting frame was popped into the
resetting tile (14 free instead of 13).

``stream_in{k}_ready``, ``stream_out{k}_valid``, ``reg_ack`` and the
registered read data were loaded at the edge that asserts the domain's
synchronized reset, from state that had not seen it. Each was 1 for one
cycle of the reset, and a word offered in that cycle was taken and then
cleared at the next edge.

The new tests fail on the RTL of 1.3.1 with, among others::

    dut: frame pushed 0.13 ns after edge 1 of a fall of power good: STATUS reads 00001001 with power good still low, expected 00000f00
    dut: STATUS reads 00000e08 after tile 1 was enabled together with CTRL[0], expected 00000d08
    dut: STATUS read at the edge that asserts the port's reset: reg_ack 1, reg_rdata 00001009 in the cycle after it
    dut: in the first cycle of the fab_clk reset stream_in ready reads 1111 and stream_out valid 1111, expected 0000 and 0000

On that RTL the frames, power, power_loss, resets and both reset_sweep
runs fail; the registers, join, links, streams and workload runs pass. On
the mended RTL all twelve runs pass, and so do sixteen runs with other
seeds (2 to 4). The sweep of case A shows the old loss window: pushes from 0.79 ns
before to 0.82 ns after edge 1 were lost, earlier ones loaded before the
reset and later ones waited.

Fix
---

The loader's readiness is the count gated by the tile reset and
synchronized power good, and each handshake output is its register gated
by the domain's synchronized reset. The mends add a gate after each of 22
port registers and one register, so the top was placed and routed again
from its RTL rather than changed in metal. The metal-only change of
release 1.3 is part of the RTL since that release, and its files now lie
in ``eco/fic_top_1_3`` outside the build.

Layout runs
-----------

Three runs of the top were judged, each from synthesis, at four threads.

=========================================== ========== ============ ========== ========== =====================
run                                         tree       global       global     ECO        outcome
                                                       route before route      stage
                                                       repair
=========================================== ========== ============ ========== ========== =====================
1: units' push and pop on the gated ports   +22.6 ps   +3.9 ps      -          -          stopped at global
                                                                                          route
2: push and pop on the registers            +11.7 ps   +16.4 ps     +21.9 ps   +40.8 ps   crossings failed
3: STATUS[2] from a register (release)      +2.9 ps    +25.6 ps     +24.0 ps   +22.7 ps   SIGNOFF PASS
=========================================== ========== ============ ========== ========== =====================

Setup at SS from the flow's own reports. Hold after each stage's repair
stayed between +2.1 and +12.2 ps.

Run 1 stopped twice. First the scan stitch failed with a Tcl error: with
the new placement every flop of reg_clk chain 39 is a frame buffer entry
whose D comes from ``reg_wdata``, and the stitch counted every flop fed by
a port as a synchronizer's first stage, so it found no flop to end the
chain on. The top now lists its asynchronous inputs (the reset pins and
``fab_pgood``), and only those, or a flop of another clock, count; a chain
with no legal last flop stops the stage with a message. The tile lists
none and its final DEF is unchanged. Then, at global route before repair,
the worst path ran from ``stream_out2_ready`` to the head register of its
out unit with +3.9 ps. The unit's pop read the gated ``stream_out`` valid,
and synthesis folded the gate into the select of the head word. The units
now push and pop on their registers, so ``stream_out{k}_ready`` selects as
before; a take in the first cycle of the reset, which the outside cannot
make, is cleared at the next edge.

Run 2 reached +40.8 ps after the ECO stage, but the sign-off's crossings
check failed on it::

    fail synchroniser/u_power_ctrl.in_reset: logic ahead of u_regport.u_status_sync.meta[1] joins
    u_power_ctrl.hold_count[4], u_power_ctrl.open_count[3], u_power_ctrl.u_pgood_sync.stable and can glitch

The gated readiness fed STATUS[2]'s synchronizer directly. It now crosses
from a register, ``tiles_ready_status``, one fab_clk edge behind the
loader, as STATUS[4] is behind the synchronized reset, and the status
crossing names that register.

Run 3 is the release layout (final DEF md5 6c08e0b973fc). Its worst setup
path at SS is again ``stream_out3_ready`` to its head register, +22.7 ps in
the flow and +26.9 ps in sign-off, against +42.5 ps (func) in release
1.3.1. The RTL of that path is the same in both releases, so the lower
figure comes with the new synthesis and placement. The gated outputs keep their budgets: the
worst ``stream_in`` ready path, from the fab_clk reset synchronizer through
its buffered net and the gate, has +84.7 ps against the 365 ps budget at SS
in the flow's timing, and ``reg_ack`` +1,473 ps against 2 ns.

Sign-off of run 3 in the working build (``make top-signoff``, eight
threads) gave SIGNOFF PASS, 30 passed, and the tile's whole run 28
passed. The release run of the commit is in the record "Release sign-off
run".

======================================== ============== ============== ==================
figure                                   release 1.3.1  release 1.4    target
======================================== ============== ============== ==================
setup, func SS, top                      +42.5 ps       +26.9 ps       at least +20 ps
setup, all modes SS, top                 +39.8 ps       +26.9 ps
hold, FF, every mode, top                +10.3 ps       +11.6 ps       at least +5 ps
shift setup SS, top                      +359.9 ps      +360.8 ps      met at 100 MHz
clock_skew_ns, top                       24.6 ps        26.9 ps
top's own power, TT                      8.51 mW        7.96 mW        at most 8.10 mW
- sequential, clock, combinational       3.56, 2.23,    3.54, 1.83,
                                         2.72 mW        2.59 mW
placed cells, top                        12,262         12,502         reported
registers, top                           4,180          4,181
synthesis cells, top                     8,638          8,651          ceiling 42,000
timing repair buffers, top               2,781          3,094          at most 1,500
scan wire between flops, top             10,268 um      9,394 um       at most 9,000 um
static drop, top                         1.41%          1.30%          1.8%
flop to nearest complete spare group     45.6 um        30.2 um        40 um
======================================== ============== ============== ==================

The 1.3.1 column is from the release run of d5f9db8. The repair buffers are
the router's cell report of the ECO stage (3,094 buffers and 10
inverters), and the scan wire is ``scripts/scan_length.tcl`` on the final
database less each chain's first and last link (11,688.2 um in all, 2,293.9
um of it in those links). The top's own power is the sign-off's power at
TT less the tiles'.

The repair cells by step and class, from ``make analysis-repair`` on the
release run's build (the same on the working build)::

    Repair step               placement        treeglobal_routedetail_route         eco       total
    hold                              0         475         487           0         481        1443
    placement buffering            1004           0           0           0           0        1004
    slew and load                     0           0         107           0           0         107
    wire length                       6           0          32           0           0          38
    input port                        0           0          24           0           0          24
    output port                       0           0         446           0           0         446
    clamped output port               0           0          32           0           0          32
    logic rebuilt                     9           1           0           0           0          10
    total                          1019         476        1128           0         481        3104

    Hold class                      buffers
    from input port                     834
    scan, two gates                     228
    to output port                      125
    functional, tile pin                120
    functional, flop to flop            112
    scan, gated and free                 17
    scan, both free                       7

Against release 1.2's classes (1,067 hold buffers: 589 from input ports,
221 on scan hops, 134 between flops, 74 to output ports, 49 at tile pins;
227 from the ECO stage) the rise is in hold repair from input ports and at
tile pins, and in the ECO stage's hold repair after routing. The input
ports keep a 0 ps minimum input budget, and their capture registers' clock
arrives 7.7 to 38.0 ps after the launch reference at FF.

Not run
-------

The mutant draws 2 to 16 of the bench closure were drawn on the RTL of
1.3.1 and were not drawn again; the sign-off's default draw on the new RTL
catches 29 of 30 and 20 of 20 (the survivor is the known test enable of a
head-register gate). No metal-only alternative was laid out.
