Arnhemite-FIC
=============

Arnhemite-FIC is an interconnect region of an FPGA-CGRA accelerator, built
in ASAP7 with a fabric clock of 1.1 GHz. It holds eight routing tiles under
an always-on top.

================================================ ===============================================
page                                             contents
================================================ ===============================================
:doc:`Region plan <plan>`                        sizes, floorplan, clocks, power, scan, layers
:doc:`Routing tile <tile>`                       switch pattern, select codes, frame map
:doc:`Interface of the region <interface>`       ports, registers, resets, power control
:doc:`Timing budgets <budgets>`                  hop, bus, stream and config port budgets
:doc:`Integration notes <integration>`           supplies, pins, modes, scan, hand-off views
:doc:`Verification plan <verification>`          testbench runs and checks for each requirement
:doc:`Design review <design_review>`             review findings, fixes and their tests
================================================ ===============================================
