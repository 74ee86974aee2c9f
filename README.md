# Patuxent-DMP

`dmp` is the shaped-64QAM soft demapper and carrier loop of a coherent subcarrier hub receiver.
One instance takes two subcarriers (four symbol lanes) from the equalizer at 1 GBd, derotates
and demaps them, returns the decision error to the equalizer, and delivers 24 soft bits per cycle
to the FEC decoder through an interleaving crossbar and ping-pong buffers. It is one flat block in
ASAP7 at 1.0 GHz with nine SRAM macros on an L-shaped outline. The design is **not signed off**:
it has been placed and globally routed once, and detailed routing and the whole sign-off run are
still to come.

![Placed layout](doc/layout_placed.png)

The picture shows the placed database of run p5 (commit 7905347) on M1: the L, the notch, the
column of statistics macros, LLR banks 0 and 1 along the notch and banks 2 and 3 and the profile
macro in the arm.

## Targets and results

Figures are from run p5 at commit 7905347 (placement) and from the bench on the same RTL. Timing
at placement uses estimated parasitics and ideal clocks, and the macros have typical-only views,
so every timing figure is an estimate.

| target (specification) | measured | status |
|---|---|---|
| core clock 1.0 GHz, setup at SS with OCV | WNS -4.5 ps after placement (p5); -68.8 ps after the tree and global route (g1) | open: detailed routing and sign-off not run |
| AXI clock 500 MHz | all `axi_clk` paths met after placement | open: as above |
| hold at SS and FF, 8 ps uncertainty | -23.7 ps at SS after the tree and global route (g1); FF not run | open |
| modes `func` and `shift` | both SDCs pass signoff's early checks (sdc, constrained, exceptions) | open: timing not run |
| port budgets (equalizer, decoder, AXI) | in the SDCs, counted from the mean clock arrival; early checks pass | open: timed only at placement |
| throughput 24 LLRs per cycle | 24.00 (`FIGURE llrs_per_cycle`, workload run) | met on RTL |
| carrier loop latency at most 12 cycles | 9 (`FIGURE loop_latency_cycles`, measured at the ports) | met on RTL |
| crossbar latency at most 3 cycles | 3, held by an assertion in every bench run | met on RTL; netlist stage count not written |
| L outline, 1.6:1 box, 30% notch, 46% start | die 290.52 x 181.44 um, notch from (145.26, 72.36); 46.0% at the floorplan, 46.6% placed | met |
| pin edges | floorplan check passes | met at placement |
| signals on M1 to M7 | global route on M2 to M7 with no overflow (g1); no detailed routing yet | open |
| SLVT at most 32% of cells | 16.8% of 78,888 placed cells | met at placement |
| static IR drop 3% per rail | estimate 8.5% (VDD) and 5.4% (VSS) at a uniform activity of 0.2; signoff's ir needs a routed database | open, over the limit |
| about 50,000 cells (estimate) | 77,707 synthesized, 72,448 without buffers; 11,145 flops | recorded |

The cell count was taken at the first synthesis: 76,833 cells at four lanes and 37,823 at two.
Two lanes come nearer the estimate but carry only 12 LLRs per cycle and five macros, against the
specification's 24 LLRs per cycle and nine macros, so the lane parameter stays at 4.

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table (`doc/`).
- The bit-exact reference model (`model/`) and the vectors that its generator writes
  (`tests/cases/`).
- The whole RTL at four lanes (`rtl/`), with macro wrappers and the project's macro models
  (`tb/macros/`).
- The self-checking bench (`tb/dmp_tb.sv`): eleven runs, all passing. `signoff run --only
  lock,design,bench,coverage,mutants` passes (27 of 30 mutants caught in the last draw).
- Constraints for `func` and `shift` (`constraints/`), and the flow through detailed placement
  (`flow/`, `Makefile`) with scan swap and stitching by location. All eight chains of the
  placed netlist (1,576 or 1,577 flops on `clk`, 109 on `axi_clk`) shift 200 bits with the
  expected length and inversion, and a netlist with one scan input tied low fails that check.

Open:

- Closing the clock tree (283 ps of skew between clock gates and flops, R10's `axi_clk` trunk),
  hold at FF, detailed routing, GDS, the whole `signoff run` and the hand-off views.
- IR drop: `signoff run --only power,ir` on the placed database stops with "extraction found no
  routed net". It needs a routed database. The feed points are in `signoff/dmp.toml`. The own
  estimate (`make ir-estimate`, with its run record in `runs/`) reads 8.5% on VDD, over the 3%
  limit, so the grid needs work before routing.
- Mutant survivors that no test catches yet: a stuck bit 8 of the frame count (needs 256 frames),
  a stuck rounding bit in lane 2's derotator (only odd products, which noiseless points never give,
  and then only through an LLR after its shift), a statistics window-start gate, and a
  pending-copy request term. The write clock of a statistics macro inverted also survives, because forwarding covers
  every read within two cycles of a write.
- The project's own checks for skew and insertion delay, clock
  slew and the netlist stage count of the crossbar.

## Use

Tools: OpenROAD, Yosys with read_slang, Verilator, Icarus, Python 3 with pytest, and the sign-off
command `signoff`, which the project needs and does not contain. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on the bench, coverage and mutants, the flow through global placement, signoff's early checks on it, placement and the floorplan and Vt checks |
| `make place` | synthesis through detailed placement in `build/dmp/`, restarting from the stage whose inputs' content changed |
| `make global_route` | the clock tree and global routing after placement |
| `make check-floorplan`, `make check-vt` | utilization over the L, notch, pin sides, macro orientation and channels, layers and chains; SLVT share |
| `make power-sources` | feed points for the IR analysis from the power grid |
| `make ir-estimate` | static drop estimate on the placed database, until the block is routed |
| `make check-reset-x` | four-state Icarus reset check of the control outputs |
| `make check-scan` | shifts 200 bits through each of the eight chains of the placed netlist (Icarus, about 5 minutes) |
| `make picture` | the layout picture |

Runs are recorded in `runs/`.
