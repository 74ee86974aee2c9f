// Core register block that performs the requests handed over by the AXI front end.
module dmp_regs #(
    parameter  LANES = 4,
    localparam SUBCARRIERS = LANES / 2
) (
    input  wire                     clk,
    input  wire                     reset,
    input  wire                     scan_en,

    // front end
    input  wire                     request,
    input  wire                     request_write,
    input  wire [15:2]              request_address,
    input  wire [31:0]              request_data,
    output reg                      core_ack,
    output reg                      core_error,
    output reg  [31:0]              core_read_data,
    output wire                     core_in_reset,

    // profile unit
    output wire                     stage_write,
    output wire [2:0]               stage_index,
    output wire [31:0]              stage_data,
    input  wire [255:0]             stage,
    output wire                     commit_request,
    output wire [5:0]               commit_leaf,
    input  wire                     commit_grant,
    output wire                     readback_request,
    output wire [5:0]               readback_leaf,
    output wire [2:0]               readback_word,
    input  wire                     readback_grant,
    input  wire [31:0]              readback_data,   // valid in the cycle after the grant
    output reg  [SUBCARRIERS-1:0]   switch_request,
    output wire [6*SUBCARRIERS-1:0] switch_leaf,
    input  wire [SUBCARRIERS-1:0]   switch_pending,

    // symbol path
    input  wire [SUBCARRIERS-1:0]   commit_start,
    input  wire [6*SUBCARRIERS-1:0] active_leaf,
    input  wire [SUBCARRIERS-1:0]   active_valid,
    input  wire [15:0]              frame_count,

    // LLR buffer
    input  wire [15:0]              drop_count,
    input  wire                     overflow,
    output reg                      drop_clear,

    // statistics
    output reg  [LANES-1:0]         window_start,
    output wire [8*LANES-1:0]       window_length,
    input  wire [LANES-1:0]         window_open,
    input  wire [LANES-1:0]         window_done,
    output reg  [LANES-1:0]         stats_read_request,
    output wire [5:0]               stats_read_point,
    input  wire [LANES-1:0]         stats_read_valid,
    input  wire [64*LANES-1:0]      stats_read_data
);

    localparam [31:0] ID_VALUE = 32'h444D5001;

    localparam [2:0] IDLE         = 3'd0;
    localparam [2:0] DECODE       = 3'd1;
    localparam [2:0] READ         = 3'd2;
    localparam [2:0] COMMIT       = 3'd3;
    localparam [2:0] PROFILE_WAIT = 3'd4;
    localparam [2:0] PROFILE_DATA = 3'd5;
    localparam [2:0] STATS_WAIT   = 3'd6;

    // Read select positions
    localparam SELECT_STAGE  = 5;
    localparam SELECT_SWITCH = 13;
    localparam SELECT_ACTIVE = SELECT_SWITCH + SUBCARRIERS;
    localparam SELECT_WINDOW = SELECT_ACTIVE + SUBCARRIERS;
    localparam SELECTS       = SELECT_WINDOW + LANES;

    reg [2:0] state;

    // REQUEST CAPTURE

    // A core reset lasts long enough for the front end to see core_in_reset and withdraw a
    // request that was not taken. An AXI reset holds request low for longer than any request
    // takes in the core. A request is therefore never taken twice, and a late answer never
    // meets the next request.
    wire take = (state == IDLE) & request & ~core_ack & ~reset;

    reg        command_write;
    reg [15:2] command_address;
    reg [31:0] command_data;

    wire command_clock;

    dmp_clock_gate u_clock_gate_command (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock) begin
        command_write <= request_write;
        command_address <= request_address;
        command_data <= request_data;
    end

    // ADDRESS DECODE

    wire [5:0] word = command_address[7:2];
    wire       low_page = (command_address[15:8] == 8'd0);

    wire hit_id = low_page & (word == 6'h00);
    wire hit_status = low_page & (word == 6'h01);
    wire hit_drops = low_page & (word == 6'h02);
    wire hit_frames = low_page & (word == 6'h03);
    wire hit_commit = low_page & (word == 6'h08);

    wire [SUBCARRIERS-1:0] hit_switch;
    wire [SUBCARRIERS-1:0] hit_active;
    wire [7:0]             hit_stage;
    wire [LANES-1:0]       hit_window;

    genvar c;
    genvar l;
    genvar k;

    generate
        for (c = 0; c < SUBCARRIERS; c = c + 1) begin : g_hit_subcarrier
            assign hit_switch[c] = low_page & (word == 6'h04 + c);
            assign hit_active[c] = low_page & (word == 6'h06 + c);
        end

        for (k = 0; k < 8; k = k + 1) begin : g_hit_stage
            assign hit_stage[k] = low_page & (word == 6'h10 + k);
        end

        for (l = 0; l < LANES; l = l + 1) begin : g_hit_window
            assign hit_window[l] = low_page & (word == 6'h20 + l);
        end
    endgenerate

    wire [1:0] stats_lane = command_address[10:9];
    wire       hit_profile = (command_address[15:11] == 5'b00010);
    wire       hit_stats = (command_address[15:11] == 5'b10000) & ({1'b0, stats_lane} < LANES);
    wire       stats_done = window_done[stats_lane];

    wire writable = hit_drops | hit_commit | (|hit_switch) | (|hit_stage) | (|hit_window);
    wire readable = writable | hit_id | hit_status | hit_frames | (|hit_active) | hit_profile
                    | hit_stats;
    wire decode_error = command_write ? ~writable : (~readable | (hit_stats & ~stats_done));

    wire decoding = (state == DECODE) & ~reset;
    wire perform_write = decoding & command_write & writable;

    // STATE

    wire respond_decode = decoding & (decode_error | (command_write & ~hit_commit));
    wire respond_read = (state == READ);
    wire respond_commit = (state == COMMIT) & commit_grant;
    wire respond_profile = (state == PROFILE_DATA);
    wire respond_stats = (state == STATS_WAIT) & stats_read_valid[stats_lane];
    wire respond = ~reset & (respond_decode | respond_read | respond_commit | respond_profile
                             | respond_stats);

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (take)
                        state <= DECODE;
                DECODE:
                    if (decode_error)
                        state <= IDLE;
                    else if (command_write)
                        state <= hit_commit ? COMMIT : IDLE;
                    else if (hit_profile)
                        state <= PROFILE_WAIT;
                    else if (hit_stats)
                        state <= STATS_WAIT;
                    else
                        state <= READ;
                READ:
                    state <= IDLE;
                COMMIT:
                    if (commit_grant)
                        state <= IDLE;
                PROFILE_WAIT:
                    if (readback_grant)
                        state <= PROFILE_DATA;
                PROFILE_DATA:
                    state <= IDLE;
                STATS_WAIT:
                    if (stats_read_valid[stats_lane])
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    // ANSWER TO THE FRONT END

    // A request is performed at the edge that raises core_ack, and only at an edge that the
    // reset does not hold. The front end samples core_ack and the reset together, so core_ack
    // low with the reset high means that the request was not performed and never will be.
    // The reset leaves core_ack alone while request is high, so a performed request keeps its
    // acknowledge through a core reset.
    always @(posedge clk) begin
        if (~request)
            core_ack <= 1'b0;
        else if (respond)
            core_ack <= 1'b1;
    end

    assign core_in_reset = reset;

    // Read select stage
    reg [SELECTS-1:0] read_select;

    wire select_clock;

    dmp_clock_gate u_clock_gate_select (
        .clk         (clk),
        .enable      (state == DECODE),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
    );

    always @(posedge select_clock) begin
        read_select <= {hit_window, hit_active, hit_switch, hit_stage, hit_commit, hit_frames,
                        hit_drops, hit_status, hit_id};
    end

    // Register values
    wire [6*SUBCARRIERS-1:0]  requested_leaf;
    wire [16*SUBCARRIERS-1:0] active_frame;
    wire [6*SUBCARRIERS-1:0]  reported_leaf;
    wire [SUBCARRIERS-1:0]    reported_valid;
    wire [8*LANES-1:0]        length;
    reg  [5:0]                committed_leaf;

    wire [1:0] valid_bits = reported_valid;
    wire [1:0] pending_bits = switch_pending;
    wire [3:0] window_open_bits = window_open;
    wire [3:0] window_done_bits = window_done;

    wire [32*SELECTS-1:0] read_values;

    assign read_values[31:0] = ID_VALUE;
    assign read_values[63:32] = {16'd0, window_done_bits, window_open_bits, 3'd0, overflow,
                                 pending_bits, valid_bits};
    assign read_values[95:64] = {15'd0, overflow, drop_count};
    assign read_values[127:96] = {16'd0, frame_count};
    assign read_values[159:128] = {26'd0, committed_leaf};
    assign read_values[32*SELECT_STAGE +: 256] = stage;

    generate
        for (c = 0; c < SUBCARRIERS; c = c + 1) begin : g_read_subcarrier
            assign read_values[32*(SELECT_SWITCH+c) +: 32] = {23'd0, switch_pending[c], 2'd0,
                                                              requested_leaf[6*c +: 6]};
            assign read_values[32*(SELECT_ACTIVE+c) +: 32] = {active_frame[16*c +: 16], 7'd0,
                                                              reported_valid[c], 2'd0,
                                                              reported_leaf[6*c +: 6]};
        end

        for (l = 0; l < LANES; l = l + 1) begin : g_read_lane
            assign read_values[32*(SELECT_WINDOW+l) +: 32] = {22'd0, window_done[l], window_open[l],
                                                              length[8*l +: 8]};
        end
    endgenerate

    reg [31:0] register_word;
    integer i;

    always_comb begin
        register_word = 32'd0;
        for (i = 0; i < SELECTS; i = i + 1)
            register_word = register_word | (read_values[32*i +: 32] & {32{read_select[i]}});
    end

    wire [31:0] stats_word = stats_read_data[64*stats_lane + 32*command_address[2] +: 32];

    // Response registers
    wire response_clock;

    dmp_clock_gate u_clock_gate_response (
        .clk         (clk),
        .enable      (respond),
        .test_enable (scan_en),
        .gated_clk   (response_clock)
    );

    always @(posedge response_clock) begin
        core_error <= respond_decode & decode_error;
        core_read_data <= ({32{respond_read}} & register_word)
                          | ({32{respond_profile}} & readback_data)
                          | ({32{respond_stats}} & stats_word);
    end

    // PROFILE UNIT

    assign stage_write = perform_write & (|hit_stage);
    assign stage_index = command_address[4:2];
    assign stage_data = command_data;

    assign commit_request = (state == COMMIT);
    assign commit_leaf = command_data[5:0];
    assign readback_request = (state == PROFILE_WAIT);
    assign readback_leaf = command_address[10:5];
    assign readback_word = command_address[4:2];

    wire committed_clock;

    dmp_clock_gate u_clock_gate_committed (
        .clk         (clk),
        .enable      (reset | respond_commit),
        .test_enable (scan_en),
        .gated_clk   (committed_clock)
    );

    always @(posedge committed_clock) begin
        if (reset)
            committed_leaf <= 6'd0;
        else
            committed_leaf <= command_data[5:0];
    end

    // SWITCH REQUESTS AND ACTIVE PROFILES

    generate
        for (c = 0; c < SUBCARRIERS; c = c + 1) begin : g_subcarrier
            wire requested_clock;
            wire active_clock;

            dmp_clock_gate u_clock_gate_requested (
                .clk         (clk),
                .enable      (reset | (perform_write & hit_switch[c])),
                .test_enable (scan_en),
                .gated_clk   (requested_clock)
            );

            reg [5:0] leaf_value;

            always @(posedge requested_clock) begin
                if (reset)
                    leaf_value <= 6'd0;
                else
                    leaf_value <= command_data[5:0];
            end

            assign requested_leaf[6*c +: 6] = leaf_value;

            always @(posedge clk) begin
                if (reset)
                    switch_request[c] <= 1'b0;
                else
                    switch_request[c] <= perform_write & hit_switch[c];
            end

            dmp_clock_gate u_clock_gate_active (
                .clk         (clk),
                .enable      (reset | commit_start[c]),
                .test_enable (scan_en),
                .gated_clk   (active_clock)
            );

            // Leaf, valid and frame are taken at one edge, so a read never pairs the new leaf
            // with the previous commit's frame.
            reg [15:0] frame_value;
            reg [5:0]  active_leaf_value;
            reg        active_valid_value;

            always @(posedge active_clock) begin
                if (reset) begin
                    frame_value <= 16'd0;
                    active_leaf_value <= 6'd0;
                    active_valid_value <= 1'b0;
                end else begin
                    frame_value <= frame_count;
                    active_leaf_value <= active_leaf[6*c +: 6];
                    active_valid_value <= active_valid[c];
                end
            end

            assign active_frame[16*c +: 16] = frame_value;
            assign reported_leaf[6*c +: 6] = active_leaf_value;
            assign reported_valid[c] = active_valid_value;
        end
    endgenerate

    assign switch_leaf = requested_leaf;

    // WINDOWS AND STATISTICS READS

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire length_clock;

            dmp_clock_gate u_clock_gate_length (
                .clk         (clk),
                .enable      (reset | (perform_write & hit_window[l])),
                .test_enable (scan_en),
                .gated_clk   (length_clock)
            );

            reg [7:0] length_value;

            always @(posedge length_clock) begin
                if (reset)
                    length_value <= 8'd0;
                else
                    length_value <= command_data[7:0];
            end

            assign length[8*l +: 8] = length_value;

            always @(posedge clk) begin
                if (reset) begin
                    window_start[l] <= 1'b0;
                    stats_read_request[l] <= 1'b0;
                end else begin
                    window_start[l] <= perform_write & hit_window[l];
                    stats_read_request[l] <= decoding & ~command_write & hit_stats & stats_done
                                             & (stats_lane == l);
                end
            end
        end
    endgenerate

    assign window_length = length;
    assign stats_read_point = command_address[8:3];

    // DROP COUNTER CLEAR

    always @(posedge clk) begin
        if (reset)
            drop_clear <= 1'b0;
        else
            drop_clear <= perform_write & hit_drops;
    end

endmodule
