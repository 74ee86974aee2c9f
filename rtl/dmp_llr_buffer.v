// Ping-pong LLR buffers of the subcarriers and their drain to the decoder stream.
module dmp_llr_buffer #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,
    input  wire                wr_valid,
    input  wire [32*LANES-1:0] wr_data,           // subcarrier c at 64c
    input  wire [LANES/2-1:0]  wr_profile_valid,
    input  wire                llr_ready,
    input  wire                drop_clear,
    output wire [32*LANES-1:0] llr_data,
    output reg                 llr_valid,
    output reg                 llr_last,
    output reg  [15:0]         drop_count,        // saturating
    output reg                 overflow           // sticky
);

    localparam SUBCARRIERS = LANES / 2;
    localparam BANKS = 2 * SUBCARRIERS;
    localparam PAYLOAD = 60 * SUBCARRIERS;

    // WRITE SIDE
    reg  [7:0] word_address;
    reg        write_half;
    wire       word_write = wr_valid & (|wr_profile_valid);
    wire       frame_complete = word_write & (word_address == 8'd255);

    // READ SIDE
    // A read is issued only when the output register, the skid entries and the read in
    // flight leave room for its word, so llr_ready reaches only the output stage.
    reg        reading;
    reg  [7:0] read_address;
    reg        inflight;
    reg        inflight_last;
    reg        inflight_half;
    reg  [1:0] skid_count;
    reg        skid_head;
    reg        skid_tail;
    wire [2:0] occupancy = {2'd0, llr_valid} + {1'b0, skid_count} + {2'd0, inflight};
    wire       read_issue = reading & (occupancy <= 3'd2);
    wire       read_final = read_issue & (read_address == 8'd255);

    // FRAME SWAP AND DROP
    // The read issued in the completing cycle counts, so back-to-back frames swap.
    wire       half_drained = ~reading | read_final;
    wire       frame_swap = frame_complete & half_drained;
    wire       frame_drop = frame_complete & ~half_drained;

    // BANKS
    // Bits 63..60 of every word are zero, so they are neither read back nor stored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [64*BANKS-1:0] bank_data;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            wire bank_in_write = write_half == (bank % 2 == 1);
            wire bank_write = word_write & bank_in_write;
            wire bank_read = read_issue & ~bank_in_write;

            dmp_ram_llr u_ram (
                .clk        (clk),
                .enable     (bank_write | bank_read),
                .write      (bank_write),
                .address    (bank_in_write ? word_address : read_address),
                .write_data (wr_data[64*(bank/2) +: 64]),
                .read_data  (bank_data[64*bank +: 64])
            );
        end
    endgenerate

    // WORD IN FLIGHT
    wire [PAYLOAD-1:0] incoming_payload;

    genvar sub;
    generate
        for (sub = 0; sub < SUBCARRIERS; sub = sub + 1) begin : g_sub
            wire [59:0] ping = bank_data[128*sub +: 60];
            wire [59:0] pong = bank_data[128*sub+64 +: 60];

            assign incoming_payload[60*sub +: 60] = inflight_half ? pong : ping;
        end
    endgenerate

    wire [PAYLOAD:0] incoming = {inflight_last, incoming_payload};

    // CONTROL
    always @(posedge clk) begin
        if (reset) begin
            word_address <= 8'd0;
            write_half <= 1'b0;
            reading <= 1'b0;
            read_address <= 8'd0;
            inflight <= 1'b0;
        end else begin
            if (wr_valid)
                word_address <= word_address + 8'd1;
            if (frame_swap)
                write_half <= ~write_half;
            reading <= frame_swap | (reading & ~read_final);
            if (read_issue)
                read_address <= read_address + 8'd1;
            inflight <= read_issue;
        end
    end

    always @(posedge clk) begin
        inflight_last <= read_address == 8'd255;
        inflight_half <= ~write_half;
    end

    // SKID REGISTER
    // The word in flight is always written into the tail entry, and the tail moves on only
    // when the word did not go straight to the output register.
    reg  [PAYLOAD:0] skid_entry0;
    reg  [PAYLOAD:0] skid_entry1;
    wire             skid_empty = skid_count == 2'd0;
    wire             output_free = ~llr_valid | llr_ready;
    wire             output_load = output_free & (~skid_empty | inflight);
    wire             skid_keep = inflight & ~(output_free & skid_empty);
    wire             skid_leave = output_free & ~skid_empty;
    wire [PAYLOAD:0] skid_head_entry = skid_head ? skid_entry1 : skid_entry0;
    wire [PAYLOAD:0] output_next = skid_empty ? incoming : skid_head_entry;

    wire skid_clk0;
    wire skid_clk1;

    dmp_clock_gate u_clock_gate_skid0 (
        .clk         (clk),
        .enable      (inflight & ~skid_tail),
        .test_enable (scan_en),
        .gated_clk   (skid_clk0)
    );

    dmp_clock_gate u_clock_gate_skid1 (
        .clk         (clk),
        .enable      (inflight & skid_tail),
        .test_enable (scan_en),
        .gated_clk   (skid_clk1)
    );

    always @(posedge skid_clk0) begin
        skid_entry0 <= incoming;
    end

    always @(posedge skid_clk1) begin
        skid_entry1 <= incoming;
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_count <= 2'd0;
            skid_head <= 1'b0;
            skid_tail <= 1'b0;
            llr_valid <= 1'b0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_keep} - {1'b0, skid_leave};
            skid_head <= skid_head ^ skid_leave;
            skid_tail <= skid_tail ^ skid_keep;
            llr_valid <= ~output_free | ~skid_empty | inflight;
        end
    end

    // OUTPUT REGISTER
    reg [PAYLOAD-1:0] output_payload;
    wire              output_clk;

    dmp_clock_gate u_clock_gate_output (
        .clk         (clk),
        .enable      (reset | output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_payload <= output_next[PAYLOAD-1:0];
        if (reset)
            llr_last <= 1'b0;
        else
            llr_last <= output_next[PAYLOAD];
    end

    generate
        for (sub = 0; sub < SUBCARRIERS; sub = sub + 1) begin : g_out
            assign llr_data[64*sub +: 64] = {4'd0, output_payload[60*sub +: 60]};
        end
    endgenerate

    // DROP COUNT
    wire drop_clk;

    dmp_clock_gate u_clock_gate_drop (
        .clk         (clk),
        .enable      (reset | frame_drop | drop_clear),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    // A drop in the cycle of a clear is counted after the clear.
    always @(posedge drop_clk) begin
        if (reset) begin
            drop_count <= 16'd0;
            overflow <= 1'b0;
        end else begin
            if (drop_clear)
                drop_count <= {15'd0, frame_drop};
            else if (frame_drop && drop_count != 16'hffff)
                drop_count <= drop_count + 16'd1;
            overflow <= frame_drop | (overflow & ~drop_clear);
        end
    end

endmodule
