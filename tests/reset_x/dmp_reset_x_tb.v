// Four-state reset check: no control output of dmp is unknown after both resets.
`timescale 1ps/1ps
module dmp_reset_x_tb;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_rst_n = 1'b0;

    always #500 clk = ~clk;
    always #1000 axi_clk = ~axi_clk;

    wire        eq_err_valid;
    wire [63:0] eq_err_data;
    wire [127:0] llr_data;
    wire        llr_valid;
    wire        llr_last;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire [7:0]  scan_out;

    // Traffic stopped and AXI idle, so every clock gate stays closed but for the reset.
    dmp dut (
        .clk          (clk),
        .axi_clk      (axi_clk),
        .rst_n        (rst_n),
        .axi_rst_n    (axi_rst_n),
        .eq_sym_valid (1'b0),
        .eq_sym_data  (64'd0),
        .eq_err_valid (eq_err_valid),
        .eq_err_data  (eq_err_data),
        .llr_data     (llr_data),
        .llr_valid    (llr_valid),
        .llr_last     (llr_last),
        .llr_ready    (1'b1),
        .axi_awvalid  (1'b0),
        .axi_awready  (axi_awready),
        .axi_awaddr   (16'd0),
        .axi_wvalid   (1'b0),
        .axi_wready   (axi_wready),
        .axi_wdata    (32'd0),
        .axi_wstrb    (4'hF),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (1'b1),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (1'b0),
        .axi_arready  (axi_arready),
        .axi_araddr   (16'd0),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (1'b1),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    integer errors = 0;

    task check_bit(input [8*16-1:0] name, input value, input expected);
        begin
            if (value !== expected) begin
                $display("FAIL %0s is %b, expected %b", name, value, expected);
                errors = errors + 1;
            end
        end
    endtask

    // RESETS AT THEIR MINIMUM LENGTHS
    initial begin
        repeat (8) @(posedge clk);
        #100;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge clk);
        #100;

        check_bit("eq_err_valid", eq_err_valid, 1'b0);
        check_bit("llr_valid", llr_valid, 1'b0);
        check_bit("llr_last", llr_last, 1'b0);
        check_bit("axi_awready", axi_awready, 1'b1);
        check_bit("axi_wready", axi_wready, 1'b1);
        check_bit("axi_arready", axi_arready, 1'b1);
        check_bit("axi_bvalid", axi_bvalid, 1'b0);
        check_bit("axi_rvalid", axi_rvalid, 1'b0);
        check_bit("axi_bresp[1]", axi_bresp[1], 1'b0);
        check_bit("axi_bresp[0]", axi_bresp[0], 1'b0);
        check_bit("axi_rresp[1]", axi_rresp[1], 1'b0);
        check_bit("axi_rresp[0]", axi_rresp[0], 1'b0);

        if (errors == 0)
            $display("PASS control outputs known and at their reset values");
        else
            $display("FAIL %0d control outputs wrong after reset", errors);
        $finish;
    end

endmodule
