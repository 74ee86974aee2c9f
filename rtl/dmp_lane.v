// One symbol lane: input register, derotator, demapper, phase detector and decision error.
module dmp_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [7:0]  stage_valid,        // bit k: a symbol is in stage register Sk
    input  wire [15:0] sample,             // {xQ, xI} from the port
    input  wire [7:0]  weight,
    input  wire [303:0] constants,
    input  wire [9:0]  llr_shift,          // one copy per dimension, I in the low bits
    input  wire        phasor_load,        // S9 phasor of the new theta
    input  wire        phasor_armed,       // reset or a leaf switch possible at this edge
    input  wire        phasor_clear,       // reset or leaf switch
    input  wire [15:0] phasor_next,
    input  wire        profile_valid_s6,   // tag of the symbol in S6
    input  wire        stat_enable,        // symbol in S5 with a valid profile
    output reg  [11:0] phase_error,        // S6 register, yQ m(kI) - yI m(kQ)
    output reg  [15:0] eq_err,             // S8 output register {errQ, errI}
    output wire [29:0] llr,                // S8 lane LLR register
    output reg         stat_valid,         // S6 statistics feed
    output reg  [5:0]  stat_point,
    output reg  [15:0] stat_y,
    output reg  [15:0] stat_e2
);

    // Product of a signed byte and the odd level value m(k) = 2k - 7, by shift and add.
    function automatic [11:0] odd_multiple(input [7:0] value, input [2:0] level);
        reg signed [11:0] extended;
        begin
            extended = {{4{value[7]}}, value};
            case (level)
                3'd0: odd_multiple = extended - (extended <<< 3);
                3'd1: odd_multiple = -(extended + (extended <<< 2));
                3'd2: odd_multiple = -(extended + (extended <<< 1));
                3'd3: odd_multiple = -extended;
                3'd4: odd_multiple = extended;
                3'd5: odd_multiple = extended + (extended <<< 1);
                3'd6: odd_multiple = extended + (extended <<< 2);
                default: odd_multiple = (extended <<< 3) - extended;
            endcase
        end
    endfunction

    // x - rhu(12 s, 7), saturated to 8 bits.
    function automatic [7:0] error_component(input [7:0] sample_value, input [11:0] turned);
        reg signed [15:0] scaled;
        reg signed [15:0] rounded;
        reg signed [15:0] error_full;
        begin
            scaled = ($signed({{4{turned[11]}}, turned}) <<< 3) + ($signed({{4{turned[11]}}, turned}) <<< 2);
            rounded = (scaled + 16'sd64) >>> 7;
            error_full = $signed({{8{sample_value[7]}}, sample_value}) - rounded;
            if (error_full > 16'sd127)
                error_component = 8'h7f;
            else if (error_full < -16'sd128)
                error_component = 8'h80;
            else
                error_component = error_full[7:0];
        end
    endfunction

    // STAGE CLOCKS
    wire phasor_clk;
    wire [8:1] stage_clk;

    dmp_clock_gate u_clock_gate_phasor (
        .clk         (clk),
        .enable      (phasor_load | phasor_armed),
        .test_enable (scan_en),
        .gated_clk   (phasor_clk)
    );

    genvar k;
    generate
        for (k = 1; k <= 8; k = k + 1) begin : g_stage
            dmp_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (stage_valid[k-1]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[k])
            );
        end
    endgenerate

    // S0 INPUT REGISTER
    // Loaded every cycle, because a gate opened by the port's valid would not meet its setup time.
    // S1 reads it only behind a valid symbol.
    reg [15:0] sample_s0;

    always @(posedge clk)
        sample_s0 <= sample;

    // S1, S2 DEROTATOR
    wire [15:0] sample_s2;
    wire [15:0] phasor_s2;
    wire [15:0] rotated;

    dmp_derotator u_derotator (
        .phasor_clk   (phasor_clk),
        .s1_clk       (stage_clk[1]),
        .s2_clk       (stage_clk[2]),
        .phasor_clear (phasor_clear),
        .phasor_next  (phasor_next),
        .sample       (sample_s0),
        .sample_s2    (sample_s2),
        .phasor_s2    (phasor_s2),
        .rotated      (rotated)
    );

    // S3 TO S8 DEMAPPER
    wire [15:0] rotated_s5;
    wire [5:0] decision;
    wire [15:0] level_error;

    dmp_demapper u_demapper (
        .s3_clk      (stage_clk[3]),
        .s4_clk      (stage_clk[4]),
        .s5_clk      (stage_clk[5]),
        .s6_clk      (stage_clk[6]),
        .s7_clk      (stage_clk[7]),
        .s8_clk      (stage_clk[8]),
        .weight      (weight),
        .constants   (constants),
        .llr_shift   (llr_shift),
        .rotated     (rotated),
        .rotated_s5  (rotated_s5),
        .decision    (decision),
        .level_error (level_error),
        .llr         (llr)
    );

    // SAMPLE AND PHASOR CARRY
    reg [15:0] sample_s3;
    reg [15:0] sample_s4;
    reg [15:0] sample_s5;
    reg [15:0] sample_s6;
    reg [15:0] phasor_s3;
    reg [15:0] phasor_s4;
    reg [15:0] phasor_s5;

    always @(posedge stage_clk[3]) begin
        sample_s3 <= sample_s2;
        phasor_s3 <= phasor_s2;
    end

    always @(posedge stage_clk[4]) begin
        sample_s4 <= sample_s3;
        phasor_s4 <= phasor_s3;
    end

    always @(posedge stage_clk[5]) begin
        sample_s5 <= sample_s4;
        phasor_s5 <= phasor_s4;
    end

    always @(posedge stage_clk[6])
        sample_s6 <= sample_s5;

    // S6 PHASE DETECTOR, TURNED DECISION, STATISTICS FEED
    wire [2:0] level_i = decision[2:0];
    wire [2:0] level_q = decision[5:3];
    wire [7:0] rotated_i = rotated_s5[7:0];
    wire [7:0] rotated_q = rotated_s5[15:8];
    wire [7:0] phasor_i = phasor_s5[7:0];
    wire [7:0] phasor_q = phasor_s5[15:8];
    wire signed [7:0] error_i = level_error[7:0];
    wire signed [7:0] error_q = level_error[15:8];
    wire [15:0] squared_error = error_i * error_i + error_q * error_q;
    reg [11:0] turned_i;
    reg [11:0] turned_q;

    always @(posedge stage_clk[6]) begin
        phase_error <= odd_multiple(rotated_q, level_i) - odd_multiple(rotated_i, level_q);
        turned_i <= odd_multiple(phasor_i, level_i) + odd_multiple(phasor_q, level_q);
        turned_q <= odd_multiple(phasor_i, level_q) - odd_multiple(phasor_q, level_i);
        stat_point <= decision;
        stat_y <= rotated_s5;
        stat_e2 <= squared_error;
    end

    always @(posedge clk) begin
        if (reset)
            stat_valid <= 1'b0;
        else
            stat_valid <= stat_enable;
    end

    // S7 DECISION ERROR
    reg [15:0] error_s7;

    always @(posedge stage_clk[7]) begin
        if (profile_valid_s6) begin
            error_s7[7:0] <= error_component(sample_s6[7:0], turned_i);
            error_s7[15:8] <= error_component(sample_s6[15:8], turned_q);
        end else begin
            error_s7 <= 16'd0;
        end
    end

    // S8 OUTPUT REGISTER
    always @(posedge stage_clk[8])
        eq_err <= error_s7;

endmodule
