// Add/logic unit. The operation code is static, so we decode it into one-hot
// selects and keep it off the operand path. The sum comes from a Kogge-Stone
// carry tree, with the subtract's carry-in folded into bit 0, and the logic
// results are merged into both arms of the last multiplexer, which the carry
// drives.
module fic_tile_alu (
    input  wire [2:0]  op,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] result
);

    // operation decode
    wire subtract = (op == 3'd2);
    wire arith    = (op == 3'd1) | subtract;
    wire and_sel  = (op == 3'd3);
    wire or_sel   = (op == 3'd4);
    wire xor_sel  = (op == 3'd5);
    wire pass_sel = (op == 3'd0) | (op[2:1] == 2'b11);

    // bit generate and propagate
    wire [31:0] operand_b = b ^ {32{subtract}};
    wire [31:0] bit_generate = a & operand_b;
    wire [31:0] bit_propagate = a ^ operand_b;

    // carry tree, level l at [32*l +: 32]
    wire [191:0] group_generate;
    wire [191:0] group_propagate;

    assign group_generate[31:0] = {bit_generate[31:1], bit_generate[0] | (bit_propagate[0] & subtract)};
    assign group_propagate[31:0] = bit_propagate;

    genvar level;
    genvar index;

    generate
        for (level = 0; level < 5; level = level + 1) begin : g_level
            localparam SPAN = 1 << level;

            for (index = 0; index < 32; index = index + 1) begin : g_node
                if (index >= SPAN) begin : g_merge
                    assign group_generate[32*(level+1)+index] = group_generate[32*level+index] | (group_propagate[32*level+index] & group_generate[32*level+index-SPAN]);
                    assign group_propagate[32*(level+1)+index] = group_propagate[32*level+index] & group_propagate[32*level+index-SPAN];
                end else begin : g_keep
                    assign group_generate[32*(level+1)+index] = group_generate[32*level+index];
                    assign group_propagate[32*(level+1)+index] = group_propagate[32*level+index];
                end
            end
        end
    endgenerate

    wire [31:0] carry = {group_generate[190:160], subtract};

    // logic results
    wire [31:0] logic_result = ({32{and_sel}} & a & b) | ({32{or_sel}} & (a | b)) | ({32{xor_sel}} & (a ^ b)) | ({32{pass_sel}} & a);

    // result for each carry value
    wire [31:0] result_carry_low = ({32{arith}} & bit_propagate) | logic_result;
    wire [31:0] result_carry_high = ({32{arith}} & ~bit_propagate) | logic_result;

    assign result = (carry & result_carry_high) | (~carry & result_carry_low);

endmodule
