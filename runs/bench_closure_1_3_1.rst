Bench closure on release 1.3.1
==============================

Release 1.3.1 (d5f9db8) is signed off, and its design is unchanged here:
no file under ``rtl/``, ``constraints/``, ``flow/``, ``designs/`` or
``signoff/`` differs from d5f9db8. This record covers the top bench's
closure against further mutant draws of the sign-off (design review
R1.3.1-1 to R1.3.1-3). The bench of commit 4b99ddb is the one judged.

Reference model
---------------

The model of 1.3.1 was off the interface specification by one fab_clk edge
in two places that cancelled at every pin the bench compared. Each change
below follows the section of the interface specification named beside it.

================================================ ==========================================
change                                           interface specification
================================================ ==========================================
tile reset released at the 16th edge after the   Power control (16 more cycles; the release
reset request ends, not the 17th                 at edge 16)
CTRL, JOIN and THRESH writes applied at the      Address map (the edges that take and apply
edge after the handshake takes them              a bridged write), Power control (CTRL[2])
a waiting frame write given up at edge 64, not   Frames (pushed at every edge up to 64)
63
a bridged access during a fab_clk reset answered Register port (completion table)
at edge 1, not 0
the bridge's armed request, its acknowledge      Address map (a request high across a reset
cleared by the fab_clk reset, and the give-up at is never taken; the acknowledge's reset),
edge 10                                          Register port (edge 10)
STATUS[4] one fab_clk edge behind the domain's   Address map (STATUS[4] register)
reset
================================================ ==========================================

With the model of d5f9db8, the new completion-edge comparison fails in the
frames, registers and resets runs (a rejected frame at 65 against 64, a
bridged access in reset at 2 against 1), and the clear sweep fails at edge
L + 1 (the model reads CTRL[2] = 1, the design 0). With the new model both
pass, and the sweep's offset between the model's take and the design's
application measures one edge, as it must.

Access timing
-------------

The interface specification now gives each access's completion edge,
counted from the ``reg_clk`` edge that takes the request. All twelve runs
on the RTL in the simulator, with the bench of 4b99ddb and one added line
that logged every paired access, gave these edges. The model's edge equals
the design's in every row:

=============================================== ========= =================
access                                          accesses  ``reg_ack`` after
=============================================== ========= =================
local read or write                             617       edge 0
frame write with room                           1,579     edge 0
frame write rejected                            15        edge 64
bridged access                                  719       edge 4
bridged access in a fab_clk reset               7         edge 1
=============================================== ========= =================

Two groups are not compared to the edge, as the bench leaves them out. The
25 bridged accesses with fab_clk slowed to 3.7 ns completed at edges 6 to
8, the model's at the same edges. The 7 frame writes that wait across the
frame buffer's reset handshake completed at edges 23 to 64, the model's
two to five edges earlier, since the model's buffer has no handshake and
the specification gives that wait no edge. Four accesses abandoned at a
reset are left out too.

Every figure that the specification stated before (the 80-cycle bound, the
12-cycle bridge figure, the give-up "64 cycles after it was requested")
holds for the design, so no test fails on the released RTL and no item was
added to the pending list.

Mutant draws
------------

The bar is 26 of 30 mutants over all modules and 14 of 20 in control
logic. "Before" is the bench of d5f9db8 for draws 2 to 11 (the record of
the mutant draws of release 1.3.1) and the bench of f61d25b for draws 12 to
16, which had answered the survivors of draws 2 to 11 except draws 11 #23,
12 #28 and 14 #14 and had not seen draws 12 to 16. "After" is the bench of
4b99ddb. Every figure is the sign-off's mutants check (``signoff run
signoff/fic_top.toml --only mutants --seed N``, two threads each).

====== ============ ============ ============ ============ ===============================
draw   before, all  before, ctl  after, all   after, ctl   survivors after
====== ============ ============ ============ ============ ===============================
2      27/30        17/20        30/30        19/20        101
3      28/30        19/20        30/30        19/20        95
4      28/30        17/20        29/30        19/20        16, 97
5      29/30        20/20        30/30        20/20        
6      27/30        16/20        28/30        20/20        18, 29
7      28/30        18/20        29/30        19/20        8, 100
8      28/30        18/20        28/30        19/20        11, 25, 103
9      26/30        20/20        28/30        20/20        5, 24
10     25/30        20/20        26/30        20/20        0, 19, 27, 28
11     23/30        18/20        26/30        19/20        10, 13, 21, 27, 96
12     25/30        20/20        26/30        20/20        11, 16, 17, 21
13     30/30        18/20        30/30        18/20        92, 103
14     28/30        18/20        29/30        18/20        1, 90, 102
15     28/30        20/20        28/30        20/20        3, 20
16     28/30        18/20        28/30        18/20        0, 7, 94, 101
====== ============ ============ ============ ============ ===============================

