// Carries a CTRL, JOIN or THRESH access from reg_clk to fab_clk. The reg_clk
// side holds the access in registers and raises a request level, the fab_clk
// side takes it once on the synchronized rising edge and answers with an
// acknowledge that stays high until the request falls. A write is captured in
// fab_clk registers when it is taken and applied in the next cycle. Read data
// is captured on the fab_clk side and held until the next access, so it is
// stable when the acknowledge has crossed back.
module fic_ctrl_bridge (
    input  wire        scan_en,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        start,
    input  wire        cancel,
    input  wire        write,
    input  wire [2:0]  select,
    input  wire [7:0]  write_high,
    input  wire [4:0]  write_low,
    output wire        idle,
    output wire        done,
    output reg  [7:0]  read_high,
    output reg  [4:0]  read_low,

    input  wire        fab_clk,
    input  wire        fab_rst_n,
    output reg         ctrl_write,
    output reg         join_write,
    output reg  [3:0]  thresh_write,
    output reg  [7:0]  data_high,
    output reg  [4:0]  data_low,
    input  wire        fabric_reset,
    input  wire        clamp,
    input  wire        config_lost,
    input  wire [7:0]  clock_enable,
    input  wire [3:0]  join_mask,
    input  wire [19:0] thresholds
);

    reg       request;
    reg       access_write;
    reg [2:0] access_select;
    reg [7:0] access_high;
    reg [4:0] access_low;
    wire      ack_seen;
    wire      request_seen;
    reg       armed;
    reg       ack;

    // reg_clk side

    fic_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (reg_clk),
        .d   (ack),
        .q   (ack_seen)
    );

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (ack_seen || cancel) begin
            request <= 1'b0;
        end
    end

    // The access registers are left out of the reset, so they never change
    // while the fab_clk side may still be sampling them.
    wire access_clk;

    fic_clock_gate u_access_clock_gate (
        .clk         (reg_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_write  <= write;
        access_select <= select;
        access_high   <= write_high;
        access_low    <= write_low;
    end

    assign idle = ~request & ~ack_seen;
    assign done = request & ack_seen;

    // fab_clk side
    fic_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (fab_clk),
        .d   (request),
        .q   (request_seen)
    );

    // armed is cleared by the reset, so a request still high from before the
    // reset is never taken.
    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            armed <= 1'b0;
            ack   <= 1'b0;
        end else begin
            armed <= ~request_seen;
            ack   <= request_seen & (ack | armed);
        end
    end

    wire take = request_seen & armed;
    wire take_write = take & access_write;

    // write capture
    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            ctrl_write   <= 1'b0;
            join_write   <= 1'b0;
            thresh_write <= 4'd0;
        end else begin
            ctrl_write      <= take_write & (access_select == 3'd0);
            join_write      <= take_write & (access_select == 3'd3);
            thresh_write[0] <= take_write & (access_select == 3'd4);
            thresh_write[1] <= take_write & (access_select == 3'd5);
            thresh_write[2] <= take_write & (access_select == 3'd6);
            thresh_write[3] <= take_write & (access_select == 3'd7);
        end
    end

    wire data_clk;

    fic_clock_gate u_data_clock_gate (
        .clk         (fab_clk),
        .enable      (take_write),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_high <= access_high;
        data_low  <= access_low;
    end

    // read capture
    reg [4:0] selected_low;

    always @(*) begin
        case (access_select)
            3'd0:    selected_low = {2'd0, config_lost, clamp, fabric_reset};
            3'd3:    selected_low = {1'b0, join_mask};
            3'd4:    selected_low = thresholds[4:0];
            3'd5:    selected_low = thresholds[9:5];
            3'd6:    selected_low = thresholds[14:10];
            3'd7:    selected_low = thresholds[19:15];
            default: selected_low = 5'd0;
        endcase
    end

    wire read_capture_clk;

    fic_clock_gate u_read_clock_gate (
        .clk         (fab_clk),
        .enable      (take & ~access_write),
        .test_enable (scan_en),
        .gated_clk   (read_capture_clk)
    );

    always @(posedge read_capture_clk) begin
        read_high <= (access_select == 3'd0) ? clock_enable : 8'd0;
        read_low  <= selected_low;
    end

endmodule
