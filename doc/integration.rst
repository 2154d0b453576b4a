Integration notes
=================

The region is delivered as one hard block, ``fic_top``, 316.656 x 157.140 um,
with its eight tiles inside. It uses M1 to M7 for signals and M8 and M9 for
its own power grid, and it takes its supplies from bumps placed over it. The
chip routes only to the region's edge pins, whose positions and layers are
given in the :doc:`region plan <plan>` (Top pins). What the ports do is
specified in the :doc:`interface specification <interface>`.

Supplies
--------

======== ======================================== =============================
net      bumps over                               use
======== ======================================== =============================
VDD_FAB  the two tile rows                        the eight tiles, switched
VDD_AON  the spine                                the top, always on
VSS      all three bump rows                      shared ground of both domains
======== ======================================== =============================

Both supplies are nominally 0.7 V. Timing is signed off with the cells at
0.63 V (SS, 100 C) and at 0.77 V (FF, 0 C). The static drop inside the region
is budgeted in the region plan and counted from the bumps, so the chip must
hold each rail at the bumps high enough that the cells stay within that
range after the drop. The bump rows and the rail of each site are given in
the region plan (Bumps).

VDD_FAB is switched off by the package regulator when no kernel is loaded.
The region holds no power switch. The regulator reports VDD_FAB on
``fab_pgood``, which must be 1 only while VDD_FAB is within its range. It is
asynchronous and is synchronized inside the region. VDD_AON must be on
whenever any pin of the region is driven.

Power domains and clamps
------------------------

The tiles form the domain VDD_FAB and the rest of the region the domain
VDD_AON. Each tile output that reaches always-on logic passes a clamp, an
AND gate on VDD_AON that is already in the netlist. The chip flow must not
insert isolation cells or level shifters, since both rails are at the same
voltage and the clamps are in place. The power intent is delivered
as UPF with the other views.

While the clamps are enabled (CTRL[1] = 1), the edge streams refuse new
words, words already in the stream out units stay deliverable, and the bus
runs on. The configuration is lost when VDD_FAB is off and must be reloaded.
Firmware follows the power-down and reload sequence in the interface
specification (Power control).

Pins and timing
---------------

=============================================== ====== ========= ==================
pins                                            edge   clock     external delay
=============================================== ====== ========= ==================
``stream_in{k}_*``, ``stream_out{k}_*``         N      fab_clk   0 to 365 ps
``bus_in[287:0]``                               W      bus_clk   0 to 450 ps
``bus_out[287:0]``                              E      bus_clk   0 to 450 ps
register port (``reg_*``)                       S      reg_clk   0 to 2 ns
``fab_clk``, ``bus_clk``, ``reg_clk``           S                periods below
``fab_rst_n``, ``bus_rst_n``, ``reg_rst_n``     S      none      asynchronous
``fab_pgood``                                   S      none      asynchronous
``scan_en``, ``test_mode``                      S      all       static outside test
``scan_in[39:0]``, ``scan_out[39:0]``           S      all       shift only
=============================================== ====== ========= ==================

Every input is timed as driven by a ``BUFx4f_ASAP7_75t_L`` and every output
as loaded by 5 fF. The external delay is the part of each clock period that
the outside uses, measured at the region's pins.

Clocks and resets
-----------------

================ ========== ======================================
clock            period     reaches
================ ========== ======================================
``fab_clk``      0.909 ns   tiles, loader, power control, streams
``bus_clk``      1.000 ns   the two bus stages
``reg_clk``      4.000 ns   register port, frame buffer write side
================ ========== ======================================

The three clocks are asynchronous to each other, and the chip need not
relate them. Each clock has its tree inside the region, and the Liberty view
carries its insertion delay. fab_clk must keep running whenever the region is
in use, in the off mode too. The loader, power control and stream units run
on it, and accesses to CTRL, JOIN and THRESH complete through it.

Each reset pin is active low and may assert and release at any time. It
must stay low for the minimum length that the interface specification gives
(Clocks and resets).

Modes
-----

======== ===================================== =====================================
mode     pins held                             state
======== ===================================== =====================================
func     ``scan_en`` = 0, ``test_mode`` = 0    fabric powered, clamps released
off      ``scan_en`` = 0, ``test_mode`` = 0    VDD_FAB off, clamps enabled
shift    ``scan_en`` = 1, ``test_mode`` = 1    all clocks at 10 ns, fabric powered
======== ===================================== =====================================

The region is signed off in all three modes, and the hand-off constraints
are given for each.

Scan
----

The region has 40 scan chains, each inside one clock domain. ``scan_in[4i+c]``
and ``scan_out[4i+c]`` are chain c of tile i, and bits 39:32 are the top's own
chains (five on fab_clk, one on bus_clk and two on reg_clk). No chain is
longer than 1,000 flops, so one load takes at most 10 us at 100 MHz. The
tile chains run through VDD_FAB, so VDD_FAB must be on during scan tests.
In test mode the reset synchronizers are held released, the clock gates are
opened by ``scan_en``, and the clamps on the tile chains are open.

Hand-off views
--------------

The project's Makefile builds these views from a clean checkout
(``make signoff``). The GDS, DEF, netlist and SPEF files are the top's
final stage in ``build/fic_top``, and the LEF and Liberty files are in
``build/fic_top/views`` (``make top-views``).

=========== ======================================================= ===========================
view        contents                                                corners or modes
=========== ======================================================= ===========================
GDS         the region with the eight tiles merged in, up to M9
LEF         outline, signal pins with their layers, obstructions
            on M1 to M7, VDD_FAB, VDD_AON and VSS pins on M9
Liberty     timing model of ``fic_top`` at its pins, written        SS 0.63 V 100 C, TT, FF
            from the func constraints without driving cells or      0.77 V 0 C, one session a
            derates                                                 corner
netlist     final Verilog of ``fic_top`` and of ``fic_tile``,
            which it instantiates eight times
SPEF        extracted parasitics of the top and of the tile         SS, TT and FF, from one set
                                                                    of RC rules
SDC         constraints of the top, in ps and fF                    func, off, shift
UPF         the two domains, the shared ground and the clamps
=========== ======================================================= ===========================

The timing model leaves out the top's path exceptions that name ``-to`` or
``-through`` points, such as the crossings' maximum delays, so at the pins
it can be tighter than the region itself.
