# Patuxent-DMP

`dmp` is the shaped-64QAM soft demapper and carrier loop of a coherent subcarrier hub receiver.
One instance takes two subcarriers (four symbol lanes) from the equalizer at 1 GBd, derotates
and demaps them, returns the decision error to the equalizer, and delivers 24 soft bits per cycle
to the FEC decoder through an interleaving crossbar and ping-pong buffers. It is one flat block in
ASAP7 at 1.0 GHz with nine SRAM macros on an L-shaped outline. The design is **not signed off**.
The closing run r6 took it from a clean clone to GDS, the hand-off views and a whole `signoff
run`, whose verdict is SIGNOFF FAIL: 27 checks pass, port skew, clock slew, setup, hold, routing,
DRC, LVS and IR drop among them, and one fails, electrical, with 104 pins over the 320 ps slew
limit at SS (5 at TT and FF). The ECO stage has since been given an electrical repair. Run r7
rebuilt the database from the ECO stage on, with every earlier stage of run r6 kept by its stamps,
and its release sign-off also reads SIGNOFF FAIL: 4 pins over the slew limit at SS (none at TT or
FF) and one scan path 16.4 ps short of hold at FF (`runs/run-r6.rst`).

![Routed layout](doc/layout_routed.png)

The picture shows run r6's final database (M1 to M7, `make picture-routed`): the L and its notch, the column of
statistics macros, LLR banks 0 and 1 along the notch and banks 2 and 3 and the profile macro in
the arm. `doc/layout_placed.png` shows the placed design of run p5.

## RTL freeze

The RTL is frozen at commit 8c72190, whose `rtl/` equals that of 80c1308. Synthesis gives 77,571
cells, 72,298 without buffers, with 11,145 flops and nine macros. The outline was fixed at the
freeze and is stated in the floorplan script: a die of 290.52 x 181.44 um (52,712 um2, the locked
goal) with the notch from (145.26, 72.36) to the northeast corner. The scan-swapped netlist and
the macros start placement at 46.0% of the L. From here on an RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures are from run r6 (`runs/run-r6.rst`): a clean clone of commit ba86097 beside its locked
limits, built from synthesis to GDS in one detached process with `make signoff` and `make release`
in the build folder, and its whole `signoff run` (`runs/signoff.csv`). The macros have
typical-only views, so every path through them is an estimate.

| target (specification) | measured (run r6) | status |
|---|---|---|
| core clock 1.0 GHz, setup at SS with OCV | WNS +2.0 ps in `func` at SS (sign-off, extracted parasitics, 5% OCV, locked uncertainty) | met |
| AXI clock 500 MHz | all `axi_clk` paths met | met |
| hold at SS and FF, 8 ps uncertainty | worst +3.8 ps (sign-off); 4,195 hold buffers after the tree, 100 at global route, 17 in the ECO | met |
| modes `func` and `shift` | both timed at SS, TT and FF; sdc, constrained, exceptions and corners pass | met |
| port budgets (equalizer, decoder, AXI) | in the SDCs, counted from the mean clock arrival; port registers of `clk` at most 37.4 ps from the mean at SS, 29.3 at TT, 27.1 at FF, against sign-off's 50 ps, after the ECO stage's trim | met |
| throughput 24 LLRs per cycle | 24 (`FIGURE llrs_per_cycle`, workload run); gatesim 24 of 24 on both netlists | met |
| carrier loop latency at most 12 cycles | 9 (`FIGURE loop_latency_cycles`, at the ports) | met |
| crossbar latency at most 3 cycles | 3 (`FIGURE crossbar_latency_cycles` on all 4,096 words of the RTL workload, `make check-crossbar-latency`), the RTL assertion, and 3 register stages in the final netlist | met |
| L outline, 1.6:1 box, 30% notch, 46% start | die 290.52 x 181.44 um (goal `die_area_um2` passes), notch from (145.26, 72.36); 49.9% of the L on the final database | met |
| pin edges, strap keep-out | floorplan check passes on the final database (nearest strap 0.895 um from an LLR pin on M6) | met |
| signals on M1 to M7 | routed on M2 to M7, 586.2 mm and 913,652 vias; sign-off's routing (no violation, no short), drc and lvs pass; the router left 1,622 markers of the clock nets' double-spacing rule against the rails after its ECO retries | met, with the markers listed as a weakness |
| `axi_clk` trunk matched to `clk` (R10) | mean insertion -7.8 ps at SS and -11.2 ps at FF from `clk`'s, extracted, against the specification's 20 ps | met |
| clock slew 60 ps at TT | 47.6 ps at the worst register clock pin at TT (sign-off) | met |
| slew, capacitance, fanout | 104 pins over 320 ps at SS and 5 at TT and FF: scan enables of copied clock gates (up to 526 ps) and long nets from the crossbar's slot flops; the tie cells' slew of run r5 is gone | open: run r7's ECO repair left 4 pins at SS, none at TT or FF |
| SLVT at most 32% of cells | 16.8% of 86,961 cells | met |
| static IR drop 3% per rail | 1.57% (11.0 mV) on `VDD` and 1.58% (11.1 mV) on `VSS`, sign-off's ir at the chip's M8 feed points with the workload's power (125.5 mW) | met |
| full scan, eight chains | 1,576 or 1,577 flops on each `clk` chain, 109 on `axi_clk`; 200 bits shift through all eight on the final netlist | met |
| about 50,000 cells (estimate) | 77,571 synthesized, 72,296 without buffers; 87,243 placed | recorded |

