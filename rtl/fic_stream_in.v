// Stream in unit between an edge stream and the N side of a north-row tile.
// It buffers two words and lets one go only at an edge where the tile's fabric
// ready is sampled high, then drives it into the tile with valid for exactly
// that cycle, because the fabric registers its in tracks every cycle. Members
// of the join group pop only together, and the unit is emptied while the
// clamp is asserted.
module fic_stream_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [31:0] stream_data,
    input  wire        stream_valid,
    output wire        stream_ready,

    input  wire        clamp,
    input  wire        enable_next,

    input  wire        fabric_ready,
    input  wire        group_ready,
    output wire        can_pop,
    output reg  [31:0] tile_data,
    output reg         tile_valid,

    input  wire        join_write,
    input  wire        write_join,
    output reg         join_member
);

    reg [31:0] entry_0;
    reg [31:0] entry_1;
    reg        write_pointer;
    reg        read_pointer;
    reg [1:0]  count;
    reg        ready_register;

    // The push reads the ready register, not the gated port. A push in the
    // first cycle of the reset, while the port shows ready at 0, is cleared
    // at the next edge.
    wire push = stream_valid & ready_register;

    assign can_pop = (count != 2'd0) & fabric_ready;

    wire pop = can_pop & (~join_member | group_ready);

    // buffer
    always @(posedge clk) begin
        if (!rst_n || clamp) begin
            count         <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    wire entry_0_clk;
    wire entry_1_clk;

    fic_clock_gate u_entry_0_clock_gate (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
    );

    fic_clock_gate u_entry_1_clock_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0 <= stream_data;
    end

    always @(posedge entry_1_clk) begin
        entry_1 <= stream_data;
    end

    // edge ready
    // The register is loaded at the edge that asserts the domain reset from
    // state that has not seen it, so the port is also gated by the reset.
    wire full_next = ~clamp & (((count == 2'd2) & ~pop) | ((count == 2'd1) & push & ~pop));

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_register <= 1'b0;
        end else begin
            ready_register <= ~full_next & enable_next;
        end
    end

    assign stream_ready = ready_register & rst_n;

    // word into the tile
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
        end else begin
            tile_valid <= pop;
        end
    end

    wire tile_data_clk;

    fic_clock_gate u_tile_data_clock_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tile_data_clk)
    );

    always @(posedge tile_data_clk) begin
        if (!rst_n) begin
            tile_data <= 32'd0;
        end else begin
            tile_data <= read_pointer ? entry_1 : entry_0;
        end
    end

    // join group membership
    always @(posedge clk) begin
        if (!rst_n) begin
            join_member <= 1'b0;
        end else if (join_write) begin
            join_member <= write_join;
        end
    end

endmodule
