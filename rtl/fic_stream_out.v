// Stream out unit between the N side of a north-row tile and an edge stream.
// Every valid word from the tile is pushed into a 16-word FIFO, since the
// fabric cannot be stalled, and the ready bit toward the fabric stays high
// only while the free entries exceed the threshold that firmware sets from
// the kernel's round trip. The head word sits in the output register, so a
// word pushed into an empty unit is offered in the next cycle.
module fic_stream_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [31:0] tile_data,
    input  wire        tile_valid,
    output reg         fabric_ready,

    output reg  [31:0] stream_data,
    output wire        stream_valid,
    input  wire        stream_ready,

    input  wire        thresh_write,
    input  wire [4:0]  write_threshold,
    output reg  [4:0]  threshold
);

    // Each entry is written on its own gated clock, which lint would report
    // as several drivers of one array.
    /* verilator lint_off MULTIDRIVEN */
    reg [31:0] memory [0:15];
    /* verilator lint_on MULTIDRIVEN */
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [4:0]  count;
    reg        valid_register;

    // A push into a full unit is dropped, even when the head leaves at the
    // same edge. The pop reads the valid register, not the gated port, to keep
    // stream_ready's path short. A pop in the first cycle of the reset, while
    // the port shows valid at 0, is cleared at the next edge.
    wire push = tile_valid & ~count[4];
    wire pop = valid_register & stream_ready;

    // Every next value is prepared for both cases of pop, so that
    // stream_ready from the edge only picks one of two at the registers.
    wire [3:0] read_pointer_next = read_pointer + 4'd1;
    wire [4:0] count_hold = count + {4'd0, push};
    wire [4:0] count_pop = count_hold - 5'd1;

    // storage
    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 5'd0;
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            count <= pop ? count_pop : count_hold;
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer_next;
            end
        end
    end

    // entries, each behind its own clock gate
    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_entry
            wire entry_clk;

            fic_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                memory[entry] <= tile_data;
            end
        end
    endgenerate

    // head word to the edge
    // The valid register is loaded at the edge that asserts the domain reset
    // from state that has not seen it, so the port is also gated by the reset.
    wire [31:0] head_if_pop = (count == 5'd1) ? tile_data : memory[read_pointer_next];
    wire [31:0] head_if_hold = ((count == 5'd0) & push) ? tile_data : stream_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_register <= 1'b0;
        end else begin
            valid_register <= pop ? (count_pop != 5'd0) : (count_hold != 5'd0);
        end
    end

    assign stream_valid = valid_register & rst_n;

    // The head register's gate opens whenever the unit holds a word or takes
    // one, which covers every pop and push without waiting for stream_ready,
    // a late input from the pin. stream_ready still only selects at the input.
    wire head_clk;

    fic_clock_gate u_head_clock_gate (
        .clk         (clk),
        .enable      (~rst_n | valid_register | push),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (!rst_n) begin
            stream_data <= 32'd0;
        end else begin
            stream_data <= pop ? head_if_pop : head_if_hold;
        end
    end

    // ready toward the fabric
    wire [5:0] load = {1'b0, count} + {1'b0, threshold};
    wire ready_if_more = load < 6'd15;
    wire ready_if_same = load < 6'd16;
    wire ready_if_less = load < 6'd17;

    reg ready_next;

    always @(*) begin
        case ({push, pop})
            2'b10:   ready_next = ready_if_more;
            2'b01:   ready_next = ready_if_less;
            default: ready_next = ready_if_same;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fabric_ready <= 1'b0;
        end else begin
            fabric_ready <= ready_next;
        end
    end

    // free-entry threshold
    always @(posedge clk) begin
        if (!rst_n) begin
            threshold <= 5'd2;
        end else if (thresh_write) begin
            threshold <= write_threshold;
        end
    end

endmodule
