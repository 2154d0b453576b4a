// Control handshake with fab_clk slowed toward reg_clk, and resets that hit it

  // At this period a bridged access still completes well inside the 12
  // reg_clk cycles, even right behind another one, while the acknowledge of
  // one access is still crossing back when the next is taken.
  localparam real BRIDGE_SLOW_NS = 3.7;

  realtime last_fab_edge_ns = 0.0;
  int      bridge_latency_max;

  always @(posedge fab_clk)
    last_fab_edge_ns = $realtime;

  // The clock generator reads both values at each of its edges, so they are
  // changed just after a rising edge and every cycle stays at least as long as
  // the shorter of the two periods.
  task automatic set_fab_period(input real period_ns, input realtime high_ns);
    @(posedge fab_clk);
    fab_period_ns = period_ns;
    fab_high_ns   = high_ns;
    fab_cycles(2);
  endtask

  function automatic void note_latency();
    for (int side = 0; side < 2; side++)
      if (last_latency[side] > bridge_latency_max)
        bridge_latency_max = last_latency[side];
  endfunction

  // A new field value that differs from the register's last value and from
  // the value read just before.
  function automatic logic [31:0] fresh_value(input logic [15:0] address, input logic [31:0] previous);
    logic [31:0] value;
    do
      value = random32() & field_mask(address);
    while (value == shadow[0][address] || value == previous);
    return value;
  endfunction

  task automatic bridge_checked_write(input logic [15:0] address, input logic [31:0] data);
    write_control(address, data);
    note_latency();
    read_expect(address, shadow[0][address], "read right behind a write at a slow fab_clk");
    note_latency();
  endtask

  // Back-to-back writes and reads whose values differ from one access to the
  // next, so that an access answered with the last one's acknowledge shows.
  task automatic bridge_back_to_back();
    logic [31:0] previous;
    logic [15:0] address;
    previous = 32'd0;
    for (int k = 0; k < 4; k++) begin
      address = THRESH + 16'(k);
      bridge_checked_write(address, fresh_value(address, previous));
      previous = shadow[0][address];
    end
    bridge_checked_write(JOIN, fresh_value(JOIN, previous));
    bridge_checked_write(CTRL, ctrl_word(8'(random32()) ^ shadow[0][CTRL][15:8] | 8'h01, 1'b1, 1'b1));
    check_controls("back-to-back reads at a slow fab_clk");
    note_latency();
  endtask

  // reg_rst_n falls right after a THRESH0 write is requested, so the request
  // is raised to fab_clk one cycle before the port's reset clears it, and the
  // requester drops its fields in that cycle. Each write may be applied or
  // not, but no other register may change. The requester's random fields
  // only make a visible write now and then, so the attempts go on until two
  // of them have offered one.
  task automatic bridge_reg_reset_in_flight(input int max_attempts);
    logic [31:0] written [$];
    logic [31:0] got [2];
    int          offered;
    offered = 0;
    for (int attempt = 0; attempt < max_attempts && offered < 2; attempt++) begin
      logic [31:0] data;
      logic [31:0] ignored [2];
      data = fresh_value(THRESH, 32'd0);
      written.push_back(data);
      fab_cycles(6);
      abandon_allowed = 1'b1;
      fork
        access2(1'b1, THRESH, data, ignored[0], ignored[1]);
        begin
          wait (dut_req);
          #(0.5);
          pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
        end
        begin
          logic [15:0] address;
          logic [31:0] value;
          wait (dut_req);
          repeat (2) @(posedge reg_clk);
          #(1.0);
          address = {13'd0, dut_addr[2:0]};
          value   = address == CTRL ? {16'd0, dut_wdata[15:8], 6'd0, dut_wdata[1:0]} : dut_wdata & field_mask(address);
          if (dut_we && is_control(address) && (value & field_mask(address)) != shadow[0][address] &&
              !(address == THRESH && value inside {written}))
            offered++;
        end
      join
      abandon_allowed = 1'b0;
      for (int side = 0; side < 2; side++) begin
        if (!last_abandoned[side])
          fail($sformatf("%s: THRESH0 write completed through a reg_rst_n pulse", SIDE_NAME[side]));
        error_expect[side] = '0;
      end
      repeat (4) @(posedge reg_clk);
    end
    if (offered < 2)
      fail($sformatf("reg_rst_n during control writes: the requester offered %0d visible writes in %0d attempts",
                     offered, max_attempts));
    $display("%0.1f ns: reg_rst_n during %0d THRESH0 writes, %0d of them with a visible write in the dropped fields",
             $realtime, written.size(), offered);
    fab_cycles(4);
    access2(1'b0, THRESH, 32'd0, got[0], got[1]);
    for (int side = 0; side < 2; side++) begin
      if (got[side] !== shadow[side][THRESH] && !(got[side] inside {written}))
        fail($sformatf("%s: THRESH0 reads %h after writes abandoned by reg_rst_n", SIDE_NAME[side], got[side]));
      shadow[side][THRESH] = got[side];
    end
    check_controls("after reg_rst_n pulses during THRESH0 writes");
    check_error("after reg_rst_n pulses during control writes");
  endtask

  // A fab_rst_n pulse shorter than the specification's minimum, low across
  // the first fab_clk edge after the request reaches the bridge, which puts
  // the domain's one cycle of reset on the edge that would take the write.
  // Only the design is driven, because a short pulse may or may not act. A
  // write completed with ERROR[1] must have had no effect.
  task automatic bridge_fab_glitch_at_take(input logic [15:0] address, input logic [31:0] reset_value);
    bit pulsed;
    pulsed = 1'b0;
    for (int attempt = 0; attempt < 4 && !pulsed; attempt++) begin
      logic [31:0] data;
      logic [31:0] old;
      logic [31:0] got;
      logic [31:0] error_word;
      old  = shadow[0][address];
      data = fresh_value(address, reset_value);
      fab_cycles(6);
      fork
        side_access(0, 1'b1, address, data, got);
        begin
          wait (dut_req);
          repeat (2) @(posedge reg_clk);
          #(0.01);
          if (last_fab_edge_ns + fab_period_ns - $realtime > 0.1) begin
            clamp_known = 1'b0;
            fab_rst_n   = 1'b0;
            @(posedge fab_clk);
            #(fab_high_ns);
            fab_rst_n = 1'b1;
            pulsed    = 1'b1;
          end
        end
      join
      note_latency();
      side_access(0, 1'b0, ERROR, 32'd0, error_word);
      side_access(0, 1'b0, address, 32'd0, got);
      $display("%0.1f ns: short fab_rst_n pulse %0s a write of %h to %h: ERROR %h, register reads %h",
               $realtime, pulsed ? "on" : "skipped for", data, address, error_word, got);
      if (error_word[1] && got !== old && got !== reset_value)
        fail($sformatf("dut: write of %h to %h dropped with ERROR[1], but the register reads %h", data, address, got));
      if (!error_word[1] && got !== data && got !== reset_value)
        fail($sformatf("dut: write of %h to %h completed, but the register reads %h", data, address, got));
      shadow[0][address] = got;
    end
    if (!pulsed)
      fail($sformatf("no write to %h found a fab_clk edge to place the short fab_rst_n pulse on", address));
  endtask

  // At the nominal period, a one-cycle fab_rst_n pulse low across the last
  // fab_clk edge before the request reaches the bridge resets the domain at
  // the edge where the request comes out of its synchronizer, one edge before
  // the take. The JOIN read may then return JOIN's value or 0, but never the
  // THRESH value read just before it, which has bit 4 set.
  task automatic bridge_fab_glitch_before_take();
    logic [31:0] got;
    logic [31:0] stale;
    realtime     request_edge;
    realtime     sampled_edge;
    bit          pulsed;
    shadow[0][THRESH] = 32'(random_range(16, 31));
    shadow[0][JOIN]   = 32'(random_range(1, 15));
    side_access(0, 1'b1, THRESH, shadow[0][THRESH], got);
    side_access(0, 1'b1, JOIN, shadow[0][JOIN], got);
    pulsed = 1'b0;
    for (int attempt = 0; attempt < 4 && !pulsed; attempt++) begin
      fab_cycles(6);
      side_access(0, 1'b0, THRESH, 32'd0, stale);
      if (stale !== shadow[0][THRESH])
        fail($sformatf("dut: THRESH0 reads %h, expected %h", stale, shadow[0][THRESH]));
      fork
        side_access(0, 1'b0, JOIN, 32'd0, got);
        begin
          wait (dut_req);
          @(posedge reg_clk);
          request_edge = $realtime + reg_period_ns;
          sampled_edge = last_fab_edge_ns + $floor((request_edge - last_fab_edge_ns) / fab_period_ns) * fab_period_ns;
          if (request_edge - sampled_edge < 0.05)
            sampled_edge -= fab_period_ns;
          if (request_edge - sampled_edge > 0.05 && sampled_edge + fab_period_ns - request_edge > 0.05) begin
            #(sampled_edge - fab_period_ns / 2.0 - $realtime);
            clamp_known = 1'b0;
            fab_rst_n   = 1'b0;
            #(fab_period_ns);
            fab_rst_n = 1'b1;
            pulsed    = 1'b1;
          end
        end
      join
      note_latency();
      $display("%0.1f ns: short fab_rst_n pulse %0s a JOIN read behind a THRESH read of %h: JOIN reads %h",
               $realtime, pulsed ? "on" : "skipped for", stale, got);
      if (got !== shadow[0][JOIN] && got !== 32'd0)
        fail($sformatf("dut: JOIN read during a short fab_rst_n pulse returned %h, JOIN held %h", got, shadow[0][JOIN]));
    end
    if (!pulsed)
      fail("no JOIN read found a fab_clk edge to place the short fab_rst_n pulse on");
  endtask

  // Both sides are brought back to the reset state with a full-length pulse.
  task automatic bridge_resync();
    pulse(1'b1, 1'b0, 1'b0, 2.0 * RESET_MIN_NS);
    wait_status(FAB_RESET, 32'd0, 12, "fab_clk domain out of reset after the short pulses");
    for (int side = 0; side < 2; side++)
      reset_shadow(side);
    write2(ERROR, 32'h3);
    check_controls("after the short fab_rst_n pulses");
    check_error("after the short fab_rst_n pulses");
  endtask

  task automatic registers_bridge_slow();
    real     nominal_period;
    realtime nominal_high;
    nominal_period     = fab_period_ns;
    nominal_high       = fab_high_ns;
    bridge_latency_max = 0;
    set_fab_period(BRIDGE_SLOW_NS, $floor(BRIDGE_SLOW_NS * 500.0) / 1000.0);

    bridge_back_to_back();
    bridge_reg_reset_in_flight(16);
    $display("%0.1f ns: fab_clk %0.2f ns, longest bridged access %0d reg_clk cycles", $realtime,
             fab_period_ns, bridge_latency_max);
    bridge_fab_glitch_at_take(JOIN, 32'd0);

    set_fab_period(nominal_period, nominal_high);
    bridge_fab_glitch_before_take();
    bridge_resync();
  endtask
