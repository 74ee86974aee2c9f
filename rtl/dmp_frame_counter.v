// Symbol index within the frame and count of frames started in S0.
module dmp_frame_counter (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        take,          // symbol sampled into S0 at this edge, reset aside
    output reg         first,         // the next symbol taken is word 0 of a frame
    output reg  [15:0] frame_count
);

    reg [7:0] symbol_index;
    wire counter_clk;

    // SYMBOL INDEX
    // The first flag is kept as a register so that the port's valid only selects D inputs.
    always @(posedge clk) begin
        if (reset) begin
            symbol_index <= 8'd0;
            first <= 1'b1;
        end else if (take) begin
            symbol_index <= symbol_index + 8'd1;
            first <= (symbol_index == 8'hff);
        end
    end

    // FRAME COUNT
    dmp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (first | reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (reset)
            frame_count <= 16'd0;
        else if (take)
            frame_count <= frame_count + 16'd1;
    end

endmodule
