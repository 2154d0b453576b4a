// Access timing of the register port at its edges

  // A frame write that waits for the frame buffer's reset handshake, with
  // fab_rst_n released so that the buffer's room reaches the port around
  // the give-up. The port tries to push at every edge up to and including
  // edge 64 after the one that took the request, and sets ERROR[0] only
  // for a write that it did not push. The first trial measures how many
  // edges after the release the push comes; the others aim the push at
  // edges 63, 64 and 65 from several clock phases until each was seen.
  task automatic frames_give_up_edge();
    logic [31:0] got [2];
    logic [31:0] status [2];
    logic [31:0] error [2];
    int          release_edge;
    int          push_delay;
    int          target;
    int          pushed_at;
    int          taken [2];
    realtime     phase;
    bit          seen [3];
    seen = '{1'b0, 1'b0, 1'b0};
    push_delay = -1;
    target = 63;
    for (int trial = 0; trial < 16 && !(seen[0] && seen[1] && seen[2]); trial++) begin
      release_edge = push_delay < 0 ? 20 : target - push_delay;
      phase = (0.1 + 0.27 * (trial % 4)) * reg_period_ns;

      clamp_known = 1'b0;
      fab_rst_n   = 1'b0;
      wait_status(FAB_RESET, FAB_RESET, 10, "fab_clk domain in reset before a waiting frame");
      for (int side = 0; side < 2; side++)
        reset_shadow(side);

      latency_exact = 1'b0;
      fork
        access2(1'b1, frame_address(random_range(0, 7), random_range(0, 37), 1'b0), random32(), got[0], got[1]);
        begin
          wait (dut_req);
          repeat (release_edge + 1) @(posedge reg_clk);
          #(phase);
          fab_rst_n = 1'b1;
        end
      join
      latency_exact = 1'b1;
      taken = last_latency;

      access2(1'b0, STATUS, 32'd0, status[0], status[1]);
      access2(1'b0, ERROR, 32'd0, error[0], error[1]);
      for (int side = 0; side < 2; side++) begin
        bit pushed;
        bit rejected;
        pushed   = status[side][12:8] == 5'd15;
        rejected = error[side][0];
        if (status[side][12:8] != 5'd15 && status[side][12:8] != 5'd16)
          fail($sformatf("%s: %0d free frame buffer entries after one waiting frame", SIDE_NAME[side], status[side][12:8]));
        else if (taken[side] > REJECT_CYCLES + 1)
          fail($sformatf("%s: waiting frame acknowledged at edge %0d after its request was taken, after edge %0d",
                         SIDE_NAME[side], taken[side] - 1, REJECT_CYCLES));
        else if (pushed && rejected)
          fail($sformatf("%s: frame pushed at edge %0d after its request was taken also set ERROR[0]",
                         SIDE_NAME[side], taken[side] - 1));
        else if (!pushed && !rejected)
          fail($sformatf("%s: frame acknowledged at edge %0d was neither pushed nor flagged in ERROR[0]",
                         SIDE_NAME[side], taken[side] - 1));
        else if (rejected && taken[side] != REJECT_CYCLES + 1)
          fail($sformatf("%s: frame given up at edge %0d after its request was taken, expected edge %0d",
                         SIDE_NAME[side], taken[side] - 1, REJECT_CYCLES));
      end

      if (error[0] != 32'd0)
        check_idle_fields_kept(error);

      pushed_at = status[0][12:8] == 5'd15 ? taken[0] - 1 : REJECT_CYCLES + 1;
      if (push_delay < 0) begin
        push_delay = pushed_at - release_edge;
        if (pushed_at > 40)
          fail($sformatf("dut: frame pushed at edge %0d after a release at edge %0d", pushed_at, release_edge));
      end
      if (pushed_at >= 63 && pushed_at <= 65)
        seen[pushed_at - 63] = 1'b1;
      $display("%0.1f ns: fab_rst_n released %0.2f ns after edge %0d, frame %s at edge %0d", $realtime, phase,
               release_edge, pushed_at > REJECT_CYCLES ? "given up" : "pushed", pushed_at > REJECT_CYCLES ? REJECT_CYCLES : pushed_at);
      target = !seen[1] ? 64 : (!seen[0] ? 63 : 65);

      write2(ERROR, 32'h3);
      for (int side = 0; side < 2; side++)
        error_expect[side] = '0;
    end
    if (!seen[0])
      fail("no waiting frame was pushed at edge 63 after its request was taken");
    if (!seen[1])
      fail("no waiting frame was pushed at edge 64 after its request was taken");
    if (!seen[2])
      fail("no waiting frame was given up on at edge 64 with the buffer's room one edge late");

    // drop the frame left in the buffer
    pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    for (int side = 0; side < 2; side++)
      reset_shadow(side);
    wait_status(FAB_RESET, 32'd0, 10, "fab_clk domain out of reset after the waiting frames");
    read_expect(STATUS, status_word(16, LOADER_IDLE | POWER_GOOD), "STATUS after the waiting frames");
  endtask

  // A fab_clk reset of the minimum length asserted while a bridged access is
  // in flight, swept across the take of the request. The access completes
  // if reg_clk sampled the acknowledge before the reset cleared it, and is
  // given up otherwise, so the design must end each one at the model's edge
  // with the model's read data and ERROR[1]. The model's take tells which
  // trials fell between the take and the acknowledge's crossing.
  bit model_took;

  always @(posedge fab_clk)
    if (model.ctl_take)
      model_took = 1'b1;

  task automatic bridge_reset_after_take();
    logic [31:0] got [2];
    logic [31:0] error [2];
    int          given_up_after_take [2];
    given_up_after_take = '{0, 0};
    for (int trial = 0; trial < 16; trial++) begin
      bit      write;
      realtime offset;
      write  = trial % 2;
      offset = 0.2 * trial;
      wait_status(FAB_RESET, 32'd0, 10, "fab_clk domain out of reset before a reset at the take");
      model_took = 1'b0;
      fork
        access2(write, write ? JOIN : THRESH, 32'(random_range(1, 15)), got[0], got[1]);
        begin
          wait (dut_req);
          repeat (2) @(posedge reg_clk);
          #(offset);
          clamp_known = 1'b0;
          fab_rst_n   = 1'b0;
          #(RESET_MIN_NS);
          fab_rst_n = 1'b1;
        end
      join
      for (int side = 0; side < 2; side++)
        reset_shadow(side);
      access2(1'b0, ERROR, 32'd0, error[0], error[1]);
      if (!write && got[0] !== got[1])
        fail($sformatf("read of THRESH0 with fab_rst_n falling %0.1f ns after the request rose returned %h, the model's %h",
                       offset, got[0], got[1]));
      if (error[0] !== error[1])
        fail($sformatf("%s with fab_rst_n falling %0.1f ns after the request rose left ERROR at %h, the model's %h",
                       write ? "JOIN write" : "THRESH0 read", offset, error[0], error[1]));
      if (model_took && (write ? error[1][1] : got[1] == 32'd0))
        given_up_after_take[write]++;
      write2(ERROR, 32'h3);
      for (int side = 0; side < 2; side++)
        error_expect[side] = '0;
    end
    $display("%0.1f ns: resets at the take gave up %0d reads and %0d writes that had been taken",
             $realtime, given_up_after_take[0], given_up_after_take[1]);
    if (given_up_after_take[0] == 0 || given_up_after_take[1] == 0)
      fail("no read and write were given up between the take and the acknowledge's crossing");
    wait_status(FAB_RESET, 32'd0, 10, "fab_clk domain out of reset after the resets at the take");
  endtask

  // Every north-row tile gated at once under traffic. Each stream's kernel
  // passes its own north tile, and a gated tile holds its out registers, so
  // no stream may give a word.
  task automatic frames_north_tiles_gated();
    fab_cycles(100);
    write_control(CTRL, ctrl_word(8'hf0, 1'b0, 1'b0));
    start_traffic(300, 20, 70, 1'b1);
    fab_cycles(600);
    for (int k = 0; k < 4; k++)
      if (dut_streams.delivered[k] != 0 || model_streams.delivered[k] != 0)
        fail($sformatf("stream %0d gave %0d and %0d words with every north-row tile gated", k,
                       dut_streams.delivered[k], model_streams.delivered[k]));
    close_epoch(1'b1);
    producers(IDLE);
  endtask

  // While reg_req is low the fields are free, so a write of ones to ERROR
  // presented there for several cycles must leave its flags as they are.
  task automatic check_idle_fields_kept(input logic [31:0] expected [2]);
    logic [31:0] got [2];
    repeat (12) begin
      @(posedge reg_clk);
      #(1.0);
      if (!dut_req) begin
        dut_reg.we    = 1'b1;
        dut_reg.addr  = ERROR;
        dut_reg.wdata = 32'hffffffff;
      end
      if (!model_req) begin
        model_reg.we    = 1'b1;
        model_reg.addr  = ERROR;
        model_reg.wdata = 32'hffffffff;
      end
    end
    access2(1'b0, ERROR, 32'd0, got[0], got[1]);
    for (int side = 0; side < 2; side++)
      if (got[side] !== expected[side])
        fail($sformatf("%s: ERROR reads %h after a write to it was presented without reg_req, expected %h",
                       SIDE_NAME[side], got[side], expected[side]));
  endtask