Every draw reaches the bar after. Draws 10, 11 and 12 were under it
before, at 25, 23 and 25 of 30, and reach 26 of 30 each. Draw 10's
survivor #0 is new: the streams run of 1.3.1 caught it, and this bench's
does not (see the misses below). The default draw, run
by the sign-off of the release run below, catches 29 of 30 and 20 of 20,
as in release 1.3.1; its one survivor is the inverted test enable of a
stream out unit's head-register gate (a clock gate's test pin).

The tile's bench was not changed. Its draws 2 to 6 and the default draw,
run before and after, each caught 30 of 30 and 20 of 20 with no survivor;
draws 2, 3 and 5 each had one mutant proved equivalent and replaced.

Survivors and their answers
---------------------------

Each survivor of the top's draws 2 to 16, before or after, is listed. A
"test" names the case of the verification plan that fails with it and
passes on the released RTL and on the final netlist; each was checked one
mutant at a time in the simulator against that draw's mutated netlist, and
the sign-off's runs after confirm them. "allowed" is one of the three kinds
that the closure leaves without a test (a clock gate's test pin, a reset
value that no output shows, a give-up that the 80-cycle bound's assumption
rules out). A "miss" stays, with the reason found by reading the RTL; none
of them is proved.

.. list-table::
   :header-rows: 1
   :widths: 6 6 44 44

   * - draw
     - number
     - mutant
     - answer
   * - 2
     - 1
     - regport:89, ``~frame_ready`` stuck at 1 in the frame time-out
     - test: frame give-up edge (frames run), a frame pushed at edge 64 also sets ERROR[0]
   * - 2
     - 20
     - stream_out:108, bit 25 of the data reset value (unit 2)
     - test: stream_out data at rest (streams runs), data reads 02000000 after reset
   * - 2
     - 28
     - regport:74, ``reg_addr[6]`` stuck at 0 in the low-address decode
     - test: address aliases (registers run), 0x0040 reads CTRL
   * - 2
     - 101
     - bridge:163, ``access_write`` stuck at 0 in the read capture gate's enable
     - miss: the extra load at a write's take is overwritten at the next read's take before any read completes, so no output shows it (clock gate enable whose extra loads nothing uses)
   * - 2
     - 102
     - stream_in:108, unit 0's tile data gate enable stuck at 1
     - test: stream_out data at rest (streams runs), the data track shows a queued word
   * - 2
     - 107
     - bridge:88, ``request`` stuck at 1 in ``done``
     - test: slow fab_clk (registers run), a read returns the last access's data
   * - 3
     - 8
     - clamp:16, stream 0 clamp enable stuck at 1 on bit 0
     - test: stream_out data at rest (streams runs), 00000001 with the clamps closed
   * - 3
     - 27
     - bridge:87, ``request`` stuck at 0 in ``idle``
     - test: port reset in flight (registers run)
   * - 3
     - 95
     - stream_in:85, ``clamp`` stuck at 0 in unit 1's full flag
     - miss: needs a CTRL write that opens the clamps taken at the edge right after they closed, which the bridge's handshake never allows
   * - 4
     - 16
     - frame buffer:193, ``~read_request`` stuck at 0 in ``read_armed``
     - miss: the case needs write_ack seen high with read_request low and armed high, which only a write-side reset shorter than 40 ns gives
   * - 4
     - 27
     - bridge:88, ``request`` inverted in ``done``
     - test: completion edges and slow fab_clk (registers run)
   * - 4
     - 91
     - bridge:87, ``~request`` stuck at 1 in ``idle``
     - test: port reset in flight (registers run)
   * - 4
     - 97
     - frame buffer:124, ``write_request`` stuck at 1 in ``write_armed``
     - miss: as draw 4 #16 with the sides swapped
   * - 4
     - 105
     - bridge:107, ``ack`` inverted in ``ack | armed``
     - test: completion edges (registers run)
   * - 5
     - 4
     - stream_out:101, reset lost in unit 3's head gate enable
     - test: stream_out data at rest (resets run), the data keeps a word after fab_rst_n
   * - 6
     - 15
     - regport:89, ``frame_ready`` stuck at 0 in the frame time-out
     - test: frame give-up edge (frames run)
   * - 6
     - 18
     - stream_in:44, reset term stuck at 0 in unit 3's count
     - miss: the clamp clears the count from the reset's second edge, and ready is held by the reset before that; only a one-edge reset would show it
   * - 6
     - 29
     - bridge:154, bit 2 of the read select's default value
     - miss: the default arm serves selects 1 and 2 only, which the port answers itself
   * - 6
     - 95
     - regport:76, ``low_address`` stuck at 1 in the ERROR decode
     - test: address aliases (registers and resets runs)
   * - 6
     - 105
     - regport:89, ``frame_wait & ~frame_ready`` stuck at 1
     - test: frame give-up edge (frames run)
   * - 6
     - 108
     - frame buffer:111, ``~write_rst_n`` stuck at 0 in ``write_frozen``
     - test: frame write at port reset (resets run)
   * - 6
     - 109
     - stream_in:85, ``~pop`` stuck at 1 in unit 1's full flag
     - test: stall and release (streams runs), 50 against 51 words
   * - 7
     - 8
     - clamp:16, scan clamp enable inverted on bit 10
     - miss: the tile RTL ties its scan outputs to 0, so the clamp's input is 0 either way
   * - 7
     - 11
     - top:425, ``n_word_in[1200]`` of tile 0 stuck at 0
     - test: north loopback (links run)
   * - 7
     - 93
     - bridge:116, reset lost in ``join_write``
     - test: short fab_rst_n pulses (registers run)
   * - 7
     - 100
     - stream_out:71, ``push`` stuck at 1 in unit 3's entry 1 gate enable
     - miss: the extra loads happen only while the write pointer is 1 and end with the real push of the same data, so no read sees them
   * - 8
     - 11
     - top:461, ``scan_in[6]`` of tile 1 inverted
     - miss: the tile RTL reads no scan input
   * - 8
     - 25
     - regport:127, ``frame_wait || bridge_wait`` stuck at 1 in the wait counter
     - miss: equivalent by reading, since the counter is cleared at every accept and read only while waiting; the induction proof did not close
   * - 8
     - 99
     - frame buffer:180, ``~read_rst_n`` stuck at 0 in ``read_frozen``
     - test: reset at the first pop (power run)
   * - 8
     - 103
     - loader:52, ``rst_n`` stuck at 1 in the pending gate enable
     - allowed: a reset value that no output shows; the pending registers reach the tiles only at the edge after a pop, which reloads them
   * - 9
     - 5
     - loader:52, ``~rst_n`` stuck at 0 in the pending gate enable
     - allowed: as draw 8 #103
   * - 9
     - 17
     - bridge:88, ``request`` inverted in ``done``
     - test: completion edges and slow fab_clk (registers run)
   * - 9
     - 19
     - bridge:107, ``ack | armed`` stuck at 1
     - test: short fab_rst_n pulses (registers run), a JOIN read returns the THRESH value
   * - 9
     - 24
     - stream_in:44, reset term stuck at 0 in unit 0's count
     - miss: as draw 6 #18
   * - 10
     - 0
     - stream_out:116, unit 2's ``load[1]`` stuck at 1 in ``load < 15``
     - miss: caught by the streams run of 1.3.1, but not by this bench: the added tasks draw random numbers before the probe phase, whose random thresholds then no longer make load 13 matter
   * - 10
     - 6
     - loader:99, reset always on for ``busy``
     - test: loader busy at release (power run)
   * - 10
     - 19
     - bridge:149, ``access_select[2]`` stuck at 0 in the CTRL arm
     - miss: the read select picks THRESH0 for select 4 before the CTRL arm, so no read changes
   * - 10
     - 26
     - regport:97, ``wait_count == BRIDGE_LIMIT`` stuck at 0
     - test: short fab_rst_n pulses (registers run), the access is never acknowledged
   * - 10
     - 27
     - loader:52, ``rst_n`` inverted in the pending gate enable
     - allowed: as draw 8 #103
   * - 10
     - 28
     - power control:139, ``clamp`` inverted in ``scan_clamp_n``
     - miss: it feeds only the scan clamps, whose inputs the tile RTL ties to 0
   * - 11
     - 3
     - bridge:87, ``~ack_seen`` stuck at 1 in ``idle``
     - test: slow fab_clk (registers run)
   * - 11
     - 10
     - clock gate:9, test enable stuck at 0 on a frame buffer entry gate
     - allowed: a clock gate's test pin
   * - 11
     - 13
     - stream_out:132, reset lost in unit 1's fabric ready
     - allowed: a reset value that no output shows; its reader, tile 1, is in reset then and for 16 edges after
   * - 11
     - 15
     - stream_out:108, bit 1 of the data reset value (unit 2)
     - test: stream_out data at rest (streams and resets runs)
   * - 11
     - 21
     - regport:124, ``wait_count[2]`` inverted at the register's output
     - miss: equivalent by reading, since the inverted count reaches 9 and 63 at the same steps; the induction proof did not close
   * - 11
     - 23
     - bridge:102, reset lost in ``ack``
     - test: reset at the take (power_loss run), a read completes with data where the model gives up
   * - 11
     - 27
     - power control:107, ``open_count[0]`` inverted in the increment
     - miss: only bit 3 of the counter is read, and it stays set once set
   * - 11
     - 96
     - stream_out:101, ``~rst_n | stream_valid`` stuck at 1 in unit 2's head gate enable
     - miss: the gate only saves power; when it is closed the register's next value is its own
   * - 11
     - 101
     - bridge:107, ``ack | armed`` inverted
     - test: completion edges (registers run)
   * - 12
     - 11
     - top:641, tile 6's clock inverted at the tile pin
     - miss: the tile runs half a cycle early, which changes only path timing; the trial that compared path edges with the model was not kept
   * - 12
     - 16
     - clock gate:9, the clock inverted at stream out 0's entry 6 gate
     - miss: the entry is written half a cycle early with the same data; no read sees the difference
   * - 12
     - 17
     - loader:101, ``pop`` stuck at 0 in ``busy``
     - miss: STATUS[0] reads idle one fab_clk cycle early, which a reg_clk read catches only by phase; no test aims at that cycle
   * - 12
     - 21
     - clock gate:9, the clock inverted at tile 5's clock gate
     - miss: as draw 12 #11
   * - 12
     - 28
     - clock gate:9, tile 0's clock gate enable stuck at 1
     - test: north-row tiles gated (frames run)
   * - 13
     - 92
     - frame buffer:179, ``read_armed`` stuck at 1 in ``read_clear``
     - miss: as draw 4 #16
   * - 13
     - 103
     - power control:139, ``test_mode`` stuck at 1 in ``scan_clamp_n``
     - miss: as draw 10 #28
   * - 14
     - 1
     - clock gate:9, test enable stuck at 0 on a stream out entry gate
     - allowed: a clock gate's test pin
   * - 14
     - 14
     - regport:133, ``accept`` stuck at 1 in the ERROR clear
     - test: idle fields kept (frames run), ERROR cleared without reg_req
   * - 14
     - 90
     - stream_in:44, reset term stuck at 0 in unit 2's count
     - miss: as draw 6 #18
   * - 14
     - 102
     - bridge:116, reset lost in ``ctrl_write``
     - miss: a short pulse at the take of a CTRL write would show it, as for draw 7 #93; no such test was written
   * - 15
     - 3
     - power control:139, ``scan_clamp_n`` stuck at 0
     - miss: as draw 10 #28
   * - 15
     - 20
     - frame buffer memory, data bit 28 stuck at 0
     - miss: not analysed; no loaded kernel uses a frame bit 28 that changes an output
   * - 16
     - 0
     - frame buffer:115, ``write_request`` stuck at 0 in the request's hold
     - miss: not analysed in full; the hold matters only during a write-side reset
   * - 16
     - 7
     - stream_out:117, ``load[0]`` stuck at 1 in ``load < 16``
     - miss: equivalent, since load and load with bit 0 set compare alike against 16
   * - 16
     - 94
     - power control:139, ``~clamp`` stuck at 0 in ``scan_clamp_n``
     - miss: as draw 10 #28
   * - 16
     - 101
     - stream_out:71, ``push`` stuck at 1 in unit 0's entry 10 gate enable
     - miss: as draw 7 #100

