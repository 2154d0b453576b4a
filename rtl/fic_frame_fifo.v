// Frame buffer from the register port (write side, reg_clk) to the loader
// (read side, fab_clk), 16 frames deep. The Gray pointers cross through
// synchronizers, and the loader reads the entry at its own pointer, which the
// write side leaves alone until that pointer has moved on. A reset of either
// side reaches the other as a request held until it is acknowledged, and the
// pointers are cleared only while both sides are frozen, so a reset on one
// side never makes the other see stale frames or lose track of the fill level.
module fic_frame_fifo (
    input  wire        scan_en,

    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        push,
    input  wire [41:0] push_frame,
    output wire        write_ready,
    output wire        write_full,
    output wire        write_empty,
    output wire [4:0]  write_free,

    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        pop,
    output wire        read_valid,
    output wire [41:0] read_frame
);

    // Each entry is written on its own gated clock, which lint would report
    // as several drivers of one array.
    /* verilator lint_off MULTIDRIVEN */
    reg [41:0] memory [0:15];
    /* verilator lint_on MULTIDRIVEN */

    reg [4:0]  write_binary;
    reg [4:0]  write_gray;
    reg        write_request;
    reg        write_ack;
    reg        write_armed;

    reg [4:0]  read_binary;
    reg [4:0]  read_gray;
    reg        read_request;
    reg        read_ack;
    reg        read_armed;

    wire [4:0] read_gray_seen;
    wire       read_request_seen;
    wire       read_ack_seen;
    wire [4:0] write_gray_seen;
    wire       write_request_seen;
    wire       write_ack_seen;

    // crossings to the write side
    fic_sync #(
        .WIDTH (5)
    ) u_read_gray_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    fic_sync #(
        .WIDTH (1)
    ) u_read_request_sync (
        .clk (write_clk),
        .d   (read_request),
        .q   (read_request_seen)
    );

    fic_sync #(
        .WIDTH (1)
    ) u_read_ack_sync (
        .clk (write_clk),
        .d   (read_ack),
        .q   (read_ack_seen)
    );

    // crossings to the read side
    fic_sync #(
        .WIDTH (5)
    ) u_write_gray_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    fic_sync #(
        .WIDTH (1)
    ) u_write_request_sync (
        .clk (read_clk),
        .d   (write_request),
        .q   (write_request_seen)
    );

    fic_sync #(
        .WIDTH (1)
    ) u_write_ack_sync (
        .clk (read_clk),
        .d   (write_ack),
        .q   (write_ack_seen)
    );

    // Both sides run the same handshake. A request rises only once the other
    // side's acknowledge has been seen low since the last clear (armed), so a
    // stale acknowledge is never taken for a new one. The requester drops its
    // request one edge after clearing its pointer, so the other side always
    // sees the cleared pointer settled. No acknowledge is given during a side's
    // own reset, which gives every register a known value after a reset of both.

    // write side handshake
    wire write_clear = read_request_seen | (write_request & read_ack_seen & write_armed);
    wire write_frozen = ~write_rst_n | write_request | write_ack;

    always @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_request <= write_request | write_armed;
            write_ack     <= 1'b0;
        end else begin
            write_request <= write_request & write_armed;
            write_ack     <= read_request_seen;
        end
    end

    always @(posedge write_clk) begin
        write_armed <= ~read_ack_seen | (write_armed & ~write_request);
    end

    // write pointer and storage
    wire [4:0] write_binary_next = write_binary + 5'd1;

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
        end
    end

    // entries, each behind its own clock gate
    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_entry
            wire entry_clk;

            fic_clock_gate u_clock_gate (
                .clk         (write_clk),
                .enable      (push & (write_binary[3:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                memory[entry] <= push_frame;
            end
        end
    endgenerate

    // fill level at the write side
    wire [4:0] read_binary_seen;

    assign read_binary_seen[4] = read_gray_seen[4];
    assign read_binary_seen[3] = read_binary_seen[4] ^ read_gray_seen[3];
    assign read_binary_seen[2] = read_binary_seen[3] ^ read_gray_seen[2];
    assign read_binary_seen[1] = read_binary_seen[2] ^ read_gray_seen[1];
    assign read_binary_seen[0] = read_binary_seen[1] ^ read_gray_seen[0];

    wire [4:0] write_count = write_binary - read_binary_seen;

    // While a handshake is open the pointers may still be unknown, so the
    // buffer reports itself full and busy.
    assign write_ready = ~write_frozen & ~write_count[4];
    assign write_full = write_frozen | write_count[4];
    assign write_empty = ~write_frozen & (write_count == 5'd0);
    assign write_free = write_frozen ? 5'd0 : 5'd16 - write_count;

    // read side handshake
    wire read_clear = write_request_seen | (read_request & write_ack_seen & read_armed);
    wire read_frozen = ~read_rst_n | read_request | read_ack;

    always @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_request <= read_request | read_armed;
            read_ack     <= 1'b0;
        end else begin
            read_request <= read_request & read_armed;
            read_ack     <= write_request_seen;
        end
    end

    always @(posedge read_clk) begin
        read_armed <= ~write_ack_seen | (read_armed & ~read_request);
    end

    // read pointer
    wire [4:0] read_binary_next = read_binary + 5'd1;

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        end
    end

    assign read_valid = ~read_frozen & (read_gray != write_gray_seen);

    assign read_frame = memory[read_binary[3:0]];

endmodule
