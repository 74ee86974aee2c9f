# Patuxent-DMP

`dmp` is the shaped-64QAM soft demapper and carrier loop of a coherent subcarrier hub receiver.
One instance takes two subcarriers (four symbol lanes) from the equalizer at 1 GBd, derotates
and demaps them, returns the decision error to the equalizer, and delivers 24 soft bits per cycle
to the FEC decoder through an interleaving crossbar and ping-pong buffers. It is one flat block in
ASAP7 at 1.0 GHz with nine SRAM macros on an L-shaped outline. The design is **not signed off**.
Its first full pass, run r1, rebuilt every stage from a clean checkout of commit 8c72190 with
`make signoff` and reached detailed routing, which was still iterating when the session ended.
No GDS and no whole sign-off run exist yet.

![Placed layout](doc/layout_placed.png)

The picture shows the placed database of run p5 (commit 7905347) on M1: the L, the notch, the
column of statistics macros, LLR banks 0 and 1 along the notch and banks 2 and 3 and the profile
macro in the arm. Run r1 has the same floorplan. A routed picture needs a finished route
(`make picture-routed`).

## RTL freeze

The RTL is frozen at commit 8c72190, whose `rtl/` equals that of 80c1308. Synthesis gives 77,571
cells, 72,298 without buffers, with 11,145 flops and nine macros. The die is 290.52 x 181.44 um
with the notch from (145.26, 72.36) to the northeast corner, and the scan-swapped netlist and the
macros start placement at 46.0% of the L. From here on an RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures are from run r1 (commit 8c72190, clean checkout) up to global routing, and from the bench
on the same RTL. Timing at global route uses the router's estimated parasitics, and the macros
have typical-only views, so every timing figure is an estimate until sign-off extracts the routed
wires.

| target (specification) | measured | status |
|---|---|---|
| core clock 1.0 GHz, setup at SS with OCV | WNS -14.2 ps, TNS -48 ps at global route (r1) | open: routing and sign-off not finished |
| AXI clock 500 MHz | all `axi_clk` paths met at global route (r1) | open: as above |
| hold at SS and FF, 8 ps uncertainty | +7.9 ps worst over both corners at global route (r1), 989 hold buffers | open: as above |
| modes `func` and `shift` | both SDCs pass signoff's sdc, constrained and exceptions on r1's global-route database (`--early`) | open: timing with extracted parasitics not run |
| port budgets (equalizer, decoder, AXI) | in the SDCs, counted from the mean clock arrival of the built tree | open: as above |
| throughput 24 LLRs per cycle | 24.00 (`FIGURE llrs_per_cycle`, workload run) | met on RTL; gate-level bench passes on r1's netlist |
| carrier loop latency at most 12 cycles | 9 (`FIGURE loop_latency_cycles`, measured at the ports) | met on RTL |
| crossbar latency at most 3 cycles | 3, by an assertion in every bench run and by the register-stage count of r1's netlist | met |
| L outline, 1.6:1 box, 30% notch, 46% start | die 290.52 x 181.44 um, notch from (145.26, 72.36); 46.0% at the floorplan, 49.6% at global route (r1) | met |
| pin edges | floorplan check passes (r1, global route) | met |
| signals on M1 to M7 | global route on M2 to M7 with no overflow (r1); detailed routing left 300 to 800 markers at the notch's LLR pins | open |
| `axi_clk` trunk matched to `clk` (R10) | mean insertion +5.3 ps at SS and +2.0 ps at FF against `clk` (r1, global route) | met at global route |
| SLVT at most 32% of cells | 16.7% of 86,705 cells (r1, global route) | met |
| static IR drop 3% per rail | estimate at sign-off's feed points 5.3% (VDD) and 5.8% (VSS) at a uniform activity of 0.2, 3.4% and 3.3% at 0.1; signoff's ir needs a routed database | open, over the limit |
| about 50,000 cells (estimate) | 77,571 synthesized, 72,298 without buffers; 11,145 flops | recorded |

