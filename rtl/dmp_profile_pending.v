// Pending profile set of one subcarrier, with its copy control and constant engine.
module dmp_profile_pending (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         request,         // switch request, one cycle
    input  wire [5:0]   request_leaf,
    input  wire         commit_start,
    input  wire         commit_done,

    output wire         copy_request,
    output wire [5:0]   copy_leaf,
    input  wire         copy_grant,
    // profile fields from the macro, valid in the cycle after the grant
    input  wire [59:0]  selects_in,
    input  wire [7:0]   weight_in,
    input  wire [127:0] priors_in,
    input  wire [4:0]   llr_shift_in,
    input  wire [3:0]   kp_in,
    input  wire [3:0]   ki_in,
    input  wire [15:0]  freq_in,

    output wire         pending,
    output reg          complete,
    output reg  [5:0]   leaf,
    output reg  [7:0]   weight,
    output reg  [303:0] constants,       // constant i at bits 19i+18..19i
    output reg  [4:0]   llr_shift,
    output reg  [3:0]   kp,
    output reg  [3:0]   ki,
    output reg  [15:0]  freq,
    output reg  [59:0]  selects
);

    reg        wanted;                   // requested and not yet read from the macro
    reg [5:0]  wanted_leaf;
    reg        loading;                  // macro data of a granted copy is on profile
    reg        locked;                   // from commit_start to commit_done
    reg        stepping;
    reg [3:0]  step;
    reg        summed;
    reg        sum_last;
    reg [12:0] weight18;                 // 18 w
    reg [127:0] priors;                  // qI(0..7) then qQ(0..7), head in bits 7..0
    reg [17:0] sum;

    // COPY CONTROL

    // The grant waits for the cycle after commit_start, so a request that arrives just as a
    // commit starts cannot overwrite the set that the commit is reading.
    assign copy_request = wanted & ~locked & ~commit_start;
    assign copy_leaf = wanted_leaf;

    // A request that meets the arriving data discards it (the engine clear below wins over the
    // start), so the engine starts only on the latest leaf and leaf always matches the data.
    wire start = loading & ~wanted;

    always @(posedge clk) begin
        if (reset) begin
            wanted <= 1'b0;
            loading <= 1'b0;
            locked <= 1'b0;
        end else begin
            if (request)
                wanted <= 1'b1;
            else if (copy_grant)
                wanted <= 1'b0;

            loading <= copy_grant;

            if (commit_start)
                locked <= 1'b1;
            else if (commit_done)
                locked <= 1'b0;
        end
    end

    wire request_clock;

    dmp_clock_gate u_clock_gate_request (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock) begin
        wanted_leaf <= request_leaf;
    end

    // PROFILE FIELDS

    wire fields_clock;

    dmp_clock_gate u_clock_gate_fields (
        .clk         (clk),
        .enable      (loading),
        .test_enable (scan_en),
        .gated_clk   (fields_clock)
    );

    always @(posedge fields_clock) begin
        leaf <= wanted_leaf;
        selects <= selects_in;
        weight <= weight_in;
        weight18 <= {1'b0, weight_in, 4'd0} + {4'd0, weight_in, 1'b0};
        llr_shift <= llr_shift_in;
        kp <= kp_in;
        ki <= ki_in;
        freq <= freq_in;
    end

    // CONSTANT ENGINE

    // Step i computes the constant of level k = i mod 8, I levels first. The first stage forms
    // 18 m(k)^2 w + 32 q(k) by shift and add, the second negates it into the shift register.
    wire [2:0] level = step[2:0];
    reg  [5:3] square;                   // bits 5..3 of m(k)^2, which is 49, 25, 9 or 1

    always_comb begin
        case (level)
            3'd0, 3'd7: square = 3'b110;
            3'd1, 3'd6: square = 3'b011;
            3'd2, 3'd5: square = 3'b001;
            default:    square = 3'b000;
        endcase
    end

    wire [17:0] weight_term = {5'd0, weight18};
    wire [17:0] sum_next = weight_term
                           + ({18{square[3]}} & (weight_term << 3))
                           + ({18{square[4]}} & (weight_term << 4))
                           + ({18{square[5]}} & (weight_term << 5))
                           + {5'd0, priors[7:0], 5'd0};

    always @(posedge clk) begin
        if (reset | request) begin
            stepping <= 1'b0;
            step <= 4'd0;
            summed <= 1'b0;
            sum_last <= 1'b0;
            complete <= 1'b0;
        end else begin
            if (start)
                stepping <= 1'b1;
            else if (step == 4'd15)
                stepping <= 1'b0;

            if (stepping)
                step <= step + 4'd1;

            summed <= stepping;
            sum_last <= stepping & (step == 4'd15);

            if (sum_last)
                complete <= 1'b1;
            else if (commit_start)
                complete <= 1'b0;
        end
    end

    wire priors_clock;
    wire sum_clock;
    wire constants_clock;

    dmp_clock_gate u_clock_gate_priors (
        .clk         (clk),
        .enable      (loading | stepping),
        .test_enable (scan_en),
        .gated_clk   (priors_clock)
    );

    dmp_clock_gate u_clock_gate_sum (
        .clk         (clk),
        .enable      (stepping),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    dmp_clock_gate u_clock_gate_constants (
        .clk         (clk),
        .enable      (summed),
        .test_enable (scan_en),
        .gated_clk   (constants_clock)
    );

    always @(posedge priors_clock) begin
        if (loading)
            priors <= priors_in;
        else
            priors <= {8'd0, priors[127:8]};
    end

    always @(posedge sum_clock) begin
        sum <= sum_next;
    end

    always @(posedge constants_clock) begin
        constants <= {19'd0 - {1'b0, sum}, constants[303:19]};
    end

    assign pending = wanted | loading | stepping | summed | complete;

endmodule
