// Two bus_clk register stages of the memory-side bus
module fic_bus_pipe #(
    parameter WIDTH = 288
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] bus_in,
    output wire [WIDTH-1:0] bus_out
);

    reg [WIDTH-1:0] stage_1;
    reg [WIDTH-1:0] stage_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_1 <= {WIDTH{1'b0}};
            stage_2 <= {WIDTH{1'b0}};
        end else begin
            stage_1 <= bus_in;
            stage_2 <= stage_1;
        end
    end

    assign bus_out = stage_2;

endmodule
