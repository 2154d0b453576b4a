Routing tile
============

The tile ``fic_tile`` routes three planes between its four neighbours and
hosts a small set of compute sites. Every out track is registered, so a
value moves one tile per clock. This page fixes the switch pattern, the
select codes and the frame map. Sides are numbered N = 0, E = 1, S = 2,
W = 3 everywhere in this document, in the RTL and in the reference model.

Sizes
-----

``WORD_TRACKS`` (W) is the number of word tracks per side. The RTL
accepts 3 to 5, and the region is built with W = 5, the value that brings
the placed tile nearest the planned cell count (see the sizing run
record). Figures below are given at W = 5 unless stated otherwise.

======== ================ ============== ===================================
plane    tracks per side  bits a track   bit of track t in a side's bus
======== ================ ============== ===================================
word     W                32             ``x_word_*[32*t+31:32*t]``
nibble   8                4              ``x_nib_*[4*t+3:4*t]``
control  32               1              ``x_ctl_*[t]``
======== ================ ============== ===================================

Ports
-----

======================= ===== ========== =============================================
port                    dir   width      use
======================= ===== ========== =============================================
``fab_clk``             in    1          fabric clock, gated per tile in the top
``fab_rst_n``           in    1          synchronous fabric reset, active low
``cfg_we``              in    1          frame write strobe
``cfg_addr``            in    6          frame index
``cfg_data``            in    32         frame data
``scan_en``             in    1          scan shift enable
``test_mode``           in    1          test mode, holds the internal reset off
``scan_in``             in    4          scan chain inputs
``scan_out``            out   4          scan chain outputs (0 in the RTL)
``x_word_in``           in    32*W       word in tracks of side x (n, e, s, w)
``x_word_out``          out   32*W       word out tracks of side x
``x_nib_in``            in    32         nibble in tracks of side x
``x_nib_out``           out   32         nibble out tracks of side x
``x_ctl_in``            in    32         control in tracks of side x
``x_ctl_out``           out   32         control out tracks of side x
======================= ===== ========== =============================================

Every input is sampled on the rising edge of ``fab_clk``. Every output
comes straight from a register.

Reset
-----

``fab_rst_n`` passes through a two-stage register pipeline in the tile.
The internal reset is the last stage, asserted while it holds 0 and
``test_mode`` is 0. In test mode the internal reset is held off, so scan
shift never clears a register. While the internal reset is asserted every
configuration register and every out register is cleared on each clock
edge, so all out tracks read zero until a kernel is loaded. The config
port's entry registers are cleared too, so no frame written during reset
is applied.

The out tracks are cleared at the second rising edge after the edge that
samples ``fab_rst_n`` low, and take their selected sources again from the
second edge after the edge that samples it high. A pulse shorter than the
pipeline gives an internal reset of the same number of cycles. The top holds the tile reset for at least 16
cycles and keeps the tile clock running for 8 cycles after release.

Configuration port
------------------

``cfg_we``, ``cfg_addr`` and ``cfg_data`` are registered on entry. A
write sampled at edge k updates its frame at edge k+1, and the new
configuration steers the out registers from edge k+2 on. Frames with an
index of 38 or more are ignored. Frame bits that this map does not name
are not stored. Each frame's registers share one clock gate, which opens
only for a write to that frame, during reset, and during scan shift
(``scan_en`` on its test enable).

Out tracks and output selects
-----------------------------

Every out track has a 3-bit select. Out track t of side s reads:

==== ============================== ============================== ================================
code word plane                     nibble plane                   control plane
==== ============================== ============================== ================================
0    zero                           zero                           zero
1    in track t of side (s+2) mod 4 in track t of side (s+2) mod 4 in track t of side (s+2) mod 4
2    in track t of side (s+1) mod 4 in track t of side (s+1) mod 4 in track t of side (s+1) mod 4
3    in track t of side (s+3) mod 4 in track t of side (s+3) mod 4 in track t of side (s+3) mod 4
4    add/logic unit 0               unpacker 0, nibble t           unpacker 0, bit t
5    add/logic unit 1               unpacker 1, nibble t           unpacker 1, bit t
6    packer 0                       zero                           LUT (t mod 8)
7    packer 1                       zero                           flag (t mod 10)
==== ============================== ============================== ================================

Code 1 passes a value straight across the tile. Flags 0 to 4 are flag
unit 0's zero, sign, equal, less-than and unsigned less-than, and flags 5
to 9 the same of flag unit 1.

Compute sites
-------------

Six word input selects feed the compute sites: operands A and B of
add/logic unit 0 (selects 0 and 1), of unit 1 (selects 2 and 3), and the
words of unpackers 0 and 1 (selects 4 and 5). A 5-bit word select code c
reads in track (c mod W) of side (c div W) for c < 4W, and zero above.

======================= ===================================================================
site                    function
======================= ===================================================================
add/logic unit k        op 0: A, 1: A+B, 2: A-B, 3: A and B, 4: A or B, 5: A xor B,
                        6 and 7: A (32 bits, carry dropped)
flag unit k             from unit k's operands: zero (A = 0), sign (A[31]), equal (A = B),
                        less-than (A < B signed), unsigned less-than (A < B unsigned)
LUT k (0 to 7)          16-bit table, output = table[{i3, i2, i1, i0}]
packer k                plane 0: bit 4t+b of the word is bit b of nibble in track t of the
                        chosen side; plane 1: bit t is control in track t of that side
unpacker k              nibble t is bits 4t+3:4t of its word, control bit t is bit t
======================= ===================================================================

LUT input j of every LUT reads a fixed quarter of the 128 control in
tracks, those whose index t satisfies t mod 4 = j. Its 5-bit select code c
reads control in track 4*(c mod 8)+j of side (c div 8).

Compute sites read only in tracks, so no site feeds another in the same
cycle. Note that a configuration register steers its select in the cycle
after it is written, so the path from a configuration register through a
word input select, a unit and an output select is a single-cycle path
like the hop. The longest path of a hop is a neighbour's out register, the
channel, a word input select, an add/logic unit and a word output select.

Frame map
---------

Fields are packed from bit 0 of a frame upward. A select field for track
t of a frame sits at bits 3t+2:3t.

========= ================================================================
frame     contents
========= ================================================================
0 to 3    word output selects of side N, E, S, W: track t at [3t+2:3t], t < W
4 to 7    nibble output selects of side N, E, S, W: track t at [3t+2:3t]
8 to 23   control output selects: frame 8+4s+q holds side s, tracks
          8q to 8q+7, track 8q+i at [3i+2:3i]
24        word input selects: select k (0 to 5) at [5k+4:5k]
25        [2:0] unit 0 op, [5:3] unit 1 op, [7:6] packer 0 side,
          [8] packer 0 plane, [10:9] packer 1 side, [11] packer 1 plane
26 to 33  LUT input selects: frame 26+k holds LUT k, input j at [5j+4:5j]
34 to 37  LUT tables: frame 34+m holds LUT 2m at [15:0] and LUT 2m+1 at [31:16]
========= ================================================================

At W = 5 the map stores 870 bits in 38 frames (858 at W = 4). Frames follow the sides,
so each frame's registers and clock gate are placed beside the out
registers that they steer.

Example: to pass word track 2 from W to E with one cycle of latency, write
frame 1 (side E) with code 1 (from side (1+2) mod 4 = W) at bits 8:6,
that is ``cfg_data = 32'h40``.
