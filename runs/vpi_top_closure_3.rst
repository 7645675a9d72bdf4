..
   ==========================================================================
   vpi_top_closure_3.rst: the top rebuilt on the new partitions
   ==========================================================================

==================================================
vpi_top: third closure round
==================================================

This record follows ``vpi_top_closure_2.rst``. It rebuilds both partitions
and the top on the RTL of that round (the input port's FIFO head drives the
fabric, the W queue has a registered head, the fabric budget is 435 ps) and
takes the top's remaining misses class by class. The runs are ``make
final-vpi_partition_L views-vpi_partition_L`` and ``make final-vpi_top`` on
eight threads, then ``signoff run signoff/vpi_top.toml --only
slack,electrical --out build/so-rN -j 8`` and ``make flat-timing``, unless a
whole run is named.

1. Partition outline at 54%
===========================

The project's floorplan check failed in CI on commit 6a656c4: the
utilization target of 0.552, which had kept the partition outline at
119.88 x 118.80 um after the input port's FIFO head grew the cell area
from 5,420.9 to 5,530.5 um2, is not the 54% start that the requirements
set. At 54% the core needs 118.80 x 117.72 um, one site step wider and
two rows taller than before; with the margin between core and die edge
cut from four rows (1.08 um) to two (0.54 um) the die stays at
119.88 x 118.80 um (14,241.7 um2, goal 14,242). The specification's
outline table (section 6.2) now derives it from this synthesis.

Both partitions were rebuilt at commit 7fc4b04 and gave SIGNOFF PASS in
whole runs (``signoff run signoff/vpi_partition_L.toml --record -j 4`` and
``-j 3``, side by side with the top's build, about 43 minutes): 28 checks each,
setup +26.8 ps (north) and +29.9 ps (east), hold +16.3 and +15.5 ps. The
floorplan check passes on the new placement (utilization 54%, density
57.5% of the free rows).

2. Run r9: the top on the new partitions
========================================

The top was rebuilt on those partitions at commit cf3b8c8 (26 minutes to
GDS). The routed repair's shift trim step ran for the first time in full
(four trims taken off, one put on) and the scan-mode hold step put 1,923
buffers on 1,366 nets, 57 of them held short by setup. Sign-off's slack
check (``--only slack,electrical``) passed 61 of 63 items:

- The fabric ready inputs into u_partition3 meet setup (the worst func
  setup at SS is elsewhere), and axi_wready meets capture hold at SS
  (+3.6 ps worst in capture at SS). Classes 1 and 2 of the second round
  are closed on these layouts.
- Func setup at SS: -16.2 ps, 15 endpoints, TNS -153 ps, all from
  u_partition1 (the far south partition) into the top's drain receivers,
  the BIST master and a dispatcher gate::

      -16.2  u_partition1/bist_done -> u_bist_master.fail[2]$_DFFE_PP_/D
      -15.6  u_partition1/drain_data[176] -> gen_drain[1].u_receiver.gen_entry[1].stored[176]$_DFF_P_/D
      -9.4   u_partition1/desc_ready -> u_dispatcher.gen_desc[1].u_word_gate.u_icg/ENA

  The arm wire from the pin to the bend took 530 ps behind eight BUFx2 and
  BUFx3 with slews of 80 to 130 ps. The routed repair had stopped on the
  area price (RSZ-9933, 1% of period worth 1.2% of area by default).
- Capture hold at FF: -14.4 ps, 30 endpoints, all buffer macro data
  inputs (``wdata_in``) behind the drain receivers. The phase 2 group
  launches 111 ps before the phase 1 group's macro clock, and the hold
  step had held these strings short because the endpoint shares its last
  gates with the crossbar's credit path (31.4 ps of func setup).

Flat timing on r9 failed: func setup -14.1 ps at SS, func hold -8.3 ps at
SS (axi_wready into the W queue's count) and -8.5 ps at FF (axi_wdata
outputs), shift hold -40.6 ps at SS and -25.2 ps at FF (register port
inputs), capture hold -40.2 ps at SS and -31.4 ps at FF (u_partition3's
FIFO head to fabric_in6_data). The scope means of the capture clock at SS
were 776.2 ps for u_partition3 against 845.6 to 886.4 ps for the other
partitions and 861.9 ps for the top's registers, with the reference
register of the capture and shift constraints inside u_partition0. The
shift trim step had foreseen u_partition3 at -18.4 ps: it took 32 ps (RVT)
or 20 ps (SLVT) off for each trim, while the extracted arrivals put its
three trims at 36.4, 59.7 and 118.9 ps from the pin at SS.

3. Run r10: hold strings on their own leg, the repair's price
=============================================================

Two changes, each at its cause:

- The scan-mode hold step (``flow/vpi_top/scan_hold.tcl``) now takes
  each path under 10 ps of hold slack and puts its string ahead of the
  input pin nearest the endpoint that keeps 15 ps of setup in every mode at
  SS after it. The step's timing runs also write the worst setup slack
  through every input pin and the pins of each hold path. On r9's routes
  a dry run of the choice put 774 of 11,236 capture paths at FF onto a leg
  ahead of their endpoint, with 27 held short (the W queue's read pointer,
  1 to 2 ps short).
- The routed repair prices 1% of period at 20% of area (the top's cells
  fill 41% of its core) and aims 5 ps past zero.

Sign-off's slack check on r10 passed 61 of 63 items again: func setup
-11.1 ps at SS (8 endpoints, u_partition1's drain_data[253] and [216],
desc_ready and bist_done) and capture hold -12.6 ps at FF (10 macro data
inputs). The step put 2,582 buffers ahead of 1,614 pins for 14,867 paths,
888 of them ahead of their endpoint's leg, 20 held short. Two causes
remained:

- The hold step read eight paths an endpoint, and a macro data input is
  reached from the 16 entries of four drain receivers: the path that
  failed at sign-off (from ``gen_drain[2].u_receiver.gen_entry[1]``) had no
  string. It now reads 64.
- The repair's own extraction gave the failing arm paths +6.6 ps and
  +15.8 ps where sign-off read -11.1 and -2.7 ps, a gap of 17.7 to 18.5 ps
  on these long, slow wires, so the repair saw nothing left to do. It now
  aims 20 ps past zero.

The shift trim step now takes each trim off by what the extracted
arrivals give between the pin and that trim's input; on r10's routes that
takes two of u_partition3's three trims (to -6.1 ps at SS and +10.9 ps at
FF against the top's registers) and keeps u_partition0's one.

4. Run r11: sign-off's slack met
================================

Run r11 (commit a214925) took the three changes of section 3. The routed
repair kept its rounds at a setup slack of 0 against its 20 ps aim; the
shift trim step took two of u_partition3's trims off (-6.1 ps at SS and
+10.9 ps at FF foreseen) and put one on u_partition2; the hold step put
2,574 buffers ahead of 1,612 pins for 60,251 paths, 1,638 of them ahead of
their endpoint's leg, 79 held short by setup.

