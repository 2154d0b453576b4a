Tile trial placement
====================

This run holds the hop to the period at SS before the RTL freezes (design
review R7). The tile was placed on its sized outline of 64.968 x 54.936 um
at four word tracks, with scan flops swapped and stitched, the RTL's clock
gates, 5% derates on cells and nets, 27.3 ps of setup uncertainty and the
port budgets of the functional constraints (inputs arrive 235 ps and
outputs leave 730 ps before the edge, both from the mean clock arrival).

Results
-------

=============================== ============ ============
figure                          placed       clock tree
=============================== ============ ============
setup WNS on fab_clk (ps)       +31.7        +18.0
setup TNS (ps)                  0            0
worst hop (ps)                  +71.2        +37.4
hold WNS, SS and FF (ps)        (ideal)      +7.9
SLVT share of cells             24.1%        20.7%
clock latency at registers (ps)              143.6 to 156.4
=============================== ============ ============

Placement times the clock as ideal, so the clock tree column is the one to
hold against the period. Setup closes at both stages with no negative
slack, well inside the 5% (45 ps) that the review allows, so the hop needs
no change of the architecture. The worst path of the tile is an out
register into its port (the 730 ps output budget leaves 152 ps for the
register and its wire), not the hop.

The worst hop after the clock tree runs from ``s_word_in[42]`` through the
word input select, an add/logic unit and the word output select into S word
track 3, bit 31::

    157.8  g_lut_in_frame[4].u_frame.fields[0]$_DFF_P_/CLK   (mean arrival)
    404.0  v s_word_in[42] (in)                              235.0 outside
    555.4  v _12200_/Y (OR5x1_ASAP7_75t_SL)                  word select
    895.7  v _13876_/Y (AO21x2_ASAP7_75t_SL)                 carry tree, bit 31
    958.7  v g_side[2].g_word_track[3].u_out.track_out[31]$_DFF_P_/D
    996.2  data required time                                 after 27.3 and setup
     37.4  slack (MET)

Inside the tile the hop takes 555 ps from pin to register. SLVT stays under
the 28% limit at every stage (16.9% after synthesis). Setup repair at
placement raises it, and repair after the clock tree gives most of it back.

Scan
----

The four chains hold 416, 417, 417 and 417 flops, all on fab_clk, each in
its own quarter of the core and ending at ``scan_out[0]`` to ``scan_out[3]``
on the S edge. ``scan_en`` reaches its 1,705 loads (1,667 flops and 38
clock gates) through a tree of 37 buffers with at most 60 loads a net.
ASAP7's scan flops have only QN, so every stage of a chain inverts.

Not checked
-----------

Timing rests on placement estimates, not on routes or extracted
parasitics, and shift mode was read only for hold on the SI pins (worst
+4.3 ps at FF). The early sign-off run of ``signoff/fic_tile.toml`` could
not start, since the design description that it names does not exist yet.
A run of the same configuration with a temporary description of the tile's
RTL and clock passed lock, placement (taps), sdc, constrained and exceptions
on this placement in 66 s.
