..
   ==========================================================================
   design_review.rst: review findings, fixes and covering runs
   ==========================================================================

=========================
Auger-VPI design review
=========================

1. Findings
===========

The plan of Auger-VPI was reviewed twice for faults before design work,
against its requirements.  Each finding below gives a failing case, its
severity, the fix or the reason for none, and the test or run that covers
it.  A high finding is a deadlock, lost or repeated data, or a layout that
cannot be built.  A medium finding misses a stated rate, budget or balance.
Section numbers refer to *Auger-VPI specification* unless another document is
named.

The result column names the run that gave it.  Bench results come from the
first run of the whole testbench, in which 9 of the 11 runs passed.  The
memory run failed on row C4 and the bist run on an old reading of BIST_STATUS
bit 17.  The bist run has since been extended with the macro faults of section
4 and passes.  Rows R2, R5, S1, S6, C1, C2 and C4 also give the memory and
recurrence runs of the testbench at commit ad0f1b0 (seed 1), which pass in
Verilator and in the four-state simulator with the same figures.  Each of
their rate checks fails when its bound is raised to 250% (*Auger-VPI
specification*, section 8.3).  Placement results come from the flow through
detailed placement of both partition variants and of the top, whose partitions
entered as abstracts without timing views (*vpi_top: first placement of the
L*).  Murphi results are those of section 8.2.  Both partition variants are
routed and have passed a whole sign-off run.  The top of release 1.0 is
routed with the clock structure that release 1.1 replaces (section 3.4), and
its whole sign-off run ends open on the items that *Auger-VPI runs*, section
2, lists.

1.1 First review
----------------

