// Address aliases, the frame buffer across resets, and the loader at the tile release

  // address aliases

  // Each address bit from first_bit to last_bit set alone on each offset of
  // the named registers. CTRL and ERROR must hold non-zero values, so that a
  // read that decodes as one of them shows it. The runs share bits 3 to 14.
  task automatic check_address_aliases(input int first_bit, input int last_bit);
    for (int side = 0; side < 2; side++)
      if (error_expect[side] == 2'd0 || shadow[side][CTRL] == 32'd0)
        fail($sformatf("%s: address aliases: ERROR %h and CTRL %h must both be non-zero", SIDE_NAME[side],
                       error_expect[side], shadow[side][CTRL]));
    for (int address_bit = first_bit; address_bit <= last_bit; address_bit++)
      for (int offset = 0; offset < 8; offset++) begin
        logic [15:0] address;
        address = (16'd1 << address_bit) | 16'(offset);
        read_expect(address, 32'd0, "alias of a named register");
        write2(address, 32'hffffffff);
      end
    check_controls("after writes to aliases of the named registers");
    check_error("after writes to aliases of the named registers");
  endtask

  // frame write across reg_rst_n

  // The write is raised in the cycle before the first reg_clk edge at which
  // the port is in reset, and held for two edges until the requester gives
  // it up. The frame must never reach tile 6, which is enabled and ready, and
  // the kernel that test_resets loads next into tile 6 relies on its frame 25
  // reading zero.
  task automatic frame_write_at_reg_reset();
    realtime fell;
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(TILES_READY | LOADER_IDLE, TILES_READY | LOADER_IDLE, 20, "tiles ready before reg_rst_n");

    // The synchronizer samples the pin low at the next two edges, so the
    // registers are reset from the third.
    fork
      dut_reg.idle_cycles(1);
      model_reg.idle_cycles(1);
    join
    #(0.5);
    reg_rst_n = 1'b0;
    fell = $realtime;
    fork
      dut_reg.idle_cycles(2);
      model_reg.idle_cycles(2);
    join
    abandon_allowed = 1'b1;
    write_frame(6, 25, poison_data(6));
    abandon_allowed = 1'b0;
    for (int side = 0; side < 2; side++)
      if (!last_abandoned[side])
        fail($sformatf("%s: frame write raised at reg_rst_n was acknowledged", SIDE_NAME[side]));
    #(fell + random_real(RESET_MIN_NS + 1.0, 60.0) - $realtime);
    reg_rst_n = 1'b1;

    first_access_after_reg_reset();
    for (int side = 0; side < 2; side++)
      error_expect[side] = '0;
    check_error("after a frame write raised at reg_rst_n");
    read_expect(STATUS, status_word(16, LOADER_IDLE | TILES_READY | POWER_GOOD), "STATUS after a frame write raised at reg_rst_n");
  endtask

  // loader at the tile release after power good

  // Counting the first fab_clk edge after the rise of fab_pgood as edge 1,
  // the synchronizer's output rises at edge 2, the tile reset ends at edge 18,
  // tiles ready rises at edge 26 and the loader's first pop is at edge 27.
  localparam int FIRST_POP_EDGE = 27;

  // Raises fab_pgood half a cycle after a fab_clk edge chosen so that the
  // first reg_clk edge after edge count lands between low_ns and high_ns
  // after it, and returns the time of that reg_clk edge.
  task automatic raise_power_good(input int count, input real low_ns, input real high_ns, output realtime reg_edge);
    realtime reference;
    @(posedge reg_clk);
    reference = $realtime;
    for (int i = 0; i < 20; i++) begin
      realtime target;
      real     gap;
      @(posedge fab_clk);
      target = $realtime + count * fab_period_ns;
      gap = reg_period_ns - ((target - reference) - reg_period_ns * $floor((target - reference) / reg_period_ns));
      if (gap >= low_ns && gap <= high_ns) begin
        #(fab_period_ns / 2.0);
        fab_pgood = 1'b1;
        reg_edge = target + gap;
        return;
      end
    end
    fail("no fab_clk edge gave the wanted reg_clk offset");
    fab_pgood = 1'b1;
    reg_edge = $realtime;
  endtask

  task automatic power_down_with_frames();
    fab_cycles(random_range(5, 20));
    #(random_real(0.1, fab_period_ns - 0.1));
    fab_pgood = 1'b0;
    wait_status(POWER_GOOD | TILES_READY, 32'd0, 10, "power good low before the frames");
    for (int i = 0; i < 16; i++)
      write_frame(i % 8, 37, random32());
    read_expect(STATUS, status_word(0, BUFFER_FULL), "STATUS with sixteen frames waiting for power good");
  endtask

  // Sixteen frames wait for power good and go out at edges 27 to 42. The
  // loader stays busy for the two edges after the last pop, and a STATUS read
  // that samples at a reg_clk edge within them must find the buffer empty and
  // the loader not idle.
  task automatic loader_busy_after_release();
    logic [31:0] got [2];
    realtime     sample_edge;
    power_down_with_frames();
    raise_power_good(FIRST_POP_EDGE + 15, 0.3, 1.5, sample_edge);
    #(sample_edge + 0.1 - $realtime);
    access2(1'b0, STATUS, 32'd0, got[0], got[1]);
    for (int side = 0; side < 2; side++)
      if (got[side] !== status_word(16, TILES_READY | POWER_GOOD))
        fail($sformatf("%s: STATUS sampled just after the last of sixteen pops reads %h, expected %h", SIDE_NAME[side],
                       got[side], status_word(16, TILES_READY | POWER_GOOD)));
    wait_status(LOADER_IDLE | TILES_READY, LOADER_IDLE | TILES_READY, 10, "loader idle after the release");
    read_expect(STATUS, status_word(16, LOADER_IDLE | TILES_READY | POWER_GOOD), "STATUS after the frames went out");
  endtask

  // fab_rst_n is synchronized at the edge of the first pop, so no frame may
  // leave the full buffer. A seventeenth write, waiting for room, is then
  // pushed once the handshake has emptied the buffer, and waits for the
  // tiles, which the domain reset holds through CTRL[0].
  task automatic fabric_reset_at_release();
    realtime ignored;
    power_down_with_frames();

    // When the waiting write completes depends on the handshake's crossings,
    // which the model does not follow edge for edge.
    latency_exact = 1'b0;
    fork
      write_frame(0, 37, random32());
      begin
        wait (dut_req && model_req);
        raise_power_good(0, 0.0, reg_period_ns, ignored);
        repeat (FIRST_POP_EDGE - 3) @(posedge fab_clk);
        #(fab_period_ns / 2.0);
        clamp_known = 1'b0;
        fab_rst_n   = 1'b0;
        #(random_real(RESET_MIN_NS + 1.0, 60.0));
        fab_rst_n = 1'b1;
      end
    join
    latency_exact = 1'b1;

    for (int side = 0; side < 2; side++)
      reset_shadow(side);
    wait_status(FAB_RESET, 32'd0, 10, "fab_clk domain out of reset");
    read_expect(STATUS, status_word(15, POWER_GOOD), "STATUS with the write that waited through fab_rst_n");
    check_error("after the write that waited through fab_rst_n");
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(LOADER_IDLE | TILES_READY, LOADER_IDLE | TILES_READY, 40, "loader idle after the waiting frame");
  endtask

  task automatic check_release_loading();
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(TILES_READY | LOADER_IDLE, TILES_READY | LOADER_IDLE, 20, "tiles ready before the release checks");
    loader_busy_after_release();
    fabric_reset_at_release();
  endtask
