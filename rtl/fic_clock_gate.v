// Integrated clock gate wrapper around the kit's latch-based cell
module fic_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