The control bridge's and the wait counter's lines
-------------------------------------------------

These are every mutant of the default draw (in the release run) and of
draws 2 to 16, after, that falls in the control
bridge (``rtl/fic_ctrl_bridge.v``) or on the register port's wait counter
(the lines of ``rtl/fic_regport.v`` that declare, compare or update
``wait_count``), listed by ``scripts/mutant_draws.py lines`` from the
mutants checks' tables. "hung" counts as caught.

.. code-block:: text

    =========== ====== ========== ================================================================
    draw        number verdict    mutant
    =========== ====== ========== ================================================================
    default     2      caught     fic_ctrl_bridge.v:154: the case match for '3'd7: selected_low = thresholds[19:15];' inverted
    default     24     caught     fic_ctrl_bridge.v:80: u_ctrl_bridge.access_low[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 5)
    default     109    caught     fic_ctrl_bridge.v:61: the value after 'request <= 1'b1;' inverted in 'request <= 1'b0;'
    2           1      caught     fic_regport.v:89: '~frame_ready' stuck at 1
    2           6      caught     fic_ctrl_bridge.v:80: u_ctrl_bridge.access_write inverted
    2           93     caught     fic_ctrl_bridge.v:115: u_ctrl_bridge.join_write stuck at 0
    2           99     caught     fic_ctrl_bridge.v:121: 'access_select == 3'd0' stuck at 0
    2           101    survived   fic_ctrl_bridge.v:163: u_ctrl_bridge.access_write stuck at 0 in '~access_write'
    2           107    caught     fic_ctrl_bridge.v:88: u_ctrl_bridge.request stuck at 1 in 'request & ack_seen'
    2           109    caught     fic_ctrl_bridge.v:107: u_ctrl_bridge.ack stuck at 0 in 'ack | armed'
    3           5      caught     fic_ctrl_bridge.v:154: u_ctrl_bridge.access_select[0] stuck at 0 in '3'd7: selected_low = thresholds[19:15];'
    3           25     caught     fic_ctrl_bridge.v:106: '~request_seen' stuck at 0
    3           27     caught     fic_ctrl_bridge.v:87: u_ctrl_bridge.request stuck at 0 in '~request'
    3           99     caught     fic_ctrl_bridge.v:61: the value after 'request <= 1'b1;' stuck at 0 in 'request <= 1'b0;'
    3           103    caught     fic_regport.v:97: 'wait_count == BRIDGE_LIMIT' stuck at 1 in 'fabric_in_reset_seen | (wait_count == BRIDGE_LIMIT)'
    4           0      caught     fic_ctrl_bridge.v:168: u_ctrl_bridge.read_high[7] inverted (Yosys's $dff, pin Q, bit 7 of 8)
    4           14     caught     fic_ctrl_bridge.v:80: u_ctrl_bridge.access_high[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 8)
    4           19     caught     fic_ctrl_bridge.v:101: u_ctrl_bridge.ack stuck at 0
    4           27     caught     fic_ctrl_bridge.v:88: u_ctrl_bridge.request inverted in 'request & ack_seen'
    4           90     caught     fic_regport.v:97: u_regport.fabric_in_reset_seen stuck at 1 in 'fabric_in_reset_seen | (wait_count == BRIDGE_LIMIT)'
    4           91     caught     fic_ctrl_bridge.v:87: '~request' stuck at 1 in '~request & ~ack_seen'
    4           100    caught     fic_ctrl_bridge.v:111: u_ctrl_bridge.take inverted
    4           105    caught     fic_ctrl_bridge.v:107: u_ctrl_bridge.ack inverted in 'ack | armed'
    5           5      caught     fic_ctrl_bridge.v:101: u_ctrl_bridge.ack stuck at 0
    5           18     hung       fic_regport.v:127: u_regport.frame_wait stuck at 0 in 'frame_wait || bridge_wait'
    5           97     caught     fic_ctrl_bridge.v:122: 'take_write & (access_select == 3'd3)' inverted
    5           99     caught     fic_ctrl_bridge.v:115: u_ctrl_bridge.ctrl_write stuck at 0
    6           2      caught     fic_ctrl_bridge.v:163: u_ctrl_bridge.take stuck at 0 in 'take & ~access_write'
    6           15     caught     fic_regport.v:89: u_regport.frame_ready stuck at 0 in '~frame_ready'
    6           17     caught     fic_regport.v:126: bit 5 of a constant inverted in 'wait_count <= 6'd0;'
    6           25     caught     fic_ctrl_bridge.v:154: the case match for '3'd7: selected_low = thresholds[19:15];' stuck at 0
    6           28     caught     fic_ctrl_bridge.v:139: u_ctrl_bridge.data_high[7] inverted (Yosys's $dff, pin Q, bit 7 of 8)
    6           29     survived   fic_ctrl_bridge.v:154: bit 2 of a constant inverted in '3'd7: selected_low = thresholds[19:15];'
    6           105    caught     fic_regport.v:89: 'frame_wait & ~frame_ready' stuck at 1
    7           7      caught     fic_ctrl_bridge.v:124: bit 2 of a constant inverted in 'access_select == 3'd5'
    7           21     caught     fic_ctrl_bridge.v:139: u_ctrl_bridge.data_high[6] stuck at 0 (Yosys's $dff, pin Q, bit 6 of 8)
    7           93     caught     fic_ctrl_bridge.v:116: u_ctrl_bridge.fab_rst_n stuck at 1 in 'if (!fab_rst_n) begin'
    7           98     caught     fic_ctrl_bridge.v:111: u_ctrl_bridge.request_seen inverted in 'request_seen & armed'
    8           7      caught     fic_ctrl_bridge.v:123: u_ctrl_bridge.access_select[2] inverted in 'access_select == 3'd4'
    8           24     caught     fic_ctrl_bridge.v:80: u_ctrl_bridge.access_high[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 8)
    8           25     survived   fic_regport.v:127: 'frame_wait || bridge_wait' stuck at 1
    8           92     caught     fic_ctrl_bridge.v:87: '~ack_seen' inverted
    8           95     caught     fic_ctrl_bridge.v:111: u_ctrl_bridge.take inverted
    8           104    hung       fic_regport.v:128: bit 4 of 'wait_count + 6'd1' stuck at 0
    8           107    caught     fic_regport.v:128: bit 3 of the value after 'wait_count <= wait_count + 6'd1;' stuck at 1
    9           2      caught     fic_ctrl_bridge.v:139: u_ctrl_bridge.data_high[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 8)
    9           4      caught     fic_regport.v:97: u_regport.bridge_give_up inverted
    9           17     caught     fic_ctrl_bridge.v:88: u_ctrl_bridge.request inverted in 'request & ack_seen'
    9           19     caught     fic_ctrl_bridge.v:107: 'ack | armed' stuck at 1
    9           21     caught     fic_ctrl_bridge.v:149: the arm '3'd0: selected_low = {2'd0, config_lost, clamp, fabric_reset};' is never taken
    9           22     hung       fic_regport.v:89: 'frame_wait & ~frame_ready' stuck at 0 in 'frame_wait & ~frame_ready & (wait_count == FRAME_LIMIT)'
    9           23     caught     fic_ctrl_bridge.v:123: 'access_select == 3'd4' inverted
    10          1      caught     fic_ctrl_bridge.v:115: u_ctrl_bridge.join_write stuck at 0
    10          4      hung       fic_regport.v:89: 'wait_count == FRAME_LIMIT' stuck at 0 in 'frame_wait & ~frame_ready & (wait_count == FRAME_LIMIT)'
    10          19     survived   fic_ctrl_bridge.v:149: u_ctrl_bridge.access_select[2] stuck at 0 in '3'd0: selected_low = {2'd0, config_lost, clamp, fabric_reset};'
    10          26     caught     fic_regport.v:97: 'wait_count == BRIDGE_LIMIT' stuck at 0 in 'fabric_in_reset_seen | (wait_count == BRIDGE_LIMIT)'
    10          92     caught     fic_ctrl_bridge.v:115: u_ctrl_bridge.ctrl_write stuck at 1
    10          103    caught     fic_ctrl_bridge.v:61: the value after 'request <= 1'b1;' stuck at 0 in 'request <= 1'b0;'
    11          3      caught     fic_ctrl_bridge.v:87: '~ack_seen' stuck at 1 in '~request & ~ack_seen'
    11          21     survived   fic_regport.v:124: u_regport.wait_count[2] inverted (Yosys's $dff, pin Q, bit 2 of 6)
    11          22     caught     fic_ctrl_bridge.v:168: u_ctrl_bridge.read_high[4] stuck at 1 (Yosys's $dff, pin Q, bit 4 of 8)
    11          23     caught     fic_ctrl_bridge.v:102: u_ctrl_bridge.fab_rst_n stuck at 1 in 'if (!fab_rst_n) begin'
    11          25     caught     fic_ctrl_bridge.v:63: the value after 'request <= 1'b0;' inverted in 'request <= 1'b1;'
    11          28     caught     fic_ctrl_bridge.v:111: u_ctrl_bridge.request_seen stuck at 0 in 'request_seen & armed'
    11          101    caught     fic_ctrl_bridge.v:107: 'ack | armed' inverted
    12          1      caught     fic_ctrl_bridge.v:101: u_ctrl_bridge.ack stuck at 0
    12          15     caught     fic_ctrl_bridge.v:112: u_ctrl_bridge.access_write stuck at 0 in 'take & access_write'
    12          27     caught     fic_ctrl_bridge.v:122: 'access_select == 3'd3' inverted in 'take_write & (access_select == 3'd3)'
    12          100    caught     fic_ctrl_bridge.v:65: the value after 'request <= 1'b0;' stuck at 1
    12          103    caught     fic_ctrl_bridge.v:122: 'access_select == 3'd3' stuck at 0
    13          3      caught     fic_ctrl_bridge.v:65: 'ack_seen || cancel' inverted as the condition of 'request <= 1'b0;'
    13          24     caught     fic_regport.v:128: bit 0 of a constant inverted in 'wait_count + 6'd1'
    13          27     caught     fic_ctrl_bridge.v:87: u_ctrl_bridge.request stuck at 1 in '~request'
    13          109    caught     fic_ctrl_bridge.v:115: u_ctrl_bridge.join_write stuck at 1
    14          8      caught     fic_ctrl_bridge.v:80: u_ctrl_bridge.access_low[0] inverted (Yosys's $dff, pin Q, bit 0 of 5)
    14          98     caught     fic_ctrl_bridge.v:87: '~ack_seen' stuck at 0 in '~request & ~ack_seen'
    14          102    survived   fic_ctrl_bridge.v:116: u_ctrl_bridge.fab_rst_n stuck at 1 in 'if (!fab_rst_n) begin'
    14          105    caught     fic_regport.v:97: u_regport.bridge_give_up stuck at 1
    15          4      caught     fic_regport.v:128: bit 0 of a constant inverted in 'wait_count + 6'd1'
    15          7      caught     fic_ctrl_bridge.v:111: u_ctrl_bridge.request_seen inverted in 'request_seen & armed'
    15          90     caught     fic_ctrl_bridge.v:64: u_ctrl_bridge.cancel stuck at 1 in 'ack_seen || cancel'
    15          93     hung       fic_ctrl_bridge.v:61: u_ctrl_bridge.reg_rst_n inverted in 'request <= 1'b0;'
    15          106    caught     fic_ctrl_bridge.v:65: bit 0 of a constant inverted in 'request <= 1'b0;'
    16          3      caught     fic_ctrl_bridge.v:149: the case match for '3'd0: selected_low = {2'd0, config_lost, clamp, fabric_reset};' inverted
    16          15     caught     fic_ctrl_bridge.v:87: '~ack_seen' stuck at 0 in '~request & ~ack_seen'
    16          17     caught     fic_ctrl_bridge.v:88: u_ctrl_bridge.ack_seen stuck at 1 in 'request & ack_seen'
    16          19     caught     fic_ctrl_bridge.v:139: u_ctrl_bridge.data_high[4] stuck at 1 (Yosys's $dff, pin Q, bit 4 of 8)
    =========== ====== ========== ================================================================

Of these 87 mutants six survive, each with its reason above: draw 2 #101,
6 #29, 10 #19 and 14 #102 in the bridge, and draw 8 #25 and 11 #21 on the
wait counter.

What was not done
-----------------

- Survivors that no legal stimulus shows and that are not of the three
  kinds the closure allows (a clock gate's test pin, a reset value that no
  output shows, a give-up that the 80-cycle bound rules out) stay as
  listed misses. Most are equivalent under the specification's
  assumptions by reading; the prover of the sign-off could not model the
  design (it has a memory cell), and no proof of them was finished here.
- An induction proof of the two wait-counter survivors (draw 11 #21 and
  draw 8 #25) on ``fic_regport`` alone did not close: the base case held
  for 80 cycles from zero, and the induction step failed up to 80 steps.
  They stay listed.
- The inverted tile clocks of draw 12 (#11 and #21) are not answered. A
  trial that compared the edges from a word's take at stream_in to
  stream_out valid with the model's, on the seven-hop kernels, disagreed
  with the model on the released RTL in both streams runs (for example 10
  against 14 edges), and its cause was not found, so it was not kept.
- Draw 14 #102 (the CTRL write flag without reset) can be shown as draw 7
  #93 is, with a short ``fab_rst_n`` pulse at the take of a CTRL write; no
  such test was written in this closure.
- The short-pulse tests of the registers run check the design alone,
  against the rules for a given-up access, because the model does not
  follow a pulse that a clock edge may miss.

Bench changes
-------------

The bench grew by additions, apart from the model and one three-line
comment of the register run that described the model's old offset.
``runs/bench_closure_1_3_1_tb.diff`` is the whole diff of ``tb/`` against
d5f9db8, written by ``git diff d5f9db8 4b99ddb -- tb/``:

.. code-block:: text

    tb/fic_top_tb.sv             |   4 +
    tb/fic_top_tb_access.svh     | 201 ++++++++++++++++++++++++++++++++++
    tb/fic_top_tb_bridge.svh     | 251 +++++++++++++++++++++++++++++++++++++++++++
    tb/fic_top_tb_regmap.svh     | 166 ++++++++++++++++++++++++++++
    tb/fic_top_tb_streams.svh    | 169 +++++++++++++++++++++++++++++
    tb/fic_top_tb_tasks.svh      |  14 +++
    tb/fic_top_tb_tests.svh      |  25 ++++-
    tb/model/fic_region_model.sv | 121 ++++++++++++---------
    8 files changed, 898 insertions(+), 53 deletions(-)

Release run
-----------

``scripts/release_run.sh`` ran on a clean checkout of 4b99ddb whose parent
folder holds the locked limits, with an empty build folder, under the
machine's sign-off lock, at eight sign-off threads and four layout
threads, with no step by hand. Its step log::

    2026-12-25 06:41:54 commit 4b99ddb63c6ac56c4395df0bcf80cd8b90c45d71
    2026-12-25 06:41:54 make signoff
    2026-12-25 07:51:23 make signoff exit 0
    2026-12-25 07:51:23 signoff run --release fic_top
    2026-12-25 07:51:23 make handoff handoff-sdc-check
    2026-12-25 07:57:26 make handoff handoff-sdc-check exit 0
    2026-12-25 07:57:26 make analyses top-picture tile-picture
    2026-12-25 08:05:05 make analyses top-picture tile-picture exit 0
    2026-12-25 08:17:49 signoff run --release fic_top exit 0: SIGNOFF PASS fic_top: 32 passed; not applicable: antenna, rebuilt
    2026-12-25 08:33:37 signoff run --release fic_tile exit 0: SIGNOFF PASS fic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    2026-12-25 08:33:37 release run exit 0

From ``make signoff``::

    SIGNOFF PASS fic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    base build/fic_top_base/final.def matches flow/fic_top/change/base.md5
    SIGNOFF PASS fic_top: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       3 of 3 items passed, 95 s
    PASS  faults       1 of 1 items passed, 274 s
    30 passed, 0 failed

No new test fails on the released RTL, so no item was added to
``signoff/pending`` and both levels are SIGNOFF PASS. The final DEFs are
1.3.1's byte for byte (md5 tile 9fe7cf00eaec, top base d4047a27d211, top
a27609314269). The hand-off wrote 37 files, each marked 4b99ddb and none
dirty, and its SDC check passed; ``make analyses`` passed 8 of 8. The run
left the checkout clean: the records it wrote (``runs/signoff.csv``) and
the pictures it remade are the committed bytes.

The function group of the top's ``signoff run --release`` in that run,
against the same run of release 1.3.1 (d5f9db8):

================================ ============== ==============
figure                           d5f9db8        4b99ddb
================================ ============== ==============
bench runs                       12 of 12       12 of 12
RTL simulation, all runs         26.1 s         22.3 s
line coverage                    99.65%         99.65%
branch coverage                  99.29%         99.29%
gate simulation                  24 of 24       24 of 24
default mutant draw              29/30, 20/20   29/30, 20/20
================================ ============== ==============

The simulation time is the sign-off's own figure of each run; the machine
carried other work during both, so the two do not show the bench's growth
(about 20% more simulated time in the registers run, which the short
pulses and the slow fab_clk segment take). The sign-off's budget for the
bench was kept in both.

