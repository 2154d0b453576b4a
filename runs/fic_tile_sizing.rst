Tile sizing run
===============

The first synthesis of ``fic_tile`` was taken through scan swap, stitch,
placement and the clock tree at each ``WORD_TRACKS`` value that the RTL
accepts, all on the starting outline of 79.032 x 69.000 um, so that the
outline and the track count come from the placed design and not from the
synthesis area (design review R8). Synthesis ran at SS in LVT and SLVT with
registers kept, and the clock tree stage repaired hold at SS alone in this
run.

Cell counts and areas
---------------------

Cells are logic cells without taps and end caps. Areas are in um2.

============= =============== ============== ============== ============= ========
WORD_TRACKS   synthesis cells placed cells   cells after    area after    SLVT
                                             clock tree     clock tree    share
============= =============== ============== ============== ============= ========
3             9,373           9,799          10,009         1,517.8       20.6%
4             10,447          11,167         11,213         1,703.2       22.9%
5             11,711          12,464         12,700         1,913.7       25.4%
============= =============== ============== ============== ============= ========

Every value gives about half of the 23,000 placed cells that the plan
assumed. The RTL builds the selects as one-hot AND-OR trees and the
configuration as 858 flops in 38 gated frames (1,667 registers at four
tracks), and synthesis needed no duplication to meet the clock. Five word
tracks come nearest to 23,000, so five is the choice by the plan's rule,
and the RTL default and the flow now use five. The first outline below was
sized at four tracks and is kept as the record of the method.

Outline
-------

At four tracks the cells after the clock tree take 1,703.2 um2 and the taps
20 um2, so 52% needs a core of 3,314 um2. With the die 10 um wider than high
and a core margin of 1.08 um, that is a die of 64.968 x 54.936 um. Both
sides are an odd number of half M4/M5 pitches (0.024 um plus a multiple of
0.048 um), so a pin and its mirror about the centre lines both lie on
tracks, also in the rotated south row. The rows give 195 x 1,163 sites and a
core of 3,306.5 um2.

The pins fit at that size: 384 pins on each side at a slot of two tracks on
E and W (0.096 um) and on S with the service band, and three tracks on N.
At five tracks the same rule gives about 68.4 x 58.4 um, with 448 pins a
side at two tracks.

============================ ============ ============
figure                       placed       clock tree
============================ ============ ============
cells                        11,081       11,490
logic area (um2)             1,684.5      1,727.1
utilization (cells and taps) 51.5%        52.8%
============================ ============ ============

The clock tree stage now repairs hold at SS and FF with 8 ps of margin,
which added 481 hold buffers and brought the utilization from 51.8% to
52.8%. The floorplan check holds the placed tile to 52% within 3 points.

Five tracks
------------

The same rule at five tracks gives a die of 68.424 x 58.440 um (0.024 um
plus 1,425 and 1,217 pitches of 0.048 um). The tile was then taken
through the clock tree on that outline.

============================ ============ ============
figure                       placed       clock tree
============================ ============ ============
cells                        12,389       12,986
physical cells (taps)        626          626
logic area (um2)             1,868.2      1,927.9
core area (um2)              3,721.0      3,721.0
utilization                  50.7%        52.3%
setup WNS, SS (ps)           +35.6        +18.2
worst hop (ps)               +51.7        +34.4
hold, SS and FF (ps)         not timed    +8.0
SLVT share                   25.7%        24.6%
============================ ============ ============

The four scan chains hold 451, 452, 452 and 452 flops. The placed tile has
about 13,000 cells, 57% of the planned 23,000, so the region will be about
8 x 13,000 + 15,000 = 119,000 cells against the planned 196,000, and its
outline shrinks with the tiles. No logic is added to reach a size.

Not checked
-----------

Growth to routing is not known yet, so the outline may have to grow once
the tile is routed.
