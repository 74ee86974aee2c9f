`timescale 1ns/1ps

module dmp_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         eq_sym_valid = 1'b0;
  logic [63:0]  eq_sym_data = '0;
  wire          eq_err_valid;
  wire  [63:0]  eq_err_data;
  wire  [127:0] llr_data;
  wire          llr_valid;
  wire          llr_last;
  logic         llr_ready = 1'b0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  dmp dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .eq_sym_valid (eq_sym_valid),
    .eq_sym_data  (eq_sym_data),
    .eq_err_valid (eq_err_valid),
    .eq_err_data  (eq_err_data),
    .llr_data     (llr_data),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] A_ID      = 16'h0000;
  localparam logic [15:0] A_STATUS  = 16'h0004;
  localparam logic [15:0] A_DROPS   = 16'h0008;
  localparam logic [15:0] A_FRAMES  = 16'h000C;
  localparam logic [15:0] A_SWITCH0 = 16'h0010;
  localparam logic [15:0] A_ACTIVE0 = 16'h0018;
  localparam logic [15:0] A_COMMIT  = 16'h0020;
  localparam logic [15:0] A_STAGE0  = 16'h0040;
  localparam logic [15:0] A_WINDOW0 = 16'h0080;
  localparam logic [15:0] A_PROFILE = 16'h1000;
  localparam logic [15:0] A_STATS   = 16'h8000;
  localparam logic [31:0] ID_VALUE  = 32'h444D_5001;
  localparam logic [31:0] STATUS_RESET = 32'h0000_F000;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_0200;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;
  localparam int TIMEOUT = -2;
  localparam int ANY = -3;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  real    quarter_ns = 0.25;
  real    eighth_ns = 0.125;
  int     errors = 0;
  longint watchdog_cycles = 15000;
  longint cyc = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  always @(posedge clk) cyc <= cyc + 1;

  // Test threads act a quarter period after a clk edge, reset drivers an eighth, so that
  // the negedge driver and the DUT always see settled values.
  task automatic clk_step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(quarter_ns);
    end
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(quarter_ns);
  endtask

  task automatic wait_edge(input longint at_edge);
    while (cyc < at_edge) clk_step(1);
  endtask

  // STIMULUS QUEUE
  typedef struct {
    bit        valid;
    bit [63:0] data;
    bit [23:0] truth;      // sent point per lane, {kQ, kI}
    real       phase0;     // carrier phase in degrees per subcarrier
    real       phase1;
  } stim_t;

  typedef struct {
    longint    at_edge;
    int        epoch;
    int        index;
    bit [63:0] data;
    bit [23:0] truth;
    real       phase0;
    real       phase1;
  } sym_t;

  stim_t  stim_q[$];
  sym_t   syms[$];
  bit     sym_run = 1'b0;
  int     ready_mode = 0;          // 0 high, 1 low, 2 random
  int     ready_percent = 70;

  // RESET BOOKKEEPING
  int     zero_run = 0;
  int     release_left = 0;
  int     epoch = 0;
  int     epoch_index = 0;
  longint accept_from = NEVER;
  bit     judging = 1'b0;
  longint judge_from = NEVER;
  bit     clear_set[longint];
  longint clear_starts[$];
  longint release_edges[$];
  longint last_clear_edge = -100;

  int     axi_zero_run = 0;
  int     axi_release_left = 0;
  bit     axi_clear_set[longint];
  longint axi_last_clear_edge = -100;
  longint axi_judge_from = NEVER;

  // OBSERVATIONS
  typedef struct {
    longint     at_edge;
    int         epoch;
    bit [127:0] data;
    bit         last;
  } word_t;

  word_t      words[$];
  bit [63:0]  obs_err[longint];
  bit         llr_pending = 1'b0;
  bit [127:0] llr_pending_data;
  bit         llr_pending_last;

  function automatic bit core_clearing(input longint at_edge);
    return clear_set.exists(at_edge);
  endfunction

  always @(negedge clk) begin : symbol_side
    longint e;
    bit     clear_now;
    bit     take;
    stim_t  st;

    e = cyc + 1;

    // outputs of edge cyc
    if (judging && cyc >= judge_from) begin
      if ($isunknown({eq_err_valid, llr_valid, llr_last, axi_awready, axi_wready, axi_arready,
                      axi_bvalid, axi_rvalid}))
        fail("a control output is unknown");
      if (core_clearing(cyc) && (eq_err_valid || llr_valid))
        fail($sformatf("eq_err_valid %0d llr_valid %0d after edge %0d, at which the core is in reset",
                       eq_err_valid, llr_valid, cyc));
      if (eq_err_valid === 1'b1)
        obs_err[cyc] = eq_err_data;
    end

    // decoder side for edge e
    case (ready_mode)
      0: llr_ready = 1'b1;
      1: llr_ready = 1'b0;
      default: llr_ready = ($urandom % 100) < ready_percent;
    endcase
    if (judging && cyc >= judge_from) begin
      if (llr_pending && !core_clearing(cyc)) begin
        if (!(llr_valid === 1'b1 && llr_data === llr_pending_data && llr_last === llr_pending_last))
          fail("llr_valid fell or the word changed before its transfer");
      end
      if (llr_valid === 1'b1 && llr_ready)
        words.push_back('{e, epoch, llr_data, llr_last});
      llr_pending = (llr_valid === 1'b1) && !llr_ready;
      llr_pending_data = llr_data;
      llr_pending_last = llr_last;
    end

    // core reset seen by edge e
    if (rst_n === 1'b0) begin
      zero_run++;
      release_left = 0;
      accept_from = NEVER;
      if (zero_run == 3) begin
        epoch++;
        epoch_index = 0;
        clear_starts.push_back(e);
        if (!judging) begin
          judging = 1'b1;
          judge_from = e;
        end
      end
      clear_now = zero_run >= 3;
    end else begin
      if (zero_run > 0) begin
        accept_from = e + 2;
        if (zero_run >= 3) begin
          release_left = 2;
          release_edges.push_back(e);
        end
      end
      zero_run = 0;
      clear_now = release_left > 0;
      if (release_left > 0) release_left--;
    end
    if (clear_now) begin
      clear_set[e] = 1'b1;
      last_clear_edge = e;
    end

    // symbol for edge e
    st = '{1'b0, 64'd0, 24'd0, 0.0, 0.0};
    if (sym_run && stim_q.size() > 0) st = stim_q.pop_front();
    eq_sym_valid = st.valid;
    eq_sym_data = st.valid ? st.data : {$urandom, $urandom};
    take = st.valid && (rst_n === 1'b1) && (e >= accept_from);
    if (take) begin
      syms.push_back('{e, epoch, epoch_index, st.data, st.truth, st.phase0, st.phase1});
      epoch_index++;
    end

    axi_monitor();
  end

  // AXI MONITOR
  // Runs half a clk period before each axi_clk edge, so that it sees what that edge samples.
  int     aw_count = 0;
  int     w_count = 0;
  int     b_count = 0;
  int     ar_count = 0;
  int     r_count = 0;
  bit     b_hold = 1'b0;
  bit     r_hold = 1'b0;
  bit [1:0]  b_hold_resp;
  bit [1:0]  r_hold_resp;
  bit [31:0] r_hold_data;
  bit     ready_zero_due = 1'b0;
  bit     ready_rise_due = 1'b0;
  longint ready_due_edge = 0;

  function automatic bit axi_clearing(input longint at_edge);
    return axi_clear_set.exists(at_edge);
  endfunction

  function automatic void axi_monitor();
    longint a;
    bit     clear_now;
    longint last_reset;
    int     writes_done;
    bit     write_held;
    bit     read_held;

    if (axi_clk == 1'b0) begin
      a = cyc + 1;

      // readies after the previous axi edge
      if (judging && cyc >= judge_from) begin
        if (ready_zero_due && (axi_awready || axi_wready || axi_arready))
          fail($sformatf("AXI ready high after edge %0d, while a reset is active (aw %0d w %0d ar %0d)",
                         ready_due_edge, axi_awready, axi_wready, axi_arready));
        write_held = (aw_count > b_count) || (w_count > b_count);
        read_held = ar_count > r_count;
        if (ready_rise_due &&
            !((axi_awready || write_held) && (axi_wready || write_held) && (axi_arready || read_held)))
          fail($sformatf("AXI readies not all high after edge %0d, the first axi_clk edge after both resets ended (aw %0d w %0d ar %0d)",
                         ready_due_edge, axi_awready, axi_wready, axi_arready));
        if (axi_clearing(cyc - 1) && (axi_bvalid || axi_rvalid))
          fail("AXI response valid while the front end is in reset");
      end

      // AXI reset seen by edge a
      if (axi_rst_n === 1'b0) begin
        axi_zero_run++;
        axi_release_left = 0;
        clear_now = axi_zero_run >= 3;
      end else begin
        if (axi_zero_run >= 3) axi_release_left = 2;
        axi_zero_run = 0;
        clear_now = axi_release_left > 0;
        if (axi_release_left > 0) axi_release_left--;
      end
      if (clear_now) begin
        axi_clear_set[a] = 1'b1;
        axi_last_clear_edge = a;
        if (axi_judge_from == NEVER) axi_judge_from = a + 2;
      end

      // readies are 0 after an edge inside either reset, and rise at the first axi_clk edge after both
      last_reset = (last_clear_edge > axi_last_clear_edge) ? last_clear_edge : axi_last_clear_edge;
      ready_zero_due = clear_now || (core_clearing(a) && core_clearing(a - 1));
      ready_rise_due = (a > last_reset) && (a - 2 <= last_reset);
      ready_due_edge = a;

      // channel protocol at edge a
      if (judging && cyc >= judge_from && a >= axi_judge_from) begin
        writes_done = (aw_count < w_count) ? aw_count : w_count;
        if (axi_bvalid && writes_done <= b_count)
          fail("bvalid without an outstanding write");
        if (axi_rvalid && ar_count <= r_count)
          fail("rvalid without an outstanding read");
        if (b_hold && !axi_clearing(a - 2) && !(axi_bvalid && axi_bresp == b_hold_resp))
          fail("bvalid fell or bresp changed before the response handshake");
        if (r_hold && !axi_clearing(a - 2) &&
            !(axi_rvalid && axi_rresp == r_hold_resp && axi_rdata == r_hold_data))
          fail("rvalid fell or the read response changed before its handshake");
        if ((axi_bvalid && axi_bresp != 2'd0 && axi_bresp != 2'd2) ||
            (axi_rvalid && axi_rresp != 2'd0 && axi_rresp != 2'd2))
          fail("AXI response code other than OKAY or SLVERR");
        if (axi_rvalid && axi_rresp == 2'd2 && axi_rdata != 32'd0)
          fail($sformatf("rdata 0x%08x with SLVERR", axi_rdata));
      end
      b_hold = axi_bvalid && !axi_bready;
      r_hold = axi_rvalid && !axi_rready;
      b_hold_resp = axi_bresp;
      r_hold_resp = axi_rresp;
      r_hold_data = axi_rdata;
      if (axi_awvalid && axi_awready) aw_count++;
      if (axi_wvalid && axi_wready) w_count++;
      if (axi_bvalid && axi_bready) b_count++;
      if (axi_arvalid && axi_arready) ar_count++;
      if (axi_rvalid && axi_rready) r_count++;
      if (clear_now) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_hold = 1'b0;
        r_hold = 1'b0;
      end
    end
  endfunction

  // ARITHMETIC OF THE SPECIFICATION
  function automatic longint rhu(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap32(input longint value);
    return longint'(int'(value[31:0]));
  endfunction

  function automatic int level_m(input int k);
    return 2 * k - 7;
  endfunction

  function automatic int level_a(input int k);
    return 12 * (2 * k - 7);
  endfunction

  function automatic int gray3(input int k);
    return k ^ (k >> 1);
  endfunction

  function automatic int s8(input bit [7:0] value);
    return int'($signed(value));
  endfunction

  // PHASOR TABLE
  int sine_quarter[0:64];

  function automatic void build_sine();
    real v;
    for (int i = 0; i <= 64; i++) begin
      v = 127.0 * $sin(2.0 * 3.14159265358979323846 * i / 256.0);
      sine_quarter[i] = $rtoi($floor(v + 0.5));
    end
  endfunction

  function automatic int table_sine(input int n);
    int quadrant;
    int i;
    quadrant = (n >> 6) & 3;
    i = n & 63;
    case (quadrant)
      0: return sine_quarter[i];
      1: return sine_quarter[64 - i];
      2: return -sine_quarter[i];
      default: return -sine_quarter[64 - i];
    endcase
  endfunction

  function automatic void phasor_of(input longint theta, output int p_i, output int p_q);
    int n;
    n = int'((theta >>> 8) & 255);
    p_i = table_sine((n + 64) % 256);
    p_q = -table_sine(n);
  endfunction

  // PROFILE FIELDS
  function automatic int pf_select(input bit [255:0] p, input int j);
    return int'(p[5 * j +: 5]);
  endfunction
  function automatic int pf_w(input bit [255:0] p);
    return int'(p[71:64]);
  endfunction
  function automatic int pf_shift(input bit [255:0] p);
    return int'(p[204:200]);
  endfunction
  function automatic int pf_kp(input bit [255:0] p);
    return int'(p[211:208]);
  endfunction
  function automatic int pf_ki(input bit [255:0] p);
    return int'(p[215:212]);
  endfunction
  function automatic longint pf_freq(input bit [255:0] p);
    return longint'($signed(p[231:216]));
  endfunction

  function automatic bit [255:0] make_profile(input bit [59:0] selects, input int w,
                                              input bit [63:0] q_i, input bit [63:0] q_q,
                                              input int llr_shift, input int kp, input int ki,
                                              input int freq);
    bit [255:0] p;
    p = '0;
    p[59:0] = selects;
    p[71:64] = w[7:0];
    p[135:72] = q_i;
    p[199:136] = q_q;
    p[204:200] = llr_shift[4:0];
    p[211:208] = kp[3:0];
    p[215:212] = ki[3:0];
    p[231:216] = freq[15:0];
    return p;
  endfunction

  function automatic bit [59:0] identity_selects();
    bit [59:0] s;
    for (int j = 0; j < 12; j++) s[5 * j +: 5] = j[4:0];
    return s;
  endfunction

  function automatic bit [59:0] random_selects(input int limit);
    bit [59:0] s;
    for (int j = 0; j < 12; j++) s[5 * j +: 5] = 5'($urandom % limit);
    return s;
  endfunction

  function automatic bit [63:0] priors(input int k0, input int k1, input int k2, input int k3);
    return {k0[7:0], k1[7:0], k2[7:0], k3[7:0], k3[7:0], k2[7:0], k1[7:0], k0[7:0]};
  endfunction

  // DEMAPPER
  function automatic longint level_constant(input int k, input int w, input int q);
    return -(18 * longint'(level_m(k) * level_m(k)) * w + 32 * q);
  endfunction

  function automatic void demap_dim(input int y, input int w, input bit [63:0] q, input int shift,
                                    output int k_best, output bit [14:0] llrs);
    longint metric[8];
    longint wy;
    longint best0;
    longint best1;
    longint diff;
    wy = longint'(w) * y;
    for (int k = 0; k < 8; k++)
      metric[k] = 3 * level_m(k) * wy + level_constant(k, w, int'(q[8 * k +: 8]));
    k_best = 0;
    for (int k = 1; k < 8; k++)
      if (metric[k] > metric[k_best]) k_best = k;
    for (int j = 0; j < 3; j++) begin
      best0 = -(longint'(1) <<< 40);
      best1 = -(longint'(1) <<< 40);
      for (int k = 0; k < 8; k++) begin
        if (((gray3(k) >> j) & 1) == 1) begin
          if (metric[k] > best1) best1 = metric[k];
        end else begin
          if (metric[k] > best0) best0 = metric[k];
        end
      end
      diff = best0 - best1;
      llrs[5 * j +: 5] = 5'(sat(rhu(diff, shift), 5));
    end
  endfunction

  typedef struct {
    int        y_i;
    int        y_q;
    int        k_i;
    int        k_q;
    int        point;
    bit [29:0] llrs;       // LLR b in bits 5b+4..5b
    int        err_i;
    int        err_q;
    int        e_i;
    int        e_q;
    int        pd;
  } lane_out_t;

  function automatic void derotate(input int x_i, input int x_q, input int p_i, input int p_q,
                                   output int y_i, output int y_q);
    y_i = int'(sat(rhu(longint'(x_i * p_i - x_q * p_q), 7), 8));
    y_q = int'(sat(rhu(longint'(x_i * p_q + x_q * p_i), 7), 8));
  endfunction

  function automatic void decision_error(input int x_i, input int x_q, input int k_i, input int k_q,
                                         input int p_i, input int p_q, output int err_i, output int err_q);
    int a_i;
    int a_q;
    a_i = level_a(k_i);
    a_q = level_a(k_q);
    err_i = int'(sat(x_i - rhu(longint'(a_i * p_i + a_q * p_q), 7), 8));
    err_q = int'(sat(x_q - rhu(longint'(a_q * p_i - a_i * p_q), 7), 8));
  endfunction

  function automatic lane_out_t lane_model(input int x_i, input int x_q, input int p_i, input int p_q,
                                           input bit [255:0] prof);
    lane_out_t r;
    bit [14:0] llr_i;
    bit [14:0] llr_q;
    derotate(x_i, x_q, p_i, p_q, r.y_i, r.y_q);
    demap_dim(r.y_i, pf_w(prof), prof[135:72], pf_shift(prof), r.k_i, llr_i);
    demap_dim(r.y_q, pf_w(prof), prof[199:136], pf_shift(prof), r.k_q, llr_q);
    r.point = 8 * r.k_q + r.k_i;
    r.llrs = {llr_q, llr_i};
    decision_error(x_i, x_q, r.k_i, r.k_q, p_i, p_q, r.err_i, r.err_q);
    r.e_i = int'(sat(r.y_i - level_a(r.k_i), 8));
    r.e_q = int'(sat(r.y_q - level_a(r.k_q), 8));
    r.pd = r.y_q * level_m(r.k_i) - r.y_i * level_m(r.k_q);
    return r;
  endfunction

  // CARRIER LOOP MODEL
  // Instances 0 and 1 follow the block's subcarriers, instance 2 replays reference cases.
  longint sm_theta[3];
  longint sm_integ[3];
  bit     sm_valid[3];
  int     sm_leaf[3];
  bit [255:0] sm_prof[3];
  longint sm_pend_edge[3][16];
  longint sm_pend_e[3][16];
  int     sm_pend_kp[3][16];
  int     sm_pend_ki[3][16];
  int     sm_pend_head[3];
  int     sm_pend_count[3];

  function automatic void sm_reset(input int s);
    sm_theta[s] = 0;
    sm_integ[s] = 0;
    sm_valid[s] = 1'b0;
    sm_leaf[s] = -1;
    sm_prof[s] = '0;
    sm_pend_head[s] = 0;
    sm_pend_count[s] = 0;
  endfunction

  function automatic void sm_commit(input int s, input int leaf, input bit [255:0] prof);
    if (!sm_valid[s] || leaf != sm_leaf[s]) begin
      sm_theta[s] = 0;
      sm_integ[s] = wrap32(pf_freq(prof) <<< pf_ki(prof));
      sm_pend_count[s] = 0;
    end
    sm_valid[s] = 1'b1;
    sm_leaf[s] = leaf;
    sm_prof[s] = prof;
  endfunction

  function automatic void sm_advance(input int s, input longint at_edge);
    int h;
    while (sm_pend_count[s] > 0 && sm_pend_edge[s][sm_pend_head[s]] <= at_edge - 9) begin
      h = sm_pend_head[s];
      sm_theta[s] = (sm_theta[s] + rhu(sm_pend_e[s][h], sm_pend_kp[s][h]) +
                     rhu(sm_integ[s], sm_pend_ki[s][h])) & 64'hFFFF;
      sm_integ[s] = wrap32(sm_integ[s] + sm_pend_e[s][h]);
      sm_pend_head[s] = (h + 1) % 16;
      sm_pend_count[s]--;
    end
  endfunction

  function automatic void sm_symbol(input int s, input longint at_edge, input bit [31:0] x,
                                    output lane_out_t r0, output lane_out_t r1, output int theta_used);
    int p_i;
    int p_q;
    int slot;
    sm_advance(s, at_edge);
    theta_used = int'(sm_theta[s]);
    phasor_of(sm_theta[s], p_i, p_q);
    r0 = lane_model(s8(x[7:0]), s8(x[15:8]), p_i, p_q, sm_prof[s]);
    r1 = lane_model(s8(x[23:16]), s8(x[31:24]), p_i, p_q, sm_prof[s]);
    if (sm_valid[s]) begin
      slot = (sm_pend_head[s] + sm_pend_count[s]) % 16;
      sm_pend_edge[s][slot] = at_edge;
      sm_pend_e[s][slot] = r0.pd + r1.pd;
      sm_pend_kp[s][slot] = pf_kp(sm_prof[s]);
      sm_pend_ki[s][slot] = pf_ki(sm_prof[s]);
      sm_pend_count[s]++;
    end else begin
      r0.err_i = 0;
      r0.err_q = 0;
      r1.err_i = 0;
      r1.err_q = 0;
    end
  endfunction

  function automatic bit [31:0] pack_pair(input lane_out_t r0, input lane_out_t r1);
    return {8'(r1.err_q), 8'(r1.err_i), 8'(r0.err_q), 8'(r0.err_i)};
  endfunction

  // Slot j of subcarrier c names crossbar input (s + 12c) mod 24. A slot that names a lane of a
  // subcarrier with an invalid profile has no specified value, so it is masked.
  function automatic void crossbar_word(input bit [119:0] lane_llrs, input bit [1:0] valid,
                                        input bit [255:0] prof0, input bit [255:0] prof1,
                                        output bit [127:0] word, output bit [127:0] care);
    int s;
    int i;
    word = '0;
    care = '1;
    for (int c = 0; c < 2; c++) begin
      if (valid[c]) begin
        for (int j = 0; j < 12; j++) begin
          s = pf_select(c == 0 ? prof0 : prof1, j);
          i = (s + 12 * c) % 24;
          word[64 * c + 5 * j +: 5] = lane_llrs[5 * i +: 5];
          if (!valid[i / 12]) care[64 * c + 5 * j +: 5] = '0;
        end
      end
    end
  endfunction

  // SYMBOL GENERATOR
  localparam int GEN_RANDOM  = 0;   // shaped 64QAM points
  localparam int GEN_INNER   = 1;   // the four inner points
  localparam int GEN_CORNER  = 2;   // the four corner points
  localparam int GEN_DIAG    = 3;   // (84, 84), one rotated symbol at gen_mark
  localparam int GEN_QUAD    = 4;   // points on the diagonals
  localparam int GEN_PATTERN = 5;   // per-lane point sequences
  localparam int GEN_CASE    = 6;   // lanes 0 and 1 from a reference trajectory
  localparam int GEN_UNIFORM = 7;   // any point, uniform

  int  gen_kind[2] = '{GEN_RANDOM, GEN_RANDOM};
  real gen_phase[2] = '{0.0, 0.0};
  real gen_step[2] = '{0.0, 0.0};
  int  gen_delay[2] = '{0, 0};
  real gen_sigma[2] = '{2.0, 2.0};
  int  gen_training[2] = '{0, 0};
  int  gen_count[2] = '{0, 0};
  int  gen_mark = -1;
  int  gen_case[2] = '{0, 1};
  int  gen_pattern[4][8];
  int  gen_pattern_length[4] = '{1, 1, 1, 1};

  bit [151:0] case_loop[3][0:1023];
  bit [31:0]  case_profile[3][0:7];

  function automatic real gauss();
    real u1;
    real u2;
    u1 = (real'($urandom % 1000000) + 1.0) / 1000001.0;
    u2 = real'($urandom % 1000000) / 1000000.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979323846 * u2);
  endfunction

  function automatic int shaped_level();
    int r;
    r = $urandom % 24;
    if (r < 1) return 0;
    if (r < 3) return 1;
    if (r < 7) return 2;
    if (r < 12) return 3;
    if (r < 17) return 4;
    if (r < 21) return 5;
    if (r < 23) return 6;
    return 7;
  endfunction

  function automatic int round8(input real v);
    int r;
    r = (v >= 0.0) ? $rtoi($floor(v + 0.5)) : -$rtoi($floor(-v + 0.5));
    return int'(sat(r, 8));
  endfunction

  function automatic real gen_phase_now(input int c);
    int n;
    n = gen_count[c] - gen_delay[c];
    if (n < 0) n = 0;
    return gen_phase[c] + gen_step[c] * n;
  endfunction

  function automatic void gen_lane(input int lane, input real phase, output bit [15:0] sample,
                                   output bit [5:0] truth);
    int c;
    int n;
    int kind;
    int k_i;
    int k_q;
    int point;
    real a_i;
    real a_q;
    real rad;
    real v_i;
    real v_q;
    c = lane / 2;
    n = gen_count[c];
    kind = gen_kind[c];
    if (n < gen_training[c]) kind = GEN_INNER;
    case (kind)
      GEN_INNER: begin
        k_i = 3 + ($urandom % 2);
        k_q = 3 + ($urandom % 2);
      end
      GEN_CORNER: begin
        k_i = ($urandom % 2) * 7;
        k_q = ($urandom % 2) * 7;
      end
      GEN_DIAG: begin
        k_i = 7;
        k_q = 7;
      end
      GEN_QUAD: begin
        k_i = $urandom % 8;
        k_q = ($urandom % 2) ? k_i : 7 - k_i;
      end
      GEN_PATTERN: begin
        point = gen_pattern[lane][n % gen_pattern_length[lane]];
        k_i = point % 8;
        k_q = point / 8;
      end
      GEN_UNIFORM: begin
        k_i = $urandom % 8;
        k_q = $urandom % 8;
      end
      default: begin
        k_i = shaped_level();
        k_q = shaped_level();
      end
    endcase
    truth = 6'(8 * k_q + k_i);
    if (kind == GEN_CASE && n < 1024) begin
      sample = case_loop[gen_case[c]][n][120 + 16 * (lane % 2) +: 16];
      truth = 6'd0;
      return;
    end
    a_i = level_a(k_i);
    a_q = level_a(k_q);
    if (kind == GEN_DIAG && n == gen_mark) begin
      sample = {8'sd107, 8'sd50};
      return;
    end
    rad = phase * 3.14159265358979323846 / 180.0;
    v_i = a_i * $cos(rad) - a_q * $sin(rad);
    v_q = a_i * $sin(rad) + a_q * $cos(rad);
    if (kind != GEN_DIAG && kind != GEN_CORNER && kind != GEN_QUAD) begin
      v_i += gen_sigma[c] * gauss();
      v_q += gen_sigma[c] * gauss();
    end
    sample = {8'(round8(v_q)), 8'(round8(v_i))};
  endfunction

  function automatic void push_symbols(input int count);
    stim_t st;
    bit [15:0] sample;
    bit [5:0]  truth;
    real phase[2];
    for (int n = 0; n < count; n++) begin
      phase[0] = gen_phase_now(0);
      phase[1] = gen_phase_now(1);
      st.valid = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        gen_lane(lane, phase[lane / 2], sample, truth);
        st.data[16 * lane +: 16] = sample;
        st.truth[6 * lane +: 6] = truth;
      end
      st.phase0 = phase[0];
      st.phase1 = phase[1];
      stim_q.push_back(st);
      gen_count[0]++;
      gen_count[1]++;
    end
  endfunction

  function automatic void push_idle(input int count);
    stim_t st;
    st = '{1'b0, 64'd0, 24'd0, 0.0, 0.0};
    for (int n = 0; n < count; n++) stim_q.push_back(st);
  endfunction

  // Edge at which the symbol with the given index of the current epoch will be sampled, with
  // the queue running and no reset in between.
  function automatic longint edge_of_index(input int index);
    int next;
    next = epoch_index;
    if (index < next) return -1;
    for (int k = 0; k < stim_q.size(); k++) begin
      if (stim_q[k].valid) begin
        if (next == index) return cyc + 1 + k;
        next++;
      end
    end
    return -1;
  endfunction

  function automatic int queue_position_of_index(input int index);
    int next;
    next = epoch_index;
    for (int k = 0; k < stim_q.size(); k++) begin
      if (stim_q[k].valid) begin
        if (next == index) return k;
        next++;
      end
    end
    return -1;
  endfunction

  task automatic wait_traffic_done(input int tail = 40);
    while (stim_q.size() > 0) clk_step(1);
    clk_step(tail);
  endtask

  task automatic wait_index(input int index);
    while (epoch_index <= index) clk_step(1);
  endtask

  // AXI DRIVER
  bit     axi_busy = 1'b0;
  int     axi_resp_delay = 0;

  task automatic axi_acquire();
    while (axi_busy) clk_step(1);
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  task automatic axi_write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int order, input int gap, input bit align, output int resp);
    bit aw_done;
    bit w_done;
    bit hs_aw;
    bit hs_w;
    bit hs_b;
    int aw_wait;
    int w_wait;
    int guard;
    int delay;
    resp = TIMEOUT;
    if (align) axi_step();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_wait = (order == 2) ? gap : 0;
    w_wait = (order == 1) ? gap : 0;
    guard = 0;
    while (!(aw_done && w_done)) begin
      if (!aw_done) axi_awvalid = (aw_wait == 0);
      if (!w_done) axi_wvalid = (w_wait == 0);
      hs_aw = axi_awvalid && axi_awready;
      hs_w = axi_wvalid && axi_wready;
      axi_step();
      if (axi_rst_n !== 1'b1) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        resp = DROPPED;
        return;
      end
      if (hs_aw) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      guard++;
      if (guard > 3000) begin
        fail($sformatf("AXI write 0x%04x: address or data never accepted", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    delay = (axi_resp_delay > 0) ? ($urandom % (axi_resp_delay + 1)) : 0;
    guard = 0;
    forever begin
      axi_bready = (delay == 0);
      hs_b = axi_bvalid && axi_bready;
      if (hs_b) resp = int'(axi_bresp);
      axi_step();
      if (axi_rst_n !== 1'b1) begin
        axi_bready = 1'b0;
        resp = DROPPED;
        return;
      end
      if (hs_b) begin
        axi_bready = 1'b0;
        return;
      end
      if (delay > 0) delay--;
      guard++;
      if (guard > 3000) begin
        fail($sformatf("AXI write 0x%04x: no response", addr));
        axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read_raw(input logic [15:0] addr, input bit align, output logic [31:0] data,
                              output int resp);
    bit hs_ar;
    bit hs_r;
    int guard;
    int delay;
    resp = TIMEOUT;
    data = '0;
    if (align) axi_step();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    guard = 0;
    forever begin
      hs_ar = axi_arvalid && axi_arready;
      axi_step();
      if (axi_rst_n !== 1'b1) begin
        axi_arvalid = 1'b0;
        resp = DROPPED;
        return;
      end
      if (hs_ar) break;
      guard++;
      if (guard > 3000) begin
        fail($sformatf("AXI read 0x%04x: address never accepted", addr));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    delay = (axi_resp_delay > 0) ? ($urandom % (axi_resp_delay + 1)) : 0;
    guard = 0;
    forever begin
      axi_rready = (delay == 0);
      hs_r = axi_rvalid && axi_rready;
      if (hs_r) begin
        data = axi_rdata;
        resp = int'(axi_rresp);
      end
      axi_step();
      if (axi_rst_n !== 1'b1) begin
        axi_rready = 1'b0;
        resp = DROPPED;
        return;
      end
      if (hs_r) begin
        axi_rready = 1'b0;
        return;
      end
      if (delay > 0) delay--;
      guard++;
      if (guard > 3000) begin
        fail($sformatf("AXI read 0x%04x: no response", addr));
        axi_rready = 1'b0;
        return;
      end
    end
  endtask

  // AXI SERVERS
  // Every transfer runs in one of these two processes, which keeps the driver code in one place
  // in the compiled model.
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_order;
  int          write_gap;
  bit          write_align;
  bit          write_posted = 1'b0;
  bit          write_finished = 1'b0;
  int          write_resp;
  logic [15:0] read_addr;
  bit          read_align;
  bit          read_posted = 1'b0;
  bit          read_finished = 1'b0;
  logic [31:0] read_data;
  int          read_resp;
  int          write_expect = ANY;
  int          read_expect = ANY;
  bit          read_check = 1'b0;
  logic [31:0] read_expected;
  logic [31:0] read_mask;

  task automatic write_server();
    forever begin
      wait (write_posted);
      write_posted = 1'b0;
      axi_write_raw(write_addr, write_data, write_strb, write_order, write_gap, write_align, write_resp);
      if (write_expect != ANY && write_resp != write_expect)
        fail($sformatf("write 0x%04x <= 0x%08x answered %s, expected %s", write_addr, write_data,
                       resp_name(write_resp), resp_name(write_expect)));
      write_expect = ANY;
      write_finished = 1'b1;
    end
  endtask

  task automatic read_server();
    forever begin
      wait (read_posted);
      read_posted = 1'b0;
      axi_read_raw(read_addr, read_align, read_data, read_resp);
      if (read_expect != ANY && read_resp != read_expect)
        fail($sformatf("read 0x%04x answered %s, expected %s", read_addr, resp_name(read_resp),
                       resp_name(read_expect)));
      if (read_check && (read_data & read_mask) !== (read_expected & read_mask))
        fail($sformatf("read 0x%04x gave 0x%08x, expected 0x%08x (mask 0x%08x)", read_addr, read_data,
                       read_expected, read_mask));
      read_expect = ANY;
      read_check = 1'b0;
      read_finished = 1'b1;
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int gap, input bit align, output int resp);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_gap = gap;
    write_align = align;
    write_finished = 1'b0;
    write_posted = 1'b1;
    wait (write_finished);
    resp = write_resp;
  endtask

  task automatic axi_read(input logic [15:0] addr, input bit align, output logic [31:0] data,
                          output int resp);
    read_addr = addr;
    read_align = align;
    read_finished = 1'b0;
    read_posted = 1'b1;
    wait (read_finished);
    data = read_data;
    resp = read_resp;
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DROPPED: return "dropped";
      TIMEOUT: return "timeout";
      default: return $sformatf("%0d", resp);
    endcase
  endfunction

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input int expect_resp = OKAY,
                    input logic [3:0] strb = 4'hF, input int order = 0, input int gap = 0);
    int resp;
    axi_acquire();
    write_expect = expect_resp;
    axi_write(addr, data, strb, order, gap, 1'b1, resp);
    axi_release();
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input int expect_resp = OKAY);
    int resp;
    axi_acquire();
    read_expect = expect_resp;
    axi_read(addr, 1'b1, data, resp);
    axi_release();
  endtask

  task automatic rd_expect(input logic [15:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input int expect_resp = OKAY);
    logic [31:0] data;
    int resp;
    axi_acquire();
    read_expect = expect_resp;
    read_check = 1'b1;
    read_expected = expected;
    read_mask = mask;
    axi_read(addr, 1'b1, data, resp);
    axi_release();
  endtask

  // PROFILES AND SWITCHES
  bit [255:0] leaf_mem[64];
  bit         leaf_known[64];
  bit [255:0] stage_shadow = '0;

  typedef struct {
    longint at_edge;
    int     epoch;
    int     c;
    int     leaf;
  } request_t;

  typedef struct {
    int         epoch;
    int         c;
    int         frame_value;
    int         leaf;
    bit [255:0] prof;
    longint     at_edge;
  } commit_t;

  request_t requests[$];
  commit_t  commits[$];
  bit       track_active = 1'b0;

  task automatic load_leaf(input int leaf, input bit [255:0] prof);
    if (leaf < 0 || leaf > 63) fail($sformatf("bench error: leaf %0d", leaf));
    for (int k = 0; k < 8; k++) wr(A_STAGE0 + 16'(4 * k), prof[32 * k +: 32]);
    stage_shadow = prof;
    wr(A_COMMIT, 32'(leaf));
    leaf_mem[leaf] = prof;
    leaf_known[leaf] = 1'b1;
  endtask

  task automatic request_switch(input int c, input int leaf);
    longint start;
    start = cyc;
    wr(A_SWITCH0 + 16'(4 * c), 32'(leaf));
    requests.push_back('{start, epoch, c, leaf});
  endtask

  function automatic void note_active(input int c, input logic [31:0] value, input int at_epoch);
    int frame_value;
    int leaf;
    if (!value[8]) begin
      if (value != 32'd0)
        fail($sformatf("ACTIVE%0d reads 0x%08x with the profile invalid", c, value));
      return;
    end
    frame_value = int'(value[31:16]);
    leaf = int'(value[5:0]);
    if (value[15:9] != 0 || value[7:6] != 0)
      fail($sformatf("ACTIVE%0d reads 0x%08x, reserved bits set", c, value));
    foreach (commits[i]) begin
      if (commits[i].epoch == at_epoch && commits[i].c == c && commits[i].frame_value == frame_value) begin
        if (commits[i].leaf != leaf)
          fail($sformatf("ACTIVE%0d changed from leaf %0d to %0d with the same frame field %0d (symbol index now %0d)", c,
                         commits[i].leaf, leaf, frame_value, epoch_index));
        return;
      end
    end
    if (!leaf_known[leaf])
      fail($sformatf("ACTIVE%0d shows leaf %0d, which the bench never wrote", c, leaf));
    commits.push_back('{at_epoch, c, frame_value, leaf, leaf_mem[leaf], cyc});
  endfunction

  task automatic poll_active();
    logic [31:0] value;
    int ep;
    for (int c = 0; c < 2; c++) begin
      ep = epoch;
      rd(A_ACTIVE0 + 16'(4 * c), value);
      if (ep == epoch && cyc > last_clear_edge + 4) note_active(c, value, ep);
    end
  endtask

  task automatic active_tracker();
    forever begin
      if (track_active) poll_active();
      clk_step(12);
    end
  endtask

  // The ACTIVE frame field is read as the FRAMES value just after the frame's first symbol,
  // that is the frame's index plus one.
  function automatic int frame_of_value(input int frame_value);
    return frame_value - 1;
  endfunction

  // STATISTICS WINDOWS
  typedef struct {
    int        lane;
    int        epoch;
    int        length;
    longint    start_lo;
    longint    start_hi;
    int        points[$];
    bit [63:0] values[$];
  } window_t;

  window_t windows[$];

  task automatic start_window(input int lane, input int length, output int id);
    window_t w;
    w.lane = lane;
    w.epoch = epoch;
    w.length = length;
    w.start_lo = cyc;
    wr(A_WINDOW0 + 16'(4 * lane), 32'(length));
    w.start_hi = cyc;
    windows.push_back(w);
    id = windows.size() - 1;
  endtask

  task automatic wait_window_done(input int lane, input int limit = 3000);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      rd(A_WINDOW0 + 16'(4 * lane), value);
      tries++;
      if (tries > limit / 10) begin
        fail($sformatf("window of lane %0d never done (WINDOW 0x%08x)", lane, value));
        return;
      end
      if (!value[9]) clk_step(8);
    end while (!value[9]);
    if (value[8]) fail($sformatf("WINDOW%0d 0x%08x: open and done together", lane, value));
  endtask

  task automatic read_window_points(input int id, input int count, input int chosen[]);
    logic [31:0] low;
    logic [31:0] high;
    int lane;
    int p;
    lane = windows[id].lane;
    for (int n = 0; n < count; n++) begin
      p = chosen[n];
      rd(A_STATS + 16'(32'h200 * lane + 8 * p), low);
      rd(A_STATS + 16'(32'h200 * lane + 8 * p + 4), high);
      windows[id].points.push_back(p);
      windows[id].values.push_back({high, low});
    end
  endtask

  // MODEL RUN
  bit [63:0]  exp_err[$];
  bit [127:0] exp_word[$];
  bit [127:0] exp_care[$];
  bit [1:0]   exp_valid[$];
  bit [23:0]  exp_points[$];
  int         exp_theta0[$];
  int         exp_theta1[$];
  int         epoch_first[int];
  int         word_of_pos[int];

  typedef struct {
    int     epoch;
    int     index;
    longint at_edge;
    int     point;
    int     y_i;
    int     y_q;
    int     e2;
  } stat_sample_t;

  stat_sample_t stat_samples[4][$];

  function automatic bit find_commit(input int ep, input int c, input int frame, output int leaf,
                                     output bit [255:0] prof);
    foreach (commits[i]) begin
      if (commits[i].epoch == ep && commits[i].c == c && frame_of_value(commits[i].frame_value) == frame) begin
        leaf = commits[i].leaf;
        prof = commits[i].prof;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void model_run();
    int         ep;
    int         leaf;
    bit [255:0] prof;
    lane_out_t  r[4];
    int         theta0;
    int         theta1;
    bit [119:0] lane_llrs;
    bit [127:0] word;
    bit [127:0] care;
    ep = -1;
    for (int pos = 0; pos < syms.size(); pos++) begin
      if (syms[pos].epoch != ep) begin
        ep = syms[pos].epoch;
        sm_reset(0);
        sm_reset(1);
        epoch_first[ep] = pos;
      end
      if (syms[pos].index % 256 == 0) begin
        for (int c = 0; c < 2; c++)
          if (find_commit(ep, c, syms[pos].index / 256, leaf, prof)) sm_commit(c, leaf, prof);
      end
      sm_symbol(0, syms[pos].at_edge, syms[pos].data[31:0], r[0], r[1], theta0);
      sm_symbol(1, syms[pos].at_edge, syms[pos].data[63:32], r[2], r[3], theta1);
      for (int lane = 0; lane < 4; lane++) lane_llrs[30 * lane +: 30] = r[lane].llrs;
      crossbar_word(lane_llrs, {sm_valid[1], sm_valid[0]}, sm_prof[0], sm_prof[1], word, care);
      exp_err.push_back({pack_pair(r[2], r[3]), pack_pair(r[0], r[1])});
      exp_word.push_back(word);
      exp_care.push_back(care);
      exp_valid.push_back({sm_valid[1], sm_valid[0]});
      exp_points.push_back({6'(r[3].point), 6'(r[2].point), 6'(r[1].point), 6'(r[0].point)});
      exp_theta0.push_back(theta0);
      exp_theta1.push_back(theta1);
      for (int lane = 0; lane < 4; lane++) begin
        if (sm_valid[lane / 2])
          stat_samples[lane].push_back('{ep, syms[pos].index, syms[pos].at_edge, r[lane].point,
                                         r[lane].y_i, r[lane].y_q,
                                         r[lane].e_i * r[lane].e_i + r[lane].e_q * r[lane].e_q});
      end
    end
  endfunction

  // DECISION ERROR CHECK
  function automatic bit killed_by_reset(input longint at_edge);
    for (int k = 1; k <= 8; k++)
      if (clear_set.exists(at_edge + k)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_eq_err();
    int     expected_pos[longint];
    longint at_edge;
    int     bad;
    int     pos;
    bad = 0;
    for (pos = 0; pos < syms.size(); pos++) begin
      if (!killed_by_reset(syms[pos].at_edge)) expected_pos[syms[pos].at_edge + 8] = pos;
    end
    foreach (obs_err[e]) begin
      if (!expected_pos.exists(e)) begin
        bad++;
        fail($sformatf("eq_err_valid after edge %0d, but no symbol was taken at edge %0d", e, e - 8));
      end
    end
    foreach (expected_pos[e]) begin
      pos = expected_pos[e];
      if (!obs_err.exists(e)) begin
        bad++;
        fail($sformatf("no eq_err after edge %0d for the symbol taken at edge %0d (epoch %0d index %0d)",
                       e, e - 8, syms[pos].epoch, syms[pos].index));
      end else if (obs_err[e] !== exp_err[pos]) begin
        bad++;
        fail($sformatf("eq_err after edge %0d (symbol epoch %0d index %0d, x 0x%016x): expected 0x%016x, seen 0x%016x",
                       e, syms[pos].epoch, syms[pos].index, syms[pos].data, exp_err[pos], obs_err[e]));
      end
    end
    note($sformatf("eq_err: %0d symbols expected, %0d seen, %0d mismatches", expected_pos.size(),
                   obs_err.size(), bad));
  endfunction

  // FRAME CHECK
  typedef struct {
    int     epoch;
    int     frame;
    longint done_edge;
  } drop_t;

  typedef struct {
    longint      at_edge;
    longint      since;
    int          epoch;
    logic [31:0] value;
  } drops_read_t;

  drop_t       drops[$];
  drops_read_t drops_reads[$];
  int          next_frame[int];
  int          frames_sent = 0;
  longint      port_frame_first[$];
  longint      port_frame_last[$];

  function automatic bit frame_position(input int ep, input int frame, output int pos0);
    pos0 = -1;
    if (!epoch_first.exists(ep)) return 1'b0;
    pos0 = epoch_first[ep] + 256 * frame;
    if (pos0 + 255 >= syms.size()) return 1'b0;
    return syms[pos0 + 255].epoch == ep;
  endfunction

  function automatic bit frame_matches(input int pos0, input int first_word);
    for (int n = 0; n < 256; n++)
      if (((words[first_word + n].data ^ exp_word[pos0 + n]) & exp_care[pos0 + n]) != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void match_port_frame(input int first_word, input int ep);
    int frame;
    int first_frame;
    int pos0;
    int shown;
    frame = next_frame.exists(ep) ? next_frame[ep] : 0;
    first_frame = frame;
    while (frame_position(ep, frame, pos0)) begin
      if (exp_valid[pos0] != 2'b00 && frame_matches(pos0, first_word)) begin
        for (int g = first_frame; g < frame; g++) begin
          if (frame_position(ep, g, pos0) && exp_valid[pos0] != 2'b00)
            drops.push_back('{ep, g, syms[pos0 + 255].at_edge + 12});
        end
        void'(frame_position(ep, frame, pos0));
        for (int n = 0; n < 256; n++) word_of_pos[pos0 + n] = first_word + n;
        next_frame[ep] = frame + 1;
        frames_sent++;
        port_frame_first.push_back(words[first_word].at_edge);
        port_frame_last.push_back(words[first_word + 255].at_edge);
        return;
      end
      frame++;
    end

    // report against the first written frame still expected
    frame = first_frame;
    while (frame_position(ep, frame, pos0) && exp_valid[pos0] == 2'b00) frame++;
    if (!frame_position(ep, frame, pos0)) begin
      fail($sformatf("port frame sent at edges %0d..%0d (epoch %0d), but no written frame from %0d on remains",
                     words[first_word].at_edge, words[first_word + 255].at_edge, ep, first_frame));
      return;
    end
    shown = 0;
    for (int n = 0; n < 256 && shown < 3; n++) begin
      if (((words[first_word + n].data ^ exp_word[pos0 + n]) & exp_care[pos0 + n]) != 0) begin
        shown++;
        fail($sformatf("port frame at edges %0d..%0d (epoch %0d) matches no written frame; against frame %0d, word %0d: expected 0x%032x, seen 0x%032x",
                       words[first_word].at_edge, words[first_word + 255].at_edge, ep, frame, n,
                       exp_word[pos0 + n], words[first_word + n].data));
      end
    end
    next_frame[ep] = frame + 1;
  endfunction

  function automatic void check_frames(input int final_epoch);
    int count;
    int first_word;
    int ep;
    int frame;
    int pos0;
    count = 0;
    first_word = 0;
    ep = -1;
    for (int i = 0; i < words.size(); i++) begin
      if (count > 0 && words[i].epoch != ep) count = 0;
      if (count == 0) begin
        first_word = i;
        ep = words[i].epoch;
      end
      count++;
      if (words[i].last) begin
        if (count != 256)
          fail($sformatf("llr_last on word %0d of the frame that started at edge %0d", count - 1,
                         words[first_word].at_edge));
        else
          match_port_frame(first_word, ep);
        count = 0;
      end else if (count == 256) begin
        fail($sformatf("word 255 of the frame that started at edge %0d has no llr_last",
                       words[first_word].at_edge));
        count = 0;
      end
    end
    if (count > 0 && ep == final_epoch)
      fail($sformatf("the last port frame stopped after %0d words", count));

    // written frames of the final epoch that never came out count as dropped
    frame = next_frame.exists(final_epoch) ? next_frame[final_epoch] : 0;
    while (frame_position(final_epoch, frame, pos0)) begin
      if (exp_valid[pos0] != 2'b00) drops.push_back('{final_epoch, frame, syms[pos0 + 255].at_edge + 12});
      frame++;
    end

    foreach (drops_reads[i]) begin
      int expected;
      expected = 0;
      foreach (drops[k])
        if (drops[k].epoch == drops_reads[i].epoch && drops[k].done_edge > drops_reads[i].since &&
            drops[k].done_edge <= drops_reads[i].at_edge)
          expected++;
      if (drops_reads[i].value[15:0] != 16'(expected) || drops_reads[i].value[16] != (expected > 0) ||
          drops_reads[i].value[31:17] != 0)
        fail($sformatf("DROPS read at edge %0d gave 0x%08x, but %0d written frames were not sent since edge %0d",
                       drops_reads[i].at_edge, drops_reads[i].value, expected, drops_reads[i].since));
    end
    note($sformatf("frames: %0d sent whole and in order, %0d written frames not sent", frames_sent,
                   drops.size()));
  endfunction

  longint drops_since = 0;

  task automatic read_drops(input bit clear = 1'b0);
    logic [31:0] value;
    rd(A_DROPS, value);
    drops_reads.push_back('{cyc, drops_since, epoch, value});
    if (clear) begin
      wr(A_DROPS, $urandom);
      drops_since = cyc;
      rd_expect(A_DROPS, 32'd0);
    end
  endtask

  // STATISTICS CHECK
  function automatic bit [63:0] window_entry(input int lane, input int first, input int length,
                                             input int point);
    longint sum_i;
    longint sum_q;
    longint count;
    longint sum_e2;
    sum_i = 0;
    sum_q = 0;
    count = 0;
    sum_e2 = 0;
    for (int s = first; s < first + length; s++) begin
      if (stat_samples[lane][s].point == point) begin
        sum_i += stat_samples[lane][s].y_i;
        sum_q += stat_samples[lane][s].y_q;
        count++;
        sum_e2 += stat_samples[lane][s].e2;
      end
    end
    return {24'(sum_e2), 8'(count), 16'(sum_q), 16'(sum_i)};
  endfunction

  function automatic void check_windows();
    int  checked;
    int  lane;
    int  first;
    int  last;
    bit  found;
    bit  all_match;
    int  candidates;
    int  shown_first;
    checked = 0;
    for (int id = 0; id < windows.size(); id++) begin
      if (windows[id].points.size() == 0) continue;
      checked++;
      lane = windows[id].lane;
      if (windows[id].length == 0) begin
        foreach (windows[id].values[k])
          if (windows[id].values[k] != 64'd0)
            fail($sformatf("lane %0d window of length 0: point %0d reads 0x%016x, expected 0", lane,
                           windows[id].points[k], windows[id].values[k]));
        continue;
      end
      found = 1'b0;
      candidates = 0;
      shown_first = -1;
      for (int s = 0; s < stat_samples[lane].size(); s++) begin
        if (stat_samples[lane][s].epoch != windows[id].epoch) continue;
        if (stat_samples[lane][s].at_edge + 6 <= windows[id].start_lo - 4) continue;
        if (s > 0 && stat_samples[lane][s - 1].epoch == windows[id].epoch &&
            stat_samples[lane][s - 1].at_edge + 6 > windows[id].start_hi + 4) break;
        if (s + windows[id].length > stat_samples[lane].size()) break;
        if (stat_samples[lane][s + windows[id].length - 1].epoch != windows[id].epoch) break;
        candidates++;
        if (shown_first < 0) shown_first = s;
        all_match = 1'b1;
        foreach (windows[id].points[k])
          if (window_entry(lane, s, windows[id].length, windows[id].points[k]) != windows[id].values[k])
            all_match = 1'b0;
        if (all_match) begin
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        if (candidates == 0) begin
          fail($sformatf("lane %0d window %0d (length %0d, started at edges %0d..%0d): too few qualifying symbols in the model",
                         lane, id, windows[id].length, windows[id].start_lo, windows[id].start_hi));
        end else begin
          foreach (windows[id].points[k]) begin
            bit [63:0] expected;
            expected = window_entry(lane, shown_first, windows[id].length, windows[id].points[k]);
            if (expected != windows[id].values[k]) begin
              fail($sformatf("lane %0d window %0d (length %0d, started at edges %0d..%0d): point %0d reads 0x%016x, which matches no run of %0d consecutive qualifying symbols (first candidate gives 0x%016x, %0d candidates)",
                             lane, id, windows[id].length, windows[id].start_lo, windows[id].start_hi,
                             windows[id].points[k], windows[id].values[k], windows[id].length, expected,
                             candidates));
              break;
            end
          end
        end
      end
    end
    if (checked > 0) note($sformatf("statistics: %0d windows read back and checked", checked));
  endfunction

  // PORT-LEVEL ANALYSIS
  function automatic void port_decision(input bit [127:0] word, input int lane, output int k_i,
                                        output int k_q, output bit unclear);
    int g;
    int llr;
    int base;
    unclear = 1'b0;
    base = 64 * (lane / 2) + 30 * (lane % 2);
    for (int dim = 0; dim < 2; dim++) begin
      g = 0;
      for (int j = 0; j < 3; j++) begin
        llr = int'($signed(word[base + 5 * (3 * dim + j) +: 5]));
        if (llr == 0) unclear = 1'b1;
        if (llr < 0) g |= (1 << j);
      end
      if (dim == 0) k_i = g ^ (g >> 1) ^ (g >> 2);
      else k_q = g ^ (g >> 1) ^ (g >> 2);
    end
  endfunction

  function automatic real residual_degrees(input int pos_first, input int pos_last, input int c);
    real acc_re;
    real acc_im;
    int  x_i;
    int  x_q;
    int  r_i;
    int  r_q;
    bit [63:0] err;
    acc_re = 0.0;
    acc_im = 0.0;
    for (int pos = pos_first; pos <= pos_last; pos++) begin
      if (!obs_err.exists(syms[pos].at_edge + 8)) continue;
      err = obs_err[syms[pos].at_edge + 8];
      for (int l = 2 * c; l < 2 * c + 2; l++) begin
        x_i = s8(syms[pos].data[16 * l +: 8]);
        x_q = s8(syms[pos].data[16 * l + 8 +: 8]);
        r_i = x_i - s8(err[16 * l +: 8]);
        r_q = x_q - s8(err[16 * l + 8 +: 8]);
        acc_re += x_i * r_i + x_q * r_q;
        acc_im += x_q * r_i - x_i * r_q;
      end
    end
    return $atan2(acc_im, acc_re) * 180.0 / 3.14159265358979323846;
  endfunction

  // Correlates the decision error at the port with the noise that the bench added in the
  // equalizer's frame.
  function automatic void frame_correlation(input int pos_first, input int pos_last, input int c,
                                            output real angle, output real gain);
    real acc_re;
    real acc_im;
    real power;
    real rad;
    real n_i;
    real n_q;
    real e_i;
    real e_q;
    int  k_i;
    int  k_q;
    bit [63:0] err;
    acc_re = 0.0;
    acc_im = 0.0;
    power = 0.0;
    for (int pos = pos_first; pos <= pos_last; pos++) begin
      if (!obs_err.exists(syms[pos].at_edge + 8)) continue;
      err = obs_err[syms[pos].at_edge + 8];
      rad = (c == 0 ? syms[pos].phase0 : syms[pos].phase1) * 3.14159265358979323846 / 180.0;
      for (int l = 2 * c; l < 2 * c + 2; l++) begin
        k_i = int'(syms[pos].truth[6 * l +: 3]);
        k_q = int'(syms[pos].truth[6 * l + 3 +: 3]);
        n_i = s8(syms[pos].data[16 * l +: 8]) - (level_a(k_i) * $cos(rad) - level_a(k_q) * $sin(rad));
        n_q = s8(syms[pos].data[16 * l + 8 +: 8]) - (level_a(k_i) * $sin(rad) + level_a(k_q) * $cos(rad));
        e_i = s8(err[16 * l +: 8]);
        e_q = s8(err[16 * l + 8 +: 8]);
        acc_re += e_i * n_i + e_q * n_q;
        acc_im += e_q * n_i - e_i * n_q;
        power += n_i * n_i + n_q * n_q;
      end
    end
    angle = $atan2(acc_im, acc_re) * 180.0 / 3.14159265358979323846;
    gain = $sqrt(acc_re * acc_re + acc_im * acc_im) / (power > 0.0 ? power : 1.0);
  endfunction

  function automatic int first_pos_of(input int ep, input int index);
    if (!epoch_first.exists(ep)) return -1;
    if (epoch_first[ep] + index >= syms.size()) return -1;
    return epoch_first[ep] + index;
  endfunction

  // REFERENCE CASES
  bit [15:0]  case_phasor[0:255];
  bit [103:0] case_derot[0:2047];
  bit [535:0] case_demap[0:1279];
  bit [151:0] case_loop_static[0:1023];
  bit [151:0] case_loop_freq[0:1023];
  bit [151:0] case_loop_ki15[0:1023];
  bit [31:0]  case_profile_static[0:7];
  bit [31:0]  case_profile_freq[0:7];
  bit [31:0]  case_profile_ki15[0:7];

  function automatic bit [255:0] case_profile_bits(input int which);
    bit [255:0] p;
    for (int k = 0; k < 8; k++) p[32 * k +: 32] = case_profile[which][k];
    return p;
  endfunction

  task automatic check_reference_cases();
    int bad;
    int p_i;
    int p_q;
    int y_i;
    int y_q;
    int err_i;
    int err_q;
    int k_i;
    int k_q;
    int theta;
    bit [14:0] llr_i;
    bit [14:0] llr_q;
    bit [255:0] prof;
    lane_out_t r0;
    lane_out_t r1;
    bit [127:0] word;
    bit [127:0] care;
    bit [103:0] v;
    bit [535:0] d;
    bit [151:0] t;

    $readmemh("tests/cases/phasor.hex", case_phasor);
    $readmemh("tests/cases/derot.hex", case_derot);
    $readmemh("tests/cases/demap.hex", case_demap);
    $readmemh("tests/cases/loop_static120.hex", case_loop_static);
    $readmemh("tests/cases/loop_freq.hex", case_loop_freq);
    $readmemh("tests/cases/loop_ki15.hex", case_loop_ki15);
    $readmemh("tests/cases/loop_static120_profile.hex", case_profile_static);
    $readmemh("tests/cases/loop_freq_profile.hex", case_profile_freq);
    $readmemh("tests/cases/loop_ki15_profile.hex", case_profile_ki15);
    for (int n = 0; n < 1024; n++) begin
      case_loop[0][n] = case_loop_static[n];
      case_loop[1][n] = case_loop_freq[n];
      case_loop[2][n] = case_loop_ki15[n];
    end
    for (int k = 0; k < 8; k++) begin
      case_profile[0][k] = case_profile_static[k];
      case_profile[1][k] = case_profile_freq[k];
      case_profile[2][k] = case_profile_ki15[k];
    end

    bad = 0;
    for (int n = 0; n < 256; n++) begin
      phasor_of(longint'(n) <<< 8, p_i, p_q);
      if ({8'(p_i), 8'(p_q)} != case_phasor[n]) bad++;
    end
    if (bad > 0) fail($sformatf("phasor table differs from the reference case in %0d entries", bad));

    bad = 0;
    for (int n = 0; n < 2048; n++) begin
      v = case_derot[n];
      k_i = int'(v[66:64]);
      k_q = int'(v[69:67]);
      derotate(s8(v[103:96]), s8(v[95:88]), s8(v[87:80]), s8(v[79:72]), y_i, y_q);
      decision_error(s8(v[103:96]), s8(v[95:88]), k_i, k_q, s8(v[87:80]), s8(v[79:72]), err_i, err_q);
      if ({8'(y_i), 8'(y_q), 8'(err_i), 8'(err_q),
           8'(sat(y_i - level_a(k_i), 8)), 8'(sat(y_q - level_a(k_q), 8)),
           16'(y_q * level_m(k_i) - y_i * level_m(k_q))} != v[63:0]) begin
        bad++;
        if (bad <= 3) fail($sformatf("derotator case %0d: model gives y (%0d, %0d) err (%0d, %0d), case line %026x",
                                     n, y_i, y_q, err_i, err_q, v));
      end
    end
    if (bad > 0) fail($sformatf("derotator and decision error differ from the reference case in %0d vectors", bad));

    bad = 0;
    for (int n = 0; n < 1280; n++) begin
      bit ok;
      d = case_demap[n];
      ok = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (20'(level_constant(k, int'(d[519:512]), int'(d[440 + 8 * k +: 8]))) != d[20 * k +: 20]) ok = 1'b0;
        if (20'(level_constant(k, int'(d[519:512]), int'(d[376 + 8 * k +: 8]))) != d[160 + 20 * k +: 20]) ok = 1'b0;
      end
      demap_dim(s8(d[535:528]), int'(d[519:512]), d[503:440], int'(d[508:504]), k_i, llr_i);
      demap_dim(s8(d[527:520]), int'(d[519:512]), d[439:376], int'(d[508:504]), k_q, llr_q);
      if (6'(8 * k_q + k_i) != d[373:368]) ok = 1'b0;
      for (int b = 0; b < 6; b++) begin
        bit [4:0] mine;
        mine = (b < 3) ? llr_i[5 * b +: 5] : llr_q[5 * (b - 3) +: 5];
        if (8'($signed(mine)) != d[320 + 8 * b +: 8]) ok = 1'b0;
      end
      if (!ok) begin
        bad++;
        if (bad <= 3) fail($sformatf("demapper case %0d differs: model point %0d llrs I %05x Q %05x", n,
                                     8 * k_q + k_i, llr_i, llr_q));
      end
    end
    if (bad > 0) fail($sformatf("demapper differs from the reference case in %0d vectors", bad));

    for (int which = 0; which < 3; which++) begin
      bad = 0;
      prof = case_profile_bits(which);
      sm_reset(2);
      sm_commit(2, 1, prof);
      for (int n = 0; n < 1024; n++) begin
        t = case_loop[which][n];
        sm_symbol(2, n, t[151:120], r0, r1, theta);
        crossbar_word({60'd0, r1.llrs, r0.llrs}, 2'b01, prof, prof, word, care);
        if (pack_pair(r0, r1) != t[119:88] || 8'(r1.point) != t[87:80] || 8'(r0.point) != t[79:72] ||
            8'(theta >> 8) != t[71:64] || word[63:0] != t[63:0]) begin
          bad++;
          if (bad <= 3) fail($sformatf("loop case %0d symbol %0d: model err 0x%08x points %0d %0d phasor %0d llr 0x%016x, case line %038x",
                                       which, n, pack_pair(r0, r1), r0.point, r1.point, theta >> 8,
                                       word[63:0], t));
        end
      end
      if (bad > 0) fail($sformatf("loop case %0d differs from the model in %0d symbols", which, bad));
    end
    note("reference cases checked against the bench model");
  endtask

  // Checks the block's outputs for a reference trajectory played into subcarrier c from the
  // symbol with index first of epoch ep.
  function automatic void check_case_outputs(input int which, input int ep, input int first, input int c);
    int pos;
    int bad;
    bit [151:0] t;
    bit [63:0] err;
    bad = 0;
    for (int n = 0; n < 1024; n++) begin
      pos = first_pos_of(ep, first + n);
      if (pos < 0) begin
        fail($sformatf("reference case %0d: symbol %0d was not sent", which, n));
        return;
      end
      t = case_loop[which][n];
      if (syms[pos].data[32 * c +: 32] != t[151:120]) begin
        fail($sformatf("reference case %0d: symbol %0d was not sent as recorded", which, n));
        return;
      end
      if (!obs_err.exists(syms[pos].at_edge + 8) || obs_err[syms[pos].at_edge + 8][32 * c +: 32] != t[119:88]) begin
        bad++;
        if (bad <= 3) begin
          err = obs_err.exists(syms[pos].at_edge + 8) ? obs_err[syms[pos].at_edge + 8] : 64'd0;
          fail($sformatf("reference case %0d symbol %0d: eq_err 0x%08x, case gives 0x%08x", which, n,
                         err[32 * c +: 32], t[119:88]));
        end
      end
      if (!word_of_pos.exists(pos) || words[word_of_pos[pos]].data[64 * c +: 64] != t[63:0]) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("reference case %0d symbol %0d: LLR half-word %s, case gives 0x%016x", which, n,
                         word_of_pos.exists(pos) ? $sformatf("0x%016x", words[word_of_pos[pos]].data[64 * c +: 64]) : "not sent",
                         t[63:0]));
      end
    end
    note($sformatf("reference case %0d on subcarrier %0d: %0d mismatches at the ports", which, c, bad));
  endfunction

  // COMMON STEPS
  task automatic begin_run();
    int guard;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ready_mode = 0;
    clk_step(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    guard = 0;
    while (!(axi_awready && axi_arready)) begin
      clk_step(1);
      guard++;
      if (guard > 100) begin
        fail("AXI readies never rose after the first reset");
        return;
      end
    end

    // the staging register is not reset, so its power-up contents are read first
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      rd(A_STAGE0 + 16'(4 * k), value);
      stage_shadow[32 * k +: 32] = value;
    end
  endtask

  function automatic bit [255:0] random_profile(input int select_limit);
    return make_profile(random_selects(select_limit), 8 + ($urandom % 56),
                        priors($urandom % 16, $urandom % 8, $urandom % 4, $urandom % 2),
                        priors($urandom % 16, $urandom % 8, $urandom % 4, $urandom % 2),
                        6 + ($urandom % 5), 1 + ($urandom % 4), 6 + ($urandom % 9),
                        int'($urandom % 41) - 20);
  endfunction

  // Every commit needs a request for its leaf before the frame's first symbol.
  function automatic void check_commits();
    int  pos;
    bit  found;
    foreach (commits[i]) begin
      pos = first_pos_of(commits[i].epoch, 256 * frame_of_value(commits[i].frame_value));
      if (pos < 0) begin
        fail($sformatf("ACTIVE%0d names frame field %0d of epoch %0d, which never started", commits[i].c,
                       commits[i].frame_value, commits[i].epoch));
        continue;
      end
      found = 1'b0;
      foreach (requests[k])
        if (requests[k].epoch == commits[i].epoch && requests[k].c == commits[i].c &&
            requests[k].leaf == commits[i].leaf && requests[k].at_edge < syms[pos].at_edge)
          found = 1'b1;
      if (!found)
        fail($sformatf("subcarrier %0d committed leaf %0d at frame %0d with no earlier request for it",
                       commits[i].c, commits[i].leaf, frame_of_value(commits[i].frame_value)));
    end
  endfunction

  bit check_posted = 1'b0;
  bit check_finished = 1'b0;

  // The model and the checks run in one process, so that they are compiled once.
  task automatic check_server();
    wait (check_posted);
    model_run();
    check_eq_err();
    check_frames(epoch);
    check_windows();
    check_commits();
    if ($test$plusargs("verbose")) begin
      foreach (commits[i])
        note($sformatf("commit: epoch %0d subcarrier %0d leaf %0d frame %0d (read at cycle %0d)", commits[i].epoch,
                       commits[i].c, commits[i].leaf, frame_of_value(commits[i].frame_value), commits[i].at_edge));
      foreach (requests[i])
        note($sformatf("request: epoch %0d subcarrier %0d leaf %0d at cycle %0d", requests[i].epoch, requests[i].c,
                       requests[i].leaf, requests[i].at_edge));
    end
    check_finished = 1'b1;
  endtask

  task automatic check_standard();
    check_posted = 1'b1;
    wait (check_finished);
  endtask

  function automatic int frame_current();
    return epoch_index / 256;
  endfunction

  int axi_parity = 1;

  task automatic learn_axi_parity();
    axi_step();
    axi_parity = int'(cyc % 2);
  endtask

  // Presents a write whose address and data are first sampled at axi edge first_edge.
  task automatic timed_write(input longint first_edge, input logic [15:0] addr, input logic [31:0] data,
                             output int resp);
    if (cyc > first_edge - 4) begin
      fail($sformatf("timed write to 0x%04x at edge %0d came too late", addr, first_edge));
      first_edge = cyc + 8;
      if (first_edge % 2 != axi_parity) first_edge++;
    end
    wait_edge(first_edge - 4);
    axi_write(addr, data, 4'hF, 0, 0, 1'b1, resp);
  endtask

  // Moves the boundary ahead of the symbol with the given index by one idle cycle when that
  // makes (boundary - offset) an axi edge.
  function automatic longint boundary_for(input int index, input int offset);
    longint boundary;
    int     position;
    boundary = edge_of_index(index);
    if ((boundary - offset) % 2 != axi_parity) begin
      position = queue_position_of_index(index - 1);
      stim_q.insert(position, '{1'b0, 64'd0, 24'd0, 0.0, 0.0});
      boundary = edge_of_index(index);
    end
    return boundary;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    bit [255:0] p_main;
    bit [255:0] p_latency;
    int ids[4];
    int chosen[6];
    int pos_mark;
    int latency;
    logic [31:0] value;
    real llrs_per_cycle;
    longint first_edge;
    longint last_edge;
    int transfers;
    int gaps;

    begin_run();
    p_main = make_profile(random_selects(32), 24, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 3, 12, 0);
    p_latency = make_profile(identity_selects(), 24, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 0, 15, 0);
    load_leaf(11, p_main);
    load_leaf(12, p_latency);
    request_switch(0, 12);
    request_switch(1, 11);
    clk_step(80);

    // frame 0 measures the loop latency on subcarrier 0
    gen_kind = '{GEN_DIAG, GEN_RANDOM};
    gen_mark = 100;
    gen_phase = '{0.0, 4.0};
    gen_step = '{0.0, 0.002};
    gen_sigma = '{3.0, 3.0};
    gen_count = '{0, 0};
    push_symbols(256);
    gen_kind[0] = GEN_RANDOM;
    gen_phase[0] = -3.0;
    push_symbols(256 * 15);
    sym_run = 1'b1;
    track_active = 1'b1;

    wait_index(150);
    request_switch(0, 11);

    // statistics windows on every lane keep the macros busy
    wait_index(2 * 256 + 10);
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 4; lane++) start_window(lane, 255, ids[lane]);
      for (int lane = 0; lane < 4; lane++) begin
        wait_window_done(lane);
        chosen[0] = 27;
        chosen[1] = 36;
        chosen[2] = $urandom % 64;
        chosen[3] = 63;
        chosen[4] = 8 * (1 + round * 2) + 5;
        chosen[5] = 8 * 5 + 1 + round * 2;
        read_window_points(ids[lane], 6, chosen);
      end
    end

    wait_traffic_done(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();
    rd_expect(A_FRAMES, 32'd16);
    rd_expect(A_STATUS, 32'h0000_F003);

    check_standard();

    // throughput over whole frames
    if (port_frame_first.size() != 16) fail($sformatf("%0d frames sent, 16 expected", port_frame_first.size()));
    if (drops.size() != 0) fail($sformatf("%0d frames dropped with llr_ready held high", drops.size()));
    if (port_frame_first.size() >= 2) begin
      first_edge = port_frame_first[0];
      last_edge = port_frame_last[port_frame_last.size() - 1];
      transfers = 256 * port_frame_first.size();
      gaps = int'(last_edge - first_edge + 1) - transfers;
      if (gaps != 0) fail($sformatf("%0d idle cycles in the LLR stream between edges %0d and %0d with llr_ready high",
                                    gaps, first_edge, last_edge));
      llrs_per_cycle = 24.0 * transfers / real'(last_edge - first_edge + 1);
      $display("FIGURE llrs_per_cycle %0.2f", llrs_per_cycle);
    end

    // loop latency at the ports: the rotated symbol at index 100 moves theta once, and the
    // first later (84, 84) symbol whose error changes shows the latency
    pos_mark = first_pos_of(1, 100);
    latency = -1;
    if (pos_mark >= 0 && obs_err.exists(syms[pos_mark + 1].at_edge + 8)) begin
      value = obs_err[syms[pos_mark + 1].at_edge + 8][31:0];
      for (int n = 2; n < 60; n++) begin
        if (obs_err.exists(syms[pos_mark + n].at_edge + 8) &&
            obs_err[syms[pos_mark + n].at_edge + 8][31:0] != value) begin
          latency = int'(syms[pos_mark + n].at_edge - syms[pos_mark].at_edge);
          break;
        end
      end
    end
    if (latency < 0) fail("loop latency: the decision error never changed after the rotated symbol");
    else begin
      $display("FIGURE loop_latency_cycles %0d", latency);
      if (latency != 9) fail($sformatf("loop latency %0d cycles, the specification gives 9", latency));
    end
  endtask

  // CARRIER PHASE
  task automatic test_phase();
    int ep;
    int pos;
    int k_i;
    int k_q;
    int want_i;
    int want_q;
    int u;
    int t;
    bit unclear;
    real angle;
    real gain;
    int wrong;

    begin_run();
    load_leaf(21, case_profile_bits(0));
    load_leaf(22, case_profile_bits(1));
    load_leaf(23, make_profile(identity_selects(), 32, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 0, 10, 0));
    load_leaf(24, make_profile(identity_selects(), 32, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 2, 8, 4));
    load_leaf(25, make_profile(identity_selects(), 16, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 7, 2, 8, 128));
    load_leaf(26, make_profile(identity_selects(), 16, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 7, 15, 0, 16384));
    request_switch(0, 21);
    request_switch(1, 22);
    clk_step(80);

    // reference trajectories: static 120 degrees and a frequency offset
    gen_kind = '{GEN_CASE, GEN_CASE};
    gen_case = '{0, 1};
    gen_count = '{0, 0};
    push_symbols(1024);

    // the same with noise: 120 degrees after a frame of inner points, and 0.03 degrees per symbol
    gen_kind = '{GEN_UNIFORM, GEN_UNIFORM};
    gen_phase = '{120.0, 0.0};
    gen_step = '{0.0, 0.03};
    gen_delay = '{0, 0};
    gen_sigma = '{3.0, 3.0};
    gen_training = '{256, 0};
    gen_count = '{0, 0};
    push_symbols(768);

    // a full turn of corner points, and theta stepping through the four quadrant points
    gen_kind = '{GEN_CORNER, GEN_QUAD};
    gen_phase = '{0.0, 0.0};
    gen_step = '{360.0 / 512.0, 0.0};
    gen_delay = '{8, 0};
    gen_training = '{0, 0};
    gen_count = '{0, 0};
    push_symbols(512);

    sym_run = 1'b1;
    track_active = 1'b1;
    wait_index(3 * 256 + 100);
    request_switch(0, 23);
    request_switch(1, 24);
    wait_index(6 * 256 + 100);
    request_switch(0, 25);
    request_switch(1, 26);
    wait_traffic_done(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();

    check_standard();
    ep = 1;
    check_case_outputs(0, ep, 0, 0);
    check_case_outputs(1, ep, 0, 1);

    for (int f = 0; f < 3; f++)
      note($sformatf("noisy segment frame %0d: residual phase %0.2f and %0.2f degrees", f,
                     residual_degrees(first_pos_of(ep, 1024 + 256 * f), first_pos_of(ep, 1279 + 256 * f), 0),
                     residual_degrees(first_pos_of(ep, 1024 + 256 * f), first_pos_of(ep, 1279 + 256 * f), 1)));

    // error in the equalizer's frame: it follows the added noise without a rotation
    for (int c = 0; c < 2; c++) begin
      frame_correlation(first_pos_of(ep, 1024 + 256), first_pos_of(ep, 1024 + 767), c, angle, gain);
      note($sformatf("subcarrier %0d, %s: error against noise %0.2f degrees, gain %0.3f", c,
                     c == 0 ? "static 120 degrees" : "0.03 degrees per symbol", angle, gain));
      if (angle > 10.0 || angle < -10.0 || gain < 0.7)
        fail($sformatf("subcarrier %0d: decision error is not in the equalizer's frame (%0.2f degrees, gain %0.3f)",
                       c, angle, gain));
    end

    // corner points over a full turn, and the quadrant points, decided from the LLR signs
    wrong = 0;
    for (int n = 0; n < 512; n++) begin
      pos = first_pos_of(ep, 1792 + n);
      if (pos < 0 || !word_of_pos.exists(pos)) begin
        fail($sformatf("phase sweep symbol %0d has no LLR word", n));
        break;
      end
      for (int lane = 0; lane < 2; lane++) begin
        port_decision(words[word_of_pos[pos]].data, lane, k_i, k_q, unclear);
        if (unclear || 8 * k_q + k_i != int'(syms[pos].truth[6 * lane +: 6])) begin
          wrong++;
          if (wrong <= 3) fail($sformatf("corner point at %0.1f degrees, lane %0d: decided (%0d, %0d)%s, sent point %0d",
                                         syms[pos].phase0, lane, k_i, k_q, unclear ? " with a zero LLR" : "",
                                         syms[pos].truth[6 * lane +: 6]));
        end
      end
      u = (n > 8 ? n - 8 : 0) % 4;
      if (exp_theta1[pos] != 16384 * u)
        fail($sformatf("quadrant run: model theta %0d at symbol %0d, expected %0d", exp_theta1[pos], n, 16384 * u));
      for (int lane = 2; lane < 4; lane++) begin
        want_i = int'(syms[pos].truth[6 * lane +: 3]);
        want_q = int'(syms[pos].truth[6 * lane + 3 +: 3]);
        for (int turn = 0; turn < u; turn++) begin
          t = want_i;
          want_i = want_q;
          want_q = 7 - t;
        end
        port_decision(words[word_of_pos[pos]].data, lane, k_i, k_q, unclear);
        if (unclear || k_i != want_i || k_q != want_q) begin
          wrong++;
          if (wrong <= 6) fail($sformatf("quadrant point %0d, lane %0d: decided (%0d, %0d), expected (%0d, %0d)",
                                         u, lane, k_i, k_q, want_i, want_q));
        end
      end
    end
    note($sformatf("phase sweep and quadrant points: %0d wrong decisions", wrong));
  endtask

  // CARRIER LOOP
  task automatic test_loop();
    int ep;
    real before_switch[2];
    real after_switch[2];
    real locked[2];
    bit [255:0] p;
    int leaf;
    bit [255:0] prof;

    begin_run();
    load_leaf(31, case_profile_bits(2));
    load_leaf(32, make_profile(identity_selects(), 32, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 2, 15, 0));
    request_switch(0, 31);
    request_switch(1, 32);
    clk_step(80);

    gen_kind = '{GEN_CASE, GEN_UNIFORM};
    gen_case = '{2, 2};
    gen_phase = '{97.7, -20.0};
    gen_sigma = '{1.0, 2.0};
    gen_training = '{0, 256};
    gen_count = '{0, 0};
    push_symbols(1024);
    gen_kind[0] = GEN_UNIFORM;
    push_symbols(768);
    sym_run = 1'b1;
    track_active = 1'b1;

    // refresh both running leaves and switch to them again: the loops keep their state
    wait_index(2 * 256 + 20);
    p = leaf_mem[31];
    p[71:64] = 8'd56;
    load_leaf(31, p);
    p = leaf_mem[32];
    p[71:64] = 8'd40;
    load_leaf(32, p);
    wait_index(3 * 256 + 20);
    request_switch(0, 31);
    request_switch(1, 32);

    wait_traffic_done(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();

    check_standard();
    ep = 1;
    check_case_outputs(2, ep, 0, 0);

    for (int c = 0; c < 2; c++) begin
      if (!find_commit(ep, c, 4, leaf, prof) || leaf != 31 + c)
        fail($sformatf("subcarrier %0d: the same-leaf switch did not commit at frame 4", c));
      locked[c] = residual_degrees(first_pos_of(ep, 512), first_pos_of(ep, 1023), c);
      before_switch[c] = residual_degrees(first_pos_of(ep, 896), first_pos_of(ep, 1023), c);
      after_switch[c] = residual_degrees(first_pos_of(ep, 1024), first_pos_of(ep, 1055), c);
      note($sformatf("subcarrier %0d: mean residual phase %0.3f degrees after lock, %0.3f before and %0.3f after the same-leaf switch",
                     c, locked[c], before_switch[c], after_switch[c]));
      if (locked[c] > 1.0 || locked[c] < -1.0)
        fail($sformatf("subcarrier %0d: mean residual phase %0.3f degrees after lock, 1 degree allowed", c, locked[c]));
      if (after_switch[c] - before_switch[c] > 3.0 || after_switch[c] - before_switch[c] < -3.0)
        fail($sformatf("subcarrier %0d: phase jumped from %0.3f to %0.3f degrees at the same-leaf switch", c,
                       before_switch[c], after_switch[c]));
    end
  endtask

  // LEAF SWITCHES AT THE FRAME BOUNDARY
  typedef struct {
    int     c;
    int     leaf;
    int     frame;     // the boundary the request was aimed at
    int     offset;
  } timed_request_t;

  timed_request_t timed[$];

  function automatic int commit_frame_of(input int ep, input int c, input int leaf, input int from_frame);
    foreach (commits[i])
      if (commits[i].epoch == ep && commits[i].c == c && commits[i].leaf == leaf &&
          frame_of_value(commits[i].frame_value) >= from_frame)
        return frame_of_value(commits[i].frame_value);
    return -1;
  endfunction

  function automatic int leaf_committed_at(input int ep, input int c, input int frame);
    foreach (commits[i])
      if (commits[i].epoch == ep && commits[i].c == c && frame_of_value(commits[i].frame_value) == frame)
        return commits[i].leaf;
    return -1;
  endfunction

  task automatic test_switch();
    int leaves[2][4];
    int next[2];
    int frame;
    int c;
    int resp;
    longint boundary;
    int committed;

    begin_run();
    learn_axi_parity();
    for (int k = 0; k < 4; k++) begin
      leaves[0][k] = 41 + k;
      leaves[1][k] = 45 + k;
      load_leaf(41 + k, random_profile(32));
      load_leaf(45 + k, random_profile(32));
    end
    request_switch(0, 41);
    request_switch(1, 45);
    next = '{1, 1};
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_phase = '{0.0, 5.0};
    gen_sigma = '{3.0, 3.0};
    push_symbols(256 * 100);
    sym_run = 1'b1;
    track_active = 1'b1;
    wait_index(256 + 20);

    // one subcarrier at a time, every offset from 1 to 48 cycles before the boundary
    for (int i = 0; i < 48; i++) begin
      c = i % 2;
      frame = frame_current() + 1;
      if (256 * frame - epoch_index < 90) frame++;
      axi_acquire();
      boundary = boundary_for(256 * frame, i + 1);
      timed_write(boundary - (i + 1), A_SWITCH0 + 16'(4 * c), 32'(leaves[c][next[c]]), resp);
      axi_release();
      if (resp != OKAY) fail($sformatf("SWITCH%0d write answered %s", c, resp_name(resp)));
      requests.push_back('{boundary - (i + 1), epoch, c, leaves[c][next[c]]});
      timed.push_back('{c, leaves[c][next[c]], frame, i + 1});
      next[c] = (next[c] + 1) % 4;
      wait_edge(boundary + 30);
    end

    // both subcarriers in the same frame
    for (int i = 0; i < 48; i++) begin
      frame = frame_current() + 1;
      if (256 * frame - epoch_index < 90) frame++;
      axi_acquire();
      boundary = boundary_for(256 * frame, i + 1);
      timed_write(boundary - (i + 1), A_SWITCH0, 32'(leaves[0][next[0]]), resp);
      if (resp != OKAY) fail($sformatf("SWITCH0 write answered %s", resp_name(resp)));
      requests.push_back('{boundary - (i + 1), epoch, 0, leaves[0][next[0]]});
      axi_write(A_SWITCH0 + 16'd4, 32'(leaves[1][next[1]]), 4'hF, 0, 0, 1'b0, resp);
      if (resp != OKAY) fail($sformatf("SWITCH1 write answered %s", resp_name(resp)));
      requests.push_back('{cyc, epoch, 1, leaves[1][next[1]]});
      axi_release();
      next[0] = (next[0] + 1) % 4;
      next[1] = (next[1] + 1) % 4;
      wait_edge(boundary + 30);
    end

    stim_q.delete();
    clk_step(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();

    check_standard();
    foreach (timed[i]) begin
      committed = commit_frame_of(1, timed[i].c, timed[i].leaf, timed[i].frame);
      if (committed != timed[i].frame && committed != timed[i].frame + 1)
        fail($sformatf("switch of subcarrier %0d to leaf %0d, requested %0d cycles before frame %0d: committed at frame %0d",
                       timed[i].c, timed[i].leaf, timed[i].offset, timed[i].frame, committed));
    end
    note($sformatf("%0d commits recorded", commits.size()));
  endtask

  // REQUESTS DURING A COMMIT, AND REPLACED REQUESTS
  task automatic test_switch_window();
    int frame;
    int resp;
    int offset;
    int leaf;
    longint boundary;
    int committed;
    int chain_leaf[$];
    int chain_frame[$];
    int chain_offset[$];
    int replaced[$];
    int replaced_frame[$];
    int winner[$];
    int first_committed = -1;
    int read_leaf;
    int word_index;
    int resp_read;
    logic [31:0] value;

    begin_run();
    learn_axi_parity();
    for (int k = 0; k < 3; k++) load_leaf(51 + k, random_profile(32));
    for (int k = 0; k < 7; k++) load_leaf(54 + k, random_profile(32));
    load_leaf(5, random_profile(32));
    load_leaf(9, random_profile(32));
    load_leaf(63, random_profile(32));
    request_switch(0, 51);
    request_switch(1, 54);
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_sigma = '{3.0, 3.0};
    push_symbols(256 * 56);
    sym_run = 1'b1;
    track_active = 1'b1;
    wait_index(100);
    request_switch(0, 52);
    wait_index(256 + 100);

    // each request lands near the commit of the one before it
    for (int i = 0; i < 28; i++) begin
      offset = i - 12;
      leaf = 51 + (i % 3);
      frame = frame_current() + 1;
      axi_acquire();
      boundary = boundary_for(256 * frame, -offset);
      timed_write(boundary + offset, A_SWITCH0, 32'(leaf), resp);
      axi_release();
      if (resp != OKAY) fail($sformatf("SWITCH0 write answered %s", resp_name(resp)));
      requests.push_back('{boundary + offset, epoch, 0, leaf});
      chain_leaf.push_back(leaf);
      chain_frame.push_back(frame);
      chain_offset.push_back(offset);
      wait_edge(boundary + 40);
    end

    // a later request replaces a pending one
    for (int i = 0; i < 3; i++) begin
      frame = frame_current() + 1;
      wait_index(256 * (frame - 1) + 60);
      request_switch(1, 55 + 2 * i);
      wait_index(256 * (frame - 1) + 120);
      request_switch(1, 56 + 2 * i);
      replaced.push_back(55 + 2 * i);
      winner.push_back(56 + 2 * i);
      replaced_frame.push_back(frame);
      wait_index(256 * frame + 20);
    end

    // Subcarrier 1's copy of a request held by its commit meets a read-back that trails the
    // request. A request raised in the core from edge t - 1 (the commit's start masks the copy)
    // to edge t + 9 (the lock's last cycle) is copied in the cycle after the lock. A write raises
    // it 4 cycles after its first AXI edge, so offsets -5 to 5 cover the window, and one AXI
    // cycle more on each side allows for a front end of another latency. Leaves 54 and 58 are
    // read against leaves 9 and 5, so that a merged access would address leaf 63.
    wait_index(256 * frame_current() + 60);
    request_switch(1, 58);
    for (int i = 0; i < 15; i++) begin
      leaf = (i % 2 == 0) ? 54 : 58;
      read_leaf = (leaf == 54) ? 9 : 5;
      word_index = i % 7;                 // word 7 holds only reserved bits and the sign of freq
      offset = i - 7;
      frame = frame_current() + 1;
      axi_acquire();
      boundary = boundary_for(256 * frame, -offset);
      fork
        timed_write(boundary + offset, A_SWITCH0 + 16'd4, 32'(leaf), resp);
        begin
          wait_edge(boundary + offset - 4);
          axi_read(A_PROFILE + 16'(32 * read_leaf + 4 * word_index), 1'b1, value, resp_read);
        end
      join
      axi_release();
      if (resp != OKAY) fail($sformatf("SWITCH1 write answered %s", resp_name(resp)));
      requests.push_back('{boundary + offset, epoch, 1, leaf});
      if (resp_read != OKAY || value != leaf_mem[read_leaf][32 * word_index +: 32])
        fail($sformatf("leaf %0d word %0d read back beside the copy of leaf %0d: %s 0x%08x, expected 0x%08x",
                       read_leaf, word_index, leaf, resp_name(resp_read), value,
                       leaf_mem[read_leaf][32 * word_index +: 32]));
      wait_edge(boundary + 40);
    end

    stim_q.delete();
    clk_step(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();

    check_standard();
    // A request either commits at the boundary after the one it was aimed at, or is replaced by
    // the next request, which then arrived before that commit started. Replaced ones come first.
    for (int i = 0; i < chain_leaf.size(); i++) begin
      committed = -1;
      if (leaf_committed_at(1, 0, chain_frame[i]) == chain_leaf[i])
        fail($sformatf("request for leaf %0d at %0d cycles from the start of frame %0d committed within that commit",
                       chain_leaf[i], chain_offset[i], chain_frame[i]));
      if (leaf_committed_at(1, 0, chain_frame[i] + 1) == chain_leaf[i]) committed = chain_frame[i] + 1;
      else if (leaf_committed_at(1, 0, chain_frame[i] + 1) >= 0)
        fail($sformatf("frame %0d committed leaf %0d, not leaf %0d requested for it", chain_frame[i] + 1,
                       leaf_committed_at(1, 0, chain_frame[i] + 1), chain_leaf[i]));
      if (committed == chain_frame[i] + 1 && first_committed < 0) first_committed = i;
      if (committed < 0 && first_committed >= 0)
        fail($sformatf("request for leaf %0d at %0d cycles from the start of frame %0d never committed, although an earlier offset did",
                       chain_leaf[i], chain_offset[i], chain_frame[i]));
      if (committed < 0 && i == chain_leaf.size() - 1)
        fail("the last request of the commit window sweep never committed");
    end
    note($sformatf("commit window sweep: requests from %0d cycles around the boundary on were held and committed, earlier ones were replaced",
                   first_committed < 0 ? 99 : chain_offset[first_committed]));
    foreach (replaced[i]) begin
      if (commit_frame_of(1, 1, replaced[i], 0) >= 0)
        fail($sformatf("leaf %0d committed although a later request replaced it", replaced[i]));
      if (commit_frame_of(1, 1, winner[i], replaced_frame[i]) != replaced_frame[i])
        fail($sformatf("leaf %0d did not commit at frame %0d", winner[i], replaced_frame[i]));
    end
  endtask

  // CORE RESET
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(eighth_ns);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #(eighth_ns);
    end
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    @(posedge axi_clk);
    #(eighth_ns);
    axi_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge axi_clk);
      #(eighth_ns);
    end
    axi_rst_n = 1'b1;
  endtask

  task automatic check_reset_registers(input bit full);
    rd_expect(A_ID, ID_VALUE);
    rd_expect(A_STATUS, STATUS_RESET);
    rd_expect(A_DROPS, 32'd0);
    rd_expect(A_ACTIVE0, 32'd0);
    rd_expect(A_ACTIVE0 + 16'd4, 32'd0);
    if (full) begin
      rd_expect(A_FRAMES, 32'd0);
      rd_expect(A_SWITCH0, 32'd0);
      rd_expect(A_SWITCH0 + 16'd4, 32'd0);
      rd_expect(A_COMMIT, 32'd0);
      for (int lane = 0; lane < 4; lane++) rd_expect(A_WINDOW0 + 16'(4 * lane), WINDOW_RESET);
      for (int lane = 0; lane < 4; lane++) begin
        rd_expect(A_STATS + 16'(32'h200 * lane + 8 * 27), 32'd0);
        rd_expect(A_STATS + 16'(32'h200 * lane + 8 * 27 + 4), 32'd0);
      end
    end
  endtask

  task automatic check_kept(input int leaf);
    for (int k = 0; k < 8; k++) rd_expect(A_STAGE0 + 16'(4 * k), stage_shadow[32 * k +: 32]);
    for (int k = 0; k < 8; k++) rd_expect(A_PROFILE + 16'(32 * leaf + 4 * k), leaf_mem[leaf][32 * k +: 32]);
  endtask

  task automatic test_core_reset();
    int id;
    logic [31:0] value;
    int resp;
    longint released;

    begin_run();
    load_leaf(61, random_profile(12));
    load_leaf(62, random_profile(12));
    request_switch(0, 61);
    request_switch(1, 62);
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_sigma = '{3.0, 3.0};
    push_symbols(256 * 8);
    sym_run = 1'b1;
    track_active = 1'b1;

    // alone in mid-traffic, then traffic with no valid profile, then one subcarrier switched
    wait_index(256 + 100);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    core_reset(8);
    wait_index(100);
    rd_expect(A_STATUS, STATUS_RESET);
    check_kept(61);
    wait_index(2 * 256 + 100);
    request_switch(1, 62);
    track_active = 1'b1;
    wait_traffic_done(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();
    rd_expect(A_FRAMES, 32'((epoch_index + 255) / 256));
    rd_expect(A_STATUS, 32'h0000_F002);

    // reset with traffic stopped and AXI idle, from a state far from reset
    request_switch(0, 61);
    ready_mode = 1;
    push_symbols(256 * 3 + 10);
    wait_traffic_done(100);
    poll_active();
    start_window(0, 200, id);
    request_switch(1, 61);
    wr(A_COMMIT, 32'd61);
    leaf_mem[61] = stage_shadow;
    rd(A_STATUS, value);
    note($sformatf("STATUS before the idle reset 0x%08x", value));
    if (value[4] != 1'b1 || value[3] != 1'b1 || value[8] != 1'b1)
      fail($sformatf("STATUS 0x%08x before the idle reset: overflow, pending switch and open window expected", value));
    clk_step(40);
    core_reset(8);
    clk_step(4);
    ready_mode = 0;
    if (eq_err_valid !== 1'b0 || llr_valid !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 ||
        axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1)
      fail($sformatf("outputs after the idle reset: eq_err_valid %b llr_valid %b bvalid %b rvalid %b readies %b%b%b",
                     eq_err_valid, llr_valid, axi_bvalid, axi_rvalid, axi_awready, axi_wready, axi_arready));
    check_reset_registers(1'b1);
    check_kept(61);
    clk_step(300);

    // minimum length in traffic, with a symbol and an AXI read in the first cycle after it
    push_symbols(700);
    wait_index(40);
    core_reset(8);
    axi_read(A_ID, 1'b0, value, resp);
    if (resp != OKAY || value != ID_VALUE)
      fail($sformatf("ID read presented with the end of the core reset: %s 0x%08x", resp_name(resp), value));
    released = release_edges[release_edges.size() - 1];
    wait_index(100);
    request_switch(0, 61);
    wait_traffic_done(700);
    poll_active();
    read_drops();

    check_standard();
    if (first_pos_of(epoch, 0) < 0 || syms[first_pos_of(epoch, 0)].at_edge != released + 2)
      fail($sformatf("first symbol after the reset taken at edge %0d, expected %0d",
                     first_pos_of(epoch, 0) < 0 ? -1 : syms[first_pos_of(epoch, 0)].at_edge, released + 2));
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    int resp;
    int resp_after;
    int okay_count;
    int error_count;

    begin_run();
    load_leaf(13, random_profile(32));
    load_leaf(14, random_profile(32));
    request_switch(0, 13);
    request_switch(1, 14);
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_sigma = '{3.0, 3.0};
    push_symbols(256 * 10);
    sym_run = 1'b1;
    wait_index(200);

    // alone in mid-traffic, at every AXI cycle of a write, then a read in the first cycle after
    for (int d = 0; d < 12; d++) begin
      old_word = stage_shadow[64 +: 32];
      new_word = $urandom;
      axi_acquire();
      fork
        axi_write(A_STAGE0 + 16'd8, new_word, 4'hF, d % 3, d % 2, 1'b1, resp);
        begin
          repeat (d) axi_step();
          axi_reset(4);
          axi_read(A_STAGE0 + 16'd8, 1'b0, value, resp_after);
        end
      join
      axi_release();
      if (resp_after != OKAY) fail($sformatf("STAGE2 read right after the AXI reset answered %s", resp_name(resp_after)));
      if (resp == OKAY && value != new_word)
        fail($sformatf("AXI reset %0d cycles into a write answered OKAY: STAGE2 0x%08x, written 0x%08x", d, value, new_word));
      else if (value != old_word && value != new_word)
        fail($sformatf("AXI reset %0d cycles into a write: STAGE2 0x%08x, neither 0x%08x nor 0x%08x", d, value,
                       old_word, new_word));
      if (resp != OKAY && resp != DROPPED) fail($sformatf("write cut by the AXI reset answered %s", resp_name(resp)));
      stage_shadow[64 +: 32] = value;
      clk_step(6);
    end

    // reads cut by the AXI reset lose their response
    for (int d = 0; d < 6; d++) begin
      axi_acquire();
      fork
        axi_read(A_ACTIVE0, 1'b1, value, resp);
        begin
          repeat (d) axi_step();
          axi_reset(4);
          axi_read(A_ID, 1'b0, value, resp_after);
        end
      join
      axi_release();
      if (resp_after != OKAY || value != ID_VALUE)
        fail($sformatf("ID read right after the AXI reset: %s 0x%08x", resp_name(resp_after), value));
      clk_step(5);
    end
    wait_traffic_done(700);
    poll_active();
    read_drops();
    rd_expect(A_FRAMES, 32'd10);

    // core reset at every cycle of a write's hand-off
    okay_count = 0;
    error_count = 0;
    for (int d = 0; d < 28; d++) begin
      old_word = stage_shadow[160 +: 32];
      new_word = $urandom;
      axi_acquire();
      fork
        axi_write(A_STAGE0 + 16'd20, new_word, 4'hF, 0, 0, 1'b1, resp);
        begin
          clk_step(d);
          core_reset(8);
        end
      join
      axi_release();
      clk_step(8);
      rd(A_STAGE0 + 16'd20, value);
      if (resp == OKAY) begin
        okay_count++;
        if (value != new_word)
          fail($sformatf("core reset %0d cycles into a write answered OKAY, but STAGE5 is 0x%08x, not 0x%08x", d,
                         value, new_word));
      end else if (resp == SLVERR) begin
        error_count++;
        if (value != old_word)
          fail($sformatf("core reset %0d cycles into a write answered SLVERR, but STAGE5 changed to 0x%08x", d, value));
      end else begin
        fail($sformatf("write cut by the core reset answered %s", resp_name(resp)));
      end
      stage_shadow[160 +: 32] = value;
    end
    note($sformatf("core reset against a write: %0d OKAY with effect, %0d SLVERR without", okay_count, error_count));

    check_standard();
    if (drops.size() != 0) fail("frames dropped during the AXI resets");
  endtask

  // BOTH RESETS
  task automatic random_axi_activity(input int count);
    logic [31:0] value;
    int id;
    int choice;
    int k;
    for (int n = 0; n < count; n++) begin
      choice = $urandom % 6;
      case (choice)
        0: begin
          k = $urandom % 8;
          value = $urandom;
          wr(A_STAGE0 + 16'(4 * k), value);
          stage_shadow[32 * k +: 32] = value;
        end
        1: start_window($urandom % 4, $urandom % 256, id);
        2: request_switch($urandom % 2, 15 + ($urandom % 2));
        3: rd(A_STATUS, value);
        4: rd(A_FRAMES, value);
        default: rd(A_PROFILE + 16'(32 * 15 + 4 * ($urandom % 8)), value);
      endcase
    end
  endtask

  task automatic test_both_resets();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    int resp;
    int resp_after;
    int spread;

    begin_run();
    learn_axi_parity();
    load_leaf(15, random_profile(32));
    load_leaf(16, random_profile(32));
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_sigma = '{3.0, 3.0};
    sym_run = 1'b1;

    for (int d = 0; d < 16; d++) begin
      // random state
      if ($urandom % 2) request_switch(0, 15);
      if ($urandom % 2) request_switch(1, 16);
      ready_mode = 2;
      ready_percent = 50 + ($urandom % 50);
      push_symbols(100 + ($urandom % 300));
      track_active = 1'b1;
      random_axi_activity(2 + ($urandom % 5));

      // Traffic goes on into the resets, but stops short of the next frame boundary, so that
      // every commit of this epoch is read back before the resets clear ACTIVE.
      wait_traffic_done($urandom % 8);
      track_active = 1'b0;
      axi_acquire();
      axi_release();
      poll_active();
      push_symbols(($urandom % (255 - (epoch_index % 256))) + 1);

      // both resets at their minimum lengths, started together in cycle d of a write
      old_word = stage_shadow[32 +: 32];
      new_word = $urandom;
      axi_acquire();
      fork
        axi_write(A_STAGE0 + 16'd4, new_word, 4'hF, 0, 0, 1'b1, resp);
        begin
          clk_step(d);
          if (cyc % 2 != axi_parity) clk_step(1);
          fork
            axi_reset(4);
            core_reset(8);
          join
          axi_read(A_STATUS, 1'b0, value, resp_after);
        end
      join
      axi_release();
      ready_mode = 0;
      if (resp_after != OKAY || value != STATUS_RESET)
        fail($sformatf("STATUS read right after both resets: %s 0x%08x", resp_name(resp_after), value));
      rd(A_STAGE0 + 16'd4, value);
      if (value != old_word && value != new_word)
        fail($sformatf("both resets %0d cycles into a write: STAGE1 0x%08x, neither 0x%08x nor 0x%08x", d, value,
                       old_word, new_word));
      if (resp == OKAY && value != new_word)
        fail($sformatf("both resets %0d cycles into a write answered OKAY, but STAGE1 is 0x%08x", d, value));
      stage_shadow[32 +: 32] = value;
      rd_expect(A_ACTIVE0, 32'd0);
      rd_expect(A_SWITCH0 + 16'd4, 32'd0);
      wait_traffic_done(20);
      rd_expect(A_FRAMES, 32'((epoch_index + 255) / 256));

      // every fourth start, a whole frame on fresh profiles
      if (d % 4 == 3) begin
        request_switch(0, 15);
        request_switch(1, 16);
        clk_step(60);
        push_symbols(256 - (epoch_index % 256) + 256 + 8);
        wait_traffic_done(400);
        poll_active();
      end
    end
    read_drops();
    check_standard();
  endtask

  // POINT STATISTICS
  task automatic test_stats();
    int ids[4];
    int chosen[8];
    int id;
    logic [31:0] value;

    begin_run();
    load_leaf(17, make_profile(identity_selects(), 32, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 15, 15, 0));
    load_leaf(18, make_profile(identity_selects(), 32, priors(6, 3, 1, 0), priors(5, 2, 1, 0), 8, 15, 15, 0));

    // after reset every window is done and empty
    for (int lane = 0; lane < 4; lane++) begin
      rd_expect(A_STATS + 16'(32'h200 * lane + 8 * 27), 32'd0);
      rd_expect(A_STATS + 16'(32'h200 * lane + 8 * 63 + 4), 32'd0);
    end
    request_switch(0, 17);
    clk_step(80);

    // one point on consecutive symbols, at distance two and at distance three
    gen_kind = '{GEN_PATTERN, GEN_PATTERN};
    gen_sigma = '{1.5, 1.5};
    gen_pattern[0][0] = 27;
    gen_pattern_length[0] = 1;
    gen_pattern[1][0] = 27;
    gen_pattern[1][1] = 36;
    gen_pattern_length[1] = 2;
    gen_pattern[2][0] = 27;
    gen_pattern[2][1] = 36;
    gen_pattern[2][2] = 45;
    gen_pattern_length[2] = 3;
    gen_pattern[3][0] = 20;
    gen_pattern[3][1] = 20;
    gen_pattern[3][2] = 43;
    gen_pattern[3][3] = 20;
    gen_pattern_length[3] = 4;
    for (int lane = 0; lane < 4; lane++) start_window(lane, 40 + 20 * lane, ids[lane]);
    rd_expect(A_WINDOW0 + 16'd4, 32'h0000_0100 | 32'd60);
    rd_expect(A_STATUS, 32'h0000_0F04);
    push_symbols(256 * 2);
    sym_run = 1'b1;
    wait_index(100);
    request_switch(1, 18);
    track_active = 1'b1;
    for (int lane = 0; lane < 4; lane++) wait_window_done(lane);
    chosen = '{27, 36, 45, 20, 43, 0, 9, 63};
    for (int lane = 0; lane < 4; lane++) read_window_points(ids[lane], 8, chosen);
    rd_expect(A_STATUS, 32'h0000_F003);

    // reads while a window is open
    wait_traffic_done(10);
    push_symbols(256 * 6);
    start_window(0, 255, id);
    rd(A_STATS + 16'd216, value, SLVERR);
    rd(A_STATS + 16'd220, value, SLVERR);
    rd_expect(A_WINDOW0, 32'h0000_01FF);
    rd_expect(A_STATUS, 32'h0000_E103);

    // restarts with the same point hit in every cycle around them
    for (int k = 0; k < 6; k++) begin
      clk_step(10 + 7 * k);
      start_window(0, 30, id);
      wait_window_done(0);
      chosen = '{27, 36, 45, 20, 43, 0, 9, 63};
      read_window_points(id, 2, chosen);
      start_window(0, 255, id);
      clk_step(3 * k);
    end

    // the same on lanes 1 to 3, whose windows are restarted together
    push_symbols(256 * 7);
    for (int lane = 1; lane < 4; lane++) start_window(lane, 255, ids[lane]);
    for (int k = 0; k < 4; k++) begin
      clk_step(6 + 5 * k);
      for (int lane = 1; lane < 4; lane++) start_window(lane, 30, ids[lane]);
      for (int lane = 1; lane < 4; lane++) begin
        wait_window_done(lane);
        read_window_points(ids[lane], 5, chosen);
        if (k < 3) start_window(lane, 255, id);
      end
    end
    wait_traffic_done(40);

    // a new window reads zero for points hit only in the previous one
    gen_pattern[1][0] = 45;
    gen_pattern_length[1] = 1;
    start_window(1, 50, id);
    start_window(3, 0, ids[3]);
    clk_step(10);
    rd_expect(A_WINDOW0 + 16'd12, WINDOW_RESET);
    push_symbols(80);
    wait_traffic_done(40);
    wait_window_done(1);
    read_window_points(id, 8, chosen);
    read_window_points(ids[3], 8, chosen);

    // a restart of a done window while the point is hit
    push_symbols(300);
    wait_index(epoch_index + 50);
    start_window(2, 100, id);
    wait_window_done(2);
    read_window_points(id, 3, chosen);
    wait_traffic_done(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();

    check_standard();
    for (int pos = first_pos_of(1, 0); pos >= 0 && pos < syms.size(); pos++)
      if (exp_points[pos][5:0] != 6'd27) begin
        fail($sformatf("statistics run: lane 0 decided point %0d at index %0d, the test needs 27",
                       exp_points[pos][5:0], syms[pos].index));
        break;
      end
  endtask

  // LLR BUFFER OVERFLOW
  task automatic test_overflow();
    logic [31:0] value;

    begin_run();
    load_leaf(19, random_profile(32));
    load_leaf(20, random_profile(32));
    request_switch(0, 19);
    request_switch(1, 20);
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_sigma = '{3.0, 3.0};
    track_active = 1'b1;

    // decoder stalled: the first frame waits, later ones are dropped
    ready_mode = 1;
    push_symbols(256 * 6);
    sym_run = 1'b1;
    wait_traffic_done(60);
    rd(A_STATUS, value);
    if (!value[4]) fail($sformatf("STATUS 0x%08x: no overflow after five frames with llr_ready low", value));
    read_drops();
    ready_mode = 0;
    clk_step(300);
    rd(A_STATUS, value);
    if (!value[4]) fail($sformatf("STATUS 0x%08x: the overflow flag did not stay set", value));
    read_drops(1'b1);
    rd(A_STATUS, value);
    if (value[4]) fail($sformatf("STATUS 0x%08x: overflow still set after DROPS was written", value));

    // decoder ready again
    push_symbols(256 * 3);
    wait_traffic_done(400);
    read_drops();

    // random and bursty back-pressure
    ready_mode = 2;
    ready_percent = 60;
    push_symbols(256 * 6);
    wait_traffic_done(10);
    for (int k = 0; k < 4; k++) begin
      push_symbols(256 * 2);
      ready_mode = 1;
      clk_step(200 + 50 * k);
      ready_mode = 2;
      ready_percent = 90;
      wait_traffic_done(10);
    end
    ready_mode = 0;
    clk_step(600);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();

    check_standard();
    if (drops.size() == 0) fail("overflow run: no frame was dropped");
  endtask

  // REGISTER MAP
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] words_written[8];
    int resp;
    int resp_read;
    logic [15:0] unmapped[$];
    logic [15:0] read_only[$];

    begin_run();
    rd_expect(A_ID, ID_VALUE);
    rd_expect(16'h0001, ID_VALUE);
    rd_expect(16'h0003, ID_VALUE);
    check_reset_registers(1'b1);

    // staging register through every write order
    for (int k = 0; k < 8; k++) begin
      words_written[k] = $urandom;
      wr(A_STAGE0 + 16'(4 * k), words_written[k], OKAY, 4'hF, k % 3, k / 3);
      stage_shadow[32 * k +: 32] = words_written[k];
    end
    axi_resp_delay = 3;
    for (int k = 0; k < 8; k++) rd_expect(A_STAGE0 + 16'(4 * k) + 16'(k % 4), words_written[k]);
    axi_resp_delay = 0;

    // partial strobes do nothing
    wr(A_STAGE0 + 16'd12, 32'h1234_5678, SLVERR, 4'b0111);
    wr(A_STAGE0 + 16'd12, 32'h1234_5678, SLVERR, 4'b1110, 1, 2);
    wr(A_STAGE0 + 16'd12, 32'h1234_5678, SLVERR, 4'b0000, 2, 1);
    wr(A_STAGE0 + 16'd12, 32'h1234_5678, SLVERR, 4'b1011);
    rd_expect(A_STAGE0 + 16'd12, words_written[3]);
    wr(A_COMMIT, 32'd9, SLVERR, 4'b0001);
    rd_expect(A_COMMIT, 32'd0);

    // commit and read back three leaves
    for (int leaf = 0; leaf < 64; leaf += 21) begin
      load_leaf(leaf, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      rd_expect(A_COMMIT, 32'(leaf));
      for (int k = 0; k < 8; k++) rd_expect(A_PROFILE + 16'(32 * leaf + 4 * k), leaf_mem[leaf][32 * k +: 32]);
    end
    load_leaf(7, random_profile(32));
    load_leaf(10, random_profile(32));
    load_leaf(9, random_profile(32));
    for (int k = 0; k < 8; k++) rd_expect(A_PROFILE + 16'(32 * 0 + 4 * k), leaf_mem[0][32 * k +: 32]);

    // read-only and unmapped addresses
    read_only = '{A_ID, A_STATUS, A_FRAMES, A_ACTIVE0, A_ACTIVE0 + 16'd4, A_PROFILE, A_PROFILE + 16'h07FC,
                  A_STATS, A_STATS + 16'h07FC, A_PROFILE + 16'h0040, A_PROFILE + 16'h0010,
                  A_STATS + 16'h0040, A_STATS + 16'h005C};
    foreach (read_only[i]) wr(read_only[i], 32'hFFFF_FFFF, SLVERR);
    unmapped = '{16'h0024, 16'h0028, 16'h003C, 16'h0060, 16'h007C, 16'h0090, 16'h00FC, 16'h0100, 16'h0FFC,
                 16'h1800, 16'h4000, 16'h7FFC, 16'h8800, 16'hC000, 16'hFFFC, 16'h0140, 16'h0840,
                 16'h4040, 16'hC05C, 16'h2010, 16'h4080};
    foreach (unmapped[i]) begin
      rd(unmapped[i], value, SLVERR);
      wr(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    rd_expect(A_ID, ID_VALUE);
    rd_expect(A_STATUS, STATUS_RESET);
    rd_expect(A_FRAMES, 32'd0);
    rd_expect(A_ACTIVE0, 32'd0);
    rd_expect(A_PROFILE, leaf_mem[0][31:0]);
    rd_expect(A_PROFILE + 16'h07FC, leaf_mem[63][255:224]);

    // switch requests and their status
    request_switch(0, 7);
    rd_expect(A_PROFILE + 16'(32 * 7), leaf_mem[7][31:0]);
    rd_expect(A_SWITCH0, 32'h0000_0107);
    rd_expect(A_STATUS, 32'h0000_F004);
    request_switch(1, 9);
    request_switch(1, 10);
    rd_expect(A_SWITCH0 + 16'd4, 32'h0000_010A);
    rd_expect(A_STATUS, 32'h0000_F00C);
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    push_symbols(300);
    sym_run = 1'b1;
    wait_index(20);
    for (int k = 0; k < 8; k++) rd_expect(A_PROFILE + 16'(32 * 10 + 4 * k), leaf_mem[10][32 * k +: 32]);
    wait_traffic_done(40);
    rd_expect(A_SWITCH0, 32'h0000_0007);
    rd_expect(A_SWITCH0 + 16'd4, 32'h0000_000A);
    rd_expect(A_ACTIVE0, 32'h0001_0107);
    rd_expect(A_ACTIVE0 + 16'd4, 32'h0001_010A);
    rd_expect(A_STATUS, 32'h0000_F003);
    rd_expect(A_FRAMES, 32'd2);
    poll_active();

    // a write and a read complete at the same edge: the write goes first
    value = $urandom;
    axi_acquire();
    fork
      axi_write(A_STAGE0 + 16'd16, value, 4'hF, 0, 0, 1'b1, resp);
      axi_read(A_STAGE0 + 16'd16, 1'b1, words_written[0], resp_read);
    join
    axi_release();
    stage_shadow[128 +: 32] = value;
    if (resp != OKAY || resp_read != OKAY || words_written[0] != value)
      fail($sformatf("write and read of STAGE4 at one edge: %s/%s, read 0x%08x, written 0x%08x", resp_name(resp),
                     resp_name(resp_read), words_written[0], value));

    // windows
    wr(A_WINDOW0, 32'd100);
    rd_expect(A_WINDOW0, 32'h0000_0164);
    rd_expect(A_STATUS, 32'h0000_E103);
    rd(A_STATS, value, SLVERR);
    wr(A_WINDOW0, 32'd0);
    clk_step(10);
    rd_expect(A_WINDOW0, WINDOW_RESET);
    rd_expect(A_STATS + 16'h0004, 32'd0);
    wr(A_DROPS, 32'd0);
    rd_expect(A_DROPS, 32'd0);
    read_drops();

    check_standard();
  endtask

  // FRAME COUNT PAST 256
  task automatic test_frames();
    begin_run();
    load_leaf(33, random_profile(32));
    load_leaf(34, random_profile(32));
    request_switch(0, 33);
    request_switch(1, 34);
    clk_step(80);
    gen_kind = '{GEN_RANDOM, GEN_RANDOM};
    gen_sigma = '{3.0, 3.0};
    push_symbols(256 * 258);
    sym_run = 1'b1;
    track_active = 1'b1;

    // a leaf switch on each side of frame 256
    wait_index(255 * 256 + 100);
    rd_expect(A_FRAMES, 32'd256);
    request_switch(1, 33);
    wait_index(256 * 256 + 100);
    rd_expect(A_FRAMES, 32'd257);
    request_switch(0, 34);

    wait_traffic_done(700);
    track_active = 1'b0;
    axi_acquire();
    axi_release();
    poll_active();
    read_drops();
    rd_expect(A_FRAMES, 32'd258);
    rd_expect(A_ACTIVE0, 32'h0102_0122);
    rd_expect(A_ACTIVE0 + 16'd4, 32'h0101_0121);

    check_standard();
    if (port_frame_first.size() != 258) fail($sformatf("%0d frames sent, 258 expected", port_frame_first.size()));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    eighth_ns = period_ns / 8.0;
    void'($urandom(seed));
    case (test_name)
      "switch": watchdog_cycles = 60000;
      "switch_window": watchdog_cycles = 25000;
      "both_resets": watchdog_cycles = 30000;
      "overflow": watchdog_cycles = 20000;
      "frames": watchdog_cycles = 80000;
      default: watchdog_cycles = 15000;
    endcase
    build_sine();
    foreach (leaf_known[i]) leaf_known[i] = 1'b0;
    fork
      run_clocks();
    join_none
    fork
      begin
        while (cyc < watchdog_cycles) clk_step(1000);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none
    fork
      active_tracker();
      write_server();
      check_server();
      read_server();
    join_none

    check_reference_cases();
    case (test_name)
      "workload": test_workload();
      "phase": test_phase();
      "loop": test_loop();
      "switch": test_switch();
      "switch_window": test_switch_window();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "stats": test_stats();
      "overflow": test_overflow();
      "regs": test_regs();
      "frames": test_frames();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d symbols, %0d frames sent, %0d commits", syms.size(), frames_sent, commits.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
