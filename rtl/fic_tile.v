// Routing tile. The word, nibble and control planes cross the tile through
// output selects into a register on every out track, so a value moves one tile
// a cycle. Six word input selects feed the add/logic, flag and unpacker sites,
// while the LUTs and packers read in tracks directly. The configuration sits in
// 38 frames of flops, written through a registered port.
module fic_tile #(
    parameter WORD_TRACKS = 5
) (
    input  wire                      fab_clk,
    input  wire                      fab_rst_n,

    input  wire                      cfg_we,
    input  wire [5:0]                cfg_addr,
    input  wire [31:0]               cfg_data,

    input  wire                      scan_en,
    input  wire                      test_mode,
    input  wire [3:0]                scan_in,
    output wire [3:0]                scan_out,

    input  wire [32*WORD_TRACKS-1:0] n_word_in,
    output wire [32*WORD_TRACKS-1:0] n_word_out,
    input  wire [31:0]               n_nib_in,
    output wire [31:0]               n_nib_out,
    input  wire [31:0]               n_ctl_in,
    output wire [31:0]               n_ctl_out,

    input  wire [32*WORD_TRACKS-1:0] e_word_in,
    output wire [32*WORD_TRACKS-1:0] e_word_out,
    input  wire [31:0]               e_nib_in,
    output wire [31:0]               e_nib_out,
    input  wire [31:0]               e_ctl_in,
    output wire [31:0]               e_ctl_out,

    input  wire [32*WORD_TRACKS-1:0] s_word_in,
    output wire [32*WORD_TRACKS-1:0] s_word_out,
    input  wire [31:0]               s_nib_in,
    output wire [31:0]               s_nib_out,
    input  wire [31:0]               s_ctl_in,
    output wire [31:0]               s_ctl_out,

    input  wire [32*WORD_TRACKS-1:0] w_word_in,
    output wire [32*WORD_TRACKS-1:0] w_word_out,
    input  wire [31:0]               w_nib_in,
    output wire [31:0]               w_nib_out,
    input  wire [31:0]               w_ctl_in,
    output wire [31:0]               w_ctl_out
);

    localparam WORD_BITS = 32 * WORD_TRACKS;
    localparam FRAMES = 38;

    genvar side;
    genvar track;
    genvar index;

    // internal reset
    wire reset_n;

    fic_reset_sync u_reset (
        .clk       (fab_clk),
        .rst_in_n  (fab_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reset_n)
    );

    wire internal_reset = ~reset_n;

    // config port
    reg        cfg_write;
    reg [5:0]  cfg_index;
    reg [31:0] cfg_word;

    always @(posedge fab_clk) begin
        if (internal_reset) begin
            cfg_write <= 1'b0;
            cfg_index <= 6'd0;
            cfg_word  <= 32'd0;
        end else begin
            cfg_write <= cfg_we;
            cfg_index <= cfg_addr;
            cfg_word  <= cfg_data;
        end
    end

    wire [FRAMES-1:0] frame_write;

    generate
        for (index = 0; index < FRAMES; index = index + 1) begin : g_frame_write
            localparam [5:0] FRAME = index;

            assign frame_write[index] = cfg_write & (cfg_index == FRAME);
        end
    endgenerate

    // configuration frames
    wire [12*WORD_TRACKS-1:0] word_out_code;
    wire [95:0]               nib_out_code;
    wire [383:0]              ctl_out_code;
    wire [29:0]               word_in_code;
    wire [11:0]               site_config;
    wire [159:0]              lut_in_code;
    wire [127:0]              lut_table;

    generate
        for (side = 0; side < 4; side = side + 1) begin : g_word_out_frame
            fic_tile_cfg_frame #(
                .WIDTH (3*WORD_TRACKS)
            ) u_frame (
                .clk     (fab_clk),
                .reset   (internal_reset),
                .write   (frame_write[side]),
                .scan_en (scan_en),
                .data    (cfg_word[3*WORD_TRACKS-1:0]),
                .fields  (word_out_code[3*WORD_TRACKS*side +: 3*WORD_TRACKS])
            );
        end

        for (side = 0; side < 4; side = side + 1) begin : g_nib_out_frame
            fic_tile_cfg_frame #(
                .WIDTH (24)
            ) u_frame (
                .clk     (fab_clk),
                .reset   (internal_reset),
                .write   (frame_write[4+side]),
                .scan_en (scan_en),
                .data    (cfg_word[23:0]),
                .fields  (nib_out_code[24*side +: 24])
            );
        end

        for (index = 0; index < 16; index = index + 1) begin : g_ctl_out_frame
            fic_tile_cfg_frame #(
                .WIDTH (24)
            ) u_frame (
                .clk     (fab_clk),
                .reset   (internal_reset),
                .write   (frame_write[8+index]),
                .scan_en (scan_en),
                .data    (cfg_word[23:0]),
                .fields  (ctl_out_code[24*index +: 24])
            );
        end
    endgenerate

    fic_tile_cfg_frame #(
        .WIDTH (30)
    ) u_word_in_frame (
        .clk     (fab_clk),
        .reset   (internal_reset),
        .write   (frame_write[24]),
        .scan_en (scan_en),
        .data    (cfg_word[29:0]),
        .fields  (word_in_code)
    );

    fic_tile_cfg_frame #(
        .WIDTH (12)
    ) u_site_frame (
        .clk     (fab_clk),
        .reset   (internal_reset),
        .write   (frame_write[25]),
        .scan_en (scan_en),
        .data    (cfg_word[11:0]),
        .fields  (site_config)
    );

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_lut_in_frame
            fic_tile_cfg_frame #(
                .WIDTH (20)
            ) u_frame (
                .clk     (fab_clk),
                .reset   (internal_reset),
                .write   (frame_write[26+index]),
                .scan_en (scan_en),
                .data    (cfg_word[19:0]),
                .fields  (lut_in_code[20*index +: 20])
            );
        end

        for (index = 0; index < 4; index = index + 1) begin : g_lut_table_frame
            fic_tile_cfg_frame #(
                .WIDTH (32)
            ) u_frame (
                .clk     (fab_clk),
                .reset   (internal_reset),
                .write   (frame_write[34+index]),
                .scan_en (scan_en),
                .data    (cfg_word),
                .fields  (lut_table[32*index +: 32])
            );
        end
    endgenerate

    // in tracks, side s at the s-th slice
    wire [4*WORD_BITS-1:0] word_in = {w_word_in, s_word_in, e_word_in, n_word_in};
    wire [127:0]           nib_in = {w_nib_in, s_nib_in, e_nib_in, n_nib_in};
    wire [127:0]           ctl_in = {w_ctl_in, s_ctl_in, e_ctl_in, n_ctl_in};

    // word input selects
    wire [191:0] site_word;

    generate
        for (index = 0; index < 6; index = index + 1) begin : g_word_select
            fic_tile_word_select #(
                .WORD_TRACKS (WORD_TRACKS)
            ) u_word_select (
                .code    (word_in_code[5*index +: 5]),
                .word_in (word_in),
                .word    (site_word[32*index +: 32])
            );
        end
    endgenerate

    wire [31:0] unpack_0 = site_word[159:128];
    wire [31:0] unpack_1 = site_word[191:160];

    // add/logic and flag units
    wire [31:0] alu_0;
    wire [31:0] alu_1;
    wire [9:0]  flag;

    fic_tile_alu u_alu_0 (
        .op     (site_config[2:0]),
        .a      (site_word[31:0]),
        .b      (site_word[63:32]),
        .result (alu_0)
    );

    fic_tile_alu u_alu_1 (
        .op     (site_config[5:3]),
        .a      (site_word[95:64]),
        .b      (site_word[127:96]),
        .result (alu_1)
    );

    fic_tile_flag u_flag_0 (
        .a     (site_word[31:0]),
        .b     (site_word[63:32]),
        .flags (flag[4:0])
    );

    fic_tile_flag u_flag_1 (
        .a     (site_word[95:64]),
        .b     (site_word[127:96]),
        .flags (flag[9:5])
    );

    // packers
    wire [31:0] packer_0;
    wire [31:0] packer_1;

    fic_tile_packer u_packer_0 (
        .side   (site_config[7:6]),
        .plane  (site_config[8]),
        .nib_in (nib_in),
        .ctl_in (ctl_in),
        .word   (packer_0)
    );

    fic_tile_packer u_packer_1 (
        .side   (site_config[10:9]),
        .plane  (site_config[11]),
        .nib_in (nib_in),
        .ctl_in (ctl_in),
        .word   (packer_1)
    );

    // LUTs
    wire [7:0] lut;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_lut
            fic_tile_lut u_lut (
                .select      (lut_in_code[20*index +: 20]),
                .truth_table (lut_table[16*index +: 16]),
                .ctl_in      (ctl_in),
                .out         (lut[index])
            );
        end
    endgenerate

    // output selects and out registers
    wire [4*WORD_BITS-1:0] word_out;
    wire [127:0]           nib_out;
    wire [127:0]           ctl_out;

    generate
        for (side = 0; side < 4; side = side + 1) begin : g_side
            localparam ACROSS = (side + 2) % 4;
            localparam NEXT = (side + 1) % 4;
            localparam PREVIOUS = (side + 3) % 4;

            for (track = 0; track < WORD_TRACKS; track = track + 1) begin : g_word_track
                fic_tile_out_select #(
                    .WIDTH (32)
                ) u_out (
                    .clk       (fab_clk),
                    .reset     (internal_reset),
                    .code      (word_out_code[3*WORD_TRACKS*side+3*track +: 3]),
                    .sources   ({packer_1,
                                 packer_0,
                                 alu_1,
                                 alu_0,
                                 word_in[WORD_BITS*PREVIOUS+32*track +: 32],
                                 word_in[WORD_BITS*NEXT+32*track +: 32],
                                 word_in[WORD_BITS*ACROSS+32*track +: 32]}),
                    .track_out (word_out[WORD_BITS*side+32*track +: 32])
                );
            end

            for (track = 0; track < 8; track = track + 1) begin : g_nib_track
                fic_tile_out_select #(
                    .WIDTH (4)
                ) u_out (
                    .clk       (fab_clk),
                    .reset     (internal_reset),
                    .code      (nib_out_code[24*side+3*track +: 3]),
                    .sources   ({8'd0,
                                 unpack_1[4*track +: 4],
                                 unpack_0[4*track +: 4],
                                 nib_in[32*PREVIOUS+4*track +: 4],
                                 nib_in[32*NEXT+4*track +: 4],
                                 nib_in[32*ACROSS+4*track +: 4]}),
                    .track_out (nib_out[32*side+4*track +: 4])
                );
            end

            for (track = 0; track < 32; track = track + 1) begin : g_ctl_track
                fic_tile_out_select #(
                    .WIDTH (1)
                ) u_out (
                    .clk       (fab_clk),
                    .reset     (internal_reset),
                    .code      (ctl_out_code[96*side+3*track +: 3]),
                    .sources   ({flag[track%10],
                                 lut[track%8],
                                 unpack_1[track],
                                 unpack_0[track],
                                 ctl_in[32*PREVIOUS+track],
                                 ctl_in[32*NEXT+track],
                                 ctl_in[32*ACROSS+track]}),
                    .track_out (ctl_out[32*side+track])
                );
            end
        end
    endgenerate

    assign n_word_out = word_out[0 +: WORD_BITS];
    assign e_word_out = word_out[WORD_BITS +: WORD_BITS];
    assign s_word_out = word_out[2*WORD_BITS +: WORD_BITS];
    assign w_word_out = word_out[3*WORD_BITS +: WORD_BITS];

    assign n_nib_out = nib_out[31:0];
    assign e_nib_out = nib_out[63:32];
    assign s_nib_out = nib_out[95:64];
    assign w_nib_out = nib_out[127:96];

    assign n_ctl_out = ctl_out[31:0];
    assign e_ctl_out = ctl_out[63:32];
    assign s_ctl_out = ctl_out[95:64];
    assign w_ctl_out = ctl_out[127:96];

    // scan chains are stitched in the layout flow
    assign scan_out = 4'd0;

endmodule
