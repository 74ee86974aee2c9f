#!/usr/bin/env bash
set -euo pipefail

# Netlist of the stitched database, and its chain report
build=${BUILD:-build/dmp}
netlist=${1:-$build/scan_netlist.v}
chains=$build/reports/scan_chains.tsv
work=$build/scan_flush
mkdir -p "$work"
test -f "$netlist"
test -f "$chains"

# The kit's models name the RVT flavour only: copies for LVT and SLVT, primitives once.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_TT_*.v > "$work/cells_r.v"
for flavour in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$work/cells_r.v" > "$work/cells_$flavour.v"
done

lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  count=$(awk -F'\t' -v k="$chain" 'NR > 1 && $1 == k' "$chains" | wc -l)
  lengths+=("+length$chain=$count")
done

iverilog -g2012 -o "$work/scan.vvp" -s dmp_scan_tb tests/scan_flush/dmp_scan_tb.v "$netlist" \
  tb/macros/*.v "$work"/cells_r.v "$work"/cells_L.v "$work"/cells_SL.v > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
vvp -n "$work/scan.vvp" "${lengths[@]}" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
