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
    // The first flag and the low half's carry are registers, so the port's valid meets at most
    // a four-bit carry chain on its way to the index.
    reg low_full;                      // symbol_index[3:0] is 15

    always @(posedge clk) begin
        if (reset) begin
            symbol_index <= 8'd0;
            low_full <= 1'b0;
            first <= 1'b1;
        end else if (take) begin
            symbol_index[3:0] <= symbol_index[3:0] + 4'd1;
            if (low_full)
                symbol_index[7:4] <= symbol_index[7:4] + 4'd1;
            low_full <= (symbol_index[3:0] == 4'd14);
            first <= (symbol_index == 8'hff);
        end
    end

    // FRAME COUNT
    // The incremented count is formed a cycle ahead, so the port's valid only selects it and
    // synthesis cannot fold the valid into the carry chain. A frame starts at most every 256
    // symbols, so the prepared count is always current when the next one starts.
    reg [15:0] frame_following;

    always @(posedge clk) begin
        if (reset)
            frame_following <= 16'd1;
        else
            frame_following <= frame_count + 16'd1;
    end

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
            frame_count <= frame_following;
    end

endmodule
