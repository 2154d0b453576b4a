// Loader on fab_clk. It pops the oldest frame from the frame buffer once every
// tile that the frame targets is ready (tiles out of reset and past the open
// gate count, and the tile's clock enable set), and writes it to the config
// ports of those tiles. A popped frame passes two registers, the second of
// which drives the spine, so it is at the config ports two cycles after the pop.
module fic_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame_valid,
    input  wire [41:0] frame,
    output wire        pop,

    input  wire        tiles_ready,
    input  wire [7:0]  clock_enable,

    output reg  [7:0]  cfg_we,
    output reg  [5:0]  cfg_addr,
    output reg  [31:0] cfg_data,
    output reg         busy
);

    // frame fields
    wire        frame_broadcast = frame[41];
    wire [2:0]  frame_tile = frame[40:38];
    wire [5:0]  frame_index = frame[37:32];
    wire [31:0] frame_data = frame[31:0];

    // pop when every target is ready
    wire [7:0] target = frame_broadcast ? 8'hff : (8'd1 << frame_tile);

    assign pop = frame_valid & tiles_ready & ((target & ~clock_enable) == 8'd0);

    // popped frame
    reg [7:0]  pending_we;
    reg [5:0]  pending_index;
    reg [31:0] pending_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_we <= 8'd0;
        end else begin
            pending_we <= pop ? target : 8'd0;
        end
    end

    wire pending_clk;

    fic_clock_gate u_pending_clock_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (!rst_n) begin
            pending_index <= 6'd0;
            pending_data  <= 32'd0;
        end else begin
            pending_index <= frame_index;
            pending_data  <= frame_data;
        end
    end

    // config port drive across the spine
    wire pending_valid = pending_we != 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_we <= 8'd0;
        end else begin
            cfg_we <= pending_we;
        end
    end

    wire cfg_clk;

    fic_clock_gate u_cfg_clock_gate (
        .clk         (clk),
        .enable      (pending_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            cfg_addr <= 6'd0;
            cfg_data <= 32'd0;
        end else begin
            cfg_addr <= pending_index;
            cfg_data <= pending_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= pop | pending_valid;
        end
    end

endmodule
