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
