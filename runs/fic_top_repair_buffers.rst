Top timing repair buffers
=========================

Release 1.0 placed 17,000 cells in the top, and the router's cell report
counted 7,719 of them as timing repair buffers. This record classes them
by the path that each one serves, names the causes, and gives the fixes
that went into release 1.1 with the figures of every trial.

The classes come from ``make analysis-repair`` (``scripts/repair_paths.tcl``
and ``scripts/repair_classes.py``, added at cf765a0) run by hand on a rebuild
of 1574866 whose ``final.def`` has the release's sha256 (51221fcd257e). For
each repair cell the script takes the worst hold path through it at FF and
the worst setup path at SS on the final parasitics, and finds the stage that
added it in the stage netlists.

Classes in release 1.0
----------------------

=========================== =========== ====== ============= ======= =======
repair step                 placement   tree   global route  ECO     total
=========================== =========== ====== ============= ======= =======
hold                        0           2,726  766           0       3,492
placement buffering         3,072       0      0             0       3,072
slew and load               6           0      503           0       509
wire length                 17          0      129           0       146
input port buffers          0           0      22            0       22
output port buffers         0           0      478           0       478
=========================== =========== ====== ============= ======= =======

The 478 output port buffers include the 32 that the clamped scan outputs
get. Eight inverters from rebuilt logic are counted apart. Detailed
routing added no cell.

The hold buffers by the path they pad, with the clock skew behind each
class (capture minus launch clock arrival at FF, derates included):

=========================== ======== ==========================================
hold class                  buffers  skew, ps (min, p10, p50, p90, max)
=========================== ======== ==========================================
scan, flops of two gates    2,681    10.4, 17.2, 27.5, 32.4, 38.9
scan, gated and free        30       17.6, 19.0, 28.3, 34.4, 35.4
scan, both free             3        14.0, 14.0, 14.2, 33.3, 33.3
scan, one gate              0
from input ports            705      13.4, 26.0, 27.0, 30.2, 31.6
functional, flop to flop    72       24.6, 24.9, 30.3, 31.6, 31.9
functional, at a tile pin   1        121.9
to output ports             0
=========================== ======== ==========================================

The other repair buffers have ample setup slack through them at SS: the
median is 386 ps for placement buffering, 390 ps for slew and load and
485 ps for wire length.

Which constraints the repair sees
---------------------------------

Every repair stage reads the func constraints alone, where ``scan_en`` is
held at 0. The scan input of the kit's scan flop has three hold arcs. Two
carry a condition on SE (``D * SE`` and ``!D * SE``), and the third carries
none, and its tables are the worse of the two. With ``scan_en`` at 0 the
conditional arcs drop out and the third still checks SI, so the func mode
times every scan path. The clock tree and the 8 ps hold uncertainty are the
same in shift mode, so the scan paths are timed alike in both. A session on
the 1.0 rebuild read each mode's constraints alone and found the same hold
slack and the same library hold time (4.0 ps) at a gated flop's SI
(+22.7 ps) and at a free flop's (+36.2 ps) in func and in shift.

Causes
------

Scan. The chain tour of release 1.0 visits the flops of a band by place,
so almost every hop runs between flops of two different clock gates. The
gated branches of fab_clk reach their flops at 166 to 179 ps at FF, and a
hop also pays the 5% derates on the part of the tree that launch and
capture do not share, about 10 ps on this 170 ps tree. Hops inside one gate
needed no buffer at all.

Placement buffering. The timing-driven placement keeps the buffers of its
own repair, and the repairs buffer every net that they take for long. With
the drivers as they stand, a probe on 30 of these nets took the buffer out
again and read 141 to 172 ps of slew at the loads at SS, against the kit's
limit of 320 ps, with 260 ps or more of setup slack left. The buffers are
not needed for any limit.

Input ports. Every input has a minimum delay of 0 ps from the clock's mean
arrival at the registers. The capture flops sit at the late end of the
tree, and the derates count on the whole of it, since an input delay has
no clock path in common with the capture clock. The stream inputs into the
stream in units' entries take most of these buffers.

