// Carrier loop of one subcarrier: PI filter, NCO and phasor lookup.
module dmp_loop (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        update,            // S7 symbol updates the loop at this edge
    input  wire [12:0] phase_error,       // S7 register, sum over both lanes
    input  wire [3:0]  kp,                // active, loaded at t + 7
    input  wire [3:0]  ki,
    input  wire        clear_armed,       // registered, a leaf switch is possible at this edge
    input  wire        clear,             // leaf switch at edge t
    input  wire [15:0] clear_frequency,   // pending freq
    input  wire [3:0]  clear_ki,          // pending ki
    output reg         phasor_load,       // S9 phasor registers take phasor_next
    output wire [15:0] phasor_next        // {pQ, pI} of theta
);

    reg [15:0] theta;
    reg [31:0] integrator;
    wire loop_clk;

    dmp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (update | clear_armed | reset),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    // PROPORTIONAL AND INTEGRAL TERMS
    // rhu(v, s) is taken as the shifted value plus bit s - 1 of v, which keeps a full-width
    // adder off the NCO path. Only bits ki + 15 .. ki of the integrator reach theta.
    // Without an update the terms are zero, so the adders themselves hold the loop and no
    // hold mux follows them.
    wire [12:0] error_step = update ? phase_error : 13'd0;
    wire [15:0] error_extended = {{3{error_step[12]}}, error_step};
    wire [15:0] proportional = $signed(error_extended) >>> kp;
    wire proportional_round = (kp != 4'd0) & error_extended[kp-4'd1];
    wire [15:0] integral = update ? integrator[{1'b0, ki}+:16] : 16'd0;
    wire integral_round = update & (ki != 4'd0) & integrator[{1'b0, ki - 4'd1}];

    // NCO AND INTEGRATOR
    // Reset and clear share one select, and the clear value comes from registers alone, so the
    // port's valid reaches theta and the integrator through a single mux level. The gate also
    // opens on an armed clear, and the loop adds zero if the frame's first symbol does not come.
    wire [31:0] clear_integrator = {{16{clear_frequency[15]}}, clear_frequency} << clear_ki;
    wire [31:0] restart_integrator = reset ? 32'd0 : clear_integrator;

    always @(posedge loop_clk) begin
        if (reset | clear) begin
            theta <= 16'd0;
            integrator <= restart_integrator;
        end else begin
            theta <= theta + proportional + integral + {15'd0, proportional_round} + {15'd0, integral_round};
            integrator <= integrator + {{19{error_step[12]}}, error_step};
        end
    end

    always @(posedge clk) begin
        if (reset)
            phasor_load <= 1'b0;
        else
            phasor_load <= update;
    end

    // S9 PHASOR LOOKUP
    dmp_phasor_table u_phasor_table (
        .angle  (theta[15:8]),
        .phasor (phasor_next)
    );

endmodule
