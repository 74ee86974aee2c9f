# Patuxent-DMP

`dmp` is the shaped-64QAM soft demapper and carrier loop of a coherent subcarrier hub receiver.
One instance takes two subcarriers (four symbol lanes) from the equalizer at 1 GBd, derotates
and demaps them, returns the decision error to the equalizer, and delivers 24 soft bits per cycle
to the FEC decoder through an interleaving crossbar and ping-pong buffers. It is one flat block in
ASAP7 at 1.0 GHz with nine SRAM macros on an L-shaped outline. The design is **signed off**:
the closing run r8 took it from an empty build folder in a clean clone beside the locked limits
to GDS, the project's own checks, a whole `signoff run` and `signoff run --release`, and both
verdicts read **SIGNOFF PASS**: 29 checks pass under the release bars, and 28 in `make signoff`,
whose record check writes `runs/signoff.csv` rather than compare it. Its stages up to detailed
routing ran at commit f9c94ba and the rest at commit f232331, which changed only the ECO stage
and what follows it (`runs/run-r8.rst`). That database is release 2.0. The flow at commit
dfdded7 recovers the hold buffers and setup that the clock tree cost (release 2.1): its run r13,
from an empty build folder in a clean clone beside the locked limits, reads **SIGNOFF PASS**
under `make signoff` (28 checks passed) and under `make release` (29), with setup +1.08 ps at SS, hold +4.5 ps at FF and 668
hold buffers over the whole flow (`runs/run-r13.rst`). Release 2.1's own targets for insertion,
skew, cell count and power are missed (below).

![Routed layout](doc/layout_routed.png)

The picture shows run r8's final database (M1 to M7, `make picture-routed`): the L and its notch, the column of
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

Figures are from run r8 (`runs/run-r8.rst`): a clean clone beside its locked limits, built from
an empty build folder to GDS, with `make signoff` and `make release` in the build folder, and its
`signoff run --release` and whole `signoff run` (`runs/signoff.csv`). The macros have
typical-only views, so every path through them is an estimate.

| target (specification) | measured (run r8) | status |
|---|---|---|
| core clock 1.0 GHz, setup at SS with OCV | WNS +2.2 ps in `func` at SS (sign-off, extracted parasitics, 5% OCV, locked uncertainty) | met |
| AXI clock 500 MHz | all `axi_clk` paths met | met |
| hold at SS and FF, 8 ps uncertainty | worst +3.6 ps at FF in both modes (sign-off); 4,197 hold buffers after the tree, 100 at global route, 21 and 16 in the two ECO passes | met |
| modes `func` and `shift` | both timed at SS, TT and FF; sdc, constrained, exceptions and corners pass | met |
| port budgets (equalizer, decoder, AXI) | in the SDCs, counted from the mean clock arrival; port registers of `clk` at most 39.0 ps from the mean at SS, 28.6 at TT, 24.8 at FF, against sign-off's 50 ps, after the ECO stage's trim | met |
| throughput 24 LLRs per cycle | 24 (`FIGURE llrs_per_cycle`, workload run); gatesim 24 of 24 on both netlists | met |
| carrier loop latency at most 12 cycles | 9 (`FIGURE loop_latency_cycles`, at the ports) | met |
| crossbar latency at most 3 cycles | 3 (`FIGURE crossbar_latency_cycles` on all 4,096 words of the RTL workload, `make check-crossbar-latency`), the RTL assertion, and 3 register stages in the final netlist | met |
| L outline, 1.6:1 box, 30% notch, 46% start | die 290.52 x 181.44 um (goal `die_area_um2` passes), notch from (145.26, 72.36); 49.9% of the L on the final database | met |
| pin edges, strap keep-out | floorplan check passes on the final database (nearest strap 0.895 um from an LLR pin on M6) | met |
| signals on M1 to M7 | routed on M2 to M7, 586.8 mm and 917,999 vias; no router marker after the second ECO pass; sign-off's routing (no violation, no short), drc and lvs pass | met |
| `axi_clk` trunk matched to `clk` (R10) | mean insertion -8.3 ps at SS and -11.4 ps at FF from `clk`'s, extracted, against the specification's 20 ps | met |
| clock slew 60 ps at TT | 47.8 ps at the worst register clock pin at TT (sign-off) | met |
| slew, capacitance, fanout | no pin over 320 ps at any corner in either mode (worst 287.9 ps at SS), capacitance at most 17.1 of 23.0 fF; neither Liberty nor the SDC limits fanout (sign-off) | met |
| SLVT at most 32% of cells | 16.8% of 87,177 cells | met |
| static IR drop 3% per rail | 1.57% (11.0 mV) on `VDD` and 1.58% (11.1 mV) on `VSS`, sign-off's ir at the chip's M8 feed points with the workload's power (125.5 mW) | met |
| full scan, eight chains | 1,576 or 1,577 flops on each `clk` chain, 109 on `axi_clk`; 200 bits shift through all eight on the final netlist | met |
| about 50,000 cells (estimate) | 77,571 synthesized, 72,296 without buffers; 87,459 placed | recorded |