The cell count was taken at the first synthesis: 76,833 cells at four lanes and 37,823 at two.
Two lanes come nearer the estimate but carry only 12 LLRs per cycle and five macros, against the
specification's 24 LLRs per cycle and nine macros, so the lane parameter stays at 4. The
specification sets no limit on clock skew or insertion delay; `make check-clocks` reports them
(run r6, extracted: `clk` 367.8 ps mean insertion and 132.2 ps skew at SS, 224.9 ps and 78.4 ps
at FF).

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table (`doc/`), with the clock
  trees designed in the specification's clocking section.
- The bit-exact reference model (`model/`) and the vectors that its generator writes
  (`tests/cases/`).
- The whole RTL at four lanes (`rtl/`), with macro wrappers and the project's macro models
  (`tb/macros/`), frozen at commit 8c72190.
- The self-checking bench (`tb/dmp_tb.sv`): twelve runs, all passing, and the crossbar latency
  monitor of `make check-crossbar-latency`. On run r6's sign-off, bench (16 of 16),
  coverage, mutants, gatesim (24 of 24), equiv, rtl, structure and crossings pass.
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS
  (`flow/`, `Makefile`): the stated outline, scan swap and stitching by location, the power grid,
  the clock tree stage (port repeaters, slew repair, group balance, SRAM taps, the `axi_clk`
  trunk), repair at SS and FF in both modes, global routing with repair, detailed routing, the
  ECO stage on extracted wires (trunk resize, port-register trim to the mean clock arrival,
  useful skew, clock drivers, slew repair, setup and hold repair, reroute with a retry on pins
  without access), fill, DEF, netlist, the GDS stream, the
  hand-off views (`make handoff`) and `make signoff`.
- The project's own checks, each seen to fail on a bad input: floorplan with the strap keep-out,
  SLVT share, four-state reset, scan flush, clock insertion, skew and the `axi_clk` offset
  (`make check-clocks`), the crossbar's register stages on the netlist and its latency on RTL.
  All passed on run r6's final database.
- Port skew: the ECO stage moves late port registers' clock cells up the tree on the extracted
  wires (run r6: 55 registers beyond 40 ps before, worst 37.4 ps after at SS; sign-off passes at
  every corner).
- One tie cell for each constant load (placement stage): run r5's 1.58 ns tie slew is gone.
- The closing run in one detached process, from a clean clone beside the locked limits to both
  verdicts (run r6).
- The integration notes (`doc/integration.rst`) with run r5's figures.

Open:

- Electrical: run r6's sign-off found 104 pins over the 320 ps slew limit at SS and 5 at TT and
  FF (scan enables of the clock gates that the tree stage's slew repair copied, up to 526 ps,
  and long nets from the crossbar's slot flops). The ECO stage now repairs slew on the extracted
  wires (commit 1bafefb). Run r7, from the ECO stage on run r6's routed database, left 4 pins
  over at SS (up to 340 ps) and none at TT or FF: the repair buffers only nets already over the
  limit, and four others rose on the new wires.
- Hold in run r7: one scan path (`u_profile...constants[296]` to the demapper's
  `difference_s7[19]` scan input) misses by 16.4 ps at FF in both modes, because the ECO stage
  repairs hold before the nets that it buffered have wires; it needs a round on the new wires.
- The ECO stage's router stopped twice in run r6 on pins without an access point and started
  again in the same session; the third attempt ended with 1,622 markers of the clock nets'
  double-spacing rule against the rails, which grew with each attempt. Sign-off's routing check
  holds those nets to the LEF's spacing and passes, but the retry should start in a new session
  from the database saved before routing.
- The abstract (`make handoff`) obstructs M1 to M7 over the L and a 0.1 um strip along the
  notch's inner edges, and leaves the rest of the notch free. Obstructions over the whole notch
  would close the 131 LLR pins, which face it, to the chip (`doc/integration.rst`, Notch).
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
- The setup paths that were near zero in run r3 (the phasor table's `rising` registers) are
  still the worst at global route in run r6 (-5.7 ps at SS): their launch register sits behind
  four of the tree's balance delay buffers and a clock gate, 128 ps after the capture clock. The
  ECO stage's useful skew and repair closed them (+2.0 ps at sign-off); the tree stage does not
  yet weigh setup when it balances.

## Release 1.0

Run r6's `signoff run --release` reads SIGNOFF FAIL on the electrical row alone (28 checks pass),
so release 1.0 below still stands as the block's release, not signed off.

Release 1.0 is commit 8add63f's sign-off of run r5's database (`runs/closing-run.rst`).
`signoff run signoff/dmp.toml --release` on it reads **SIGNOFF FAIL**: 27 checks pass, and the
two open rows of `signoff/pending` fail under the release bars, as they must:

- clocks: port skew of `clk` at SS, 32 of 490 port registers over 50 ps, worst 52.6 ps;
- electrical: 113 pins over 320 ps at SS, up to 1.58 ns, on the constant outputs' buffers behind
  one tie cell.

The block is therefore released for integration as not signed off. The hand-off views
(`make handoff`) were built from that database and each was read back; the integration notes
give its figures.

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
