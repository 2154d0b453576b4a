// Flag unit: zero, sign, equal, signed and unsigned less-than of two operands
module fic_tile_flag (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [4:0]  flags
);

    // compare tree, level l starts at node 64 - (64 >> l)
    wire [62:0] tree_less;
    wire [62:0] tree_equal;

    assign tree_less[31:0] = ~a & b;
    assign tree_equal[31:0] = ~(a ^ b);

    genvar level;
    genvar node;

    generate
        for (level = 1; level < 6; level = level + 1) begin : g_level
            localparam BASE = 64 - (64 >> level);
            localparam BELOW = 64 - (128 >> level);

            for (node = 0; node < (32 >> level); node = node + 1) begin : g_node
                assign tree_less[BASE+node] = tree_less[BELOW+2*node+1] | (tree_equal[BELOW+2*node+1] & tree_less[BELOW+2*node]);
                assign tree_equal[BASE+node] = tree_equal[BELOW+2*node+1] & tree_equal[BELOW+2*node];
            end
        end
    endgenerate

    wire less_unsigned = tree_less[62];
    wire less_signed = (a[31] ^ b[31]) ? a[31] : less_unsigned;

    assign flags = {less_unsigned, less_signed, tree_equal[62], a[31], ~|a};

endmodule
