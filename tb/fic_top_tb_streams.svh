// Stream unit and clamp checks at the edge stream pins

  // stream_out data while valid is 0

  // The head register keeps the word it held when the unit empties, except
  // that the last pop loads the word on the tile's word out track 0 as the
  // clamp passes it. With a kernel that only passes the stream words along,
  // that is the word just given, or 0 while the clamps are closed. The model
  // keeps its own storage there, so only the design is held to this.
  bit          held_watch = 1'b0;
  bit          held_clamped = 1'b0;
  bit          held_seen [4];
  logic [31:0] held_word [4];

  always @(posedge fab_clk)
    if (checking && held_watch)
      for (int k = 0; k < 4; k++) begin
        if (dut_out_valid[k] === 1'b0 && held_seen[k] && dut_out_data[k] !== held_word[k])
          fail($sformatf("stream_out%0d_data reads %h while valid is 0, expected %h", k, dut_out_data[k], held_word[k]));
        if (dut_out_valid[k] === 1'b1 && dut_out_ready[k]) begin
          held_seen[k] = 1'b1;
          held_word[k] = held_clamped ? 32'd0 : dut_out_data[k];
        end
      end

  task automatic check_out_data_cleared(input int cycles, input string what);
    repeat (cycles) begin
      @(posedge fab_clk);
      for (int k = 0; k < 4; k++)
        if (dut_out_valid[k] !== 1'b0 || dut_out_data[k] !== 32'd0)
          fail($sformatf("%s: stream_out%0d valid %b data %h, expected 0 until the first word", what, k,
                         dut_out_valid[k], dut_out_data[k]));
    end
  endtask

  // one word on every stream in, offered until taken, on one side
  task automatic side_offer(input int side, input logic [31:0] word);
    bit done [4];
    done = '{0, 0, 0, 0};
    @(posedge fab_clk);
    while (!(done[0] && done[1] && done[2] && done[3])) begin
      #0.2;
      for (int k = 0; k < 4; k++)
        if (!done[k]) begin
          if (side == 0) begin
            dut_streams.in_data[k]  = word;
            dut_streams.in_valid[k] = 1'b1;
          end else begin
            model_streams.in_data[k]  = word;
            model_streams.in_valid[k] = 1'b1;
          end
        end
      @(posedge fab_clk);
      for (int k = 0; k < 4; k++)
        if ((side == 0 ? dut_in_ready[k] : model_in_ready[k]) === 1'b1)
          done[k] = 1'b1;
    end
  endtask

  task automatic offer_word(input logic [31:0] word);
    fork
      side_offer(0, word);
      side_offer(1, word);
    join
  endtask

  task automatic wait_out_valid(input string what);
    for (int i = 0; i < 40; i++) begin
      @(posedge fab_clk);
      if (dut_out_valid === 4'hf && model_out_valid === 4'hf)
        return;
    end
    fail($sformatf("%s: stream_out valid %b, model %b, after 40 cycles", what, dut_out_valid, model_out_valid));
  endtask

  task automatic streams_out_data_after_reset();
    check_out_data_cleared(20, "after fab_rst_n");
  endtask

  // Reflect kernels on every stream. The out units are stalled until every
  // unit is full and every in unit holds two words, then all four are
  // released in the same cycle. The units are alike, so each stream must
  // take exactly as many words as the others in the cycles after.
  task automatic streams_hold_and_release();
    int taken [2][4];
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b1));
    route(0, 1, 2, 3);
    clear_image();
    for (int k = 0; k < 4; k++)
      kernel_reflect(k);
    thresholds = '{3, 3, 3, 3};
    bring_up(8'hff, thresholds, 4'd0, 1'b0);
    for (int k = 0; k < 4; k++)
      held_seen[k] = 1'b0;
    held_clamped = 1'b0;
    held_watch   = 1'b1;

    start_traffic(120, 0, 0, 1'b0);
    fab_cycles(60);
    if (dut_in_ready !== 4'h0 || model_in_ready !== 4'h0)
      fail($sformatf("stream_in ready %b, model %b, with every stream stalled", dut_in_ready, model_in_ready));
    consumers(100, 1'b0);
    fab_cycles(40);
    for (int k = 0; k < 4; k++) begin
      taken[0][k] = dut_streams.accepted[k].size();
      taken[1][k] = model_streams.accepted[k].size();
    end
    for (int side = 0; side < 2; side++)
      for (int k = 1; k < 4; k++)
        if (taken[side][k] != taken[side][0])
          fail($sformatf("%s: after the stall, stream %0d took %0d words where stream 0 took %0d", SIDE_NAME[side], k,
                         taken[side][k], taken[side][0]));
    drain(3000);
    fab_cycles(10);

    // The last word on the track is all ones. Given with the clamps open, the
    // data reads it once the unit empties. Given after the clamps close, the
    // last pop loads the clamped track, which must read 0.
    dut_streams.start_epoch(0);
    model_streams.start_epoch(0);
    offer_word(32'hffffffff);
    fab_cycles(20);
    stall_consumers(4'hf);
    offer_word(32'hffffffff);
    wait_out_valid("all-ones word held");
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    held_clamped = 1'b1;
    fab_cycles(4);
    consumers(100, 1'b0);
    drain(200);
    fab_cycles(20);
    held_watch   = 1'b0;
    held_clamped = 1'b0;
  endtask

  // N-side loopback of tile 0: the stream word leaves on word out track 2
  // and comes back on word in track 2 before it goes to stream out 0, with
  // valid along control track 2 and ready straight back on track 1.
  function automatic void kernel_north_loop(input int k, input int track);
    word_out(k, N, track, 4);
    word_select(k, 2, word_code(N, track));
    word_out(k, N, 0, 5);
    ctl_out(k, N, 2, 6);
    lut_table(k, 2, 16'haaaa);
    ctl_out(k, N, 0, 6);
    lut_table(k, 0, 16'hf0f0);
    ctl_out(k, N, 1, 6);
    lut_table(k, 1, 16'hcccc);
  endfunction

  task automatic links_north_loopback();
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b1));
    clear_image();
    route(0, NONE, NONE, NONE);
    kernel_north_loop(0, 2);
    write_control(CTRL, ctrl_word(8'hff, 1'b1, 1'b0));
    wait_status(TILES_READY, TILES_READY, 40, "tiles ready before the loopback kernel");
    load_image();
    wait_status(LOADER_IDLE, LOADER_IDLE, 60, "loader idle after the loopback kernel");
    producers(IDLE);
    refuse_streams(1'b0);
    write_control(CTRL, ctrl_word(8'hff, 1'b0, 1'b0));
    start_traffic(100, 20, 100, 1'b0);
    for (int k = 1; k < 4; k++) begin
      dut_streams.producer_mode[k]   = IDLE;
      model_streams.producer_mode[k] = IDLE;
    end
    drain(2000);
  endtask
