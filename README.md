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

The picture shows `vpi_top` after routing in the release 1.2 run (commit
`2d0333e`), with the four partitions as abstracts and the top's logic and six
macros at the bend. It is drawn from `build/vpi_top/final.def` by
`flow/vpi_top/picture.tcl` and scaled to 720 pixels wide.

## Release 1.2

Release 1.2 is the code of commit `2d0333e`. It changes the register port
around its resets (*Auger-VPI interface*, sections 1, 5 and 6). rst_reg_n
alone leaves STATUS and BIST_STATUS as they are, and no core register access
completes at a clk_reg edge at which rst_core_n is low. The request stays
pending and completes once core ready is set again. The testbench checks both
(runs `reset_reg_status` and `reset_core_push`), and the netlist scan check of
the top drives and compares all 43 chains, the partitions' 32 included,
through the top's netlist.

The partitions' netlists and layouts are those of release 1.1. The top was laid
out again. Its route ends with two scripted ECO steps: slew repeaters in the
free row space next to a driver (`flow/vpi_top/pin_slew.tcl`), and the hold
cell of the same footprint in place of a band buffer ahead of a partition
input short of hold (`flow/vpi_top/pin_hold.tcl`). Release 1.1's slew step,
which the new layout no longer uses, stays outside the build as
`flow/vpi_top/eco/pin_slew_midpoint.tcl` and runs at commit `ecb2c29`.

The release run (`runs/release_1_2.rst`) was made in one build folder, built
from empty at the commits named there: sign-off's whole runs with `--record`
and then `--release` on every level, the shift-workload power and IR runs and
the project's own checks. Every level gives SIGNOFF PASS under `--release`
(the top's run with `--record` failed only its levels check, because the
partitions' runs beside it predated the last RTL commit), and flat timing
passes in every mode at SS and FF. No
`make signoff` from a fresh clone of `2d0333e` was made. The table below
gives release 1.2's figures against release 1.1's. Seven figures are worse
than release 1.1's, each within its target, and the comparison of flat
timing with sign-off fails; they are listed under Open.

| Figure | Release 1.1 (`865e6b2`) | Release 1.2 (`2d0333e`) |
|---|---|---|
| Mean arrival at the top's registers at SS, func | 551.6 ps | 536.8 ps (aim at most 560) |
| Same, capture / shift phases | 535.2 ps / 526.4 to 545.7 ps | 518.1 ps / 513.4 to 529.0 ps |
| Mean arrival at FF, func / capture | 366.4 / 353.9 ps | 356.8 / 343.6 ps |
| Partition sign-off, setup / hold, north | +32.8 / +20.1 ps | +32.8 / +20.1 ps |
| Partition sign-off, setup / hold, east | +39.8 / +20.1 ps | +39.8 / +20.1 ps |
| Top sign-off, setup / hold | 0 ps (lockup latches) / +2.0 ps | 0 ps (lockup latches) / +10.0 ps |
| Flat timing, worst hold (scan modes) | +2.3 ps (shift, FF) | +7.6 ps (shift, FF) |
| Flat timing against sign-off, within 1 ps | 1,907 of 1,907 | 1,813 of 1,894, fails (func FF, AXI4 ports 1.4 ps apart) |
| Shift windows of adjacent groups, SS / FF | 1,100.1 / 1,159.6 ps | 1,097.9 / 1,154.8 ps |
| Top IR drop, func / shift workload | 1.31% / 0.90% | 1.22% / 0.90% |
| Top power, func / shift workload | 90.8 / 82.7 mW | 91.2 / 82.9 mW |
| Hold buffers, north / east / top | 2,747 / 2,885 / 4,723 | 2,747 / 2,885 / 5,282 |
| Placed cells, block | 199,107 | 199,294 |
| SLVT share, north / east / top | 2.4 / 2.2 / 10.6% | 2.4 / 2.2 / 11.5% |
| Netlist scan check of the top | the top's 11 chains | all 43 chains |
| Top placement, worst setup | misses 889 ps on one path | met (0 ps at the lockup latches) |

Release 1.1 is the code of commit `ecb2c29` (`runs/release_1_1.rst`), and
release 1.0 of commit `d1ca842` (`runs/release_1.rst`). Each stays buildable
from its commit. The release notes are in `doc/release_notes.rst`.

## Targets and results of release 1.2

Every figure below comes from the release 1.2 run: sign-off's whole run of
each level (marked "sign-off") and the project's own checks (`tools/netlist.mk`,
`tools/flat.mk`, `scripts/`). Setup is timed at SS with maximum RC, hold at FF
with minimum RC, with 5% OCV and 25 ps (setup) and 8 ps (hold) of uncertainty.
Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Partition (north / east) | Top |
|---|---|---|---|
| Core clock at SS | 889 ps | met, setup slack +32.8 / +39.8 ps (sign-off) | met, 0 ps at the lockup latches, which borrow time (sign-off and flat timing) |
| Hold, all modes, SS and FF | no negative slack | +20.1 / +20.1 ps (sign-off) | +10.0 ps (sign-off); flat timing +7.6 ps (shift, FF) |
| Shift and capture modes | setup and hold met | met in both (sign-off) | met (sign-off, with every partition boundary path; flat timing) |
| Port budgets (fabric 355 ps, AXI4 490 ps, register 1.8 ns, scan 2.25 ns) | at the top's pins | partition budgets met (fabric 435 ps, bend ports 500 ps) | met (sign-off) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met at every corner (sign-off) |
| SLVT share | at most 32% | 2.4% / 2.2% of the final netlists | 11.5% of the final netlist |
| Static IR drop, functional workload | 3% at 1.25 x workload, split 0.6% partition and 1.8% top | 0.18% / 0.36% (sign-off) | 1.22% (sign-off, 91.2 mW) |
| Static IR drop, shift workload | same | 0.09% / 0.19% (sign-off, shift configuration, judged under the functional constraints) | 0.90% (82.9 mW) (sign-off, shift configuration) |
| Shift arrival windows of adjacent groups | at least 0.9 ns apart | n/a | 1,097.9 ps at SS, 1,154.8 ps at FF (flat) |
| Fabric throughput | at least 512 bits per cycle | 512 (bench workload run) | same bench |
| Recurrence round trip | at most 10 cycles | 7 cycles (bench) | same bench |
| Partition utilization at start | 54% | 54% of the synthesized area sets the core; a margin of two rows keeps the 119.88 x 118.80 um die | n/a |
| Channels between partitions | at most 12 um | n/a | 10.8 to 11.9 um |
| Cells | about 120,000 placed | 24,085 synthesized, 32,335 / 32,303 placed | 40,173 synthesized, 70,018 placed; 199,294 for the block |
| Netlist shift through every chain | passes | 8 chains pass | all 43 chains pass through the top's netlist with the partitions' netlists in place (11 of the top, of 1,316 and 1,317 flops) |
| Memory BIST on every macro | passes on netlists | both banks pass | all 14 macros pass on the top's final netlist |
| Unknown control outputs after reset | none (four-state run) | none in 619 cycles | none in 893 cycles |
| Floorplan and scan targets | utilization, keep-outs, pin sides, orientation, chains, layers | pass | 6 of 6 pass (utilization n/a) |
| Mutants caught | 85% | 93% (28 of 30), control 95% (19 of 20), each (sign-off) | 93% (28 of 30), control 90% (18 of 20) (sign-off) |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the clock structure in
  section 3.4), the interface (`doc/interface.rst`, with the register port's
  reset rules in sections 1, 5 and 6), the review table
  (`doc/design_review.rst`), the integration notes (`doc/integration.rst`)
  and the release notes (`doc/release_notes.rst`).
