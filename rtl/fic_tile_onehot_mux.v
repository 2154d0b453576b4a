// AND-OR multiplexer on a one-hot select, zero when no select is asserted
module fic_tile_onehot_mux #(
    parameter SOURCES = 2,
    parameter WIDTH   = 1
) (
    input  wire [SOURCES-1:0]       select,
    input  wire [SOURCES*WIDTH-1:0] data,
    output wire [WIDTH-1:0]         out
);

    genvar bit_index;
    genvar source;

    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            wire [SOURCES-1:0] column;

            for (source = 0; source < SOURCES; source = source + 1) begin : g_source
                assign column[source] = data[WIDTH*source+bit_index];
            end

            assign out[bit_index] = |(select & column);
        end
    endgenerate

endmodule