Sign-off's slack and electrical checks (``--only slack,electrical``,
7 minutes) passed every item: setup is met in every mode and corner, the
worst register path being +3.8 ps at SS in func (u_partition1's
drain_data[176] into a drain receiver; the zeros are the lockup latches
borrowing time, as before), and the worst hold slack is +1.7 ps (capture
at FF). The only failing item was the pending row of
the top's slack, which had nothing left to fail, so the row was taken off.

Flat timing on r11 (``make -j 3 flat-timing``, 4 minutes) still fails:

=========  ======  =============  ==============  ====================================================
Mode       Corner  Setup (ps)     Hold (ps)       Worst hold endpoint
=========  ======  =============  ==============  ====================================================
func       SS      -13.8          met             (setup: crossbar credit count into the buffer
                                                  macros' data inputs)
func       FF      met            -11.2           axi_wdata[75] (output)
shift      SS      met            -37.9           axi_araddr[22] (output)
shift      FF      met            -28.6           axi_wdata[75] (output)
capture    SS      met            -38.2           axi_araddr[22] (output)
capture    FF      met            -28.7           axi_wdata[75] (output)
=========  ======  =============  ==============  ====================================================

The fabric ports of u_partition3, worst in r9 at -40.2 ps, now miss by
17.1 ps at most (capture at FF), and the register port's inputs in shift
are met. The worst misses moved to the AXI4 outputs, whose delays count
from the mean register of the phase 0 clock. In flat timing that clock's
registers are mostly u_partition0's, which the trim step balances against
the mean of all the top's registers (+22.8 ps at SS in r11), while the
W queue and AR registers belong to the top's phase 0 group; sign-off,
which reads the partitions through their views, counts the top's
registers alone and meets these outputs. The func setup miss is on paths
that sign-off meets with +8.9 ps or more: flat timing's extraction of the
top's nets is the flow's own, as the repair's, which read the credit paths
about 20 ps slower than sign-off's. Balancing each partition against its
own phase group, rather than against all of the top's registers, is the
next step for the scan modes; it was not run in this round.

5. Whole run on r11, and run r12
================================

The top's whole sign-off run on r11 (``signoff run signoff/vpi_top.toml
--record -j 12``, 60 minutes with ``patience = 2``; run r12's build shared
the machine for its first half) passed 28 checks: slack (63 of 63 items),
electrical, DRC, LVS, IR (VDD 1.07%, VSS 1.25% of the functional workload),
power, gate-level simulation, equivalence, mutants (29 of 30 and 17 of 20),
routing, macros and the four timing audits, which finished at 59 minutes,
within their doubled limit. It ended SIGNOFF FAIL on one check::

    FAIL  crossings    12 of 13 items passed, 161 s
          fail qualified/u_cmd_crossing.gen_entry*: scan_out[40] takes
          u_cmd_crossing.gen_entry[*].stored with no select, enable or clock
          gate that follows from a listed synchroniser out of clk_reg

