// Two-register pipeline that turns an active-low port reset into an internal reset.
module dmp_reset_pipe (
    input  wire clk,
    input  wire reset_n,
    output wire reset      // active high, two edges behind the port
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= reset_n;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
