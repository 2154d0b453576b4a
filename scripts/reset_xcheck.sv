`timescale 1ns/1ps

// Four-state reset check of the tile
module reset_xcheck_tile;

  parameter int WORD_TRACKS = 4;

  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int ACTING_EDGE = 3;
  localparam int RELEASED_CYCLES = 32;
  localparam int REPORTED_ERRORS = 10;

  localparam string SIDE_NAME [4] = '{"n", "e", "s", "w"};

  logic fab_clk = 1'b0;
  logic fab_rst_n;
  logic cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  logic [32*WORD_TRACKS-1:0] word_in [4];
  logic [31:0] nib_in [4];
  logic [31:0] ctl_in [4];
  wire  [32*WORD_TRACKS-1:0] word_out [4];
  wire  [31:0] nib_out [4];
  wire  [31:0] ctl_out [4];

  fic_tile dut (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .n_word_in  (word_in[0]),  .e_word_in  (word_in[1]),  .s_word_in  (word_in[2]),  .w_word_in  (word_in[3]),
    .n_word_out (word_out[0]), .e_word_out (word_out[1]), .s_word_out (word_out[2]), .w_word_out (word_out[3]),
    .n_nib_in   (nib_in[0]),   .e_nib_in   (nib_in[1]),   .s_nib_in   (nib_in[2]),   .w_nib_in   (nib_in[3]),
    .n_nib_out  (nib_out[0]),  .e_nib_out  (nib_out[1]),  .s_nib_out  (nib_out[2]),  .w_nib_out  (nib_out[3]),
    .n_ctl_in   (ctl_in[0]),   .e_ctl_in   (ctl_in[1]),   .s_ctl_in   (ctl_in[2]),   .w_ctl_in   (ctl_in[3]),
    .n_ctl_out  (ctl_out[0]),  .e_ctl_out  (ctl_out[1]),  .s_ctl_out  (ctl_out[2]),  .w_ctl_out  (ctl_out[3])
  );

  // fab_clk at 1.1 GHz
  always #0.4545 fab_clk = ~fab_clk;

  int checked_cycles;
  int unknown_bits;

  task automatic set_tracks(logic known);
    for (int side = 0; side < 4; side++) begin
      for (int bit_index = 0; bit_index < 32*WORD_TRACKS; bit_index++) word_in[side][bit_index] = known ? 1'($urandom_range(1)) : 1'bx;
      for (int bit_index = 0; bit_index < 32; bit_index++) nib_in[side][bit_index] = known ? 1'($urandom_range(1)) : 1'bx;
      for (int bit_index = 0; bit_index < 32; bit_index++) ctl_in[side][bit_index] = known ? 1'($urandom_range(1)) : 1'bx;
    end
    scan_in = known ? 4'($urandom) : 'x;
  endtask

  task automatic report(string name, int bit_index, string phase);
    if (unknown_bits < REPORTED_ERRORS) begin
      $display("RESET X ERROR: %s[%0d] is unknown %s", name, bit_index, phase);
    end
    unknown_bits++;
  endtask

  task automatic check_outputs(string phase);
    checked_cycles++;
    for (int side = 0; side < 4; side++) begin
      for (int bit_index = 0; bit_index < 32*WORD_TRACKS; bit_index++) if ($isunknown(word_out[side][bit_index])) report({SIDE_NAME[side], "_word_out"}, bit_index, phase);
      for (int bit_index = 0; bit_index < 32; bit_index++) if ($isunknown(nib_out[side][bit_index])) report({SIDE_NAME[side], "_nib_out"}, bit_index, phase);
      for (int bit_index = 0; bit_index < 32; bit_index++) if ($isunknown(ctl_out[side][bit_index])) report({SIDE_NAME[side], "_ctl_out"}, bit_index, phase);
    end
  endtask

  initial begin
    fab_rst_n = 1'bx;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_data = 'x;
    set_tracks(1'b0);
    repeat (UNKNOWN_CYCLES) @(negedge fab_clk);

    // reset with random traffic and frame writes, checked from the acting edge on
    fab_rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      if (cycle >= ACTING_EDGE) begin
        check_outputs($sformatf("%0d edges into the reset", cycle));
      end
      cfg_we = 1'($urandom_range(1));
      cfg_addr = 6'($urandom);
      cfg_data = $urandom;
      set_tracks(1'b1);
      @(negedge fab_clk);
    end

    // released with no frame written
    fab_rst_n = 1'b1;
    cfg_we = 1'b0;
    for (int cycle = 0; cycle < RELEASED_CYCLES; cycle++) begin
      check_outputs($sformatf("%0d edges after the release", cycle));
      cfg_addr = 6'($urandom);
      cfg_data = $urandom;
      set_tracks(1'b1);
      @(negedge fab_clk);
    end

    if (unknown_bits == 0) begin
      $display("RESET X CHECK PASS: no out track unknown in %0d cycles from the reset's acting edge", checked_cycles);
    end else begin
      $error("RESET X CHECK FAIL: %0d unknown output bits in %0d cycles", unknown_bits, checked_cycles);
    end
    $finish;
  end

endmodule

// Four-state reset check of the region
module reset_xcheck_top;

  localparam realtime UNKNOWN_TIME = 10ns;
  localparam realtime RESET_TIME = 40ns;
  localparam realtime RELEASED_TIME = 400ns;
  localparam int REPORTED_ERRORS = 10;

  logic fab_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic fab_rst_n;
  logic bus_rst_n;
  logic reg_rst_n;
  logic fab_pgood;

  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic [31:0] stream_in_data [4];
  logic [3:0] stream_in_valid;
  wire [3:0] stream_in_ready;
  wire [31:0] stream_out_data [4];
  wire [3:0] stream_out_valid;
  logic [3:0] stream_out_ready;

  logic [287:0] bus_in;
  wire [287:0] bus_out;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  fic_top dut (
    .fab_clk           (fab_clk),
    .bus_clk           (bus_clk),
    .reg_clk           (reg_clk),
    .fab_rst_n         (fab_rst_n),
    .bus_rst_n         (bus_rst_n),
    .reg_rst_n         (reg_rst_n),
    .fab_pgood         (fab_pgood),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .stream_in0_data   (stream_in_data[0]), .stream_in0_valid (stream_in_valid[0]), .stream_in0_ready (stream_in_ready[0]),
    .stream_in1_data   (stream_in_data[1]), .stream_in1_valid (stream_in_valid[1]), .stream_in1_ready (stream_in_ready[1]),
    .stream_in2_data   (stream_in_data[2]), .stream_in2_valid (stream_in_valid[2]), .stream_in2_ready (stream_in_ready[2]),
    .stream_in3_data   (stream_in_data[3]), .stream_in3_valid (stream_in_valid[3]), .stream_in3_ready (stream_in_ready[3]),
    .stream_out0_data  (stream_out_data[0]), .stream_out0_valid (stream_out_valid[0]), .stream_out0_ready (stream_out_ready[0]),
    .stream_out1_data  (stream_out_data[1]), .stream_out1_valid (stream_out_valid[1]), .stream_out1_ready (stream_out_ready[1]),
    .stream_out2_data  (stream_out_data[2]), .stream_out2_valid (stream_out_valid[2]), .stream_out2_ready (stream_out_ready[2]),
    .stream_out3_data  (stream_out_data[3]), .stream_out3_valid (stream_out_valid[3]), .stream_out3_ready (stream_out_ready[3]),
    .bus_in            (bus_in),
    .bus_out           (bus_out),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // fab_clk, bus_clk and reg_clk, free-running and unrelated
  always #0.4545 fab_clk = ~fab_clk;
  initial #0.13 forever #0.5 bus_clk = ~bus_clk;
  initial #0.71 forever #2.0 reg_clk = ~reg_clk;

  bit checking;
  int checks;
  int unknown_bits;

  task automatic set_inputs(logic known);
    for (int stream = 0; stream < 4; stream++) begin
      stream_in_data[stream] = known ? $urandom : 'x;
    end
    stream_in_valid = known ? 4'($urandom) : 'x;
    stream_out_ready = known ? 4'($urandom) : 'x;
    for (int bit_index = 0; bit_index < 288; bit_index++) bus_in[bit_index] = known ? 1'($urandom_range(1)) : 1'bx;
    scan_in = known ? {8'($urandom), $urandom} : 'x;
  endtask

  task automatic report(string name, int bit_index);
    if (unknown_bits < REPORTED_ERRORS) begin
      $display("RESET X ERROR: %s[%0d] is unknown %0.3f ns after the release", name, bit_index, $realtime - UNKNOWN_TIME - RESET_TIME);
    end
    unknown_bits++;
  endtask

  // Each clock's outputs are sampled away from its own rising edge.
  always @(negedge fab_clk or negedge bus_clk or negedge reg_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(reg_ack)) report("reg_ack", 0);
      for (int bit_index = 0; bit_index < 32; bit_index++) if ($isunknown(reg_rdata[bit_index])) report("reg_rdata", bit_index);
      for (int stream = 0; stream < 4; stream++) begin
        if ($isunknown(stream_in_ready[stream])) report($sformatf("stream_in%0d_ready", stream), 0);
        if ($isunknown(stream_out_valid[stream])) report($sformatf("stream_out%0d_valid", stream), 0);
      end
      for (int bit_index = 0; bit_index < 288; bit_index++) if ($isunknown(bus_out[bit_index])) report("bus_out", bit_index);
    end
  end

  always @(negedge fab_clk) set_inputs(1'b1);

  initial begin
    {fab_rst_n, bus_rst_n, reg_rst_n, fab_pgood} = 'x;
    {reg_req, reg_we, reg_addr, reg_wdata} = 'x;
    set_inputs(1'b0);
    #(UNKNOWN_TIME);

    // all resets together, with random requests that must be ignored
    {fab_rst_n, bus_rst_n, reg_rst_n} = '0;
    fab_pgood = 1'b1;
    fork
      begin
        #(RESET_TIME);
      end
      forever begin
        @(negedge reg_clk);
        {reg_req, reg_we} = 2'($urandom);
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
      end
    join_any
    disable fork;

    // released, the register port idle and the streams and bus busy
    {fab_rst_n, bus_rst_n, reg_rst_n} = '1;
    {reg_req, reg_we} = '0;
    checking = 1'b1;
    #(RELEASED_TIME);
    checking = 1'b0;

    if (unknown_bits == 0) begin
      $display("RESET X CHECK PASS: no control output unknown at %0d samples after the release", checks);
    end else begin
      $error("RESET X CHECK FAIL: %0d unknown output bits at %0d samples", unknown_bits, checks);
    end
    $finish;
  end

endmodule