Top chain 40 ends on ``u_cmd_crossing.gen_entry[7].stored[99]``, a register
of the command store that the register port writes on clk_reg, and func
times the scan outputs against clk_core. The top's stitch already keeps
synchronizer first stages off the chain ends; it now also kept register port
flops off them (commit 9c9566b), found from the clk_reg port behind each
group clock mux (1,297 of 14,476 scan flops on r11's floorplan). Run r12
built with that rule in a build folder of its own, side by side with the
whole run, gave the same partitions (identical DEFs) and a new top
placement. Sign-off's ``--only slack,electrical,crossings`` on r12 passed
crossings (13 of 13) but failed two others: scan_enable reached
u_partition1 with a slew of 0.3295 ns against 0.3121 ns at SS (and a
load_slew buffer input at 0.3332 against 0.32 ns), because the routed
repair runs under case analysis and leaves the mode inputs' nets to the
global-route repair; and func hold at FF missed by 4.6 ps on 92 of
u_partition1's fabric inputs behind the kept band buffers, where the
reference register of the new top clock tree came 10 ps later. r11 meets
both, so the rule was taken back (commit 074ef1d holds r11's tree again)
and the crossing stands in ``signoff/pending``. Mending the chain order on
the routed layout, without a new placement, was not tried in this round.

The project's own checks on r11: netlist shift through the 11 top chains
and the 8 chains of each partition, BIST of all 14 macros and both banks
of each partition, and the four-state runs pass; the SLVT share is 2.0%,
1.6% and 9.0%; the shift windows are at least 1,005.2 ps apart at SS and
1,117.9 ps at FF; the census counts 35,159, 35,155 and 71,873 placed cells.
The shift workload's IR drop is VDD 0.90% and VSS 0.71% at the top (82.6 mW,
``signoff run signoff/vpi_top_shift.toml --only power,ir``), and 0.12% to
0.14% in the partitions.

6. Attempts per class
=====================

=========================  ======================================================  ============================
Class                      Attempts (runs)                                         State
=========================  ======================================================  ============================
fabric ready setup         output register kept (not built); trims on              closed on r11: +11.5 ps
                           global routes (r6); FIFO head drives the port and a     (fabric_in7_ready)
                           derived 435 ps budget (r7 to r11)
axi_wready capture hold    W queue with a registered head (r9 to r11); hold        closed on r11: +4.7 ps at FF
                           strings on their own leg (r10, r11)
top setup on the arm       area price and 5 ps aim (r10); 20 ps aim (r11)          closed on r11: +3.8 ps
buffer macro capture hold  strings ahead of the nearest pin with setup room        closed on r11: +1.7 ps
                           (r10); 64 paths an endpoint (r11)
flat timing, scan modes    trims on global routes (r6); routed trim step with      open: -38.2 ps (AXI4
                           fixed steps (r8, r9); trims by extracted arrivals       outputs)
                           (r11)
crossings (chain 40)       stitch rule for register port flops (r12), taken        open
                           back
whole run time             patience = 2 with its measured reason; run alone        closed: 60 minutes, audits
                           but for r12's build                                     passed
=========================  ======================================================  ============================

7. Whole run with the crossing listed
=====================================

With the crossing in ``signoff/pending``, the top's whole run on the same
r11 layouts was made again at commit 22a9fb5, alone on the machine
(``signoff run signoff/vpi_top.toml --record -j 12``, 55 minutes). It ended
SIGNOFF OPEN: 28 checks passed, crossings open (12 of 13 items), the timing
audits done at 55 minutes. Its figures are in ``runs/signoff.csv``.
