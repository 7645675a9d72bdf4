# Auger-VPI

Auger-VPI is the vector port interface of one tile of a 16-tile stream-dataflow
accelerator, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). It feeds
the tile's compute fabric from the scratchpad banks of four partitions, from the
tile's L2 slice over AXI4, and from the fabric's own output ports through a
recurrence engine. Software queues affine 2-D stream descriptors through a
250 MHz register port. The layout is an L-shaped top (`vpi_top`) that wraps the
fabric's corner and holds four instances of one partition, hardened twice
(`vpi_partition_north` for the south arm, `vpi_partition_east` for the west arm),
with 14 SRAM macros and scan shift staggered over four phases.

<img src="doc/images/vpi_top_layout.png" width="360" alt="vpi_top routed: the L with the bend logic at the south-west corner">

The picture shows `vpi_top` after routing in the release run (commit `d1ca842`),
with the four partitions as abstracts and the top's logic and six macros at the
bend. It is `build/vpi_top/final.png` (`flow/vpi_top/picture.tcl`), scaled to
720 pixels wide.

## Release 1.0

Release 1.0 is commit `d1ca842`. One `make signoff` from a fresh clone of that
commit, with `build/` linked to an empty folder, rebuilt every level to GDS,
collected the hand-off views and ran the sign-off command on every level and
the project's own checks in 138 minutes (`runs/release_1.rst`). Every level gives
SIGNOFF PASS in that run, and again under `signoff run --release`. The
layouts are byte for byte those of the closure runs (the partitions of
`7fc4b04` and the top's run r18), apart from the GDS time stamps.

The block is not signed off as a whole, because flat timing across the
hierarchy, one of the project's own checks, misses hold in the scan modes
(see below). The release notes are in `doc/release_notes.rst`.

## Targets and results

Every figure below comes from the release run at commit `d1ca842`: sign-off's
whole run of each level (marked "sign-off") and the project's own checks
(`tools/netlist.mk`, `tools/flat.mk`, `scripts/`). Setup is timed at SS with
maximum RC, hold at FF with minimum RC, with 5% OCV and 25 ps (setup) and 8 ps
(hold) of uncertainty. Figures that rest on the macros' typical-only views are
estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +26.8 / +29.9 ps (sign-off) | met, 0 ps at the lockup latches, which borrow time (sign-off); flat timing -0.2 ps on a path that sign-off meets |
| Hold, all modes, SS and FF | no negative slack | +16.3 / +15.5 ps (sign-off) | +0.7 ps (sign-off); flat timing met in func, -37.9 ps in capture at SS |
| Shift and capture modes | setup and hold met | met in both (sign-off) | met on the top's own paths only (sign-off): the partition views carry no scan clock arcs, so no path that starts or ends in a partition is timed by sign-off in these modes; flat timing, the only analysis of those paths, misses hold, see below |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 435 ps, bend ports 500 ps) | met (sign-off) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met at every corner (sign-off) |
| SLVT share | at most 32% | 2.0% / 1.6% of the final netlists | 12.3% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | VDD 0.13% / 0.37%, VSS 0.13% / 0.31% (sign-off) | VDD 0.95%, VSS 1.25% (sign-off, 90.6 mW) |
| Static IR drop, shift workload | same | VDD 0.12% / 0.14%, VSS 0.12% / 0.12% (sign-off, shift configuration) | VDD 0.90%, VSS 0.80% (82.6 mW) (sign-off, shift configuration) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 995.4 ps at SS, 1,122.3 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the core; a margin of two rows keeps the 119.88 x 118.80 um die | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 25,507 synthesized, 35,159 / 35,155 placed | 40,732 synthesized, 71,785 placed; 212,413 for the block |
| Netlist shift through every chain | passes | 8 chains of 1,320 or 1,321 flops pass | 11 chains of 1,316 flops pass |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist |
| Unknown control outputs after reset | none (four-state run) | none in 619 cycles | none in 893 cycles |
| Floorplan and scan targets | utilization, keep-outs, pin sides, orientation, chains, layers | 9 of 9 pass | 6 of 6 pass (utilization n/a) |
| Mutants caught | 85% | 93% (28 of 30) each (sign-off) | 93% (28 of 30), control 85% (17 of 20) (sign-off) |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`, every row filled from a named run),
  the integration notes (`doc/integration.rst`, figures from the release run) and
  the release notes (`doc/release_notes.rst`).
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`.
- The self-checking testbench (`tb/`): all twelve runs pass, each rate check fails
  the run on a miss, coverage is over 90% of lines and branches and runs in CI with
  the mutants, and BIST is shown to flag a faulty macro.
- The Python reference model and its cases (`model/`, `tests/cases/`), and two Murphi
  models run by `make model` outside CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, grid, scan, placement,
  clock tree, routing, ECO, GDS and views for every level (`flow/`), and the
  hand-off views (`make handoff`: GDS, netlist, SPEF per corner, SDC per mode, LEF
  and Liberty per corner of every level, the top's clock arrival and view check).
  The top's LEF abstract carries the L on the OVERLAP layer, with obstructions
  and pins over the L alone.
- Sign-off: SIGNOFF PASS on both partitions (29 checks each) and on the top
  (30 checks) in the release run, and under `--release` on every level.
- The project's own checks in the release run: netlist shift, BIST and four-state runs, SLVT share, floorplan and scan targets, shift windows and the cell census pass; flat timing fails (below).

Open (each stands in `tb/pending` with its figure and reason):

- Flat timing across the hierarchy (the project's own check) fails in the
  release run: it meets func hold, misses func setup by 0.2 ps on a path that
  sign-off meets, and misses scan-mode hold by up to 37.9 ps (capture, SS) at
  u_partition3's fabric outputs, 18.7 ps at the AXI4 outputs in capture at FF
  and 6.1 ps at u_partition1's fabric inputs. The trim step took off
  u_partition3's three shift trims and left its shift clock 12.7 ps early at
  SS and 24.9 ps late at FF, so no trim suits both corners. Five rounds are
  recorded. The block is therefore not signed off as a whole.
- The block has 212,413 placed cells against the planned 120,000.
- The top's placement alone misses 889 ps on one path; the routed top meets it.
- The top's sign-off in shift and capture times the top's own paths only.
  The partitions' timing views are written from the functional constraints
  and carry no arcs of the scan clocks, so every path that starts or ends in a
  partition is left untimed by sign-off in those modes and is timed by flat
  timing alone. Release 1.1 writes the views with the scan arcs.
- Known weakness: the banks' clock and enables still toggle in shift, which
  makes the shift-workload power pessimistic.
- Known weakness: mutants 11 and 12 of each partition (a BIST address bit and
  the LFSR's zero-seed guard) survive the bench; the bar of 85% is met with 28
  of 30.

## Building and testing

The test command is `make ci` (called by `.ci/run`), which runs the sign-off
command's lock, design, bench, coverage and mutant checks on every level, the unit
tests, the flow through global placement of `vpi_partition_north` with its
equivalence check, the early constraint checks of every level and the floorplan
check. `make final-vpi_top` builds the partitions and the top to GDS, `make handoff`
collects the hand-off views (GDS, netlist, SPEF at SS, TT and FF, the SDC of
each mode, the LEF and Liberty of every level, and the top's clock arrival and
view check), and
`make signoff` rebuilds every level from a clean checkout (the partitions side
by side), runs the sign-off command's whole run on each level, the shift-workload
power and IR runs and the project's own checks (`tools/netlist.mk`,
`tools/flat.mk`, the floorplan check and the census), and lists each step's
verdict and minutes in `build/signoff-run/summary.txt`. `make signoff-release`
then runs `signoff run --release` on every level.

The project needs the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`, which
also gives their versions and the step each one runs. Make `build/` a link to a
folder outside the checkout if the checkout's disk is small.
