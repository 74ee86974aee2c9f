// Derotator of one lane, with the lane's copy of its subcarrier's phasor register.
module dmp_derotator (
    input  wire        phasor_clk,
    input  wire        s1_clk,
    input  wire        s2_clk,
    input  wire        phasor_clear,   // reset or leaf switch, phasor of theta = 0
    input  wire [15:0] phasor_next,    // {pQ, pI}
    input  wire [15:0] sample,         // S0 register {xQ, xI}
    output reg  [15:0] sample_s2,
    output reg  [15:0] phasor_s2,
    output reg  [15:0] rotated         // S2 register {yQ, yI}
);

    // sat(rhu(v, 7), 8)
    function automatic [7:0] round_saturate(input signed [16:0] value);
        reg signed [16:0] rounded;
        begin
            rounded = (value + 17'sd64) >>> 7;
            if (rounded > 17'sd127)
                round_saturate = 8'h7f;
            else if (rounded < -17'sd128)
                round_saturate = 8'h80;
            else
                round_saturate = rounded[7:0];
        end
    endfunction

    // PHASOR REGISTER
    reg [15:0] phasor;

    // The gate also opens on an armed leaf switch. If the switch does not come, the register
    // takes the phasor of the current theta, which it already holds whenever no load is due.
    always @(posedge phasor_clk) begin
        if (phasor_clear)
            phasor <= 16'h007f;
        else
            phasor <= phasor_next;
    end

    // S1 PRODUCTS
    reg signed [15:0] product_ii;
    reg signed [15:0] product_qq;
    reg signed [15:0] product_iq;
    reg signed [15:0] product_qi;
    reg [15:0] sample_s1;
    reg [15:0] phasor_s1;

    wire signed [7:0] sample_i = sample[7:0];
    wire signed [7:0] sample_q = sample[15:8];
    wire signed [7:0] phasor_i = phasor[7:0];
    wire signed [7:0] phasor_q = phasor[15:8];

    always @(posedge s1_clk) begin
        product_ii <= sample_i * phasor_i;
        product_qq <= sample_q * phasor_q;
        product_iq <= sample_i * phasor_q;
        product_qi <= sample_q * phasor_i;
        sample_s1 <= sample;
        phasor_s1 <= phasor;
    end

    // S2 SUMS, ROUNDING, SATURATION
    wire signed [16:0] sum_i = product_ii - product_qq;
    wire signed [16:0] sum_q = product_iq + product_qi;

    always @(posedge s2_clk) begin
        rotated[7:0] <= round_saturate(sum_i);
        rotated[15:8] <= round_saturate(sum_q);
        sample_s2 <= sample_s1;
        phasor_s2 <= phasor_s1;
    end

endmodule
