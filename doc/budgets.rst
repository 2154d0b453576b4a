Timing budgets
==============

Every tile output comes from a register, and the mapping tools count one
fab_clk cycle for each hop. A hop starts at a tile's out register, leaves
through its port, crosses a channel and ends at the next tile's out register
after an input select, an add/logic unit and an output select. The tile is
hardened alone, so the hop is split into budgets at the tile's ports: an input
delay that holds everything before the next tile's pin, and an output delay
that holds everything after this tile's pin. The top's port budgets are the
specification's. All budgets count from the mean clock arrival at the
registers of their clock, and the constraints hold them in every mode.

Hop at the slow corner
----------------------

The period is 909 ps and the setup uncertainty 27.3 ps, which leaves 881.7 ps.
The steps below are the region plan's LVT kit figures. Cells and wires are
derated late by 5%. The skew is the limit between two tile clock pins, since
the top drives each tile clock pin early by the tile's own insertion delay.

=============================================== ======== ==========
step                                            planned  derated
=============================================== ======== ==========
out register, clock to output                   85       89.3
output port buffer                              38       39.9
channel wire                                    60       63.0
skew between tile clock pins                    20       20.0
input port buffer                               38       39.9
word input select                               100      105.0
add/logic unit with result mux                  380      399.0
word output select                              70       73.5
out register setup                              25       26.3
total                                           816      855.8
=============================================== ======== ==========

That leaves 25.9 ps. We give 21 ps of it to the out share, because an out
register may be clocked up to 30 ps after the mean arrival and its clock to
output cannot be shortened much. The rest stays with the in share, which gains
far more from SLVT on the word path.

=============================== ============================================ ========
share                           contents                                     budget
=============================== ============================================ ========
out share                       clock to output and output buffer            150 ps
outside                         channel wire and clock pin skew              83 ps
in share                        input buffer to out register, with setup     648.7 ps
=============================== ============================================ ========

A tile's input delay is the neighbour's out share and the outside part, 150 +
83 = 233 ps, and its output delay is the outside part and the next tile's in
share, 83 + 648.7 = 731.7 ps. We round them to 235 ps and 730 ps, which moves
2 ps from the in share (now 646.7 ps) to the out share (now 151.7 ps). The two
add up to 965 ps, at least the 881.7 + 83 ps that the hop needs, so a hop
meets its cycle whenever both tiles meet their port budgets.

Tile port budgets
-----------------

The config port and the reset are driven by registers in the spine (loader
and power control). The tile registers them on entry, so we give the top two
thirds of the cycle for the spine wire and its repeaters. The scan ports get
the same share in functional mode and half the shift period in shift mode.
``scan_en`` and ``test_mode`` are held by case analysis in every mode and
carry no budget.

================================================ ======== =========== ============
ports                                            modes    input delay output delay
================================================ ======== =========== ============
``x_word_in``, ``x_nib_in``, ``x_ctl_in``        all      0 to 235 ps
``x_word_out``, ``x_nib_out``, ``x_ctl_out``     all                  0 to 730 ps
``fab_rst_n``, ``cfg_we``, ``cfg_addr``,         all      0 to 600 ps
``cfg_data``
``scan_in``, ``scan_out``                        func,    0 to 600 ps 0 to 600 ps
                                                 off
``scan_in``, ``scan_out``                        shift    0 to 5 ns   0 to 5 ns
================================================ ======== =========== ============

Every input is driven by BUFx4f_ASAP7_75t_L, like a neighbour's output buffer.
The longest net on a tile output is the straight wire across the spine between
two S edges, 25 um on M5 at 0.172 fF/um (4.3 fF), and it ends at one port
buffer of about 1 fF, so every output carries 5.5 fF. The minimum delays of 0
leave the hold margin between tiles to the top's flat timing.

Top port budgets
----------------

====================================== ======= ========= =========== ============
ports                                  clock   modes     input delay output delay
====================================== ======= ========= =========== ============
``stream_in{k}_data``, ``_valid``,     fab_clk all       0 to 365 ps
``stream_out{k}_ready``
``stream_in{k}_ready``,                fab_clk all                   0 to 365 ps
``stream_out{k}_data``, ``_valid``
``bus_in``                             bus_clk all       0 to 450 ps
``bus_out``                            bus_clk all                   0 to 450 ps
``reg_req``, ``reg_we``, ``reg_addr``, reg_clk all       0 to 2 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``             reg_clk all                   0 to 2 ns
``scan_in``, ``scan_out`` bits 36 to 0 fab_clk func, off 0 to 365 ps 0 to 365 ps
``scan_in``, ``scan_out`` bit 37       bus_clk func, off 0 to 450 ps 0 to 450 ps
``scan_in``, ``scan_out`` bits 39, 38  reg_clk func, off 0 to 2 ns   0 to 2 ns
``scan_in``, ``scan_out``              own     shift     0 to 3 ns   0 to 3 ns
====================================== ======= ========= =========== ============

Bits 31 to 0 of the scan ports are the tile chains. The top's own chains are
stitched in clock order, so bits 36 to 32 are on fab_clk, bit 37 on bus_clk
and bits 39 and 38 on reg_clk. In functional mode a scan port carries the
budget of its clock's functional ports. In shift mode 3 ns outside the top
leaves 2 ns for the wiring between a south pin and a tile's scan pin, within
the tile's 5 ns. Every port, the clocks included, is driven by
BUFx4f_ASAP7_75t_L and loaded with 5 fF.

These budgets leave the following for the paths inside the top:

====================================== ==============================
path                                   budget
====================================== ==============================
stream pin to north-strip register     909 - 27.3 - 365 = 517 ps
bus pin to its stage, at either end    1000 - 30 - 450 = 520 ps
bus stage 1 to stage 2                 1000 - 30 = 970 ps
spine register to a tile's service pin 600 ps, the tile's input delay
====================================== ==============================

Crossings
---------

The three clocks are asynchronous, and the reset pins and ``fab_pgood`` are
asynchronous inputs. Each keeps a bound on its delay, taken without clock
latency, and its hold check is cut. The bound is one functional period of the
receiving clock. Data held stable under a synchronized request then settles
within one receiving cycle, ahead of the two cycles that its synchronizer
takes, and the crossing latencies of the interface specification hold. The
frame buffer's read pointer is the exception, because it can step every
fab_clk cycle and its Gray bits must arrive within one fab_clk period of each
other.

========================================================= ========= ========
from                                                      to        bound
========================================================= ========= ========
``fab_rst_n``, ``fab_pgood``                              fab_clk   909 ps
``bus_rst_n``                                             bus_clk   1 ns
``reg_rst_n``, ``fab_pgood``                              reg_clk   4 ns
reg_clk registers (write pointer, handshakes, frames,     fab_clk   909 ps
access fields)
fab_clk registers (handshakes, read data, status)         reg_clk   4 ns
frame buffer read pointer                                 reg_clk   909 ps
========================================================= ========= ========

The bounds are the same in shift mode, where every clock runs at 10 ns.
