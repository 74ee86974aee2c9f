// Profile store: staging register, profile macro and the pending sets of the subcarriers.
module dmp_profile #(
    parameter  LANES = 4,
    localparam SUBCARRIERS = LANES / 2
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    // register block
    input  wire                       stage_write,
    input  wire [2:0]                 stage_index,
    input  wire [31:0]                stage_data,
    output wire [255:0]               stage,
    input  wire                       commit_request,
    input  wire [5:0]                 commit_leaf,
    output wire                       commit_grant,
    input  wire                       readback_request,
    input  wire [5:0]                 readback_leaf,
    input  wire [2:0]                 readback_word,   // held through the cycle after the grant
    output wire                       readback_grant,
    output wire [31:0]                readback_data,
    input  wire [SUBCARRIERS-1:0]     switch_request,
    input  wire [6*SUBCARRIERS-1:0]   switch_leaf,
    output wire [SUBCARRIERS-1:0]     switch_pending,

    // symbol path
    input  wire [SUBCARRIERS-1:0]     commit_start,
    input  wire [SUBCARRIERS-1:0]     commit_done,
    output wire [SUBCARRIERS-1:0]     pend_complete,
    output wire [6*SUBCARRIERS-1:0]   pend_leaf,
    output wire [8*SUBCARRIERS-1:0]   pend_w,
    output wire [304*SUBCARRIERS-1:0] pend_constants,
    output wire [5*SUBCARRIERS-1:0]   pend_llr_shift,
    output wire [4*SUBCARRIERS-1:0]   pend_kp,
    output wire [4*SUBCARRIERS-1:0]   pend_ki,
    output wire [16*SUBCARRIERS-1:0]  pend_freq,
    output wire [60*SUBCARRIERS-1:0]  pend_selects
);

    genvar k;
    genvar c;

    // STAGING REGISTER

    wire [255:0] staging;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_stage
            reg [31:0] stage_word;
            wire       stage_clock;

            dmp_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (stage_write & (stage_index == k)),
                .test_enable (scan_en),
                .gated_clk   (stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_word <= stage_data;
            end

            assign staging[32*k +: 32] = stage_word;
        end
    endgenerate

    assign stage = staging;

    // MACRO PORT ARBITER

    // Fixed priority: copies (subcarrier 0 first), then the commit, then the read-back. The
    // reset blocks every access, so a commit is written exactly when the register block
    // acknowledges it.
    wire [SUBCARRIERS-1:0]   copy_request;
    wire [6*SUBCARRIERS-1:0] copy_leaf;
    wire [SUBCARRIERS-1:0]   copy_grant;
    wire [SUBCARRIERS:0]     copy_ahead;

    assign copy_ahead[0] = 1'b0;

    generate
        for (c = 0; c < SUBCARRIERS; c = c + 1) begin : g_arbiter
            assign copy_grant[c] = ~reset & copy_request[c] & ~copy_ahead[c];
            assign copy_ahead[c+1] = copy_ahead[c] | copy_request[c];
        end
    endgenerate

    wire any_copy = copy_ahead[SUBCARRIERS];

    assign commit_grant = ~reset & commit_request & ~any_copy;
    assign readback_grant = ~reset & readback_request & ~any_copy & ~commit_request;

    reg [5:0] copy_address;
    integer i;

    always_comb begin
        copy_address = 6'd0;
        for (i = 0; i < SUBCARRIERS; i = i + 1)
            copy_address = copy_address | (copy_leaf[6*i +: 6] & {6{copy_grant[i]}});
    end

    wire       ram_enable = (|copy_grant) | commit_grant | readback_grant;
    wire [5:0] ram_address = copy_address
                             | ({6{commit_grant}} & commit_leaf)
                             | ({6{readback_grant}} & readback_leaf);
    wire [255:0] ram_read_data;

    dmp_ram_profile u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (commit_grant),
        .address    (ram_address),
        .write_data (staging),
        .read_data  (ram_read_data)
    );

    assign readback_data = ram_read_data[32*readback_word +: 32];

    // PENDING SETS

    generate
        for (c = 0; c < SUBCARRIERS; c = c + 1) begin : g_subcarrier
            dmp_profile_pending u_pending (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .request      (switch_request[c]),
                .request_leaf (switch_leaf[6*c +: 6]),
                .commit_start (commit_start[c]),
                .commit_done  (commit_done[c]),
                .copy_request (copy_request[c]),
                .copy_leaf    (copy_leaf[6*c +: 6]),
                .copy_grant   (copy_grant[c]),
                .selects_in   (ram_read_data[59:0]),
                .weight_in    (ram_read_data[71:64]),
                .priors_in    (ram_read_data[199:72]),
                .llr_shift_in (ram_read_data[204:200]),
                .kp_in        (ram_read_data[211:208]),
                .ki_in        (ram_read_data[215:212]),
                .freq_in      (ram_read_data[231:216]),
                .pending      (switch_pending[c]),
                .complete     (pend_complete[c]),
                .leaf         (pend_leaf[6*c +: 6]),
                .weight       (pend_w[8*c +: 8]),
                .constants    (pend_constants[304*c +: 304]),
                .llr_shift    (pend_llr_shift[5*c +: 5]),
                .kp           (pend_kp[4*c +: 4]),
                .ki           (pend_ki[4*c +: 4]),
                .freq         (pend_freq[16*c +: 16]),
                .selects      (pend_selects[60*c +: 60])
            );
        end
    endgenerate

endmodule