The findings of the first review are listed in the table below.  Finding L4
is the fault of R2, found a second time, and is covered by the R2 row.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 20 16

   * - Row
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - high
     - Bank 0 is read in cycles 0 to 255 while bank 1 must take 256 new
       lines, but the feed named only ports and the drain went only to the
       top.  AXI4 brings a quarter of what four partitions read.
     - Banks fill from the partition's output port and from the feed with a
       bank destination, under a swap interlock.  Sustained streams reuse a
       fill through rows with stride 0 (section 2.3).
     - Workload run with at least two bank swaps per partition in its window
       at 512 bits per cycle.  A late fill stalls only its partition.
     - workload: 512.0 bits per cycle over 768 cycles, pass.  Late fill: no
       run yet
   * - R2
     - high
     - Write stream W0 sends 6 of 16 W beats and its fabric output stalls.
       W bursts cannot interleave, so W1 waits, and a fabric node that needs
       both outputs deadlocks.
     - A burst's AW is issued only when all its data is in a block of the
       memory buffer, so W never waits on the fabric (row C1, section 2.6).
     - Memory run with two write streams from different partitions, one
       stalled mid-burst for 200 cycles, under an AXI4 checker.  AXI4 Murphi
       model with an in-order W channel and a stalling source.
     - memory, 16-beat bursts: 0.956 W beats per cycle beside the stalled
       stream, pass.  8-beat bursts: 1.000, pass.  Murphi: no error, and
       the variant with W held until AWREADY fails
   * - R3
     - medium
     - The last queued read k is in the macro's pipeline when beat k+1 finds
       the count at 0 and bypasses.  Both reach the crossbar register in one
       cycle and can swap.
     - Bypass only with an empty queue and no read of the stream in flight.
       The count falls when data leaves the read-data register, which wins at
       the crossbar (section 2.5).
     - Recurrence run lining up the last queued read with a new beat at
       offsets -1, 0 and +1, checking order and one beat per port per cycle.
     - recurrence: pass, worst round trip 7 cycles
   * - R4
     - medium
     - Stream R2 has a backlog and a ready consumer while the consumer of R0
       stalls.  Both need the one write port, so R2 gets half rate and its
       output port stalls with its consumer ready.
     - A contested write port goes first to streams whose input port has
       credit.  The loser waits in its arm receive register.
     - Recurrence run asserting that fabric_out2_ready stays high while
       fabric_in4_ready is high.
     - recurrence: pass
   * - R5
     - medium
     - With 16 buffer entries per stream and 20 cycles of L2 latency a lone
       stream gets 16 x 128 / 38 = 54 bits per cycle, against a claim of one
       256-bit beat per cycle for each top-fed stream.
     - The buffer is shared in blocks reserved at AR (row S1).  Memory
       streams share AXI4's 128 bits per cycle, and the one-beat claim is
       kept for recurrence streams.
     - Memory run, one stream at 20 and at 60 cycles of latency reaching at
       least 0.9 R beats per cycle, and two streams with one stalled.
     - memory, 16-entry blocks: 1.0 at 20 and at 60, pass.  One stalled:
       fail (row C4).  8-entry blocks: 1.000 at 20 and at 60, and 1.000
       beside a stalled stream at 20, pass
   * - L1
     - high
     - The shift phase ring is not scanned and no reset reaches clk_test, so
       it starts at X in simulation and at 0000 or 1111 in silicon.  The first
       phase after capture is unknown and each phase crossing breaks.
     - A 2-bit counter with a decoder is loaded with phase 0 next while
       scan_enable is low.  scan_enable changes only with clk_test stopped.
       Latch types follow from the order 0, 1, 2, 3 (section 5.3).
     - Netlist simulation from an X generator state: one capture pulse,
       then load, capture and unload through all chains, each captured bit
       unloaded once and in order.
     - partition netlists: pass, 8 chains each.  Top: the shift through all
       43 chains of the top's final netlist, with the partitions' netlists
       in place, passes from an unknown generator state (*Netlist checks
       of the levels*, section 9).
   * - L2
     - high
     - A read has returned 4 of 16 beats and a write has sent 6 of 16 when
       rst_core_n asserts.  After release, stale R beats fill a new block and
       an old B response completes a new stream.
     - rst_core_n is the AXI4 interface reset and the L2 slice's port is
       reset with it.  RREADY and BREADY are low in reset.  *Auger-VPI
       integration notes* state the rule.
     - reset_core run asserting rst_core_n in every beat of a read and a
       write burst, with the L2 model reset with it.  No pre-reset data
       reaches the fabric.
     - reset_core: pass
   * - L3
     - high
     - With both crossing pointers at 5, rst_reg_n alone sends the write
       pointer to 0 through a three-bit Gray change, and the core re-runs
       three old descriptors.  During a core-only reset reg_ack still
       acknowledges command writes.
     - Each reset is synchronized into both domains and clears both
       pointers, and either discards undispatched commands.  Core registers
       wait for the core-ready flag.  Minimum reset lengths are derived
       (section 3.3).
     - reset_reg run at every pointer value from 0 to 7 with commands in
       flight, and a register write in the first clk_reg cycle after
       release.  Every acknowledged command runs at most once.
     - reset_reg: pass
   * - L5
     - medium
     - The partitions take the pipelined reset two edges after the top, so an
       output port accepts a beat whose destination is already in reset, and
       a descriptor sent at release reaches a partition still in reset.
     - The top's core logic takes its reset from a tap at the partitions'
       depth of 3.  desc_ready is low in reset.  The pipeline counts in the
       minimum length.
     - reset_core run releasing rst_core_n in each cycle of drain, feed and
       descriptor traffic, asserting that no port handshakes in reset.  A
       command queued during reset completes on u_partition3.
     - reset_core: pass
   * - B1
     - high
     - A 22 um corridor gives 801 M4 and M6 tracks, about 600 after routing
       adjustment, against 630 wires plus the near partition's nets.
     - The corridor is sized from its wire list at no more than 68% of the
       tracks (section 6.5, and row D2).  The west arm runs its far buses on
       M7 over the near partition.
     - Top global route with zero overflow in the corridor, and the
       floorplan check holding the corridor width.
     - top placement: no gcell edge over all tracks, 11 corridor edges over
       the adjusted capacity.  Top route: 23 tracks over in the last global
       route, none short, and sign-off's routing check passes.
   * - B2
     - high
     - Inner-band logic needs about 49 um of depth over 95 um, but about
       36 um is left beside the 88 um bank band.  The 95 um-tall east
       variant cannot hold 84 um banks with 10 um halos.
     - Each variant is floorplanned separately from the first synthesis,
       with halos of at most 5.5 um (section 6.2).
     - Floorplan check after global placement of both variants, with region
       density at most 60%, legal placement and no overflow.
     - placement of both variants: legal, 53.8% utilization.  Density and
       overflow figures not yet reported
   * - B3
     - medium
     - The 774 port buffers of one partition edge need 209 um of row, and a
       95 um row holds 351 of them.
     - A band of five rows (1.35 um) along each fabric edge, in pin order.
       The 3,096 buffers count in the top's 16,000 cells.
     - Top placement check, the sign-off electrical checks, and the
       floorplan check of the band.
     - top placement: 3,096 ports buffered in their bands, in pin order.
       The band's nets are kept as placed through repair, after hold buffers
       off the band overflowed it (section 3.4).  Electrical: 75 pins of the
       top over the slew limit at SS, the worst on repair buffers, open
   * - B4
     - medium
     - The top's port buffer (26 to 35 ps at SS) sits in series with the
       partition's fabric port, so a partition closed at 355 ps fails at the
       top.
     - The partition's fabric ports carry 435 ps, which also cover the
       top's wider derate window (section 7.2).  They carried 400 ps
       until the top's whole run on the layouts of aca65a7.
     - Flat timing at SS and FF with 355 ps at the top's fabric ports.
     - flat timing of the routed top: fabric ports meet setup in func
       (+0.2 ps at SS) and hold (+4.3 ps at FF); in capture they miss hold
       by 65.9 ps at u_partition3, which stays open
   * - B5
     - medium
     - Partition chains are at least 816 flops long, and eight top chains of
       400 to 480 flops cannot balance a phase group.
     - The number of top chains per phase is set from the synthesized flop
       counts, each chain within one flop of the partition's length (and
       row D3).
     - Chain-length report per phase group from the stitched netlist, and
       the shift simulation through every chain.
     - partitions: 8 chains of 1,320 and 1,321.  Top: ten chains of 1,316
       and one of 1,317 (row D3).  Shift: all 43 chains pass through the
       top's final netlist with the partitions' netlists in place

