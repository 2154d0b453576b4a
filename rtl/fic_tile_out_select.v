// Output select and out register of one track
module fic_tile_out_select #(
    parameter WIDTH = 32
) (
    input  wire               clk,
    input  wire               reset,
    input  wire [2:0]         code,
    input  wire [7*WIDTH-1:0] sources,
    output reg  [WIDTH-1:0]   track_out
);

    wire [6:0]       hot;
    wire [WIDTH-1:0] selected;

    genvar source;

    // We fold the reset into the select decode, so no reset gate sits on the
    // data path and every out register reads zero while the reset is asserted.
    generate
        for (source = 0; source < 7; source = source + 1) begin : g_decode
            localparam [2:0] CODE = source + 1;

            assign hot[source] = (code == CODE) & ~reset;
        end
    endgenerate

    fic_tile_onehot_mux #(
        .SOURCES (7),
        .WIDTH   (WIDTH)
    ) u_mux (
        .select (hot),
        .data   (sources),
        .out    (selected)
    );

    always @(posedge clk) begin
        track_out <= selected;
    end

endmodule
