# Patuxent-DMP

`dmp` is the shaped-64QAM soft demapper and carrier loop of a coherent subcarrier hub receiver.
One instance takes two subcarriers (four symbol lanes) from the equalizer at 1 GBd, derotates
and demaps them, returns the decision error to the equalizer, and delivers 24 soft bits per cycle
to the FEC decoder through an interleaving crossbar and ping-pong buffers. It is one flat block in
ASAP7 at 1.0 GHz with nine SRAM macros on an L-shaped outline. The design is **not signed off**.
Run r3 took it from a clean checkout to GDS and a whole `signoff run`, whose verdict is FAIL
on routing, drc, lvs, slack, clocks and electrical, each listed with its figure in
`signoff/pending`. Fixes for the routing, DRC, LVS and electrical failures are committed and
not yet routed.

![Routed layout](doc/layout_routed.png)

The picture shows run r3's final database (M1 to M7): the L and its notch, the column of
statistics macros, LLR banks 0 and 1 along the notch and banks 2 and 3 and the profile macro in
the arm. `doc/layout_placed.png` shows the placed design of run p5.

## RTL freeze

The RTL is frozen at commit 8c72190, whose `rtl/` equals that of 80c1308. Synthesis gives 77,571
cells, 72,298 without buffers, with 11,145 flops and nine macros. The die is 290.52 x 181.44 um
with the notch from (145.26, 72.36) to the northeast corner, and the scan-swapped netlist and the
macros start placement at 46.0% of the L. From here on an RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures are from run r3 (`runs/second-full-pass.rst`): a clean clone of commit 115c17d run to
global routing, then continued at commit 02ea180 from detailed routing on, and its whole
`signoff run` (`runs/signoff.csv`). The macros have typical-only views, so every path through
them is an estimate.

| target (specification) | measured (run r3) | status |
|---|---|---|
| core clock 1.0 GHz, setup at SS with OCV | WNS -2.2 ps on 1 of 23,264 endpoints (sign-off, extracted) | open, in `signoff/pending` |
| AXI clock 500 MHz | all `axi_clk` paths met | met |
| hold at SS and FF, 8 ps uncertainty | -7.0 ps at FF on 1 endpoint (a statistics scan input); 956 hold buffers | open, in `signoff/pending` |
| modes `func` and `shift` | both timed at SS, TT and FF; sdc, constrained, exceptions and corners pass | met |
| port budgets (equalizer, decoder, AXI) | in the SDCs, counted from the mean clock arrival; 39 of 490 port registers of `clk` over sign-off's 50 ps port skew at SS (worst 58.9 ps) | open, in `signoff/pending` |
| throughput 24 LLRs per cycle | 24 (`FIGURE llrs_per_cycle`, workload run); gatesim 24 of 24 on both netlists | met |
| carrier loop latency at most 12 cycles | 9 (`FIGURE loop_latency_cycles`, at the ports) | met |
| crossbar latency at most 3 cycles | 3, by an assertion in every bench run and by the register-stage count of the final netlist | met |
| L outline, 1.6:1 box, 30% notch, 46% start | die 290.52 x 181.44 um, notch from (145.26, 72.36); 46.0% at the floorplan, 49.5% of the L on the final database | met |
| pin edges | floorplan check passes on the final database | met |
| signals on M1 to M7 | routed on M2 to M7, 580 mm and 910,128 vias; 62 shorts on M6 at the notch's south-edge LLR pins, 8 DRC markers there, 1 LVS short | open, fix committed (M6 straps lowered) |
| `axi_clk` trunk matched to `clk` (R10) | mean insertion +37.4 ps at SS and +18.1 ps at FF behind `clk`, extracted (+5.3 and +2.0 by the global-route estimate) | open: the trunk is sized on estimates |
| clock slew | 164.5 ps at TT on 41 pins behind one statistics clock gate, against sign-off's 60 ps | open, in `signoff/pending` |
| slew, capacitance, fanout | 11,374 scan enable pins over 320 ps: one buffer drove all of `scan_en` | open, fix committed (tree at placement) |
| SLVT at most 32% of cells | 16.7% of 86,676 cells | met |
| static IR drop 3% per rail | 1.58% (11.0 mV), sign-off's ir at the chip's M8 feed points with the workload's power (124 mW) | met |
| full scan, eight chains | 1,576 or 1,577 flops on each `clk` chain, 109 on `axi_clk`; 200 bits shift through all eight on the final netlist | met |
| about 50,000 cells (estimate) | 77,571 synthesized, 72,296 without buffers and ties; 11,145 flops | recorded |

The cell count was taken at the first synthesis: 76,833 cells at four lanes and 37,823 at two.
Two lanes come nearer the estimate but carry only 12 LLRs per cycle and five macros, against the
specification's 24 LLRs per cycle and nine macros, so the lane parameter stays at 4. The
specification sets no limit on clock skew or insertion delay; `make check-clocks` reports them
(run r3, extracted: `clk` 344.6 ps mean insertion and 138.0 ps skew at SS, 204.6 ps and 99.8 ps
at FF).

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table (`doc/`).
- The bit-exact reference model (`model/`) and the vectors that its generator writes
  (`tests/cases/`).
- The whole RTL at four lanes (`rtl/`), with macro wrappers and the project's macro models
  (`tb/macros/`), frozen at commit 8c72190.
