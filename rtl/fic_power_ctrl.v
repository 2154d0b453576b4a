// Power control on fab_clk. It holds the CTRL fields (clamp, fabric reset and
// the eight tile clock enables), closes the clamps while power good is low,
// and keeps the tiles in reset for 16 cycles after the domain reset, the
// fabric-reset bit and a low power good have all ended. Each tile clock stops
// while power good is low, and otherwise runs while the tiles are in reset
// and for 8 cycles after release, so the tile's own reset pipeline always
// clears, and the loader sees the tiles as ready only after that.
module fic_power_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire       fab_pgood,

    input  wire       ctrl_write,
    input  wire       write_fabric_reset,
    input  wire       write_clamp,
    input  wire [7:0] write_clock_enable,
    input  wire       write_config_lost,

    output reg        fabric_reset,
    output reg        clamp,
    output reg  [7:0] clock_enable,
    output reg        config_lost,

    output wire       clamp_n,
    output wire       scan_clamp_n,
    output wire       stream_enable_next,
    output wire       tile_rst_n,
    output wire       tiles_ready,
    output reg        tiles_ready_status,
    output wire [7:0] tile_clock_enable,
    output reg        in_reset
);

    wire pgood;

    fic_sync #(
        .WIDTH (1)
    ) u_pgood_sync (
        .clk (clk),
        .d   (fab_pgood),
        .q   (pgood)
    );

    // firmware control
    wire control_clk;

    fic_clock_gate u_control_clock_gate (
        .clk         (clk),
        .enable      (ctrl_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            fabric_reset <= 1'b1;
            clock_enable <= 8'h00;
        end else begin
            fabric_reset <= write_fabric_reset;
            clock_enable <= write_clock_enable;
        end
    end

    // Besides firmware, only the domain reset and a low power good set the
    // clamp, so a register port reset alone leaves the fabric isolated or
    // connected as it was. A low power good wins over a CTRL write, because
    // the tile outputs are unknown once VDD_FAB is out of range.
    always @(posedge clk) begin
        if (!rst_n || !pgood) begin
            clamp <= 1'b1;
        end else if (ctrl_write) begin
            clamp <= write_clamp;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= 1'b0;
        end
    end

    // tile reset hold
    reg [4:0] hold_count;

    wire reset_request = fabric_reset | ~pgood;

    always @(posedge clk) begin
        if (!rst_n || reset_request) begin
            hold_count <= 5'd0;
        end else if (!hold_count[4]) begin
            hold_count <= hold_count + 5'd1;
        end
    end

    assign tile_rst_n = hold_count[4];

    // clock gates held open after release
    reg [3:0] open_count;

    always @(posedge clk) begin
        if (!rst_n || !tile_rst_n) begin
            open_count <= 4'd0;
        end else if (!open_count[3]) begin
            open_count <= open_count + 4'd1;
        end
    end

    // The loader and STATUS[2] must see the tiles leave readiness at the edge
    // that stops their clocks or resets them, not when the count clears an
    // edge or two later.
    assign tiles_ready = open_count[3] & tile_rst_n & pgood;

    // STATUS[2] crosses to reg_clk from a register, since the gated readiness
    // could glitch ahead of the synchronizer.
    always @(posedge clk) begin
        tiles_ready_status <= tiles_ready;
    end

    // configuration lost
    // Set while the tiles are held in reset, which clears their configuration,
    // and cleared by a CTRL write of 1 to bit 2 once firmware has reloaded them.
    always @(posedge clk) begin
        if (!tile_rst_n) begin
            config_lost <= 1'b1;
        end else if (ctrl_write && write_config_lost) begin
            config_lost <= 1'b0;
        end
    end

    // No clock edge reaches an unpowered tile. The tile reset is still held
    // for 16 cycles with the clocks running once power good returns.
    assign tile_clock_enable = {8{pgood}} & (clock_enable | {8{~tile_rst_n | ~open_count[3]}});

    // stream in ready for the coming cycle
    // stream_in ready is a register that must follow the clamp and the tile
    // reset of the same cycle, so we hand it their next values.
    wire clamp_next = ~rst_n | ~pgood | (ctrl_write ? write_clamp : clamp);
    wire release_next = rst_n & ~reset_request & (hold_count[4] | (hold_count[3:0] == 4'd15));

    assign stream_enable_next = ~clamp_next & release_next;

    // clamp enables
    assign clamp_n = ~clamp;

    assign scan_clamp_n = ~clamp | test_mode;

endmodule