## Release 2.1: clock tree and hold recovery (open)

The job's own targets, beside the locked limits, on the frozen RTL. The measured figures are run
r13's (the flow at commit dfdded7, `runs/run-r13.rst`) unless the table names another run or
trial (`runs/tree-and-hold-recovery.rst`).

| figure | release 2.0 (run r8) | target | measured | status |
|---|---|---|---|---|
| hold buffers over the whole flow | 4,334 | at most 1,500 | 46 and 1 in shift at the tree, 116 and 9 at global route, 484 and 12 in the two ECO passes, 668 in all | met |
| placed cells | 87,459 | at most 84,500 | 84,864 cells in the final database's Vt count, 85,146 placed (sign-off) | missed |
| `clk` mean insertion at SS, extracted | 368.3 ps | at most 300 ps | 372.9 ps at SS and 229.1 ps at FF on the final database (`make check-clocks`); 392.5 ps at SS on placement estimates; best 398.1 ps on global route estimates (trial k10) | missed, pending |
| `clk` skew at SS, extracted | 131.1 ps | at most 100 ps | 154.1 ps at SS and 116.6 ps at FF on the final database (`make check-clocks`); 177.3 ps on global route estimates (trial k8) | missed, pending |
| clock network power | 11.8 mW | at most 10.0 mW | 12.1 mW (sign-off's `clock_power_mw`) | missed |
| power on the workload | 125.5 mW | at most 123.0 mW | 126.0 mW, 84.2 mW of it in the macros | missed |
| setup WNS at global route | -5.7 ps | 0 or better | -9.29 ps on its own estimates, on the input path from `rst_n` into the first subcarrier's phasor table; +3.16 ps on run r8's placement (trial k12); an earlier launch, timing-driven placement and a 20 ps margin at the tree gave -9.65, -14.52 and -16.08 ps (trials k13, k15, k16) | missed, pending |
| sign-off setup at SS and hold at FF | +2.2 ps, +3.6 ps | at least these | setup +1.08 ps at SS, hold +4.5 ps at FF (sign-off) | hold met, setup missed |
| router markers at the end of each routing stage | 819 after the first ECO pass | none, or the stage fails | the stage fails on a marker (`flow/route_markers.tcl`, `make check-route-markers-case`, and run r8's first pass seen failing); run r11's first ECO pass failed on 1,536 markers left by its retry after DRT-1231, whose wire end the split-end scan missed; with the scan mended (commit 6e88001), run r13's detailed routing and both ECO passes left no marker and did not stop | met |
| one run, one commit | two processes, two commits | one process at one commit | every stage of run r13 ran with the inputs of commit dfdded7 (its stamps match that commit), but not in one `make` process (`runs/run-r13.rst`, Stamps) | open |

The cell count was taken at the first synthesis: 76,833 cells at four lanes and 37,823 at two.
Two lanes come nearer the estimate but carry only 12 LLRs per cycle and five macros, against the
specification's 24 LLRs per cycle and nine macros, so the lane parameter stays at 4. The
specification sets no limit on clock skew or insertion delay; `make check-clocks` reports them
(run r8, extracted: `clk` 368.3 ps mean insertion and 131.1 ps skew at SS, 225.2 ps and 77.9 ps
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
  monitor of `make check-crossbar-latency`. On run r8's sign-off, bench (16 of 16),
  coverage, mutants, gatesim (24 of 24), equiv, rtl, structure and crossings pass.
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS
  (`flow/`, `Makefile`): the stated outline, scan swap and stitching by location, the power grid,
  the clock tree stage (port repeaters, slew repair, group balance, SRAM taps, the `axi_clk`
  trunk), the chains ordered again by the tree, setup skew on the leaves, repair at SS and FF in
  both modes, global routing with repair, detailed routing, the
  ECO stage on extracted wires in two passes, each in a session of its own and each from the
  extraction of the database that it starts from (trunk resize, port-register trim to the mean
  clock arrival, useful skew, clock drivers, slew repair, setup and hold repair in both modes,
  reroute of the changed nets and of nets with a wire end on a window's edge in a pin, with a
  retry on pins without access), the stop on router markers, fill, DEF, netlist, the GDS stream, the
  hand-off views (`make handoff`) and `make signoff`.
- The project's own checks, each seen to fail on a bad input: floorplan with the strap keep-out,
  SLVT share, four-state reset, scan flush, clock insertion, skew and the `axi_clk` offset
  (`make check-clocks`), the crossbar's register stages on the netlist and its latency on RTL.
  All passed on run r8's final database.
- Port skew: the ECO stage moves late port registers' clock cells up the tree on the extracted
  wires (run r8: 55 registers beyond 40 ps before, worst 39.0 ps after at SS; sign-off passes at
  every corner).
- One tie cell for each constant load (placement stage): run r5's 1.58 ns tie slew is gone.
- Electrical: run r6's 104 pins over the slew limit (scan enables of clock gates that the tree
  stage's slew repair copied, and long nets from the crossbar's slot flops) are mended by the ECO
  stage's slew repair; the four that run r7's single pass left, on nets that it had changed, are
  mended by the second pass. Run r8: no pin over at any corner.
- Hold: the scan path to the demapper's `difference_s7[19]` that one pass left 16.1 ps short at
  FF (runs r7 and r8) is mended by the second pass, on the first pass's extracted wires. Run r8:
  +3.6 ps at FF, +9.7 ps at TT, +14.7 ps at SS.
- Sign-off: run r8, SIGNOFF PASS under `signoff run` and `signoff run --release`, with no router
  marker left after the second ECO pass.
- The closing run in one detached process, from a clean clone beside the locked limits to both
  verdicts (run r6). Run r8 went in two processes in one clone: see Open.
- The integration notes (`doc/integration.rst`): their figure tables are written from one build
  folder by `make pin-table RUN=...` and `make notes-tables RUN=...`, and name their run; they
  now give run r8's figures, the released database's.
- Hold buffers at their cause (commit 7762296): the tree stage orders each scan chain again by
  the clock net at its flops (steps between leaves from about 1,050 to about 230 a chain), and
  hold is repaired to the locked uncertainty with no margin of its own. The tree stage writes a
  split of the endpoints short of hold by pin, unit and skew before each repair. Release 2.0's
  split: 4,620 endpoints under its 10 ps margin, 3,262 of them scan inputs crossing leaves
  (`runs/tree-and-hold-recovery.rst`). Run r9: 277 hold buffers after the tree and 126 at global
  route, against run r8's 4,195 and 100.
- The clock slew repair's copy of a port-driven root buffer stays beside it (commit b6597ec):
  run r10's copy, placed at its far sinks 100 um from the port, put 84 ps of port wire in front
  of half the tree and raised the mean after the balance from 389 to 439 ps at SS on placement
  estimates (`runs/tree-and-hold-recovery.rst`, trial k14).
- The router's stops on a routed database (DRT-1231): a wire end that the first session saved on
  a routing window's edge inside a pin. The ECO stage routes such nets again in whole
  (`flow/route_split_ends.tcl`, `runs/route-split-ends.rst`); run r9's first ECO pass routed five
  of them again and did not stop. Every routing stage now stops on a router marker. Run r11's
  first ECO pass stopped on one that the scan missed (a piece shorter than its width), and the
  scan now reads both ends of every piece along both axes (commit 6e88001): probe x9 ran that
  pass again with no stop and no marker.

Open:

- Release 2.1 (above): run r13 of the flow at commit dfdded7 reads **SIGNOFF PASS** under `make
  signoff`, and every figure that the specification bounds is met; the job's own targets for
  mean insertion, skew, cell count, clock power and workload power are missed, as is setup at
  global route, and setup at sign-off (+1.08 ps) is below release 2.0's +2.2 ps. The ECO stage
  as run:
  - Hold is repaired on each pass's own extraction, `repair_design` runs only where the
    extracted wires miss a slew or capacitance limit, and the second pass can end with one
    mending round of hold and clock slew on its new extraction (not needed in run r13). An edited
    net is still timed on its extraction from before the edit until the next extraction.
  - Clock slew is read at TT on the flops' clock pins as well as at SS, in a session of its own
    (`flow/clock_slew_tt.tcl`); a net whose driver is at the largest size gets a copy of it, or,
    with one sink, the driver halfway to it.
  - The second pass leaves setup to the flop flavours (`flow/eco_flavour.tcl`): its setup repair
    stopped on RSZ-0074 twice in run r13, with and without buffering, on nets whose global route
    reaches fewer pins than the net has. A hold repair that stops on RSZ-0074 is logged and the
    pass goes on; such a stop would leave hold to the mending round.
  - The flop flavour gives a scan flop the SLVT twin of its master only where it ends a setup
    miss; run r13 swapped two, and a swap that worsens hold is taken back.
- Setup at global route: trial k11's -34.5 ps on the input paths from `rst_n` and
  `eq_sym_valid` was the SDC's reference register for the port budgets, chosen when global route
  read the SDC with no parasitics loaded, 51 ps after the mean. The tree and global route stages
  now read the SDC again on each new estimate (commit c082cb6); trial k12, on run r8's placement,
  ends global route at +3.16 ps. On the placement of the current flow (trial k14, commit b6597ec)
  global route ends at -12.53 ps on the input path from `rst_n` into the second subcarrier's
  loop: the gate that joins `rst_n` and `eq_sym_valid` sits 55 um east of both the port and the
  loop, and the path runs 405 ps from the port to the register, for the ECO stage to close. In
  run r13 global route ends at -9.29 ps on the input path from `rst_n` into the first
  subcarrier's phasor table, the ECO passes left -1.3 ps on their own extraction, and the flop
  flavours end it at +1.4 ps (sign-off +1.08 ps at SS).
- Insertion and skew targets of release 2.1 (`signoff/pending`): twenty settings of the tree
  builder leave the mean insertion at 385 to 390 ps on placement estimates; reaching 300 ps needs
  a tree that the project builds itself below the clock gates, which was not tried.
- Run r8 is not one process at one commit: its first part (synthesis to detailed routing) ran
  at commit f9c94ba, and the clone was then brought to commit f232331, whose changes (the ECO
  stage in two passes, the fill stage's input and the `Makefile`) touch no input of those stages,
  as their stamps showed before the second part ran. A build of commit f232331 in one process
  from an empty folder has not been run.
- The retry after a router stop in the same session is kept; if it leaves markers, the stage now
  stops.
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
- Setup and hold margins of release 2.0 are small: +2.2 ps of setup at SS and +3.6 ps of hold
  at FF.

## Releases

Release 2.1 has not been made. Run r13 (the flow at commit dfdded7, `runs/run-r13.rst`) reads
**SIGNOFF PASS** under `make signoff`, and `make release` on its database reads **SIGNOFF PASS**, 29
checks passed. Its own targets for insertion, skew, cells
and power are missed (above), and the integration notes still give release 2.0's figures.

Release 2.0 is run r8's database (`runs/run-r8.rst`), built from the flow of commit f232331 (the
repository at commit 6670ac0): `signoff run signoff/dmp.toml --release` on it reads **SIGNOFF
PASS**, 29 checks passed and five not applicable (frozen, antenna, rebuilt, levels, faults), with
`signoff/pending` empty at the time. `make signoff` built its hand-off views (`make handoff`) in
the run's build folder; they are not committed, and the integration notes give its figures.

Release 1.0 is commit 8add63f's sign-off of run r5's database (`runs/closing-run.rst`), which
read **SIGNOFF FAIL** under the release bars (port skew of `clk` at SS, worst 52.6 ps, and 113
pins over the slew limit behind one tie cell) and was released for integration as not signed
off.

## Use

Tools: OpenROAD, Yosys with read_slang, Verilator, Icarus, Python 3 with pytest, and the sign-off
command `signoff`, which the project needs and does not contain. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the router marker check's case, `signoff` on the bench, coverage and mutants, the flow through global placement, signoff's early checks on it, placement and the floorplan and Vt checks |
| `make place` | synthesis through detailed placement in `build/dmp/`, restarting from the stage whose inputs' content changed |
| `make global_route` | the clock tree and global routing after placement |
| `make gds` | detailed routing, the two ECO passes, fill, DEF, netlist and the GDS stream |
| `make signoff` | every stage from a clean build to GDS, the own checks on the final database, the whole `signoff run` and the hand-off views |
| `make release` | `signoff run --release` on the final database, with the release bars |
| `make check-clocks`, `make check-crossbar` | insertion delay, skew and the `axi_clk` offset of both trees at SS and FF; the crossbar's register stages, and its latency on every word of the RTL workload run (`make check-crossbar-latency`) |
| `make check-floorplan`, `make check-vt` | utilization over the L, notch, pin sides, pins on their tracks, strap keep-out, macro orientation and channels, layers and chains; SLVT share |
| `make power-sources` | feed points for the IR analysis from the power grid |
| `make handoff` | the chip's views of the final database (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) in `build/dmp/handoff/`, each read back; `make signoff` runs it last |
| `make pin-table RUN=...`, `make notes-tables RUN=...` | the pin tables and the figure tables of the integration notes from one build folder's final database, hand-off views and release sign-off |
| `make check-route-markers-case` | the routing stages' marker check on a report with markers, a missing one and an empty one |
| `make ir-estimate` | static drop estimate on the placed database (sign-off's ir needs routed wires) |
| `make check-reset-x` | four-state Icarus reset check of the control outputs |
| `make check-scan` | shifts 200 bits through each of the eight chains of the placed netlist (Icarus, about 5 minutes) |
| `make picture`, `make picture-routed` | the placed and the routed layout pictures |

Runs are recorded in `runs/`.