- The self-checking bench (`tb/dmp_tb.sv`): twelve runs, all passing. `signoff run --only
  lock,design,bench,coverage,mutants` passes in CI. On run r3's netlists sign-off's gatesim (24
  of 24), equiv, rtl, structure and crossings pass.
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS
  (`flow/`, `Makefile`): scan swap and stitching by location, the power grid, the clock tree
  with the SRAM clock pins on the register tree and the `axi_clk` trunk, repair at SS and FF,
  global routing with repair, detailed routing (at most 12 passes), an ECO stage on the routed
  wires, fill, DEF, netlist and the GDS stream, and `make signoff`.
- The project's own checks, each seen to fail on a bad input: floorplan, SLVT share, four-state
  reset, scan flush, clock insertion and skew at SS and FF (`make check-clocks`), and the
  crossbar's register stages on the netlist (`make check-crossbar`). All ran on run r3's final
  database and passed.
- IR drop (R7): sign-off's ir reads 1.58% on run r3 with the denser grid (core M5 straps at
  2.7 um, M5 straps at 1.08 um over the statistics macros and banks).

Open:

- The whole `signoff run` of run r3 failed (`signoff/pending`, `runs/second-full-pass.rst`):
  - routing, drc and lvs: 62 shorts on M6 where the router reached the `llr_data[127:64]` pins
    through V5 next to a VDD strap. The M6 straps now stand 0.94 um lower; not yet routed.
  - electrical: `scan_en` drove 11,264 pins from one buffer, because case analysis hid it from
    repair. The placement stage now builds its tree; not yet routed.
  - slack: -2.2 ps setup at SS and -7.0 ps hold at FF, one endpoint each. The ECO stage found
    them and stopped in its detailed route on a pin without access point (DRT-1231). It now
    reroutes that pin's net and starts again, a path that has not yet run.
  - clocks: port skew of `clk` up to 58.9 ps against 50 ps, and 164.5 ps of clock slew at TT
    behind one statistics clock gate. Not yet addressed.
- The `axi_clk` trunk runs 37 ps behind `clk` at SS on extracted wires, against 5 ps by the
  estimate that sized it (R10).
- The routed database of run r3 was carried to the final stage unchanged after the ECO stage
  failed, and its `check_antennas` was ended from a debugger after 35 minutes on the scan enable
  net; both are recorded in `runs/second-full-pass.rst`.
- Mutant survivors: sign-off's mutants check catches 28 of 30 and 20 of 20 (bars 26 and 14). The
  two left are not seen at the ports. Bit 0 of lane 2's rounding sum held at 1 changes no result,
  since `(v + 64) >>> 7` then differs only where `v + 65` is a multiple of 128, which needs an odd
  `v`, whose bit 0 is already 1 (all 17-bit values were enumerated). The inverted write clock of
  lane 3's statistics macro writes half a cycle early with the same address and data, and every
  read of that word at the next edge takes the forwarded sum, or is an AXI read that comes only
  once the window is done. Subcarrier 1's missing copy request is caught where its held copy
  meets a profile read-back. The switch window run raises the request, with the read-back
  behind it, in each of the 11 cycles that the commit's lock holds (edges t - 1 to t + 9) and
  one AXI cycle either side, so the read-back meets the copy for any turnaround from 1 to 11
  cycles, not only the frozen RTL's 6.
- Setup paths that the repair left near zero: the statistics sums behind the macro reads and the
  phasor table's loop registers, whose SRAM clock depends on how far its buffer sits from the
  register tree.

## Use

Tools: OpenROAD, Yosys with read_slang, Verilator, Icarus, Python 3 with pytest, and the sign-off
command `signoff`, which the project needs and does not contain. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on the bench, coverage and mutants, the flow through global placement, signoff's early checks on it, placement and the floorplan and Vt checks |
| `make place` | synthesis through detailed placement in `build/dmp/`, restarting from the stage whose inputs' content changed |
| `make global_route` | the clock tree and global routing after placement |
| `make gds` | detailed routing, the ECO stage, fill, DEF, netlist and the GDS stream |
| `make signoff` | every stage from a clean build to GDS, the own checks on the final database, the whole `signoff run` and the hand-off views |
| `make release` | `signoff run --release` on the final database, with the release bars |
| `make check-clocks`, `make check-crossbar` | insertion delay, skew and the `axi_clk` offset of both trees at SS and FF; the crossbar's register stages, and its latency on every word of the RTL workload run (`make check-crossbar-latency`) |
| `make check-floorplan`, `make check-vt` | utilization over the L, notch, pin sides, strap keep-out, macro orientation and channels, layers and chains; SLVT share |
| `make power-sources` | feed points for the IR analysis from the power grid |
| `make handoff` | the chip's views of the final database (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) in `build/dmp/handoff/`, each read back; `make signoff` runs it last |
| `make pin-table RUN=...` | the pin tables of the integration notes from the final database |
| `make ir-estimate` | static drop estimate on the placed database (sign-off's ir needs routed wires) |
| `make check-reset-x` | four-state Icarus reset check of the control outputs |
| `make check-scan` | shifts 200 bits through each of the eight chains of the placed netlist (Icarus, about 5 minutes) |
| `make picture`, `make picture-routed` | the placed and the routed layout pictures |

Runs are recorded in `runs/`.
