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

The picture shows `vpi_top` after routing in the release 1.1 run (commit
`865e6b2`), with the four partitions as abstracts and the top's logic and six
macros at the bend. It is drawn from `build/vpi_top/final.def` by
`flow/vpi_top/picture.tcl` and scaled to 720 pixels wide.

## Release 1.1

Release 1.1 is the code of commit `ecb2c29`. It gives every mode one clock path
(specification, section 3.4): one root mux of clk_core and clk_test at the
bend, eight phase gates behind it (and the register port's own phase-3 gate on
clk_test), one clock pin on the partition, and one SLVT buffer family for
every tree, trunk and string. The partition and top views carry the scan
clocks' arcs, so the top's sign-off in shift and capture times every path
that starts or ends in a partition (2,484 partition inputs in each mode, as
many as flat timing). The release notes are in `doc/release_notes.rst`.

The release run (`runs/release_1_1.rst`) is `make signoff` from a fresh clone
of commit `865e6b2` with `build/` linked to an empty folder, 101 minutes.
Every level gives SIGNOFF PASS in it, and flat timing passes in every mode at
SS and FF. Three of the project's own steps failed in it (the partitions'
shift power runs, the comparison with sign-off and the census), none of them
on the layouts. Commits `e0c8625` to `40b76a7` mend them without touching a
flow, constraint or RTL file, and the three steps pass when run again at
`40b76a7` in the same build folder. Sign-off's whole runs with `--record`, and
then `signoff run --release`, were made there. Every level gives SIGNOFF
PASS under `--release`. Commit `ecb2c29`
adds only unit tests of the comparison. No `make signoff` has been run from a
clean checkout of the release code itself.

Release 1.0 is commit `d1ca842` and stays buildable from that commit
(`runs/release_1.rst`). Every level gave SIGNOFF PASS there, but flat timing
missed scan-mode hold by up to 37.9 ps, so the block was not signed off. The
table below gives release 1.1's figures against release 1.0's, each from its
release run.

| Figure | Release 1.0 (`d1ca842`) | Release 1.1 (`865e6b2`) |
|---|---|---|
| Mean arrival at the top's registers at SS, func | 688.7 ps | 551.6 ps (aim at most 560) |
| Same, capture / shift phases | 793.3 ps / 785.9 to 800.5 ps | 535.2 ps / 526.4 to 545.7 ps |
| Mean arrival at FF, func / capture | 400.7 / 455.5 ps | 366.4 / 353.9 ps |
| Partition mean clock arrival at SS, north / east (sign-off) | 401.2 / 381.8 ps | 224.8 / 225.1 ps (tree midpoint aim at most 300) |
| Partition sign-off, setup / hold, north | +26.8 / +16.3 ps | +32.8 / +20.1 ps |
| Partition sign-off, setup / hold, east | +29.9 / +15.5 ps | +39.8 / +20.1 ps |
| Top sign-off, setup / hold | 0 ps (lockup latches) / +0.7 ps | 0 ps (lockup latches) / +2.0 ps |
| Top sign-off in shift and capture | the top's own paths only | every partition boundary path |
| Flat timing, worst hold (scan modes) | -37.9 ps (capture, SS) | +2.3 ps (shift, FF) |
| Flat timing, worst setup | -0.2 ps (func, SS) | 0 ps (lockup latches, which borrow) |
| Flat timing verdict | FAIL | PASS |
| Flat timing against sign-off, top's own paths | not run | 1,907 of 1,907 within 1 ps (OpenSTA) |
| Shift windows of adjacent groups, SS / FF | 995.4 / 1,122.3 ps | 1,100.1 / 1,159.6 ps |
| Top IR drop, func / shift workload | 1.25% / 0.90% | 1.31% / 0.90% |
| Top power, func / shift workload | 90.6 / 82.6 mW | 90.8 / 82.7 mW |
| Hold buffers, north / east / top | 4,045 / 4,395 / 6,335 | 2,747 / 2,885 / 4,723 |
| Placed cells, block | 212,413 | 199,107 |
| SLVT share, north / east / top | 2.0 / 1.6 / 12.3% | 2.4 / 2.2 / 10.6% |

