// Isolation clamp, one always-on AND cell per bit, output 0 while enable_n is 0
module fic_clamp #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] d,
    input  wire             enable_n,
    output wire [WIDTH-1:0] q
);

    genvar index;

    // We instantiate the kit cell so that synthesis can neither merge the
    // clamp into the logic behind it nor leave a tile output unclamped.
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : gen_bit
            AND2x2_ASAP7_75t_R u_and (
                .A (d[index]),
                .B (enable_n),
                .Y (q[index])
            );
        end
    endgenerate

endmodule
