`timescale 1ns/1ps

// A tile whose outputs are random while it is powered, and unknown
// otherwise, whatever its inputs do. The bench says when it is powered.
module fic_tile #(
  parameter int WORD_TRACKS = 5
) (
  input  wire                      fab_clk,
  input  wire                      fab_rst_n,
  input  wire                      cfg_we,
  input  wire [5:0]                cfg_addr,
  input  wire [31:0]               cfg_data,
  input  wire                      scan_en,
  input  wire                      test_mode,
  input  wire [3:0]                scan_in,
  output wire [3:0]                scan_out,
  input  wire [32*WORD_TRACKS-1:0] n_word_in,
  output wire [32*WORD_TRACKS-1:0] n_word_out,
  input  wire [31:0]               n_nib_in,
  output wire [31:0]               n_nib_out,
  input  wire [31:0]               n_ctl_in,
  output wire [31:0]               n_ctl_out,
  input  wire [32*WORD_TRACKS-1:0] e_word_in,
  output wire [32*WORD_TRACKS-1:0] e_word_out,
  input  wire [31:0]               e_nib_in,
  output wire [31:0]               e_nib_out,
  input  wire [31:0]               e_ctl_in,
  output wire [31:0]               e_ctl_out,
  input  wire [32*WORD_TRACKS-1:0] s_word_in,
  output wire [32*WORD_TRACKS-1:0] s_word_out,
  input  wire [31:0]               s_nib_in,
  output wire [31:0]               s_nib_out,
  input  wire [31:0]               s_ctl_in,
  output wire [31:0]               s_ctl_out,
  input  wire [32*WORD_TRACKS-1:0] w_word_in,
  output wire [32*WORD_TRACKS-1:0] w_word_out,
  input  wire [31:0]               w_nib_in,
  output wire [31:0]               w_nib_out,
  input  wire [31:0]               w_ctl_in,
  output wire [31:0]               w_ctl_out
);

  localparam int OUTPUTS = 4 + 4 * (32 * WORD_TRACKS + 64);

  logic [OUTPUTS-1:0] pattern;

  function automatic logic [OUTPUTS-1:0] random_outputs();
    logic [32*((OUTPUTS+31)/32)-1:0] value;
    for (int word = 0; word < (OUTPUTS + 31) / 32; word++) value[32*word +: 32] = $urandom;
    return value[OUTPUTS-1:0];
  endfunction

  initial pattern = random_outputs();
  always @(posedge fab_clk) pattern <= random_outputs();

  assign {scan_out, n_word_out, e_word_out, s_word_out, w_word_out, n_nib_out, e_nib_out, s_nib_out, w_nib_out,
          n_ctl_out, e_ctl_out, s_ctl_out, w_ctl_out} = power_off_tb.tiles_powered ? pattern : 'x;

endmodule

// The region's netlist with every tile output unknown and the clamps enabled,
// then with powered tiles, open clamps and a fall of power good
module power_off_tb;

  localparam realtime UNKNOWN_TIME = 10ns;
  localparam realtime RESET_TIME = 60ns;
  localparam realtime FAB_PERIOD = 0.909ns;
  localparam int POWERED_CYCLES = 4;
  localparam int SHIFT_CYCLES = 1100;
  localparam int ACCESS_CYCLES = 80;
  localparam int REPORTED_ERRORS = 10;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] JOIN = 16'h0003;
  localparam logic [15:0] THRESH = 16'h0004;
  localparam logic [15:0] FRAME = 16'h8000;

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
  logic scan_en;
  logic test_mode;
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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // fab_clk, bus_clk and reg_clk, free-running and unrelated
  always #0.4545 fab_clk = ~fab_clk;
  initial #0.13 forever #0.5 bus_clk = ~bus_clk;
  initial #0.71 forever #2.0 reg_clk = ~reg_clk;

  bit checking;
  bit tiles_powered;
  bit ready_clamped = 1'b1;
  bit valid_clamped = 1'b1;
  int samples;
  int errors;
  int bus_words;

  task automatic report(string text);
    if (errors < REPORTED_ERRORS) begin
      $display("POWER OFF ERROR: %s at %0.3f ns", text, $realtime);
    end
    errors++;
  endtask

  task automatic set_inputs();
    for (int stream = 0; stream < 4; stream++) begin
      stream_in_data[stream] = $urandom;
    end
    stream_in_valid = 4'($urandom);
    stream_out_ready = 4'($urandom);
    scan_in = {8'($urandom), $urandom};
  endtask

  always @(negedge fab_clk) if (checking) set_inputs();

  // no always-on output unknown
  // Each clock's outputs are sampled away from its own rising edge. While
  // the clamps hold, no word enters or leaves the fabric's side of a stream.
  always @(negedge fab_clk or negedge bus_clk or negedge reg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) report("reg_ack is unknown");
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if ($isunknown(reg_rdata[bit_index])) report($sformatf("reg_rdata[%0d] is unknown", bit_index));
      end
      for (int stream = 0; stream < 4; stream++) begin
        if ($isunknown(stream_in_ready[stream])) report($sformatf("stream_in%0d_ready is unknown", stream));
        if ($isunknown(stream_out_valid[stream])) report($sformatf("stream_out%0d_valid is unknown", stream));
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          if ($isunknown(stream_out_data[stream][bit_index])) report($sformatf("stream_out%0d_data[%0d] is unknown", stream, bit_index));
        end
        if (ready_clamped && stream_in_ready[stream] === 1'b1) report($sformatf("stream_in%0d_ready is 1 while the clamps hold", stream));
        if (valid_clamped && stream_out_valid[stream] === 1'b1) report($sformatf("stream_out%0d_valid is 1 while the clamps hold", stream));
      end
      for (int bit_index = 0; bit_index < 288; bit_index++) begin
        if ($isunknown(bus_out[bit_index])) report($sformatf("bus_out[%0d] is unknown", bit_index));
      end
      for (int bit_index = 0; bit_index < 40; bit_index++) begin
        if ($isunknown(scan_out[bit_index])) report($sformatf("scan_out[%0d] is unknown", bit_index));
      end
    end
  end

  // bus: bus_out two bus_clk edges after bus_in
  logic [287:0] bus_taken [$];

  always @(negedge bus_clk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 288; bit_index++) bus_in[bit_index] = 1'($urandom_range(1));
    end
  end

  // The bus reset's synchronizer holds the stages clear for the first edges.
  int bus_edges;

  always @(posedge bus_clk) begin
    if (checking) begin
      bus_edges++;
      bus_taken.push_back(bus_in);
      if (bus_taken.size() > 3) void'(bus_taken.pop_front());
    end
  end

  always @(negedge bus_clk) begin
    if (checking && bus_edges > 4) begin
      bus_words++;
      for (int bit_index = 0; bit_index < 288; bit_index++) begin
        if (bus_out[bit_index] !== bus_taken[1][bit_index]) begin
          report($sformatf("bus_out[%0d] is %b, but bus_in[%0d] was %b two edges before", bit_index,
            bus_out[bit_index], bit_index, bus_taken[1][bit_index]));
        end
      end
    end
  end

  // register port
  // The request is held until the edge that samples reg_ack, which the bench
  // sees at the falling edge after the port raises it.
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    {reg_req, reg_we, reg_addr, reg_wdata} = {1'b1, write, address, data};
    for (int cycle = 0; cycle <= ACCESS_CYCLES; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        @(negedge reg_clk);
        {reg_req, reg_we} = 2'b00;
        return;
      end
    end
    report($sformatf("the access to 0x%04h took more than %0d reg_clk cycles", address, ACCESS_CYCLES));
    {reg_req, reg_we} = 2'b00;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic wait_status(int bit_index, string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      access(1'b0, STATUS, 32'd0, status);
      if (status[bit_index] === 1'b1) return;
    end
    report($sformatf("STATUS never showed %s", what));
  endtask

  // Frames to random tiles among the first ones, and broadcasts when all
  // eight are clocked
  task automatic load_frames(int count, int tiles);
    for (int frame = 0; frame < count; frame++) begin
      logic broadcast = (tiles == 8) ? 1'($urandom_range(1)) : 1'b0;
      write(FRAME | 16'(broadcast) << 9 | 16'($urandom_range(tiles - 1)) << 6 | 16'($urandom_range(37)), $urandom);
    end
  endtask

  initial begin
    logic [31:0] ctrl;
    {fab_rst_n, bus_rst_n, reg_rst_n, fab_pgood} = 'x;
    {reg_req, reg_we, reg_addr, reg_wdata} = 'x;
    for (int stream = 0; stream < 4; stream++) stream_in_data[stream] = 'x;
    {stream_in_valid, stream_out_ready, bus_in, scan_in} = 'x;
    {scan_en, test_mode} = '0;
    #(UNKNOWN_TIME);

    // Known data is shifted through the top's chains first, and every input
    // is known from then on, so that any unknown output comes from the tiles.
    // No chain is longer than 1,000 flops. VDD_FAB is on during scan, so the
    // tiles are powered until the resets and the fall of power good have
    // closed the clamps.
    tiles_powered = 1'b1;
    {scan_en, test_mode} = '1;
    {fab_rst_n, bus_rst_n, reg_rst_n, fab_pgood} = '1;
    {reg_req, reg_we, reg_addr, reg_wdata} = {2'b00, 16'($urandom), $urandom};
    set_inputs();
    for (int bit_index = 0; bit_index < 288; bit_index++) bus_in[bit_index] = 1'($urandom_range(1));
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge reg_clk);
      scan_in = {8'($urandom), $urandom};
    end
    {scan_en, test_mode} = '0;

    // all resets with the fabric unpowered
    {fab_rst_n, bus_rst_n, reg_rst_n} = '0;
    fab_pgood = 1'b0;
    #(POWERED_CYCLES * FAB_PERIOD);
    tiles_powered = 1'b0;
    #(RESET_TIME);
    {fab_rst_n, bus_rst_n, reg_rst_n} = '1;
    checking = 1'b1;

    // firmware with the fabric off: thresholds, join mask and frames that wait
    write(CTRL, 32'h0000_0003);
    write(JOIN, 32'h0000_0005);
    for (int stream = 0; stream < 4; stream++) write(THRESH + 16'(stream), 32'd4);
    load_frames(4, 8);

    // reload: the fabric reset is released in the same write as the clock
    // enables, with the clamps kept on
    fab_pgood = 1'b1;
    wait_status(3, "power good");
    write(CTRL, 32'h0000_ff02);
    wait_status(2, "the tiles ready");
    wait_status(0, "the loader idle");
    load_frames(8, 8);
    wait_status(0, "the loader idle");

    // power-down and a second reload
    write(CTRL, 32'h0000_ff03);
    fab_pgood = 1'b0;
    repeat (20) @(negedge reg_clk);
    fab_pgood = 1'b1;
    wait_status(3, "power good");
    write(CTRL, 32'h0000_0f02);
    wait_status(2, "the tiles ready");
    load_frames(4, 4);
    wait_status(0, "the loader idle");
    repeat (40) @(negedge reg_clk);

    // Powered tiles with the clamps open. Power good then falls without
    // firmware clamping first: the clamps must close within 3 fab_clk
    // cycles, and the supply keeps the tiles' outputs known for 4.
    tiles_powered = 1'b1;
    {ready_clamped, valid_clamped} = 2'b00;
    write(CTRL, 32'h0000_ff00);
    repeat (40) @(negedge reg_clk);
    @(posedge fab_clk);
    #(FAB_PERIOD * $urandom_range(10, 90) / 100.0);
    fab_pgood = 1'b0;
    #(POWERED_CYCLES * FAB_PERIOD);
    tiles_powered = 1'b0;
    ready_clamped = 1'b1;
    access(1'b0, CTRL, 32'd0, ctrl);
    if (ctrl[1] !== 1'b1) report($sformatf("CTRL reads 0x%08h after power good fell with the clamps open", ctrl));
    repeat (40) @(negedge reg_clk);
    checking = 1'b0;

    if (bus_words < 100) report($sformatf("only %0d bus words were checked", bus_words));
    if (errors == 0) begin
      $display("POWER OFF PASS: no output unknown at %0d samples, %0d bus words intact", samples, bus_words);
    end else begin
      $error("POWER OFF FAIL: %0d errors at %0d samples", errors, samples);
    end
    $finish;
  end

endmodule
