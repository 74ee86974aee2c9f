// Simulation model of the 64x256 single-port SRAM macro.
module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];
    integer     word;

    // An unknown enable or address drives X onto the output and into every word that the
    // access may have written, so that the fault shows at the next read.
    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
                rd_out <= {256{1'bx}};
                if (we_in !== 1'b0) begin
                    if (^addr_in === 1'bx) begin
                        for (word = 0; word < 64; word = word + 1)
                            memory[word] <= {256{1'bx}};
                    end else begin
                        memory[addr_in] <= {256{1'bx}};
                    end
                end
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
