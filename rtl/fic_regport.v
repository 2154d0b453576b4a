// Register port on reg_clk. It takes one access at a time, answers STATUS,
// ERROR and unnamed addresses in the next cycle, pushes frame writes into the
// frame buffer and hands CTRL, JOIN and THRESH accesses to the control bridge.
// A frame write that finds no room for 64 cycles, and a bridged access that
// finds the fab_clk domain in reset or gets no answer, is acknowledged without
// effect and flagged in ERROR, so every access completes in bounded time.
module fic_regport (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        frame_push,
    output wire [41:0] frame,
    input  wire        frame_ready,
    input  wire        frame_full,
    input  wire        frame_empty,
    input  wire [4:0]  frame_free,

    output wire        bridge_start,
    output wire        bridge_abort,
    output wire        bridge_write,
    output wire [2:0]  bridge_select,
    output wire [7:0]  bridge_high,
    output wire [4:0]  bridge_low,
    input  wire        bridge_idle,
    input  wire        bridge_done,
    input  wire [7:0]  bridge_read_high,
    input  wire [4:0]  bridge_read_low,

    input  wire        loader_busy,
    input  wire        tiles_ready,
    input  wire        fabric_in_reset,
    input  wire        fab_pgood
);

    // A bridged access is answered within 7 cycles of being taken, even right
    // behind another one. Giving up after 10 keeps it within the 12 cycles
    // that the specification allows, counted from the request.
    localparam BRIDGE_LIMIT = 6'd9;
    localparam FRAME_LIMIT = 6'd63;

    // status crossings
    wire [2:0] status_seen;
    wire       pgood_seen;

    fic_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk (clk),
        .d   ({fabric_in_reset, tiles_ready, loader_busy}),
        .q   (status_seen)
    );

    fic_sync #(
        .WIDTH (1)
    ) u_pgood_sync (
        .clk (clk),
        .d   (fab_pgood),
        .q   (pgood_seen)
    );

    wire fabric_in_reset_seen = status_seen[2];
    wire tiles_ready_seen = status_seen[1];
    wire loader_busy_seen = status_seen[0];

    // address decode
    wire frame_address = reg_addr[15];
    wire low_address = ~reg_addr[15] & (reg_addr[14:3] == 12'd0);
    wire status_address = low_address & (reg_addr[2:0] == 3'd1);
    wire error_address = low_address & (reg_addr[2:0] == 3'd2);
    wire fabric_address = low_address & ~status_address & ~error_address;

    // access state
    reg       frame_wait;
    reg       bridge_wait;
    reg [5:0] wait_count;
    reg [1:0] error;

    wire accept = reg_req & ~reg_ack & ~frame_wait & ~bridge_wait;

    // frame writes
    wire frame_start = accept & reg_we & frame_address;
    wire frame_timeout = frame_wait & ~frame_ready & (wait_count == FRAME_LIMIT);

    assign frame_push = (frame_start | frame_wait) & frame_ready;
    assign frame = {reg_addr[9:0], reg_wdata};

    // bridged accesses
    wire bridge_access = accept & fabric_address;
    wire bridge_finish = bridge_wait & bridge_done;
    wire bridge_give_up = fabric_in_reset_seen | (wait_count == BRIDGE_LIMIT);

    assign bridge_abort = bridge_wait & ~bridge_done & bridge_give_up;
    assign bridge_start = bridge_wait & bridge_idle & ~bridge_give_up;
    assign bridge_write = reg_we;
    assign bridge_select = reg_addr[2:0];
    assign bridge_high = reg_wdata[15:8];
    assign bridge_low = reg_wdata[4:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_wait  <= 1'b0;
            bridge_wait <= 1'b0;
        end else begin
            if (frame_start && !frame_ready) begin
                frame_wait <= 1'b1;
            end else if (frame_push || frame_timeout) begin
                frame_wait <= 1'b0;
            end
            if (bridge_access) begin
                bridge_wait <= 1'b1;
            end else if (bridge_finish || bridge_abort) begin
                bridge_wait <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || accept) begin
            wait_count <= 6'd0;
        end else if (frame_wait || bridge_wait) begin
            wait_count <= wait_count + 6'd1;
        end
    end

    // error flags
    wire [1:0] error_clear = {2{accept & reg_we & error_address}} & reg_wdata[1:0];
    wire [1:0] error_set = {bridge_abort & reg_we, frame_timeout};

    always @(posedge clk) begin
        if (!rst_n) begin
            error <= 2'd0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

    // read data
    // Only bits 15:8 and 4:0 of any register can be 1, so only those are
    // registered.
    wire loader_idle = frame_empty & ~loader_busy_seen;

    wire [7:0] status_high = {3'd0, frame_free};
    wire [4:0] status_low = {fabric_in_reset_seen, pgood_seen, tiles_ready_seen, frame_full, loader_idle};

    wire [7:0] local_high = status_address ? status_high : 8'd0;
    wire [4:0] local_low = status_address ? status_low : (error_address ? {3'd0, error} : 5'd0);

    wire [7:0] read_high = bridge_finish ? bridge_read_high : local_high;
    wire [4:0] read_low = bridge_finish ? bridge_read_low : local_low;

    // completion
    wire local_access = accept & ~frame_start & ~fabric_address;
    wire complete = local_access | frame_push | frame_timeout | bridge_finish | bridge_abort;
    wire answer = complete & ~reg_we;

    // The answer registers are loaded at the edge that asserts the port reset
    // from state that has not seen it, so the outputs are also gated by the
    // reset.
    reg       ack_register;
    reg [7:0] rdata_high;
    reg [4:0] rdata_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_register <= 1'b0;
            rdata_high   <= 8'd0;
            rdata_low    <= 5'd0;
        end else begin
            ack_register <= complete;
            rdata_high   <= answer ? read_high : 8'd0;
            rdata_low    <= answer ? read_low : 5'd0;
        end
    end

    assign reg_ack = ack_register & rst_n;
    assign reg_rdata = {16'd0, rdata_high & {8{rst_n}}, 3'd0, rdata_low & {5{rst_n}}};

endmodule
