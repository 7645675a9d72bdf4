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

The picture shows `vpi_top` after routing, with the four partitions as abstracts
and the top's logic and six macros at the bend.

## Targets and results

The figures below come from the layouts built from commit `5a46ac1` and the
whole sign-off runs on them (marked "sign-off"), the project's own checks
(`tools/netlist.mk`, `tools/flat.mk`) and the runs named in `runs/README.rst`.
Setup is timed at SS with maximum RC, hold at FF with minimum RC, with 5% OCV and
25 ps (setup) and 8 ps (hold) of uncertainty. Figures that rest on the macros'
typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +28.7 / +45.2 ps (sign-off) | met in func (sign-off); flat across the hierarchy -0.0 ps |
| Hold, all modes, SS and FF | no negative slack | +10.9 / +10.3 ps (sign-off) | func met (sign-off); shift -77.2 ps and capture -97.7 ps at SS on the register port, AXI4 and scan inputs |
| Shift and capture modes | setup and hold met | met in both (sign-off) | setup met; hold as above |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 400 ps, bend ports 500 ps) | met in func (sign-off); fabric 355 ps met flat in func |
| SLVT share | at most 32% | 1.2% / 1.8% of the final netlists | 11.8% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | 0.13% / 0.30% (sign-off) | VDD met, VSS 4.92% along the west band (sign-off) |
| Static IR drop, shift workload | same | 0.058% / 0.100% | 0.99% (82.1 mW, both rails within 1.8%) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 931 ps at SS, 1,077 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the outline | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 24,685 synthesized, 42,294 / 41,651 placed | 40,453 synthesized, 69,571 in the final netlist |
| Netlist shift through every chain | passes | 8 chains of 1,320 or 1,321 flops pass | 11 chains of 1,315 or 1,316 flops pass |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist |
| Mutants caught | 85% | over the bar (sign-off) | 28 of 30, 93% |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`), with the fabric pin order and the top's clock structure.
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. `PORT_FIFO_DEPTH` is 2, the depth in 2 to 6 that brings the block
  nearest 120,000 cells.
- The self-checking testbench (`tb/`): all twelve runs pass, coverage is over 90% of
  lines and branches and runs in CI with the mutants, and BIST is shown to flag a
  faulty macro.
- The Python reference model and its cases (`model/`, `tests/cases/`), and two Murphi
  models run by `make model` outside CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, grid, scan, placement,
  clock tree, routing, GDS and views for every level (`flow/`). Both partitions give
  SIGNOFF PASS. The top is routed, with its 11 scan chains stitched by phase group
  with three lockup latches, and has a whole sign-off run (`runs/vpi_top_route_2.rst`).
- RTL freeze at commit `fb824e4`, after two changes that the top's placement report
  asked for (the drain receiver's pointers and the dispatcher's word select). A later
  RTL change needs a reason from a report, a review or a failing test. The die
  outlines that 54% partition utilization gives are 119.88 x 118.80 um (14,242 um2)
  for each partition variant, and for the top the L of 100,249 um2 in a bounding box
  of 384.696 x 438.480 um.

Open (each stands in `signoff/pending` with its figure and reason):

- The top's hold in shift and capture at the register port, AXI4 and scan inputs
  (-97.7 ps at worst). Repairing them in the flow cost 90 ps of functional setup.
- 75 pins over the slew limit at SS in the top.
- The top's VSS drop along the west arm's port buffer band (4.92% against 1.8%),
  and the M9 bump straps, 6.0 um wide against the DRC rule's 2.0 um maximum.
- Two exception lines and one unbounded crossing that the top's sign-off run
  found in the constraints; both are corrected and not yet re-run.
- Flat timing across the hierarchy in the scan modes.
- The block has about 237,000 placed cells against the planned 120,000.
- The top's placement alone misses 889 ps on one path by 102 ps; the routed top
  meets it.
- Known weaknesses: a read stream dispatched after two stalled memory streams gets
  one 8-entry block; the banks' clock and enables still toggle in shift, which makes
  the shift-workload power pessimistic.

Both partition variants give SIGNOFF PASS. The design is not signed off: the
top's whole sign-off run ends with the items above open (the run began before the
pending list was brought up to date, so its recorded verdict is FAIL on the list's
stale rows as well).

## Building and testing

The test command is `make ci` (called by `.ci/run`), which runs the sign-off
command's lock, design, bench, coverage and mutant checks on every level, the unit
tests, the flow through global placement of `vpi_partition_north` with its
equivalence check, the early constraint checks of every level and the floorplan
check. `make final-vpi_top` builds the partitions and the top to GDS, `make handoff`
collects the hand-off views (GDS, netlist, SPEF at SS, TT and FF, the SDC of
each mode, the partitions' LEF and Liberty, and the top's clock arrival), and
`make signoff` rebuilds every level from a clean checkout and runs the sign-off
command on each level and the project's own checks (`tools/netlist.mk`,
`tools/flat.mk`).

The project needs the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`, which
also gives their versions and the step each one runs. Make `build/` a link to a
folder outside the checkout if the checkout's disk is small.
