kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                    # M8 and M9 carry the top-level grid

[power.macro_mw]
fakeram_256x64 = 6.0
fakeram7_64x256 = 4.0
fakeregfile_64x64 = 5.0

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORTS

[[timing.port]]
name = ["eq_sym_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["eq_err_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["llr_ready"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["llr_data*", "llr_valid", "llr_last"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TARGETS

[[goal]]
figure = "bench_llrs_per_cycle"
min = 24.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 12

# OUTLINE
# Fixed at RTL freeze: the bounding box of the L, 290.52 x 181.44 um.

[[goal]]
figure = "die_area_um2"
min = 52711.0
max = 52712.0
