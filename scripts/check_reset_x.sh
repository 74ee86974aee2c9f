#!/usr/bin/env bash
set -euo pipefail

# RTL folder to check (a patched copy for the bad case)
rtl=${1:-rtl}
work=${BUILD:-build/dmp}/reset_x
mkdir -p "$work"

# The clock gate is the kit's ICG, whose model names the RVT flavour only.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit"
sed 's/ICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/' "$kit" > "$work/icg_cells.v"

iverilog -g2012 -o "$work/reset_x.vvp" -s dmp_reset_x_tb \
  tests/reset_x/dmp_reset_x_tb.v "$rtl"/*.v tb/macros/*.v "$work/icg_cells.v" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
vvp -n "$work/reset_x.vvp" | tee "$work/run.log"
grep -q '^PASS control outputs known' "$work/run.log"
