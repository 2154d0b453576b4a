// Loader readiness around a power loss and a fabric reset, and the ports in the first cycle of a reset

  // Lengthens the next fab_clk cycle so that the edges after it fall on
  // edge_ns and whole periods away from it.
  task automatic place_fab_edge(input realtime edge_ns);
    real     nominal;
    realtime shift;
    nominal = fab_period_ns;
    @(posedge fab_clk);
    shift = edge_ns - $realtime;
    shift = shift - nominal * $floor(shift / nominal);
    fab_period_ns = nominal + shift;
    @(posedge fab_clk);
    fab_period_ns = nominal;
  endtask

  function automatic bit near(input realtime a, input realtime b);
    return a - b < 0.005 && b - a < 0.005;
  endfunction

  // loader at a fall of power good

  // A frame write is pushed at reg_clk edge R, and fab_pgood falls 0.9 ns
  // before the fab_clk edge at R - offset_ns, which samples it low (edge 1).
  // The write pointer reaches the loader two fab_clk edges after R, so the
  // first edge that may pop the frame is the third after R. That edge sees
  // synchronized power good at 1 only if the push came more than a cycle
  // before edge 1. A later push must leave the frame waiting in the buffer,
  // and the loader pops it once the tiles are ready again.
  task automatic pgood_fall_at_push(input realtime offset_ns, input int tile, input int index, input logic [31:0] data);
    logic [31:0] got [2];
    logic [31:0] expected;
    realtime     push_edge;
    realtime     fell;
    realtime     first_low_edge;
    bit          popped;
    string       what;

    clear_config_lost(ctrl_word(8'hff, 1'b1, 1'b0), 1'b1);
    read_expect(STATUS, status_word(16, LOADER_IDLE | TILES_READY | POWER_GOOD), "STATUS before a fall of power good");

    @(posedge reg_clk);
    push_edge = $realtime + 4.0 * reg_period_ns;
    place_fab_edge(push_edge - offset_ns);
    fork
      begin
        #(push_edge - 2.0 * reg_period_ns + 0.1 - $realtime);
        write_frame(tile, index, data);
      end
      begin
        #(push_edge - offset_ns - 0.9 - $realtime);
        fab_pgood = 1'b0;
        fell = $realtime;
        @(posedge fab_clk);
        first_low_edge = $realtime;
      end
    join

    what = $sformatf("frame pushed %0.2f ns after edge 1 of a fall of power good", offset_ns);
    if (!near(dut_reg.request_time, push_edge - reg_period_ns + 0.5) ||
        !near(model_reg.request_time, push_edge - reg_period_ns + 0.5))
      fail($sformatf("%s: the write was not requested for the reg_clk edge at %0.3f ns", what, push_edge));
    if (!near(first_low_edge, push_edge - offset_ns))
      fail($sformatf("%s: edge 1 came at %0.3f ns, not at %0.3f ns", what, first_low_edge, push_edge - offset_ns));

    popped   = offset_ns < -fab_period_ns;
    expected = popped ? status_word(16, LOADER_IDLE) : status_word(15, 32'd0);
    #(fell + 60.0 - $realtime);
    access2(1'b0, STATUS, 32'd0, got[0], got[1]);
    for (int side = 0; side < 2; side++)
      if (got[side] !== expected)
        fail($sformatf("%s: %s: STATUS reads %h with power good still low, expected %h", SIDE_NAME[side], what,
                       got[side], expected));
    if (got[0] !== got[1])
      fail($sformatf("dut: %s: STATUS reads %h, the model's %h", what, got[0], got[1]));
    $display("%0.1f ns: %s: STATUS %h, expected %h, since the frame %s", $realtime, what, got[0], expected,
             popped ? "goes before edge 3" : "waits for the tiles");

    fab_pgood = 1'b1;
    wait_status(LOADER_IDLE | TILES_READY | POWER_GOOD, LOADER_IDLE | TILES_READY | POWER_GOOD, 20,
                "tiles ready and loader idle after power good returned");
  endtask

  // Pushes swept across the fall of power good from one cycle and a third
  // before edge 1 to the same after it, each kept 0.09 ns or more from a
  // fab_clk edge. The last push, 0.13 ns after edge 1, is tile 1's word out
  // frame of the reflect kernels, and the streams then need it in tile 1.
  task automatic power_loss_loader();
    fab_pgood = 1'b1;
    wait_status(POWER_GOOD, POWER_GOOD, 10, "power good before the loader checks");
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(LOADER_IDLE | TILES_READY, LOADER_IDLE | TILES_READY, 40, "tiles ready before the loader checks");

    route(0, 1, 2, 3);
    clear_image();
    for (int k = 0; k < 4; k++)
      kernel_reflect(k);
    for (int step = 0; step < 12; step++)
      if (step != 6)
        pgood_fall_at_push(-1.25 + 0.23 * step, 1, 0, random32());
    pgood_fall_at_push(0.13, 1, 0, image[1][0]);
    dirty[1][0] = 1'b0;

    thresholds = '{3, 3, 3, 3};
    bring_up(8'hff, thresholds, 4'd0, 1'b0);
    start_traffic(200, 20, 0, 1'b1);
    drain(20000);
  endtask

  // loader at a fabric reset

  // Four frames for tile 1 wait while its clock is stopped. One CTRL write
  // then enables the tile and sets CTRL[0], and is applied at edge A. At
  // A+1 the tile reset is not yet asserted, so the oldest frame may go. From
  // A+2 it is, and the other three must wait for the release. The oldest is
  // a poison frame, written to the tile during its reset and so never
  // applied. The other three are tile 1's reflect kernel.
  task automatic fabric_reset_with_frames_waiting();
    logic [31:0] got [2];
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b1));
    route(0, 1, 2, 3);
    clear_image();
    for (int k = 0; k < 4; k++)
      kernel_reflect(k);
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(LOADER_IDLE | TILES_READY, LOADER_IDLE | TILES_READY, 40, "tiles ready before tile 1's clock stops");
    producers(IDLE);
    refuse_streams(1'b0);
    clear_config_lost(ctrl_word(8'hfd, 1'b0, 1'b0), 1'b1);

    write_frame(1, 25, poison_data(1));
    load_tile(1);
    read_expect(STATUS, status_word(12, TILES_READY | POWER_GOOD), "STATUS with four frames waiting for tile 1's clock");

    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b1));
    fab_cycles(40);
    access2(1'b0, STATUS, 32'd0, got[0], got[1]);
    for (int side = 0; side < 2; side++)
      if (got[side] !== status_word(13, POWER_GOOD))
        fail($sformatf("%s: STATUS reads %h after tile 1 was enabled together with CTRL[0], expected %h", SIDE_NAME[side],
                       got[side], status_word(13, POWER_GOOD)));
    if (got[0] !== got[1])
      fail($sformatf("dut: STATUS reads %h after tile 1 was enabled together with CTRL[0], the model's %h", got[0], got[1]));

    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(LOADER_IDLE | TILES_READY, LOADER_IDLE | TILES_READY, 40, "loader idle after the release");
    read_expect(STATUS, status_word(16, LOADER_IDLE | TILES_READY | POWER_GOOD), "STATUS after the waiting frames went out");
    thresholds = '{3, 3, 3, 3};
    bring_up(8'hff, thresholds, 4'd0, 1'b0);
    start_traffic(200, 20, 0, 1'b1);
    drain(20000);
  endtask

  // ports in the first cycle of a reset

  // reg_rst_n falls 0.5 ns before reg_clk edge S, and the access is raised
  // after S, so that its edge 0 is S+1, the edge at which the synchronizer's
  // output is asserted. A STATUS read or an ERROR write would complete
  // there, but reg_ack and reg_rdata must read 0 in the cycle after S+1,
  // and the requester gives the access up.
  task automatic resets_first_cycle_port();
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] ignored [2];
      logic        ack_seen [2];
      logic [31:0] rdata_seen [2];
      realtime     first_edge;
      bit          write;
      logic [15:0] address;
      string       what;
      write   = trial == 1;
      address = write ? ERROR : STATUS;
      what    = write ? "ERROR write" : "STATUS read";

      fork
        dut_reg.idle_cycles(1);
        model_reg.idle_cycles(1);
      join
      #(reg_period_ns - 1.0);
      reg_rst_n  = 1'b0;
      first_edge = $realtime + 0.5 + reg_period_ns;
      abandon_allowed = 1'b1;
      fork
        access2(write, address, 32'h3, ignored[0], ignored[1]);
        begin
          #(first_edge + reg_period_ns / 2.0 - $realtime);
          ack_seen   = '{dut_ack, model_ack};
          rdata_seen = '{dut_rdata, model_rdata};
        end
        begin
          #(random_real(RESET_MIN_NS + 1.0, 60.0));
          reg_rst_n = 1'b1;
        end
      join
      abandon_allowed = 1'b0;

      if (!near(dut_reg.request_time, first_edge - reg_period_ns + 0.5) ||
          !near(model_reg.request_time, first_edge - reg_period_ns + 0.5))
        fail($sformatf("%s at the port's reset: edge 0 is not the edge at %0.3f ns", what, first_edge));
      for (int side = 0; side < 2; side++) begin
        if (ack_seen[side] !== 1'b0 || rdata_seen[side] !== 32'd0)
          fail($sformatf("%s: %s at the edge that asserts the port's reset: reg_ack %b, reg_rdata %h in the cycle after it",
                         SIDE_NAME[side], what, ack_seen[side], rdata_seen[side]));
        if (!last_abandoned[side])
          fail($sformatf("%s: %s at the edge that asserts the port's reset completed after %0d reg_clk cycles",
                         SIDE_NAME[side], what, last_latency[side]));
        error_expect[side] = '0;
      end
      if (ack_seen[0] !== ack_seen[1] || rdata_seen[0] !== rdata_seen[1])
        fail($sformatf("dut: %s at the edge that asserts the port's reset: reg_ack %b, reg_rdata %h, the model's %b, %h",
                       what, ack_seen[0], rdata_seen[0], ack_seen[1], rdata_seen[1]));

      first_access_after_reg_reset();
      check_error($sformatf("after a %s at the port's reset", what));
    end
  endtask

  // A kernel reflects every stream. Each out unit holds two words that the
  // outside has not taken, and the in units have room. fab_rst_n falls
  // 0.45 ns before fab_clk edge S, the synchronizer's output is asserted
  // from S+1, and the units are cleared at S+2. In the cycle from S+1 to
  // S+2 every ready and valid must be 0, so neither the word offered on
  // each stream in nor the stream_out ready raised in that cycle makes a
  // transfer.
  task automatic resets_first_cycle_streams();
    logic [3:0] ready_before [2];
    logic [3:0] valid_before [2];
    logic [3:0] ready_first  [2];
    logic [3:0] valid_first  [2];
    int         accepted_before [2][4];

    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b1));
    route(0, 1, 2, 3);
    clear_image();
    for (int k = 0; k < 4; k++)
      kernel_reflect(k);
    thresholds = '{3, 3, 3, 3};
    bring_up(8'hff, thresholds, 4'd0, 1'b0);
    start_traffic(2, 0, 0, 1'b0);
    fab_cycles(40);
    producers(IDLE);
    for (int k = 0; k < 4; k++) begin
      accepted_before[0][k] = dut_streams.accepted[k].size();
      accepted_before[1][k] = model_streams.accepted[k].size();
    end

    @(posedge fab_clk);
    #(fab_period_ns - 0.45);
    clamp_known = 1'b0;
    fab_rst_n   = 1'b0;
    fork
      begin
        #(random_real(RESET_MIN_NS + 1.0, 60.0));
        fab_rst_n = 1'b1;
      end
      begin
        @(posedge fab_clk);
        #(fab_high_ns);
        ready_before = '{dut_in_ready, model_in_ready};
        valid_before = '{dut_out_valid, model_out_valid};
        @(posedge fab_clk);
        #(0.2);
        for (int k = 0; k < 4; k++) begin
          dut_streams.in_data[k]    = 32'hc0de0000 | 32'(k);
          dut_streams.in_valid[k]   = 1'b1;
          dut_streams.out_ready[k]  = 1'b1;
          model_streams.in_data[k]  = 32'hc0de0000 | 32'(k);
          model_streams.in_valid[k] = 1'b1;
          model_streams.out_ready[k] = 1'b1;
        end
        #(fab_high_ns - 0.2);
        ready_first = '{dut_in_ready, model_in_ready};
        valid_first = '{dut_out_valid, model_out_valid};
      end
    join

    for (int side = 0; side < 2; side++) begin
      if (ready_before[side] !== 4'hf || valid_before[side] !== 4'hf)
        fail($sformatf("%s: before the fab_clk reset stream_in ready reads %b and stream_out valid %b, expected 1111 and 1111",
                       SIDE_NAME[side], ready_before[side], valid_before[side]));
      if (ready_first[side] !== 4'h0 || valid_first[side] !== 4'h0)
        fail($sformatf("%s: in the first cycle of the fab_clk reset stream_in ready reads %b and stream_out valid %b, expected 0000 and 0000",
                       SIDE_NAME[side], ready_first[side], valid_first[side]));
    end
    if (ready_first[0] !== ready_first[1] || valid_first[0] !== valid_first[1])
      fail($sformatf("dut: in the first cycle of the fab_clk reset stream_in ready reads %b and stream_out valid %b, the model's %b and %b",
                     ready_first[0], valid_first[0], ready_first[1], valid_first[1]));
    for (int k = 0; k < 4; k++) begin
      if (dut_streams.accepted[k].size() != accepted_before[0][k] || model_streams.accepted[k].size() != accepted_before[1][k])
        fail($sformatf("stream_in%0d took %0d and %0d words in the fab_clk reset, the word offered in its first cycle included",
                       k, dut_streams.accepted[k].size() - accepted_before[0][k],
                       model_streams.accepted[k].size() - accepted_before[1][k]));
      if (dut_streams.delivered[k] != 0 || model_streams.delivered[k] != 0)
        fail($sformatf("stream_out%0d gave %0d and %0d words, though the outside was ready only in the first cycle of the fab_clk reset",
                       k, dut_streams.delivered[k], model_streams.delivered[k]));
    end

    refuse_streams(1'b1);
    for (int side = 0; side < 2; side++)
      reset_shadow(side);
    wait_status(FAB_RESET, 32'd0, 10, "fab_clk domain out of reset after its first cycle was checked");
    close_epoch(1'b1);
    check_error("after the first cycles of the resets");
  endtask
