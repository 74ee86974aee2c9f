// Shaped-64QAM soft demapper and carrier loop for two subcarriers of the hub receiver.
module dmp #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                axi_clk,
    input  wire                rst_n,
    input  wire                axi_rst_n,

    // equalizer
    input  wire                eq_sym_valid,
    input  wire [16*LANES-1:0] eq_sym_data,
    output wire                eq_err_valid,
    output wire [16*LANES-1:0] eq_err_data,

    // decoder
    output wire [32*LANES-1:0] llr_data,
    output wire                llr_valid,
    output wire                llr_last,
    input  wire                llr_ready,

    // AXI4-Lite
    input  wire                axi_awvalid,
    output wire                axi_awready,
    input  wire [15:0]         axi_awaddr,
    input  wire                axi_wvalid,
    output wire                axi_wready,
    input  wire [31:0]         axi_wdata,
    input  wire [3:0]          axi_wstrb,
    output wire                axi_bvalid,
    input  wire                axi_bready,
    output wire [1:0]          axi_bresp,
    input  wire                axi_arvalid,
    output wire                axi_arready,
    input  wire [15:0]         axi_araddr,
    output wire                axi_rvalid,
    input  wire                axi_rready,
    output wire [31:0]         axi_rdata,
    output wire [1:0]          axi_rresp,

    // test
    input  wire                scan_en,
    input  wire [7:0]          scan_in,
    output wire [7:0]          scan_out
);

    localparam SUBCARRIERS = LANES / 2;

    // The chains are stitched into the netlist after synthesis.
    assign scan_out = 8'd0;

    // RESETS

    wire reset;
    wire axi_reset;

    dmp_reset_pipe u_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (reset)
    );

    dmp_reset_pipe u_axi_reset (
        .clk     (axi_clk),
        .reset_n (axi_rst_n),
        .reset   (axi_reset)
    );

    // SYMBOL PATH

    wire [SUBCARRIERS-1:0]     pend_complete;
    wire [6*SUBCARRIERS-1:0]   pend_leaf;
    wire [8*SUBCARRIERS-1:0]   pend_w;
    wire [304*SUBCARRIERS-1:0] pend_constants;
    wire [5*SUBCARRIERS-1:0]   pend_llr_shift;
    wire [4*SUBCARRIERS-1:0]   pend_kp;
    wire [4*SUBCARRIERS-1:0]   pend_ki;
    wire [16*SUBCARRIERS-1:0]  pend_freq;
    wire [60*SUBCARRIERS-1:0]  pend_selects;

    wire [SUBCARRIERS-1:0]     commit_start;
    wire [SUBCARRIERS-1:0]     commit_done;
    wire [6*SUBCARRIERS-1:0]   active_leaf;
    wire [SUBCARRIERS-1:0]     active_valid;
    wire [15:0]                frame_count;

    wire                       llr_valid_s8;
    wire [30*LANES-1:0]        llr_s8;
    wire [SUBCARRIERS-1:0]     llr_profile_valid_s8;
    wire [60*SUBCARRIERS-1:0]  xbar_select;

    wire [LANES-1:0]           stat_valid;
    wire [6*LANES-1:0]         stat_point;
    wire [16*LANES-1:0]        stat_y;
    wire [16*LANES-1:0]        stat_e2;

    // The port's rst_n keeps symbols out in the two cycles before the internal reset rises.
    dmp_symbol_path #(
        .LANES (LANES)
    ) u_symbol_path (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .sym_valid            (eq_sym_valid & rst_n),
        .sym_data             (eq_sym_data),
        .pend_complete        (pend_complete),
        .pend_leaf            (pend_leaf),
        .pend_w               (pend_w),
        .pend_constants       (pend_constants),
        .pend_llr_shift       (pend_llr_shift),
        .pend_kp              (pend_kp),
        .pend_ki              (pend_ki),
        .pend_freq            (pend_freq),
        .pend_selects         (pend_selects),
        .eq_err_valid         (eq_err_valid),
        .eq_err_data          (eq_err_data),
        .commit_start         (commit_start),
        .commit_done          (commit_done),
        .active_leaf          (active_leaf),
        .active_valid         (active_valid),
        .frame_count          (frame_count),
        .llr_valid_s8         (llr_valid_s8),
        .llr_first_s8         (),
        .llr_s8               (llr_s8),
        .llr_profile_valid_s8 (llr_profile_valid_s8),
        .xbar_select          (xbar_select),
        .stat_valid           (stat_valid),
        .stat_point           (stat_point),
        .stat_y               (stat_y),
        .stat_e2              (stat_e2)
    );

    // CROSSBAR AND LLR BUFFERS

    wire                   xbar_valid;
    wire [32*LANES-1:0]    xbar_data;
    wire [SUBCARRIERS-1:0] xbar_profile_valid;
    wire                   drop_clear;
    wire [15:0]            drop_count;
    wire                   overflow;

    dmp_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .in_valid          (llr_valid_s8),
        .in_llr            (llr_s8),
        .in_profile_valid  (llr_profile_valid_s8),
        .select            (xbar_select),
        .out_valid         (xbar_valid),
        .out_data          (xbar_data),
        .out_profile_valid (xbar_profile_valid)
    );

    dmp_llr_buffer #(
        .LANES (LANES)
    ) u_llr_buffer (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .wr_valid         (xbar_valid),
        .wr_data          (xbar_data),
        .wr_profile_valid (xbar_profile_valid),
        .llr_ready        (llr_ready),
        .drop_clear       (drop_clear),
        .llr_data         (llr_data),
        .llr_valid        (llr_valid),
        .llr_last         (llr_last),
        .drop_count       (drop_count),
        .overflow         (overflow)
    );

    // POINT STATISTICS

    wire [LANES-1:0]    window_start;
    wire [8*LANES-1:0]  window_length;
    wire [LANES-1:0]    window_open;
    wire [LANES-1:0]    window_done;
    wire [LANES-1:0]    stats_read_request;
    wire [5:0]          stats_read_point;
    wire [LANES-1:0]    stats_read_valid;
    wire [64*LANES-1:0] stats_read_data;

    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            dmp_stats u_stats (
                .clk           (clk),
                .reset         (reset),
                .scan_en       (scan_en),
                .up_valid      (stat_valid[l]),
                .up_point      (stat_point[6*l +: 6]),
                .up_y          (stat_y[16*l +: 16]),
                .up_e2         (stat_e2[16*l +: 16]),
                .window_start  (window_start[l]),
                .window_length (window_length[8*l +: 8]),
                .read_request  (stats_read_request[l]),
                .read_point    (stats_read_point),
                .window_open   (window_open[l]),
                .window_done   (window_done[l]),
                .read_data     (stats_read_data[64*l +: 64]),
                .read_valid    (stats_read_valid[l])
            );
        end
    endgenerate

    // PROFILES

    wire                     stage_write;
    wire [2:0]               stage_index;
    wire [31:0]              stage_data;
    wire [255:0]             stage;
    wire                     commit_request;
    wire [5:0]               commit_leaf;
    wire                     commit_grant;
    wire                     readback_request;
    wire [5:0]               readback_leaf;
    wire [2:0]               readback_word;
    wire                     readback_grant;
    wire [31:0]              readback_data;
    wire [SUBCARRIERS-1:0]   switch_request;
    wire [6*SUBCARRIERS-1:0] switch_leaf;
    wire [SUBCARRIERS-1:0]   switch_pending;

    dmp_profile #(
        .LANES (LANES)
    ) u_profile (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .stage_write      (stage_write),
        .stage_index      (stage_index),
        .stage_data       (stage_data),
        .stage            (stage),
        .commit_request   (commit_request),
        .commit_leaf      (commit_leaf),
        .commit_grant     (commit_grant),
        .readback_request (readback_request),
        .readback_leaf    (readback_leaf),
        .readback_word    (readback_word),
        .readback_grant   (readback_grant),
        .readback_data    (readback_data),
        .switch_request   (switch_request),
        .switch_leaf      (switch_leaf),
        .switch_pending   (switch_pending),
        .commit_start     (commit_start),
        .commit_done      (commit_done),
        .pend_complete    (pend_complete),
        .pend_leaf        (pend_leaf),
        .pend_w           (pend_w),
        .pend_constants   (pend_constants),
        .pend_llr_shift   (pend_llr_shift),
        .pend_kp          (pend_kp),
        .pend_ki          (pend_ki),
        .pend_freq        (pend_freq),
        .pend_selects     (pend_selects)
    );

    // REGISTER BLOCK AND AXI FRONT END

    wire        request;
    wire        request_write;
    wire [15:2] request_address;
    wire [31:0] request_data;
    wire        core_ack;
    wire        core_error;
    wire [31:0] core_read_data;
    wire        core_in_reset;

    dmp_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .core_ack           (core_ack),
        .core_error         (core_error),
        .core_read_data     (core_read_data),
        .core_in_reset      (core_in_reset),
        .stage_write        (stage_write),
        .stage_index        (stage_index),
        .stage_data         (stage_data),
        .stage              (stage),
        .commit_request     (commit_request),
        .commit_leaf        (commit_leaf),
        .commit_grant       (commit_grant),
        .readback_request   (readback_request),
        .readback_leaf      (readback_leaf),
        .readback_word      (readback_word),
        .readback_grant     (readback_grant),
        .readback_data      (readback_data),
        .switch_request     (switch_request),
        .switch_leaf        (switch_leaf),
        .switch_pending     (switch_pending),
        .commit_start       (commit_start),
        .active_leaf        (active_leaf),
        .active_valid       (active_valid),
        .frame_count        (frame_count),
        .drop_count         (drop_count),
        .overflow           (overflow),
        .drop_clear         (drop_clear),
        .window_start       (window_start),
        .window_length      (window_length),
        .window_open        (window_open),
        .window_done        (window_done),
        .stats_read_request (stats_read_request),
        .stats_read_point   (stats_read_point),
        .stats_read_valid   (stats_read_valid),
        .stats_read_data    (stats_read_data)
    );

    dmp_axi u_axi (
        .clk             (axi_clk),
        .reset           (axi_reset),
        .scan_en         (scan_en),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .core_ack        (core_ack),
        .core_error      (core_error),
        .core_read_data  (core_read_data),
        .core_in_reset   (core_in_reset)
    );

endmodule
