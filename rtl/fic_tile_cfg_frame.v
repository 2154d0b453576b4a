// Configuration frame registers behind their own clock gate
module fic_tile_cfg_frame #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             write,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] fields
);

    wire frame_clk;

    fic_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (reset) begin
            fields <= {WIDTH{1'b0}};
        end else begin
            fields <= data;
        end
    end

endmodule
