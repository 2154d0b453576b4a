// Top of the interconnect region, with eight routing tiles in two rows of four
// about an always-on spine. The south row is rotated by 180 degrees, so its S
// sides face the spine and its W sides face east. The top holds the register
// port, frame buffer, loader, power control, edge stream units, clamps and
// the two bus stages.
module fic_top (
    input  wire         fab_clk,
    input  wire         bus_clk,
    input  wire         reg_clk,
    input  wire         fab_rst_n,
    input  wire         bus_rst_n,
    input  wire         reg_rst_n,
    input  wire         fab_pgood,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire [31:0]  stream_in0_data,
    input  wire         stream_in0_valid,
    output wire         stream_in0_ready,

    input  wire [31:0]  stream_in1_data,
    input  wire         stream_in1_valid,
    output wire         stream_in1_ready,

    input  wire [31:0]  stream_in2_data,
    input  wire         stream_in2_valid,
    output wire         stream_in2_ready,

    input  wire [31:0]  stream_in3_data,
    input  wire         stream_in3_valid,
    output wire         stream_in3_ready,

    output wire [31:0]  stream_out0_data,
    output wire         stream_out0_valid,
    input  wire         stream_out0_ready,

    output wire [31:0]  stream_out1_data,
    output wire         stream_out1_valid,
    input  wire         stream_out1_ready,

    output wire [31:0]  stream_out2_data,
    output wire         stream_out2_valid,
    input  wire         stream_out2_ready,

    output wire [31:0]  stream_out3_data,
    output wire         stream_out3_valid,
    input  wire         stream_out3_ready,

    input  wire [287:0] bus_in,
    output wire [287:0] bus_out,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // The tile is hardened once with its default word tracks and instantiated
    // without an override, so this value must equal that default.
    localparam WORD_TRACKS = 5;
    localparam WORD_BITS = 32 * WORD_TRACKS;

    genvar column;

    // reset synchronizers
    wire fab_rst_sync_n;
    wire bus_rst_sync_n;
    wire reg_rst_sync_n;

    fic_reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_in_n  (fab_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fab_rst_sync_n)
    );

    fic_reset_sync u_bus_reset_sync (
        .clk       (bus_clk),
        .rst_in_n  (bus_rst_n),
        .test_mode (test_mode),
        .rst_out_n (bus_rst_sync_n)
    );

    fic_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_sync_n)
    );

    // bus
    fic_bus_pipe #(
        .WIDTH (288)
    ) u_bus_pipe (
        .clk     (bus_clk),
        .rst_n   (bus_rst_sync_n),
        .bus_in  (bus_in),
        .bus_out (bus_out)
    );

    // register port
    wire        frame_push;
    wire [41:0] push_frame;
    wire        frame_ready;
    wire        frame_full;
    wire        frame_empty;
    wire [4:0]  frame_free;

    wire        bridge_start;
    wire        bridge_abort;
    wire        bridge_write;
    wire [2:0]  bridge_select;
    wire [7:0]  bridge_high;
    wire [4:0]  bridge_low;
    wire        bridge_idle;
    wire        bridge_done;
    wire [7:0]  bridge_read_high;
    wire [4:0]  bridge_read_low;

    wire        loader_busy;
    wire        tiles_ready;
    wire        tiles_ready_status;
    wire        fabric_in_reset;

    fic_regport u_regport (
        .clk              (reg_clk),
        .rst_n            (reg_rst_sync_n),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .frame_push       (frame_push),
        .frame            (push_frame),
        .frame_ready      (frame_ready),
        .frame_full       (frame_full),
        .frame_empty      (frame_empty),
        .frame_free       (frame_free),
        .bridge_start     (bridge_start),
        .bridge_abort     (bridge_abort),
        .bridge_write     (bridge_write),
        .bridge_select    (bridge_select),
        .bridge_high      (bridge_high),
        .bridge_low       (bridge_low),
        .bridge_idle      (bridge_idle),
        .bridge_done      (bridge_done),
        .bridge_read_high (bridge_read_high),
        .bridge_read_low  (bridge_read_low),
        .loader_busy      (loader_busy),
        .tiles_ready      (tiles_ready_status),
        .fabric_in_reset  (fabric_in_reset),
        .fab_pgood        (fab_pgood)
    );

    // control registers on fab_clk
    wire        ctrl_write;
    wire        join_write;
    wire [3:0]  thresh_write;
    wire [7:0]  write_high;
    wire [4:0]  write_low;
    wire        fabric_reset;
    wire        clamp;
    wire        config_lost;
    wire [7:0]  clock_enable;
    wire [3:0]  join_mask;
    wire [19:0] thresholds;

    fic_ctrl_bridge u_ctrl_bridge (
        .scan_en      (scan_en),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_sync_n),
        .start        (bridge_start),
        .cancel       (bridge_abort),
        .write        (bridge_write),
        .select       (bridge_select),
        .write_high   (bridge_high),
        .write_low    (bridge_low),
        .idle         (bridge_idle),
        .done         (bridge_done),
        .read_high    (bridge_read_high),
        .read_low     (bridge_read_low),
        .fab_clk      (fab_clk),
        .fab_rst_n    (fab_rst_sync_n),
        .ctrl_write   (ctrl_write),
        .join_write   (join_write),
        .thresh_write (thresh_write),
        .data_high    (write_high),
        .data_low     (write_low),
        .fabric_reset (fabric_reset),
        .clamp        (clamp),
        .config_lost  (config_lost),
        .clock_enable (clock_enable),
        .join_mask    (join_mask),
        .thresholds   (thresholds)
    );

    // frame buffer
    wire        frame_valid;
    wire        frame_pop;
    wire [41:0] head_frame;

    fic_frame_fifo u_frame_fifo (
        .scan_en     (scan_en),
        .write_clk   (reg_clk),
        .write_rst_n (reg_rst_sync_n),
        .push        (frame_push),
        .push_frame  (push_frame),
        .write_ready (frame_ready),
        .write_full  (frame_full),
        .write_empty (frame_empty),
        .write_free  (frame_free),
        .read_clk    (fab_clk),
        .read_rst_n  (fab_rst_sync_n),
        .pop         (frame_pop),
        .read_valid  (frame_valid),
        .read_frame  (head_frame)
    );

    // loader
    wire [7:0]  cfg_we;
    wire [5:0]  cfg_addr;
    wire [31:0] cfg_data;

    fic_loader u_loader (
        .clk          (fab_clk),
        .rst_n        (fab_rst_sync_n),
        .scan_en      (scan_en),
        .frame_valid  (frame_valid),
        .frame        (head_frame),
        .pop          (frame_pop),
        .tiles_ready  (tiles_ready),
        .clock_enable (clock_enable),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .busy         (loader_busy)
    );

    // power control
    wire       clamp_n;
    wire       scan_clamp_n;
    wire       stream_enable_next;
    wire       tile_rst_n;
    wire [7:0] tile_clock_enable;

    fic_power_ctrl u_power_ctrl (
        .clk                (fab_clk),
        .rst_n              (fab_rst_sync_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .fab_pgood          (fab_pgood),
        .ctrl_write         (ctrl_write),
        .write_fabric_reset (write_low[0]),
        .write_clamp        (write_low[1]),
        .write_clock_enable (write_high),
        .write_config_lost  (write_low[2]),
        .fabric_reset       (fabric_reset),
        .clamp              (clamp),
        .clock_enable       (clock_enable),
        .config_lost        (config_lost),
        .clamp_n            (clamp_n),
        .scan_clamp_n       (scan_clamp_n),
        .stream_enable_next (stream_enable_next),
        .tile_rst_n         (tile_rst_n),
        .tiles_ready        (tiles_ready),
        .tiles_ready_status (tiles_ready_status),
        .tile_clock_enable  (tile_clock_enable),
        .in_reset           (fabric_in_reset)
    );

    // tile clock gates
    wire [7:0] tile_clk;

    fic_clock_gate u_clock_gate_0 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[0])
    );

    fic_clock_gate u_clock_gate_1 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[1])
    );

    fic_clock_gate u_clock_gate_2 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[2])
    );

    fic_clock_gate u_clock_gate_3 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[3])
    );

    fic_clock_gate u_clock_gate_4 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[4]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[4])
    );

    fic_clock_gate u_clock_gate_5 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[5]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[5])
    );

    fic_clock_gate u_clock_gate_6 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[6]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[6])
    );

    fic_clock_gate u_clock_gate_7 (
        .clk         (fab_clk),
        .enable      (tile_clock_enable[7]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[7])
    );

    // tile array nets, indexed by tile
    wire [WORD_BITS-1:0] n_word_in [0:7];
    wire [WORD_BITS-1:0] n_word_out [0:7];
    wire [31:0]          n_nib_in [0:7];
    wire [31:0]          n_nib_out [0:7];
    wire [31:0]          n_ctl_in [0:7];
    wire [31:0]          n_ctl_out [0:7];
    wire [WORD_BITS-1:0] e_word_in [0:7];
    wire [WORD_BITS-1:0] e_word_out [0:7];
    wire [31:0]          e_nib_in [0:7];
    wire [31:0]          e_nib_out [0:7];
    wire [31:0]          e_ctl_in [0:7];
    wire [31:0]          e_ctl_out [0:7];
    wire [WORD_BITS-1:0] s_word_in [0:7];
    wire [WORD_BITS-1:0] s_word_out [0:7];
    wire [31:0]          s_nib_in [0:7];
    wire [31:0]          s_nib_out [0:7];
    wire [31:0]          s_ctl_in [0:7];
    wire [31:0]          s_ctl_out [0:7];
    wire [WORD_BITS-1:0] w_word_in [0:7];
    wire [WORD_BITS-1:0] w_word_out [0:7];
    wire [31:0]          w_nib_in [0:7];
    wire [31:0]          w_nib_out [0:7];
    wire [31:0]          w_ctl_in [0:7];
    wire [31:0]          w_ctl_out [0:7];

    // stream tracks of the north row
    wire [31:0] stream_in_word [0:3];
    wire [3:0]  stream_in_valid;
    wire [3:0]  stream_out_ready;
    wire [33:0] north_clamped [0:3];

    generate
        for (column = 0; column < 3; column = column + 1) begin : gen_row_link
            // north row, E of tile c to W of tile c+1
            assign w_word_in[column+1] = e_word_out[column];
            assign w_nib_in[column+1] = e_nib_out[column];
            assign w_ctl_in[column+1] = e_ctl_out[column];
            assign e_word_in[column] = w_word_out[column+1];
            assign e_nib_in[column] = w_nib_out[column+1];
            assign e_ctl_in[column] = w_ctl_out[column+1];

            // south row, W of tile c+4 faces E of tile c+5
            assign e_word_in[column+5] = w_word_out[column+4];
            assign e_nib_in[column+5] = w_nib_out[column+4];
            assign e_ctl_in[column+5] = w_ctl_out[column+4];
            assign w_word_in[column+4] = e_word_out[column+5];
            assign w_nib_in[column+4] = e_nib_out[column+5];
            assign w_ctl_in[column+4] = e_ctl_out[column+5];
        end

        for (column = 0; column < 4; column = column + 1) begin : gen_column
            // across the spine, S faces S
            assign s_word_in[column+4] = s_word_out[column];
            assign s_nib_in[column+4] = s_nib_out[column];
            assign s_ctl_in[column+4] = s_ctl_out[column];
            assign s_word_in[column] = s_word_out[column+4];
            assign s_nib_in[column] = s_nib_out[column+4];
            assign s_ctl_in[column] = s_ctl_out[column+4];

            // south edge loopback, N sides of the south row
            assign n_word_in[column+4] = n_word_out[column+4];
            assign n_nib_in[column+4] = n_nib_out[column+4];
            assign n_ctl_in[column+4] = n_ctl_out[column+4];

            // north edge, loopback but for the stream tracks
            assign n_word_in[column] = {n_word_out[column][WORD_BITS-1:32], stream_in_word[column]};
            assign n_nib_in[column] = n_nib_out[column];
            assign n_ctl_in[column] = {n_ctl_out[column][31:2], stream_out_ready[column], stream_in_valid[column]};
        end
    endgenerate

    // west edge loopback, tile 0 W and tile 4 E
    assign w_word_in[0] = w_word_out[0];
    assign w_nib_in[0] = w_nib_out[0];
    assign w_ctl_in[0] = w_ctl_out[0];
    assign e_word_in[4] = e_word_out[4];
    assign e_nib_in[4] = e_nib_out[4];
    assign e_ctl_in[4] = e_ctl_out[4];

    // east edge loopback, tile 3 E and tile 7 W
    assign e_word_in[3] = e_word_out[3];
    assign e_nib_in[3] = e_nib_out[3];
    assign e_ctl_in[3] = e_ctl_out[3];
    assign w_word_in[7] = w_word_out[7];
    assign w_nib_in[7] = w_nib_out[7];
    assign w_ctl_in[7] = w_ctl_out[7];

    // tiles
    wire [31:0] tile_scan_out;

    fic_tile u_tile_0 (
        .fab_clk    (tile_clk[0]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[0]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (tile_scan_out[3:0]),
        .n_word_in  (n_word_in[0]),
        .n_word_out (n_word_out[0]),
        .n_nib_in   (n_nib_in[0]),
        .n_nib_out  (n_nib_out[0]),
        .n_ctl_in   (n_ctl_in[0]),
        .n_ctl_out  (n_ctl_out[0]),
        .e_word_in  (e_word_in[0]),
        .e_word_out (e_word_out[0]),
        .e_nib_in   (e_nib_in[0]),
        .e_nib_out  (e_nib_out[0]),
        .e_ctl_in   (e_ctl_in[0]),
        .e_ctl_out  (e_ctl_out[0]),
        .s_word_in  (s_word_in[0]),
        .s_word_out (s_word_out[0]),
        .s_nib_in   (s_nib_in[0]),
        .s_nib_out  (s_nib_out[0]),
        .s_ctl_in   (s_ctl_in[0]),
        .s_ctl_out  (s_ctl_out[0]),
        .w_word_in  (w_word_in[0]),
        .w_word_out (w_word_out[0]),
        .w_nib_in   (w_nib_in[0]),
        .w_nib_out  (w_nib_out[0]),
        .w_ctl_in   (w_ctl_in[0]),
        .w_ctl_out  (w_ctl_out[0])
    );

    fic_tile u_tile_1 (
        .fab_clk    (tile_clk[1]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[1]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (tile_scan_out[7:4]),
        .n_word_in  (n_word_in[1]),
        .n_word_out (n_word_out[1]),
        .n_nib_in   (n_nib_in[1]),
        .n_nib_out  (n_nib_out[1]),
        .n_ctl_in   (n_ctl_in[1]),
        .n_ctl_out  (n_ctl_out[1]),
        .e_word_in  (e_word_in[1]),
        .e_word_out (e_word_out[1]),
        .e_nib_in   (e_nib_in[1]),
        .e_nib_out  (e_nib_out[1]),
        .e_ctl_in   (e_ctl_in[1]),
        .e_ctl_out  (e_ctl_out[1]),
        .s_word_in  (s_word_in[1]),
        .s_word_out (s_word_out[1]),
        .s_nib_in   (s_nib_in[1]),
        .s_nib_out  (s_nib_out[1]),
        .s_ctl_in   (s_ctl_in[1]),
        .s_ctl_out  (s_ctl_out[1]),
        .w_word_in  (w_word_in[1]),
        .w_word_out (w_word_out[1]),
        .w_nib_in   (w_nib_in[1]),
        .w_nib_out  (w_nib_out[1]),
        .w_ctl_in   (w_ctl_in[1]),
        .w_ctl_out  (w_ctl_out[1])
    );

    fic_tile u_tile_2 (
        .fab_clk    (tile_clk[2]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[2]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (tile_scan_out[11:8]),
        .n_word_in  (n_word_in[2]),
        .n_word_out (n_word_out[2]),
        .n_nib_in   (n_nib_in[2]),
        .n_nib_out  (n_nib_out[2]),
        .n_ctl_in   (n_ctl_in[2]),
        .n_ctl_out  (n_ctl_out[2]),
        .e_word_in  (e_word_in[2]),
        .e_word_out (e_word_out[2]),
        .e_nib_in   (e_nib_in[2]),
        .e_nib_out  (e_nib_out[2]),
        .e_ctl_in   (e_ctl_in[2]),
        .e_ctl_out  (e_ctl_out[2]),
        .s_word_in  (s_word_in[2]),
        .s_word_out (s_word_out[2]),
        .s_nib_in   (s_nib_in[2]),
        .s_nib_out  (s_nib_out[2]),
        .s_ctl_in   (s_ctl_in[2]),
        .s_ctl_out  (s_ctl_out[2]),
        .w_word_in  (w_word_in[2]),
        .w_word_out (w_word_out[2]),
        .w_nib_in   (w_nib_in[2]),
        .w_nib_out  (w_nib_out[2]),
        .w_ctl_in   (w_ctl_in[2]),
        .w_ctl_out  (w_ctl_out[2])
    );

    fic_tile u_tile_3 (
        .fab_clk    (tile_clk[3]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[3]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (tile_scan_out[15:12]),
        .n_word_in  (n_word_in[3]),
        .n_word_out (n_word_out[3]),
        .n_nib_in   (n_nib_in[3]),
        .n_nib_out  (n_nib_out[3]),
        .n_ctl_in   (n_ctl_in[3]),
        .n_ctl_out  (n_ctl_out[3]),
        .e_word_in  (e_word_in[3]),
        .e_word_out (e_word_out[3]),
        .e_nib_in   (e_nib_in[3]),
        .e_nib_out  (e_nib_out[3]),
        .e_ctl_in   (e_ctl_in[3]),
        .e_ctl_out  (e_ctl_out[3]),
        .s_word_in  (s_word_in[3]),
        .s_word_out (s_word_out[3]),
        .s_nib_in   (s_nib_in[3]),
        .s_nib_out  (s_nib_out[3]),
        .s_ctl_in   (s_ctl_in[3]),
        .s_ctl_out  (s_ctl_out[3]),
        .w_word_in  (w_word_in[3]),
        .w_word_out (w_word_out[3]),
        .w_nib_in   (w_nib_in[3]),
        .w_nib_out  (w_nib_out[3]),
        .w_ctl_in   (w_ctl_in[3]),
        .w_ctl_out  (w_ctl_out[3])
    );

    fic_tile u_tile_4 (
        .fab_clk    (tile_clk[4]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[4]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[19:16]),
        .scan_out   (tile_scan_out[19:16]),
        .n_word_in  (n_word_in[4]),
        .n_word_out (n_word_out[4]),
        .n_nib_in   (n_nib_in[4]),
        .n_nib_out  (n_nib_out[4]),
        .n_ctl_in   (n_ctl_in[4]),
        .n_ctl_out  (n_ctl_out[4]),
        .e_word_in  (e_word_in[4]),
        .e_word_out (e_word_out[4]),
        .e_nib_in   (e_nib_in[4]),
        .e_nib_out  (e_nib_out[4]),
        .e_ctl_in   (e_ctl_in[4]),
        .e_ctl_out  (e_ctl_out[4]),
        .s_word_in  (s_word_in[4]),
        .s_word_out (s_word_out[4]),
        .s_nib_in   (s_nib_in[4]),
        .s_nib_out  (s_nib_out[4]),
        .s_ctl_in   (s_ctl_in[4]),
        .s_ctl_out  (s_ctl_out[4]),
        .w_word_in  (w_word_in[4]),
        .w_word_out (w_word_out[4]),
        .w_nib_in   (w_nib_in[4]),
        .w_nib_out  (w_nib_out[4]),
        .w_ctl_in   (w_ctl_in[4]),
        .w_ctl_out  (w_ctl_out[4])
    );

    fic_tile u_tile_5 (
        .fab_clk    (tile_clk[5]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[5]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:20]),
        .scan_out   (tile_scan_out[23:20]),
        .n_word_in  (n_word_in[5]),
        .n_word_out (n_word_out[5]),
        .n_nib_in   (n_nib_in[5]),
        .n_nib_out  (n_nib_out[5]),
        .n_ctl_in   (n_ctl_in[5]),
        .n_ctl_out  (n_ctl_out[5]),
        .e_word_in  (e_word_in[5]),
        .e_word_out (e_word_out[5]),
        .e_nib_in   (e_nib_in[5]),
        .e_nib_out  (e_nib_out[5]),
        .e_ctl_in   (e_ctl_in[5]),
        .e_ctl_out  (e_ctl_out[5]),
        .s_word_in  (s_word_in[5]),
        .s_word_out (s_word_out[5]),
        .s_nib_in   (s_nib_in[5]),
        .s_nib_out  (s_nib_out[5]),
        .s_ctl_in   (s_ctl_in[5]),
        .s_ctl_out  (s_ctl_out[5]),
        .w_word_in  (w_word_in[5]),
        .w_word_out (w_word_out[5]),
        .w_nib_in   (w_nib_in[5]),
        .w_nib_out  (w_nib_out[5]),
        .w_ctl_in   (w_ctl_in[5]),
        .w_ctl_out  (w_ctl_out[5])
    );

    fic_tile u_tile_6 (
        .fab_clk    (tile_clk[6]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[6]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[27:24]),
        .scan_out   (tile_scan_out[27:24]),
        .n_word_in  (n_word_in[6]),
        .n_word_out (n_word_out[6]),
        .n_nib_in   (n_nib_in[6]),
        .n_nib_out  (n_nib_out[6]),
        .n_ctl_in   (n_ctl_in[6]),
        .n_ctl_out  (n_ctl_out[6]),
        .e_word_in  (e_word_in[6]),
        .e_word_out (e_word_out[6]),
        .e_nib_in   (e_nib_in[6]),
        .e_nib_out  (e_nib_out[6]),
        .e_ctl_in   (e_ctl_in[6]),
        .e_ctl_out  (e_ctl_out[6]),
        .s_word_in  (s_word_in[6]),
        .s_word_out (s_word_out[6]),
        .s_nib_in   (s_nib_in[6]),
        .s_nib_out  (s_nib_out[6]),
        .s_ctl_in   (s_ctl_in[6]),
        .s_ctl_out  (s_ctl_out[6]),
        .w_word_in  (w_word_in[6]),
        .w_word_out (w_word_out[6]),
        .w_nib_in   (w_nib_in[6]),
        .w_nib_out  (w_nib_out[6]),
        .w_ctl_in   (w_ctl_in[6]),
        .w_ctl_out  (w_ctl_out[6])
    );

    fic_tile u_tile_7 (
        .fab_clk    (tile_clk[7]),
        .fab_rst_n  (tile_rst_n),
        .cfg_we     (cfg_we[7]),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[31:28]),
        .scan_out   (tile_scan_out[31:28]),
        .n_word_in  (n_word_in[7]),
        .n_word_out (n_word_out[7]),
        .n_nib_in   (n_nib_in[7]),
        .n_nib_out  (n_nib_out[7]),
        .n_ctl_in   (n_ctl_in[7]),
        .n_ctl_out  (n_ctl_out[7]),
        .e_word_in  (e_word_in[7]),
        .e_word_out (e_word_out[7]),
        .e_nib_in   (e_nib_in[7]),
        .e_nib_out  (e_nib_out[7]),
        .e_ctl_in   (e_ctl_in[7]),
        .e_ctl_out  (e_ctl_out[7]),
        .s_word_in  (s_word_in[7]),
        .s_word_out (s_word_out[7]),
        .s_nib_in   (s_nib_in[7]),
        .s_nib_out  (s_nib_out[7]),
        .s_ctl_in   (s_ctl_in[7]),
        .s_ctl_out  (s_ctl_out[7]),
        .w_word_in  (w_word_in[7]),
        .w_word_out (w_word_out[7]),
        .w_nib_in   (w_nib_in[7]),
        .w_nib_out  (w_nib_out[7]),
        .w_ctl_in   (w_ctl_in[7]),
        .w_ctl_out  (w_ctl_out[7])
    );

    // tile outputs toward the stream units
    // The data, valid and ready bits that leave a north-row tile for the
    // stream units are clamped, because the tiles may be unpowered.
    fic_clamp #(
        .WIDTH (34)
    ) u_clamp_stream_0 (
        .d        ({n_ctl_out[0][1:0], n_word_out[0][31:0]}),
        .enable_n (clamp_n),
        .q        (north_clamped[0])
    );

    fic_clamp #(
        .WIDTH (34)
    ) u_clamp_stream_1 (
        .d        ({n_ctl_out[1][1:0], n_word_out[1][31:0]}),
        .enable_n (clamp_n),
        .q        (north_clamped[1])
    );

    fic_clamp #(
        .WIDTH (34)
    ) u_clamp_stream_2 (
        .d        ({n_ctl_out[2][1:0], n_word_out[2][31:0]}),
        .enable_n (clamp_n),
        .q        (north_clamped[2])
    );

    fic_clamp #(
        .WIDTH (34)
    ) u_clamp_stream_3 (
        .d        ({n_ctl_out[3][1:0], n_word_out[3][31:0]}),
        .enable_n (clamp_n),
        .q        (north_clamped[3])
    );

    // stream in units
    wire [3:0] can_pop;

    wire group_ready = &(~join_mask | can_pop);

    fic_stream_in u_stream_in_0 (
        .clk          (fab_clk),
        .rst_n        (fab_rst_sync_n),
        .scan_en      (scan_en),
        .stream_data  (stream_in0_data),
        .stream_valid (stream_in0_valid),
        .stream_ready (stream_in0_ready),
        .clamp        (clamp),
        .enable_next  (stream_enable_next),
        .fabric_ready (north_clamped[0][33]),
        .group_ready  (group_ready),
        .can_pop      (can_pop[0]),
        .tile_data    (stream_in_word[0]),
        .tile_valid   (stream_in_valid[0]),
        .join_write   (join_write),
        .write_join   (write_low[0]),
        .join_member  (join_mask[0])
    );

    fic_stream_in u_stream_in_1 (
        .clk          (fab_clk),
        .rst_n        (fab_rst_sync_n),
        .scan_en      (scan_en),
        .stream_data  (stream_in1_data),
        .stream_valid (stream_in1_valid),
        .stream_ready (stream_in1_ready),
        .clamp        (clamp),
        .enable_next  (stream_enable_next),
        .fabric_ready (north_clamped[1][33]),
        .group_ready  (group_ready),
        .can_pop      (can_pop[1]),
        .tile_data    (stream_in_word[1]),
        .tile_valid   (stream_in_valid[1]),
        .join_write   (join_write),
        .write_join   (write_low[1]),
        .join_member  (join_mask[1])
    );

    fic_stream_in u_stream_in_2 (
        .clk          (fab_clk),
        .rst_n        (fab_rst_sync_n),
        .scan_en      (scan_en),
        .stream_data  (stream_in2_data),
        .stream_valid (stream_in2_valid),
        .stream_ready (stream_in2_ready),
        .clamp        (clamp),
        .enable_next  (stream_enable_next),
        .fabric_ready (north_clamped[2][33]),
        .group_ready  (group_ready),
        .can_pop      (can_pop[2]),
        .tile_data    (stream_in_word[2]),
        .tile_valid   (stream_in_valid[2]),
        .join_write   (join_write),
        .write_join   (write_low[2]),
        .join_member  (join_mask[2])
    );

    fic_stream_in u_stream_in_3 (
        .clk          (fab_clk),
        .rst_n        (fab_rst_sync_n),
        .scan_en      (scan_en),
        .stream_data  (stream_in3_data),
        .stream_valid (stream_in3_valid),
        .stream_ready (stream_in3_ready),
        .clamp        (clamp),
        .enable_next  (stream_enable_next),
        .fabric_ready (north_clamped[3][33]),
        .group_ready  (group_ready),
        .can_pop      (can_pop[3]),
        .tile_data    (stream_in_word[3]),
        .tile_valid   (stream_in_valid[3]),
        .join_write   (join_write),
        .write_join   (write_low[3]),
        .join_member  (join_mask[3])
    );

    // stream out units
    fic_stream_out u_stream_out_0 (
        .clk             (fab_clk),
        .rst_n           (fab_rst_sync_n),
        .scan_en         (scan_en),
        .tile_data       (north_clamped[0][31:0]),
        .tile_valid      (north_clamped[0][32]),
        .fabric_ready    (stream_out_ready[0]),
        .stream_data     (stream_out0_data),
        .stream_valid    (stream_out0_valid),
        .stream_ready    (stream_out0_ready),
        .thresh_write    (thresh_write[0]),
        .write_threshold (write_low),
        .threshold       (thresholds[4:0])
    );

    fic_stream_out u_stream_out_1 (
        .clk             (fab_clk),
        .rst_n           (fab_rst_sync_n),
        .scan_en         (scan_en),
        .tile_data       (north_clamped[1][31:0]),
        .tile_valid      (north_clamped[1][32]),
        .fabric_ready    (stream_out_ready[1]),
        .stream_data     (stream_out1_data),
        .stream_valid    (stream_out1_valid),
        .stream_ready    (stream_out1_ready),
        .thresh_write    (thresh_write[1]),
        .write_threshold (write_low),
        .threshold       (thresholds[9:5])
    );

    fic_stream_out u_stream_out_2 (
        .clk             (fab_clk),
        .rst_n           (fab_rst_sync_n),
        .scan_en         (scan_en),
        .tile_data       (north_clamped[2][31:0]),
        .tile_valid      (north_clamped[2][32]),
        .fabric_ready    (stream_out_ready[2]),
        .stream_data     (stream_out2_data),
        .stream_valid    (stream_out2_valid),
        .stream_ready    (stream_out2_ready),
        .thresh_write    (thresh_write[2]),
        .write_threshold (write_low),
        .threshold       (thresholds[14:10])
    );

    fic_stream_out u_stream_out_3 (
        .clk             (fab_clk),
        .rst_n           (fab_rst_sync_n),
        .scan_en         (scan_en),
        .tile_data       (north_clamped[3][31:0]),
        .tile_valid      (north_clamped[3][32]),
        .fabric_ready    (stream_out_ready[3]),
        .stream_data     (stream_out3_data),
        .stream_valid    (stream_out3_valid),
        .stream_ready    (stream_out3_ready),
        .thresh_write    (thresh_write[3]),
        .write_threshold (write_low),
        .threshold       (thresholds[19:15])
    );

    // scan outputs
    // The tile chains leave through clamps that test mode holds open. The
    // top's own chains are stitched by the flow and read 0 here.
    fic_clamp #(
        .WIDTH (32)
    ) u_clamp_scan (
        .d        (tile_scan_out),
        .enable_n (scan_clamp_n),
        .q        (scan_out[31:0])
    );

    assign scan_out[39:32] = 8'd0;

endmodule
