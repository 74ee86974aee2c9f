// Latch-and-gate model of the kit's clock gate for the Verilator runs. The kit model drives
// its delayed clock only from a specify block, which Verilator ignores.
module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg open;

    always @(*)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule
