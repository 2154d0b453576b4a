// Packer, which reads the nibble plane (plane 0) or control plane (plane 1) of one side as a word
module fic_tile_packer (
    input  wire [1:0]   side,
    input  wire         plane,
    input  wire [127:0] nib_in,
    input  wire [127:0] ctl_in,
    output wire [31:0]  word
);

    wire [7:0] hot;

    genvar source;

    generate
        for (source = 0; source < 8; source = source + 1) begin : g_decode
            localparam [2:0] CODE = source;

            assign hot[source] = ({plane, side} == CODE);
        end
    endgenerate

    fic_tile_onehot_mux #(
        .SOURCES (8),
        .WIDTH   (32)
    ) u_mux (
        .select (hot),
        .data   ({ctl_in, nib_in}),
        .out    (word)
    );

endmodule
