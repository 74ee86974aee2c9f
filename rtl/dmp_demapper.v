// Max-log demapper of one lane: metrics, MAP decision and six LLRs per symbol.
module dmp_demapper (
    input  wire          s3_clk,
    input  wire          s4_clk,
    input  wire          s5_clk,
    input  wire          s6_clk,
    input  wire          s7_clk,
    input  wire          s8_clk,
    input  wire [7:0]    weight,        // active w, loaded at t + 2
    input  wire [303:0]  constants,     // active c(k), loaded at t + 3, I levels then Q levels
    input  wire [9:0]    llr_shift,     // active, loaded at t + 7, one copy per dimension
    input  wire [15:0]   rotated,       // S2 register {yQ, yI}
    output reg  [15:0]   rotated_s5,
    output wire [5:0]    decision,      // S5 register {kQ, kI}
    output wire [15:0]   level_error,   // S5 register {eQ, eI}, sat(y - a(k), 8)
    output wire [29:0]   llr            // S8 lane LLR register, LLR b in bits 5b+4..5b
);

    // Bit n of the 28 compares says metric(i) >= metric(j) for the pair i < j with this index.
    function automatic integer pair_index(input integer low, input integer high);
        pair_index = 7 * low - (low * (low - 1)) / 2 + (high - low - 1);
    endfunction

    // Level at a position, in ascending order, among those whose Gray label has a value in a bit.
    function automatic integer set_member(input integer label_bit, input integer value, input integer position);
        integer level;
        integer count;
        begin
            set_member = 0;
            count = 0;
            for (level = 0; level < 8; level = level + 1) begin
                if ((((level ^ (level >> 1)) >> label_bit) & 1) == value) begin
                    if (count == position)
                        set_member = level;
                    count = count + 1;
                end
            end
        end
    endfunction

    function automatic [8:0] level_amplitude(input integer level);
        level_amplitude = 9'(24 * level - 84);
    endfunction

    // sat(rhu(L, s), 5) without a full-width shifter. The five bits at s and up, the bit below
    // them for rounding and two flags on the bits from s + 4 up give every case of the result.
    function automatic [4:0] scale_llr(input [21:0] difference, input [4:0] shift);
        reg [35:0] extended;
        reg [35:0] upper;
        reg [4:0] window;
        reg round_bit;
        reg upper_any;
        reg upper_all;
        begin
            extended = {{14{difference[21]}}, difference};
            upper = {36{1'b1}} << ({1'b0, shift} + 6'd4);
            window = extended[{1'b0, shift}+:5];
            round_bit = (shift != 5'd0) & extended[{1'b0, shift - 5'd1}];
            upper_any = |(extended & upper);
            upper_all = &(extended | ~upper);
            if (~difference[21] & (upper_any | (&window[3:0])))
                scale_llr = 5'h0f;
            else if (difference[21] & ~upper_all)
                scale_llr = 5'h10;
            else
                scale_llr = window + {4'd0, round_bit};
        end
    endfunction

    // SAMPLE CARRY TO S5
    reg [15:0] rotated_s3;
    reg [15:0] rotated_s4;

    always @(posedge s3_clk)
        rotated_s3 <= rotated;

    always @(posedge s4_clk)
        rotated_s4 <= rotated_s3;

    always @(posedge s5_clk)
        rotated_s5 <= rotated_s4;

    // PER DIMENSION
    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : g_dimension
            // S3 WEIGHTED SAMPLE
            wire signed [7:0] sample = rotated[8*d+:8];
            wire signed [8:0] weight_signed = {1'b0, weight};
            wire signed [15:0] weighted_next = weight_signed * sample;
            reg signed [15:0] weighted;

            always @(posedge s3_clk)
                weighted <= weighted_next;

            // S4 METRICS
            wire signed [20:0] wy = {{5{weighted[15]}}, weighted};
            wire [20:0] level_constant [0:7];
            wire [167:0] metric_next;
            reg [167:0] metric_s4;

            for (genvar k = 0; k < 8; k = k + 1) begin : g_level
                wire [18:0] packed_constant = constants[19*(8*d+k)+:19];
                assign level_constant[k] = {{2{packed_constant[18]}}, packed_constant};
            end

            // Each metric is a single sum of its constant and shifted copies of wy (3 m(k) is 21, 15,
            // 9 or 3 with either sign), so synthesis builds one carry-save tree and one carry chain
            // per level instead of chaining the shared multiples into a second adder.
            assign metric_next[0+:21] = level_constant[0] - (wy <<< 4) - (wy <<< 2) - wy;
            assign metric_next[21+:21] = level_constant[1] - (wy <<< 4) + wy;
            assign metric_next[42+:21] = level_constant[2] - (wy <<< 3) - wy;
            assign metric_next[63+:21] = level_constant[3] - (wy <<< 1) - wy;
            assign metric_next[84+:21] = level_constant[4] + (wy <<< 1) + wy;
            assign metric_next[105+:21] = level_constant[5] + (wy <<< 3) + wy;
            assign metric_next[126+:21] = level_constant[6] + (wy <<< 4) - wy;
            assign metric_next[147+:21] = level_constant[7] + (wy <<< 4) + (wy <<< 2) + wy;

            always @(posedge s4_clk)
                metric_s4 <= metric_next;

            // S5 COMPARES AND DECISION
            wire [27:0] at_least;
            wire [63:0] preferred;       // bit 8i + j: level i wins over level j
            wire [63:0] preferred_s5;
            reg [27:0] at_least_s5;

            for (genvar i = 0; i < 8; i = i + 1) begin : g_row
                for (genvar j = 0; j < 8; j = j + 1) begin : g_column
                    if (i < j) begin : g_upper
                        assign at_least[pair_index(i, j)] = $signed(metric_s4[21*i+:21]) >= $signed(metric_s4[21*j+:21]);
                        assign preferred[8*i+j] = at_least[pair_index(i, j)];
                        assign preferred_s5[8*i+j] = at_least_s5[pair_index(i, j)];
                    end else if (i > j) begin : g_lower
                        assign preferred[8*i+j] = ~at_least[pair_index(j, i)];
                        assign preferred_s5[8*i+j] = ~at_least_s5[pair_index(j, i)];
                    end else begin : g_diagonal
                        assign preferred[8*i+j] = 1'b1;
                        assign preferred_s5[8*i+j] = 1'b1;
                    end
                end
            end

            // The error to every level is formed beside the compares, so the decision only selects.
            wire [7:0] winner;
            wire [63:0] error_terms;

            for (genvar i = 0; i < 8; i = i + 1) begin : g_winner
                localparam [8:0] AMPLITUDE = level_amplitude(i);
                wire signed [9:0] error_full = $signed({{2{rotated_s4[8*d+7]}}, rotated_s4[8*d+:8]}) - $signed({AMPLITUDE[8], AMPLITUDE});
                wire [7:0] error_saturated = (error_full > 10'sd127) ? 8'h7f
                                           : (error_full < -10'sd128) ? 8'h80
                                           : error_full[7:0];

                assign winner[i] = &preferred[8*i+:8];
                assign error_terms[8*i+:8] = winner[i] ? error_saturated : 8'd0;
            end

            wire [2:0] level;
            assign level[0] = winner[1] | winner[3] | winner[5] | winner[7];
            assign level[1] = winner[2] | winner[3] | winner[6] | winner[7];
            assign level[2] = winner[4] | winner[5] | winner[6] | winner[7];

            wire [7:0] error_selected = error_terms[0+:8] | error_terms[8+:8] | error_terms[16+:8]
                                      | error_terms[24+:8] | error_terms[32+:8] | error_terms[40+:8]
                                      | error_terms[48+:8] | error_terms[56+:8];

            reg [167:0] metric_s5;
            reg [2:0] level_s5;
            reg [7:0] error_s5;

            always @(posedge s5_clk) begin
                metric_s5 <= metric_s4;
                at_least_s5 <= at_least;
                level_s5 <= level;
                error_s5 <= error_selected;
            end

            assign decision[3*d+:3] = level_s5;
            assign level_error[8*d+:8] = error_s5;

            // S6 MAX OF FOUR PER GRAY BIT VALUE
            // Set 2b + v holds the four levels whose label has value v in bit b.
            wire [125:0] maximum;
            reg [125:0] maximum_s6;

            for (genvar set = 0; set < 6; set = set + 1) begin : g_set
                wire [3:0] chosen;
                wire [83:0] terms;

                for (genvar n = 0; n < 4; n = n + 1) begin : g_member
                    localparam integer LEVEL = set_member(set / 2, set % 2, n);
                    localparam integer OTHER1 = set_member(set / 2, set % 2, (n + 1) % 4);
                    localparam integer OTHER2 = set_member(set / 2, set % 2, (n + 2) % 4);
                    localparam integer OTHER3 = set_member(set / 2, set % 2, (n + 3) % 4);

                    assign chosen[n] = preferred_s5[8*LEVEL+OTHER1] & preferred_s5[8*LEVEL+OTHER2] & preferred_s5[8*LEVEL+OTHER3];
                    assign terms[21*n+:21] = chosen[n] ? metric_s5[21*LEVEL+:21] : 21'd0;
                end

                assign maximum[21*set+:21] = terms[0+:21] | terms[21+:21] | terms[42+:21] | terms[63+:21];
            end

            always @(posedge s6_clk)
                maximum_s6 <= maximum;

            for (genvar bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_bit
                // S7 LLR DIFFERENCE
                wire signed [20:0] best_zero = maximum_s6[21*(2*bit_index)+:21];
                wire signed [20:0] best_one = maximum_s6[21*(2*bit_index+1)+:21];
                wire signed [21:0] difference = best_zero - best_one;
                reg [21:0] difference_s7;

                always @(posedge s7_clk)
                    difference_s7 <= difference;

                // S8 LLR SHIFT, ROUNDING, SATURATION
                reg [4:0] llr_s8;

                always @(posedge s8_clk)
                    llr_s8 <= scale_llr(difference_s7, llr_shift[5*d+:5]);

                assign llr[5*(3*d+bit_index)+:5] = llr_s8;
            end
        end
    endgenerate

endmodule
