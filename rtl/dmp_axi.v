// AXI4-Lite front end that hands one request at a time to the core register block.
module dmp_axi (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [15:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    output reg         request,          // level, held until the core answers
    output reg         request_write,
    output wire [15:2] request_address,
    output wire [31:0] request_data,
    input  wire        core_ack,
    input  wire        core_error,
    input  wire [31:0] core_read_data,   // zero with an error
    input  wire        core_in_reset
);

    // CHANNEL HANDSHAKES

    wire aw_handshake = axi_awvalid & axi_awready;
    wire w_handshake = axi_wvalid & axi_wready;
    wire ar_handshake = axi_arvalid & axi_arready;
    wire b_handshake = axi_bvalid & axi_bready;
    wire r_handshake = axi_rvalid & axi_rready;

    reg aw_held;
    reg w_held;
    reg ar_held;
    reg write_queued;                    // complete and not yet handed over
    reg read_queued;
    reg bresp_error;
    reg rresp_error;

    wire aw_held_next = (aw_held | aw_handshake) & ~b_handshake;
    wire w_held_next = (w_held | w_handshake) & ~b_handshake;
    wire ar_held_next = (ar_held | ar_handshake) & ~r_handshake;
    wire write_complete = (aw_held | aw_handshake) & (w_held | w_handshake) & ~(aw_held & w_held);

    // HELD ADDRESS AND DATA

    reg [15:2] write_address;
    reg [31:0] write_data;
    reg        write_strobe_full;
    reg [15:2] read_address;

    wire aw_clock;
    wire w_clock;
    wire ar_clock;

    dmp_clock_gate u_clock_gate_aw (
        .clk         (clk),
        .enable      (aw_handshake),
        .test_enable (scan_en),
        .gated_clk   (aw_clock)
    );

    dmp_clock_gate u_clock_gate_w (
        .clk         (clk),
        .enable      (w_handshake),
        .test_enable (scan_en),
        .gated_clk   (w_clock)
    );

    dmp_clock_gate u_clock_gate_ar (
        .clk         (clk),
        .enable      (ar_handshake),
        .test_enable (scan_en),
        .gated_clk   (ar_clock)
    );

    always @(posedge aw_clock) begin
        write_address <= axi_awaddr[15:2];
    end

    always @(posedge w_clock) begin
        write_data <= axi_wdata;
        write_strobe_full <= &axi_wstrb;
    end

    always @(posedge ar_clock) begin
        read_address <= axi_araddr[15:2];
    end

    // The payload is steady from the edge that raises request until the core answers, because
    // neither held transfer can be replaced before its response.
    assign request_address = request_write ? write_address : read_address;
    assign request_data = write_data;

    // DISPATCH IN ORDER OF COMPLETION

    // One write and one read can be held, and a complete request waits only while the other
    // one is with the core. Both are therefore queued only when they became complete at the
    // same edge, and the write then goes first.
    wire channel_free = ~request & ~core_ack;
    wire dispatch_write = channel_free & write_queued;
    wire dispatch_read = channel_free & read_queued & ~write_queued;

    // Answered here with SLVERR: a bad strobe, or a request met while the core is in reset.
    wire local_write_error = dispatch_write & (~write_strobe_full | core_in_reset);
    wire local_read_error = dispatch_read & core_in_reset;
    wire start_request = (dispatch_write | dispatch_read) & ~local_write_error & ~local_read_error;

    // An acknowledge outranks the reset flag, so a performed request is never answered SLVERR.
    // A local answer happens only while core_ack is low, so answer_error covers it too.
    wire core_answer = request & (core_ack | core_in_reset);
    wire answer_error = ~core_ack | core_error;
    wire write_answer = local_write_error | (core_answer & request_write);
    wire read_answer = local_read_error | (core_answer & ~request_write);

    always @(posedge clk) begin
        if (reset) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            write_queued <= 1'b0;
            read_queued <= 1'b0;
            request <= 1'b0;
            request_write <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            ar_held <= ar_held_next;

            if (write_complete)
                write_queued <= 1'b1;
            else if (dispatch_write)
                write_queued <= 1'b0;

            if (ar_handshake)
                read_queued <= 1'b1;
            else if (dispatch_read)
                read_queued <= 1'b0;

            if (start_request) begin
                request <= 1'b1;
                request_write <= dispatch_write;
            end else if (core_answer) begin
                request <= 1'b0;
            end
        end
    end

    // READY SIGNALS

    always @(posedge clk) begin
        if (reset) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
        end else begin
            axi_awready <= ~core_in_reset & ~aw_held_next;
            axi_wready <= ~core_in_reset & ~w_held_next;
            axi_arready <= ~core_in_reset & ~ar_held_next;
        end
    end

    // RESPONSES

    always @(posedge clk) begin
        if (reset) begin
            axi_bvalid <= 1'b0;
            bresp_error <= 1'b0;
        end else if (write_answer) begin
            axi_bvalid <= 1'b1;
            bresp_error <= answer_error;
        end else if (b_handshake) begin
            axi_bvalid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            axi_rvalid <= 1'b0;
            rresp_error <= 1'b0;
        end else if (read_answer) begin
            axi_rvalid <= 1'b1;
            rresp_error <= answer_error;
        end else if (r_handshake) begin
            axi_rvalid <= 1'b0;
        end
    end

    wire r_clock;

    dmp_clock_gate u_clock_gate_r (
        .clk         (clk),
        .enable      (read_answer),
        .test_enable (scan_en),
        .gated_clk   (r_clock)
    );

    always @(posedge r_clock) begin
        axi_rdata <= core_ack ? core_read_data : 32'd0;
    end

    assign axi_bresp = {bresp_error, 1'b0};
    assign axi_rresp = {rresp_error, 1'b0};

endmodule
