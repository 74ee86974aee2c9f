`timescale 1ns/1ps

module crossbar_latency #(
    parameter LANES = 4
) (
    input wire                 clk,
    input wire                 reset,
    input wire                 in_valid,           // lane LLR register (S8)
    input wire [30*LANES-1:0]  in_llr,
    input wire [LANES/2-1:0]   in_profile_valid,
    input wire [30*LANES-1:0]  select,
    input wire                 out_valid,          // buffer write register X3 (S11)
    input wire [32*LANES-1:0]  out_data,
    input wire [LANES/2-1:0]   out_profile_valid
);

  localparam SUBCARRIERS = LANES / 2;
  localparam INPUTS = 6 * LANES;
  localparam HISTORY = 64;

  // WORDS IN FLIGHT
  longint unsigned          edge_count = 0;
  longint unsigned          taken_at[$];
  logic [30*LANES-1:0]      taken_llr[$];
  logic [SUBCARRIERS-1:0]   taken_profile_valid[$];
  logic [30*LANES-1:0]      select_at[HISTORY];

  // RESULTS
  int expected_latency = 3;
  int measured_latency = -1;
  int words = 0;

  initial void'($value$plusargs("crossbar_latency=%d", expected_latency));

  // A word's fault stops the run at once, because a final block cannot set the exit status.
  task automatic miss(input string text);
    $display("FAIL crossbar latency: %s", text);
    $fatal(1, "crossbar latency: %s", text);
  endtask

  // WRITE REGISTER AGAINST THE OLDEST WORD
  // Slots carry the input that their select named one edge after the word left the lane
  // register, when the word passed X2.
  task automatic follow();
    longint unsigned taken;
    logic [30*LANES-1:0] llr;
    logic [SUBCARRIERS-1:0] profile_valid;
    logic [30*LANES-1:0] named;
    logic [4:0] expected;
    int latency;

    if (taken_at.size() == 0) begin
      miss($sformatf("edge %0d: a word reached the write register with none in flight", edge_count));
      return;
    end
    taken = taken_at.pop_front();
    llr = taken_llr.pop_front();
    profile_valid = taken_profile_valid.pop_front();
    latency = int'(edge_count - taken);
    if (latency >= HISTORY)
      miss($sformatf("edge %0d: the word of edge %0d took %0d cycles", edge_count, taken, latency));

    named = select_at[(taken + 1) % HISTORY];
    if (out_profile_valid != profile_valid)
      miss($sformatf("edge %0d: profile valid %b, the word of edge %0d had %b",
                     edge_count, out_profile_valid, taken, profile_valid));
    for (int sub = 0; sub < SUBCARRIERS; sub++) begin
      for (int slot = 0; slot < 12; slot++) begin
        expected = llr[5 * ((named[60*sub+5*slot +: 5] + 12*sub) % INPUTS) +: 5] & {5{profile_valid[sub]}};
        if (out_data[64*sub+5*slot +: 5] != expected)
          miss($sformatf("edge %0d: subcarrier %0d slot %0d is %h, the word of edge %0d gives %h",
                         edge_count, sub, slot, out_data[64*sub+5*slot +: 5], taken, expected));
      end
    end

    if (latency != expected_latency)
      miss($sformatf("the word of edge %0d took %0d cycles, the specification gives %0d",
                     taken, latency, expected_latency));
    if (measured_latency >= 0 && latency != measured_latency)
      miss($sformatf("the word of edge %0d took %0d cycles, the earlier words %0d",
                     taken, latency, measured_latency));
    measured_latency = latency;
    words++;
  endtask

  always @(posedge clk) begin
    select_at[edge_count % HISTORY] = select;
    if (reset) begin
      taken_at.delete();
      taken_llr.delete();
      taken_profile_valid.delete();
    end else begin
      if (out_valid) follow();
      if (in_valid) begin
        taken_at.push_back(edge_count);
        taken_llr.push_back(in_llr);
        taken_profile_valid.push_back(in_profile_valid);
      end
    end
    edge_count++;
  end

  // FIGURE
  final begin
    if (words == 0)
      $display("FAIL crossbar latency: no word reached the write register");
    else if (taken_at.size() != 0)
      $display("FAIL crossbar latency: %0d words still in flight at the end", taken_at.size());
    else begin
      $display("FIGURE crossbar_latency_cycles %0d", measured_latency);
      $display("PASS crossbar latency: %0d words, %0d cycles each", words, measured_latency);
    end
  end

endmodule

// The figure needs the design's internal nets, so it is taken only in this RTL check and
// never in the sign-off bench or the gate-level runs.
bind dmp crossbar_latency #(
    .LANES (LANES)
) u_crossbar_latency (
    .clk               (clk),
    .reset             (reset),
    .in_valid          (llr_valid_s8),
    .in_llr            (llr_s8),
    .in_profile_valid  (llr_profile_valid_s8),
    .select            (xbar_select),
    .out_valid         (xbar_valid),
    .out_data          (xbar_data),
    .out_profile_valid (xbar_profile_valid)
);