The cell count was taken at the first synthesis: 76,833 cells at four lanes and 37,823 at two.
Two lanes come nearer the estimate but carry only 12 LLRs per cycle and five macros, against the
specification's 24 LLRs per cycle and nine macros, so the lane parameter stays at 4. The
specification sets no limit on clock skew or insertion delay; `make check-clocks` reports them
(r1 at global route: `clk` 396 ps mean insertion and 140 ps skew at SS, 231 ps and 104 ps at FF).

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table (`doc/`).
- The bit-exact reference model (`model/`) and the vectors that its generator writes
  (`tests/cases/`).
- The whole RTL at four lanes (`rtl/`), with macro wrappers and the project's macro models
  (`tb/macros/`), frozen at commit 8c72190.
- The self-checking bench (`tb/dmp_tb.sv`): twelve runs, all passing. `signoff run --only
  lock,design,bench,coverage,mutants` passes in CI. On r1's global-route netlist, sign-off's
  gatesim (22 of 22), equiv, rtl, structure, crossings, size, placement, macros and grid pass.
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS
  (`flow/`, `Makefile`): scan swap and stitching by location, the clock tree with the SRAM clock
  pins on the register tree and the `axi_clk` trunk, repair at SS and FF, global routing with
  repair, detailed routing, fill, DEF, netlist and the GDS stream, and `make signoff`.
- The project's own checks, each seen to fail on a bad input: floorplan, SLVT share, four-state
  reset, scan flush, clock insertion and skew at SS and FF (`make check-clocks`), and the
  crossbar's register stages on the netlist (`make check-crossbar`).

Open:

- Routing, GDS and the whole `signoff run`: run r1's detailed route kept 300 to 800 markers, all
  but one between wires into the LLR pins and the notch obstruction, which began flush with the
  pins. The obstructions now stand 0.1 um off the notch's edges; no route has been run with that
  change. `signoff/pending` is not written, since no whole run has given its list of failures.
- IR drop (R7): the estimate is over 3% at both activities. Most of the drop is in the M7
  current between feed points and at the statistics macros, whose M4 rails reach the grid only
  through the core's M5 straps. Denser M5 and M6 straps in the macro grids are the next step; a
  first attempt left 215 places without M4 to M5 vias and was not kept.
- The fill stage, the GDS stream and the final-database checks have run only on a trial
  database without detailed routes.
- Mutant survivors: sign-off's mutants check catches 28 of 30 and 20 of 20 (bars 26 and 14). The
  two left are not seen at the ports. Bit 0 of lane 2's rounding sum held at 1 changes no result,
  since `(v + 64) >>> 7` then differs only where `v + 65` is a multiple of 128, which needs an odd
  `v`, whose bit 0 is already 1 (all 17-bit values were enumerated). The inverted write clock of
  lane 3's statistics macro writes half a cycle early with the same address and data, and every
  read of that word at the next edge takes the forwarded sum, or is an AXI read that comes only
  once the window is done. The catch of subcarrier 1's missing copy request relies on one
  collision cycle of the frozen RTL's timing, so an RTL change may need the sweep moved.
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
| `make gds` | detailed routing, fill, DEF, netlist and the GDS stream |
| `make signoff` | every stage from a clean build to GDS, the own checks on the final database and the whole `signoff run` |
| `make check-clocks`, `make check-crossbar` | insertion delay and skew of both trees at SS and FF; the crossbar's register stages |
| `make check-floorplan`, `make check-vt` | utilization over the L, notch, pin sides, macro orientation and channels, layers and chains; SLVT share |
| `make power-sources` | feed points for the IR analysis from the power grid |
| `make ir-estimate` | static drop estimate on the placed database, until the block is routed |
| `make check-reset-x` | four-state Icarus reset check of the control outputs |
| `make check-scan` | shifts 200 bits through each of the eight chains of the placed netlist (Icarus, about 5 minutes) |
| `make picture` | the layout picture |

Runs are recorded in `runs/`.
