// Symbol path of the demapper: input stage, subcarriers and their commit sequences.
module dmp_symbol_path #(
    parameter  LANES = 4,
    localparam SUBCARRIERS = LANES / 2
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    // EQUALIZER SYMBOLS
    input  wire                       sym_valid,
    input  wire [16*LANES-1:0]        sym_data,

    // PENDING SETS
    input  wire [SUBCARRIERS-1:0]     pend_complete,
    input  wire [6*SUBCARRIERS-1:0]   pend_leaf,
    input  wire [8*SUBCARRIERS-1:0]   pend_w,
    input  wire [304*SUBCARRIERS-1:0] pend_constants,
    input  wire [5*SUBCARRIERS-1:0]   pend_llr_shift,
    input  wire [4*SUBCARRIERS-1:0]   pend_kp,
    input  wire [4*SUBCARRIERS-1:0]   pend_ki,
    input  wire [16*SUBCARRIERS-1:0]  pend_freq,
    input  wire [60*SUBCARRIERS-1:0]  pend_selects,

    // DECISION ERROR
    output wire                       eq_err_valid,
    output wire [16*LANES-1:0]        eq_err_data,

    // COMMIT AND STATUS
    output wire [SUBCARRIERS-1:0]     commit_start,
    output wire [SUBCARRIERS-1:0]     commit_done,
    output wire [6*SUBCARRIERS-1:0]   active_leaf,
    output wire [SUBCARRIERS-1:0]     active_valid,
    output wire [15:0]                frame_count,

    // LANE LLR REGISTERS AND CROSSBAR SELECTS
    output wire                       llr_valid_s8,
    output wire                       llr_first_s8,
    output wire [30*LANES-1:0]        llr_s8,
    output wire [SUBCARRIERS-1:0]     llr_profile_valid_s8,
    output wire [60*SUBCARRIERS-1:0]  xbar_select,

    // STATISTICS FEED
    output wire [LANES-1:0]           stat_valid,
    output wire [6*LANES-1:0]         stat_point,
    output wire [16*LANES-1:0]        stat_y,
    output wire [16*LANES-1:0]        stat_e2
);

    // INPUT STAGE
    // The port's valid reaches the registers that it loads through one gate or mux level and
    // never a clock gate's enable. It is not qualified by reset, because every control register
    // that it loads is cleared by reset with priority, and the top blocks it while rst_n is 0.
    wire first;

    dmp_frame_counter u_frame_counter (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .take        (sym_valid),
        .first       (first),
        .frame_count (frame_count)
    );

    // VALID AND FIRST PIPELINE
    reg [8:0] stage_valid;
    reg [8:0] stage_first;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 9'd0;
            stage_first <= 9'd0;
        end else begin
            stage_valid <= {stage_valid[7:0], sym_valid};
            stage_first <= {stage_first[7:0], sym_valid & first};
        end
    end

    assign eq_err_valid = stage_valid[8];
    assign llr_valid_s8 = stage_valid[8];
    assign llr_first_s8 = stage_first[8];

    // SUBCARRIERS
    genvar c;
    generate
        for (c = 0; c < SUBCARRIERS; c = c + 1) begin : g_subcarrier
            dmp_subcarrier u_subcarrier (
                .clk              (clk),
                .reset            (reset),
                .scan_en          (scan_en),
                .take             (sym_valid),
                .first            (first),
                .stage_valid      (stage_valid[7:0]),
                .sample           (sym_data[32*c+:32]),
                .pend_complete    (pend_complete[c]),
                .pend_leaf        (pend_leaf[6*c+:6]),
                .pend_w           (pend_w[8*c+:8]),
                .pend_constants   (pend_constants[304*c+:304]),
                .pend_llr_shift   (pend_llr_shift[5*c+:5]),
                .pend_kp          (pend_kp[4*c+:4]),
                .pend_ki          (pend_ki[4*c+:4]),
                .pend_freq        (pend_freq[16*c+:16]),
                .pend_selects     (pend_selects[60*c+:60]),
                .commit_start     (commit_start[c]),
                .commit_done      (commit_done[c]),
                .active_leaf      (active_leaf[6*c+:6]),
                .active_valid     (active_valid[c]),
                .xbar_select      (xbar_select[60*c+:60]),
                .eq_err           (eq_err_data[32*c+:32]),
                .llr              (llr_s8[60*c+:60]),
                .profile_valid_s8 (llr_profile_valid_s8[c]),
                .stat_valid       (stat_valid[2*c+:2]),
                .stat_point       (stat_point[12*c+:12]),
                .stat_y           (stat_y[32*c+:32]),
                .stat_e2          (stat_e2[32*c+:32])
            );
        end
    endgenerate

endmodule