1.2 Second review
-----------------

The cases of the second review are listed in the table below, with the fixes
as settled in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 20 16

   * - Row
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - high
     - Stream A (L2 to port 0, 1,000 beats) runs alone and reserves all 128
       entries.  The fabric stops taking port 0 until port 1 has data.
       Stream B (L2 to port 1), dispatched later, cannot issue an AR, so
       A and B wait for each other.
     - The buffer is shared in blocks, one per burst.  A slot reserves a
       block only if it holds none or free blocks outnumber the slots that
       hold none, and a share cap bounds what one slot holds (section 2.6,
       row C4).
     - Memory run in which A fills and stalls port 0 and B is dispatched
       later: B completes, then A.  Buffer Murphi model, with and without
       the rules.
     - memory: B completes, at 1.000 R beats per cycle when dispatched
       after the stalled A and 0.842 when dispatched with it, pass (row
       C4).  Murphi: no error, and the variant without the rules deadlocks
   * - S2
     - high
     - Feed beats for a bank had no credits and no landing buffer.  A
       recurrence fill at one beat per cycle meets a bank that writes one
       line per cycle, and an L2 fill meets a bank held by the interlock.
       The feed receiver must drop the beat or block both ports and the
       arm's feed.
     - Each bank has credits and a landing buffer of 4 entries, and a credit
       returns only when both lines of its beat are written.  Each partition
       has a feed bus of its own (section 2.4).
     - Recurrence run with a bank fill from the feed at one beat per cycle
       and a fill held by the interlock, while the partition's port keeps
       streaming from its other bank.
     - recurrence: pass
   * - S3
     - high
     - rst_reg_n alone, while the core streams, reaches the crossing's read
       pointer and the queue at any point in a clk_core cycle.  Some flops
       take the reset and others do not, and an engine can re-run its last
       descriptor to old L2 addresses.  rst_core_n does the same to clk_reg
       logic.
     - Each reset synchronizer has two plain flops after the two
       clear-able ones, so assertion is synchronous too.  The cycles count in
       the minimum length (section 3.3).
     - reset_reg and reset_both runs, with resets asserted in each cycle of a
       crossing transfer, and the sign-off crossing check of the
       synchronizers.
     - reset_reg, reset_both: pass.  Crossing check: pass on the routed
       top
   * - S4
     - high
     - The fabric adds ports 0 and 1.  D1 and D2 (L2 to port 0) are queued
       before D3 (L2 to port 1).  D1 stalls for lack of port 1 data, D2 waits
       for port 0 at the head of an in-order queue, and D3 never starts.
     - Order is kept per resource only, and the dispatcher passes over a
       descriptor whose resources are busy (*Auger-VPI interface*, section
       4.4).
     - Memory run with D1, D2 and D3 as above: D3 starts, then D1 and D2
       complete.
     - memory: pass
   * - S5
     - high
     - The far south partition's bus turns north from the corridor into a
       12 um channel, because its pins were on its west edge.  At 68% the
       channel holds 524 tracks on M3, M5 and M7 before straps, clocks and
       repeaters, against 630 wires.
     - All top-facing pins of the north variant lie on its south edge, in the
       western half, so its buses enter straight from the corridor and no bus
       turns into a channel (section 6.5).
     - Top global route with zero overflow in the corridor and the channels,
       and the floorplan check of pin sides.
     - top placement: no gcell edge over all tracks.  Top route: the global
       route closes with 23 tracks over and none short, and sign-off's
       routing check passes.
   * - S6
     - medium
     - A write burst was issued only when its data filled the output port
       FIFO.  At depth 2 the burst-ready and credit loop gives 4 AXI beats in
       7 cycles (57%), and depth 6 gives 80%, so the write rate depended on
       PORT_FIFO_DEPTH.
     - Write data is staged in the memory buffer, a burst at a time, whatever
       the FIFO depth (row C1).  Bursts were 16 beats and are now at most 8
       (row C4).  A write slot may hold two blocks that are not yet fully
       staged, so the next burst is staged while the current one drains.
     - Memory run with a lone write stream at 0.9 W beats per cycle or more.
       The bench checks the built depth only, and the other depths rest on
       the derivation in section 2.6.
     - memory, 16-beat bursts: 1.0 W beats per cycle, pass.  8-beat bursts:
       1.000 W beats per cycle in 32 bursts, pass

