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

The figures below come from the layouts built from commit `a214925` (run
r11; commit `074ef1d` holds the same tree, and the partitions' layouts are
the same as at `7fc4b04`), the whole sign-off runs on them (marked
"sign-off"), the project's own checks (`tools/netlist.mk`, `tools/flat.mk`,
`make census`) on the same layouts, and the runs named in `runs/README.rst`.
Setup is timed at SS with maximum RC, hold at FF with minimum RC, with 5% OCV
and 25 ps (setup) and 8 ps (hold) of uncertainty. Figures that rest on the
macros' typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +26.8 / +29.9 ps (sign-off) | met, +3.8 ps on register paths (sign-off; the zeros are lockup latches borrowing time); flat timing -13.8 ps |
| Hold, all modes, SS and FF | no negative slack | +16.3 / +15.5 ps (sign-off) | +1.7 ps (sign-off, capture at FF); flat timing -38.2 ps (capture, SS) |
| Shift and capture modes | setup and hold met | met in both (sign-off) | met (sign-off); flat timing misses hold, see below |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 435 ps, bend ports 500 ps) | met (sign-off) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met at every corner (sign-off) |
| SLVT share | at most 32% | 2.0% / 1.6% of the final netlists | 9.0% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | VDD 0.13% / 0.37%, VSS 0.13% / 0.31% (sign-off) | VDD 1.07%, VSS 1.25% (sign-off) |
| Static IR drop, shift workload | same | VDD 0.12% / 0.14%, VSS 0.12% / 0.12% | VDD 0.90%, VSS 0.71% (82.6 mW) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 1,005 ps at SS, 1,118 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the core; a margin of two rows keeps the 119.88 x 118.80 um die | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 25,507 synthesized, 35,159 / 35,155 placed | 40,732 synthesized, 71,873 placed; about 212,500 for the block |
| Netlist shift through every chain | passes | 8 chains of 1,320 or 1,321 flops pass | 11 chains of 1,315 or 1,316 flops pass |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist |
| Mutants caught | 85% | 93% (28 of 30) each (sign-off) | 97% (29 of 30) (sign-off) |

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
- Both partition variants give SIGNOFF PASS (28 checks) in whole runs on the
  layouts of `7fc4b04`, with utilization started at 54%.
- The top's whole sign-off run on the layouts of run r11 at commit `22a9fb5`
  (`signoff run signoff/vpi_top.toml --record -j 12`, 55 minutes alone, with
  `patience = 2`) ended SIGNOFF OPEN: 28 checks passed, among them slack (every
  mode and corner), electrical, DRC, LVS, IR, gate-level simulation,
  equivalence, mutants and the timing audits (clocks, sdc, constrained,
  exceptions), and the one open check, crossings, stands in `signoff/pending`.
  An earlier whole run on the same layouts, before the row was listed, ended
  SIGNOFF FAIL on crossings alone. The fabric ready setup miss and the
  axi_wready capture hold miss of the earlier top are closed
  (`runs/vpi_top_closure_3.rst`).
- The project's own checks on the same layouts: netlist shift through every chain,
  BIST on every macro, the four-state runs, the SLVT share, the shift windows and
  the cell census pass.

Open (each stands in `signoff/pending` with its figure and reason):

- Crossings: top scan chain 40 ends on a register of the clk_reg command store,
  so scan_out[40], which func times against clk_core, takes clk_reg data with no
  qualifier. A stitch rule that fixes the chain end (run r12) passed the check
  but, on its new placement, broke a slew limit and func hold at FF, and was
  taken back; the chain order is to be mended on the routed layout.
- Flat timing across the hierarchy misses hold by up to 38.2 ps in the scan
  modes at the AXI4 outputs, whose reference register in flat timing lies inside
  u_partition0, and func setup by 13.8 ps on paths that sign-off meets. The
  partitions' timing views carry no clk_shift arcs, so only this check times the
  scan modes inside them.
- The block has about 212,500 placed cells against the planned 120,000.
- The top's placement alone misses 889 ps on one path; the routed top meets it.
- `make signoff` has not been run from a clean checkout on these commits, and
  release 1.0 is not marked.
- Known weaknesses: the banks' clock and enables still toggle in shift, which makes
  the shift-workload power pessimistic; the top's LEF abstract blocks every layer
  over the fabric corner, so the tile takes the L from the DEF or the GDS.

The design is not signed off: both partitions give SIGNOFF PASS, and the
top's whole run gives SIGNOFF OPEN with crossings open; flat timing, a
project check, fails as listed above.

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
