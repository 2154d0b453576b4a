// Two-stage reset synchronizer, active low, released in test mode
module fic_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta_n;
    reg stable_n;

    always @(posedge clk) begin
        meta_n   <= rst_in_n;
        stable_n <= meta_n;
    end

    assign rst_out_n = stable_n | test_mode;

endmodule