Fixes tried
-----------

Each trial ran the top's flow from the floorplan to global route on the
tile views of 1574866, and was judged at the tree and at global route.
Figures are from the stage reports (hold at FF on the tree before repair,
setup at SS and hold at FF after the global route's repair).

===== =============================================== ========= ======== ======== ======== =======
trial change                                          hold,     setup,   hold,    repair   cells
                                                      tree      grt      grt      buffers
===== =============================================== ========= ======== ======== ======== =======
1.0   release 1.0, rebuilt                            -65.6     +26.2    +9.6     7,719    17,000
E1c   placement hands back its own buffers            -75.3     +67.3    +9.2     8,617    17,881
E1a   E1c with a tree skew limit of 10 ps             -75.0     +65.3    +9.1     8,251    17,690
E1b   E1a with the tree built without timing          -64.0     +77.3    +9.7     8,000    17,188
E2a   chains reordered behind the tree, by leaf       -65.3     +73.5    +10.0    5,380    14,657
E2b   E2a with leaves in bins of 5 ps                 -65.3     +80.4    +9.7     5,444    14,723
E2d   E2a with the tree built without timing          -68.6     +60.8    +10.2    5,595    14,841
E2c   E2a with delay cells for hold repair            -65.3     +70.6    +10.2    5,063    14,340
E3    E2c with buffers pruned at 200 ps               -65.3     +34.8    +2.4     1,708    10,985
F1    E3 keeping 12 ps over the hold margin, then     -65.3     +34.3    +8.9     2,291    11,568
      hold repair again
F3    E3 with buffers pruned at 250 ps                -65.3     +34.3    +8.4     2,180    11,457
G1    E3 without output port buffers                  -65.3     +38.6    +1.5     1,437    10,714
===== =============================================== ========= ======== ======== ======== =======

When placement handed back its buffers (E1c), the repairs after it put in
as many of their own for wire length and slew, and more hold buffers
followed. A tighter or timing-blind tree (E1a, E1b, E2d) did not shorten
the spread between the gated branches that the scan hops see. The repair's
own wire-length limit and its choice of buffer sizes changed nothing either
(50 to 5,000 um and buffers from x2 to x12, 1,890 to 2,110 buffers on 1,057
to 1,180 nets).

Three fixes went in, all in the top's flow:

- Behind the tree, each chain keeps its flops, ports and last flop, and
  visits its flops by leaf net of the tree, the leaves in order of falling
  clock arrival at FF. A hop between leaves then runs from a later to an
  earlier edge. The chains' wire between flops grew from 5,997 to
  18,309 um (``reports/scan_reorder.rpt``). Bins of 5 ps, which kept
  neighbouring leaves together, cost 173 more hold buffers (E2b).
- Hold repair may use the kit's delay cells (HB1 to HB4), which the
  flow's list of cells bars elsewhere.
- At global route, every buffer of the slew and wire-length repairs is
  taken out on trial. It stays out where its net's loads see at most 200 ps
  of slew (62% of the limit) and the paths through it keep 40 ps of setup
  and the 8 ps hold margin. 3,355 of 3,918 stayed out in E3. A port's only
  buffer and the buffers on nets that the flow's timer leaves without a
  slew are not tried (below).

The ECO stage after detailed routing then adds hold buffers where the
routed wires read up to 12 ps worse than the global route's estimates, 406
in E3. Keeping 12 ps more hold on trial and repairing hold again after the
pruning (F1) moved 347 hold buffers ahead of the route, and the ECO still
added 453. Pruning at 250 ps (F3) left one slew miss on the routed wires,
and the ECO's electrical repair then buffered 1,850 nets again, so the
limit stays at 200 ps.

Leaving the outputs without port buffers (G1) ended at 1,939 repair
buffers after the ECO, against 2,114 for E3, since the ECO added 502 hold
buffers. The flow keeps its output port buffers, which give every output
of the hand-off views one known driver, so G1 stays a trial.

Release runs
------------

The first release run, on a clean checkout of cf765a0 with E3's flow,
failed the top's sign-off in one check::

    FAIL  electrical   9 of 19 items passed
        fail slew/func/SS: 1141 pins over; worst u_frame_fifo.memory[0][20]$_DFF_P_/SE 1.34 ns (at most 0.32)
        fail port_buffers: 324 ports meet logic with no buffer or pad between: bus_in[0], ...

Every pin over the slew limit lay on the ``scan_en`` tree. The flow's
timer gives a net under case analysis no slew (0 ps at those SE pins on
E3's global route), so the trials saw no limit there and took the tree
apart. The pruning had also taken out the repeaters that stood alone
behind 324 inputs, such as each ``bus_in`` bit, which sign-off counts as
the ports' buffers, and the ECO then padded the same inputs for hold (249
buffers on ``bus_in``). The tile passed in that run, and every other check
of the top passed.

Commit a2843da kept a port's only buffer and skipped buffers whose input
read 0 ps of slew. Its release run passed the tile, the ports and every
other check of the top, and failed the slew check again on the same tree
(1,084 pins over at SS, worst 1.347 ns at a frame FIFO SE pin). The tree
had 219 buffers after the clock tree stage and 72 after global route, so
some of its nets read a slew in the flow's timer at global route. That run
put the top at 2,192 repair buffers, 11,469 placed cells and 8.30 mW of
its own power at TT, with 24 of 25 own checks passing (the top's sign-off
was the miss).

Commit 8fbe798 leaves the trees of the ports that the func constraints
hold by case analysis (``scan_en`` and ``test_mode``) out of the pruning
by name. A top run of that flow (H1) on the tile of the a2843da release
run kept all 264 buffers of the ``scan_en`` tree, and ``signoff run --only
electrical,slack`` passed it::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed

with +45.8 ps setup at SS in func, +10.3 ps hold at FF in every mode and
+352.4 ps shift setup at SS.

Release 1.1 is commit fba0a18, whose flow is that of 8fbe798. Its release
run on a clean checkout with the lock beside it rebuilt both levels and
gave the same top layout as H1 (2,458 repair buffers, 11,735 placed cells),
with these report lines::

    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    25 passed, 0 failed
    ECO: repair of hold, 131 cells inserted, 5 resized, 0 moved, 0 removed, 247 nets rerouted

and ``signoff run --release`` passed both levels (release record). The
top's ECO stage read +41.6 ps setup at SS and +2.5 ps hold at FF on the
routed wires before its repair, and +12.1 ps hold after it.

Classes in release 1.1
----------------------

``make analysis-repair`` on the release build of fba0a18 (top
``final.def`` sha256 7301aef35155):

=========================== =========== ====== ============= ======= =======
repair step                 placement   tree   global route  ECO     total
=========================== =========== ====== ============= ======= =======
hold                        0           469    176           131     776
placement buffering         925         35     0             0       960
slew and load               4           0      145           0       149
wire length                 13          0      60            0       73
input port buffers          0           0      22            0       22
output port buffers         0           0      478           0       478
logic rebuilt (inverters)   6           10     0             0       16
=========================== =========== ====== ============= ======= =======

The output port buffers again include the 32 of the clamped scan outputs.
Detailed routing added no cell. The hold buffers by the path they pad,
with the clock skew behind each class at FF as above:

=========================== ======== ==========================================
hold class                  buffers  skew, ps (min, p10, p50, p90, max)
=========================== ======== ==========================================
from input ports            460      12.8, 21.0, 27.1, 30.3, 34.9
scan, flops of two gates    211      13.9, 18.1, 27.7, 29.0, 36.5
functional, flop to flop    72       25.4, 25.8, 31.0, 32.5, 32.6
scan, gated and free        18       16.0, 17.6, 27.5, 28.6, 30.0
to output ports             8        (no capture clock)
functional, at a tile pin   6        121.4, 122.0, 122.5, 123.6, 123.6
scan, both free             1        13.3
=========================== ======== ==========================================

The hold buffers on scan hops between gates fell from 2,681 to 211 with
the reorder, and those from input ports from 705 to 460; a delay cell gives
more delay than the buffers that 1.0's hold repair used. The pruning left
960 of placement's buffers and 222 slew and wire-length buffers, with a
median setup slack through them at SS of 387 ps, 500 ps and 692 ps. These
were either not tried (a port's only buffer, nets that the flow's timer
leaves without slew, and the trees of ``scan_en`` and ``test_mode``) or
failed the trial's slew or margin test; 273 of them lie on no timed path
under the func constraints, where ``scan_en`` and ``test_mode`` are held
by case analysis.

Result
------

================================ =============== =============== =============== ===============
figure                           release 1.0     a2843da run     H1 (8fbe798)    release 1.1
================================ =============== =============== =============== ===============
timing repair buffers            7,719           2,192           2,458           2,458
hold buffers                     3,492           793                             776
slew, wire and placement buffers 3,727           899                             1,182
port buffers                     500             500                             500
placed cells (flow)              17,000          11,469          11,735          11,735
setup, func SS (sign-off)        +31.3 ps        +45.3 ps        +45.8 ps        +45.8 ps
hold, FF, every mode (sign-off)  +8.0 ps         +10.7 ps        +10.3 ps        +10.3 ps
shift setup, SS (sign-off)       +347.1 ps       +352.2 ps       +352.4 ps       +352.4 ps
top SLVT share (target check)    6.7%            12.7%           12.5%           12.5%
region SLVT share (target check) 17.6%           18.7%                           18.7%
top's own power, TT              9.50 mW         8.30 mW         not run         8.32 mW
- sequential                     2.99 mW         3.57 mW                         3.57 mW
- clock                          2.13 mW         2.14 mW                         2.14 mW
- combinational                  4.38 mW         2.58 mW                         2.61 mW
- leakage (in the above)         0.069 mW        0.064 mW                        0.066 mW
flat setup SS, hold FF           +16.9, +7.8 ps                                  +30.1, +8.9 ps
================================ =============== =============== =============== ===============

The release 1.1 column is from its release run (fba0a18); the flat timing
is over all paths, setup in func and hold in every mode.

The classes of the a2843da run come from the same scripts. Its hold
buffers by class: 474 from input ports, 216 on scan hops between gates, 72
between flops, 18 on scan hops between gated and free flops, and 13 more.
The ECO added 148 of them.

The target of 1,500 repair buffers is not met (``signoff/pending``). What
is left is mostly tied to the top's 1,020 ports: 500 output and input port
buffers, the hold cells behind the 0 ps minimum input budget, the scan
hops between leaves, and the repeaters of the scan enable tree and of the
nets that cross the die. The SLVT share of the top rose, because the
longer scan wires load each flop's output and the tree stage's setup
repair answered with SLVT cells (562 SLVT cells at 1.0's tree stage, 1,101
with the chains reordered).

Not checked: the pruning's 200 ps figure rests on the routed sign-off
runs having no slew miss, not on a study of how far routing can move a
slew. The probe of 30 nets read placement estimates on the global route's
database.

Release 1.4.1
-------------

Release 1.4 laid the top out again and reached 3,094 repair buffers, 1,443
of them for hold. Every hold repair of the top then padded ends that
already met the 8 ps margin as well as those under it, at each stage on
that stage's estimates, and each delay cell of that layout had at least
+14.5 ps of hold slack through it on the final parasitics. Release 1.4.1
has the top's hold repairs pad only the ends under the margin, and the top
came to 2,098 repair buffers and 10 inverters, 491 of them hold buffers
(330 from input ports, 130 on scan hops, 31 to output ports). The causes,
trials and classes are in the record "Release 1.4.1: the top's hold repair
to the margin alone".
