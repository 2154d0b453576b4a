// Word input select, where code c reads in track (c mod W) of side (c div W) and codes from 4W read zero
module fic_tile_word_select #(
    parameter WORD_TRACKS = 4
) (
    input  wire [4:0]                 code,
    input  wire [128*WORD_TRACKS-1:0] word_in,
    output wire [31:0]                word
);

    localparam SOURCES = 4 * WORD_TRACKS;

    wire [SOURCES-1:0] hot;

    genvar source;

    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : g_decode
            localparam [4:0] CODE = source;

            assign hot[source] = (code == CODE);
        end
    endgenerate

    fic_tile_onehot_mux #(
        .SOURCES (SOURCES),
        .WIDTH   (32)
    ) u_mux (
        .select (hot),
        .data   (word_in),
        .out    (word)
    );

endmodule
