Interface of the region
=======================

The region ``fic_top`` holds eight tiles (see the tile specification,
:doc:`tile`), four edge
streams in and four out at the north edge, a register port that loads
configuration frames and controls power, and the 288-bit bus that passes
straight through. This page gives what is seen at every port and register
of the top. It is the reference for the testbenches and the model.

Clocks and resets
-----------------

=============== ========= ===================================================
clock           period    logic
=============== ========= ===================================================
``fab_clk``     0.909 ns  tiles, loader, FIFO read side, power control, streams
``bus_clk``     1.000 ns  bus stages
``reg_clk``     4.000 ns  register port, FIFO write side
=============== ========= ===================================================

The clocks are asynchronous to each other. Each has an active-low reset
pin (``fab_rst_n``, ``bus_rst_n``, ``reg_rst_n``) that may assert and
release at any time, and passes a two-stage reset synchronizer of its own
clock. Every register then has a synchronous reset. In test mode
(``test_mode`` = 1) every synchronizer's output is held released.

Each reset pin must stay low for at least 40 ns. That covers the
synchronizer of the slowest clock (``reg_clk``), and the frame buffer's
reset handshake between ``reg_clk`` and ``fab_clk``. A shorter pulse may
be missed. A ``fab_rst_n`` pulse that a fab_clk edge samples low still
resets the whole fab_clk domain, but STATUS[4] may not show it. A
bridged access whose edge 1 comes after such a pulse completes as usual,
and one that the pulse meets after edge 1 is either completed as usual or
given up, at edge 10 if no edge sees STATUS[4] at 1.

============== ======================================================================
reset alone    effect
============== ======================================================================
``fab_rst_n``  The top's fab_clk logic is reset: the loader stops, the clamps are
               asserted, firmware's fabric-reset bit is set, every tile clock enable
               is cleared, every stream unit is emptied, and the frame buffer is
               emptied through its reset handshake. The tiles are reset and lose
               their configuration, which CTRL[2] records. The register port and
               the bus keep running.
``reg_rst_n``  The register port is reset and an access in progress is abandoned
               without ``reg_ack``. The frame buffer is emptied through its reset
               handshake, so frames not yet loaded are dropped. The fab_clk control
               registers (clamp, fabric reset, clock enables, thresholds, join
               mask) keep their values, and the fabric and streams keep running.
``bus_rst_n``  Both bus stages are cleared, so ``bus_out`` reads zero from the
               second ``bus_clk`` edge after the edge that samples ``bus_rst_n``
               low until the third edge after the edge that samples it high.
               Nothing else is affected.
============== ======================================================================

No port accepts a transfer while the logic behind it is in reset:
``stream_in{k}_ready`` and ``stream_out{k}_valid`` are 0 in every cycle
in which the fab_clk reset synchronizer's output is asserted, from the
edge after the one that first samples ``fab_rst_n`` low, and ``reg_ack``
is 0 in every such cycle of the reg_clk synchronizer. The first cycle after a reset's synchronizer releases is an
ordinary cycle in which a transfer may take place.

Register port
-------------

