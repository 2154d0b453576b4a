// Four-input LUT whose input j reads control in track 4*(c mod 8)+j of side (c div 8)
module fic_tile_lut (
    input  wire [19:0]  select,
    input  wire [15:0]  truth_table,
    input  wire [127:0] ctl_in,
    output wire         out
);

    wire [3:0] lut_input;

    genvar input_index;
    genvar source;

    generate
        for (input_index = 0; input_index < 4; input_index = input_index + 1) begin : g_input
            wire [31:0] hot;
            wire [31:0] column;

            for (source = 0; source < 32; source = source + 1) begin : g_source
                localparam [4:0] CODE = source;

                assign hot[source] = (select[5*input_index +: 5] == CODE);
                assign column[source] = ctl_in[4*source+input_index];
            end

            fic_tile_onehot_mux #(
                .SOURCES (32),
                .WIDTH   (1)
            ) u_mux (
                .select (hot),
                .data   (column),
                .out    (lut_input[input_index])
            );
        end
    endgenerate

    assign out = truth_table[lut_input];

endmodule
