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

The picture shows `vpi_top` after routing in run r11 (commit `a214925`), with the
four partitions as abstracts and the top's logic and six macros at the bend. It
is `build/vpi_top/final.png` from `make final-vpi_top` (`flow/vpi_top/picture.tcl`),
scaled to 720 pixels wide.

## Targets and results

The top's figures below come from run r18, built at commit `e9eb363`, and
its whole sign-off run (marked "sign-off"), the partitions' from the layouts
of `7fc4b04` and their whole runs at `8ccd7f7`, and the project's own checks
(`tools/netlist.mk`, `tools/flat.mk`) on the same layouts. Rows that name
run r11 (commit `a214925`) were not run again on r18.
Setup is timed at SS with maximum RC, hold at FF with minimum RC, with 5% OCV
and 25 ps (setup) and 8 ps (hold) of uncertainty. Figures that rest on the
macros' typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +26.8 / +29.9 ps (sign-off) | met, 0 ps at the lockup latches, which borrow time (sign-off); flat timing -0.2 ps |
| Hold, all modes, SS and FF | no negative slack | +16.3 / +15.5 ps (sign-off) | +0.7 ps (sign-off); flat timing -37.9 ps (capture, SS) |
| Shift and capture modes | setup and hold met | met in both (sign-off) | met (sign-off); flat timing misses hold, see below |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 435 ps, bend ports 500 ps) | met (sign-off) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met at every corner (sign-off) |
| SLVT share | at most 32% | 2.0% / 1.6% of the final netlists | 12.3% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | VDD 0.13% / 0.37%, VSS 0.13% / 0.31% (sign-off) | VDD 0.95%, VSS 1.25% (sign-off, 90.6 mW) |
| Static IR drop, shift workload | same | VDD 0.12% / 0.14%, VSS 0.12% / 0.12% | VDD 0.90%, VSS 0.80% (82.6 mW) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 995.4 ps at SS, 1,122.3 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the core; a margin of two rows keeps the 119.88 x 118.80 um die | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 25,507 synthesized, 35,159 / 35,155 placed | 40,732 synthesized, 71,873 placed in run r11; about 212,500 for the block |
| Netlist shift through every chain | passes | 8 chains of 1,320 or 1,321 flops pass | 11 chains of 1,315 or 1,316 flops pass (run r11) |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist (run r11) |
| Mutants caught | 85% | 93% (28 of 30) each (sign-off) | 93% (28 of 30) (sign-off) |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`, every row filled from a named run) and
  the integration notes (`doc/integration.rst`), with the fabric pin order and the
  top's clock structure.
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. `PORT_FIFO_DEPTH` is 2, and the input port's FIFO of three vectors
  drives the fabric port from its head (review row D4); the AXI4 W queue has a
  registered head (row D5).
- The self-checking testbench (`tb/`): all twelve runs pass, each rate check fails
  the run on a miss, coverage is over 90% of lines and branches and runs in CI with
  the mutants, and BIST is shown to flag a faulty macro.
- The Python reference model and its cases (`model/`, `tests/cases/`), and two Murphi
  models run by `make model` outside CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, grid, scan, placement,
  clock tree, routing, ECO, GDS and views for every level (`flow/`), and the
  hand-off views (`make handoff`: GDS, netlist, SPEF per corner, SDC per mode, LEF
  and Liberty per corner of every level, the top's in functional mode and checked
  by `make check-views-vpi_top` against its netlist, pin edges and clock arrival).
- Both partition variants give SIGNOFF PASS (28 checks) in whole runs at commit
  `8ccd7f7` on the layouts of `7fc4b04`, which every later commit rebuilds
  unchanged (setup +26.8 / +29.9 ps, hold +16.3 / +15.5 ps).
- The top gives SIGNOFF PASS (29 checks) in its whole run on run r18, built
  at commit `e9eb363` (`signoff run signoff/vpi_top.toml --record -j 12`,
  54 minutes): slack in every mode and corner (setup 0 ps at the lockup
  latches, which borrow time, hold +0.7 ps), electrical, crossings (13 of 13,
  with no top chain ending on a register port flop), DRC, LVS, IR (VDD 0.95%,
  VSS 1.25%), gate-level simulation, equivalence, mutants (28 of 30 and 17 of
  20) and the timing audits. Runs r13 to r18 are in `runs/vpi_top_closure_4.rst`.
- The reference register of the top's port budgets is the top's own register
  nearest the mean of the top's own registers in sign-off and flat timing alike
  (`doc/specification.rst`, section 7.1). The hand-off SPEF, flat timing and the
  top's trim and hold steps extract as sign-off does, net for net.
- Each partition's mode pins have a kept repeater, and the north partitions'
  fabric inputs a second band buffer, which closed the slew and func hold
  losses that the stitch rule's new placement had shown in run r12.
- The top's LEF abstract carries the L on the OVERLAP layer, with obstructions
  and pins over the L alone, and the view check compares it with the outline.
- The project's own checks on run r18: SLVT share (12.3%, 2.0%, 1.6%), the shift
  windows (995.4 ps at SS, 1,122.3 ps at FF) and the shift-workload IR of the
  top (VDD 0.90%, VSS 0.80%, 82.6 mW) pass. The netlist shift, BIST and
  four-state runs and the census were last run on run r11 and were not run on
  r18.

Open (each stands in `signoff/pending` with its figure and reason):

- Flat timing across the hierarchy on run r18 meets func hold and misses func
  setup by 0.2 ps on a path that sign-off meets, and scan-mode hold by up to
  37.9 ps (capture, SS) at u_partition3's fabric outputs: the trim step took
  off its three shift trims and left it 12.7 ps early at SS and 24.9 ps late at
  FF, so no trim suits both corners.
- The block has about 212,500 placed cells against the planned 120,000.
- The top's placement alone misses 889 ps on one path; the routed top meets it.
- `make signoff` has not been run from a clean checkout, `signoff run --release`
  has not been run, and release 1.0 is not marked.
- Known weakness: the banks' clock and enables still toggle in shift, which
  makes the shift-workload power pessimistic.

Sign-off's verdict is SIGNOFF PASS at every level, each on its own whole run,
partitions at `8ccd7f7` and the top at `e9eb363` on layouts that later commits
do not change. Flat timing, a project check, fails as listed above.

## Building and testing

The test command is `make ci` (called by `.ci/run`), which runs the sign-off
command's lock, design, bench, coverage and mutant checks on every level, the unit
tests, the flow through global placement of `vpi_partition_north` with its
equivalence check, the early constraint checks of every level and the floorplan
check. `make final-vpi_top` builds the partitions and the top to GDS, `make handoff`
collects the hand-off views (GDS, netlist, SPEF at SS, TT and FF, the SDC of
each mode, the LEF and Liberty of every level, and the top's clock arrival and
view check), and
`make signoff` rebuilds every level from a clean checkout and runs the sign-off
command on each level and the project's own checks (`tools/netlist.mk`,
`tools/flat.mk`).

The project needs the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`, which
also gives their versions and the step each one runs. Make `build/` a link to a
folder outside the checkout if the checkout's disk is small.
