// Scan shift through every chain of the stitched netlist.
`timescale 1ps/1ps
module dmp_scan_tb;

    localparam CHAINS = 8;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Both clocks shift at 10 ns, rising together.
    always #5000 clk = ~clk;
    always #5000 axi_clk = ~axi_clk;

    dmp dut (
        .clk          (clk),
        .axi_clk      (axi_clk),
        .rst_n        (1'b1),
        .axi_rst_n    (1'b1),
        .eq_sym_valid (1'b0),
        .eq_sym_data  (64'd0),
        .llr_ready    (1'b0),
        .axi_awvalid  (1'b0),
        .axi_awaddr   (16'd0),
        .axi_wvalid   (1'b0),
        .axi_wdata    (32'd0),
        .axi_wstrb    (4'd0),
        .axi_bready   (1'b0),
        .axi_arvalid  (1'b0),
        .axi_araddr   (16'd0),
        .axi_rready   (1'b0),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // CHAIN LENGTHS
    // Passed as +length<k>=N from the chain report. SDFH flops have only an inverted
    // output, so a chain of odd length inverts the stream.
    integer length [0:CHAINS-1];
    integer longest;
    integer value;
    integer cycle;
    integer chain;
    integer errors;
    integer seen;
    reg [CHAINS-1:0] history [0:4095];

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
        end
        if (!$value$plusargs("length0=%d", value)) $fatal(1, "no length0");
        length[0] = value;
        if (!$value$plusargs("length1=%d", value)) $fatal(1, "no length1");
        length[1] = value;
        if (!$value$plusargs("length2=%d", value)) $fatal(1, "no length2");
        length[2] = value;
        if (!$value$plusargs("length3=%d", value)) $fatal(1, "no length3");
        length[3] = value;
        if (!$value$plusargs("length4=%d", value)) $fatal(1, "no length4");
        length[4] = value;
        if (!$value$plusargs("length5=%d", value)) $fatal(1, "no length5");
        length[5] = value;
        if (!$value$plusargs("length6=%d", value)) $fatal(1, "no length6");
        length[6] = value;
        if (!$value$plusargs("length7=%d", value)) $fatal(1, "no length7");
        length[7] = value;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (length[chain] > longest) longest = length[chain];

        errors = 0;
        seen = 0;
        for (cycle = 0; cycle < longest + 200; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + 200) begin
                    seen = seen + 1;
                    if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ (length[chain] % 2 == 1))) begin
                        if (errors < 10)
                            $display("FAIL chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
                        errors = errors + 1;
                    end
                end
            end
            scan_in = $random;
            history[cycle] = scan_in;
        end

        if (errors == 0 && seen == 200 * CHAINS)
            $display("PASS %0d chains shifted %0d bits each", CHAINS, 200);
        else
            $display("FAIL %0d wrong bits", errors);
        $finish;
    end

endmodule