- The RTL of every unit, one module per file in `rtl/`, with the SRAMs, clock gates,
  clock muxes and synchronizers behind wrappers, and own models of both macros in
  `models/`. The partition has one clock pin, `clk`, and the top one root mux
  with nine phase gates.
- The self-checking testbench (`tb/`): all twelve runs pass, two of them
  chained with the register port's reset runs, each rate check fails the run
  on a miss, coverage is over 90% of lines and branches and runs in CI with
  the mutants, and BIST is shown to flag a faulty macro. Both reset runs fail
  on the register port of release 1.1 (`runs/release_1_2.rst`).
- The Python reference model and its cases (`model/`, `tests/cases/`), and two Murphi
  models run by `make model` outside CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, grid, scan, placement,
  clock tree, routing, ECO, GDS and views for every level (`flow/`), and the
  hand-off views (`make handoff`). The partitions' views and the top's view are
  written with the mode inputs free, so they carry the scan clocks' arcs, and
  the view checks fail a view without them.
- Release 1.2: SIGNOFF PASS on every level under `--release`; flat timing,
  the shift windows, netlist shift through all 43 chains, BIST and
  four-state runs, SLVT share, floorplan and scan targets and the census
  pass (`runs/release_1_2.rst`).
  The netlist scan check is seen to fail on two bad copies of the top's
  netlist (`make netlist-scan-bad`).

Open (each stands in `tb/pending` with its figure and reason, unless marked):

- No `make signoff` has been run from a fresh clone of the release code
  (`2d0333e`); the release run was made in one build folder at the commits
  that `runs/release_1_2.rst` names (not in `tb/pending`).
- Seven figures of the new top layout are worse than release 1.1's, each
  within its target: the shift windows (1,097.9 / 1,154.8 ps against 1,100.1
  / 1,159.6 ps), the top's power in the functional and shift workloads (91.2
  / 82.9 against 90.8 / 82.7 mW), its hold buffers (5,282 against 4,723), the
  block's placed cells (199,294 against 199,107) and the top's SLVT share
  (11.5% against 10.6%).
- Flat timing against sign-off fails: 1,813 of 1,894 compared paths lie
  within 1 ps. The other 81 are the AXI4 port paths at FF in func, each 1.4
  ps apart, which points at the two analyses' clock arrival at the
  reference register; the cause was not traced.
- The partitions' shift-workload power and IR are judged under the functional
  constraints, since the bench stops at a core period of 5 ns (not in
  `tb/pending`; `runs/release_1_1.rst`).
- The block has 199,294 placed cells against the planned 120,000.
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
then runs `signoff run --release` on every level. `make netlist-scan-bad` shows the top's netlist scan
check failing on two bad copies of the top's netlist.

The project needs the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, OpenSTA (`sta`), Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`, which
also gives their versions and the step each one runs. Make `build/` a link to a
folder outside the checkout if the checkout's disk is small.
