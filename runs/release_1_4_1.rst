Release 1.4.1: the top's hold repair to the margin alone
========================================================

Release 1.4 laid the top out again for its reset-edge mends. On that
layout two figures fell behind those stated before: the flat timing over
all paths gave +11.5 ps of setup at SS in func against the project's
+20 ps, and the router's cell report of the top's ECO stage counted 3,094
timing repair buffers and 10 inverters, against 2,781 in release 1.3.1 and
the target of 1,500. Release 1.4.1 keeps the RTL, the constraints and the
tile of release 1.4 and changes one setting of the top's flow.

Cause
-----

Every probe below ran on the release run's build of d3b86f9 (top
``final.def`` md5 6c08e0b973fc), in sessions of the router that load the
stage database, the func constraints and the stage's parasitics.

The worst flat path ran from ``stream_out3_ready`` through a delay cell of
60.9 ps at SS (``hold3771``, HB3xp67) to bit 31 of stream out unit 3's
head register. On the final parasitics the worst hold path through that
cell had +22.4 ps at FF and +48.0 ps at SS, against the flow's hold margin
of 8 ps. It was not alone: each of the top's 1,422 delay cells had at least
+14.5 ps of hold slack through it at the worse corner (median +31.5 ps,
757 cells at +30 ps or more). The 474 functional inputs had at least
+14.5 ps of hold at FF (median +26.4 ps).

The router's hold repair pads more than the ends under its margin. A
replay of the ECO stage's repair on the routed database with its
extracted parasitics (``5_2_route`` and ``5_3_eco_routed.spef``) found
37 ends under the 8 ps margin, as the stage did, and gave:

========================================== ========= ============ ============
repair                                     cells     hold, FF     hold, SS
                                           inserted  after        after
========================================== ========= ============ ============
none (before)                              0         +4.7 ps      -0.6 ps
the flow's repair (margin 8 ps)            506       +11.7 ps     +30.2 ps
repair of the ends under the margin alone  8         +8.3 ps      +9.7 ps
========================================== ========= ============ ============

The ECO stage of the release had put in 481 cells, and its hold classes
traced 306 of them to input port paths. The tree stage and the global
route stage pad the same way on their estimates, and the cells of the
three stages add up on the same paths: ``stream_in0_data[5]`` reached its
entry register through four delay cells (HB4, HB1, HB1, HB3) with +39.4 ps
of hold at FF.

Change
------

The top's settings give ``hold_repair to_margin``, and every hold repair
of the top's flow (the tree stage, global route and the ECO stage) then
pads only the ends under the 8 ps margin (``tools/hooks/hold_repair.tcl``).
The tile keeps its repair; its rebuild with the changed session script
gave its final DEF (md5 9fe7cf00eaec) and its three timing views and
abstract byte for byte. The top's floorplan and placement databases came
out byte for byte as before, and the clock tree cells stand where they
stood.

Trials
------

Two trials of the top ran from synthesis at four threads on the tile of
release 1.2 (commit 0274ac3 with the change in the working tree), judged
by the ECO stage's cell report and a flat timing run in func:

=============================================== ========= ========== ========== ========== ========
trial                                           repair    flat setup flat hold  top setup  top hold
                                                buffers   SS, all    FF, all    SS, flow   FF, flow
=============================================== ========= ========== ========== ========== ========
release 1.4 (release run of d3b86f9)            3,094     +11.5 ps   +9.0 ps    +22.7 ps   +11.7 ps
A: to the margin at every stage (the release)   2,098     +28.7 ps   +8.1 ps    +40.1 ps   +8.1 ps
B: to the margin at global route and ECO only   2,133     +12.5 ps   +8.2 ps    +24.0 ps   +8.2 ps
=============================================== ========= ========== ========== ========== ========

Each count has 10 repair inverters besides. In trial B the tree stage's
repair still padded ends that met the margin (475 cells against 435 in
A), and the worst
flat path kept a large delay cell behind ``stream_out3_ready``. In trial A
that port's delay cell is an HB2 (46.8 ps at SS), and the worst flat path,
still from ``stream_out3_ready`` to its unit's head register (bit 2), has
+28.7 ps. The ECO stage of trial A put in 26 hold cells in two rounds.
The working build of commit 95a42f0 gave trial A's final DEF byte for
byte (md5 867a40bf8e34).

Repair classes
--------------

``make analysis-repair`` on the release run's build of edf59dd (the same
on the working build of 95a42f0)::

    Repair step               placement        treeglobal_routedetail_route         eco       total
    hold                              0         435          30           0          26         491
    placement buffering             961           0           0           0           0         961
    slew and load                     0           0         106           0           0         106
    wire length                       6           0          31           0           0          37
    input port                        0           0          25           0           0          25
    output port                       0           0         446           0           0         446
    clamped output port               0           0          32           0           0          32
    logic rebuilt                     9           1           0           0           0          10
    total                           976         436         670           0          26        2108

    Hold class                      buffers
    from input port                     330
    scan, two gates                     121
    to output port                       31
    scan, both free                       5
    scan, gated and free                  4

The hold buffers fell from 1,443 to 491: from input ports 834 to 330, on
scan hops 252 to 130, to output ports 125 to 31, and at tile pins and
between flops 232 to 0. The functional inputs now have at least +8.2 ps of
hold at FF (median +17.1 ps). What is left of the 2,098 is mostly
placement's own buffering (961), the output port buffers (478 with the
clamped scan outputs) and the hold cells behind the 0 ps minimum input
budget; the target of 1,500 stays in ``signoff/pending``.

Release run
-----------

Release 1.4.1 is commit edf59dd. Its release run on a clean checkout (the
record "Release sign-off run") rebuilt the tile byte for byte and the top
to trial A's final DEF (md5 867a40bf8e34), and gave SIGNOFF PASS at both
levels in ``make signoff`` and in ``signoff run --release``:

======================================== ============== ============== ==================
figure                                   release 1.4    release 1.4.1  target
======================================== ============== ============== ==================
setup, func SS, top                      +26.9 ps       +43.8 ps       at least +20 ps
setup, all modes SS, top                 +26.9 ps       +43.6 ps
hold, FF, every mode, top                +11.6 ps       +5.9 ps        at least +5 ps
shift setup SS, top                      +360.8 ps      +362.0 ps      met at 100 MHz
flat setup, func SS, all paths           +11.5 ps       +28.7 ps       at least +20 ps
flat hold, FF, every mode                +9.0 ps        +8.1 ps        at least +5 ps
clock_skew_ns, top                       26.9 ps        26.1 ps
top's own power, TT                      7.96 mW        7.83 mW        at most 8.10 mW
placed cells, top                        12,502         11,506         reported
timing repair buffers, top               3,094          2,098          at most 1,500
scan wire between flops, top             9,394 um       9,323 um       at most 9,000 um
static drop, top                         1.30%          1.29%          1.8%
flop to nearest complete spare group     30.2 um        30.2 um        40 um
======================================== ============== ============== ==================

The sign-off's worst hold at FF is a scan hop from
``u_stream_out_2.memory[2][30]`` to ``u_stream_out_3.fabric_ready`` (SI), at
+5.9 ps in func and shift (+7.1 ps in off); the flat timing reads the same
hop at +8.1 ps. The scan wire is ``scripts/scan_length.tcl`` on the final
database less each chain's first and last link (11,609.8 um in all,
2,286.8 um of it in those links).

Not run
-------

No metal-only change on the layout of release 1.3.1 was tried. The repair
to the margin alone was not tried on the tile, which the change leaves as
it is. The replays above ran the repair alone, without the ECO stage's
legalization and reroute.