The top's IR drop in the functional workload is 0.06 points above release
1.0's, within its 1.8% share.

## Targets and results of release 1.1

Every figure below comes from the release 1.1 run: sign-off's whole run of
each level (marked "sign-off") and the project's own checks (`tools/netlist.mk`,
`tools/flat.mk`, `scripts/`). Setup is timed at SS with maximum RC, hold at FF
with minimum RC, with 5% OCV and 25 ps (setup) and 8 ps (hold) of uncertainty.
Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +32.8 / +39.8 ps (sign-off) | met, 0 ps at the lockup latches, which borrow time (sign-off and flat timing) |
| Hold, all modes, SS and FF | no negative slack | +20.1 / +20.1 ps (sign-off) | +2.0 ps (sign-off); flat timing +2.3 ps (shift, FF) |
| Shift and capture modes | setup and hold met | met in both (sign-off) | met (sign-off, with every partition boundary path; flat timing) |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 435 ps, bend ports 500 ps) | met (sign-off) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met at every corner (sign-off) |
| SLVT share | at most 32% | 2.4% / 2.2% of the final netlists | 10.6% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | 0.18% / 0.36% (sign-off) | 1.31% (sign-off, 90.8 mW) |
| Static IR drop, shift workload | same | 0.09% / 0.19% (sign-off, shift configuration, judged under the functional constraints) | 0.90% (82.7 mW) (sign-off, shift configuration) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 1,100.1 ps at SS, 1,159.6 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the core; a margin of two rows keeps the 119.88 x 118.80 um die | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 24,085 synthesized, 32,335 / 32,303 placed | 40,307 synthesized, 69,831 placed; 199,107 for the block |
| Netlist shift through every chain | passes | 8 chains pass | 11 chains of 1,316 flops pass |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist |
| Unknown control outputs after reset | none (four-state run) | none in 619 cycles | none in 893 cycles |
| Floorplan and scan targets | utilization, keep-outs, pin sides, orientation, chains, layers | pass | 6 of 6 pass (utilization n/a) |
| Mutants caught | 85% | 93% (28 of 30), control 95% (19 of 20), each (sign-off) | 93% (28 of 30), control 90% (18 of 20) (sign-off) |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the clock structure of
  release 1.1 in section 3.4), the interface (`doc/interface.rst`), the review
  table (`doc/design_review.rst`, rows K1 to K4 for release 1.1), the
  integration notes (`doc/integration.rst`) and the release notes
  (`doc/release_notes.rst`).
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. The partition has one clock pin, `clk`, and the top one root mux
  with nine phase gates.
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
- Release 1.1: SIGNOFF PASS on every level in the release run, with
  `--record` and under `--release`; flat timing, the comparison with sign-off, the shift
  windows, netlist shift, BIST and four-state runs, SLVT share, floorplan and
  scan targets and the census pass (`runs/release_1_1.rst`).
- Flat timing against sign-off (`runs/flat_against_signoff.rst`): the cause of
  release 1.0's difference at `axi_wdata[78]` is the router's reading of the
  reference register, and with OpenSTA standing in for the router at that
  step every compared path of the top lies within 1 ps of sign-off.

Open (each stands in `tb/pending` with its figure and reason, unless marked):


- No `make signoff` has been run from a clean checkout of the release code
  (`ecb2c29`); the release run was made at `865e6b2` and its three failed
  steps again at `40b76a7` (not in `tb/pending`).
- The partitions' shift-workload power and IR are judged under the functional
  constraints, since the locked bench stops at a core period of 5 ns (not in
  `tb/pending`; `runs/release_1_1.rst`).
- The comparison with sign-off keeps 0.03 ps of its 1 ps bound on the
  register port's paths in capture at SS, whose cause was not traced (not in
  `tb/pending`).
- The block has 199,107 placed cells against the planned 120,000.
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
`$FLOW_HOME`, OpenROAD, OpenSTA (`sta`), Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`, which
also gives their versions and the step each one runs. Make `build/` a link to a
folder outside the checkout if the checkout's disk is small.