1.3 Changes to the plan
-----------------------

The changes the project made to the plan are listed in the table below.  Each
was asked the review's question of which failing case it avoids, and whether
it opens a new one.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 20 16

   * - Row
     - Severity
     - Failing case avoided
     - Change, and the new cases it was checked for
     - Covered by
     - Result
   * - C1
     - medium
     - Case S6, and the burst length of 2 x PORT_FIFO_DEPTH beats that
       followed from the drain's burst-ready signal.
     - The drain's burst-ready is removed, and write data is staged in the
       memory buffer.  A stalled write stream holds at most two partly
       staged blocks, which the starvation rule allows for, and its AW waits
       until a block is complete, so W still does not wait on the fabric.
     - Memory run (R2 and S6 cases), and the buffer Murphi model with write
       staging and W order.
     - memory: pass with 16-beat bursts and with 8-beat bursts.  Murphi:
       no error
   * - C2
     - medium
     - Two recurrence streams into the two partitions of one arm each need
       one beat per cycle, and a feed bus shared by the arm gives each half.
     - Each partition has a feed bus of its own.  The extra 265 wires per
       partition are counted in the corridor (section 6.5).
     - Directed case with recurrence streams into u_partition0 and
       u_partition1 at once, each at one beat per cycle.
     - recurrence: 1.000 beats per cycle on each stream, from the north
       arm's output ports and from the east arm's, the two running
       together for 128 cycles, pass
   * - C3
     - medium
     - With one read slot per input port, a port that ends a stream on bank
       0 and starts the next on bank 1 loses the descriptor load cycles at
       every swap, and the workload falls below 512 bits per cycle.
     - Each input port has two read slots, the running stream and the next
       (section 2.3).
     - Workload run.
     - workload: 512.0 bits per cycle, pass
   * - C4
     - medium
     - With 8 blocks of 16 entries a lone stream that stalls holds 5 blocks,
       and the starvation rule keeps one for each of the two idle slots, so
       a read stream dispatched beside it holds a single block.  At 20
       cycles of L2 latency it reached 0.416 beats per cycle, against 0.517
       beside a flowing stream, below the required 90%.
     - The buffer is 16 blocks of 8 entries and a burst is at most 8 beats.
       A slot holds at most (16 - 2 x idle slots) / busy slots blocks, so a
       lone stream holds 10 and the later stream can take 4 (32 entries).
       The new cases are the AR rate (one per 8 beats), the reservation rate
       (one every two cycles), the 4 KB rule and odd-length pairs across
       blocks.
     - Memory run with a later stream beside a stalled one at L = 20, and
       the lone-stream rates at 20 and 60.  Buffer Murphi model with the
       share cap, and its variant without the cap.
     - before: 0.416 against 0.517, fail.  After: 1.000 against 0.516 at
       L = 20 (0.84 derived) and 0.478 at L = 60 (0.41 derived), with at
       most 4 bursts in flight.  Lone streams 1.000 at 20 and at 60, pass.
       Murphi: no error, and the variant without the cap fails its share
       check
   * - C5
     - high
     - The AXI4 valids and readies came from flops cleared by the
       synchronized reset, so they stayed high for up to 7 cycles after
       rst_core_n was asserted, while the L2 slice's port was already in
       reset on the same pin.  reg_ack did the same after rst_reg_n.  A
       master in reset must hold its valids low.
     - The AXI4 valids and readies are gated by the rst_core_n pin and
       reg_ack by the rst_reg_n pin.  The paths from the pins are bounded to
       one core period, and to 2,689 ps for reg_ack (section 7.3).  On
       release the flops behind the gates are still in reset, so no valid
       rises before the logic runs.
     - reset_core run asserting rst_core_n in every beat of a burst under
       the AXI4 checker, and sign-off timing of the bounded paths.
     - reset_core: pass.  Timing: func setup and hold met in the top's
       sign-off run
   * - C6
     - medium
     - Every landing buffer, FIFO entry and wide register loaded through a
       load-enable mux (14,743 OAI22 cells in a partition), so a partition
       synthesized to 39,994 cells against 26,000 estimated, and the top
       without its memory stream engine to 38,477.
     - Each entry loads through a clock gate of its own, with the gate held
       open by scan_enable in shift.  The partition falls to 29,558 cells at
       the same 12,110 flops, the top to 30,719 and the engine from 13,883
       to 10,548.  The new cases are scan shift through gated flops and a
       clock tree with 52 gates per partition and 92 in the top.
     - All bench runs after the change, equivalence of the placed north
       variant with the RTL, the shift simulation and the clock tree.
     - bench: 9 of 11 pass (memory fails on row C4, bist on bit 17).
       Equivalence: pass.  Shift simulation: partitions pass, top chains
       pass on the placed netlist.  Clock tree: both partitions signed off.
       Top: about 2,900 hold buffers after the tree (section 3.4); func
       met in the top's sign-off run, scan-mode hold at the inputs open

