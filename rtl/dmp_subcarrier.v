// One subcarrier: its two lanes, carrier loop, symbol tags and active profile.
module dmp_subcarrier (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         take,              // symbol sampled into S0 at this edge, reset aside
    input  wire         first,             // registered, the next symbol is word 0 of a frame
    input  wire [7:0]   stage_valid,       // bit k: a symbol is in stage register Sk
    input  wire [31:0]  sample,            // both lanes, {xQ, xI} each

    // PENDING SET
    input  wire         pend_complete,
    input  wire [5:0]   pend_leaf,
    input  wire [7:0]   pend_w,
    input  wire [303:0] pend_constants,
    input  wire [4:0]   pend_llr_shift,
    input  wire [3:0]   pend_kp,
    input  wire [3:0]   pend_ki,
    input  wire [15:0]  pend_freq,
    input  wire [59:0]  pend_selects,

    // COMMIT AND STATUS
    output wire         commit_start,
    output wire         commit_done,
    output reg  [5:0]   active_leaf,
    output reg          active_valid,
    output reg  [59:0]  xbar_select,

    // LANE OUTPUTS
    output wire [31:0]  eq_err,
    output wire [59:0]  llr,
    output wire         profile_valid_s8,
    output wire [1:0]   stat_valid,
    output wire [11:0]  stat_point,
    output wire [31:0]  stat_y,
    output wire [31:0]  stat_e2
);

    // COMMIT SEQUENCE
    // The commit and clear decisions are armed from registers alone, and the port's valid only
    // qualifies them. The pending set's complete bit and leaf are taken as the profile unit holds
    // them, because a copy a cycle late would push a set that completes just before a frame
    // boundary to the next frame. Bit k of commit_stage is set after edge t + k.
    wire leaf_change = ~active_valid | (pend_leaf != active_leaf);
    wire armed = first & pend_complete;
    wire armed_clear = armed & leaf_change;
    wire commit = take & armed;
    wire loop_clear = take & armed_clear;
    reg [9:0] commit_stage;

    always @(posedge clk) begin
        if (reset)
            commit_stage <= 10'd0;
        else
            commit_stage <= {commit_stage[8:0], commit};
    end

    assign commit_start = commit_stage[0];
    assign commit_done = commit_stage[9];

    // ACTIVE PROFILE GROUPS
    wire leaf_clk;
    wire weight_clk;
    wire constants_clk;
    wire shifts_clk;
    wire select_clk;

    dmp_clock_gate u_clock_gate_leaf (
        .clk         (clk),
        .enable      (armed | reset),
        .test_enable (scan_en),
        .gated_clk   (leaf_clk)
    );

    dmp_clock_gate u_clock_gate_weight (
        .clk         (clk),
        .enable      (commit_stage[1] | reset),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    dmp_clock_gate u_clock_gate_constants (
        .clk         (clk),
        .enable      (commit_stage[2] | reset),
        .test_enable (scan_en),
        .gated_clk   (constants_clk)
    );

    dmp_clock_gate u_clock_gate_shifts (
        .clk         (clk),
        .enable      (commit_stage[6] | reset),
        .test_enable (scan_en),
        .gated_clk   (shifts_clk)
    );

    dmp_clock_gate u_clock_gate_select (
        .clk         (clk),
        .enable      (commit_stage[8] | reset),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    reg [7:0] active_w;
    reg [303:0] active_constants;
    reg [3:0] active_kp;
    reg [3:0] active_ki;

    always @(posedge leaf_clk) begin
        if (reset) begin
            active_leaf <= 6'd0;
            active_valid <= 1'b0;
        end else if (take) begin
            active_leaf <= pend_leaf;
            active_valid <= 1'b1;
        end
    end

    always @(posedge weight_clk) begin
        if (reset)
            active_w <= 8'd0;
        else
            active_w <= pend_w;
    end

    always @(posedge constants_clk) begin
        if (reset)
            active_constants <= 304'd0;
        else
            active_constants <= pend_constants;
    end

    always @(posedge shifts_clk) begin
        if (reset) begin
            active_kp <= 4'd0;
            active_ki <= 4'd0;
        end else begin
            active_kp <= pend_kp;
            active_ki <= pend_ki;
        end
    end

    // One LLR shift copy per lane and dimension, each driving the three LLRs of its dimension.
    // The copies are kept apart so that synthesis does not merge them back into one.
    wire [19:0] llr_shift_copies;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_llr_shift
            reg [4:0] active_llr_shift;

            (* keep *)
            always @(posedge shifts_clk) begin
                if (reset)
                    active_llr_shift <= 5'd0;
                else
                    active_llr_shift <= pend_llr_shift;
            end

            assign llr_shift_copies[5*copy+:5] = active_llr_shift;
        end
    endgenerate

    always @(posedge select_clk) begin
        if (reset)
            xbar_select <= 60'd0;
        else
            xbar_select <= pend_selects;
    end

    // SYMBOL TAGS
    // A symbol carries its frame's profile-valid bit to S8 and the loop epoch to S6.
    reg epoch;
    reg [8:0] profile_tag;
    reg [6:0] epoch_tag;
    wire epoch_next = loop_clear ? ~epoch : epoch;

    always @(posedge clk) begin
        if (reset) begin
            epoch <= 1'b0;
            profile_tag <= 9'd0;
            epoch_tag <= 7'd0;
        end else begin
            epoch <= epoch_next;
            profile_tag <= {profile_tag[7:0], take & (armed | active_valid)};
            epoch_tag <= {epoch_tag[5:0], epoch_next};
        end
    end

    assign profile_valid_s8 = profile_tag[8];

    // LANES
    wire phasor_load;
    wire phasor_armed = reset | armed_clear;
    wire phasor_clear = reset | loop_clear;
    wire [15:0] phasor_next;
    wire [23:0] phase_error;

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : g_lane
            dmp_lane u_lane (
                .clk              (clk),
                .reset            (reset),
                .scan_en          (scan_en),
                .stage_valid      (stage_valid),
                .sample           (sample[16*j+:16]),
                .weight           (active_w),
                .constants        (active_constants),
                .llr_shift        (llr_shift_copies[10*j+:10]),
                .phasor_load      (phasor_load),
                .phasor_armed     (phasor_armed),
                .phasor_clear     (phasor_clear),
                .phasor_next      (phasor_next),
                .profile_valid_s6 (profile_tag[6]),
                .stat_enable      (profile_tag[5]),
                .phase_error      (phase_error[12*j+:12]),
                .eq_err           (eq_err[16*j+:16]),
                .llr              (llr[30*j+:30]),
                .stat_valid       (stat_valid[j]),
                .stat_point       (stat_point[6*j+:6]),
                .stat_y           (stat_y[16*j+:16]),
                .stat_e2          (stat_e2[16*j+:16])
            );
        end
    endgenerate

    // S7 SUBCARRIER ERROR SUM
    wire sum_clk;
    reg [12:0] phase_error_sum;

    dmp_clock_gate u_clock_gate_sum (
        .clk         (clk),
        .enable      (stage_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk)
        phase_error_sum <= {phase_error[11], phase_error[11:0]} + {phase_error[23], phase_error[23:12]};

    // S8 LOOP, S9 PHASOR
    // The update is registered a cycle early from the symbol's tags in S6. A clear at that edge
    // toggles the epoch, so it inverts the epoch compare.
    reg loop_update;
    wire epoch_match = (epoch_tag[6] == epoch);

    always @(posedge clk) begin
        if (reset)
            loop_update <= 1'b0;
        else
            loop_update <= profile_tag[6] & (loop_clear ? ~epoch_match : epoch_match);
    end

    dmp_loop u_loop (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .update          (loop_update),
        .phase_error     (phase_error_sum),
        .kp              (active_kp),
        .ki              (active_ki),
        .clear_armed     (armed_clear),
        .clear           (loop_clear),
        .clear_frequency (pend_freq),
        .clear_ki        (pend_ki),
        .phasor_load     (phasor_load),
        .phasor_next     (phasor_next)
    );

endmodule
