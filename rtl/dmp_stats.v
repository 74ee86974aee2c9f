// Point statistics of one lane, one read-modify-write per cycle on the lane's 64x64 macro.
module dmp_stats (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        up_valid,
    input  wire [5:0]  up_point,      // {kQ, kI}
    input  wire [15:0] up_y,          // {yQ, yI}
    input  wire [15:0] up_e2,
    input  wire        window_start,
    input  wire [7:0]  window_length,
    input  wire        read_request,  // only while the window is done
    input  wire [5:0]  read_point,
    output reg         window_open,
    output reg         window_done,
    output wire [63:0] read_data,     // entry of read_point while read_valid is 1
    output reg         read_valid     // three cycles after read_request
);

    // WINDOW
    reg  [7:0]  remaining;
    reg  [63:0] entry_valid;
    wire        admit = up_valid & window_open;

    // T0, TRANSPORT
    reg         t0_valid;
    reg         t0_read;
    reg  [5:0]  t0_point;
    reg  [15:0] t0_y;
    reg  [15:0] t0_e2;
    reg         t0_last;

    // T1, MACRO READ
    reg         t1_valid;
    reg         t1_read;
    reg  [5:0]  t1_point;
    reg  [15:0] t1_y;
    reg  [15:0] t1_e2;
    reg         t1_last;
    reg         t1_forward_near;  // sum of the update one cycle ahead
    reg         t1_forward_far;   // sum of the update two cycles ahead
    reg         t1_use_memory;
    wire [63:0] memory_data;

    // T2, SUM
    reg         t2_valid;
    reg  [5:0]  t2_point;
    reg  [63:0] t2_sum;
    reg         t2_last;

    // T3, WRITTEN SUM
    reg  [63:0] t3_sum;

    // CLOCK GATES
    wire window_clk;
    wire t0_clk;
    wire t1_clk;
    wire t2_clk;
    wire t3_clk;

    dmp_clock_gate u_clock_gate_window (
        .clk         (clk),
        .enable      (reset | window_start | admit | t2_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    dmp_clock_gate u_clock_gate_t0 (
        .clk         (clk),
        .enable      (admit | read_request),
        .test_enable (scan_en),
        .gated_clk   (t0_clk)
    );

    dmp_clock_gate u_clock_gate_t1 (
        .clk         (clk),
        .enable      (t0_valid | t0_read),
        .test_enable (scan_en),
        .gated_clk   (t1_clk)
    );

    dmp_clock_gate u_clock_gate_t2 (
        .clk         (clk),
        .enable      (t1_valid | t1_read),
        .test_enable (scan_en),
        .gated_clk   (t2_clk)
    );

    dmp_clock_gate u_clock_gate_t3 (
        .clk         (clk),
        .enable      (t2_valid),
        .test_enable (scan_en),
        .gated_clk   (t3_clk)
    );

    // WINDOW COUNTER AND ENTRY VALID BITS
    // A start clears the table in one cycle. The write of an update in flight may still reach
    // the macro at the start's edge, but its entry stays invalid and so reads as zero.
    always @(posedge window_clk) begin
        if (reset) begin
            remaining <= 8'd0;
            window_open <= 1'b0;
            window_done <= 1'b1;
            entry_valid <= 64'd0;
        end else if (window_start) begin
            remaining <= window_length;
            window_open <= window_length != 8'd0;
            window_done <= window_length == 8'd0;
            entry_valid <= 64'd0;
        end else begin
            if (admit) begin
                remaining <= remaining - 8'd1;
                window_open <= remaining != 8'd1;
            end
            if (t2_valid) begin
                entry_valid[t2_point] <= 1'b1;
            end
            if (t2_valid & t2_last) begin
                window_done <= 1'b1;
            end
        end
    end

    // PIPELINE VALIDS
    // A window start removes every update in flight, so an update of an earlier window
    // never writes, forwards or sets a valid bit in the new one.
    always @(posedge clk) begin
        if (reset) begin
            t0_valid <= 1'b0;
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t0_read <= 1'b0;
            t1_read <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            t0_valid <= admit & ~window_start;
            t1_valid <= t0_valid & ~window_start;
            t2_valid <= t1_valid & ~window_start;
            t0_read <= read_request;
            t1_read <= t0_read;
            read_valid <= t1_read;
        end
    end

    // T0
    always @(posedge t0_clk) begin
        t0_point <= read_request ? read_point : up_point;
        t0_y <= up_y;
        t0_e2 <= up_e2;
        t0_last <= remaining == 8'd1;
    end

    // T1
    // The forwarding compares are made here, one cycle ahead of the add, so that only a
    // registered select meets the macro's data.
    wire match_near = t0_valid & t1_valid & (t0_point == t1_point);
    wire match_far = t0_valid & t2_valid & (t0_point == t2_point);

    always @(posedge t1_clk) begin
        t1_point <= t0_point;
        t1_y <= t0_y;
        t1_e2 <= t0_e2;
        t1_last <= t0_last;
        t1_forward_near <= match_near;
        t1_forward_far <= match_far;
        t1_use_memory <= entry_valid[t0_point] & ~match_near & ~match_far;
    end

    dmp_ram_stats u_ram (
        .clk           (clk),
        .read_enable   (t0_valid | t0_read),
        .read_address  (t0_point),
        .read_data     (memory_data),
        .write_enable  (t2_valid),
        .write_address (t2_point),
        .write_data    (t2_sum)
    );

    // T2
    // An AXI read passes the entry through with a zero increment.
    wire [63:0] forward_data = t1_forward_near ? t2_sum : (t1_forward_far ? t3_sum : 64'd0);
    wire [63:0] base = t1_use_memory ? memory_data : forward_data;
    wire [7:0]  add_i = t1_y[7:0] & {8{t1_valid}};
    wire [7:0]  add_q = t1_y[15:8] & {8{t1_valid}};
    wire [15:0] add_e2 = t1_e2 & {16{t1_valid}};

    always @(posedge t2_clk) begin
        t2_point <= t1_point;
        t2_last <= t1_last;
        t2_sum[15:0] <= base[15:0] + {{8{add_i[7]}}, add_i};
        t2_sum[31:16] <= base[31:16] + {{8{add_q[7]}}, add_q};
        t2_sum[39:32] <= base[39:32] + {7'd0, t1_valid};
        t2_sum[63:40] <= base[63:40] + {8'd0, add_e2};
    end

    assign read_data = t2_sum;

    // T3
    always @(posedge t3_clk) begin
        t3_sum <= t2_sum;
    end

    // READ PORT CHECK
    always @(posedge clk) begin
        if (!reset && read_request)
            assert (window_done && !t0_valid && !t1_valid && !t2_valid);
    end

endmodule