1.4 Found in the specification
------------------------------

The faults listed in the table below were found while deriving the figures
of the specification.  Rows D4 and D5 were found in the top's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 20 16

   * - Row
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - D1
     - medium
     - A recurrence stream runs with the fabric always ready.  The drain
       credit loop is 4 cycles (section 2.4), and 2 credits allow 2 beats in
       4 cycles, so the stream runs at half the stated one beat per cycle.
     - DRAIN_CREDITS is 4, with four entries in each drain receiver, and
       *Auger-VPI interface*, section 7 gives the partition 4 drain credits.
     - Recurrence run with a long stream, checking one beat per cycle.
     - recurrence: 128 beats within 140 cycles, pass
   * - D2
     - high
     - With all top-facing pins of the north variant on its south edge,
       u_partition0's 651 wires join u_partition1's 651 in the corridor
       between u_partition0's pin segment and the bend.  At 68% the 1,302
       wires need 52.5 um, against the 25 to 30 um planned.
     - The corridor is a routing strip of 52.65 um (1,919 tracks, 68.0% used)
       and 5.40 um of repeater rows, 58.05 um along the whole arm, and the
       top's outline is derived from it (sections 6.1 and 6.5).
     - Top global route with zero overflow in the corridor, and the
       floorplan check holding the corridor width.
     - top placement: no edge over all tracks, 11 corridor edges over the
       adjusted capacity.  Top route: 23 tracks over in the last global
       route, none short, and sign-off's routing check passes.
   * - D3
     - medium
     - The top's 13,930 flops in the 8 top chains of *Auger-VPI interface*,
       section 2.1 give about 1,741 flops per chain against partition chains
       of 1,513 and 1,514, a spread of about 228 flops.  Balance within one
       flop is possible only when the top's total lies within N flops of N x
       1,514, and no whole N meets that today.
     - The chain count follows the stitched flop count.  At depth 2 the
       partition chains are 1,320 and 1,321 flops, and the top's 14,477 scan
       flops would need 14,531 for eleven chains of 1,321.  The top has 11
       chains on ``scan_in[42:32]`` and ``scan_out[42:32]``, ten of 1,316
       flops and one of 1,317, 3 to 5 flops short of the partition chains,
       which never lengthens a shift.  Chains 34, 36 and 40 cross to a later
       phase through one DHLx1 lockup latch each (section 5.4).
     - Chain-length report per phase group from the stitched netlist, and
       the shift simulation through every chain.
     - report: ten chains of 1,316 and one of 1,317.  Shift through all 43
       chains of the top's final netlist, with the partitions' netlists in
       place, from an unknown generator state: pass (*Netlist checks of
       the levels*, section 9).
   * - D4
     - medium
     - The top's whole sign-off run misses func setup by 28.1 ps at SS from
       fabric_in7_ready (17.9 ps from fabric_in6_ready) into u_partition3,
       and flat timing across the hierarchy misses the same path by 19.9 ps.
       In the partition's own run the endpoints behind fabric_in1_ready with
       the least setup slack at SS are clock gate enables: port FIFO entry 0
       at +48.0 ps, entry 1 at +59.3 ps and the output register's gate at
       +70.4 ps, ahead of the flops (output_last at +88.8 ps, the FIFO count
       at +111.4 ps).  fabric_ready chose between the FIFO and the output
       register, so it reached every entry's clock gate.
     - The output register and its clock gate are removed, and the port FIFO
       drives the fabric port from its head (section 2.3).  It holds
       ``PORT_FIFO_DEPTH`` + 1 vectors, as many as the FIFO and output
       register did, and takes every vector the packer emits.  fabric_ready
       reaches only the read pointer, the count and stream_done.  A complete
       chunk is still valid at the fabric one cycle later.  The new cases
       are the fabric outputs, which now leave through the FIFO's read mux
       (data) and a gate on its count (valid) into the 435 ps output budget,
       and the port reset, which now clears the FIFO's pointers and count.
     - The whole testbench in Verilator and in the four-state simulator,
       with the recurrence run's new checks of both input ports on one bank,
       the second port alone and streams of 257 rows.  Coverage and mutants
       of every level.  The top's timing once the partitions are rebuilt.
     - Commit ea05d6a: all 12 runs pass in both simulators with 512.0 bits
       per cycle, a round trip of 7 cycles and every earlier rate unchanged.
       Each run takes as many cycles as before but the recurrence run, which
       the new checks take from 8,832 to 10,951 cycles.  A simulation of the port alone gives one cycle from
       a complete chunk to fabric_valid and 3 vectors held, before and after.
       Coverage 99.7% of lines and 99.5% of branches in each partition,
       99.6% and 99.3% in the top.  Mutants 28 of 30 and 19 of 20 (control)
       in each partition, 28 of 30 and 17 of 20 in the top.  Layout: both
       partitions rebuilt at 7fc4b04 give SIGNOFF PASS (setup +26.8 and
       +29.9 ps); on the top built at a214925 (run r11) sign-off's slack
       check meets func setup at SS from fabric_in7_ready (+11.5 ps) and
       fabric_in6_ready (+21.4 ps) into u_partition3.
   * - D5
     - medium
     - Capture-mode hold misses by 3.1 ps at SS and 0.6 ps at FF on six
       endpoints behind the axi_wready input, and func setup on the same
       endpoints leaves no room for more hold buffers.  At SS in func the
       path from axi_wready through a NAND2 and an AO331 to the clock-gate
       enable of ``u_mem_engine.u_w_queue.g_entry[2]`` misses setup by
       4.1 ps, where the enable needs 65 ps of setup.  The W queue's pop
       reached every entry's clock-gate enable, its 129-bit data select and
       its full flag.
     - The W queue is a head register and a circular store of three entries.
       Every push writes the store entry at the write pointer, also when the
       beat goes straight to the head, so push alone enables the entries'
       clock gates.  The head loads when it is empty or popped, from the entry
       at the read pointer or, with the store empty, from the push data, and
       the registered count makes that choice.  axi_wready reaches only the
       head's clock-gate enable, its valid flag, the read pointer and the
       count.  The capacity stays at the four beats that the writer counts,
       and WVALID, WDATA and WLAST still come from the head register.
     - All twelve bench runs of the top under the AXI4 checker, in the
       four-state simulator and in Verilator, with the write-rate checks of
       the memory run, and coverage and mutants of the top.
     - Commit f4fafbe.  bench: 12 of 12 pass in both simulators with the same
       figures as before (1.000 W beats per cycle for a lone write stream
       and beside a stalled one, 512 fabric bits per cycle).  Coverage 99.63%
       of lines and 99.29% of branches, mutants 28 of 30 and 17 of 20, no
       survivor in the queue.  Synthesis: axi_wready fans out to 23 gates,
       8 flops (with the writer's w_outstanding) and one clock gate, against
       419 gates, 394 flops and four clock gates before.  With ideal clocks
       and no wires the head gate's enable has +184.4 ps of setup slack at
       SS, against +57.0 ps for the worst entry gate before.  Layout: on
       the top built at a214925 (run r11) sign-off's slack check meets
       capture hold behind axi_wready by +13.5 ps at SS, +8.4 ps at TT and
       +4.7 ps at FF, and func setup, with the scan-mode hold step's
       buffers in place.
   * - D6
     - medium
     - Flat timing counted the partitions' registers in the mean arrival of
       each clock, while sign-off, which reads the partitions as views,
       counted only the top's.  The reference register of the flat analysis
       lay inside u_partition0, 23 ps from sign-off's, and the AXI4 outputs
       missed hold by 38.2 ps there alone.
     - The reference register is the top's own register nearest the mean of
       the top's own registers in every mode, in both analyses (section 7.1).
     - Flat timing and sign-off's slack check on the same layouts.
     - Run r11: sign-off unchanged (hold +1.7 ps); flat timing's worst hold
       from -38.2 to -31.1 ps, now at the partitions' fabric ports.  Run
       r18: sign-off met in every mode.
   * - D7
     - medium
     - A partition clocked off the reference in a scan mode misses hold at its
       fabric ports in flat timing, which only that check sees.
     - The shift trim step balances each partition's capture clock against
       the top's registers, now on sign-off's extraction.
     - Flat timing at SS and FF in shift and capture.
     - Run r18: open.  u_partition3 is 12.7 ps early at SS and 24.9 ps late
       at FF after its trims came off, and its fabric outputs miss hold by
       up to 37.9 ps (capture, SS).  Listed in the pending list.
   * - D8
     - medium
     - The router's extraction read up to 18.8 ps more setup slack than
       sign-off on the top's arm wires and up to 13.7 ps less on the
       crossbar's credit nets, so the repair, the trims, the hold strings,
       flat timing and the hand-off SPEF worked from other parasitics than
       sign-off's.
     - The hand-off SPEF, flat timing and the trim and hold steps extract
       with OpenRCX from the routed DEF, as sign-off does.  The routed
       repair keeps the router's extraction with a 20 ps aim, from the
       largest measured residue of 17.7 ps.
     - Thirteen nets and their paths timed on both files of run r11.
     - The new files equal sign-off's net for net, residue 0.00 ps on every
       compared path (*vpi_top: fourth closure round*, section 2).
   * - D9
     - medium
     - Under case analysis the routed repair leaves scan_enable and
       test_mode as the global-route repair sized them, and in run r12 a
       5.8 kOhm wire put u_partition1's scan_enable pin at 330 ps against
       its 312 ps limit.
     - Each partition's mode pins get a kept BUFx12f 4 um outside its edge.
     - Sign-off's electrical check on every new placement.
     - Runs r14 to r18: electrical passes (19 of 19 items); r13's mode pins
       read 12 to 128 ps.
   * - D10
     - medium
     - Func hold at FF on the north partitions' fabric inputs depends on
       where the top's reference register lies, which moved by 10 ps between
       runs r11 and r12 and left 92 inputs of u_partition1 4.6 ps short.
     - Each north partition input takes a second BUFx2 in the band, about
       11 ps at FF.  An HB2xp67 tried first (run r13) missed setup by 112 ps.
     - Sign-off's slack check at FF on every new placement.
     - Run r18: func hold met at every corner (sign-off, worst +0.7 ps in
       any mode).

1.5 Review of the release 1.1 clock plan
----------------------------------------

The clock plan of release 1.1 (section 3.4) was reviewed against the flat
timing of release 1.0 (*Auger-VPI release notes, 1.0 and 1.1*, section 4).  Its
findings are listed in the table below.  The results of rows K1, K3 and K4
come from the release 1.1 closure layouts of commit 1af7b7b (*Auger-VPI
runs*, release 1.1 closure), and that of row K2 from the release 1.1 run
(*Auger-VPI runs*, release 1.1 run, and flat timing against sign-off).

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 20 16

   * - Row
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - K1
     - high
     - The partition tree is made faster with cells of another threshold
       than the top's trunks and string.  Paths balanced at SS then part at
       FF, because an RVT BUFx4 scales by 1.88 between SS and FF and an
       SLVT one by 1.54.  In release 1.0 u_partition3's shift trunk was
       12.7 ps early at SS and 24.9 ps late at FF, and no trim suited both
       corners.
     - One buffer family of one threshold for every tree, trunk, string,
       port buffer and gate (BUFx4 to BUFx24 and ICGx3, all SLVT), chosen
       from the arrivals at both corners on the placed partition before
       routing.
     - Clock arrival report at SS and FF on the placed partition and on the
       routed top, and flat timing's hold at FF.
     - Tree family trials on the placed partitions of release 1.0.  SLVT
       with ICGx3 gates among their registers gives a midpoint of 255.1 ps
       (north) and 242.4 ps (east) at SS and 167.4 and 158.5 ps at FF, a
       ratio of 1.52 and 1.53.  RVT gives 417.4 and 393.5 ps at SS (1.81 and
       1.82), and LVT 293.5 ps (north, 1.66).  On the closure layouts the
       routed partition trees have midpoints of 224.2 and 219.2 ps at SS and
       146.8 and 146.1 ps at FF, the top's string with its trunk copy leaves
       6.4 ps at SS and 3.8 ps at FF between partitions and top (flow
       estimate), and flat hold at FF is met in every mode (worst +2.5 ps,
       shift).
   * - K2
     - high
     - Flat timing misses hold at axi_wdata[78] by 18.7 ps in capture at FF,
       from ``u_mem_engine.u_w_queue.head_data[78]``.  The path lies wholly
       in the top, where sign-off meets every hold item (worst +0.7 ps), so
       the miss is no fault of the clock structure and a new structure
       would leave it.
     - The path is compared stage by stage in both analyses, and the two
       are held within 1 ps of each other on paths that lie wholly in the
       top, in every mode and corner.
     - That comparison, recorded as a run of its own, and flat timing on the
       layouts of release 1.1.
     - On the release 1.0 layouts sign-off's OpenSTA reads an output's hold
       budget from the reference register's early arrival with no
       common-path credit, and the router from the late one less the
       credit, 57.8 ps apart at axi_wdata[78].  The router held 1,526 of
       1,907 paths within 1 ps on the release 1.1 layouts, so OpenSTA
       stands in for it at that step, and holds 1,907 of 1,907 within 1 ps
       (largest 0.97 ps).  Flat timing in the router, with its stricter
       reading, meets hold at FF in every mode on the release 1.1 layouts
       (worst +2.3 ps).
   * - K3
     - medium
     - A delay string on each group's own clock, at its group mux, lies on
       one group only, so a path between two groups pays derate on both
       strings with no common path credited, and each scan mode needs a
       balance of its own.
     - One root mux selects the mode.  The string lies behind it, common to
       every top register, and the phase gates lie behind the string.
     - Flat timing and sign-off, setup at SS and hold at FF, on the paths
       between groups.
     - Closure layouts: flat timing meets setup at SS (0.0 ps, at the
       lockup latches, which borrow) and hold at FF (worst +2.5 ps) in every
       mode.  Trims of two BUFx4 behind groups 1 and 3 bring the groups' mean
       arrivals together.
   * - K4
     - medium
     - An aim of 450 ps for the mean clock arrival at the top's registers
       does not fit the trunk.  With the far partition's trunk at about
       260 ps at SS it leaves a tree midpoint of 190 ps, below every tree of
       the family trials (240.9 ps at best).
     - The aim is derived from the far trunk measured on the routes of
       release 1.0 plus the tree midpoint.  The mean arrival is at most
       560 ps at SS in every mode, with a tree midpoint of at most 300 ps.
     - Clock arrival report of the release 1.1 run.
     - Closure layouts: 556.9 ps in func, 539.7 ps in capture and 531.1 to
       548.3 ps over the shift phases at SS, against 688.7, 793.3 and 785.9
       to 800.5 ps in release 1.0.
