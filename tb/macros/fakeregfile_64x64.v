// Simulation model of the 64x64 register file macro with one read and one write port.
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];
    integer    word;

    // READ
    // A read at the edge of a write to the same word returns the old contents.
    always @(posedge rclk) begin
        if (ren_in !== 1'b0) begin
            if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= memory[raddr_in];
        end
    end

    // WRITE
    // An unknown enable or address writes X into every word that the access may have reached.
    always @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            if (^waddr_in === 1'bx) begin
                for (word = 0; word < 64; word = word + 1)
                    memory[word] <= {64{1'bx}};
            end else if (wen_in !== 1'b1) begin
                memory[waddr_in] <= {64{1'bx}};
            end else begin
                memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            end
        end
    end

endmodule