================= ===== ======= ================================================
port              dir   width   use
================= ===== ======= ================================================
``reg_req``       in    1       request
``reg_we``        in    1       1 for a write, 0 for a read
``reg_addr``      in    16      word address
``reg_wdata``     in    32      write data
``reg_ack``       out   1       access complete, one cycle
``reg_rdata``     out   32      read data in the acknowledge of a read, else 0
================= ===== ======= ================================================

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` = 1. The port
raises ``reg_ack`` for exactly one cycle per access. The access is
complete at the edge that samples ``reg_ack`` = 1; the requester may drop
``reg_req`` or present the next access in the following cycle, and the
port takes no request in the cycle in which ``reg_ack`` is 1. The port
handles one access at a time, in order.

Every access completes within 80 ``reg_clk`` cycles, whatever state the
fabric, the frame buffer or the resets of the other clock domains are in.
The three clocks are free-running; the bound assumes that ``fab_clk``
runs whenever ``reg_clk`` does.

The port fixes each access's completion to the edge. We call the
``reg_clk`` edge that first samples ``reg_req`` for an access edge 0.
``reg_ack`` is 1 in the cycle after edge N, so the requester samples it
at edge N + 1.

=========================================== =========================================
access                                      ``reg_ack`` after edge N
=========================================== =========================================
STATUS, ERROR, unnamed address, FRAME read  0
FRAME write with room in the buffer         0 (pushed at edge 0)
FRAME write that waits                      the first edge up to 64 at which it is
                                            pushed, else 64 without effect and with
                                            ERROR[0] set
CTRL, JOIN, THRESH                          4
CTRL, JOIN, THRESH while STATUS[4] is 1     1, a write without effect and with
                                            ERROR[1] set, a read returning 0
=========================================== =========================================

STATUS[4] counts as a read at edge 1 would return it. The figure of 4
for a bridged access holds for any ``fab_clk`` period
below 1.33 ns, where three ``fab_clk`` edges fit in one ``reg_clk``
cycle. The handshake itself works at any ``fab_clk`` period up to
``reg_clk``'s, and there N is between 4 and 9, depending on the phases. An access that the fab_clk side has not answered by
edge 10 is completed at edge 10 as one during a reset is. At such periods
that happens only after a ``fab_rst_n`` pulse shorter than 40 ns. A bridged access that a fab_clk reset meets
after edge 1 is either completed as usual or given up at the first edge
that sees STATUS[4] at 1, depending on the clock phases. Given up, a
write sets ERROR[1] and a read returns 0.

Address map
-----------

=============== ======== ====== ===============================================================
address         name     access contents
=============== ======== ====== ===============================================================
0x0000          CTRL     rw     [0] fabric reset (1 after ``fab_rst_n``), [1] clamp
                                (1 after ``fab_rst_n``), [2] configuration lost (rw1c, 1
                                after ``fab_rst_n``), [15:8] tile clock enables (0)
0x0001          STATUS   ro     [0] loader idle, [1] frame buffer full, [2] tiles ready
                                (as the loader counts them, after edge 24 of the release
                                hold), [3] power good,
                                [4] fab_clk domain in reset, [12:8] free frame buffer entries
0x0002          ERROR    rw1c   [0] frame rejected, [1] control write dropped, both sticky (0)
0x0003          JOIN     rw     [3:0] join mask of the stream in units (0)
0x0004 to 0007  THRESH k rw     [4:0] free-entry threshold of stream out unit k (2)
0x8000 to FFFF  FRAME    wo     frame write, address fields below
=============== ======== ====== ===============================================================

Values in parentheses are those after the reset of the register's domain.
A CTRL write loads [0], [1] and [15:8] from the write data. Bit 2 is
write-1-to-clear within that register: a 1 clears it and a 0 leaves it as
it is.

CTRL, JOIN and THRESH are fab_clk registers. An access to them is carried
to fab_clk by a request and acknowledge handshake and completes once the
fab_clk side has taken the write or returned the read data, within 12
``reg_clk`` cycles. The fab_clk side takes the access at the edge that
raises its acknowledge. A read returns the registers' values before that
edge, and a write is applied at the next one, the edge that applies the
write. A request still high when the fab_clk domain leaves its reset is
never taken. The domain's reset also clears the acknowledge, so an access
taken just before a reset completes only if a ``reg_clk`` edge sampled the
acknowledge before the reset cleared it, and is given up otherwise. While the fab_clk domain is in reset (STATUS[4]) such
a write is completed without effect and sets ERROR[1], and such a read
returns 0. ``reg_rst_n`` alone never changes them.

STATUS bits from the fab_clk domain pass two-stage synchronizers and lag
by up to three ``reg_clk`` cycles. STATUS[4] and STATUS[2] leave the
fab_clk domain from registers that follow the domain's synchronized reset
and the loader's readiness one fab_clk edge later. A read of an address that this table
does not name, of a FRAME address, or of a bit that the table does not
name returns 0, and a write there is ignored; every such access
completes.

Frames
------

A frame write at address ``0x8000 | bcast << 9 | tile << 6 | index``
carries ``reg_wdata`` to frame ``index`` (6 bits) of tile ``tile`` (3
bits), or of all eight tiles when ``bcast`` is 1 (``tile`` is then
ignored). Address bits 14:10 are ignored.

A frame write is pushed into the 16-entry frame buffer and acknowledged
when the buffer has room and both of its sides are out of reset. A frame
acknowledged in the first four ``reg_clk`` cycles of a fab_clk reset may
still be dropped by the handshake. While the
buffer is full, or its reset handshake between the two clocks runs, the
write waits and the buffer reports itself full. A write still waiting
when the handshake ends is pushed then and kept. The port tries to push it at every edge
up to edge 64, counted as in the table above. If none of them had room,
it is acknowledged at edge 64 without effect and ERROR[0] is set. STATUS[12:8] gives the free entries as seen
from the ``reg_clk`` side, which may lag the loader by three cycles.
STATUS[0] and STATUS[12:8] are sampled at the same ``reg_clk`` edge, and a
read returns what was sampled two edges before the edge that takes it.
A push counts in both from the ``reg_clk`` edge that makes it.

The loader pops the oldest frame when every tile that it targets is
ready: power good (``fab_pgood`` synchronized to fab_clk) is 1, the tile's
clock enable is 1, and the tile is out of reset and past its release hold.
Until then the frame waits in the buffer, and frames behind it wait too.
The loader pops one frame in every fab_clk cycle while the head frame's
targets are ready. Counting edges as for the release hold below, the
tiles count as ready after edge 24, and the first pop is at edge 25. No frame is
popped at the first fab_clk edge at which the domain's reset is asserted.
A popped frame is written to the tile's config port (``cfg_we`` of every
target, ``cfg_addr`` = index, ``cfg_data`` = data) two fab_clk cycles
after the pop, so the tiles sample it at the second fab_clk edge after the
pop. Frames reach the tiles in the order that they were written.
STATUS[0] is 1 while the buffer is empty and no write is on its way to a
tile.

Power control
-------------

``fic_power_ctrl`` holds the clamp register, the fabric-reset bit, the
configuration-lost bit and the eight tile clock enables, all fab_clk
registers that firmware writes through CTRL. The tiles are in reset while any of these holds: the fab_clk domain
is in reset, CTRL[0] is 1, or power good is 0. When all three end, the
tiles stay in reset for 16 more fab_clk cycles. Counting the first edge
at which none of them holds as edge 1, the tile reset is released at
edge 16. Every tile clock is
stopped while power good is 0. Otherwise a tile's clock runs while its
enable is 1, while the tiles are in reset, and for 8 fab_clk cycles after
the tile reset is released, so that the tile's own reset pipeline always
clears. The loader treats the tiles as in reset until those 8
cycles have passed.

While CTRL[1] is 1, every clamp holds its output at 0: the data, valid
and ready bits that the north-row tiles drive toward the stream units.
The scan-output clamps are enabled by CTRL[1] and 0 while ``test_mode``
is 1, so scan data always passes in test mode.

Besides the fab_clk domain reset and firmware, power good sets the clamp
register. CTRL[1] is set at every fab_clk edge at which power good is 0,
and this takes priority over a CTRL write at the same edge, so firmware
cannot release the clamps while power good is low. The other CTRL fields
take such a write as usual. Counting the first fab_clk edge that samples
``fab_pgood`` low as edge 1, the synchronizer's output falls at edge 2 and
the clamp register is set at edge 3. Edge 1 comes at most one cycle after
the fall, so the clamps close at most 3 fab_clk cycles (2.73 ns) after
``fab_pgood`` falls, plus the register's clock-to-output and the clamp
gate.

The tile outputs are known only while VDD_FAB is in its operating range.
The supply must therefore drop ``fab_pgood`` at least 4 fab_clk cycles
(3.64 ns) before VDD_FAB leaves that range. The fourth cycle covers the
clock-to-output, the clamp gates and the synchronizer's sampling window.

CTRL[2] records that the tiles have lost their configuration. It is a
fab_clk register in power control, set at every fab_clk edge at which the
tiles are held in reset, whatever the cause: the fab_clk domain reset,
CTRL[0] = 1, power good at 0, or the 16 cycles of release hold after these
end. Setting takes priority over a clear, so a write of 1 while the tiles
are still in reset, the release hold included, leaves it at 1. Counting
edges as above, a fall of power good asserts the tile reset at edge 3,
together with the clamp register, and sets CTRL[2] at edge 4. That is at
most 4 fab_clk cycles (3.64 ns) after the fall, plus the register's
clock-to-output. A CTRL write that sets [0] sets CTRL[2] two fab_clk edges
after the edge that applies the write. A fall of ``fab_pgood`` that no
fab_clk edge samples resets no tile and leaves CTRL[2] as it was.

CTRL[2] is read through the control bridge like the other CTRL bits. A
read returns its value at the fab_clk edge that takes the read request,
with no synchronizer of its own, and the CTRL access still completes within
12 ``reg_clk`` cycles. With the tiles out of reset, a write of 1 clears the
bit at the fab_clk edge that applies the write. The write completes on the
register port after that edge, so a read issued after the write has
completed returns the cleared value.

A fall of ``fab_pgood`` while the clamps are open leaves the always-on
side as follows:

========================= ==========================================================
output                    after ``fab_pgood`` falls with the clamps open
========================= ==========================================================
clamps                    closed from edge 3, so every clamped tile output reads 0
``stream_in{k}_ready``    0 from edge 3, and the stream in units are emptied
``stream_out{k}_*``       words already in a stream out unit stay deliverable
STATUS[3], STATUS[2]      0 (power good, tiles ready), after the reg_clk synchronizers
CTRL[1]                   1, and it stays 1 after power good returns
CTRL[2]                   1, set from edge 4, and it stays 1 until firmware clears it
========================= ==========================================================

From edge 3 the tiles are held in reset and lose their configuration, and
frames not yet loaded wait in the buffer. Firmware reloads as in the
sequence below, from step 4.

The power-down and reload sequence for firmware:

1. Wait for STATUS[0] = 1 if frames are still being loaded, because
   the loader stops once the fabric reset is set.
2. Write CTRL with [1] = 1 and [0] = 1 (clamp and reset). Clock
   enables may stay as they are.
3. The regulator switches VDD_FAB off; ``fab_pgood`` falls.
4. To reload: wait for ``fab_pgood`` = 1 (STATUS[3]).
5. Write CTRL with [0] = 0, [1] = 1 and the clock enables of the tiles
   in use.
6. Wait for STATUS[2] = 1, then write CTRL with [2] = 1 to clear the
   configuration-lost bit, keeping [0] = 0, [1] = 1 and the clock enables.
7. Write the frames.
8. Wait for STATUS[0] = 1, then read CTRL. If [2] = 1, the tiles were
   reset after the clear and the frames are lost, so go back to step 4.
9. With CTRL[2] = 0, write CTRL[1] = 0 to release the clamps.
10. Read CTRL once more. If [2] = 1, power good fell between steps 8 and
    9 and the clamps opened on tiles that were reset, so close the clamps
    and go back to step 4.

The clear comes before the frames so that a reset of the tiles while the
frames are written is still visible in step 8. Frames written earlier
would still wait in the buffer until the tiles are ready, but a reset
between their loading and the clear would then go unrecorded. The clear
waits for STATUS[2] because a write of 1 during the release hold is
ignored. The tiles are still in reset then and will hold no frame until
the hold ends, so the bit must stay 1 through it.

Edge streams
------------

======================================= ===== ==================================================
port                                    dir   use
======================================= ===== ==================================================
``stream_in{k}_data[31:0]``             in    word offered to stream in unit k
``stream_in{k}_valid``                  in    word valid
``stream_in{k}_ready``                  out   unit k takes the word at an edge where valid and
                                              ready are both 1
``stream_out{k}_data[31:0]``            out   word from stream out unit k
``stream_out{k}_valid``                 out   word valid
``stream_out{k}_ready``                 in    the outside takes the word at an edge where valid
                                              and ready are both 1
======================================= ===== ==================================================

Stream k sits above north-row tile k. The units connect to the tile's N
side as follows; these tracks are not looped back.

================================ =============================================
tile k N-side track              connection
================================ =============================================
word in track 0                  stream in unit k data
control in track 0               stream in unit k valid
control out track 1 (clamped)    fabric ready for stream in unit k
word out track 0 (clamped)       stream out unit k data
control out track 0 (clamped)    stream out unit k valid
control in track 1               stream out unit k ready toward the fabric
================================ =============================================

Stream in unit k holds two words. ``stream_in{k}_ready`` comes from a
register. It is 1 in a cycle when the fab_clk domain is not in reset, the
unit holds fewer than two words, the clamp is 0 and the tiles are not in
reset, the last three as registered at the start of that cycle. At an edge where the unit holds a word and samples fabric
ready = 1 (and it is not in the join mask), it pops that word, and during
the following cycle it drives the word with valid = 1 into the tile. In
every other cycle valid is 0 and the data track holds its last value (0
after the fab_clk domain reset).
Units whose bits are set in JOIN form one join group: they pop only
together, at an edge where every member holds a word and every member
samples fabric ready = 1. While the clamp is 1 the units are emptied, so
a word offered before or during power-down never reaches the next kernel.

Stream out unit k holds 16 words. At every edge where it samples valid =
1 from the tile it pushes the data word; a push into a unit that is full
before the edge is lost, even when the outside takes a word at that edge.
The ready bit toward the fabric is a register, 1 in a cycle when the unit
has more free entries than THRESH k. The outside sees the oldest word
with ``stream_out{k}_valid`` = 1 while the unit is not empty; a word
pushed into an empty unit is offered from the cycle after its push. Words
already in the unit stay deliverable while the clamp is 1.

While ``stream_out{k}_valid`` is 0, ``stream_out{k}_data`` is not a word
of the stream, but its value is fixed. It reads 0 from the fab_clk
domain reset until the first push. After the unit empties, it holds what
the clamped word out track 0 of tile k carried at the edge where the
last word was taken, so it reads 0 if the clamps were closed then.

A stream runs at one word a cycle when the kernel's round trip is at most
14 cycles, with THRESH k set to that round trip. The round trip counts the
words that can still reach the out unit after its ready toward the fabric
falls: with h registered hops from the out unit's ready to the in unit and
h hops back, it is 2h + 1. A kernel with a longer round trip loses no word
with THRESH k set to it, but runs below one word a cycle.

Tile array
----------

Tiles 0 to 3 form the north row, west to east, and tile c+4 sits below
tile c. The south row is rotated by 180 degrees, so its own S side faces
the spine and its own W side faces east. Track t always meets track t.

========================================== ==========================================
from                                       to
========================================== ==========================================
tile c E out (c = 0 to 2)                  tile c+1 W in
tile c+1 W out                             tile c E in
tile c+4 W out (c = 0 to 2)                tile c+5 E in
tile c+5 E out                             tile c+4 W in
tile c S out (c = 0 to 3)                  tile c+4 S in
tile c+4 S out                             tile c S in
========================================== ==========================================

At the array's edge an out track drives the in track of the same side and
index: the N sides of tiles 0 to 3 (except the stream tracks above), the W
side of tile 0, the E side of tile 3, the E side of tile 4, the W side of
tile 7 and the N sides of tiles 4 to 7. Word out track 0 of each
north-row tile goes to its stream out unit only.

Each tile's config port is fed by the loader, and its ``fab_rst_n`` by
power control, both as described above.

Bus
---

``bus_in[287:0]`` is registered by stage 1 and stage 2 on ``bus_clk``
and appears on ``bus_out[287:0]`` two edges after it is sampled. A word
is taken every cycle, so the bus runs at one word a cycle. Both stages
are cleared by ``bus_rst_n``. The bus does not depend on the fabric,
which may be off.

Test
----

================= ===== ====== ==========================================================
port              dir   width  use
================= ===== ====== ==========================================================
``scan_en``       in    1      scan shift enable, also the clock gates' test enable
``test_mode``     in    1      holds resets released and opens the scan-output clamps
``scan_in``       in    40     [4i+c]: chain c of tile i; [39:32]: the top's own chains
``scan_out``      out   40     as ``scan_in``; tile chains pass a clamp
================= ===== ====== ==========================================================

The top's own chains are inserted by the flow and read 0 in the RTL. Each
stays inside one clock domain: bits 36:32 are the five fab_clk chains,
bit 37 the bus_clk chain and bits 39:38 the two reg_clk chains.

``fab_pgood`` is the power-good input of VDD_FAB. It is asynchronous and
is synchronized into fab_clk and reg_clk.
