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

## Release 1.0 and the work on release 1.1

Release 1.0 is commit `d1ca842`, and it stays buildable from that commit.
One `make signoff` from a fresh clone of it, with `build/` linked to an
empty folder, rebuilt every level to GDS, collected the hand-off views and
ran the sign-off command on every level and the project's own checks in 138
minutes (`runs/release_1.rst`). Every level gives SIGNOFF PASS in that run,
and again under `signoff run --release`. The block is not signed off as a
whole, because flat timing across the hierarchy, one of the project's own
checks, misses hold in the scan modes by up to 37.9 ps. The release notes
are in `doc/release_notes.rst`.

Release 1.1 gives every mode one clock path (specification, section 3.4):
one root mux of clk_core and clk_test at the bend, eight phase gates behind
it (and the register port's own phase-3 gate on clk_test), one clock pin on
the partition, and one SLVT buffer family for every
tree, trunk and string. Its layouts are built and its closure is recorded in
`runs/release_1_1_closure.rst`, but release 1.1 is not marked: no
`make signoff` from a clean checkout and no `--release` run have been made
on it, and the top's whole sign-off run ends OPEN on one item. The table below
gives its figures against release 1.0's. The release 1.1 column comes from
the closure layouts (commit `1af7b7b`), with the sign-off command's whole
run of every level and the project's own checks on them.

| Figure | Release 1.0 (`d1ca842`) | Release 1.1 closure (`1af7b7b`) |
|---|---|---|
| Mean arrival at the top's registers at SS, func | 688.7 ps | 556.9 ps (aim at most 560) |
| Same, capture / shift phases | 793.3 ps / 785.9 to 800.5 ps | 539.7 ps / 531.1 to 548.3 ps |
| Mean arrival at FF, func / capture | 400.7 / 455.5 ps | 370.8 / 357.8 ps |
| Partition tree midpoint at SS, north / east | 399.6 / 398.9 ps | 224.2 / 219.2 ps (aim at most 300) |
| Partition sign-off, setup / hold, north | +26.8 / +16.3 ps, SIGNOFF PASS | +33.5 / +20.1 ps, SIGNOFF PASS |
| Partition sign-off, setup / hold, east | +29.9 / +15.5 ps, SIGNOFF PASS | +40.7 / +20.1 ps, SIGNOFF PASS |
| Top sign-off | SIGNOFF PASS, setup 0 ps (lockup latches), hold +0.7 ps | SIGNOFF OPEN, 28 checks pass, electrical open (slew at two partition pins); setup 0 ps (lockup latches), hold +2.2 ps |
| Top IR drop, func workload / power | 1.25% / 90.6 mW | 1.31% / 90.8 mW (sign-off) |
| Flat timing, worst hold (scan modes) | -37.9 ps (capture, SS) | +2.5 ps (shift, FF) |
| Flat timing, worst setup | -0.2 ps (func, SS) | 0.0 ps (lockup latches, which borrow) |
| Flat timing verdict | FAIL | PASS |
| Shift windows of adjacent groups, SS / FF | 995.4 / 1,122.3 ps | 1,093.7 / 1,160.7 ps |
| Hold buffers, north / east / top | 4,045 / 4,395 / 6,335 | 2,731 / 2,885 / 5,602 |
| Placed cells, block | 212,413 | 199,934 |
| SLVT share, north / east / top | 2.0 / 1.6 / 12.3% | 2.4 / 2.2 / 10.7% |

## Targets and results of release 1.0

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

- The specification (`doc/specification.rst`, with the clock structure of
  release 1.1 in section 3.4), the interface (`doc/interface.rst`), the review
  table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`)
  and the release notes of release 1.0 (`doc/release_notes.rst`).
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. Release 1.1's RTL gives the partition one clock pin, `clk`, and
  the top one root mux with nine phase gates.
- The self-checking testbench (`tb/`, equal to the locked one): all twelve runs
  pass, each rate check fails the run on a miss, coverage is over 90% of lines
  and branches and runs in CI with the mutants, and BIST is shown to flag a
  faulty macro.
- The Python reference model and its cases (`model/`, `tests/cases/`), and two Murphi
  models run by `make model` outside CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, grid, scan, placement,
  clock tree, routing, ECO, GDS and views for every level (`flow/`), and the
  hand-off views (`make handoff`). The partitions' views and the top's view are
  written with the mode inputs free, so they carry the scan clocks' arcs, and
  the view checks fail a view without them.
- Release 1.0: SIGNOFF PASS on every level in the release run and under
  `--release` (`runs/release_1.rst`).
- Release 1.1 closure layouts (commit `1af7b7b`): SIGNOFF PASS on both
  partitions; flat timing passes in every mode at SS and FF, and so do the
  shift windows, netlist shift, BIST and four-state runs, SLVT share,
  floorplan and scan targets and the census (`runs/release_1_1_closure.rst`).

Open (each stands in `tb/pending` with its figure and reason):

- Release 1.1 is not marked: no `make signoff` from a clean checkout and no
  `--release` run has been made on its layouts, and the shift-workload power
  and IR runs were not repeated on them.
- The top gives SIGNOFF OPEN in its whole run on the closure layouts: every
  check but electrical passes, setup and hold included in every mode and
  corner.
- Two partition pins exceed the slew limit of the partition views at the
  top (u_partition3/test_mode, 332 ps against 228 ps at SS, and
  u_partition1/bist_seed[6]). Repeaters before all far partition inputs cost
  up to 30 ps of setup and were taken out again.
- Flat timing is held to sign-off within 1 ps on the top's own paths by a
  step that fails on release 1.0's layouts: sign-off reads an output's hold
  budget from the reference register's early arrival (a `tool:` row), and
  three smaller differences of the project's own remain. The step was not
  run on release 1.1's layouts.
- The block has 199,934 placed cells against the planned 120,000.
- The top's placement alone misses 889 ps on one path; the routed top meets it.
- Known weakness: the banks' clock and enables still toggle in shift, which
  makes the shift-workload power pessimistic.
- Known weakness: mutants 11 and 12 of each partition (a BIST address bit and
  the LFSR's zero-seed guard) survive the bench; the bar of 85% is met with 28
  of 30. The testbench is locked for release 1.1.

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
