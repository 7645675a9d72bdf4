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

<img src="doc/images/vpi_top_layout.png" width="360" alt="vpi_top placed: the L with the bend logic at the south-west corner">

The picture shows `vpi_top` after detailed placement, with the four partitions as
abstracts and the top's logic and six macros at the bend.

## Targets and results

The figures below come from commit `da374d9` (RTL frozen there, see below): the
partitions' whole sign-off runs of that commit, both SIGNOFF PASS, where they are
marked "sign-off", and otherwise the run named in the table of runs
(`runs/README.rst`). Setup is
timed at SS with maximum RC, hold at FF with minimum RC, with 5% OCV and 25 ps
(setup) and 8 ps (hold) of uncertainty. Figures that rest on the macros'
typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +28.7 / +45.2 ps (sign-off) | not met: -215.7 ps after the clock tree, not routed |
| Hold, all modes, SS and FF | no negative slack | +10.9 / +10.3 ps (sign-off) | -119.0 ps after the clock tree |
| Shift and capture modes | setup and hold met | met in both (sign-off) | not timed |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 400 ps, bend ports 500 ps) | not routed |
| SLVT share | at most 32% | 1.2% / 1.8% of the final netlists | no final netlist |
| Static IR drop | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | 0.13% / 0.30% at the workload's power (functional workload, sign-off) | not run |
| Shift IR workload | same | not run | not run |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | not run |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the outline | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 24,685 synthesized, 42,294 / 41,651 placed | 44,655 synthesized, 53,185 placed |
| Netlist shift through every chain | passes | 8 chains of 1,320 or 1,321 flops pass | top chains not stitched |
| Memory BIST on every macro | passes on netlists | both banks pass | six top macros not run on a netlist |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`), with the fabric pin order.
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. `PORT_FIFO_DEPTH` is 2, the depth in 2 to 6 that brings the block
  nearest 120,000 cells (27,398 synthesized cells per partition at depth 4,
  24,685 at depth 2).
- The self-checking testbench (`tb/`): all twelve runs pass, line coverage 99.5% and
  branch coverage 99.1%, mutants over the bars on both partitions.
- The Python reference model and its cases (`model/`, `tests/cases/`), and two Murphi
  models run by `make model` outside CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, grid, scan, placement,
  clock tree, routing and views for both partitions (`flow/`), and the top through
  placement and its clock tree.
- RTL freeze at commit `da374d9`. A later RTL change needs a reason from a report,
  a review or a failing test. The die outlines that 54% partition utilization gives
  are 119.88 x 118.80 um (14,242 um2) for each partition variant, and for the top
  the L in a bounding box of 400.464 x 457.38 um (placed with the depth-4 partition
  abstracts; the top follows the abstracts' size).

Open (each stands in `signoff/pending` with its figure and reason):

- The top does not route: global routing overflows after the hold repair that
  follows its clock tree (`runs/vpi_top_route_1.rst`). The top therefore has no
  final netlist, GDS, whole sign-off run, IR figure, shift-window figure or flat
  timing across the hierarchy, and its own scan chains are not stitched.
- The shift workload's IR drop, the shift arrival windows and flat timing are not
  measured at any level.
- The block has about 170,000 placed cells against the planned 120,000; the top's own
  logic is 2.8 times its estimate.
- Known weaknesses: a read stream dispatched after two stalled memory streams gets
  one 8-entry block (about 0.11 beats per cycle at 60 cycles of L2 latency); the
  response-buffer Murphi model checks a reduced share-cap formula.

Both partition variants give SIGNOFF PASS at commit `da374d9` (27 checks passed,
the rest not applicable). The design is not signed off, because the top has no
routed layout and no whole sign-off run.

## Building and testing

The test command is `make ci` (called by `.ci/run`), which runs the sign-off
command's lock, design, bench, coverage and mutant checks on every level, the unit
tests, the flow through global placement of `vpi_partition_north` with its
equivalence check, the early constraint checks of every level and the floorplan
check. `make all` builds both partitions to GDS and views, `make handoff` collects
the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), and `make signoff`
rebuilds every level from a clean checkout and runs the sign-off command on each
level and the netlist checks of `tools/netlist.mk`.

The project needs the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`, which
also gives their versions and the step each one runs. Make `build/` a link to a
folder outside the checkout if the checkout's disk is small.
