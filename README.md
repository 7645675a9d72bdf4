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

The figures below come from the layouts built from commit `aca65a7` (the
partitions' layouts are the same as at `9774579`), the whole sign-off runs on
them (marked "sign-off"), the top's last `--only` runs, the project's own
checks (`tools/netlist.mk`, `tools/flat.mk`, `make census`) and the runs named
in `runs/README.rst`. Setup is timed at SS with maximum RC, hold at FF with
minimum RC, with 5% OCV and 25 ps (setup) and 8 ps (hold) of uncertainty.
Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +28.0 / +35.4 ps (sign-off) | missed by 28.1 ps on the fabric ready inputs into u_partition3 (5 endpoints); flat -19.9 ps |
| Hold, all modes, SS and FF | no negative slack | +14.0 / +14.6 ps (sign-off) | func and shift met; capture -3.1 ps at SS, -0.9 at TT, -0.6 at FF on axi_wready; flat -39.4 ps (shift, FF) |
| Shift and capture modes | setup and hold met | met in both (sign-off) | setup met; hold as above |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 400 ps, bend ports 500 ps) | met but for the two items above |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met at every corner (`--only`, run r5) |
| SLVT share | at most 32% | 3.0% / 3.2% of the final netlists | 11.7% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | VDD 0.16% / 0.25%, VSS 0.15% / 0.29% (sign-off) | VDD 0.97%, VSS 1.34% (sign-off) |
| Static IR drop, shift workload | same | VDD 0.10% / 0.09%, VSS 0.10% / 0.09% | VDD 0.90%, VSS 0.71% (82.6 mW) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 1,025 ps at SS, 1,115 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the outline | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 24,643 synthesized, 35,394 / 35,116 placed | 40,447 synthesized, 71,927 placed; about 213,000 for the block |
| Netlist shift through every chain | passes | 8 chains of 1,320 or 1,321 flops pass | 11 chains of 1,315 or 1,316 flops pass |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist |
| Mutants caught | 85% | over the bar (sign-off) | 28 of 30, 93% |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`, every row filled from a named run) and
  the integration notes (`doc/integration.rst`), with the fabric pin order and the
  top's clock structure.
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. `PORT_FIFO_DEPTH` is 2. RTL freeze at commit `fb824e4`.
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
- Both partition variants give SIGNOFF PASS (28 checks), on layouts whose scan chains
  are ordered by clock leaf after the tree and whose arm outputs drive 40 fF.
- At the top: the scan-mode hold misses at the register port and scan inputs, the
  slew misses, the power grid (M9 straps within the 2.0 um width rule, both rails
  within 1.8% for the functional workload), the constraint exceptions, and the
  port buffer on rst_core_n (`runs/vpi_top_closure.rst`, `runs/vpi_top_grid.rst`).
  The zero setup slack in capture is the lockup latches borrowing time, with
  +774 ps or more on the paths that leave them.

Open (each stands in `signoff/pending` with its figure and reason):

- The top misses func setup by 28.1 ps at SS on the two fabric ready inputs into
  u_partition3, and axi_wready misses capture hold by 3.1 ps at SS. Both ports split
  their budget across a boundary with too little left for 5% derates on 700 to
  840 ps of clock.
- Flat timing across the hierarchy: func setup -19.9 ps, hold -6.2 ps (func),
  -39.4 ps (shift, FF) and -36.8 ps (capture, FF), worst at u_partition3's fabric
  ports. The partitions' timing views carry no clk_shift arcs, so only this check
  times the scan modes inside them.
- The block has about 213,000 placed cells against the planned 120,000 (145,000 with
  the top's own logic corrected to 41,000).
- The top's placement alone misses 889 ps on one path by 102 ps; the routed top
  meets it.
- `make signoff` has not been run from a clean checkout on these commits, and
  release 1.0 is not marked.
- Known weaknesses: the banks' clock and enables still toggle in shift, which makes
  the shift-workload power pessimistic; the top's LEF abstract blocks every layer
  over the fabric corner, so the tile takes the L from the DEF or the GDS.

Both partition variants give SIGNOFF PASS. The top's whole sign-off run on the
layouts of `aca65a7` (`signoff run signoff/vpi_top.toml --record -j 12`, 76
minutes) ended SIGNOFF FAIL: 24 checks passed (DRC, LVS, IR, electrical, equiv,
gatesim among them), slack is open on the two items above, and the timing audit
of shift at SS, which the clocks, sdc, constrained and exceptions checks share,
ran past its 60-minute limit on the loaded machine. Those four checks passed on
the same layouts in the `--only` run r5 (44 minutes alone), but a time-out is
no pass, so they are open too.
The design is not signed off.

Since those runs the input port drives the fabric from its FIFO head, the AXI4
W queue has a registered head, the partitions' fabric budget is 435 ps
(specification section 7.2), the top's sign-off has `patience = 2`, and the
routed repair sets the partitions' shift trims again. Both partitions rebuilt
on that RTL give SIGNOFF PASS (28 checks, figures in `runs/signoff.csv`); the
top has not yet been rebuilt to GDS on them (`runs/vpi_top_closure_2.rst`), so
its figures above are still those of aca65a7.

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
